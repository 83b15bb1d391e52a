==============================================
r36: the counter snapshot safe at a core reset
==============================================

A counter read loads ``count_hold`` (``fab_clk``) from a snapshot register
(``core_clk``) at the end of its address phase. Up to release 1.4 a core
reset cleared the snapshot registers asynchronously, so a reset that fell
near that edge could leave each bit of ``count_hold`` old, cleared or
metastable, and the read could return a value that no snapshot held (for
example ``0x00F0`` from ``0x00FF``). RTL simulation clears the registers in
zero time and showed only the two right values.

``63bf11f`` removes the snapshot registers' reset. They are loaded only on a
rise of ``snap_req`` that the core sees after its reset has ended, a
request still high when the core leaves reset is acknowledged without a
copy, and a core reset clears a new flag ``snap_valid`` instead, which the
``fab_clk`` side synchronizes and without which a counter read returns 0.
The commit, reload and snapshot acknowledges are the only other ``core_clk``
registers that the ``fab_clk`` side reads, each through a two-stage
synchronizer, so the snapshot was the only crossing with this fault.

Function
--------

- The bench's new run ``counter_reset`` sweeps 40 core resets across the
  ``fab_clk`` period through back-to-back counter reads and checks 400 reads
  against the interface notes' row (last snapshot, or 0, by the cycle the
  reset falls in). The RTL of release 1.4, patched into a copy, fails it
  ("read data 00000000, expected 00000004"): it returns 0 where the last
  snapshot is due.
- The own check ``scripts/snapshot_crossing.py`` watches the snapshot
  registers inside the design (Icarus) over 40 reset positions 0.5 ns apart
  and 40 cut handshakes: 0 loads of ``count_hold`` in a cycle in which a
  snapshot register changed, 0 changes outside the handshake. Its self-test
  rejects the old reset (48 late loads, the first "a snapshot register
  changed 19.900 ns before the edge") and the old copy of a stale request
  (19 changes outside the handshake).
- ``signoff run signoff/msdd_top.toml --only lock,design,bench,coverage,mutants``
  at ``610a8bd``: 11 bench runs pass; coverage 99.5% of lines and 98.9% of
  branches; mutants 28 of 30 and 19 of 20, none of the six drawn in the
  counters and the AHB slave surviving.
- CI from a clean checkout of ``8fa4bb2`` with an empty HOME: 16 passed,
  0 failed, 670 s beside two flow runs.

Weakness left: the rule that a stale request gets no copy cannot be seen
at the ports, since the counters are still 0 at that time; only the
white-box check rejects its removal.

r36a: the route stage's global route overflows
----------------------------------------------

r36a ran ``make signoff`` at ``63bf11f`` from an empty build folder. The
tile's ``final.odb`` equals r34's byte for byte (``9b5bb643``), as its RTL
did not change. The top's placement read setup -0.178 ns after repair
(r34: +0.061 ns) and its root stage +0.278 ns and hold +0.098 ns. The route
stage's first global route stopped on overflow::

  Total          1224098        476902           38.96%             2 /  2 / 24
  [ERROR GRT-0116] Global routing finished with congestion.

All 24 gcells lie at x 864 to 921 um and y 560 to 655 um, where the spine
channel under SRAM 3 meets the channel between ``u_tile3`` and
``u_tile4`` (r32b overflowed at the same mouth). The nets are
``met_value``, ``cfg_data`` and ``cfg_addr``, and the AHB slave's
``data_addr`` and ``count_hold``; ``data_addr[9]`` crosses nine gcells of
no capacity over SRAM 3's corner. An own probe on ``4_2_diodes.odb`` found
the counters, their snapshot registers with 80 tie cells (the kit has no
scan flip-flop without a reset pin, so each gets a ``sg13g2_tiehi``), and
some of the slave's read multiplexer at the west end (x 20 to 170 um),
beside the fill writer whose events they count, 800 um from the slave.

r36b: the counters in the selector's strip
------------------------------------------

``0c246b4`` put ``u_control/u_counters`` in the selector's region, beside
the slave. The cuts gave the strip 226.08 um (r36a: 188.64 um) and the
middle 38 um less. Placement read +0.082 ns, the root stage +0.309 ns and
hold +0.095 ns, but the global route overflowed far worse::

  Total          1224098        529665           43.27%            10 /  8 / 2721

spread over the first cluster (x 500 to 900 um) on the banks' read data,
the slot records and ``g_bank``, with 4,857,508 um of wire (r36a:
4,300,812 um). The change was taken back (``b3abe8b``).

r36c: overflow left to the detailed router
-------------------------------------------

The experiment on branch ``route-allow`` (``9aa424f``, not on main) sets
the top's ``GLOBAL_ROUTE_CONGESTION`` to ``allow`` on r36a's placement, so
the route stage leaves the 24 gcells to the detailed router.
It ran at 8 threads from r36a's ``4_2_diodes.odb`` (``57e2eff9``, the
same database again). The first global route, no longer timing-driven,
ended at 57 over (timing-driven, r36a: 24), and the detailed router
cleared them: 1,531, 1,156 and 10 violations in its first three
iterations and 0 after the sixth. The antenna rounds ended at 0 nets over
and the stage at 0 violations, in 3,542 s (r34: 2,101 s). From the stage's
summary::

  global route before repair: setup WNS -5.058 ns, TNS -275.366 ns, hold WNS -0.404 ns, TNS -4.081 ns
  global route after repair: setup WNS -0.027 ns, TNS -0.065 ns, hold WNS -0.593 ns, TNS -20.700 ns
  detailed route: 0 violations, 0 nets over the antenna ratio

