# Rotation tile
include = ["signoff/stap_tile.limits.toml", "signoff/stap_tile.power.toml"]
design = "designs/stap_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/stap_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_tile_shift.sdc"]

# The tile's port budgets, which leave the top 6.0 ns of each functional cycle
# and the tester and the top half of each shift cycle.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# The tile is tested inside the top's bench, whose SRAMs run on the kit's models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["sn_valid"]
reason = "the tile's generated schedule fixes the cycle in which each snapshot element enters, so the tile does not read sn_valid"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the two chains after global placement"

[files]
synth = "build/stap_tile/1_synth.v"
odb = "build/stap_tile/6_final.odb"
gds = "build/stap_tile/6_final.gds"
