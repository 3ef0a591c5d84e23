include = "signoff/bsu_slice.limits.toml"
design = "designs/bsu_slice.json"

# budgets of the slice's ports, as derived in the plan
[[timing.port]]
name = "rsp_accept*"
input_ns = [0.0, 0.75]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4375]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[files]
synth = "build/flow/bsu_slice/synth.v"
odb = "build/flow/bsu_slice/final.odb"
gds = "build/flow/bsu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bsu_slice.mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into six chains after synthesis"
