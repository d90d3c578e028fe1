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
# The top is built on a copy of the slice abstract without its M6 obstruction,
# with the top's own M6 blockage over each slice (flow/scripts/top_slice_lef.py).
lef = "build/oit_top/slice_route/base/oit_slice.lef"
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
what = "unread_input"
names = ["quad_data[174]"]
reason = "reserved bit that the block ignores (Interface specification, section Quad port)"

[[allow]]
what = "constant_output"
names = ["resolve_data[125]", "resolve_data[124]", "resolve_data[123]"]
reason = "bits that every resolve beat leaves zero (Interface specification, section Resolve port)"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
# Bumps at 50 um pitch, nine points on the M9 strap under each 16 um pad, copied from
# the floorplan's bump list by scripts/power_sources.py (make power-sources)
sources.VDD = [["M9", 434.650, 119.280], ["M9", 434.650, 125.280], ["M9", 434.650, 131.280], ["M9", 436.250, 119.280], ["M9", 436.250, 125.280], ["M9", 436.250, 131.280], ["M9", 437.850, 119.280], ["M9", 437.850, 125.280], ["M9", 437.850, 131.280], ["M9", 384.650, 119.280], ["M9", 384.650, 125.280], ["M9", 384.650, 131.280], ["M9", 386.250, 119.280], ["M9", 386.250, 125.280], ["M9", 386.250, 131.280], ["M9", 387.850, 119.280], ["M9", 387.850, 125.280], ["M9", 387.850, 131.280], ["M9", 334.650, 119.280], ["M9", 334.650, 125.280], ["M9", 334.650, 131.280], ["M9", 336.250, 119.280], ["M9", 336.250, 125.280], ["M9", 336.250, 131.280], ["M9", 337.850, 119.280], ["M9", 337.850, 125.280], ["M9", 337.850, 131.280], ["M9", 284.650, 119.280], ["M9", 284.650, 125.280], ["M9", 284.650, 131.280], ["M9", 286.250, 119.280], ["M9", 286.250, 125.280], ["M9", 286.250, 131.280], ["M9", 287.850, 119.280], ["M9", 287.850, 125.280], ["M9", 287.850, 131.280], ["M9", 234.650, 119.280], ["M9", 234.650, 125.280], ["M9", 234.650, 131.280], ["M9", 236.250, 119.280], ["M9", 236.250, 125.280], ["M9", 236.250, 131.280], ["M9", 237.850, 119.280], ["M9", 237.850, 125.280], ["M9", 237.850, 131.280], ["M9", 184.650, 119.280], ["M9", 184.650, 125.280], ["M9", 184.650, 131.280], ["M9", 186.250, 119.280], ["M9", 186.250, 125.280], ["M9", 186.250, 131.280], ["M9", 187.850, 119.280], ["M9", 187.850, 125.280], ["M9", 187.850, 131.280], ["M9", 134.650, 119.280], ["M9", 134.650, 125.280], ["M9", 134.650, 131.280], ["M9", 136.250, 119.280], ["M9", 136.250, 125.280], ["M9", 136.250, 131.280], ["M9", 137.850, 119.280], ["M9", 137.850, 125.280], ["M9", 137.850, 131.280], ["M9", 84.650, 119.280], ["M9", 84.650, 125.280], ["M9", 84.650, 131.280], ["M9", 86.250, 119.280], ["M9", 86.250, 125.280], ["M9", 86.250, 131.280], ["M9", 87.850, 119.280], ["M9", 87.850, 125.280], ["M9", 87.850, 131.280], ["M9", 34.650, 119.280], ["M9", 34.650, 125.280], ["M9", 34.650, 131.280], ["M9", 36.250, 119.280], ["M9", 36.250, 125.280], ["M9", 36.250, 131.280], ["M9", 37.850, 119.280], ["M9", 37.850, 125.280], ["M9", 37.850, 131.280]]
sources.VDD_SRT = [["M9", 422.150, 19.280], ["M9", 422.150, 25.280], ["M9", 422.150, 31.280], ["M9", 423.750, 19.280], ["M9", 423.750, 25.280], ["M9", 423.750, 31.280], ["M9", 425.350, 19.280], ["M9", 425.350, 25.280], ["M9", 425.350, 31.280], ["M9", 372.150, 19.280], ["M9", 372.150, 25.280], ["M9", 372.150, 31.280], ["M9", 373.750, 19.280], ["M9", 373.750, 25.280], ["M9", 373.750, 31.280], ["M9", 375.350, 19.280], ["M9", 375.350, 25.280], ["M9", 375.350, 31.280], ["M9", 322.150, 19.280], ["M9", 322.150, 25.280], ["M9", 322.150, 31.280], ["M9", 323.750, 19.280], ["M9", 323.750, 25.280], ["M9", 323.750, 31.280], ["M9", 325.350, 19.280], ["M9", 325.350, 25.280], ["M9", 325.350, 31.280], ["M9", 272.150, 19.280], ["M9", 272.150, 25.280], ["M9", 272.150, 31.280], ["M9", 273.750, 19.280], ["M9", 273.750, 25.280], ["M9", 273.750, 31.280], ["M9", 275.350, 19.280], ["M9", 275.350, 25.280], ["M9", 275.350, 31.280], ["M9", 222.150, 19.280], ["M9", 222.150, 25.280], ["M9", 222.150, 31.280], ["M9", 223.750, 19.280], ["M9", 223.750, 25.280], ["M9", 223.750, 31.280], ["M9", 225.350, 19.280], ["M9", 225.350, 25.280], ["M9", 225.350, 31.280], ["M9", 172.150, 19.280], ["M9", 172.150, 25.280], ["M9", 172.150, 31.280], ["M9", 173.750, 19.280], ["M9", 173.750, 25.280], ["M9", 173.750, 31.280], ["M9", 175.350, 19.280], ["M9", 175.350, 25.280], ["M9", 175.350, 31.280], ["M9", 122.150, 19.280], ["M9", 122.150, 25.280], ["M9", 122.150, 31.280], ["M9", 123.750, 19.280], ["M9", 123.750, 25.280], ["M9", 123.750, 31.280], ["M9", 125.350, 19.280], ["M9", 125.350, 25.280], ["M9", 125.350, 31.280], ["M9", 72.150, 19.280], ["M9", 72.150, 25.280], ["M9", 72.150, 31.280], ["M9", 73.750, 19.280], ["M9", 73.750, 25.280], ["M9", 73.750, 31.280], ["M9", 75.350, 19.280], ["M9", 75.350, 25.280], ["M9", 75.350, 31.280], ["M9", 22.150, 19.280], ["M9", 22.150, 25.280], ["M9", 22.150, 31.280], ["M9", 23.750, 19.280], ["M9", 23.750, 25.280], ["M9", 23.750, 31.280], ["M9", 25.350, 19.280], ["M9", 25.350, 25.280], ["M9", 25.350, 31.280], ["M9", 422.150, 69.280], ["M9", 422.150, 75.280], ["M9", 422.150, 81.280], ["M9", 423.750, 69.280], ["M9", 423.750, 75.280], ["M9", 423.750, 81.280], ["M9", 425.350, 69.280], ["M9", 425.350, 75.280], ["M9", 425.350, 81.280], ["M9", 372.150, 69.280], ["M9", 372.150, 75.280], ["M9", 372.150, 81.280], ["M9", 373.750, 69.280], ["M9", 373.750, 75.280], ["M9", 373.750, 81.280], ["M9", 375.350, 69.280], ["M9", 375.350, 75.280], ["M9", 375.350, 81.280], ["M9", 322.150, 69.280], ["M9", 322.150, 75.280], ["M9", 322.150, 81.280], ["M9", 323.750, 69.280], ["M9", 323.750, 75.280], ["M9", 323.750, 81.280], ["M9", 325.350, 69.280], ["M9", 325.350, 75.280], ["M9", 325.350, 81.280], ["M9", 272.150, 69.280], ["M9", 272.150, 75.280], ["M9", 272.150, 81.280], ["M9", 273.750, 69.280], ["M9", 273.750, 75.280], ["M9", 273.750, 81.280], ["M9", 275.350, 69.280], ["M9", 275.350, 75.280], ["M9", 275.350, 81.280], ["M9", 222.150, 69.280], ["M9", 222.150, 75.280], ["M9", 222.150, 81.280], ["M9", 223.750, 69.280], ["M9", 223.750, 75.280], ["M9", 223.750, 81.280], ["M9", 225.350, 69.280], ["M9", 225.350, 75.280], ["M9", 225.350, 81.280], ["M9", 172.150, 69.280], ["M9", 172.150, 75.280], ["M9", 172.150, 81.280], ["M9", 173.750, 69.280], ["M9", 173.750, 75.280], ["M9", 173.750, 81.280], ["M9", 175.350, 69.280], ["M9", 175.350, 75.280], ["M9", 175.350, 81.280], ["M9", 122.150, 69.280], ["M9", 122.150, 75.280], ["M9", 122.150, 81.280], ["M9", 123.750, 69.280], ["M9", 123.750, 75.280], ["M9", 123.750, 81.280], ["M9", 125.350, 69.280], ["M9", 125.350, 75.280], ["M9", 125.350, 81.280], ["M9", 72.150, 69.280], ["M9", 72.150, 75.280], ["M9", 72.150, 81.280], ["M9", 73.750, 69.280], ["M9", 73.750, 75.280], ["M9", 73.750, 81.280], ["M9", 75.350, 69.280], ["M9", 75.350, 75.280], ["M9", 75.350, 81.280], ["M9", 22.150, 69.280], ["M9", 22.150, 75.280], ["M9", 22.150, 81.280], ["M9", 23.750, 69.280], ["M9", 23.750, 75.280], ["M9", 23.750, 81.280], ["M9", 25.350, 69.280], ["M9", 25.350, 75.280], ["M9", 25.350, 81.280], ["M9", 422.150, 169.280], ["M9", 422.150, 175.280], ["M9", 422.150, 181.280], ["M9", 423.750, 169.280], ["M9", 423.750, 175.280], ["M9", 423.750, 181.280], ["M9", 425.350, 169.280], ["M9", 425.350, 175.280], ["M9", 425.350, 181.280], ["M9", 372.150, 169.280], ["M9", 372.150, 175.280], ["M9", 372.150, 181.280], ["M9", 373.750, 169.280], ["M9", 373.750, 175.280], ["M9", 373.750, 181.280], ["M9", 375.350, 169.280], ["M9", 375.350, 175.280], ["M9", 375.350, 181.280], ["M9", 322.150, 169.280], ["M9", 322.150, 175.280], ["M9", 322.150, 181.280], ["M9", 323.750, 169.280], ["M9", 323.750, 175.280], ["M9", 323.750, 181.280], ["M9", 325.350, 169.280], ["M9", 325.350, 175.280], ["M9", 325.350, 181.280], ["M9", 272.150, 169.280], ["M9", 272.150, 175.280], ["M9", 272.150, 181.280], ["M9", 273.750, 169.280], ["M9", 273.750, 175.280], ["M9", 273.750, 181.280], ["M9", 275.350, 169.280], ["M9", 275.350, 175.280], ["M9", 275.350, 181.280], ["M9", 222.150, 169.280], ["M9", 222.150, 175.280], ["M9", 222.150, 181.280], ["M9", 223.750, 169.280], ["M9", 223.750, 175.280], ["M9", 223.750, 181.280], ["M9", 225.350, 169.280], ["M9", 225.350, 175.280], ["M9", 225.350, 181.280], ["M9", 172.150, 169.280], ["M9", 172.150, 175.280], ["M9", 172.150, 181.280], ["M9", 173.750, 169.280], ["M9", 173.750, 175.280], ["M9", 173.750, 181.280], ["M9", 175.350, 169.280], ["M9", 175.350, 175.280], ["M9", 175.350, 181.280], ["M9", 122.150, 169.280], ["M9", 122.150, 175.280], ["M9", 122.150, 181.280], ["M9", 123.750, 169.280], ["M9", 123.750, 175.280], ["M9", 123.750, 181.280], ["M9", 125.350, 169.280], ["M9", 125.350, 175.280], ["M9", 125.350, 181.280], ["M9", 72.150, 169.280], ["M9", 72.150, 175.280], ["M9", 72.150, 181.280], ["M9", 73.750, 169.280], ["M9", 73.750, 175.280], ["M9", 73.750, 181.280], ["M9", 75.350, 169.280], ["M9", 75.350, 175.280], ["M9", 75.350, 181.280], ["M9", 22.150, 169.280], ["M9", 22.150, 175.280], ["M9", 22.150, 181.280], ["M9", 23.750, 169.280], ["M9", 23.750, 175.280], ["M9", 23.750, 181.280], ["M9", 25.350, 169.280], ["M9", 25.350, 175.280], ["M9", 25.350, 181.280], ["M9", 422.150, 219.280], ["M9", 422.150, 225.280], ["M9", 422.150, 231.280], ["M9", 423.750, 219.280], ["M9", 423.750, 225.280], ["M9", 423.750, 231.280], ["M9", 425.350, 219.280], ["M9", 425.350, 225.280], ["M9", 425.350, 231.280], ["M9", 372.150, 219.280], ["M9", 372.150, 225.280], ["M9", 372.150, 231.280], ["M9", 373.750, 219.280], ["M9", 373.750, 225.280], ["M9", 373.750, 231.280], ["M9", 375.350, 219.280], ["M9", 375.350, 225.280], ["M9", 375.350, 231.280], ["M9", 322.150, 219.280], ["M9", 322.150, 225.280], ["M9", 322.150, 231.280], ["M9", 323.750, 219.280], ["M9", 323.750, 225.280], ["M9", 323.750, 231.280], ["M9", 325.350, 219.280], ["M9", 325.350, 225.280], ["M9", 325.350, 231.280], ["M9", 272.150, 219.280], ["M9", 272.150, 225.280], ["M9", 272.150, 231.280], ["M9", 273.750, 219.280], ["M9", 273.750, 225.280], ["M9", 273.750, 231.280], ["M9", 275.350, 219.280], ["M9", 275.350, 225.280], ["M9", 275.350, 231.280], ["M9", 222.150, 219.280], ["M9", 222.150, 225.280], ["M9", 222.150, 231.280], ["M9", 223.750, 219.280], ["M9", 223.750, 225.280], ["M9", 223.750, 231.280], ["M9", 225.350, 219.280], ["M9", 225.350, 225.280], ["M9", 225.350, 231.280], ["M9", 172.150, 219.280], ["M9", 172.150, 225.280], ["M9", 172.150, 231.280], ["M9", 173.750, 219.280], ["M9", 173.750, 225.280], ["M9", 173.750, 231.280], ["M9", 175.350, 219.280], ["M9", 175.350, 225.280], ["M9", 175.350, 231.280], ["M9", 122.150, 219.280], ["M9", 122.150, 225.280], ["M9", 122.150, 231.280], ["M9", 123.750, 219.280], ["M9", 123.750, 225.280], ["M9", 123.750, 231.280], ["M9", 125.350, 219.280], ["M9", 125.350, 225.280], ["M9", 125.350, 231.280], ["M9", 72.150, 219.280], ["M9", 72.150, 225.280], ["M9", 72.150, 231.280], ["M9", 73.750, 219.280], ["M9", 73.750, 225.280], ["M9", 73.750, 231.280], ["M9", 75.350, 219.280], ["M9", 75.350, 225.280], ["M9", 75.350, 231.280], ["M9", 22.150, 219.280], ["M9", 22.150, 225.280], ["M9", 22.150, 231.280], ["M9", 23.750, 219.280], ["M9", 23.750, 225.280], ["M9", 23.750, 231.280], ["M9", 25.350, 219.280], ["M9", 25.350, 225.280], ["M9", 25.350, 231.280]]
sources.VSS = [["M9", 447.150, 19.280], ["M9", 447.150, 25.280], ["M9", 447.150, 31.280], ["M9", 448.750, 19.280], ["M9", 448.750, 25.280], ["M9", 448.750, 31.280], ["M9", 450.350, 19.280], ["M9", 450.350, 25.280], ["M9", 450.350, 31.280], ["M9", 397.150, 19.280], ["M9", 397.150, 25.280], ["M9", 397.150, 31.280], ["M9", 398.750, 19.280], ["M9", 398.750, 25.280], ["M9", 398.750, 31.280], ["M9", 400.350, 19.280], ["M9", 400.350, 25.280], ["M9", 400.350, 31.280], ["M9", 347.150, 19.280], ["M9", 347.150, 25.280], ["M9", 347.150, 31.280], ["M9", 348.750, 19.280], ["M9", 348.750, 25.280], ["M9", 348.750, 31.280], ["M9", 350.350, 19.280], ["M9", 350.350, 25.280], ["M9", 350.350, 31.280], ["M9", 297.150, 19.280], ["M9", 297.150, 25.280], ["M9", 297.150, 31.280], ["M9", 298.750, 19.280], ["M9", 298.750, 25.280], ["M9", 298.750, 31.280], ["M9", 300.350, 19.280], ["M9", 300.350, 25.280], ["M9", 300.350, 31.280], ["M9", 247.150, 19.280], ["M9", 247.150, 25.280], ["M9", 247.150, 31.280], ["M9", 248.750, 19.280], ["M9", 248.750, 25.280], ["M9", 248.750, 31.280], ["M9", 250.350, 19.280], ["M9", 250.350, 25.280], ["M9", 250.350, 31.280], ["M9", 197.150, 19.280], ["M9", 197.150, 25.280], ["M9", 197.150, 31.280], ["M9", 198.750, 19.280], ["M9", 198.750, 25.280], ["M9", 198.750, 31.280], ["M9", 200.350, 19.280], ["M9", 200.350, 25.280], ["M9", 200.350, 31.280], ["M9", 147.150, 19.280], ["M9", 147.150, 25.280], ["M9", 147.150, 31.280], ["M9", 148.750, 19.280], ["M9", 148.750, 25.280], ["M9", 148.750, 31.280], ["M9", 150.350, 19.280], ["M9", 150.350, 25.280], ["M9", 150.350, 31.280], ["M9", 97.150, 19.280], ["M9", 97.150, 25.280], ["M9", 97.150, 31.280], ["M9", 98.750, 19.280], ["M9", 98.750, 25.280], ["M9", 98.750, 31.280], ["M9", 100.350, 19.280], ["M9", 100.350, 25.280], ["M9", 100.350, 31.280], ["M9", 47.150, 19.280], ["M9", 47.150, 25.280], ["M9", 47.150, 31.280], ["M9", 48.750, 19.280], ["M9", 48.750, 25.280], ["M9", 48.750, 31.280], ["M9", 50.350, 19.280], ["M9", 50.350, 25.280], ["M9", 50.350, 31.280], ["M9", 447.150, 69.280], ["M9", 447.150, 75.280], ["M9", 447.150, 81.280], ["M9", 448.750, 69.280], ["M9", 448.750, 75.280], ["M9", 448.750, 81.280], ["M9", 450.350, 69.280], ["M9", 450.350, 75.280], ["M9", 450.350, 81.280], ["M9", 397.150, 69.280], ["M9", 397.150, 75.280], ["M9", 397.150, 81.280], ["M9", 398.750, 69.280], ["M9", 398.750, 75.280], ["M9", 398.750, 81.280], ["M9", 400.350, 69.280], ["M9", 400.350, 75.280], ["M9", 400.350, 81.280], ["M9", 347.150, 69.280], ["M9", 347.150, 75.280], ["M9", 347.150, 81.280], ["M9", 348.750, 69.280], ["M9", 348.750, 75.280], ["M9", 348.750, 81.280], ["M9", 350.350, 69.280], ["M9", 350.350, 75.280], ["M9", 350.350, 81.280], ["M9", 297.150, 69.280], ["M9", 297.150, 75.280], ["M9", 297.150, 81.280], ["M9", 298.750, 69.280], ["M9", 298.750, 75.280], ["M9", 298.750, 81.280], ["M9", 300.350, 69.280], ["M9", 300.350, 75.280], ["M9", 300.350, 81.280], ["M9", 247.150, 69.280], ["M9", 247.150, 75.280], ["M9", 247.150, 81.280], ["M9", 248.750, 69.280], ["M9", 248.750, 75.280], ["M9", 248.750, 81.280], ["M9", 250.350, 69.280], ["M9", 250.350, 75.280], ["M9", 250.350, 81.280], ["M9", 197.150, 69.280], ["M9", 197.150, 75.280], ["M9", 197.150, 81.280], ["M9", 198.750, 69.280], ["M9", 198.750, 75.280], ["M9", 198.750, 81.280], ["M9", 200.350, 69.280], ["M9", 200.350, 75.280], ["M9", 200.350, 81.280], ["M9", 147.150, 69.280], ["M9", 147.150, 75.280], ["M9", 147.150, 81.280], ["M9", 148.750, 69.280], ["M9", 148.750, 75.280], ["M9", 148.750, 81.280], ["M9", 150.350, 69.280], ["M9", 150.350, 75.280], ["M9", 150.350, 81.280], ["M9", 97.150, 69.280], ["M9", 97.150, 75.280], ["M9", 97.150, 81.280], ["M9", 98.750, 69.280], ["M9", 98.750, 75.280], ["M9", 98.750, 81.280], ["M9", 100.350, 69.280], ["M9", 100.350, 75.280], ["M9", 100.350, 81.280], ["M9", 47.150, 69.280], ["M9", 47.150, 75.280], ["M9", 47.150, 81.280], ["M9", 48.750, 69.280], ["M9", 48.750, 75.280], ["M9", 48.750, 81.280], ["M9", 50.350, 69.280], ["M9", 50.350, 75.280], ["M9", 50.350, 81.280], ["M9", 459.650, 119.280], ["M9", 459.650, 125.280], ["M9", 459.650, 131.280], ["M9", 461.250, 119.280], ["M9", 461.250, 125.280], ["M9", 461.250, 131.280], ["M9", 462.850, 119.280], ["M9", 462.850, 125.280], ["M9", 462.850, 131.280], ["M9", 409.650, 119.280], ["M9", 409.650, 125.280], ["M9", 409.650, 131.280], ["M9", 411.250, 119.280], ["M9", 411.250, 125.280], ["M9", 411.250, 131.280], ["M9", 412.850, 119.280], ["M9", 412.850, 125.280], ["M9", 412.850, 131.280], ["M9", 359.650, 119.280], ["M9", 359.650, 125.280], ["M9", 359.650, 131.280], ["M9", 361.250, 119.280], ["M9", 361.250, 125.280], ["M9", 361.250, 131.280], ["M9", 362.850, 119.280], ["M9", 362.850, 125.280], ["M9", 362.850, 131.280], ["M9", 309.650, 119.280], ["M9", 309.650, 125.280], ["M9", 309.650, 131.280], ["M9", 311.250, 119.280], ["M9", 311.250, 125.280], ["M9", 311.250, 131.280], ["M9", 312.850, 119.280], ["M9", 312.850, 125.280], ["M9", 312.850, 131.280], ["M9", 259.650, 119.280], ["M9", 259.650, 125.280], ["M9", 259.650, 131.280], ["M9", 261.250, 119.280], ["M9", 261.250, 125.280], ["M9", 261.250, 131.280], ["M9", 262.850, 119.280], ["M9", 262.850, 125.280], ["M9", 262.850, 131.280], ["M9", 209.650, 119.280], ["M9", 209.650, 125.280], ["M9", 209.650, 131.280], ["M9", 211.250, 119.280], ["M9", 211.250, 125.280], ["M9", 211.250, 131.280], ["M9", 212.850, 119.280], ["M9", 212.850, 125.280], ["M9", 212.850, 131.280], ["M9", 159.650, 119.280], ["M9", 159.650, 125.280], ["M9", 159.650, 131.280], ["M9", 161.250, 119.280], ["M9", 161.250, 125.280], ["M9", 161.250, 131.280], ["M9", 162.850, 119.280], ["M9", 162.850, 125.280], ["M9", 162.850, 131.280], ["M9", 109.650, 119.280], ["M9", 109.650, 125.280], ["M9", 109.650, 131.280], ["M9", 111.250, 119.280], ["M9", 111.250, 125.280], ["M9", 111.250, 131.280], ["M9", 112.850, 119.280], ["M9", 112.850, 125.280], ["M9", 112.850, 131.280], ["M9", 59.650, 119.280], ["M9", 59.650, 125.280], ["M9", 59.650, 131.280], ["M9", 61.250, 119.280], ["M9", 61.250, 125.280], ["M9", 61.250, 131.280], ["M9", 62.850, 119.280], ["M9", 62.850, 125.280], ["M9", 62.850, 131.280], ["M9", 447.150, 169.280], ["M9", 447.150, 175.280], ["M9", 447.150, 181.280], ["M9", 448.750, 169.280], ["M9", 448.750, 175.280], ["M9", 448.750, 181.280], ["M9", 450.350, 169.280], ["M9", 450.350, 175.280], ["M9", 450.350, 181.280], ["M9", 397.150, 169.280], ["M9", 397.150, 175.280], ["M9", 397.150, 181.280], ["M9", 398.750, 169.280], ["M9", 398.750, 175.280], ["M9", 398.750, 181.280], ["M9", 400.350, 169.280], ["M9", 400.350, 175.280], ["M9", 400.350, 181.280], ["M9", 347.150, 169.280], ["M9", 347.150, 175.280], ["M9", 347.150, 181.280], ["M9", 348.750, 169.280], ["M9", 348.750, 175.280], ["M9", 348.750, 181.280], ["M9", 350.350, 169.280], ["M9", 350.350, 175.280], ["M9", 350.350, 181.280], ["M9", 297.150, 169.280], ["M9", 297.150, 175.280], ["M9", 297.150, 181.280], ["M9", 298.750, 169.280], ["M9", 298.750, 175.280], ["M9", 298.750, 181.280], ["M9", 300.350, 169.280], ["M9", 300.350, 175.280], ["M9", 300.350, 181.280], ["M9", 247.150, 169.280], ["M9", 247.150, 175.280], ["M9", 247.150, 181.280], ["M9", 248.750, 169.280], ["M9", 248.750, 175.280], ["M9", 248.750, 181.280], ["M9", 250.350, 169.280], ["M9", 250.350, 175.280], ["M9", 250.350, 181.280], ["M9", 197.150, 169.280], ["M9", 197.150, 175.280], ["M9", 197.150, 181.280], ["M9", 198.750, 169.280], ["M9", 198.750, 175.280], ["M9", 198.750, 181.280], ["M9", 200.350, 169.280], ["M9", 200.350, 175.280], ["M9", 200.350, 181.280], ["M9", 147.150, 169.280], ["M9", 147.150, 175.280], ["M9", 147.150, 181.280], ["M9", 148.750, 169.280], ["M9", 148.750, 175.280], ["M9", 148.750, 181.280], ["M9", 150.350, 169.280], ["M9", 150.350, 175.280], ["M9", 150.350, 181.280], ["M9", 97.150, 169.280], ["M9", 97.150, 175.280], ["M9", 97.150, 181.280], ["M9", 98.750, 169.280], ["M9", 98.750, 175.280], ["M9", 98.750, 181.280], ["M9", 100.350, 169.280], ["M9", 100.350, 175.280], ["M9", 100.350, 181.280], ["M9", 47.150, 169.280], ["M9", 47.150, 175.280], ["M9", 47.150, 181.280], ["M9", 48.750, 169.280], ["M9", 48.750, 175.280], ["M9", 48.750, 181.280], ["M9", 50.350, 169.280], ["M9", 50.350, 175.280], ["M9", 50.350, 181.280], ["M9", 447.150, 219.280], ["M9", 447.150, 225.280], ["M9", 447.150, 231.280], ["M9", 448.750, 219.280], ["M9", 448.750, 225.280], ["M9", 448.750, 231.280], ["M9", 450.350, 219.280], ["M9", 450.350, 225.280], ["M9", 450.350, 231.280], ["M9", 397.150, 219.280], ["M9", 397.150, 225.280], ["M9", 397.150, 231.280], ["M9", 398.750, 219.280], ["M9", 398.750, 225.280], ["M9", 398.750, 231.280], ["M9", 400.350, 219.280], ["M9", 400.350, 225.280], ["M9", 400.350, 231.280], ["M9", 347.150, 219.280], ["M9", 347.150, 225.280], ["M9", 347.150, 231.280], ["M9", 348.750, 219.280], ["M9", 348.750, 225.280], ["M9", 348.750, 231.280], ["M9", 350.350, 219.280], ["M9", 350.350, 225.280], ["M9", 350.350, 231.280], ["M9", 297.150, 219.280], ["M9", 297.150, 225.280], ["M9", 297.150, 231.280], ["M9", 298.750, 219.280], ["M9", 298.750, 225.280], ["M9", 298.750, 231.280], ["M9", 300.350, 219.280], ["M9", 300.350, 225.280], ["M9", 300.350, 231.280], ["M9", 247.150, 219.280], ["M9", 247.150, 225.280], ["M9", 247.150, 231.280], ["M9", 248.750, 219.280], ["M9", 248.750, 225.280], ["M9", 248.750, 231.280], ["M9", 250.350, 219.280], ["M9", 250.350, 225.280], ["M9", 250.350, 231.280], ["M9", 197.150, 219.280], ["M9", 197.150, 225.280], ["M9", 197.150, 231.280], ["M9", 198.750, 219.280], ["M9", 198.750, 225.280], ["M9", 198.750, 231.280], ["M9", 200.350, 219.280], ["M9", 200.350, 225.280], ["M9", 200.350, 231.280], ["M9", 147.150, 219.280], ["M9", 147.150, 225.280], ["M9", 147.150, 231.280], ["M9", 148.750, 219.280], ["M9", 148.750, 225.280], ["M9", 148.750, 231.280], ["M9", 150.350, 219.280], ["M9", 150.350, 225.280], ["M9", 150.350, 231.280], ["M9", 97.150, 219.280], ["M9", 97.150, 225.280], ["M9", 97.150, 231.280], ["M9", 98.750, 219.280], ["M9", 98.750, 225.280], ["M9", 98.750, 231.280], ["M9", 100.350, 219.280], ["M9", 100.350, 225.280], ["M9", 100.350, 231.280], ["M9", 47.150, 219.280], ["M9", 47.150, 225.280], ["M9", 47.150, 231.280], ["M9", 48.750, 219.280], ["M9", 48.750, 225.280], ["M9", 48.750, 231.280], ["M9", 50.350, 219.280], ["M9", 50.350, 225.280], ["M9", 50.350, 231.280]]
