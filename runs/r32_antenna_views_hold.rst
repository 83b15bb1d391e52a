========================================================================
r32: antenna areas in the abstracts, hold at fast, the lane's clock gate
========================================================================

Release 1.3 (r31) gave the tile's and the top's LEFs no antenna values,
left the top's hold at fast at +0.003 ns, and its notes placed the
reprocessor lane's clock gate 600 um west of the lane that it clocks.
The runs below started from a copy of a build folder of ``cc2c659`` that
had reached the top's clock tree stage, so that synthesis of both levels
and the tile's layout were r31's; each rebuilt what its change touched.
Every stage ran at the thread count that ``flow/level.mk`` and the levels'
``config.mk`` pin (4, the route and ECO stages 8). The build of
``cc2c659`` and r32a gave the same tree stage summary figure for figure
(setup WNS -0.916 ns after the tree stage's repair, mean ``core_clk``
arrival 3.350 ns at slow).

r32a: antenna areas in both abstracts
-------------------------------------

``e0f7b09`` writes on each signal pin of both abstracts the gate area and
the diffusion area behind it, summed from the kit's cell LEF and the
blocks' LEFs, on the pin's layer as the kit's cells write theirs:

- tile: ``antenna areas written on 105 pins; pins that reach no gate or
  diffusion: test_mode`` (52 pins with ``ANTENNAGATEAREA``, 53 with
  ``ANTENNADIFFAREA``);
- top: 191 of 222 pins; the 29 without are AHB inputs that no logic
  reads (``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
  ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``).

The top's placement, tree and root stages do not read antenna values,
and the diode stage put 616 diodes at the tiles' edges and 352 at the
SRAMs' inputs. The route stage's global route and timing repair gave
r31a's figures, setup -3.486 ns before repair and -0.657 ns after, hold
+0.037 ns. Its antenna repair then judged the
nets into the tiles for the first time. A probe stopped the stage at that
repair and ran ``check_antennas -verbose`` (own probe on the route
script):

- 94 nets (101 pins) over the ratio after the global route, of which one
  ends at tile pins: ``net18732``, ``cfg_data[7]`` into ``u_tile1`` and
  ``u_tile3``, over the ratio at ``u_tile1/cfg_data[7]``;
- the repair's lines: ``GRT-0012 Found 94 antenna violations``,
  ``GRT-0302 Inserted 43 jumpers for 38 nets``, ``GRT-0015 Inserted 84
  diodes``, then 5 violations, 6 jumpers for 4 nets, 2 diodes, and 0;
- in ``5_route.odb`` that net carries the repair's diode ``ANTENNA_47``;
  it is the only one of the repair's 148 diodes on a net into a tile. The
  router does not name the nets of its jumpers.

The route was clean (0 DRC violations, ``ANT-0002 Found 0 net
violations``). The ECO stage's rounds read, at slow on its own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ns)
     - hold WNS (ns)
     - electrical misses
     - hold repair
   * - 1
     - -0.852
     - -0.171
     - 168
     - 153 endpoints, 21 buffers, 0.031 ns on its estimates
   * - 2
     - -0.359
     - -0.044
     - 2
     - 80 endpoints, 50 buffers, 0.030 ns
   * - 3
     - +0.125
     - +0.003
     - 2
     - 8 endpoints, 7 buffers, 0.030 ns
   * - end
     - +0.151
     - +0.003
     - 0
     - -

Sign-off of r32a's top failed hold by 1.4 ps, at fast in both modes::

    FAIL  slack        40 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.001408 ns (at least 0),
            u_reproc/u_lane/g_metric[2].slot_metric[12]$_DFF_PN0_/Q to
            u_reproc/u_lane/loop_s4_term[10]$_DFF_P_/SCD; 1 of 13648
            endpoints miss

So a change that left placement, tree and global route as they were
moved hold at fast from +0.003 ns to -0.001 ns. The cause lies in the ECO
stage's hold repair, not in the antenna values.

