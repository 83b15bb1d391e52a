===========================================================
r18 to r21: the top routed again, and its first sign-off
===========================================================

r17 stopped in the route stage: the detailed route after the first diode
repair refused its guides as congested (``DRT-0352``). The repair's own
reroute had marked them so, since it ran without ``-allow_congestion``, which
``repair_antennas`` takes in this OpenROAD. r17's global route after its
repair had also read 57 slews over the limit and -1.748 ns of setup, where the
repair before it had ended at -1.668 ns: the hold cells and the full route
after them had moved wires that no repair saw.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - r18
     - ``eed9dad``
     - r17's placement; slew, capacitance and setup repaired again after the
       full route that follows hold repair; the diode rounds' reroute allows
       overflow
     - global route after repair: setup -1.424 ns at slow, hold -0.456 ns at
       fast, 24 electrical misses, 260 congested gcells; stopped, since r19
       was better on each
   * - r19
     - ``59963c5``
     - the reprocessor's ``go`` register and its input cone (38 cells) placed
       at the decoder end (``EAST_CONES``)
     - routed to GDS; the whole sign-off run below
   * - r20
     - ``6978891``
     - r19 with 30% margins on slew and capacitance and hold repaired on
       global-route parasitics, in the repair after the full route
     - global route after repair: setup -1.570 ns, hold +0.041 ns at fast,
       23 electrical misses; stopped in detailed routing for r21
   * - r21
     - ``7e41794``
     - r20 with the diodes put in before detailed routing at the top too
       (reroute allowing overflow), and no diode rounds after it
       (``ANTENNA_ROUNDS``)
     - see below

r19
---

The ``go`` register decides each round from ``fec_ready`` and the output FIFO's
count, both at the east edge, while its output has a whole cycle to reach the
middle. In r17 it sat in the first cluster's street at x = 491 um, 2.3 mm from
the ``fec_ready`` pin, and its path missed by 1.4 ns. The floorplan now puts the
register and the gates of its input cone, up to the registers, ports and
blocks that feed it, in the decoder end's region for global placement.

