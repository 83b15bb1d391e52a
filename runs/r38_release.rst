=====================================================
r38: the clean rebuild of the counter snapshot repair
=====================================================

r38 ran ``make signoff RECORD=--record`` at ``72cfe81`` from an empty
build folder, on a new machine of the same kind, with no other flow run
beside it (two CI runs shared the machine during the tile's
stages). ``72cfe81`` differs from ``8a9b808`` only in the comment of
``signoff/pending``, so its flow is that of ``8a9b808``: the counter
snapshot without reset (``63bf11f``), the route stage that leaves
global-route overflow to the detailed router (``13c513d``) and the
window stage after the ECO (``8a9b808``). Every stage ran at the thread
count that ``flow/level.mk`` and the levels' ``config.mk`` pin (4; the
route, ECO and window stages 8).

Databases against earlier runs
------------------------------

The run repeats the earlier runs of the same flow byte for byte:

- tile ``final.odb`` ``9b5bb643``: r34's (and r30's, r31's and r33's);
- top ``4_2_diodes.odb`` ``57e2eff9``: r36a's;
- top ``5_route.odb`` ``ee4a1901``: r36c's and r37's;
- top ``5_1_eco.odb`` ``521dde06``: r36d's;
- top ``5_2_window.odb`` ``22a88aa3`` and ``final.odb`` ``cd3eec1c``:
  r36e's.

So r36d's and r36e's figures in ``runs/r36_snapshot_crossing.rst`` are
those of this layout, and r38's sign-off is the first to run in full on
it.

Times
-----

The stages up to both levels' views took 106 minutes (03:33 to 05:19):
the tile's 17 (its route stage 839 s), the top's synthesis to diode
stages 8, its route stage 1,922 s, its ECO stage 2,227 s, its window
stage 428 s and its finish and abstract stages 225 s. The tile's sign-off
took 9 minutes, the top's 35 (2,125 s; its gate-level simulation
1,645 s, DRC 1,968 s from the run's start) and the own checks 13 (the
strict antenna deck 673 s): 2 h 43 min in all.

The flow's figures
------------------

