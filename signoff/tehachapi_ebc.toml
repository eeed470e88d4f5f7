include = "signoff/tehachapi_ebc.limits.toml"
design = "design.json"
patience = 3

[vars]
part_views = "build/ebc_partition/views"
part_lef = "build/ebc_partition/views/ebc_partition.lef"

[files]
synth = "build/tehachapi_ebc/1_synth.v"
odb = "build/tehachapi_ebc/6_final.odb"
gds = "build/tehachapi_ebc/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ebc_partition"
lef = "$part_lef"
gds = "build/ebc_partition/6_final.gds"
lib = { slow = "$part_views/ebc_partition_SS.lib", fast = "$part_views/ebc_partition_FF.lib", typical = "$part_views/ebc_partition_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tehachapi_ebc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tehachapi_ebc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# With LANES = 2 each lane's first and last rows are the same, so its
# walker never switches rows; the switch serves LANES = 1
[[coverage.exclude]]
module = "ebc_lane_walker"
text = ["if (row != 1'(LAST_ROW)) begin"]
reason = "with LANES = 2 a lane walks one row (FIRST_ROW = LAST_ROW), so the row switch for LANES = 1 is never taken"

# Supply bumps on the M9 straps, every fifth strap of each net and 43.2 um
# apart along it, each a 16 um pad given as nine points along its strap.
# The list is the one that flow/top/pdn.tcl writes to power_sources.toml.
[power.sources]
VDD = [["M9", 5.440, 13.600], ["M9", 5.440, 15.600], ["M9", 5.440, 17.600], ["M9", 5.440, 19.600], ["M9", 5.440, 21.600], ["M9", 5.440, 23.600], ["M9", 5.440, 25.600], ["M9", 5.440, 27.600], ["M9", 5.440, 29.600], ["M9", 5.440, 56.800], ["M9", 5.440, 58.800], ["M9", 5.440, 60.800], ["M9", 5.440, 62.800], ["M9", 5.440, 64.800], ["M9", 5.440, 66.800], ["M9", 5.440, 68.800], ["M9", 5.440, 70.800], ["M9", 5.440, 72.800], ["M9", 5.440, 100.000], ["M9", 5.440, 102.000], ["M9", 5.440, 104.000], ["M9", 5.440, 106.000], ["M9", 5.440, 108.000], ["M9", 5.440, 110.000], ["M9", 5.440, 112.000], ["M9", 5.440, 114.000], ["M9", 5.440, 116.000], ["M9", 5.440, 143.200], ["M9", 5.440, 145.200], ["M9", 5.440, 147.200], ["M9", 5.440, 149.200], ["M9", 5.440, 151.200], ["M9", 5.440, 153.200], ["M9", 5.440, 155.200], ["M9", 5.440, 157.200], ["M9", 5.440, 159.200], ["M9", 5.440, 186.400], ["M9", 5.440, 188.400], ["M9", 5.440, 190.400], ["M9", 5.440, 192.400], ["M9", 5.440, 194.400], ["M9", 5.440, 196.400], ["M9", 5.440, 198.400], ["M9", 5.440, 200.400], ["M9", 5.440, 202.400], ["M9", 5.440, 229.600], ["M9", 5.440, 231.600], ["M9", 5.440, 233.600], ["M9", 5.440, 235.600], ["M9", 5.440, 237.600], ["M9", 5.440, 239.600], ["M9", 5.440, 241.600], ["M9", 5.440, 243.600], ["M9", 5.440, 245.600], ["M9", 5.440, 272.800], ["M9", 5.440, 274.800], ["M9", 5.440, 276.800], ["M9", 5.440, 278.800], ["M9", 5.440, 280.800], ["M9", 5.440, 282.800], ["M9", 5.440, 284.800], ["M9", 5.440, 286.800], ["M9", 5.440, 288.800], ["M9", 5.440, 316.000], ["M9", 5.440, 318.000], ["M9", 5.440, 320.000], ["M9", 5.440, 322.000], ["M9", 5.440, 324.000], ["M9", 5.440, 326.000], ["M9", 5.440, 328.000], ["M9", 5.440, 330.000], ["M9", 5.440, 332.000], ["M9", 5.440, 359.200], ["M9", 5.440, 361.200], ["M9", 5.440, 363.200], ["M9", 5.440, 365.200], ["M9", 5.440, 367.200], ["M9", 48.640, 13.600], ["M9", 48.640, 15.600], ["M9", 48.640, 17.600], ["M9", 48.640, 19.600], ["M9", 48.640, 21.600], ["M9", 48.640, 23.600], ["M9", 48.640, 25.600], ["M9", 48.640, 27.600], ["M9", 48.640, 29.600], ["M9", 48.640, 56.800], ["M9", 48.640, 58.800], ["M9", 48.640, 60.800], ["M9", 48.640, 62.800], ["M9", 48.640, 64.800], ["M9", 48.640, 66.800], ["M9", 48.640, 68.800], ["M9", 48.640, 70.800], ["M9", 48.640, 72.800], ["M9", 48.640, 100.000], ["M9", 48.640, 102.000], ["M9", 48.640, 104.000], ["M9", 48.640, 106.000], ["M9", 48.640, 108.000], ["M9", 48.640, 110.000], ["M9", 48.640, 112.000], ["M9", 48.640, 114.000], ["M9", 48.640, 116.000], ["M9", 48.640, 143.200], ["M9", 48.640, 145.200], ["M9", 48.640, 147.200], ["M9", 48.640, 149.200], ["M9", 48.640, 151.200], ["M9", 48.640, 153.200], ["M9", 48.640, 155.200], ["M9", 48.640, 157.200], ["M9", 48.640, 159.200], ["M9", 48.640, 186.400], ["M9", 48.640, 188.400], ["M9", 48.640, 190.400], ["M9", 48.640, 192.400], ["M9", 48.640, 194.400], ["M9", 48.640, 196.400], ["M9", 48.640, 198.400], ["M9", 48.640, 200.400], ["M9", 48.640, 202.400], ["M9", 48.640, 229.600], ["M9", 48.640, 231.600], ["M9", 48.640, 233.600], ["M9", 48.640, 235.600], ["M9", 48.640, 237.600], ["M9", 48.640, 239.600], ["M9", 48.640, 241.600], ["M9", 48.640, 243.600], ["M9", 48.640, 245.600], ["M9", 48.640, 272.800], ["M9", 48.640, 274.800], ["M9", 48.640, 276.800], ["M9", 48.640, 278.800], ["M9", 48.640, 280.800], ["M9", 48.640, 282.800], ["M9", 48.640, 284.800], ["M9", 48.640, 286.800], ["M9", 48.640, 288.800], ["M9", 48.640, 316.000], ["M9", 48.640, 318.000], ["M9", 48.640, 320.000], ["M9", 48.640, 322.000], ["M9", 48.640, 324.000], ["M9", 48.640, 326.000], ["M9", 48.640, 328.000], ["M9", 48.640, 330.000], ["M9", 48.640, 332.000], ["M9", 48.640, 359.200], ["M9", 48.640, 361.200], ["M9", 48.640, 363.200], ["M9", 48.640, 365.200], ["M9", 48.640, 367.200], ["M9", 91.840, 13.600], ["M9", 91.840, 15.600], ["M9", 91.840, 17.600], ["M9", 91.840, 19.600], ["M9", 91.840, 21.600], ["M9", 91.840, 23.600], ["M9", 91.840, 25.600], ["M9", 91.840, 27.600], ["M9", 91.840, 29.600], ["M9", 91.840, 56.800], ["M9", 91.840, 58.800], ["M9", 91.840, 60.800], ["M9", 91.840, 62.800], ["M9", 91.840, 64.800], ["M9", 91.840, 66.800], ["M9", 91.840, 68.800], ["M9", 91.840, 70.800], ["M9", 91.840, 72.800], ["M9", 91.840, 100.000], ["M9", 91.840, 102.000], ["M9", 91.840, 104.000], ["M9", 91.840, 106.000], ["M9", 91.840, 108.000], ["M9", 91.840, 110.000], ["M9", 91.840, 112.000], ["M9", 91.840, 114.000], ["M9", 91.840, 116.000], ["M9", 91.840, 143.200], ["M9", 91.840, 145.200], ["M9", 91.840, 147.200], ["M9", 91.840, 149.200], ["M9", 91.840, 151.200], ["M9", 91.840, 153.200], ["M9", 91.840, 155.200], ["M9", 91.840, 157.200], ["M9", 91.840, 159.200], ["M9", 91.840, 186.400], ["M9", 91.840, 188.400], ["M9", 91.840, 190.400], ["M9", 91.840, 192.400], ["M9", 91.840, 194.400], ["M9", 91.840, 196.400], ["M9", 91.840, 198.400], ["M9", 91.840, 200.400], ["M9", 91.840, 202.400], ["M9", 91.840, 229.600], ["M9", 91.840, 231.600], ["M9", 91.840, 233.600], ["M9", 91.840, 235.600], ["M9", 91.840, 237.600], ["M9", 91.840, 239.600], ["M9", 91.840, 241.600], ["M9", 91.840, 243.600], ["M9", 91.840, 245.600], ["M9", 91.840, 272.800], ["M9", 91.840, 274.800], ["M9", 91.840, 276.800], ["M9", 91.840, 278.800], ["M9", 91.840, 280.800], ["M9", 91.840, 282.800], ["M9", 91.840, 284.800], ["M9", 91.840, 286.800], ["M9", 91.840, 288.800], ["M9", 91.840, 316.000], ["M9", 91.840, 318.000], ["M9", 91.840, 320.000], ["M9", 91.840, 322.000], ["M9", 91.840, 324.000], ["M9", 91.840, 326.000], ["M9", 91.840, 328.000], ["M9", 91.840, 330.000], ["M9", 91.840, 332.000], ["M9", 91.840, 359.200], ["M9", 91.840, 361.200], ["M9", 91.840, 363.200], ["M9", 91.840, 365.200], ["M9", 91.840, 367.200], ["M9", 135.040, 13.600], ["M9", 135.040, 15.600], ["M9", 135.040, 17.600], ["M9", 135.040, 19.600], ["M9", 135.040, 21.600], ["M9", 135.040, 23.600], ["M9", 135.040, 25.600], ["M9", 135.040, 27.600], ["M9", 135.040, 29.600], ["M9", 135.040, 56.800], ["M9", 135.040, 58.800], ["M9", 135.040, 60.800], ["M9", 135.040, 62.800], ["M9", 135.040, 64.800], ["M9", 135.040, 66.800], ["M9", 135.040, 68.800], ["M9", 135.040, 70.800], ["M9", 135.040, 72.800], ["M9", 135.040, 100.000], ["M9", 135.040, 102.000], ["M9", 135.040, 104.000], ["M9", 135.040, 106.000], ["M9", 135.040, 108.000], ["M9", 135.040, 110.000], ["M9", 135.040, 112.000], ["M9", 135.040, 114.000], ["M9", 135.040, 116.000], ["M9", 135.040, 143.200], ["M9", 135.040, 145.200], ["M9", 135.040, 147.200], ["M9", 135.040, 149.200], ["M9", 135.040, 151.200], ["M9", 135.040, 153.200], ["M9", 135.040, 155.200], ["M9", 135.040, 157.200], ["M9", 135.040, 159.200], ["M9", 135.040, 186.400], ["M9", 135.040, 188.400], ["M9", 135.040, 190.400], ["M9", 135.040, 192.400], ["M9", 135.040, 194.400], ["M9", 135.040, 196.400], ["M9", 135.040, 198.400], ["M9", 135.040, 200.400], ["M9", 135.040, 202.400], ["M9", 135.040, 229.600], ["M9", 135.040, 231.600], ["M9", 135.040, 233.600], ["M9", 135.040, 235.600], ["M9", 135.040, 237.600], ["M9", 135.040, 239.600], ["M9", 135.040, 241.600], ["M9", 135.040, 243.600], ["M9", 135.040, 245.600], ["M9", 135.040, 272.800], ["M9", 135.040, 274.800], ["M9", 135.040, 276.800], ["M9", 135.040, 278.800], ["M9", 135.040, 280.800], ["M9", 135.040, 282.800], ["M9", 135.040, 284.800], ["M9", 135.040, 286.800], ["M9", 135.040, 288.800], ["M9", 135.040, 316.000], ["M9", 135.040, 318.000], ["M9", 135.040, 320.000], ["M9", 135.040, 322.000], ["M9", 135.040, 324.000], ["M9", 135.040, 326.000], ["M9", 135.040, 328.000], ["M9", 135.040, 330.000], ["M9", 135.040, 332.000], ["M9", 135.040, 359.200], ["M9", 135.040, 361.200], ["M9", 135.040, 363.200], ["M9", 135.040, 365.200], ["M9", 135.040, 367.200], ["M9", 178.240, 13.600], ["M9", 178.240, 15.600], ["M9", 178.240, 17.600], ["M9", 178.240, 19.600], ["M9", 178.240, 21.600], ["M9", 178.240, 23.600], ["M9", 178.240, 25.600], ["M9", 178.240, 27.600], ["M9", 178.240, 29.600], ["M9", 178.240, 56.800], ["M9", 178.240, 58.800], ["M9", 178.240, 60.800], ["M9", 178.240, 62.800], ["M9", 178.240, 64.800], ["M9", 178.240, 66.800], ["M9", 178.240, 68.800], ["M9", 178.240, 70.800], ["M9", 178.240, 72.800], ["M9", 178.240, 100.000], ["M9", 178.240, 102.000], ["M9", 178.240, 104.000], ["M9", 178.240, 106.000], ["M9", 178.240, 108.000], ["M9", 178.240, 110.000], ["M9", 178.240, 112.000], ["M9", 178.240, 114.000], ["M9", 178.240, 116.000], ["M9", 178.240, 143.200], ["M9", 178.240, 145.200], ["M9", 178.240, 147.200], ["M9", 178.240, 149.200], ["M9", 178.240, 151.200], ["M9", 178.240, 153.200], ["M9", 178.240, 155.200], ["M9", 178.240, 157.200], ["M9", 178.240, 159.200], ["M9", 178.240, 186.400], ["M9", 178.240, 188.400], ["M9", 178.240, 190.400], ["M9", 178.240, 192.400], ["M9", 178.240, 194.400], ["M9", 178.240, 196.400], ["M9", 178.240, 198.400], ["M9", 178.240, 200.400], ["M9", 178.240, 202.400], ["M9", 178.240, 229.600], ["M9", 178.240, 231.600], ["M9", 178.240, 233.600], ["M9", 178.240, 235.600], ["M9", 178.240, 237.600], ["M9", 178.240, 239.600], ["M9", 178.240, 241.600], ["M9", 178.240, 243.600], ["M9", 178.240, 245.600], ["M9", 178.240, 272.800], ["M9", 178.240, 274.800], ["M9", 178.240, 276.800], ["M9", 178.240, 278.800], ["M9", 178.240, 280.800], ["M9", 178.240, 282.800], ["M9", 178.240, 284.800], ["M9", 178.240, 286.800], ["M9", 178.240, 288.800], ["M9", 178.240, 316.000], ["M9", 178.240, 318.000], ["M9", 178.240, 320.000], ["M9", 178.240, 322.000], ["M9", 178.240, 324.000], ["M9", 178.240, 326.000], ["M9", 178.240, 328.000], ["M9", 178.240, 330.000], ["M9", 178.240, 332.000], ["M9", 178.240, 359.200], ["M9", 178.240, 361.200], ["M9", 178.240, 363.200], ["M9", 178.240, 365.200], ["M9", 178.240, 367.200], ["M9", 221.440, 13.600], ["M9", 221.440, 15.600], ["M9", 221.440, 17.600], ["M9", 221.440, 19.600], ["M9", 221.440, 21.600], ["M9", 221.440, 23.600], ["M9", 221.440, 25.600], ["M9", 221.440, 27.600], ["M9", 221.440, 29.600], ["M9", 221.440, 56.800], ["M9", 221.440, 58.800], ["M9", 221.440, 60.800], ["M9", 221.440, 62.800], ["M9", 221.440, 64.800], ["M9", 221.440, 66.800], ["M9", 221.440, 68.800], ["M9", 221.440, 70.800], ["M9", 221.440, 72.800], ["M9", 221.440, 100.000], ["M9", 221.440, 102.000], ["M9", 221.440, 104.000], ["M9", 221.440, 106.000], ["M9", 221.440, 108.000], ["M9", 221.440, 110.000], ["M9", 221.440, 112.000], ["M9", 221.440, 114.000], ["M9", 221.440, 116.000], ["M9", 221.440, 143.200], ["M9", 221.440, 145.200], ["M9", 221.440, 147.200], ["M9", 221.440, 149.200], ["M9", 221.440, 151.200], ["M9", 221.440, 153.200], ["M9", 221.440, 155.200], ["M9", 221.440, 157.200], ["M9", 221.440, 159.200], ["M9", 221.440, 186.400], ["M9", 221.440, 188.400], ["M9", 221.440, 190.400], ["M9", 221.440, 192.400], ["M9", 221.440, 194.400], ["M9", 221.440, 196.400], ["M9", 221.440, 198.400], ["M9", 221.440, 200.400], ["M9", 221.440, 202.400], ["M9", 221.440, 229.600], ["M9", 221.440, 231.600], ["M9", 221.440, 233.600], ["M9", 221.440, 235.600], ["M9", 221.440, 237.600], ["M9", 221.440, 239.600], ["M9", 221.440, 241.600], ["M9", 221.440, 243.600], ["M9", 221.440, 245.600], ["M9", 221.440, 272.800], ["M9", 221.440, 274.800], ["M9", 221.440, 276.800], ["M9", 221.440, 278.800], ["M9", 221.440, 280.800], ["M9", 221.440, 282.800], ["M9", 221.440, 284.800], ["M9", 221.440, 286.800], ["M9", 221.440, 288.800], ["M9", 221.440, 316.000], ["M9", 221.440, 318.000], ["M9", 221.440, 320.000], ["M9", 221.440, 322.000], ["M9", 221.440, 324.000], ["M9", 221.440, 326.000], ["M9", 221.440, 328.000], ["M9", 221.440, 330.000], ["M9", 221.440, 332.000], ["M9", 221.440, 359.200], ["M9", 221.440, 361.200], ["M9", 221.440, 363.200], ["M9", 221.440, 365.200], ["M9", 221.440, 367.200], ["M9", 264.640, 13.600], ["M9", 264.640, 15.600], ["M9", 264.640, 17.600], ["M9", 264.640, 19.600], ["M9", 264.640, 21.600], ["M9", 264.640, 23.600], ["M9", 264.640, 25.600], ["M9", 264.640, 27.600], ["M9", 264.640, 29.600], ["M9", 264.640, 56.800], ["M9", 264.640, 58.800], ["M9", 264.640, 60.800], ["M9", 264.640, 62.800], ["M9", 264.640, 64.800], ["M9", 264.640, 66.800], ["M9", 264.640, 68.800], ["M9", 264.640, 70.800], ["M9", 264.640, 72.800], ["M9", 264.640, 100.000], ["M9", 264.640, 102.000], ["M9", 264.640, 104.000], ["M9", 264.640, 106.000], ["M9", 264.640, 108.000], ["M9", 264.640, 110.000], ["M9", 264.640, 112.000], ["M9", 264.640, 114.000], ["M9", 264.640, 116.000], ["M9", 264.640, 143.200], ["M9", 264.640, 145.200], ["M9", 264.640, 147.200], ["M9", 264.640, 149.200], ["M9", 264.640, 151.200], ["M9", 264.640, 153.200], ["M9", 264.640, 155.200], ["M9", 264.640, 157.200], ["M9", 264.640, 159.200], ["M9", 264.640, 186.400], ["M9", 264.640, 188.400], ["M9", 264.640, 190.400], ["M9", 264.640, 192.400], ["M9", 264.640, 194.400], ["M9", 264.640, 196.400], ["M9", 264.640, 198.400], ["M9", 264.640, 200.400], ["M9", 264.640, 202.400], ["M9", 264.640, 229.600], ["M9", 264.640, 231.600], ["M9", 264.640, 233.600], ["M9", 264.640, 235.600], ["M9", 264.640, 237.600], ["M9", 264.640, 239.600], ["M9", 264.640, 241.600], ["M9", 264.640, 243.600], ["M9", 264.640, 245.600], ["M9", 264.640, 272.800], ["M9", 264.640, 274.800], ["M9", 264.640, 276.800], ["M9", 264.640, 278.800], ["M9", 264.640, 280.800], ["M9", 264.640, 282.800], ["M9", 264.640, 284.800], ["M9", 264.640, 286.800], ["M9", 264.640, 288.800], ["M9", 264.640, 316.000], ["M9", 264.640, 318.000], ["M9", 264.640, 320.000], ["M9", 264.640, 322.000], ["M9", 264.640, 324.000], ["M9", 264.640, 326.000], ["M9", 264.640, 328.000], ["M9", 264.640, 330.000], ["M9", 264.640, 332.000], ["M9", 264.640, 359.200], ["M9", 264.640, 361.200], ["M9", 264.640, 363.200], ["M9", 264.640, 365.200], ["M9", 264.640, 367.200], ["M9", 307.840, 13.600], ["M9", 307.840, 15.600], ["M9", 307.840, 17.600], ["M9", 307.840, 19.600], ["M9", 307.840, 21.600], ["M9", 307.840, 23.600], ["M9", 307.840, 25.600], ["M9", 307.840, 27.600], ["M9", 307.840, 29.600], ["M9", 307.840, 56.800], ["M9", 307.840, 58.800], ["M9", 307.840, 60.800], ["M9", 307.840, 62.800], ["M9", 307.840, 64.800], ["M9", 307.840, 66.800], ["M9", 307.840, 68.800], ["M9", 307.840, 70.800], ["M9", 307.840, 72.800], ["M9", 307.840, 100.000], ["M9", 307.840, 102.000], ["M9", 307.840, 104.000], ["M9", 307.840, 106.000], ["M9", 307.840, 108.000], ["M9", 307.840, 110.000], ["M9", 307.840, 112.000], ["M9", 307.840, 114.000], ["M9", 307.840, 116.000], ["M9", 307.840, 143.200], ["M9", 307.840, 145.200], ["M9", 307.840, 147.200], ["M9", 307.840, 149.200], ["M9", 307.840, 151.200], ["M9", 307.840, 153.200], ["M9", 307.840, 155.200], ["M9", 307.840, 157.200], ["M9", 307.840, 159.200], ["M9", 307.840, 186.400], ["M9", 307.840, 188.400], ["M9", 307.840, 190.400], ["M9", 307.840, 192.400], ["M9", 307.840, 194.400], ["M9", 307.840, 196.400], ["M9", 307.840, 198.400], ["M9", 307.840, 200.400], ["M9", 307.840, 202.400], ["M9", 307.840, 229.600], ["M9", 307.840, 231.600], ["M9", 307.840, 233.600], ["M9", 307.840, 235.600], ["M9", 307.840, 237.600], ["M9", 307.840, 239.600], ["M9", 307.840, 241.600], ["M9", 307.840, 243.600], ["M9", 307.840, 245.600], ["M9", 307.840, 272.800], ["M9", 307.840, 274.800], ["M9", 307.840, 276.800], ["M9", 307.840, 278.800], ["M9", 307.840, 280.800], ["M9", 307.840, 282.800], ["M9", 307.840, 284.800], ["M9", 307.840, 286.800], ["M9", 307.840, 288.800], ["M9", 307.840, 316.000], ["M9", 307.840, 318.000], ["M9", 307.840, 320.000], ["M9", 307.840, 322.000], ["M9", 307.840, 324.000], ["M9", 307.840, 326.000], ["M9", 307.840, 328.000], ["M9", 307.840, 330.000], ["M9", 307.840, 332.000], ["M9", 307.840, 359.200], ["M9", 307.840, 361.200], ["M9", 307.840, 363.200], ["M9", 307.840, 365.200], ["M9", 307.840, 367.200]]
VSS = [["M9", 1.120, 13.600], ["M9", 1.120, 15.600], ["M9", 1.120, 17.600], ["M9", 1.120, 19.600], ["M9", 1.120, 21.600], ["M9", 1.120, 23.600], ["M9", 1.120, 25.600], ["M9", 1.120, 27.600], ["M9", 1.120, 29.600], ["M9", 1.120, 56.800], ["M9", 1.120, 58.800], ["M9", 1.120, 60.800], ["M9", 1.120, 62.800], ["M9", 1.120, 64.800], ["M9", 1.120, 66.800], ["M9", 1.120, 68.800], ["M9", 1.120, 70.800], ["M9", 1.120, 72.800], ["M9", 1.120, 100.000], ["M9", 1.120, 102.000], ["M9", 1.120, 104.000], ["M9", 1.120, 106.000], ["M9", 1.120, 108.000], ["M9", 1.120, 110.000], ["M9", 1.120, 112.000], ["M9", 1.120, 114.000], ["M9", 1.120, 116.000], ["M9", 1.120, 143.200], ["M9", 1.120, 145.200], ["M9", 1.120, 147.200], ["M9", 1.120, 149.200], ["M9", 1.120, 151.200], ["M9", 1.120, 153.200], ["M9", 1.120, 155.200], ["M9", 1.120, 157.200], ["M9", 1.120, 159.200], ["M9", 1.120, 186.400], ["M9", 1.120, 188.400], ["M9", 1.120, 190.400], ["M9", 1.120, 192.400], ["M9", 1.120, 194.400], ["M9", 1.120, 196.400], ["M9", 1.120, 198.400], ["M9", 1.120, 200.400], ["M9", 1.120, 202.400], ["M9", 1.120, 229.600], ["M9", 1.120, 231.600], ["M9", 1.120, 233.600], ["M9", 1.120, 235.600], ["M9", 1.120, 237.600], ["M9", 1.120, 239.600], ["M9", 1.120, 241.600], ["M9", 1.120, 243.600], ["M9", 1.120, 245.600], ["M9", 1.120, 272.800], ["M9", 1.120, 274.800], ["M9", 1.120, 276.800], ["M9", 1.120, 278.800], ["M9", 1.120, 280.800], ["M9", 1.120, 282.800], ["M9", 1.120, 284.800], ["M9", 1.120, 286.800], ["M9", 1.120, 288.800], ["M9", 1.120, 316.000], ["M9", 1.120, 318.000], ["M9", 1.120, 320.000], ["M9", 1.120, 322.000], ["M9", 1.120, 324.000], ["M9", 1.120, 326.000], ["M9", 1.120, 328.000], ["M9", 1.120, 330.000], ["M9", 1.120, 332.000], ["M9", 1.120, 359.200], ["M9", 1.120, 361.200], ["M9", 1.120, 363.200], ["M9", 44.320, 13.600], ["M9", 44.320, 15.600], ["M9", 44.320, 17.600], ["M9", 44.320, 19.600], ["M9", 44.320, 21.600], ["M9", 44.320, 23.600], ["M9", 44.320, 25.600], ["M9", 44.320, 27.600], ["M9", 44.320, 29.600], ["M9", 44.320, 56.800], ["M9", 44.320, 58.800], ["M9", 44.320, 60.800], ["M9", 44.320, 62.800], ["M9", 44.320, 64.800], ["M9", 44.320, 66.800], ["M9", 44.320, 68.800], ["M9", 44.320, 70.800], ["M9", 44.320, 72.800], ["M9", 44.320, 100.000], ["M9", 44.320, 102.000], ["M9", 44.320, 104.000], ["M9", 44.320, 106.000], ["M9", 44.320, 108.000], ["M9", 44.320, 110.000], ["M9", 44.320, 112.000], ["M9", 44.320, 114.000], ["M9", 44.320, 116.000], ["M9", 44.320, 143.200], ["M9", 44.320, 145.200], ["M9", 44.320, 147.200], ["M9", 44.320, 149.200], ["M9", 44.320, 151.200], ["M9", 44.320, 153.200], ["M9", 44.320, 155.200], ["M9", 44.320, 157.200], ["M9", 44.320, 159.200], ["M9", 44.320, 186.400], ["M9", 44.320, 188.400], ["M9", 44.320, 190.400], ["M9", 44.320, 192.400], ["M9", 44.320, 194.400], ["M9", 44.320, 196.400], ["M9", 44.320, 198.400], ["M9", 44.320, 200.400], ["M9", 44.320, 202.400], ["M9", 44.320, 229.600], ["M9", 44.320, 231.600], ["M9", 44.320, 233.600], ["M9", 44.320, 235.600], ["M9", 44.320, 237.600], ["M9", 44.320, 239.600], ["M9", 44.320, 241.600], ["M9", 44.320, 243.600], ["M9", 44.320, 245.600], ["M9", 44.320, 272.800], ["M9", 44.320, 274.800], ["M9", 44.320, 276.800], ["M9", 44.320, 278.800], ["M9", 44.320, 280.800], ["M9", 44.320, 282.800], ["M9", 44.320, 284.800], ["M9", 44.320, 286.800], ["M9", 44.320, 288.800], ["M9", 44.320, 316.000], ["M9", 44.320, 318.000], ["M9", 44.320, 320.000], ["M9", 44.320, 322.000], ["M9", 44.320, 324.000], ["M9", 44.320, 326.000], ["M9", 44.320, 328.000], ["M9", 44.320, 330.000], ["M9", 44.320, 332.000], ["M9", 44.320, 359.200], ["M9", 44.320, 361.200], ["M9", 44.320, 363.200], ["M9", 87.520, 13.600], ["M9", 87.520, 15.600], ["M9", 87.520, 17.600], ["M9", 87.520, 19.600], ["M9", 87.520, 21.600], ["M9", 87.520, 23.600], ["M9", 87.520, 25.600], ["M9", 87.520, 27.600], ["M9", 87.520, 29.600], ["M9", 87.520, 56.800], ["M9", 87.520, 58.800], ["M9", 87.520, 60.800], ["M9", 87.520, 62.800], ["M9", 87.520, 64.800], ["M9", 87.520, 66.800], ["M9", 87.520, 68.800], ["M9", 87.520, 70.800], ["M9", 87.520, 72.800], ["M9", 87.520, 100.000], ["M9", 87.520, 102.000], ["M9", 87.520, 104.000], ["M9", 87.520, 106.000], ["M9", 87.520, 108.000], ["M9", 87.520, 110.000], ["M9", 87.520, 112.000], ["M9", 87.520, 114.000], ["M9", 87.520, 116.000], ["M9", 87.520, 143.200], ["M9", 87.520, 145.200], ["M9", 87.520, 147.200], ["M9", 87.520, 149.200], ["M9", 87.520, 151.200], ["M9", 87.520, 153.200], ["M9", 87.520, 155.200], ["M9", 87.520, 157.200], ["M9", 87.520, 159.200], ["M9", 87.520, 186.400], ["M9", 87.520, 188.400], ["M9", 87.520, 190.400], ["M9", 87.520, 192.400], ["M9", 87.520, 194.400], ["M9", 87.520, 196.400], ["M9", 87.520, 198.400], ["M9", 87.520, 200.400], ["M9", 87.520, 202.400], ["M9", 87.520, 229.600], ["M9", 87.520, 231.600], ["M9", 87.520, 233.600], ["M9", 87.520, 235.600], ["M9", 87.520, 237.600], ["M9", 87.520, 239.600], ["M9", 87.520, 241.600], ["M9", 87.520, 243.600], ["M9", 87.520, 245.600], ["M9", 87.520, 272.800], ["M9", 87.520, 274.800], ["M9", 87.520, 276.800], ["M9", 87.520, 278.800], ["M9", 87.520, 280.800], ["M9", 87.520, 282.800], ["M9", 87.520, 284.800], ["M9", 87.520, 286.800], ["M9", 87.520, 288.800], ["M9", 87.520, 316.000], ["M9", 87.520, 318.000], ["M9", 87.520, 320.000], ["M9", 87.520, 322.000], ["M9", 87.520, 324.000], ["M9", 87.520, 326.000], ["M9", 87.520, 328.000], ["M9", 87.520, 330.000], ["M9", 87.520, 332.000], ["M9", 87.520, 359.200], ["M9", 87.520, 361.200], ["M9", 87.520, 363.200], ["M9", 130.720, 13.600], ["M9", 130.720, 15.600], ["M9", 130.720, 17.600], ["M9", 130.720, 19.600], ["M9", 130.720, 21.600], ["M9", 130.720, 23.600], ["M9", 130.720, 25.600], ["M9", 130.720, 27.600], ["M9", 130.720, 29.600], ["M9", 130.720, 56.800], ["M9", 130.720, 58.800], ["M9", 130.720, 60.800], ["M9", 130.720, 62.800], ["M9", 130.720, 64.800], ["M9", 130.720, 66.800], ["M9", 130.720, 68.800], ["M9", 130.720, 70.800], ["M9", 130.720, 72.800], ["M9", 130.720, 100.000], ["M9", 130.720, 102.000], ["M9", 130.720, 104.000], ["M9", 130.720, 106.000], ["M9", 130.720, 108.000], ["M9", 130.720, 110.000], ["M9", 130.720, 112.000], ["M9", 130.720, 114.000], ["M9", 130.720, 116.000], ["M9", 130.720, 143.200], ["M9", 130.720, 145.200], ["M9", 130.720, 147.200], ["M9", 130.720, 149.200], ["M9", 130.720, 151.200], ["M9", 130.720, 153.200], ["M9", 130.720, 155.200], ["M9", 130.720, 157.200], ["M9", 130.720, 159.200], ["M9", 130.720, 186.400], ["M9", 130.720, 188.400], ["M9", 130.720, 190.400], ["M9", 130.720, 192.400], ["M9", 130.720, 194.400], ["M9", 130.720, 196.400], ["M9", 130.720, 198.400], ["M9", 130.720, 200.400], ["M9", 130.720, 202.400], ["M9", 130.720, 229.600], ["M9", 130.720, 231.600], ["M9", 130.720, 233.600], ["M9", 130.720, 235.600], ["M9", 130.720, 237.600], ["M9", 130.720, 239.600], ["M9", 130.720, 241.600], ["M9", 130.720, 243.600], ["M9", 130.720, 245.600], ["M9", 130.720, 272.800], ["M9", 130.720, 274.800], ["M9", 130.720, 276.800], ["M9", 130.720, 278.800], ["M9", 130.720, 280.800], ["M9", 130.720, 282.800], ["M9", 130.720, 284.800], ["M9", 130.720, 286.800], ["M9", 130.720, 288.800], ["M9", 130.720, 316.000], ["M9", 130.720, 318.000], ["M9", 130.720, 320.000], ["M9", 130.720, 322.000], ["M9", 130.720, 324.000], ["M9", 130.720, 326.000], ["M9", 130.720, 328.000], ["M9", 130.720, 330.000], ["M9", 130.720, 332.000], ["M9", 130.720, 359.200], ["M9", 130.720, 361.200], ["M9", 130.720, 363.200], ["M9", 173.920, 13.600], ["M9", 173.920, 15.600], ["M9", 173.920, 17.600], ["M9", 173.920, 19.600], ["M9", 173.920, 21.600], ["M9", 173.920, 23.600], ["M9", 173.920, 25.600], ["M9", 173.920, 27.600], ["M9", 173.920, 29.600], ["M9", 173.920, 56.800], ["M9", 173.920, 58.800], ["M9", 173.920, 60.800], ["M9", 173.920, 62.800], ["M9", 173.920, 64.800], ["M9", 173.920, 66.800], ["M9", 173.920, 68.800], ["M9", 173.920, 70.800], ["M9", 173.920, 72.800], ["M9", 173.920, 100.000], ["M9", 173.920, 102.000], ["M9", 173.920, 104.000], ["M9", 173.920, 106.000], ["M9", 173.920, 108.000], ["M9", 173.920, 110.000], ["M9", 173.920, 112.000], ["M9", 173.920, 114.000], ["M9", 173.920, 116.000], ["M9", 173.920, 143.200], ["M9", 173.920, 145.200], ["M9", 173.920, 147.200], ["M9", 173.920, 149.200], ["M9", 173.920, 151.200], ["M9", 173.920, 153.200], ["M9", 173.920, 155.200], ["M9", 173.920, 157.200], ["M9", 173.920, 159.200], ["M9", 173.920, 186.400], ["M9", 173.920, 188.400], ["M9", 173.920, 190.400], ["M9", 173.920, 192.400], ["M9", 173.920, 194.400], ["M9", 173.920, 196.400], ["M9", 173.920, 198.400], ["M9", 173.920, 200.400], ["M9", 173.920, 202.400], ["M9", 173.920, 229.600], ["M9", 173.920, 231.600], ["M9", 173.920, 233.600], ["M9", 173.920, 235.600], ["M9", 173.920, 237.600], ["M9", 173.920, 239.600], ["M9", 173.920, 241.600], ["M9", 173.920, 243.600], ["M9", 173.920, 245.600], ["M9", 173.920, 272.800], ["M9", 173.920, 274.800], ["M9", 173.920, 276.800], ["M9", 173.920, 278.800], ["M9", 173.920, 280.800], ["M9", 173.920, 282.800], ["M9", 173.920, 284.800], ["M9", 173.920, 286.800], ["M9", 173.920, 288.800], ["M9", 173.920, 316.000], ["M9", 173.920, 318.000], ["M9", 173.920, 320.000], ["M9", 173.920, 322.000], ["M9", 173.920, 324.000], ["M9", 173.920, 326.000], ["M9", 173.920, 328.000], ["M9", 173.920, 330.000], ["M9", 173.920, 332.000], ["M9", 173.920, 359.200], ["M9", 173.920, 361.200], ["M9", 173.920, 363.200], ["M9", 217.120, 13.600], ["M9", 217.120, 15.600], ["M9", 217.120, 17.600], ["M9", 217.120, 19.600], ["M9", 217.120, 21.600], ["M9", 217.120, 23.600], ["M9", 217.120, 25.600], ["M9", 217.120, 27.600], ["M9", 217.120, 29.600], ["M9", 217.120, 56.800], ["M9", 217.120, 58.800], ["M9", 217.120, 60.800], ["M9", 217.120, 62.800], ["M9", 217.120, 64.800], ["M9", 217.120, 66.800], ["M9", 217.120, 68.800], ["M9", 217.120, 70.800], ["M9", 217.120, 72.800], ["M9", 217.120, 100.000], ["M9", 217.120, 102.000], ["M9", 217.120, 104.000], ["M9", 217.120, 106.000], ["M9", 217.120, 108.000], ["M9", 217.120, 110.000], ["M9", 217.120, 112.000], ["M9", 217.120, 114.000], ["M9", 217.120, 116.000], ["M9", 217.120, 143.200], ["M9", 217.120, 145.200], ["M9", 217.120, 147.200], ["M9", 217.120, 149.200], ["M9", 217.120, 151.200], ["M9", 217.120, 153.200], ["M9", 217.120, 155.200], ["M9", 217.120, 157.200], ["M9", 217.120, 159.200], ["M9", 217.120, 186.400], ["M9", 217.120, 188.400], ["M9", 217.120, 190.400], ["M9", 217.120, 192.400], ["M9", 217.120, 194.400], ["M9", 217.120, 196.400], ["M9", 217.120, 198.400], ["M9", 217.120, 200.400], ["M9", 217.120, 202.400], ["M9", 217.120, 229.600], ["M9", 217.120, 231.600], ["M9", 217.120, 233.600], ["M9", 217.120, 235.600], ["M9", 217.120, 237.600], ["M9", 217.120, 239.600], ["M9", 217.120, 241.600], ["M9", 217.120, 243.600], ["M9", 217.120, 245.600], ["M9", 217.120, 272.800], ["M9", 217.120, 274.800], ["M9", 217.120, 276.800], ["M9", 217.120, 278.800], ["M9", 217.120, 280.800], ["M9", 217.120, 282.800], ["M9", 217.120, 284.800], ["M9", 217.120, 286.800], ["M9", 217.120, 288.800], ["M9", 217.120, 316.000], ["M9", 217.120, 318.000], ["M9", 217.120, 320.000], ["M9", 217.120, 322.000], ["M9", 217.120, 324.000], ["M9", 217.120, 326.000], ["M9", 217.120, 328.000], ["M9", 217.120, 330.000], ["M9", 217.120, 332.000], ["M9", 217.120, 359.200], ["M9", 217.120, 361.200], ["M9", 217.120, 363.200], ["M9", 260.320, 13.600], ["M9", 260.320, 15.600], ["M9", 260.320, 17.600], ["M9", 260.320, 19.600], ["M9", 260.320, 21.600], ["M9", 260.320, 23.600], ["M9", 260.320, 25.600], ["M9", 260.320, 27.600], ["M9", 260.320, 29.600], ["M9", 260.320, 56.800], ["M9", 260.320, 58.800], ["M9", 260.320, 60.800], ["M9", 260.320, 62.800], ["M9", 260.320, 64.800], ["M9", 260.320, 66.800], ["M9", 260.320, 68.800], ["M9", 260.320, 70.800], ["M9", 260.320, 72.800], ["M9", 260.320, 100.000], ["M9", 260.320, 102.000], ["M9", 260.320, 104.000], ["M9", 260.320, 106.000], ["M9", 260.320, 108.000], ["M9", 260.320, 110.000], ["M9", 260.320, 112.000], ["M9", 260.320, 114.000], ["M9", 260.320, 116.000], ["M9", 260.320, 143.200], ["M9", 260.320, 145.200], ["M9", 260.320, 147.200], ["M9", 260.320, 149.200], ["M9", 260.320, 151.200], ["M9", 260.320, 153.200], ["M9", 260.320, 155.200], ["M9", 260.320, 157.200], ["M9", 260.320, 159.200], ["M9", 260.320, 186.400], ["M9", 260.320, 188.400], ["M9", 260.320, 190.400], ["M9", 260.320, 192.400], ["M9", 260.320, 194.400], ["M9", 260.320, 196.400], ["M9", 260.320, 198.400], ["M9", 260.320, 200.400], ["M9", 260.320, 202.400], ["M9", 260.320, 229.600], ["M9", 260.320, 231.600], ["M9", 260.320, 233.600], ["M9", 260.320, 235.600], ["M9", 260.320, 237.600], ["M9", 260.320, 239.600], ["M9", 260.320, 241.600], ["M9", 260.320, 243.600], ["M9", 260.320, 245.600], ["M9", 260.320, 272.800], ["M9", 260.320, 274.800], ["M9", 260.320, 276.800], ["M9", 260.320, 278.800], ["M9", 260.320, 280.800], ["M9", 260.320, 282.800], ["M9", 260.320, 284.800], ["M9", 260.320, 286.800], ["M9", 260.320, 288.800], ["M9", 260.320, 316.000], ["M9", 260.320, 318.000], ["M9", 260.320, 320.000], ["M9", 260.320, 322.000], ["M9", 260.320, 324.000], ["M9", 260.320, 326.000], ["M9", 260.320, 328.000], ["M9", 260.320, 330.000], ["M9", 260.320, 332.000], ["M9", 260.320, 359.200], ["M9", 260.320, 361.200], ["M9", 260.320, 363.200], ["M9", 303.520, 13.600], ["M9", 303.520, 15.600], ["M9", 303.520, 17.600], ["M9", 303.520, 19.600], ["M9", 303.520, 21.600], ["M9", 303.520, 23.600], ["M9", 303.520, 25.600], ["M9", 303.520, 27.600], ["M9", 303.520, 29.600], ["M9", 303.520, 56.800], ["M9", 303.520, 58.800], ["M9", 303.520, 60.800], ["M9", 303.520, 62.800], ["M9", 303.520, 64.800], ["M9", 303.520, 66.800], ["M9", 303.520, 68.800], ["M9", 303.520, 70.800], ["M9", 303.520, 72.800], ["M9", 303.520, 100.000], ["M9", 303.520, 102.000], ["M9", 303.520, 104.000], ["M9", 303.520, 106.000], ["M9", 303.520, 108.000], ["M9", 303.520, 110.000], ["M9", 303.520, 112.000], ["M9", 303.520, 114.000], ["M9", 303.520, 116.000], ["M9", 303.520, 143.200], ["M9", 303.520, 145.200], ["M9", 303.520, 147.200], ["M9", 303.520, 149.200], ["M9", 303.520, 151.200], ["M9", 303.520, 153.200], ["M9", 303.520, 155.200], ["M9", 303.520, 157.200], ["M9", 303.520, 159.200], ["M9", 303.520, 186.400], ["M9", 303.520, 188.400], ["M9", 303.520, 190.400], ["M9", 303.520, 192.400], ["M9", 303.520, 194.400], ["M9", 303.520, 196.400], ["M9", 303.520, 198.400], ["M9", 303.520, 200.400], ["M9", 303.520, 202.400], ["M9", 303.520, 229.600], ["M9", 303.520, 231.600], ["M9", 303.520, 233.600], ["M9", 303.520, 235.600], ["M9", 303.520, 237.600], ["M9", 303.520, 239.600], ["M9", 303.520, 241.600], ["M9", 303.520, 243.600], ["M9", 303.520, 245.600], ["M9", 303.520, 272.800], ["M9", 303.520, 274.800], ["M9", 303.520, 276.800], ["M9", 303.520, 278.800], ["M9", 303.520, 280.800], ["M9", 303.520, 282.800], ["M9", 303.520, 284.800], ["M9", 303.520, 286.800], ["M9", 303.520, 288.800], ["M9", 303.520, 316.000], ["M9", 303.520, 318.000], ["M9", 303.520, 320.000], ["M9", 303.520, 322.000], ["M9", 303.520, 324.000], ["M9", 303.520, 326.000], ["M9", 303.520, 328.000], ["M9", 303.520, 330.000], ["M9", 303.520, 332.000], ["M9", 303.520, 359.200], ["M9", 303.520, 361.200], ["M9", 303.520, 363.200]]

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[10]", "res_data[22]", "res_data[34]", "res_data[46]", "res_data[49]", "res_data[50]",
  "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]"]
reason = "bit 10 of each result field and bits 55:49 of the result beat are 0 by the interface specification"