At the root stage (placement parasitics) setup was +0.266 ns after repair
(r17: -0.760 ns), and the tree spanned 3.859 to 4.494 ns with a skew of
0.635 ns (r17: 0.704 ns). The first global route had 68 congested gcells
(r17's placement: 189), and 84 after the repair (r18: 260). The global route
after the route stage's repair read -1.344 ns of setup at slow, in the
reprocessor's lane from ``stage3_i`` to ``stage4_is``, where a 1-drive gate
drove 0.17 pF, and -0.282 ns of hold at fast among the FIFO's entries.

Detailed routing ended with 0 violations at 20 minutes. Two diode rounds
followed, whose detailed routes took 56 and 19 minutes; the stage took
7,097 s in all, and ended with 0 violations and 0 antenna nets. The flow's
final report, on its extraction scaled by corner, read setup -0.871 ns (TNS
-1.917 ns) and hold -0.024 ns at slow, and setup +2.449 ns and hold -0.049 ns
at fast: the same figures as sign-off's below. The routed top has 41,081 cells
and 820,735 um2 of cells without fill, with 1,179 diodes.

Sign-off of r19
---------------

``signoff run signoff/msdd_top.toml --record -j 10`` judged r19's layout twice.
The first run, from a checkout of ``59963c5`` with the pending list of r17's
misses cut to ``slack`` and ``electrical``, ended ``SIGNOFF FAIL`` only because
``clocks`` failed without a pending row. The pending list was then written
from that run's misses, and the run was repeated on the same layout from
this commit's checkout, whose flow equals ``59963c5``'s; that second run wrote
the rows of ``runs/signoff.csv``:

``SIGNOFF OPEN msdd_top (not signed off): 27 passed; open: slack, clocks,
electrical; not applicable: frozen, rebuilt, faults, record``. The record
check wrote 14 figures and compared none, since the file had no row of the
top before.

Each run took about an hour at ten jobs; ``drc`` was the last check to end,
at 3,272 s and 3,415 s from the start. The figures of both runs were the same:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast
     - -0.871 / +1.732 / +2.439 ns
   * - hold slack, ``func``, slow / typical / fast
     - -0.024 / -0.009 / -0.049 ns
   * - setup and hold slack, ``shift``, worst
     - +18.47 / -0.049 ns
   * - failing endpoints
     - setup at slow: 4 of 13,568, 1.917 ns in all (``u_reproc/u_lane``
       ``stage3`` to ``stage4``); hold at fast: 8, 0.126 ns in all (the output
       FIFO's entries, and ``g_bank[4]`` read data into them)
   * - clock latency at slow, skew, slew at typical (the top's own registers)
     - 4.058 ns, 0.837 ns, 172.6 ps (limit 150 ps: 3 pins of
       ``u_control/u_ahb_regs``, a miss)
   * - port skew
     - 0.287 ns
   * - electrical
     - 12 pins over 300 fF at slow (worst ``g_bank[6].u_bank/read_data[20]``,
       342.0 fF), 1 at typical; slew and fanout pass (diodes count as
       capacitance, not as fanout)
   * - placed cells, cell area, all levels' cells
     - 41,081, 820,735 um2 (83.3% of the core outside the blocks' area as the
       command counts it), 129,542
   * - router violations, DRC markers, LVS
     - 0, 0 (density not checked), clean with the tile and the SRAM as black
       boxes
   * - power of the workload, IR drop
     - 208.07 mW in all, of which 170.03 mW in macros (each tile counted at its
       own run's 28.18 mW); 0.175% (2.10 mV)
   * - antenna
     - pass, with the note that the tile's inputs are not checked for want of
       gate areas in its LEF

Everything else passed: size, bench, placement, grid, structure, crossings,
macros, coverage, parasitics, corners, gate-level simulation, constraints,
exceptions, SDC, equivalence, the RTL comparison (40 of 20,407 compare points
rest on 20,000 random cycles), routing, LVS, mutants, DRC and levels.

Own checks on r19
-----------------

``scripts/own_checks.py`` on r19 (the sign-off run's netlists and SPEFs for
flat timing, insertion delay and scan shift):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - loop balance
     - pass: the reprocessor's lane at 2.303, 2.547, 2.850 and 2.725 ns for
       loop stages 1 to 4, a spread of 0.548 ns (r10: 1.836 ns)
   * - cloned loads
     - fail: ``u_feeder/read2_bank[2]`` and ``u_reproc/write_slot[0]`` at 17
       (limit 16). The 17th load of ``read2_bank[2]`` is the scan input of the
       next flop in its chain, which stitching adds after cloning has filled the
       class to 16. The top's repairs no longer clone gates.
   * - insertion delay
     - fail: 3.651 to 4.608 ns at slow over both levels' 16,825 sinks, skew
       0.958 ns (limits 4.6 and 0.7 ns); 1.590 to 2.018 ns at fast. The SRAMs'
       clock pins are the earliest (3.651 to 3.788 ns) and the output FIFO's
       entry 12 the latest. The root stage had read 3.859 to 4.494 ns, skew
       0.635 ns, on placement parasitics.
   * - flat timing
     - fail: ``func`` at slow setup -0.871 ns, TNS -4.613 ns over 28 endpoints
       (setup here counts recovery and clock gating checks too); hold -0.024 ns
       at slow and -0.049 ns at fast in both modes; every path across the tile
       boundary passes (worst hold into a tile 0.356 ns at fast)
   * - scan shift
     - pass: all 16 chains, with the tile's final netlist
   * - four-state simulation
     - pass
   * - strict antenna deck
     - fail: a gate inside ``u_tile5`` beside its ``cfg`` pins at a ratio of
       1,575.1 from Metal3 up, and an input gate of SRAM 5 (``g_bank[5]``, beside
       its ``A_ADDR[3:2]`` and ``A_BIST_ADDR[3:2]`` pins) at 226.0 from Metal4 up
       (limit 220), where r10's worst SRAM input read 244.2 without diodes

r21
---

r21's route stage took 3,504 s against r19's 7,097 s, since the diodes went in
before detailed routing. But 12 antenna nets were left, and the flow's final
report read setup -2.075 ns (TNS -4.766 ns) and hold -0.086 ns at slow, and
hold -0.018 ns at fast. r20 and r21 are on main's history, and their route stage
changes are reverted, so that this commit's flow builds r19's layout.

An ECO on r19's routed database was tried outside the flow: the sign-off run's
SPEFs read by corner, ``global_route -start_incremental``, ``repair_design``,
``repair_timing`` for setup and then hold, ``detailed_placement``, the wires of
every net whose pins were added, resized or moved destroyed (1,164 nets),
``global_route -end_incremental`` and ``detailed_route``. It routed with 0
violations in 17 minutes and left 12 antenna nets. The flow's extraction of it
read hold +0.081 ns at slow and +0.027 ns at fast, but setup -0.818 ns at slow,
and 23 electrical misses, since the new repeaters' nets were routed longer than
the repair had estimated them (it estimated them by wire load models). It was
not kept.

What is open
------------

- Setup at slow in the reprocessor's lane, ``stage3`` to ``stage4``: the
  lane's 9,800 cells spread from x = 1,400 to 2,800 um, over the second
  cluster's street and the decoder end, and its fanout buffers drive up to
  0.15 pF. A region of its own, like the selector's, is the next step.
- Hold at fast among the output FIFO's entries, whose gated clocks differ: the
  ECO above cleared it, and the route stage's hold repair on global-route
  parasitics (r20) did too, at a cost in setup.
- The clock tree: the SRAMs' clock pins arrive 0.2 ns earlier after routing
  than at the root stage, and the skew over both levels is 0.958 ns.
- 12 pins over 300 fF, and 3 clock pins of the AHB registers at 172.6 ps of
  slew at typical.
- Cloned loads: stitching adds a scan load to a register whose class cloning
  filled to 16.
- The strict antenna deck's two gates, inside ``u_tile5`` at its ``cfg`` pins
  and inside SRAM 5 at its address pins, which neither ``signoff`` nor the
  router judges.
