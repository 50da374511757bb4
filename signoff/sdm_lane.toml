# Servo lane sign-off configuration

include = "signoff/sdm_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_lane.shift.sdc"]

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

# SRAM macros from the kit
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"