r34's route stage read -3.756 and -0.201 ns of setup and +0.020 ns of
hold. The worst path before repair ended at ``ahb_hrdata[15]`` (-3.333 ns
at the first setup repair): the counters' read data run from ``count_hold``
at the west end to the read data pins at x 1,787 to 1,985 um.

The ECO stage's rounds read, on its own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ns)
     - hold WNS (ns)
     - electrical misses
     - nets routed again
   * - 1
     - -0.572
     - -0.501
     - 167
     - 1,089
   * - 2
     - +0.028
     - -0.176
     - 4
     - 196
   * - 3
     - +0.061
     - +0.030
     - 1
     - 6

Its hold check at fast alone then read -0.012 ns at worst and 26
endpoints under 0.04 ns in each mode. 21 got a delay cell and five
``fec_data`` outputs (0.019 to 0.038 ns) were left, as the stage leaves
ports. The run was stopped in the stage's last detailed route, so nothing
of r36c was signed off, and its finish, views, sign-off and own checks
did not run.

r36d: r36c's ECO stage and sign-off
-----------------------------------

r36d ran ``make signoff`` at ``fd97757`` (``GLOBAL_ROUTE_CONGESTION =
allow`` on main, ``13c513d``) in r36c's build folder: every stage up to
the route was up to date, and the ECO stage ran again from r36c's
``5_route.odb`` (``ee4a1901``) in 4,772 s beside two other runs. Its
rounds read as r36c's above. From its summary:

- after the last round: setup +0.175 ns, hold +0.030 ns, 1 electrical
  miss; 26 endpoints under 0.04 ns of hold at fast alone, the worst
  -0.012 ns at ``u_reproc/u_lane/loop_s2_side[4]``'s scan input, 21 given a
  delay cell; ``final sizing: 42 nets routed again``, 0 violations;
- after the final sizing: 6 endpoints under 0.04 ns at fast alone (the
  worst 0.019 ns at ``fec_data[51]``, ports being left), setup +0.183 ns,
  hold +0.030 ns, 1 electrical miss; loop stages 1.847 / 2.589 / 2.514 /
  2.541 ns without uncertainty;
- ``core_clk`` at slow at the end: registers 3.745 to 4.294 ns, SRAMs
  3.819 to 4.164 ns, the tiles' registers 3.793 to 4.041 ns.

The tile's sign-off read ``SIGNOFF PASS msdd_tile: 29 passed``. The top's
read ``FAIL electrical``: ``u_tile3/bc_start`` at 0.780 ns of slew at slow
and 0.532 ns at fast against the tile's 0.5 ns, in both modes; every
other group that ended before the run was stopped passed (slack 42 of 42,
clocks, crossings 6 of 6, equivalence, bench, coverage, LVS, power, IR
drop, gate-level simulation 22 of 22). The run was stopped in the top's
DRC, so its mutants and own checks did not run.

Two faults of r36c's layout came out:

- ``bc_start``'s net from ``wire19493`` (a ``sg13g2_buf_8`` of the
  route's repair) to ``u_tile3`` and two other loads took 1,752 um of wire
  (Metal4 793 um, Metal5 621 um) for 711 um of half-perimeter, by way of
  x 938 um, where the detailed router cleared the global route's
  overflow. Its extraction reads 336 fF and 2.0 kohm. The ECO's electrical
  repair times a net as a Steiner tree and left it through all three
  rounds (an own probe on ``5_1_eco.odb``).
