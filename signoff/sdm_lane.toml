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
