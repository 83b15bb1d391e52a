==================================================
r10: the top's clock tree, root delay and west end
==================================================

The top was taken from placement through its new stages (clock tree, root
delay, tile-edge diodes) with the tile of r09, and each result was judged by a
global route of its own before detailed routing (``global_route`` with five
overflow iterations, not timing-driven, on a copy of ``4_2_diodes.odb``).

Clock tree. The tree builder balances the top's registers and SRAMs against the
tiles' pins plus the tiles' clock tree paths (0.871 to 1.071 ns at slow). After
it, the sinks lie at 2.617 to 3.237 ns at slow. A ``sg13g2_buf_8`` and four
delay cells after the pin then move them to 3.971 to 4.590 ns, skew 0.620 ns,
inside the 3.9 to 4.6 ns window. Setup and hold after repair were +0.309 and
+0.083 ns at placement parasitics (``reports/clock_root_summary.rpt``)::

   core_clk arrivals with the root delay, slow corner:
     register  5951 sinks, 3.971 to 4.590 ns
     sram         8 sinks, 3.996 to 4.057 ns
     tile        12 sinks, 4.004 to 4.325 ns
     all      3.971 to 4.590 ns, skew 0.620 ns

Routing. The route stage's global route did not end: after 36 minutes it was
still in the timing-driven router's overflow iterations. The probe showed the
cause::

   [WARNING GRT-0115] Global routing finished with congestion.
   2314 gcells over capacity, 93% of them at x < 250 um, y 700 to 1200 um

That is the channelizer end, a column 32 um wide between the west edge and the
first cluster's SRAMs, which holds the whole fill writer, and the west part of
the first cluster's street. The nets there are the fill writer's own, the
feeder's and selector's, and the records' buses. The tree builder had also put
double-spacing rules on 435 clock nets, which the router dropped one by one
(``GRT-0273``), restarting its iterations each time.

.. list-table::
   :header-rows: 1

   * - change, each on top of the one before unless stated
     - gcells over capacity
   * - clock tree and diodes as built
     - 2,314
   * - default rule on every clock net
     - 1,624
   * - same, Metal2 and Metal3 derated 0.5 and 0.35 (probe only)
     - 1,007
   * - same, 0.3 and 0.2 (probe only)
     - 859
   * - channelizer end widened to 150 um (middle and east at 55.7%)
     - 11,879
   * - channelizer end 80 um, west pins within the street's height
     - 8,291
   * - channelizer end back at 32 um, rebuffer chains removed
     - 1,748
   * - SRAM clocks moved up their branches, hold cells redone
     - 1,719
   * - channelizer end 80 um with all of the above
     - 7,418

A wider channelizer end made things worse: the middle and the decoder end grew
denser, the clock tree's legalization then moved cells by up to 269 um (HPWL
+17%), setup repair after the tree strung rebuffer chains and ended at -5.1 ns,
and the first cluster's street overflowed along its whole length. A route of
the 32 um floorplan with the overflow allowed ran its repair on the detoured
wires at -5.9 ns (``u_fill/ch_ready``).

The pins were the cause. Placed by the pin placer within the spine's height,
or held within the street's height, the west pins drew the fill writer's cells
together beside them. Placed one by one at an even pitch over the spine's
height, on Metal3, they let it spread along the column::

   channelizer end 32 um, west pins at an even pitch:   74 gcells over capacity
   after the root stage: setup +0.189 ns, hold +0.082 ns
   core_clk at slow: 3.984 to 4.700 ns, skew 0.716 ns

The flow's own run of the same floorplan and scripts, placed at four threads,
did not repeat it: its placement differs from the study's from global
placement on, and its probe found 3,272 gcells over capacity, again at
x < 300 um. So the even pitch helps, but the channelizer end stays marginal,
and its overflow depends on where the global placer happens to put the fill
writer. The flow's route of that database was stopped in its antenna repair,
whose incremental global routes repeat the overflow iterations.

The study's run also took the latest sink past 4.6 ns, since the root delay aims at
the middle of the window and the tree's skew is 0.716 ns. The root stage now
takes out any delay cell that passes 4.6 ns. The flow's run then gives 3.852 to
4.491 ns with a skew of 0.640 ns, and setup +0.291 ns and hold +0.083 ns after
repair.

Kept from these runs: every clock net takes the default rule; rebuffer chains
are taken out before the repair in the root stage; each SRAM's clock pin moves up
its branch to the last net that is no earlier than the earliest register (SRAMs
at 2.64 to 2.70 ns instead of 2.96 to 3.21 ns before the root delay), and the
hold cells of the first repair are redone, 1,640 in place of 2,015. The west
pins stand at an even pitch. The channelizer end keeps its own width
(``CHANNELIZER_END`` = 0), and what overflow is left goes to the detailed
router.

Open. The channelizer end needs room that does not depend on the placer: the
fill writer's 11,451 um2 of cells in a column 32 um wide and 684 um high is
the cause in every run. A wider end at the cost of the middle's density did not
work here, so the next floorplan should take the room from elsewhere, for
example a taller spine at the west end only.