- The ECO's first round set the root delay on the route's extraction,
  where the balanced tree reached its latest sink at 4.711 ns; the window
  then swapped all three fine delay cells of the root chain for buffers,
  to a latest sink of 4.428 ns and registers from 3.763 ns. The rounds
  then routed clock nets again, and the latest sink came in to 4.294 ns
  while the earliest register stayed at 3.745 ns, under the 3.9 ns that
  the insertion delay check holds the registers to.

r37: the clean rebuild of ``fd97757``
-------------------------------------

r37 ran ``make signoff RECORD=--record`` at ``fd97757`` from an empty
build folder, beside r36d and r36e. Its tile ``final.odb`` is r34's
(``9b5bb643``), its top's ``4_2_diodes.odb`` r36a's (``57e2eff9``) and
its ``5_route.odb`` r36c's (``ee4a1901``, the route stage 4,331 s).
The machine was shut down while r37 was in the top's ECO stage, so its
ECO, window, finish, views, sign-off and own checks did not run, and
nothing of r37 was signed off or recorded.

r36e: the window stage
----------------------

``8a9b808`` adds a stage ``window`` after the ECO
(``flow/scripts/root_window.tcl``). On the extraction of the ECO's
output it puts a ``sg13g2_buf_8`` beside each tile or SRAM input over its
slew limit, driving the pin and its antenna diodes, and then moves the
root chain by single swaps of one cell for another of the same width
(``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``) by
the ECO's first-round rule: longer until the registers' range lies within
0.04 ns of the window's middle, and a step that takes the latest sink
within 0.05 ns of 4.6 ns taken back, after which a finer step is tried.
Only the nets of the new and swapped cells are routed again.

r36e ran ``make signoff`` at ``8a9b808`` on a copy of r36d's build
folder, so every stage up to the ECO was up to date. The window stage
(1,217 s) read::

  slew miss at u_tile3/bc_start: window_slew_buffer_1 (sg13g2_buf_8) inserted beside the pin
  registers from 3.745 ns, latest sink 4.294 ns: centre 4.020 ns against 4.250 ns
  clock_root_delay_422888: sg13g2_buf_4 swapped for sg13g2_dlygate4sd1_1
  clock_root_delay_322887: sg13g2_buf_4 swapped for sg13g2_dlygate4sd1_1
  clock_root_delay_222886: sg13g2_buf_4 swapped for sg13g2_dlygate4sd1_1
  registers from 4.020 ns, latest sink 4.569 ns: centre 4.295 ns against 4.250 ns
  latest sink within 0.05 ns of 4.60 ns: clock_root_delay_222886 back to sg13g2_buf_4
  clock_root_delay_422888: sg13g2_dlygate4sd1_1 swapped for sg13g2_dlygate4sd2_1
  registers from 3.995 ns, latest sink 4.544 ns: centre 4.269 ns against 4.250 ns
  root window: 2 cells swapped, 1 buffers inserted, 5 nets routed again
  root window: detailed route with 0 violations, 0 nets over the antenna ratio
  at the end: 0 block input pins and 0 other pins over their slew limit
  at the end: core_clk at slow: register  5997 sinks, 4.007 to 4.556 ns
  at the end: core_clk at slow: sram         8 sinks, 4.080 to 4.425 ns
  at the end: core_clk at slow: tile        12 sinks, 4.054 to 4.303 ns

The tile's sign-off read ``SIGNOFF PASS msdd_tile: 29 passed``. The
machine was shut down during the top's sign-off. The groups that had
ended by then passed: size, structure, parasitics, electrical (19 of 19),
corners, slack (42 of 42), placement, grid, bench, exceptions,
constrained, clocks (16 of 16), sdc, coverage, power and routing. The
other groups, LVS, equivalence, IR drop, gate-level simulation, DRC and
mutants among them, had not ended, and the own checks did not run. The
build folders of r36d, r36e and r37 were lost with the machine, so the
figures above are those read from their logs during the runs; no report
excerpt of them is kept beyond this record.

Not run or unchecked
--------------------

Up to r36e (r38, the clean rebuild that followed, signed off both levels
of this layout: ``runs/r38_release.rst``):

- No top sign-off of the repaired RTL has passed: r36d's failed its
  electrical check and r36e's was cut off by the machine's shutdown; the
  tile's layout is r34's.
- The crossing check of ``signoff`` on the new ``snap_valid`` synchronizer
  and the repaired reason passed on r36d's layout (crossings 6 of 6) and
  not yet on a layout with the window stage.
- No DRC, mutants or own checks of a top layout of the repaired RTL have
  ended.
