#!/usr/bin/env python3
import re
import sys

action, *arguments = sys.argv[1:]

if action == "empty":
    open(arguments[0], "w").close()

elif action == "truncate":
    source, target = arguments
    with open(source, "rb") as handle:
        data = handle.read()
    with open(target, "wb") as handle:
        handle.write(data[: len(data) // 2])

# a fast view that carries the slow delays, as a model written with several corners loaded does
elif action == "corner":
    source, target, library = arguments
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"^library \(\w+\)", f"library ({library})", text, count=1, flags=re.M))

# the last few nets lose their parasitics
elif action == "unannotate":
    source, target, count = arguments
    with open(source) as handle:
        text = handle.read()
    sections = re.split(r"(?=^\*D_NET )", text, flags=re.M)
    kept = sections[: -int(count)]
    with open(target, "w") as handle:
        handle.write("".join(kept))

# one flip-flop goes missing from the chain list
elif action == "drop":
    source, target, line = arguments
    with open(source) as handle:
        lines = handle.readlines()
    del lines[int(line)]
    with open(target, "w") as handle:
        handle.writelines(lines)

# the first row of a document's chain table gets one flip-flop more
elif action == "lengthen":
    source, target = arguments
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^(0 +``bsu`` +top level +0 +)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1),
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damage: no chain table row for bit 0 in {source}")
    with open(target, "w") as handle:
        handle.write(text)

else:
    sys.exit(f"damage: unknown action {action}")
