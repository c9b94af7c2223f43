include = "signoff/icb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/icb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/icb_shift.sdc"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# Scan ports stand in the RTL with outputs low; the flow stitches the chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets that the limits leave open: the scan ports in every mode, and
# every functional port in shift mode at its functional figure
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Coverage exclusions
[[coverage.exclude]]
module = "icb_inbound"
text = ["default: begin"]
reason = "the receiver steers only request packets (types 1 to 5) into the receive buffer, and the issue stage has a case item for each, so no header reaches the default"
