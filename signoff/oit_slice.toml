include = "signoff/oit_slice.limits.toml"
design = "designs/oit_slice.json"

# The slice is release 1.1's, built from its own sources in build/r11.
[files]
synth = "build/r11/build/oit_slice/results/asap7/oit_slice/base/1_2_yosys.v"
odb = "build/r11/build/oit_slice/results/asap7/oit_slice/base/6_final.odb"
gds = "build/r11/build/oit_slice/results/asap7/oit_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/oit_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oit_slice_shift.sdc"]

# Cull masks cross the spine to the return collect register at its east end,
# so the slice keeps 40% of the period for them.
[[timing.port]]
name = ["cull_mask*"]
output_pct = [0.0, 60.0]

# Every other port meets a top register in the spine or margin beside the slice.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out low"

# POWER
# The slice is tested where it stands, so its activity is slice 0's in the
# top bench's eight-tile workload, over the window that the run prints.
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
