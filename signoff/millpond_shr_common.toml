# Settings that every configuration shares: the SRAM, scan and port budgets. Each configuration names its own
# modes, functional first, since the speed grade reads its own functional constraints, and each top level
# its own crossings, since the names carry its hierarchy.

# Macros

[[macro]]
name = "fakeram_256x128"

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout"

# Port drive and load, and the scan ports' budgets in shift mode (in func mode they follow the period, in
# each configuration)

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
