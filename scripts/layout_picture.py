#!/usr/bin/env python3
import re
import struct
import sys
import zlib

COLOURS = {
    "macro": (70, 110, 200),
    "flop": (230, 140, 40),
    "gate": (200, 30, 30),
    "cell": (150, 150, 150),
    "tap": (225, 225, 225),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kind(master):
    if master.startswith(("fakeregfile", "bsu_slice")):
        return "macro"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap"
    return "cell"


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    def_path, png_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    text = open(def_path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)

    # macros last, so cells never hide them
    order = sorted(placed, key=lambda item: kind(item[1]) == "macro")
    for _, master, x, y, orient in order:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        colour = COLOURS[kind(master)]
        x0 = int((float(x) / units - die[0]) * scale)
        y0 = int((float(y) / units - die[1]) * scale)
        x1 = max(x0 + 1, int((float(x) / units - die[0] + w) * scale))
        y1 = max(y0 + 1, int((float(y) / units - die[1] + h) * scale))
        for row in range(max(0, y0), min(height, y1)):
            line = (height - 1 - row) * width
            for column in range(max(0, x0), min(width, x1)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)
    png(png_path, width, height, pixels)


if __name__ == "__main__":
    main()
