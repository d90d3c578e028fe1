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
sources.VDD = [["M9", 438.250, 119.280], ["M9", 438.250, 125.280], ["M9", 438.250, 131.280], ["M9", 438.650, 119.280], ["M9", 438.650, 125.280], ["M9", 438.650, 131.280], ["M9", 439.050, 119.280], ["M9", 439.050, 125.280], ["M9", 439.050, 131.280], ["M9", 388.250, 119.280], ["M9", 388.250, 125.280], ["M9", 388.250, 131.280], ["M9", 388.650, 119.280], ["M9", 388.650, 125.280], ["M9", 388.650, 131.280], ["M9", 389.050, 119.280], ["M9", 389.050, 125.280], ["M9", 389.050, 131.280], ["M9", 338.250, 119.280], ["M9", 338.250, 125.280], ["M9", 338.250, 131.280], ["M9", 338.650, 119.280], ["M9", 338.650, 125.280], ["M9", 338.650, 131.280], ["M9", 339.050, 119.280], ["M9", 339.050, 125.280], ["M9", 339.050, 131.280], ["M9", 288.250, 119.280], ["M9", 288.250, 125.280], ["M9", 288.250, 131.280], ["M9", 288.650, 119.280], ["M9", 288.650, 125.280], ["M9", 288.650, 131.280], ["M9", 289.050, 119.280], ["M9", 289.050, 125.280], ["M9", 289.050, 131.280], ["M9", 238.250, 119.280], ["M9", 238.250, 125.280], ["M9", 238.250, 131.280], ["M9", 238.650, 119.280], ["M9", 238.650, 125.280], ["M9", 238.650, 131.280], ["M9", 239.050, 119.280], ["M9", 239.050, 125.280], ["M9", 239.050, 131.280], ["M9", 188.250, 119.280], ["M9", 188.250, 125.280], ["M9", 188.250, 131.280], ["M9", 188.650, 119.280], ["M9", 188.650, 125.280], ["M9", 188.650, 131.280], ["M9", 189.050, 119.280], ["M9", 189.050, 125.280], ["M9", 189.050, 131.280], ["M9", 138.250, 119.280], ["M9", 138.250, 125.280], ["M9", 138.250, 131.280], ["M9", 138.650, 119.280], ["M9", 138.650, 125.280], ["M9", 138.650, 131.280], ["M9", 139.050, 119.280], ["M9", 139.050, 125.280], ["M9", 139.050, 131.280], ["M9", 88.250, 119.280], ["M9", 88.250, 125.280], ["M9", 88.250, 131.280], ["M9", 88.650, 119.280], ["M9", 88.650, 125.280], ["M9", 88.650, 131.280], ["M9", 89.050, 119.280], ["M9", 89.050, 125.280], ["M9", 89.050, 131.280], ["M9", 38.250, 119.280], ["M9", 38.250, 125.280], ["M9", 38.250, 131.280], ["M9", 38.650, 119.280], ["M9", 38.650, 125.280], ["M9", 38.650, 131.280], ["M9", 39.050, 119.280], ["M9", 39.050, 125.280], ["M9", 39.050, 131.280]]
sources.VDD_SRT = [["M9", 425.750, 19.280], ["M9", 425.750, 25.280], ["M9", 425.750, 31.280], ["M9", 426.150, 19.280], ["M9", 426.150, 25.280], ["M9", 426.150, 31.280], ["M9", 426.550, 19.280], ["M9", 426.550, 25.280], ["M9", 426.550, 31.280], ["M9", 375.750, 19.280], ["M9", 375.750, 25.280], ["M9", 375.750, 31.280], ["M9", 376.150, 19.280], ["M9", 376.150, 25.280], ["M9", 376.150, 31.280], ["M9", 376.550, 19.280], ["M9", 376.550, 25.280], ["M9", 376.550, 31.280], ["M9", 325.750, 19.280], ["M9", 325.750, 25.280], ["M9", 325.750, 31.280], ["M9", 326.150, 19.280], ["M9", 326.150, 25.280], ["M9", 326.150, 31.280], ["M9", 326.550, 19.280], ["M9", 326.550, 25.280], ["M9", 326.550, 31.280], ["M9", 275.750, 19.280], ["M9", 275.750, 25.280], ["M9", 275.750, 31.280], ["M9", 276.150, 19.280], ["M9", 276.150, 25.280], ["M9", 276.150, 31.280], ["M9", 276.550, 19.280], ["M9", 276.550, 25.280], ["M9", 276.550, 31.280], ["M9", 225.750, 19.280], ["M9", 225.750, 25.280], ["M9", 225.750, 31.280], ["M9", 226.150, 19.280], ["M9", 226.150, 25.280], ["M9", 226.150, 31.280], ["M9", 226.550, 19.280], ["M9", 226.550, 25.280], ["M9", 226.550, 31.280], ["M9", 175.750, 19.280], ["M9", 175.750, 25.280], ["M9", 175.750, 31.280], ["M9", 176.150, 19.280], ["M9", 176.150, 25.280], ["M9", 176.150, 31.280], ["M9", 176.550, 19.280], ["M9", 176.550, 25.280], ["M9", 176.550, 31.280], ["M9", 125.750, 19.280], ["M9", 125.750, 25.280], ["M9", 125.750, 31.280], ["M9", 126.150, 19.280], ["M9", 126.150, 25.280], ["M9", 126.150, 31.280], ["M9", 126.550, 19.280], ["M9", 126.550, 25.280], ["M9", 126.550, 31.280], ["M9", 75.750, 19.280], ["M9", 75.750, 25.280], ["M9", 75.750, 31.280], ["M9", 76.150, 19.280], ["M9", 76.150, 25.280], ["M9", 76.150, 31.280], ["M9", 76.550, 19.280], ["M9", 76.550, 25.280], ["M9", 76.550, 31.280], ["M9", 25.750, 19.280], ["M9", 25.750, 25.280], ["M9", 25.750, 31.280], ["M9", 26.150, 19.280], ["M9", 26.150, 25.280], ["M9", 26.150, 31.280], ["M9", 26.550, 19.280], ["M9", 26.550, 25.280], ["M9", 26.550, 31.280], ["M9", 425.750, 69.280], ["M9", 425.750, 75.280], ["M9", 425.750, 81.280], ["M9", 426.150, 69.280], ["M9", 426.150, 75.280], ["M9", 426.150, 81.280], ["M9", 426.550, 69.280], ["M9", 426.550, 75.280], ["M9", 426.550, 81.280], ["M9", 375.750, 69.280], ["M9", 375.750, 75.280], ["M9", 375.750, 81.280], ["M9", 376.150, 69.280], ["M9", 376.150, 75.280], ["M9", 376.150, 81.280], ["M9", 376.550, 69.280], ["M9", 376.550, 75.280], ["M9", 376.550, 81.280], ["M9", 325.750, 69.280], ["M9", 325.750, 75.280], ["M9", 325.750, 81.280], ["M9", 326.150, 69.280], ["M9", 326.150, 75.280], ["M9", 326.150, 81.280], ["M9", 326.550, 69.280], ["M9", 326.550, 75.280], ["M9", 326.550, 81.280], ["M9", 275.750, 69.280], ["M9", 275.750, 75.280], ["M9", 275.750, 81.280], ["M9", 276.150, 69.280], ["M9", 276.150, 75.280], ["M9", 276.150, 81.280], ["M9", 276.550, 69.280], ["M9", 276.550, 75.280], ["M9", 276.550, 81.280], ["M9", 225.750, 69.280], ["M9", 225.750, 75.280], ["M9", 225.750, 81.280], ["M9", 226.150, 69.280], ["M9", 226.150, 75.280], ["M9", 226.150, 81.280], ["M9", 226.550, 69.280], ["M9", 226.550, 75.280], ["M9", 226.550, 81.280], ["M9", 175.750, 69.280], ["M9", 175.750, 75.280], ["M9", 175.750, 81.280], ["M9", 176.150, 69.280], ["M9", 176.150, 75.280], ["M9", 176.150, 81.280], ["M9", 176.550, 69.280], ["M9", 176.550, 75.280], ["M9", 176.550, 81.280], ["M9", 125.750, 69.280], ["M9", 125.750, 75.280], ["M9", 125.750, 81.280], ["M9", 126.150, 69.280], ["M9", 126.150, 75.280], ["M9", 126.150, 81.280], ["M9", 126.550, 69.280], ["M9", 126.550, 75.280], ["M9", 126.550, 81.280], ["M9", 75.750, 69.280], ["M9", 75.750, 75.280], ["M9", 75.750, 81.280], ["M9", 76.150, 69.280], ["M9", 76.150, 75.280], ["M9", 76.150, 81.280], ["M9", 76.550, 69.280], ["M9", 76.550, 75.280], ["M9", 76.550, 81.280], ["M9", 25.750, 69.280], ["M9", 25.750, 75.280], ["M9", 25.750, 81.280], ["M9", 26.150, 69.280], ["M9", 26.150, 75.280], ["M9", 26.150, 81.280], ["M9", 26.550, 69.280], ["M9", 26.550, 75.280], ["M9", 26.550, 81.280], ["M9", 425.750, 169.280], ["M9", 425.750, 175.280], ["M9", 425.750, 181.280], ["M9", 426.150, 169.280], ["M9", 426.150, 175.280], ["M9", 426.150, 181.280], ["M9", 426.550, 169.280], ["M9", 426.550, 175.280], ["M9", 426.550, 181.280], ["M9", 375.750, 169.280], ["M9", 375.750, 175.280], ["M9", 375.750, 181.280], ["M9", 376.150, 169.280], ["M9", 376.150, 175.280], ["M9", 376.150, 181.280], ["M9", 376.550, 169.280], ["M9", 376.550, 175.280], ["M9", 376.550, 181.280], ["M9", 325.750, 169.280], ["M9", 325.750, 175.280], ["M9", 325.750, 181.280], ["M9", 326.150, 169.280], ["M9", 326.150, 175.280], ["M9", 326.150, 181.280], ["M9", 326.550, 169.280], ["M9", 326.550, 175.280], ["M9", 326.550, 181.280], ["M9", 275.750, 169.280], ["M9", 275.750, 175.280], ["M9", 275.750, 181.280], ["M9", 276.150, 169.280], ["M9", 276.150, 175.280], ["M9", 276.150, 181.280], ["M9", 276.550, 169.280], ["M9", 276.550, 175.280], ["M9", 276.550, 181.280], ["M9", 225.750, 169.280], ["M9", 225.750, 175.280], ["M9", 225.750, 181.280], ["M9", 226.150, 169.280], ["M9", 226.150, 175.280], ["M9", 226.150, 181.280], ["M9", 226.550, 169.280], ["M9", 226.550, 175.280], ["M9", 226.550, 181.280], ["M9", 175.750, 169.280], ["M9", 175.750, 175.280], ["M9", 175.750, 181.280], ["M9", 176.150, 169.280], ["M9", 176.150, 175.280], ["M9", 176.150, 181.280], ["M9", 176.550, 169.280], ["M9", 176.550, 175.280], ["M9", 176.550, 181.280], ["M9", 125.750, 169.280], ["M9", 125.750, 175.280], ["M9", 125.750, 181.280], ["M9", 126.150, 169.280], ["M9", 126.150, 175.280], ["M9", 126.150, 181.280], ["M9", 126.550, 169.280], ["M9", 126.550, 175.280], ["M9", 126.550, 181.280], ["M9", 75.750, 169.280], ["M9", 75.750, 175.280], ["M9", 75.750, 181.280], ["M9", 76.150, 169.280], ["M9", 76.150, 175.280], ["M9", 76.150, 181.280], ["M9", 76.550, 169.280], ["M9", 76.550, 175.280], ["M9", 76.550, 181.280], ["M9", 25.750, 169.280], ["M9", 25.750, 175.280], ["M9", 25.750, 181.280], ["M9", 26.150, 169.280], ["M9", 26.150, 175.280], ["M9", 26.150, 181.280], ["M9", 26.550, 169.280], ["M9", 26.550, 175.280], ["M9", 26.550, 181.280], ["M9", 425.750, 219.280], ["M9", 425.750, 225.280], ["M9", 425.750, 231.280], ["M9", 426.150, 219.280], ["M9", 426.150, 225.280], ["M9", 426.150, 231.280], ["M9", 426.550, 219.280], ["M9", 426.550, 225.280], ["M9", 426.550, 231.280], ["M9", 375.750, 219.280], ["M9", 375.750, 225.280], ["M9", 375.750, 231.280], ["M9", 376.150, 219.280], ["M9", 376.150, 225.280], ["M9", 376.150, 231.280], ["M9", 376.550, 219.280], ["M9", 376.550, 225.280], ["M9", 376.550, 231.280], ["M9", 325.750, 219.280], ["M9", 325.750, 225.280], ["M9", 325.750, 231.280], ["M9", 326.150, 219.280], ["M9", 326.150, 225.280], ["M9", 326.150, 231.280], ["M9", 326.550, 219.280], ["M9", 326.550, 225.280], ["M9", 326.550, 231.280], ["M9", 275.750, 219.280], ["M9", 275.750, 225.280], ["M9", 275.750, 231.280], ["M9", 276.150, 219.280], ["M9", 276.150, 225.280], ["M9", 276.150, 231.280], ["M9", 276.550, 219.280], ["M9", 276.550, 225.280], ["M9", 276.550, 231.280], ["M9", 225.750, 219.280], ["M9", 225.750, 225.280], ["M9", 225.750, 231.280], ["M9", 226.150, 219.280], ["M9", 226.150, 225.280], ["M9", 226.150, 231.280], ["M9", 226.550, 219.280], ["M9", 226.550, 225.280], ["M9", 226.550, 231.280], ["M9", 175.750, 219.280], ["M9", 175.750, 225.280], ["M9", 175.750, 231.280], ["M9", 176.150, 219.280], ["M9", 176.150, 225.280], ["M9", 176.150, 231.280], ["M9", 176.550, 219.280], ["M9", 176.550, 225.280], ["M9", 176.550, 231.280], ["M9", 125.750, 219.280], ["M9", 125.750, 225.280], ["M9", 125.750, 231.280], ["M9", 126.150, 219.280], ["M9", 126.150, 225.280], ["M9", 126.150, 231.280], ["M9", 126.550, 219.280], ["M9", 126.550, 225.280], ["M9", 126.550, 231.280], ["M9", 75.750, 219.280], ["M9", 75.750, 225.280], ["M9", 75.750, 231.280], ["M9", 76.150, 219.280], ["M9", 76.150, 225.280], ["M9", 76.150, 231.280], ["M9", 76.550, 219.280], ["M9", 76.550, 225.280], ["M9", 76.550, 231.280], ["M9", 25.750, 219.280], ["M9", 25.750, 225.280], ["M9", 25.750, 231.280], ["M9", 26.150, 219.280], ["M9", 26.150, 225.280], ["M9", 26.150, 231.280], ["M9", 26.550, 219.280], ["M9", 26.550, 225.280], ["M9", 26.550, 231.280]]
sources.VSS = [["M9", 450.750, 19.280], ["M9", 450.750, 25.280], ["M9", 450.750, 31.280], ["M9", 451.150, 19.280], ["M9", 451.150, 25.280], ["M9", 451.150, 31.280], ["M9", 451.550, 19.280], ["M9", 451.550, 25.280], ["M9", 451.550, 31.280], ["M9", 400.750, 19.280], ["M9", 400.750, 25.280], ["M9", 400.750, 31.280], ["M9", 401.150, 19.280], ["M9", 401.150, 25.280], ["M9", 401.150, 31.280], ["M9", 401.550, 19.280], ["M9", 401.550, 25.280], ["M9", 401.550, 31.280], ["M9", 350.750, 19.280], ["M9", 350.750, 25.280], ["M9", 350.750, 31.280], ["M9", 351.150, 19.280], ["M9", 351.150, 25.280], ["M9", 351.150, 31.280], ["M9", 351.550, 19.280], ["M9", 351.550, 25.280], ["M9", 351.550, 31.280], ["M9", 300.750, 19.280], ["M9", 300.750, 25.280], ["M9", 300.750, 31.280], ["M9", 301.150, 19.280], ["M9", 301.150, 25.280], ["M9", 301.150, 31.280], ["M9", 301.550, 19.280], ["M9", 301.550, 25.280], ["M9", 301.550, 31.280], ["M9", 250.750, 19.280], ["M9", 250.750, 25.280], ["M9", 250.750, 31.280], ["M9", 251.150, 19.280], ["M9", 251.150, 25.280], ["M9", 251.150, 31.280], ["M9", 251.550, 19.280], ["M9", 251.550, 25.280], ["M9", 251.550, 31.280], ["M9", 200.750, 19.280], ["M9", 200.750, 25.280], ["M9", 200.750, 31.280], ["M9", 201.150, 19.280], ["M9", 201.150, 25.280], ["M9", 201.150, 31.280], ["M9", 201.550, 19.280], ["M9", 201.550, 25.280], ["M9", 201.550, 31.280], ["M9", 150.750, 19.280], ["M9", 150.750, 25.280], ["M9", 150.750, 31.280], ["M9", 151.150, 19.280], ["M9", 151.150, 25.280], ["M9", 151.150, 31.280], ["M9", 151.550, 19.280], ["M9", 151.550, 25.280], ["M9", 151.550, 31.280], ["M9", 100.750, 19.280], ["M9", 100.750, 25.280], ["M9", 100.750, 31.280], ["M9", 101.150, 19.280], ["M9", 101.150, 25.280], ["M9", 101.150, 31.280], ["M9", 101.550, 19.280], ["M9", 101.550, 25.280], ["M9", 101.550, 31.280], ["M9", 50.750, 19.280], ["M9", 50.750, 25.280], ["M9", 50.750, 31.280], ["M9", 51.150, 19.280], ["M9", 51.150, 25.280], ["M9", 51.150, 31.280], ["M9", 51.550, 19.280], ["M9", 51.550, 25.280], ["M9", 51.550, 31.280], ["M9", 450.750, 69.280], ["M9", 450.750, 75.280], ["M9", 450.750, 81.280], ["M9", 451.150, 69.280], ["M9", 451.150, 75.280], ["M9", 451.150, 81.280], ["M9", 451.550, 69.280], ["M9", 451.550, 75.280], ["M9", 451.550, 81.280], ["M9", 400.750, 69.280], ["M9", 400.750, 75.280], ["M9", 400.750, 81.280], ["M9", 401.150, 69.280], ["M9", 401.150, 75.280], ["M9", 401.150, 81.280], ["M9", 401.550, 69.280], ["M9", 401.550, 75.280], ["M9", 401.550, 81.280], ["M9", 350.750, 69.280], ["M9", 350.750, 75.280], ["M9", 350.750, 81.280], ["M9", 351.150, 69.280], ["M9", 351.150, 75.280], ["M9", 351.150, 81.280], ["M9", 351.550, 69.280], ["M9", 351.550, 75.280], ["M9", 351.550, 81.280], ["M9", 300.750, 69.280], ["M9", 300.750, 75.280], ["M9", 300.750, 81.280], ["M9", 301.150, 69.280], ["M9", 301.150, 75.280], ["M9", 301.150, 81.280], ["M9", 301.550, 69.280], ["M9", 301.550, 75.280], ["M9", 301.550, 81.280], ["M9", 250.750, 69.280], ["M9", 250.750, 75.280], ["M9", 250.750, 81.280], ["M9", 251.150, 69.280], ["M9", 251.150, 75.280], ["M9", 251.150, 81.280], ["M9", 251.550, 69.280], ["M9", 251.550, 75.280], ["M9", 251.550, 81.280], ["M9", 200.750, 69.280], ["M9", 200.750, 75.280], ["M9", 200.750, 81.280], ["M9", 201.150, 69.280], ["M9", 201.150, 75.280], ["M9", 201.150, 81.280], ["M9", 201.550, 69.280], ["M9", 201.550, 75.280], ["M9", 201.550, 81.280], ["M9", 150.750, 69.280], ["M9", 150.750, 75.280], ["M9", 150.750, 81.280], ["M9", 151.150, 69.280], ["M9", 151.150, 75.280], ["M9", 151.150, 81.280], ["M9", 151.550, 69.280], ["M9", 151.550, 75.280], ["M9", 151.550, 81.280], ["M9", 100.750, 69.280], ["M9", 100.750, 75.280], ["M9", 100.750, 81.280], ["M9", 101.150, 69.280], ["M9", 101.150, 75.280], ["M9", 101.150, 81.280], ["M9", 101.550, 69.280], ["M9", 101.550, 75.280], ["M9", 101.550, 81.280], ["M9", 50.750, 69.280], ["M9", 50.750, 75.280], ["M9", 50.750, 81.280], ["M9", 51.150, 69.280], ["M9", 51.150, 75.280], ["M9", 51.150, 81.280], ["M9", 51.550, 69.280], ["M9", 51.550, 75.280], ["M9", 51.550, 81.280], ["M9", 463.250, 119.280], ["M9", 463.250, 125.280], ["M9", 463.250, 131.280], ["M9", 463.650, 119.280], ["M9", 463.650, 125.280], ["M9", 463.650, 131.280], ["M9", 464.050, 119.280], ["M9", 464.050, 125.280], ["M9", 464.050, 131.280], ["M9", 413.250, 119.280], ["M9", 413.250, 125.280], ["M9", 413.250, 131.280], ["M9", 413.650, 119.280], ["M9", 413.650, 125.280], ["M9", 413.650, 131.280], ["M9", 414.050, 119.280], ["M9", 414.050, 125.280], ["M9", 414.050, 131.280], ["M9", 363.250, 119.280], ["M9", 363.250, 125.280], ["M9", 363.250, 131.280], ["M9", 363.650, 119.280], ["M9", 363.650, 125.280], ["M9", 363.650, 131.280], ["M9", 364.050, 119.280], ["M9", 364.050, 125.280], ["M9", 364.050, 131.280], ["M9", 313.250, 119.280], ["M9", 313.250, 125.280], ["M9", 313.250, 131.280], ["M9", 313.650, 119.280], ["M9", 313.650, 125.280], ["M9", 313.650, 131.280], ["M9", 314.050, 119.280], ["M9", 314.050, 125.280], ["M9", 314.050, 131.280], ["M9", 263.250, 119.280], ["M9", 263.250, 125.280], ["M9", 263.250, 131.280], ["M9", 263.650, 119.280], ["M9", 263.650, 125.280], ["M9", 263.650, 131.280], ["M9", 264.050, 119.280], ["M9", 264.050, 125.280], ["M9", 264.050, 131.280], ["M9", 213.250, 119.280], ["M9", 213.250, 125.280], ["M9", 213.250, 131.280], ["M9", 213.650, 119.280], ["M9", 213.650, 125.280], ["M9", 213.650, 131.280], ["M9", 214.050, 119.280], ["M9", 214.050, 125.280], ["M9", 214.050, 131.280], ["M9", 163.250, 119.280], ["M9", 163.250, 125.280], ["M9", 163.250, 131.280], ["M9", 163.650, 119.280], ["M9", 163.650, 125.280], ["M9", 163.650, 131.280], ["M9", 164.050, 119.280], ["M9", 164.050, 125.280], ["M9", 164.050, 131.280], ["M9", 113.250, 119.280], ["M9", 113.250, 125.280], ["M9", 113.250, 131.280], ["M9", 113.650, 119.280], ["M9", 113.650, 125.280], ["M9", 113.650, 131.280], ["M9", 114.050, 119.280], ["M9", 114.050, 125.280], ["M9", 114.050, 131.280], ["M9", 63.250, 119.280], ["M9", 63.250, 125.280], ["M9", 63.250, 131.280], ["M9", 63.650, 119.280], ["M9", 63.650, 125.280], ["M9", 63.650, 131.280], ["M9", 64.050, 119.280], ["M9", 64.050, 125.280], ["M9", 64.050, 131.280], ["M9", 450.750, 169.280], ["M9", 450.750, 175.280], ["M9", 450.750, 181.280], ["M9", 451.150, 169.280], ["M9", 451.150, 175.280], ["M9", 451.150, 181.280], ["M9", 451.550, 169.280], ["M9", 451.550, 175.280], ["M9", 451.550, 181.280], ["M9", 400.750, 169.280], ["M9", 400.750, 175.280], ["M9", 400.750, 181.280], ["M9", 401.150, 169.280], ["M9", 401.150, 175.280], ["M9", 401.150, 181.280], ["M9", 401.550, 169.280], ["M9", 401.550, 175.280], ["M9", 401.550, 181.280], ["M9", 350.750, 169.280], ["M9", 350.750, 175.280], ["M9", 350.750, 181.280], ["M9", 351.150, 169.280], ["M9", 351.150, 175.280], ["M9", 351.150, 181.280], ["M9", 351.550, 169.280], ["M9", 351.550, 175.280], ["M9", 351.550, 181.280], ["M9", 300.750, 169.280], ["M9", 300.750, 175.280], ["M9", 300.750, 181.280], ["M9", 301.150, 169.280], ["M9", 301.150, 175.280], ["M9", 301.150, 181.280], ["M9", 301.550, 169.280], ["M9", 301.550, 175.280], ["M9", 301.550, 181.280], ["M9", 250.750, 169.280], ["M9", 250.750, 175.280], ["M9", 250.750, 181.280], ["M9", 251.150, 169.280], ["M9", 251.150, 175.280], ["M9", 251.150, 181.280], ["M9", 251.550, 169.280], ["M9", 251.550, 175.280], ["M9", 251.550, 181.280], ["M9", 200.750, 169.280], ["M9", 200.750, 175.280], ["M9", 200.750, 181.280], ["M9", 201.150, 169.280], ["M9", 201.150, 175.280], ["M9", 201.150, 181.280], ["M9", 201.550, 169.280], ["M9", 201.550, 175.280], ["M9", 201.550, 181.280], ["M9", 150.750, 169.280], ["M9", 150.750, 175.280], ["M9", 150.750, 181.280], ["M9", 151.150, 169.280], ["M9", 151.150, 175.280], ["M9", 151.150, 181.280], ["M9", 151.550, 169.280], ["M9", 151.550, 175.280], ["M9", 151.550, 181.280], ["M9", 100.750, 169.280], ["M9", 100.750, 175.280], ["M9", 100.750, 181.280], ["M9", 101.150, 169.280], ["M9", 101.150, 175.280], ["M9", 101.150, 181.280], ["M9", 101.550, 169.280], ["M9", 101.550, 175.280], ["M9", 101.550, 181.280], ["M9", 50.750, 169.280], ["M9", 50.750, 175.280], ["M9", 50.750, 181.280], ["M9", 51.150, 169.280], ["M9", 51.150, 175.280], ["M9", 51.150, 181.280], ["M9", 51.550, 169.280], ["M9", 51.550, 175.280], ["M9", 51.550, 181.280], ["M9", 450.750, 219.280], ["M9", 450.750, 225.280], ["M9", 450.750, 231.280], ["M9", 451.150, 219.280], ["M9", 451.150, 225.280], ["M9", 451.150, 231.280], ["M9", 451.550, 219.280], ["M9", 451.550, 225.280], ["M9", 451.550, 231.280], ["M9", 400.750, 219.280], ["M9", 400.750, 225.280], ["M9", 400.750, 231.280], ["M9", 401.150, 219.280], ["M9", 401.150, 225.280], ["M9", 401.150, 231.280], ["M9", 401.550, 219.280], ["M9", 401.550, 225.280], ["M9", 401.550, 231.280], ["M9", 350.750, 219.280], ["M9", 350.750, 225.280], ["M9", 350.750, 231.280], ["M9", 351.150, 219.280], ["M9", 351.150, 225.280], ["M9", 351.150, 231.280], ["M9", 351.550, 219.280], ["M9", 351.550, 225.280], ["M9", 351.550, 231.280], ["M9", 300.750, 219.280], ["M9", 300.750, 225.280], ["M9", 300.750, 231.280], ["M9", 301.150, 219.280], ["M9", 301.150, 225.280], ["M9", 301.150, 231.280], ["M9", 301.550, 219.280], ["M9", 301.550, 225.280], ["M9", 301.550, 231.280], ["M9", 250.750, 219.280], ["M9", 250.750, 225.280], ["M9", 250.750, 231.280], ["M9", 251.150, 219.280], ["M9", 251.150, 225.280], ["M9", 251.150, 231.280], ["M9", 251.550, 219.280], ["M9", 251.550, 225.280], ["M9", 251.550, 231.280], ["M9", 200.750, 219.280], ["M9", 200.750, 225.280], ["M9", 200.750, 231.280], ["M9", 201.150, 219.280], ["M9", 201.150, 225.280], ["M9", 201.150, 231.280], ["M9", 201.550, 219.280], ["M9", 201.550, 225.280], ["M9", 201.550, 231.280], ["M9", 150.750, 219.280], ["M9", 150.750, 225.280], ["M9", 150.750, 231.280], ["M9", 151.150, 219.280], ["M9", 151.150, 225.280], ["M9", 151.150, 231.280], ["M9", 151.550, 219.280], ["M9", 151.550, 225.280], ["M9", 151.550, 231.280], ["M9", 100.750, 219.280], ["M9", 100.750, 225.280], ["M9", 100.750, 231.280], ["M9", 101.150, 219.280], ["M9", 101.150, 225.280], ["M9", 101.150, 231.280], ["M9", 101.550, 219.280], ["M9", 101.550, 225.280], ["M9", 101.550, 231.280], ["M9", 50.750, 219.280], ["M9", 50.750, 225.280], ["M9", 50.750, 231.280], ["M9", 51.150, 219.280], ["M9", 51.150, 225.280], ["M9", 51.150, 231.280], ["M9", 51.550, 219.280], ["M9", 51.550, 225.280], ["M9", 51.550, 231.280]]