Why the hold repair stops short
-------------------------------

Two probes on r32a's ``5_1_eco.odb`` with the stage's final extraction:

- In the ECO's own session (both corners, the flow's constraints), the
  worst hold was ``g_bank[2].u_bank/u_sram/u_macro/A_ADDR[1]`` at
  +0.003 ns, behind ``address[1]`` and a slew buffer, with 7.989 ns of
  setup slack. ``repair_timing -hold -hold_margin 0.03`` then reported
  ``Found 1 endpoints with hold violations`` and ended at 0.030 ns with 0
  buffers, and the same path read +0.037 ns: the flop's clock-to-output
  rose from 0.168 to 0.191 ns and the buffer's delay from 0.094 to
  0.104 ns. The repair estimates the wires again before it repairs, and
  its placement estimates carry 1.15 times the corner's capacitance
  (``ECO_WIRE_CAP_SCALE``, fitted for setup in the reprocessor's lane).
  Heavier wires delay the data, which reads as more hold slack than the
  routed wires give. Each round's repair therefore reaches 0.030 ns on
  estimates and the next extraction reads less, and the last round's
  misses are never seen again.
- At fast alone, in sign-off's ``func`` and ``shift`` constraints
  (``constraints/msdd_top.func.sdc`` and ``.shift.sdc``), the worst hold
  was -0.001 ns at ``loop_s4_term[10]/SCD``, launched by a register behind
  the clock gate ``g_metric[2].u_gate`` (clock at 1.759 ns, capture at
  1.979 ns), and 29 endpoints were under 0.04 ns. The ECO's session, with
  both corners and the flow's constraints (``scan_en`` free), read that
  endpoint above 0.04 ns.

The fix (``b23e13e``): after the last round the ECO stage times the
extraction at fast alone, in each of sign-off's modes, in sessions of its
own (``flow/scripts/hold_check.tcl``), and puts a delay cell
(``sg13g2_dlygate4sd1_1``, a size larger while it adds less than the
miss) in front of each endpoint under ``ECO_HOLD_TARGET`` = 0.04 ns that
has 1.0 ns of setup slack or more (``ECO_HOLD_SETUP_ROOM``). The final
sizing's reroute routes them, and a second timing at fast alone reports
what is left. On r32a's database the patch step found the 29 endpoints
and gave each a delay cell, which added 0.042 to 0.102 ns on estimates.
The result on a routed database is r33's.

r32c: the hold patches on r32a's route
--------------------------------------

r32c ran ``7285a23`` (hold patches and derated view constraints) from a
copy of r32a's build folder: the tile's abstract stage again, then the
top's ECO stage on r32a's ``5_route.odb``, views and sign-off. Its three
rounds read as r32a's, a few ps apart where the tile's derated sign-off
views enter (round 1: setup -0.852 ns, TNS -10.084 ns against
-10.053 ns). After the last round, in the ECO's log::

    hold at fast alone, msdd_top.func.sdc: worst -0.002 ns, 33 endpoints under 0.04 ns
    hold at fast alone, msdd_top.shift.sdc: worst -0.002 ns, 33 endpoints under 0.04 ns
    hold: u_reproc/u_lane/loop_s4_term\[10\]$_DFF_P_/SCD at -0.002 ns gets eco_hold_1
      (sg13g2_dlygate4sd1_1), which adds 0.087 ns on estimates
    ...
    final sizing: 879 nets routed again
    after the final sizing: 1 endpoints under 0.04 ns of hold at fast alone,
      worst 0.03724198832511639 ns at g_bank\[6\].u_bank/u_sram/u_macro/A_DIN[10]
    after the final sizing: setup WNS 0.140 ns, TNS 0.000 ns, hold WNS 0.037 ns

All 33 endpoints took the smallest delay cell: 15 scan inputs (``SCD``)
and 18 SRAM address and data inputs, adding 0.042 to 0.102 ns each on
estimates. The 33 patches routed 879 nets again, because the reroute
takes every net of a cell whose pins changed, so a patched register's
clock, scan enable and other nets were routed again too; this was left as
it is, and the last extraction and sign-off judge the result. The stage
took 2,104 s (r32a's 1,657 s).

r32c's sign-off: ``SIGNOFF PASS msdd_tile: 29 passed`` and ``SIGNOFF PASS
msdd_top: 31 passed``, top setup +0.140 ns and hold +0.037 ns (the worst
of all modes and corners). Its own checks passed but one::

    FAIL  strict_antenna   top     638 s  FAIL  strict antenna: 10 of 26 items over
      the limit in build/flow/msdd_top/final.gds
    over   Ant.b_Metal3       ratio    221.0 (fails above 220) gate
      (706.595,1097.11;706.595,1097.67;706.725,1097.67;706.725,1097.11)

The ten items are one net, a gate at x 706.6 um inside SRAM 1, read on
Metal3 to TopMetal2 at 221.0 against 220 (r31: 8 items, none over).
(r32c ran at ``7285a23``, which has no view check; it is in r33.)

r32b: the lane's clock gate placed with its registers
-----------------------------------------------------

``u_reproc/u_lane_gate`` clocks 32 registers of the reprocessor,
``lane_i``, ``lane_q`` and ``lane_freq``, the lane's input registers. They
are not in the lane's box: placement puts them in the middle, at x 704
to 1,008 um. ``EAST_MODULES`` still named the gate, so it stood at the
decoder end through placement (x 2,512.8 um, 1,679 um from its
registers' mean), and the tree builder, which puts a clock gate at the
centre of the box around its sinks, moved it to x 893.0 um, 40.2 um from
their mean (``scripts/clock_gate_sites.tcl`` on r31a's ``4_cts.odb``).
The reading of release 1.3 (600 um west of the lane) took the gate for
the lane's: it lies beside its own registers.

r32b ran ``e0f7b09`` without the gate in ``EAST_MODULES``, from the
floorplan. Its placement differed throughout the middle:

.. list-table::
   :header-rows: 1

   * - figure
     - r32a
     - r32b
   * - gate after the tree, from its registers' mean
     - 40.2 um
     - 11.6 um
   * - tree stage, after repair: setup WNS
     - -0.916 ns
     - -0.307 ns
   * - ``core_clk`` after the tree at slow, all sinks
     - 3.049 to 3.772 ns, skew 0.723 ns
     - 2.964 to 3.553 ns, skew 0.589 ns
   * - root delay
     - 3 cells
     - 4 cells
   * - route stage, first global route
     - no overflow
     - ``GRT-0116``: 160 over in 123 gcells (Metal2 23, Metal3 74,
       Metal4 29, Metal5 34)

r32b's overflow lay in two places: 90 gcells at x 850 to 950 um and y 500
to 700 um, at the mouth of the 30 um channel between ``u_tile3`` and
``u_tile4`` where it meets the spine beside SRAM 3's corner, and 33 at x
400 to 550 um and y 750 to 850 um, in the gap between SRAMs 2 and 3. The
nets there were the AHB registers' (``u_control/u_ahb_regs``), the clock
trees' delay nets (``delaynet_132_core_clk``, ``delaynet_13_fab_clk``,
some over gcells of no capacity) and ``cfg_addr``, ``cfg_valid`` and
``met_value``. The channel carries the AHB, fabric and scan wires and is
at the requirement's 30 um. The cells in that corner were nearly the same
in both runs (``u_control/u_ahb_regs`` 238 and 237, ``u_control/u_cfg_seq``
43 and 43); r32b had four more delay cells of the tree there. The change
was not followed further, since the gate already lies beside its
registers after the tree; ``EAST_MODULES`` keeps it, with a comment.

The clock gates of r32a's routed top that lie more than 100 um from the
mean of their registers (``scripts/clock_gate_sites.tcl`` at ``0e187fc``
on r32a's ``final.odb`` with sign-off's slow extraction and ``func``
constraints; insertion is the mean late arrival of the gate's clock at its
registers, with the 5% derate, enable the setup slack at its ``GATE``
pin):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - distance (um)
     - insertion (ns)
     - enable slack (ns)
   * - ``u_control/u_ahb_regs/u_gate_count`` (``fab_clk``)
     - 16
     - 118.2
     - 1.234
     - 0.708
   * - ``u_control/u_cfg_seq/u_gate_active``
     - 222
     - 114.2
     - 4.599
     - 6.410
   * - ``u_control/u_counters/g_count[1].u_gate``
     - 16
     - 127.5
     - 4.425
     - 0.327
   * - ``u_control/u_counters/g_count[3].u_gate``
     - 16
     - 159.2
     - 4.375
     - 2.678
   * - ``u_control/u_counters/u_gate_snapshot``
     - 80
     - 114.0
     - 4.280
     - 5.064
   * - ``u_reproc/g_queue[0]`` to ``[7].u_gate``, but ``[5]``
     - 75 each
     - 101.6 to 133.2
     - 4.483 to 4.589
     - 2.502 to 3.101
   * - ``u_reproc/u_lane_gate``, for comparison
     - 32
     - 40.2
     - 4.735
     - 6.441

Each of the twelve drives registers spread over 200 to 700 um and sits at
the centre of the box around them, where the tree builder puts a gate; the
registers' mean lies off that centre. 136 of the 148 gates lie within
100 um.

The views and the view check
----------------------------

``scripts/view_check.py`` (``ac8dd22``) compares ``msdd_top.lef`` with the
final database pin by pin, and times each Liberty model around one
instance against the routed top on its own extraction. On r32a's views
the pins matched (222 pins, 305 rectangles) and the models did not::

    group   corner check     model   layout  difference  verdict
    ch_     slow   setup     1.397    1.075      +0.322  differs
    ahb_    slow   setup     0.914    0.558      +0.356  differs
    ...
    VIEW CHECK FAIL: ch_ slow setup: model 1.397 ns, routed top 1.075 ns,
    +0.322 ns and 13 more

14 of the 16 rows differed by 0.05 to 0.36 ns, all optimistic:
``write_timing_model`` leaves the constraints' 5% derates out of the
models, and the level above derates a model's delay arcs but not its
constraint arcs. For ``ch_`` at slow the difference is 0.05 times the
capture clock's 4.242 ns and the path's 2.188 ns. ``7285a23`` raises each
input's setup and hold constraints in the sign-off views by what the
derates take from its worst path, less what they move the reference
register of the port's delay. With r32a's models rewritten so (setup
constraints up by at most 0.410 ns at slow and 0.152 ns at fast, hold by
0.293 and 0.127 ns) the check passed, every group within 1 ps. The check
was seen to fail on a LEF with ``ch_valid`` moved by 0.48 um (``2
differences between the LEF and the database``), on a slow model with
every arc 0.2 ns later (12 rows), and on the fast model given as the slow
one (``the slow model is written at 1.32 V and -40 C``).

Left as found in the models, and listed in the integration notes: a
model keeps one clock-to-output arc, the longest, so the hold of an output
with several paths is optimistic (``ahb_hrdata[9]`` by 3.3 ns at slow);
the check judges each group's worst port, where the two sides may name
different ports; ``core_rst_n``'s bound counts from the reference
register, 17 to 34 ps off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r32a
   * - pins with antenna areas, tile / top
     - 0 / 0
     - 105 of 106 / 191 of 222
   * - nets into the tiles over the ratio at the route's first repair
     - not judged
     - 1 (``cfg_data[7]``), mended by a diode
   * - ECO end, own extraction: setup / hold
     - +0.142 / +0.007 ns
     - +0.151 / +0.003 ns
   * - sign-off hold at fast (``func``)
     - +0.003 ns
     - -0.001 ns (fail)
   * - view check
     - not run
     - fail (models without derates)

r33: the clean rebuild
----------------------

r33 ran ``make signoff RECORD=--record`` at ``b521285`` (the flow of
``7285a23``, with the view check among the own checks and nothing in
``signoff/pending``) from an empty build folder, in its own checkout,
beside r32c's and r32a's sign-off: 137 minutes in all, the stages up to
both levels' views 84 (the tile's route 676 s, the top's route 1,569 s
and ECO 2,054 s), the tile's sign-off 8, the top's 32 and the own checks
13. Its tile ``final.odb`` is r31's (``9b5bb643``), and its top's
``5_route.odb`` (``c87b4cba``) and ``final.odb`` (``0e7c235f``) are
r32c's byte for byte.

- ``SIGNOFF PASS msdd_tile: 28 passed`` and ``SIGNOFF PASS msdd_top: 30
  passed``.
- Top: setup +0.140 / +1.591 / +2.306 ns and hold +0.052 / +0.043 /
  +0.037 ns at slow / typical / fast in ``func``; ``shift`` setup
  +19.126 ns, hold +0.037 ns; clock slew at most 120.4 ps; port skew
  0.206 ns; 41,694 cells, 833,332 um2, wire 3,486,091 um; 208.49 mW; IR
  drop 0.163% (``VDD``) and 0.198% (``VSS``); DRC 0, LVS clean; antennas
  pass, with the tiles' pins judged by their LEF values.
- ``make own-checks``: ``OWN CHECKS FAIL: strict_antenna``, every other
  check passed. Loop balance 2.412 / 2.860 / 2.515 / 2.429 ns in the
  reprocessor (spread 0.447 ns), 0.935 and 0.692 ns in the tile's lanes;
  insertion delay 3.930 to 4.523 ns at slow, skew 0.592 ns; flat timing
  ``func`` setup +0.140 ns, hold +0.039 ns; scan shift through all 16
  chains; view check pass, every group within 0.001 ns; strict antenna
  ``10 of 26 items over the limit``, the same gate as r32c at 221.0.
- The strict antenna item went to ``signoff/pending`` (``33caf5e``);
  ``python3 scripts/own_checks.py --only strict_antenna`` then read it as
  open: ``OWN CHECKS OPEN: strict_antenna listed in signoff/pending``
  (the same 10 of 26 items).
- Release bars, on r33's build folder with ``--out
  build/signoff_release/LEVEL`` and the figures that r33's ``--record``
  wrote to ``runs/signoff.csv``: ``SIGNOFF PASS msdd_tile: 29 passed`` and
  ``SIGNOFF PASS msdd_top: 31 passed``. The top's release run notes that it
  did not run the kit's extra DRC rules (a release of over 10,000 cells);
  r33's recorded run ran them and passed.

Against r31 the top has 934 um2 more cell area (the 33 delay cells and
the antenna repair's diodes) and 3,169 um more wire; setup lost 0.002 ns
and hold at fast gained 0.034 ns.

Open
----

- The strict antenna item. ``check_antennas -net clock_eco_balance_4_net
  -verbose`` on both databases (own probe) reads SRAM 1's ``A_CLK`` at a
  cumulative ratio of 162.3 on Metal3 and 288.9 on Metal4 in r32a, and
  199.5 and 325.7 in r32c and r33, which it passes because the driver's
  diffusion raises its limit. The clock net, some 200 um long, has no
  diode: the diode stage leaves the SRAMs' clock pins out. The ECO's
  reroutes lengthened its Metal3, and the strict deck, which does not
  count a driver that joins only through a higher metal, reads 221.0
  there; the deck's report names the gates, not the pin, and ``A_MEN``
  beside it reads 23.7 in the router's check, so ``A_CLK`` is taken for
  the net. A
  diode beside each SRAM clock pin is the fix to try next; it was not
  run.
- The hold patches route every net of a patched cell again (879 nets for
  33 delay cells), clock nets included.
- Release 1.4 is not tagged: the strict antenna item is open.
