include = ["signoff/bsu.limits.toml", "signoff/bsu.power.toml"]
design = "design.json"

[files]
synth = "build/flow/bsu/synth.v"
odb = "build/flow/bsu/final.odb"
gds = "build/flow/bsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bsu.mbist.sdc"]

# budgets of the ports that the specification leaves to the block, as derived in the plan
[[timing.port]]
name = "reg_clk_en"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 0.625]

[[timing.port]]
name = "mbist_pass"
output_ns = [0.0, 0.625]

# shift mode keeps the functional budgets, which the locked entries give for func and mbist only
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "bsu_slice"
lef = "build/flow/bsu_slice/routed_views/bsu_slice.lef"
gds = "build/flow/bsu_slice/final.gds"
lib = { slow = "build/flow/bsu_slice/routed_views/bsu_slice_slow.lib", typical = "build/flow/bsu_slice/routed_views/bsu_slice_typical.lib", fast = "build/flow/bsu_slice/routed_views/bsu_slice_fast.lib" }
