include = "signoff/msdd_top.limits.toml"
design = "designs/msdd_top.json"

# The top holds six tiles and eight SRAMs, and its decks take several times
# the tile's time.
patience = 3

[files]
synth = "build/flow/msdd_top/1_synth.v"
odb = "build/flow/msdd_top/final.odb"
gds = "build/flow/msdd_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "msdd_tile"
lef = "build/flow/msdd_tile/msdd_tile.lef"
gds = "build/flow/msdd_tile/final.gds"
lib = { slow = "build/flow/msdd_tile/msdd_tile_slow.lib", typical = "build/flow/msdd_tile/msdd_tile_typ.lib", fast = "build/flow/msdd_tile/msdd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/msdd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msdd_top.shift.sdc"]

# Board drivers and loads at the block's pins
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "fab_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