Route stage (``reports/route_summary.rpt`` and the stage's log):

- global route: 57 gcells over at the final congestion report (Metal2 4,
  Metal3 28, Metal4 10, Metal5 15), left to the detailed router;
- global route before repair: setup WNS -5.058 ns, hold WNS -0.404 ns;
  after repair setup -0.027 ns, hold -0.593 ns (left to the ECO stage);
- detailed route: 0 violations, 0 nets over the antenna ratio.

ECO stage (``reports/eco_summary.rpt``), at slow on its own extraction:

- the first round balanced the tree (16 delays; registers and tiles 4.045
  to 4.711 ns), then swapped the three fine root delays for buffers, to
  registers from 3.763 ns and a latest sink at 4.428 ns;
- rounds: setup -0.572, +0.028 and +0.061 ns, hold -0.501, -0.176 and
  +0.030 ns at their start; 167, 4 and 1 electrical misses; 1,089, 196
  and 6 nets routed again; detailed route 0 violations each time;
- after the last round 26 endpoints under 0.04 ns of hold at fast alone
  (worst -0.012 ns at ``u_reproc/u_lane/loop_s2_side[4]``'s scan input),
  21 given a delay cell; ``final sizing: 42 nets routed again``; then 6
  endpoints under 0.04 ns, the worst 0.019 ns at the port ``fec_data[51]``
  (ports are left to sign-off); setup +0.183 ns, hold +0.030 ns, 1
  electrical miss;
- ``core_clk`` at the end: registers 3.745 to 4.294 ns, SRAMs 3.819 to
  4.164 ns, tiles 3.793 to 4.041 ns.

Window stage (``reports/window_summary.rpt``)::

  slew miss at u_tile3/bc_start: window_slew_buffer_1 (sg13g2_buf_8) inserted beside the pin
  registers from 3.745 ns, latest sink 4.294 ns: centre 4.020 ns against 4.250 ns
  latest sink within 0.05 ns of 4.60 ns: clock_root_delay_222886 back to sg13g2_buf_4
  registers from 3.995 ns, latest sink 4.544 ns: centre 4.269 ns against 4.250 ns
  root window: 2 cells swapped, 1 buffers inserted, 5 nets routed again
  root window: detailed route with 0 violations, 0 nets over the antenna ratio
  at the end: 0 block input pins and 0 other pins over their slew limit
  at the end: core_clk at slow: register  5997 sinks, 4.007 to 4.556 ns
  at the end: core_clk at slow: sram         8 sinks, 4.080 to 4.425 ns
  at the end: core_clk at slow: tile        12 sinks, 4.054 to 4.303 ns

Final (``reports/final_summary.rpt``): 41,545 cells, 830,585 um2 without
fill; slow setup +0.183 ns, hold +0.098 ns; fast setup +2.474 ns, hold
+0.019 ns.

Sign-off
--------

- Tile: ``SIGNOFF PASS msdd_tile: 28 passed; not applicable: frozen,
  macros, rebuilt, levels, faults, record``. Its figures are r34's
  (setup +0.091 ns at slow, hold +0.095 ns at fast).
- Top: ``SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen,
  rebuilt, faults, record``; ``14 figures were written to
  runs/signoff.csv``. Among its groups: slack 42 of 42, electrical 19 of
  19, crossings 6 of 6 (the new ``snap_valid`` synchronizer and the
  snapshot's reason included), clocks 16 of 16, equivalence 6 of 6, LVS
  11 of 11, DRC 3 of 3 (density not checked), gate-level simulation 22 of
  22, bench 15 of 15, mutants 2 of 2, IR drop 2 of 2.

The top's figures (``build/signoff/msdd_top/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``func``
     - ``shift``
   * - setup at slow / typical / fast (ns)
     - +0.183 / +1.813 / +2.474
     - +18.348 / +19.024 / +19.407
   * - hold at slow / typical / fast (ns)
     - +0.098 / +0.062 / +0.004
     - +0.098 / +0.062 / +0.004

Other figures: 41,545 placed cells, 830,585 um2 of cells, 3,459,137 um of
wire, 26,626 cells at synthesis; power 208.79 mW (SRAMs 170.03 mW); IR
drop 0.181% (2.17 mV); 0 DRC violations; mean ``core_clk`` arrival
4.325 ns at slow, skew 0.549 ns, port skew 0.337 ns, clock slew at most
103.4 ps.

The worst hold at fast, in both modes::

  hold/func/fast_1p32V_m40C: 0.004234 ns (at least 0), ahb_haddr[5] to u_control/u_ahb_regs/data_addr[3]$_DFF_PN0_/D
  output_hold/func/fast_1p32V_m40C: 0.018499 ns (at least 0), u_reproc/u_fifo/fec_data[51]$_DFF_PN0_/Q to fec_data[51]

The input delay of ``ahb_haddr[5]`` (``-min 0``) counts from the
register nearest the mean ``fab_clk`` arrival, which sign-off's SDC
takes as ``u_control/u_ahb_regs/g_freq[7].value[2]`` (0.574 ns at fast).
``data_addr[3]`` is clocked at 0.835 ns, 0.26 ns later, through the
``fab_clk`` branch of the AHB slave's own registers
(``clkbuf_regs_1_fab_clk``, 0.280 ns with the wire into it, whose driver
``delaybuf_14_fab_clk`` sees 231 fF in the hold report); the data path
takes 0.214 ns and
the hold uncertainty 0.05 ns. The ECO stage's hold check leaves ports to
sign-off, so neither it nor the window stage patched this path. The
hold report at fast has three more endpoints under 0.03 ns, all ports:
``ahb_haddr[4]`` to ``data_addr[2]`` at +0.023 ns, and the outputs
``fec_data[36]`` at +0.020 ns and ``fec_data[51]`` at +0.018 ns. On r34
the top's worst hold at fast was +0.028 ns at an SRAM input; release
1.4's aim of 0.03 ns of hold margin is missed here at four ports.

Own checks
----------

``OWN CHECKS PASS``; every check passed:

- insertion delay: top flops 4.007 to 4.556 ns (mean 4.325 ns), SRAMs
  4.080 to 4.425 ns, tile flops 4.090 to 4.393 ns; max 4.556 ns (at most
  4.6), skew 0.549 ns (at most 0.7), registers from 4.007 ns (at least
  3.9);
- flat timing: ``func`` setup +0.183 ns at slow, hold +0.004 ns at fast;
  ``shift`` setup +18.348 ns, hold +0.004 ns; across the tiles' edges at
  fast the worst hold is 0.108 ns out of and 0.369 ns into a tile;
- loop balance: reprocessor 1.736 / 2.493 / 2.346 / 2.407 ns, spread
  0.757 ns; tile 0.935 and 0.692 ns (r34's);
- cloned loads at most 16 at both levels; floorplan checks pass (top
  utilization 51.92%);
- scan shift through all 16 chains; four-state simulation; snapshot
  crossing (0 loads in a cycle in which a snapshot register changed, 40
  core resets during counter reads and 40 during handshakes);
- supply sources match the database;
- view check: 222 pins and 305 rectangles equal; every port group within
  0.001 ns. Its port delays count from another register near the mean
  arrival (``committed_freq[107]``, early arrival 0.535 ns at fast), and
  it reads the ``ahb_`` group's hold at fast as -0.001 ns on both the
  model and the layout. The check judges the model against the layout
  only, so it passed; the reading shows that the AHB inputs' hold at fast
  has no margin beyond the 0.05 ns uncertainty.
- strict antenna deck: ``38 items, none over the limits``, the highest
  215.5 against 220 on Metal3, at the input of ``wire24914`` (a
  ``sg13g2_buf_8`` of the top); r34 read 0 items.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on r38's build, with
``runs/signoff.csv`` from r38's record and nothing pending: tile
``SIGNOFF PASS msdd_tile: 29 passed``; top ``SIGNOFF PASS msdd_top: 31 passed; not applicable: frozen, rebuilt,
faults`` (its record check compared 16 figures with r38's and passed).

Not run or unchecked
--------------------

- DRC density, at both levels. The release runs left out the kit's extra
  DRC rules (590 rules ran, as the command does for a release of over
  10,000 cells); r38's recorded runs ran all 862 at both levels.
- No hold delay at the AHB inputs: the ECO stage leaves ports to
  sign-off, and the thin hold at ``ahb_haddr[5]`` and ``fec_data[51]`` is
  left as it is in this release, as is that at ``ahb_haddr[4]`` and
  ``fec_data[36]``.

Weaknesses left
---------------

- The window stage reads the constraints once, before its swaps, so its
  port delays would count from the mean clock arrival of before; it
  therefore reports only the clock sinks and the slew misses, and leaves
  the ports' timing to sign-off, which times them on the final
  extraction.
- ``flow/scripts/root_window.tcl`` repeats the ECO stage's procedures that
  load the libraries and extract the parasitics, instead of sharing them.
- The ECO stage's hold check leaves ports to sign-off, which is why the
  four thin port holds above were not given a delay cell.
