include = "signoff/monohull_pvr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Case analysis comes first, so the port budgets are measured in the mode's own clock network.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/monohull_pvr.sdc", "constraints/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/monohull_pvr.sdc", "constraints/scan.sdc"]
vars = { PVR_MODE = "shift" }

# scan ports, against their chain's clock in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The functional budgets stay in the SDC in shift mode, against the 40 ns clocks.
[[timing.port]]
name = ["cmd*", "sts*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["wr_*", "rb_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "par_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL until then"
