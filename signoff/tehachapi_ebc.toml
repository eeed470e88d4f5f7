include = ["signoff/tehachapi_ebc.limits.toml", "signoff/tehachapi_ebc.bumps.toml"]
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

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[10]", "res_data[22]", "res_data[34]", "res_data[46]", "res_data[49]", "res_data[50]",
  "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]"]
reason = "bit 10 of each result field and bits 55:49 of the result beat are 0 by the interface specification"
