include = "signoff/oit_top.limits.toml"
design = "design.json"

[files]
synth = "build/oit_top/results/asap7/oit_top/base/1_2_yosys.v"
odb = "build/oit_top/results/asap7/oit_top/base/6_final.odb"
gds = "build/oit_top/results/asap7/oit_top/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "oit_slice"
lef = "build/oit_slice/results/asap7/oit_slice/base/oit_slice.lef"
gds = "build/oit_slice/results/asap7/oit_slice/base/6_final.gds"
lib = { slow = "build/oit_slice/results/asap7/oit_slice/base/oit_slice_slow.lib", typical = "build/oit_slice/results/asap7/oit_slice/base/oit_slice_typ.lib", fast = "build/oit_slice/results/asap7/oit_slice/base/oit_slice_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oit_top_func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/oit_top_slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oit_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["resolve_data[125]", "resolve_data[124]", "resolve_data[123]"]
reason = "bits that every resolve beat leaves zero (Interface specification, section Resolve port)"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
