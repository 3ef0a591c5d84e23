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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains of the top's own registers after synthesis"

# inputs that the interface specification leaves unread
[[allow]]
what = "unread_input"
names = ["noc0_req_data[7]", "noc0_req_data[6]", "noc0_req_data[5]", "noc0_req_data[4]", "noc0_req_data[3]", "noc0_req_data[2]", "noc0_req_data[1]", "noc0_req_data[0]", "noc0_req_data[59]", "noc0_req_data[58]", "noc0_req_data[57]", "noc0_req_data[56]", "noc1_req_data[7]", "noc1_req_data[6]", "noc1_req_data[5]", "noc1_req_data[4]", "noc1_req_data[3]", "noc1_req_data[2]", "noc1_req_data[1]", "noc1_req_data[0]", "noc1_req_data[59]", "noc1_req_data[58]", "noc1_req_data[57]", "noc1_req_data[56]", "noc2_req_data[7]", "noc2_req_data[6]", "noc2_req_data[5]", "noc2_req_data[4]", "noc2_req_data[3]", "noc2_req_data[2]", "noc2_req_data[1]", "noc2_req_data[0]", "noc2_req_data[59]", "noc2_req_data[58]", "noc2_req_data[57]", "noc2_req_data[56]", "noc3_req_data[7]", "noc3_req_data[6]", "noc3_req_data[5]", "noc3_req_data[4]", "noc3_req_data[3]", "noc3_req_data[2]", "noc3_req_data[1]", "noc3_req_data[0]", "noc3_req_data[59]", "noc3_req_data[58]", "noc3_req_data[57]", "noc3_req_data[56]", "noc4_req_data[7]", "noc4_req_data[6]", "noc4_req_data[5]", "noc4_req_data[4]", "noc4_req_data[3]", "noc4_req_data[2]", "noc4_req_data[1]", "noc4_req_data[0]", "noc4_req_data[59]", "noc4_req_data[58]", "noc4_req_data[57]", "noc4_req_data[56]", "noc5_req_data[7]", "noc5_req_data[6]", "noc5_req_data[5]", "noc5_req_data[4]", "noc5_req_data[3]", "noc5_req_data[2]", "noc5_req_data[1]", "noc5_req_data[0]", "noc5_req_data[59]", "noc5_req_data[58]", "noc5_req_data[57]", "noc5_req_data[56]", "d2d0_req_data[7]", "d2d0_req_data[6]", "d2d0_req_data[5]", "d2d0_req_data[4]", "d2d0_req_data[3]", "d2d0_req_data[2]", "d2d0_req_data[1]", "d2d0_req_data[0]", "d2d0_req_data[59]", "d2d0_req_data[58]", "d2d0_req_data[57]", "d2d0_req_data[56]", "d2d1_req_data[7]", "d2d1_req_data[6]", "d2d1_req_data[5]", "d2d1_req_data[4]", "d2d1_req_data[3]", "d2d1_req_data[2]", "d2d1_req_data[1]", "d2d1_req_data[0]", "d2d1_req_data[59]", "d2d1_req_data[58]", "d2d1_req_data[57]", "d2d1_req_data[56]"]
reason = "bits 59:56 and 7:0 of the request word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_wstrb", "axi_awprot", "axi_arprot"]
reason = "the register interface ignores the write strobes and does not check the protection bits"

[[allow]]
what = "unread_input"
names = ["axi_wdata[31]", "axi_wdata[30]", "axi_wdata[29]", "axi_wdata[28]", "axi_wdata[27]", "axi_wdata[26]", "axi_wdata[25]", "axi_wdata[24]", "axi_wdata[23]", "axi_wdata[22]", "axi_wdata[21]", "axi_wdata[20]", "axi_wdata[19]", "axi_wdata[18]", "axi_wdata[17]", "axi_wdata[16]", "axi_wdata[15]", "axi_wdata[14]", "axi_wdata[13]", "axi_wdata[12]", "axi_wdata[11]", "axi_wdata[10]", "axi_wdata[9]", "axi_wdata[8]", "axi_wdata[7]", "axi_wdata[6]", "axi_wdata[5]", "axi_wdata[4]", "axi_wdata[3]", "axi_wdata[2]", "axi_wdata[1]"]
reason = "the only writable registers are MBIST_CTRL, which reads bit 0, and ERR_CLEAR, which any write clears"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_rst_sync.stage"]
reason = "the chip's core reset is asynchronous and reaches the core only through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_reset.u_reg_rst_sync.stage"]
reason = "the chip's register reset is asynchronous and reaches the register block's state through a two-stage synchroniser on reg_clk"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_regs.ar_held", "u_regs.aw_held", "u_regs.w_held", "u_regs.w_start", "clknet_*.ENA"]
reason = "reg_rst_n also lowers the AXI ready outputs at once, so that no access is taken at an edge at which it is low, and the handshake registers and the clock gates of the address and data registers see it through the ready terms. Only its fall can reach them: at its rise the synchronised reset still holds every ready low for two reg_clk edges. A flop that resolves late after a fall at an edge only decides whether the access at that edge was taken, and the synchronised reset clears the register block two edges later, which loses an access outstanding at a register reset as the interface specification (Resets) allows"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
to = ["u_mbist_ctrl.u_start_sync.stage"]
reason = "the tester's MBIST start pin is asynchronous and is synchronised before its edge is detected"
