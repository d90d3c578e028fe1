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
lef = "build/oit_top/slice_routed/oit_slice.lef"
gds = "build/oit_top/slice_routed/6_final.gds"
lib = { slow = "build/oit_top/slice_routed/oit_slice_slow.lib", typical = "build/oit_top/slice_routed/oit_slice_typ.lib", fast = "build/oit_top/slice_routed/oit_slice_fast.lib" }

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
# Bumps at 50 um pitch, nine points on the M9 strap under each 16 um pad
sources.VDD = [["M9", 470.450, 124.680], ["M9", 470.450, 130.680], ["M9", 470.450, 136.680], ["M9", 472.050, 124.680], ["M9", 472.050, 130.680], ["M9", 472.050, 136.680], ["M9", 473.650, 124.680], ["M9", 473.650, 130.680], ["M9", 473.650, 136.680], ["M9", 420.450, 124.680], ["M9", 420.450, 130.680], ["M9", 420.450, 136.680], ["M9", 422.050, 124.680], ["M9", 422.050, 130.680], ["M9", 422.050, 136.680], ["M9", 423.650, 124.680], ["M9", 423.650, 130.680], ["M9", 423.650, 136.680], ["M9", 370.450, 124.680], ["M9", 370.450, 130.680], ["M9", 370.450, 136.680], ["M9", 372.050, 124.680], ["M9", 372.050, 130.680], ["M9", 372.050, 136.680], ["M9", 373.650, 124.680], ["M9", 373.650, 130.680], ["M9", 373.650, 136.680], ["M9", 320.450, 124.680], ["M9", 320.450, 130.680], ["M9", 320.450, 136.680], ["M9", 322.050, 124.680], ["M9", 322.050, 130.680], ["M9", 322.050, 136.680], ["M9", 323.650, 124.680], ["M9", 323.650, 130.680], ["M9", 323.650, 136.680], ["M9", 270.450, 124.680], ["M9", 270.450, 130.680], ["M9", 270.450, 136.680], ["M9", 272.050, 124.680], ["M9", 272.050, 130.680], ["M9", 272.050, 136.680], ["M9", 273.650, 124.680], ["M9", 273.650, 130.680], ["M9", 273.650, 136.680], ["M9", 220.450, 124.680], ["M9", 220.450, 130.680], ["M9", 220.450, 136.680], ["M9", 222.050, 124.680], ["M9", 222.050, 130.680], ["M9", 222.050, 136.680], ["M9", 223.650, 124.680], ["M9", 223.650, 130.680], ["M9", 223.650, 136.680], ["M9", 170.450, 124.680], ["M9", 170.450, 130.680], ["M9", 170.450, 136.680], ["M9", 172.050, 124.680], ["M9", 172.050, 130.680], ["M9", 172.050, 136.680], ["M9", 173.650, 124.680], ["M9", 173.650, 130.680], ["M9", 173.650, 136.680], ["M9", 120.450, 124.680], ["M9", 120.450, 130.680], ["M9", 120.450, 136.680], ["M9", 122.050, 124.680], ["M9", 122.050, 130.680], ["M9", 122.050, 136.680], ["M9", 123.650, 124.680], ["M9", 123.650, 130.680], ["M9", 123.650, 136.680], ["M9", 70.450, 124.680], ["M9", 70.450, 130.680], ["M9", 70.450, 136.680], ["M9", 72.050, 124.680], ["M9", 72.050, 130.680], ["M9", 72.050, 136.680], ["M9", 73.650, 124.680], ["M9", 73.650, 130.680], ["M9", 73.650, 136.680], ["M9", 20.450, 124.680], ["M9", 20.450, 130.680], ["M9", 20.450, 136.680], ["M9", 22.050, 124.680], ["M9", 22.050, 130.680], ["M9", 22.050, 136.680], ["M9", 23.650, 124.680], ["M9", 23.650, 130.680], ["M9", 23.650, 136.680]]
sources.VDD_SRT = [["M9", 457.950, 24.680], ["M9", 457.950, 30.680], ["M9", 457.950, 36.680], ["M9", 459.550, 24.680], ["M9", 459.550, 30.680], ["M9", 459.550, 36.680], ["M9", 461.150, 24.680], ["M9", 461.150, 30.680], ["M9", 461.150, 36.680], ["M9", 407.950, 24.680], ["M9", 407.950, 30.680], ["M9", 407.950, 36.680], ["M9", 409.550, 24.680], ["M9", 409.550, 30.680], ["M9", 409.550, 36.680], ["M9", 411.150, 24.680], ["M9", 411.150, 30.680], ["M9", 411.150, 36.680], ["M9", 357.950, 24.680], ["M9", 357.950, 30.680], ["M9", 357.950, 36.680], ["M9", 359.550, 24.680], ["M9", 359.550, 30.680], ["M9", 359.550, 36.680], ["M9", 361.150, 24.680], ["M9", 361.150, 30.680], ["M9", 361.150, 36.680], ["M9", 307.950, 24.680], ["M9", 307.950, 30.680], ["M9", 307.950, 36.680], ["M9", 309.550, 24.680], ["M9", 309.550, 30.680], ["M9", 309.550, 36.680], ["M9", 311.150, 24.680], ["M9", 311.150, 30.680], ["M9", 311.150, 36.680], ["M9", 257.950, 24.680], ["M9", 257.950, 30.680], ["M9", 257.950, 36.680], ["M9", 259.550, 24.680], ["M9", 259.550, 30.680], ["M9", 259.550, 36.680], ["M9", 261.150, 24.680], ["M9", 261.150, 30.680], ["M9", 261.150, 36.680], ["M9", 207.950, 24.680], ["M9", 207.950, 30.680], ["M9", 207.950, 36.680], ["M9", 209.550, 24.680], ["M9", 209.550, 30.680], ["M9", 209.550, 36.680], ["M9", 211.150, 24.680], ["M9", 211.150, 30.680], ["M9", 211.150, 36.680], ["M9", 157.950, 24.680], ["M9", 157.950, 30.680], ["M9", 157.950, 36.680], ["M9", 159.550, 24.680], ["M9", 159.550, 30.680], ["M9", 159.550, 36.680], ["M9", 161.150, 24.680], ["M9", 161.150, 30.680], ["M9", 161.150, 36.680], ["M9", 107.950, 24.680], ["M9", 107.950, 30.680], ["M9", 107.950, 36.680], ["M9", 109.550, 24.680], ["M9", 109.550, 30.680], ["M9", 109.550, 36.680], ["M9", 111.150, 24.680], ["M9", 111.150, 30.680], ["M9", 111.150, 36.680], ["M9", 57.950, 24.680], ["M9", 57.950, 30.680], ["M9", 57.950, 36.680], ["M9", 59.550, 24.680], ["M9", 59.550, 30.680], ["M9", 59.550, 36.680], ["M9", 61.150, 24.680], ["M9", 61.150, 30.680], ["M9", 61.150, 36.680], ["M9", 7.950, 24.680], ["M9", 7.950, 30.680], ["M9", 7.950, 36.680], ["M9", 9.550, 24.680], ["M9", 9.550, 30.680], ["M9", 9.550, 36.680], ["M9", 11.150, 24.680], ["M9", 11.150, 30.680], ["M9", 11.150, 36.680], ["M9", 457.950, 74.680], ["M9", 457.950, 80.680], ["M9", 457.950, 86.680], ["M9", 459.550, 74.680], ["M9", 459.550, 80.680], ["M9", 459.550, 86.680], ["M9", 461.150, 74.680], ["M9", 461.150, 80.680], ["M9", 461.150, 86.680], ["M9", 407.950, 74.680], ["M9", 407.950, 80.680], ["M9", 407.950, 86.680], ["M9", 409.550, 74.680], ["M9", 409.550, 80.680], ["M9", 409.550, 86.680], ["M9", 411.150, 74.680], ["M9", 411.150, 80.680], ["M9", 411.150, 86.680], ["M9", 357.950, 74.680], ["M9", 357.950, 80.680], ["M9", 357.950, 86.680], ["M9", 359.550, 74.680], ["M9", 359.550, 80.680], ["M9", 359.550, 86.680], ["M9", 361.150, 74.680], ["M9", 361.150, 80.680], ["M9", 361.150, 86.680], ["M9", 307.950, 74.680], ["M9", 307.950, 80.680], ["M9", 307.950, 86.680], ["M9", 309.550, 74.680], ["M9", 309.550, 80.680], ["M9", 309.550, 86.680], ["M9", 311.150, 74.680], ["M9", 311.150, 80.680], ["M9", 311.150, 86.680], ["M9", 257.950, 74.680], ["M9", 257.950, 80.680], ["M9", 257.950, 86.680], ["M9", 259.550, 74.680], ["M9", 259.550, 80.680], ["M9", 259.550, 86.680], ["M9", 261.150, 74.680], ["M9", 261.150, 80.680], ["M9", 261.150, 86.680], ["M9", 207.950, 74.680], ["M9", 207.950, 80.680], ["M9", 207.950, 86.680], ["M9", 209.550, 74.680], ["M9", 209.550, 80.680], ["M9", 209.550, 86.680], ["M9", 211.150, 74.680], ["M9", 211.150, 80.680], ["M9", 211.150, 86.680], ["M9", 157.950, 74.680], ["M9", 157.950, 80.680], ["M9", 157.950, 86.680], ["M9", 159.550, 74.680], ["M9", 159.550, 80.680], ["M9", 159.550, 86.680], ["M9", 161.150, 74.680], ["M9", 161.150, 80.680], ["M9", 161.150, 86.680], ["M9", 107.950, 74.680], ["M9", 107.950, 80.680], ["M9", 107.950, 86.680], ["M9", 109.550, 74.680], ["M9", 109.550, 80.680], ["M9", 109.550, 86.680], ["M9", 111.150, 74.680], ["M9", 111.150, 80.680], ["M9", 111.150, 86.680], ["M9", 57.950, 74.680], ["M9", 57.950, 80.680], ["M9", 57.950, 86.680], ["M9", 59.550, 74.680], ["M9", 59.550, 80.680], ["M9", 59.550, 86.680], ["M9", 61.150, 74.680], ["M9", 61.150, 80.680], ["M9", 61.150, 86.680], ["M9", 7.950, 74.680], ["M9", 7.950, 80.680], ["M9", 7.950, 86.680], ["M9", 9.550, 74.680], ["M9", 9.550, 80.680], ["M9", 9.550, 86.680], ["M9", 11.150, 74.680], ["M9", 11.150, 80.680], ["M9", 11.150, 86.680], ["M9", 457.950, 174.680], ["M9", 457.950, 180.680], ["M9", 457.950, 186.680], ["M9", 459.550, 174.680], ["M9", 459.550, 180.680], ["M9", 459.550, 186.680], ["M9", 461.150, 174.680], ["M9", 461.150, 180.680], ["M9", 461.150, 186.680], ["M9", 407.950, 174.680], ["M9", 407.950, 180.680], ["M9", 407.950, 186.680], ["M9", 409.550, 174.680], ["M9", 409.550, 180.680], ["M9", 409.550, 186.680], ["M9", 411.150, 174.680], ["M9", 411.150, 180.680], ["M9", 411.150, 186.680], ["M9", 357.950, 174.680], ["M9", 357.950, 180.680], ["M9", 357.950, 186.680], ["M9", 359.550, 174.680], ["M9", 359.550, 180.680], ["M9", 359.550, 186.680], ["M9", 361.150, 174.680], ["M9", 361.150, 180.680], ["M9", 361.150, 186.680], ["M9", 307.950, 174.680], ["M9", 307.950, 180.680], ["M9", 307.950, 186.680], ["M9", 309.550, 174.680], ["M9", 309.550, 180.680], ["M9", 309.550, 186.680], ["M9", 311.150, 174.680], ["M9", 311.150, 180.680], ["M9", 311.150, 186.680], ["M9", 257.950, 174.680], ["M9", 257.950, 180.680], ["M9", 257.950, 186.680], ["M9", 259.550, 174.680], ["M9", 259.550, 180.680], ["M9", 259.550, 186.680], ["M9", 261.150, 174.680], ["M9", 261.150, 180.680], ["M9", 261.150, 186.680], ["M9", 207.950, 174.680], ["M9", 207.950, 180.680], ["M9", 207.950, 186.680], ["M9", 209.550, 174.680], ["M9", 209.550, 180.680], ["M9", 209.550, 186.680], ["M9", 211.150, 174.680], ["M9", 211.150, 180.680], ["M9", 211.150, 186.680], ["M9", 157.950, 174.680], ["M9", 157.950, 180.680], ["M9", 157.950, 186.680], ["M9", 159.550, 174.680], ["M9", 159.550, 180.680], ["M9", 159.550, 186.680], ["M9", 161.150, 174.680], ["M9", 161.150, 180.680], ["M9", 161.150, 186.680], ["M9", 107.950, 174.680], ["M9", 107.950, 180.680], ["M9", 107.950, 186.680], ["M9", 109.550, 174.680], ["M9", 109.550, 180.680], ["M9", 109.550, 186.680], ["M9", 111.150, 174.680], ["M9", 111.150, 180.680], ["M9", 111.150, 186.680], ["M9", 57.950, 174.680], ["M9", 57.950, 180.680], ["M9", 57.950, 186.680], ["M9", 59.550, 174.680], ["M9", 59.550, 180.680], ["M9", 59.550, 186.680], ["M9", 61.150, 174.680], ["M9", 61.150, 180.680], ["M9", 61.150, 186.680], ["M9", 7.950, 174.680], ["M9", 7.950, 180.680], ["M9", 7.950, 186.680], ["M9", 9.550, 174.680], ["M9", 9.550, 180.680], ["M9", 9.550, 186.680], ["M9", 11.150, 174.680], ["M9", 11.150, 180.680], ["M9", 11.150, 186.680], ["M9", 457.950, 224.680], ["M9", 457.950, 230.680], ["M9", 457.950, 236.680], ["M9", 459.550, 224.680], ["M9", 459.550, 230.680], ["M9", 459.550, 236.680], ["M9", 461.150, 224.680], ["M9", 461.150, 230.680], ["M9", 461.150, 236.680], ["M9", 407.950, 224.680], ["M9", 407.950, 230.680], ["M9", 407.950, 236.680], ["M9", 409.550, 224.680], ["M9", 409.550, 230.680], ["M9", 409.550, 236.680], ["M9", 411.150, 224.680], ["M9", 411.150, 230.680], ["M9", 411.150, 236.680], ["M9", 357.950, 224.680], ["M9", 357.950, 230.680], ["M9", 357.950, 236.680], ["M9", 359.550, 224.680], ["M9", 359.550, 230.680], ["M9", 359.550, 236.680], ["M9", 361.150, 224.680], ["M9", 361.150, 230.680], ["M9", 361.150, 236.680], ["M9", 307.950, 224.680], ["M9", 307.950, 230.680], ["M9", 307.950, 236.680], ["M9", 309.550, 224.680], ["M9", 309.550, 230.680], ["M9", 309.550, 236.680], ["M9", 311.150, 224.680], ["M9", 311.150, 230.680], ["M9", 311.150, 236.680], ["M9", 257.950, 224.680], ["M9", 257.950, 230.680], ["M9", 257.950, 236.680], ["M9", 259.550, 224.680], ["M9", 259.550, 230.680], ["M9", 259.550, 236.680], ["M9", 261.150, 224.680], ["M9", 261.150, 230.680], ["M9", 261.150, 236.680], ["M9", 207.950, 224.680], ["M9", 207.950, 230.680], ["M9", 207.950, 236.680], ["M9", 209.550, 224.680], ["M9", 209.550, 230.680], ["M9", 209.550, 236.680], ["M9", 211.150, 224.680], ["M9", 211.150, 230.680], ["M9", 211.150, 236.680], ["M9", 157.950, 224.680], ["M9", 157.950, 230.680], ["M9", 157.950, 236.680], ["M9", 159.550, 224.680], ["M9", 159.550, 230.680], ["M9", 159.550, 236.680], ["M9", 161.150, 224.680], ["M9", 161.150, 230.680], ["M9", 161.150, 236.680], ["M9", 107.950, 224.680], ["M9", 107.950, 230.680], ["M9", 107.950, 236.680], ["M9", 109.550, 224.680], ["M9", 109.550, 230.680], ["M9", 109.550, 236.680], ["M9", 111.150, 224.680], ["M9", 111.150, 230.680], ["M9", 111.150, 236.680], ["M9", 57.950, 224.680], ["M9", 57.950, 230.680], ["M9", 57.950, 236.680], ["M9", 59.550, 224.680], ["M9", 59.550, 230.680], ["M9", 59.550, 236.680], ["M9", 61.150, 224.680], ["M9", 61.150, 230.680], ["M9", 61.150, 236.680], ["M9", 7.950, 224.680], ["M9", 7.950, 230.680], ["M9", 7.950, 236.680], ["M9", 9.550, 224.680], ["M9", 9.550, 230.680], ["M9", 9.550, 236.680], ["M9", 11.150, 224.680], ["M9", 11.150, 230.680], ["M9", 11.150, 236.680]]
sources.VSS = [["M9", 482.950, 24.680], ["M9", 482.950, 30.680], ["M9", 482.950, 36.680], ["M9", 484.550, 24.680], ["M9", 484.550, 30.680], ["M9", 484.550, 36.680], ["M9", 486.150, 24.680], ["M9", 486.150, 30.680], ["M9", 486.150, 36.680], ["M9", 432.950, 24.680], ["M9", 432.950, 30.680], ["M9", 432.950, 36.680], ["M9", 434.550, 24.680], ["M9", 434.550, 30.680], ["M9", 434.550, 36.680], ["M9", 436.150, 24.680], ["M9", 436.150, 30.680], ["M9", 436.150, 36.680], ["M9", 382.950, 24.680], ["M9", 382.950, 30.680], ["M9", 382.950, 36.680], ["M9", 384.550, 24.680], ["M9", 384.550, 30.680], ["M9", 384.550, 36.680], ["M9", 386.150, 24.680], ["M9", 386.150, 30.680], ["M9", 386.150, 36.680], ["M9", 332.950, 24.680], ["M9", 332.950, 30.680], ["M9", 332.950, 36.680], ["M9", 334.550, 24.680], ["M9", 334.550, 30.680], ["M9", 334.550, 36.680], ["M9", 336.150, 24.680], ["M9", 336.150, 30.680], ["M9", 336.150, 36.680], ["M9", 282.950, 24.680], ["M9", 282.950, 30.680], ["M9", 282.950, 36.680], ["M9", 284.550, 24.680], ["M9", 284.550, 30.680], ["M9", 284.550, 36.680], ["M9", 286.150, 24.680], ["M9", 286.150, 30.680], ["M9", 286.150, 36.680], ["M9", 232.950, 24.680], ["M9", 232.950, 30.680], ["M9", 232.950, 36.680], ["M9", 234.550, 24.680], ["M9", 234.550, 30.680], ["M9", 234.550, 36.680], ["M9", 236.150, 24.680], ["M9", 236.150, 30.680], ["M9", 236.150, 36.680], ["M9", 182.950, 24.680], ["M9", 182.950, 30.680], ["M9", 182.950, 36.680], ["M9", 184.550, 24.680], ["M9", 184.550, 30.680], ["M9", 184.550, 36.680], ["M9", 186.150, 24.680], ["M9", 186.150, 30.680], ["M9", 186.150, 36.680], ["M9", 132.950, 24.680], ["M9", 132.950, 30.680], ["M9", 132.950, 36.680], ["M9", 134.550, 24.680], ["M9", 134.550, 30.680], ["M9", 134.550, 36.680], ["M9", 136.150, 24.680], ["M9", 136.150, 30.680], ["M9", 136.150, 36.680], ["M9", 82.950, 24.680], ["M9", 82.950, 30.680], ["M9", 82.950, 36.680], ["M9", 84.550, 24.680], ["M9", 84.550, 30.680], ["M9", 84.550, 36.680], ["M9", 86.150, 24.680], ["M9", 86.150, 30.680], ["M9", 86.150, 36.680], ["M9", 32.950, 24.680], ["M9", 32.950, 30.680], ["M9", 32.950, 36.680], ["M9", 34.550, 24.680], ["M9", 34.550, 30.680], ["M9", 34.550, 36.680], ["M9", 36.150, 24.680], ["M9", 36.150, 30.680], ["M9", 36.150, 36.680], ["M9", 482.950, 74.680], ["M9", 482.950, 80.680], ["M9", 482.950, 86.680], ["M9", 484.550, 74.680], ["M9", 484.550, 80.680], ["M9", 484.550, 86.680], ["M9", 486.150, 74.680], ["M9", 486.150, 80.680], ["M9", 486.150, 86.680], ["M9", 432.950, 74.680], ["M9", 432.950, 80.680], ["M9", 432.950, 86.680], ["M9", 434.550, 74.680], ["M9", 434.550, 80.680], ["M9", 434.550, 86.680], ["M9", 436.150, 74.680], ["M9", 436.150, 80.680], ["M9", 436.150, 86.680], ["M9", 382.950, 74.680], ["M9", 382.950, 80.680], ["M9", 382.950, 86.680], ["M9", 384.550, 74.680], ["M9", 384.550, 80.680], ["M9", 384.550, 86.680], ["M9", 386.150, 74.680], ["M9", 386.150, 80.680], ["M9", 386.150, 86.680], ["M9", 332.950, 74.680], ["M9", 332.950, 80.680], ["M9", 332.950, 86.680], ["M9", 334.550, 74.680], ["M9", 334.550, 80.680], ["M9", 334.550, 86.680], ["M9", 336.150, 74.680], ["M9", 336.150, 80.680], ["M9", 336.150, 86.680], ["M9", 282.950, 74.680], ["M9", 282.950, 80.680], ["M9", 282.950, 86.680], ["M9", 284.550, 74.680], ["M9", 284.550, 80.680], ["M9", 284.550, 86.680], ["M9", 286.150, 74.680], ["M9", 286.150, 80.680], ["M9", 286.150, 86.680], ["M9", 232.950, 74.680], ["M9", 232.950, 80.680], ["M9", 232.950, 86.680], ["M9", 234.550, 74.680], ["M9", 234.550, 80.680], ["M9", 234.550, 86.680], ["M9", 236.150, 74.680], ["M9", 236.150, 80.680], ["M9", 236.150, 86.680], ["M9", 182.950, 74.680], ["M9", 182.950, 80.680], ["M9", 182.950, 86.680], ["M9", 184.550, 74.680], ["M9", 184.550, 80.680], ["M9", 184.550, 86.680], ["M9", 186.150, 74.680], ["M9", 186.150, 80.680], ["M9", 186.150, 86.680], ["M9", 132.950, 74.680], ["M9", 132.950, 80.680], ["M9", 132.950, 86.680], ["M9", 134.550, 74.680], ["M9", 134.550, 80.680], ["M9", 134.550, 86.680], ["M9", 136.150, 74.680], ["M9", 136.150, 80.680], ["M9", 136.150, 86.680], ["M9", 82.950, 74.680], ["M9", 82.950, 80.680], ["M9", 82.950, 86.680], ["M9", 84.550, 74.680], ["M9", 84.550, 80.680], ["M9", 84.550, 86.680], ["M9", 86.150, 74.680], ["M9", 86.150, 80.680], ["M9", 86.150, 86.680], ["M9", 32.950, 74.680], ["M9", 32.950, 80.680], ["M9", 32.950, 86.680], ["M9", 34.550, 74.680], ["M9", 34.550, 80.680], ["M9", 34.550, 86.680], ["M9", 36.150, 74.680], ["M9", 36.150, 80.680], ["M9", 36.150, 86.680], ["M9", 495.450, 124.680], ["M9", 495.450, 130.680], ["M9", 495.450, 136.680], ["M9", 497.050, 124.680], ["M9", 497.050, 130.680], ["M9", 497.050, 136.680], ["M9", 498.650, 124.680], ["M9", 498.650, 130.680], ["M9", 498.650, 136.680], ["M9", 445.450, 124.680], ["M9", 445.450, 130.680], ["M9", 445.450, 136.680], ["M9", 447.050, 124.680], ["M9", 447.050, 130.680], ["M9", 447.050, 136.680], ["M9", 448.650, 124.680], ["M9", 448.650, 130.680], ["M9", 448.650, 136.680], ["M9", 395.450, 124.680], ["M9", 395.450, 130.680], ["M9", 395.450, 136.680], ["M9", 397.050, 124.680], ["M9", 397.050, 130.680], ["M9", 397.050, 136.680], ["M9", 398.650, 124.680], ["M9", 398.650, 130.680], ["M9", 398.650, 136.680], ["M9", 345.450, 124.680], ["M9", 345.450, 130.680], ["M9", 345.450, 136.680], ["M9", 347.050, 124.680], ["M9", 347.050, 130.680], ["M9", 347.050, 136.680], ["M9", 348.650, 124.680], ["M9", 348.650, 130.680], ["M9", 348.650, 136.680], ["M9", 295.450, 124.680], ["M9", 295.450, 130.680], ["M9", 295.450, 136.680], ["M9", 297.050, 124.680], ["M9", 297.050, 130.680], ["M9", 297.050, 136.680], ["M9", 298.650, 124.680], ["M9", 298.650, 130.680], ["M9", 298.650, 136.680], ["M9", 245.450, 124.680], ["M9", 245.450, 130.680], ["M9", 245.450, 136.680], ["M9", 247.050, 124.680], ["M9", 247.050, 130.680], ["M9", 247.050, 136.680], ["M9", 248.650, 124.680], ["M9", 248.650, 130.680], ["M9", 248.650, 136.680], ["M9", 195.450, 124.680], ["M9", 195.450, 130.680], ["M9", 195.450, 136.680], ["M9", 197.050, 124.680], ["M9", 197.050, 130.680], ["M9", 197.050, 136.680], ["M9", 198.650, 124.680], ["M9", 198.650, 130.680], ["M9", 198.650, 136.680], ["M9", 145.450, 124.680], ["M9", 145.450, 130.680], ["M9", 145.450, 136.680], ["M9", 147.050, 124.680], ["M9", 147.050, 130.680], ["M9", 147.050, 136.680], ["M9", 148.650, 124.680], ["M9", 148.650, 130.680], ["M9", 148.650, 136.680], ["M9", 95.450, 124.680], ["M9", 95.450, 130.680], ["M9", 95.450, 136.680], ["M9", 97.050, 124.680], ["M9", 97.050, 130.680], ["M9", 97.050, 136.680], ["M9", 98.650, 124.680], ["M9", 98.650, 130.680], ["M9", 98.650, 136.680], ["M9", 45.450, 124.680], ["M9", 45.450, 130.680], ["M9", 45.450, 136.680], ["M9", 47.050, 124.680], ["M9", 47.050, 130.680], ["M9", 47.050, 136.680], ["M9", 48.650, 124.680], ["M9", 48.650, 130.680], ["M9", 48.650, 136.680], ["M9", 482.950, 174.680], ["M9", 482.950, 180.680], ["M9", 482.950, 186.680], ["M9", 484.550, 174.680], ["M9", 484.550, 180.680], ["M9", 484.550, 186.680], ["M9", 486.150, 174.680], ["M9", 486.150, 180.680], ["M9", 486.150, 186.680], ["M9", 432.950, 174.680], ["M9", 432.950, 180.680], ["M9", 432.950, 186.680], ["M9", 434.550, 174.680], ["M9", 434.550, 180.680], ["M9", 434.550, 186.680], ["M9", 436.150, 174.680], ["M9", 436.150, 180.680], ["M9", 436.150, 186.680], ["M9", 382.950, 174.680], ["M9", 382.950, 180.680], ["M9", 382.950, 186.680], ["M9", 384.550, 174.680], ["M9", 384.550, 180.680], ["M9", 384.550, 186.680], ["M9", 386.150, 174.680], ["M9", 386.150, 180.680], ["M9", 386.150, 186.680], ["M9", 332.950, 174.680], ["M9", 332.950, 180.680], ["M9", 332.950, 186.680], ["M9", 334.550, 174.680], ["M9", 334.550, 180.680], ["M9", 334.550, 186.680], ["M9", 336.150, 174.680], ["M9", 336.150, 180.680], ["M9", 336.150, 186.680], ["M9", 282.950, 174.680], ["M9", 282.950, 180.680], ["M9", 282.950, 186.680], ["M9", 284.550, 174.680], ["M9", 284.550, 180.680], ["M9", 284.550, 186.680], ["M9", 286.150, 174.680], ["M9", 286.150, 180.680], ["M9", 286.150, 186.680], ["M9", 232.950, 174.680], ["M9", 232.950, 180.680], ["M9", 232.950, 186.680], ["M9", 234.550, 174.680], ["M9", 234.550, 180.680], ["M9", 234.550, 186.680], ["M9", 236.150, 174.680], ["M9", 236.150, 180.680], ["M9", 236.150, 186.680], ["M9", 182.950, 174.680], ["M9", 182.950, 180.680], ["M9", 182.950, 186.680], ["M9", 184.550, 174.680], ["M9", 184.550, 180.680], ["M9", 184.550, 186.680], ["M9", 186.150, 174.680], ["M9", 186.150, 180.680], ["M9", 186.150, 186.680], ["M9", 132.950, 174.680], ["M9", 132.950, 180.680], ["M9", 132.950, 186.680], ["M9", 134.550, 174.680], ["M9", 134.550, 180.680], ["M9", 134.550, 186.680], ["M9", 136.150, 174.680], ["M9", 136.150, 180.680], ["M9", 136.150, 186.680], ["M9", 82.950, 174.680], ["M9", 82.950, 180.680], ["M9", 82.950, 186.680], ["M9", 84.550, 174.680], ["M9", 84.550, 180.680], ["M9", 84.550, 186.680], ["M9", 86.150, 174.680], ["M9", 86.150, 180.680], ["M9", 86.150, 186.680], ["M9", 32.950, 174.680], ["M9", 32.950, 180.680], ["M9", 32.950, 186.680], ["M9", 34.550, 174.680], ["M9", 34.550, 180.680], ["M9", 34.550, 186.680], ["M9", 36.150, 174.680], ["M9", 36.150, 180.680], ["M9", 36.150, 186.680], ["M9", 482.950, 224.680], ["M9", 482.950, 230.680], ["M9", 482.950, 236.680], ["M9", 484.550, 224.680], ["M9", 484.550, 230.680], ["M9", 484.550, 236.680], ["M9", 486.150, 224.680], ["M9", 486.150, 230.680], ["M9", 486.150, 236.680], ["M9", 432.950, 224.680], ["M9", 432.950, 230.680], ["M9", 432.950, 236.680], ["M9", 434.550, 224.680], ["M9", 434.550, 230.680], ["M9", 434.550, 236.680], ["M9", 436.150, 224.680], ["M9", 436.150, 230.680], ["M9", 436.150, 236.680], ["M9", 382.950, 224.680], ["M9", 382.950, 230.680], ["M9", 382.950, 236.680], ["M9", 384.550, 224.680], ["M9", 384.550, 230.680], ["M9", 384.550, 236.680], ["M9", 386.150, 224.680], ["M9", 386.150, 230.680], ["M9", 386.150, 236.680], ["M9", 332.950, 224.680], ["M9", 332.950, 230.680], ["M9", 332.950, 236.680], ["M9", 334.550, 224.680], ["M9", 334.550, 230.680], ["M9", 334.550, 236.680], ["M9", 336.150, 224.680], ["M9", 336.150, 230.680], ["M9", 336.150, 236.680], ["M9", 282.950, 224.680], ["M9", 282.950, 230.680], ["M9", 282.950, 236.680], ["M9", 284.550, 224.680], ["M9", 284.550, 230.680], ["M9", 284.550, 236.680], ["M9", 286.150, 224.680], ["M9", 286.150, 230.680], ["M9", 286.150, 236.680], ["M9", 232.950, 224.680], ["M9", 232.950, 230.680], ["M9", 232.950, 236.680], ["M9", 234.550, 224.680], ["M9", 234.550, 230.680], ["M9", 234.550, 236.680], ["M9", 236.150, 224.680], ["M9", 236.150, 230.680], ["M9", 236.150, 236.680], ["M9", 182.950, 224.680], ["M9", 182.950, 230.680], ["M9", 182.950, 236.680], ["M9", 184.550, 224.680], ["M9", 184.550, 230.680], ["M9", 184.550, 236.680], ["M9", 186.150, 224.680], ["M9", 186.150, 230.680], ["M9", 186.150, 236.680], ["M9", 132.950, 224.680], ["M9", 132.950, 230.680], ["M9", 132.950, 236.680], ["M9", 134.550, 224.680], ["M9", 134.550, 230.680], ["M9", 134.550, 236.680], ["M9", 136.150, 224.680], ["M9", 136.150, 230.680], ["M9", 136.150, 236.680], ["M9", 82.950, 224.680], ["M9", 82.950, 230.680], ["M9", 82.950, 236.680], ["M9", 84.550, 224.680], ["M9", 84.550, 230.680], ["M9", 84.550, 236.680], ["M9", 86.150, 224.680], ["M9", 86.150, 230.680], ["M9", 86.150, 236.680], ["M9", 32.950, 224.680], ["M9", 32.950, 230.680], ["M9", 32.950, 236.680], ["M9", 34.550, 224.680], ["M9", 34.550, 230.680], ["M9", 34.550, 236.680], ["M9", 36.150, 224.680], ["M9", 36.150, 230.680], ["M9", 36.150, 236.680]]
