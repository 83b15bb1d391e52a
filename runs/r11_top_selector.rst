=======================================================
r11 to r17: the top's setup miss, the selector's strip
=======================================================

We started from the routed top of r10, which missed setup at slow by 1.682 ns
in the flow's own report. Its worst paths run from a clone of
``active_enable[6]`` through the selector's stage-1 comparison of tile 3's four
lanes to ``stage1_best[3]``. Four cells on that path drive 0.11 to 0.14 pF
through 1.0 to 2.4 ns slews. Their places in ``5_route.odb`` alternate between
x = 473 to 491 um (the 40 um gap between SRAMs 2 and 3) and x = 930 to 943 um
(east of SRAM 3), and the nets between them run about 450 um on Metal5 across
SRAM 3. The places were the same after global placement. The capture
registers of tile 3 had spread along the tile's pins from x = 19 to 952 um,
and the comparison between them and the stage registers (x = 971 to 1,022 um)
crossed the SRAM four times.

The route stage had seen +0.217 ns on the same placement. Two things hid the
miss there:

- The platform's Metal5 capacitance is 0.086 fF/um. A least-squares fit of
  net capacitance against routed length by layer over the 11,230 nets of 50 um
  or more in r10's extraction gives 0.145, 0.167, 0.168 and 0.188 fF/um on
  Metal2 to Metal5 (``scripts/fit_layer_rc.py``). The path's 450 um Metal5 net
  had 0.05 pF of coupling to each of two neighbours.
- Sign-off extracts with ``*C_UNIT 1.12 PF`` at slow and ``0.88`` at fast, and
  20 ohm in each via from Via1 to Via4. The flow's final report read the
  nominal extraction at both corners.

Sign-off on r10
---------------

A whole ``signoff run`` of r10's layout, in a copy of commit ``4c5cd98``
without ``--record``, gave these misses (the rest passed or failed only on stale
pending rows)::

   slack      setup/func/slow -2.4749 ns, active_enable[6] clone1 to stage1_best[3][5]; 42 of 13568 endpoints
   slack      removal/shift/fast -0.025404 ns, core_rst_n to u_core_reset/stage[0]/RESET_B
   electrical slew/func/slow 8 pins over, worst output16144/A 4.025 ns (at most 2.507)
   electrical capacitance/func/slow 49 pins over, worst fanout18604/X 397.5 fF (at most 300)
   structure  18 constant outputs and 29 unread inputs not listed under [[allow]]
   crossings  291 crossings with no [[crossing]] entry
   lvs        inside/msdd_tile: nothing shows that this macro is clean

Size, placement, macros, grid, routing, antenna, power, IR, equivalence, the
RTL comparison, gate-level simulation, parasitics, corners and clocks passed.
The LVS item asks for the tile's own passing run, which that copy did not
have. Every DRC deck passed, in 8,518 s at six cores, and density was not
checked. The workload's power was 37.08 mW.

The AHB constants and unused inputs and the four crossing schemes are now in
``signoff/msdd_top.toml``, and a run of ``structure`` and ``crossings`` on
r10's layout passes with them.

The strict copy of the kit's antenna deck (``scripts/strict_antenna.py``) finds
one net on r10's GDS: an input of SRAM 7 at x = 2,124 um, with a cumulative
ratio of 227.6 after Metal3 and 244.2 after Metal4 (the rule is 200, and 220
may stand). The deck counts 60.5 up to Metal2 on that net, and the SRAM's LEF
gives its pin about 9 in the macro's own Metal2. This is the check's failing
case.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r11
     - Metal5 fit, no gate cloning after the clone stage, loop stages 3 and 4 of
       the reprocessor tightened by 1.5 ns in the flow
     - stopped in routing, to include the selector's strip
   * - r12
     - the selector in a strip of 188.64 um at the middle's east end
     - placed setup -0.186 ns; stage 1 worst +2.690 ns at the root stage; the
       reprocessor's ``go`` from ``fec_ready`` -0.760 ns; skew 0.704 ns
   * - r13
     - the strip at the middle's west end, the middle in two boxes
     - the global placer put the middle's cells into its second box alone;
       legalization moved cells by 483,793 um in all, setup -7.400 ns; stopped
   * - r14
     - r12 with diodes at the SRAMs' inputs and the route stage's estimates
       scaled by corner
     - hold repair on global-route parasitics had not ended after 50 minutes;
       stopped
   * - r15
     - r14 with hold repaired on placement estimates
     - global route, setup -4.407 ns before repair and -1.668 ns after it
       (``u_reproc/go`` from ``fec_ready``, 21 endpoints), 130 hold cells;
       then a crash in legalization inside the incremental route's callback
   * - r16
     - r15 with a full global route after the hold repair
     - 156 gcells over capacity after that route; the antenna repair's
       incremental routes repeated the overflow iterations for 30 minutes;
       stopped
   * - r17
     - r16 without the antenna repair before detailed routing at the top
     - see below

A stage that repairs the routed database on its extraction was tried on r10.
Its detailed route stopped with ``DRT-1010`` (non-orthogonal wire) on nets whose
wires end on a pin with an extension, and with those 2,131 nets routed again it
reported 181,160 violations at 60% of its first pass. It was dropped.

r17
---

The placement and the tree are those of r12, since the later changes touch
only the diodes and the route stage. The selector's strip cleared its own
paths: at the root stage its worst stage-1 slack was +2.690 ns at placement
parasitics, against -0.275 ns at placement in r10. The route stage, on
estimates scaled by corner, began its setup repair at -4.407 ns and ended it
at -1.668 ns with 21 endpoints failing, all on ``u_reproc/go`` and its
neighbours, which take ``fec_ready`` from the east edge. The strip pushed the
reprocessor's control about 190 um further west. Hold needed 130 cells. The
global route after the hold repair left 156 gcells over capacity, east of the
first cluster's SRAMs, where the western tiles' metric wires run to the
strip. Detailed routing then ended clean, and the diode round after it
stopped the stage::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 89 net violations.
   [ERROR DRT-0352] Input route guides are congested.

So the flow at this commit writes no routed top. What is open:

- the congestion at the first cluster, which the selector's strip brought and
  which stops the diode rounds;
- the ``go`` path from ``fec_ready``, which the strip made longer;
- the tree's skew of 0.704 ns at placement parasitics, over the 0.7 ns limit,
  and its earliest sinks at 3.816 ns, under the 3.9 ns window;
- a whole sign-off run of a routed top. The decks alone take more than two
  hours at the top, so that run needs a session of its own.

Not checked. The loop balance and cloned loads with the flow's new settings,
the strict antenna deck with the SRAM diodes, flat timing and insertion delay
over both levels: each needs a routed top.
