==================================================
r10: the top's clock tree, root delay and west end
==================================================

The top was taken from placement through its new stages (clock tree, root
delay, tile-edge diodes) with the tile of r09. Each result was judged by a
global route of its own before detailed routing: ``global_route`` with five
overflow iterations, not timing-driven, on a copy of ``4_2_diodes.odb``. The
study runs (s1 to s11 below) ran the same stage scripts at three threads in a
folder of their own, so their placements differ from the flow's at four.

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
the first cluster's street. Of the 1,719 gcells of the later baseline, 1,156
have no capacity at all: wires forced over SRAMs 0 and 2 beside the street. The
rest is vertical overflow in the column. The strips above and below the first
cluster's SRAMs were nearly empty. The tree builder had also put
double-spacing rules on 435 clock nets, which the router dropped one by one
(``GRT-0273``), restarting its iterations each time.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - gcells over capacity
     - setup / hold after the root stage (ns)
     - arrivals at slow (ns), skew
   * - flow
     - clock tree and diodes as built
     - 2,314
     - +0.309 / +0.083
     - 3.971 to 4.590, 0.620
   * - flow
     - default rule on every clock net
     - 1,624
     -
     -
   * - probe
     - same, Metal2 and Metal3 derated 0.3 and 0.2
     - 859
     -
     -
   * - flow
     - channelizer end widened to 150 um (middle and east at 55.7%)
     - 11,879
     - -2.544 / +0.069
     - 3.834 to 4.546, 0.712
   * - flow
     - channelizer end 80 um, west pins within the street's height
     - 8,291
     - -3.651 / +0.073
     - 3.820 to 4.551, 0.732
   * - s1
     - baseline: 32 um end, pins within the street, rebuffer chains removed, SRAM clocks moved
     - 1,719
     - +0.309 / +0.083
     - 3.971 to 4.590, 0.620
   * - s2
     - burst records in the channelizer end too
     - 6,028
     - +0.257 / +0.082
     - 3.958 to 4.625, 0.667
   * - s3
     - west pins one by one at an even pitch over the spine (also the flow's run)
     - 3,272
     - +0.291 / +0.083
     - 3.852 to 4.491, 0.640
   * - s4
     - first cluster's SRAM rows at the spine's edges
     - 74
     - +0.189 / +0.082
     - 3.984 to 4.700, 0.716
   * - s5
     - first cluster's street 191 um
     - 218
     - -0.024 / +0.075
     - 3.889 to 4.421, 0.532
   * - s6
     - fill writer in the middle
     - 4,529
     - +0.253 / +0.088
     - 3.932 to 4.540, 0.608
   * - s7
     - ``SRAM_STREET`` 240
     - 204
     - +0.273 / +0.081
     - 3.939 to 4.428, 0.489
   * - s8
     - ``SRAM_STREET`` 268
     - 0
     - +0.306 / +0.064
     - 4.020 to 4.544, 0.523
   * - s9
     - ``SRAM_STREET`` 272
     - 3
     - +0.307 / +0.056
     - 4.004 to 4.547, 0.543
   * - s10
     - ``SRAM_STREET`` 276
     - 59
     - +0.287 / +0.067
     - 4.029 to 4.604, 0.575
   * - s11
     - s3's pins and ``SRAM_STREET`` 272
     - 6
     - +0.329 / +0.088
     - 3.880 to 4.531, 0.652

A wider channelizer end made things worse: the middle and the decoder end grew
denser, the clock tree's legalization then moved cells by up to 269 um (HPWL
+17%), setup repair after the tree strung rebuffer chains and ended at -5.1 ns,
and the first cluster's street overflowed along its whole length. Moving the
records or the whole fill writer only moved their buses across the cluster. A
route of the 32 um floorplan with the overflow allowed ran its repair on the
detoured wires at -5.9 ns (``u_fill/ch_ready``), and a later one sat in antenna
repair, whose incremental global routes repeat the overflow iterations, and was
stopped.

What works is a wider street. At 240 to 276 um each SRAM row stands at or near
the spine's edge, so nothing is placed in the dead-end strips above and below
the clusters, and the wires past each cluster run through its street. At 268 um
the probe found no overflow, with +0.306 ns setup and a tree of 4.020 to
4.544 ns, skew 0.523 ns. At 240 and 276 um the little that is left sits at the
mouth of the eastern channel between the southern tiles, under SRAM 6.

Kept from these runs:

- every clock net takes the default rule;
- rebuffer chains are taken out before the repair in the root stage;
- each SRAM's clock pin moves up its branch to the last net that is no
  earlier than the earliest register. The SRAMs are at 2.64 to 2.70 ns
  instead of 2.96 to 3.21 ns before the root delay, and the hold cells of the
  first repair are redone, 1,640 in place of 2,015;
- the root stage takes out any delay cell that takes the latest sink past
  4.6 ns;
- the west pins stay within the street's height;
- the channelizer end keeps its own width (``CHANNELIZER_END`` = 0);
- ``SRAM_STREET`` is 268 um.

The flow's own run of the 268 um street repeated the study's figures exactly.
Its route stage then ran the global route without overflow, and its repair on
global-route parasitics ended at setup +0.217 ns (slow) and hold +0.092 ns
(fast) (``reports/global_route_*.rpt``). The electrical report lists fanouts
over 8 on 13 repair buffers, up to 16. The router's report counts the
tile-edge diodes as loads, which sign-off's fanout check leaves aside, and
this was not looked into further. The detailed route and
the finishing stage then ran to GDS (``reports/route_summary.rpt``,
``reports/final_summary.rpt``)::

   detailed route: 0 violations, 0 nets over the antenna ratio
   cells 40021, cell area 802114 um2 without fill
   slow: setup WNS -1.682 ns, TNS -26.964 ns, hold WNS 0.189 ns, TNS 0.000 ns
   fast: setup WNS 2.493 ns, TNS 0.000 ns, hold WNS 0.044 ns, TNS 0.000 ns

These are the flow's own figures on its nominal extraction. The worst setup
paths run from ``u_control/u_cfg_seq/active_enable[6]`` (a clone) to the
selector's ``stage1_best[3]`` registers, and the electrical report lists slews
of up to 3.6 ns against 2.51 ns on two nets. The route took 40 minutes, most
of it detailed routing with three rounds of antenna repair. No sign-off run of
the routed top was made in this session.

Not checked. About one row of cells is left
between each SRAM's halo and the spine's edge. The router found no violation
there, but no sign-off check has judged it yet. The street is 2.7 times the plan's "about 100 um",
which the plan's design review set as a lower bound for the pins and registers
it holds; the change goes to that review.
