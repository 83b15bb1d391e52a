# The supply is fed where the chip's TopMetal2 straps cross the TopMetal1
# pins, as scripts/supply_sources.py writes the points.
include = ["signoff/msdd_top.limits.toml", "signoff/msdd_top.sources.toml"]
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
# The tile's views at slow and fast are timed on its extraction scaled as
# sign-off scales it (the abstract stage's sign-off views).
lib = { slow = "build/flow/msdd_tile/msdd_tile_slow_signoff.lib", typical = "build/flow/msdd_tile/msdd_tile_typ.lib", fast = "build/flow/msdd_tile/msdd_tile_fast_signoff.lib" }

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

# AHB-Lite slave without wait states, errors or wide registers
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]",
  "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]",
  "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the slave has no wait states and never signals an error, and no register is wider than 16 bits, so the upper read data are 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access at ahb_haddr[11:2], a transfer is taken on ahb_htrans[1] alone, size, burst and protection are not used, and no register is wider than 16 bits"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_regs.req", "u_control.u_ahb_regs.snap_req", "u_control.u_cfg_seq.ack", "u_control.u_cfg_seq.reload", "u_control.u_counters.snap_ack", "u_control.u_counters.snap_valid"]
reason = "commit and snapshot handshakes between fab_clk and core_clk, and the flag that a snapshot exists since the core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core_rst_n is asserted at any time and released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.committed_enable", "u_control.u_ahb_regs.committed_freq"]
to = ["u_control.u_cfg_seq.cfg_data"]
reason = "the committed set is still while the commit request is high, and cfg_data is clocked only in copy cycles with the synchronized request high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counters.snapshot"]
to = ["u_control.u_ahb_regs.count_hold"]
reason = "the snapshot registers have no reset and are loaded only on a rise of snap_req that the core sees after its reset has ended, before it raises snap_ack, or, when a fabric reset lowers snap_req first, while that reset is still low, since it lasts at least its shortest low time; count_hold is loaded only while snap_req is low or the synchronized snap_ack is high, and not in the two cycles after a fabric reset, while the synchronized snap_valid restarts from 0"
