include = "signoff/vcp_tile.limits.toml"
design = "designs/vcp_tile.json"

[files]
synth = "build/vcp_tile/synth.v"
odb = "build/vcp_tile/final.odb"
gds = "build/vcp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcp_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Stall, in_valid and load_valid from the top's registers beside the pins,
# straight to a clock gate's enable
[[timing.port]]
name = ["stall", "in_valid", "load_valid"]
modes = ["func"]
input_ns = [0.020, 0.150]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports registered on both sides, half a period each; inputs change no sooner
# than a clock-to-output at FF
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Tester pins in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
