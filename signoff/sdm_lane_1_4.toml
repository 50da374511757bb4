# Servo lane release 1.4 sign-off configuration, the repaired RTL built again from synthesis

include = ["signoff/sdm_lane.limits.toml"]
# The copy of the project with both release patches (make r14-cases), with paths from here
design = "build/r14/design.json"

# equiv compares the final netlist with the patched RTL synthesized
[files]
synth = "build/r14/src/build/flow/synth.v"
odb = "build/r14/final.odb"
gds = "build/r14/final.gds"

# The SoC takes release 1.4 in place of release 1.3, whose ports, pins, pin order and
# outline are release 1.0's. They are placed at the floorplan and never move after it,
# so the 1.0 floorplan database stands for them.
[frozen]
start = "build/flow/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in the SoC floorplan without a change at its boundary"

# 52% of the 26,150.7 um2 core, less 6,195.9 um2 of SRAM and 64.7 um2 of taps
[[goal]]
figure = "cell_area_um2"
max = 7337.7

# Below the 51.157 mW of release 1.1 (run 32), as for release 1.2, the last build from synthesis
[[goal]]
figure = "power_mw"
max = 51.15

[[mode]]
name = "func"
sdc = ["constraints/sdm_lane.func.sdc"]

# From release 1.3 scan_en is timed in shift with the shift budget, not held at 1
[[mode]]
name = "shift"
sdc = ["constraints/sdm_lane_1_3.shift.sdc"]

# Reset and control phase, budgets from the interface specification
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ctrl_phase"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ctrl_rst_n"
modes = ["func"]
input_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan ports in functional mode, where the chain ends still face the core clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan flops and chains are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# AXI4-Lite responses are OKAY or SLVERR only, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of BRESP and RRESP is 0"

# Registers and memory words are 32 bits wide, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses whose low two bits the interface ignores; writes use s_axi_wstrb"

# SRAM macros from the kit
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# Lockup latches between the clock branches of each scan chain
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "a chain that passes from one clock branch to another holds its data for half a shift cycle in a latch on the launching branch"

# Release 1.4 views kept in the repository, copied from make r14-views by make r14-handoff
[[rebuilt]]
committed = "views/1.4/sdm_lane.lef"
built = "build/r14/views/sdm_lane.lef"

[[rebuilt]]
committed = "views/1.4/*.lib"
built = "build/r14/views/*.lib"
