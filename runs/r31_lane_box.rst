=====================================================================
r31: room for the reprocessor's lane after the clock tree
=====================================================================

r30, the clean rebuild at ``4ecfff9``, passed sign-off at both levels and
every own check but the loop balance: the reprocessor's lane read 1.960 /
1.162 / 2.300 / 0.458 ns at slow on sign-off's extraction, a spread of
1.841 ns against 1.0 ns. The runs r31a and r31b started from r30's build
folder (a copy, so that synthesis, the tile and its views were r30's) at
the floorplan; r31 is the clean rebuild of the commit that came out of
them. Every stage ran at the thread count that ``flow/level.mk`` and the
levels' ``config.mk`` pin (4, the route and ECO stages 8).

The cause on r30
----------------

The loop check (``scripts/check_loop_balance.py``) on r30's databases,
at slow on placement estimates, stage slacks in ns:

.. list-table::
   :header-rows: 1

   * - database
     - stage 1
     - stage 2
     - stage 3
     - stage 4
     - spread
   * - ``3_place.odb``
     - 2.138
     - 2.672
     - 2.186
     - 2.082
     - 0.590
   * - ``4_cts.odb``
     - 2.119
     - 2.291
     - 1.974
     - 0.909
     - 1.382
   * - ``4_2_diodes.odb``
     - 2.119
     - 2.289
     - 1.977
     - 1.805
     - 0.484
   * - ``5_route.odb``
     - 1.561
     - 1.379
     - 2.594
     - 1.876
     - 1.214
   * - ``final.odb``, sign-off's extraction
     - 1.960
     - 1.162
     - 2.300
     - 0.458
     - 1.841

Stage 4 lost 1.2 ns in the clock tree stage, on the same estimates. Its
worst path from ``loop_s3_ref_r[2]`` to ``loop_s4_ref_r[11]`` went from
4.594 ns to 6.447 ns of arrival; after the tree it ran through three
``sg13g2_xor2_1`` and an ``sg13g2_a21oi_1`` in series that drove 23 to
32 fF each and took 0.45 to 0.51 ns each (own probe, ``report_checks`` on
both databases).
The lane's cells had moved. Between ``3_place.odb`` and ``4_cts.odb``
2,604 of the lane's 9,689 cells moved more than 1 um, 437 more than 30 um
and one 144 um, mostly along their rows (own probe on the cells'
locations). The lane's box is the second cluster's street, x 1,480.64 to
2,374.24 um and y 817.48 to 1,065.86 um of the core; it held 155,246 um2
of cells in 221,952 um2 at the floorplan (70%), 163,969 um2 after
placement (74%) and 184,920 um2 after the tree (83%, of which 12,474 um2
clock buffers), with 54 of its 25 um squares at 100% or more, cells
counted by their centres (own probe on the cells' areas). The tree and its repair had no room there, and
legalization made it by pushing the lane's cells aside. The route then
read the street's wires 20 to 40% over their estimates (r30), and the
ECO's rounds could not bring stage 4 back.

The change
----------

``8a92362``: in the street the lane's box keeps the street's height and
takes the length that ``LANE_DENSITY`` gives it, never less than the
cluster's; past the cluster it reaches into the decoder end, whose box
then starts at the lane's end. The rows above and below that reach are in
no box, and take the tree's and the repairs' cells beside the lane. At
0.61 the lane's box and the decoder end's have the same density.

Runs from r30's synthesis
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - ``LANE_DENSITY``
     - boxes at the floorplan
     - loop stages after placement, after the tree, after the root stage (ns, placement estimates)
     - lane cells moved by the tree stage
     - route stage
   * - r31a
     - 0.61
     - lane x 1,480.64 to 2,505.44 um, 61.0%; decoder end 59.8%
     - 1.946 / 2.823 / 1.815 / 1.856 (1.008); 1.925 / 2.765 / 1.882 /
       2.090 (0.883); 1.926 / 2.765 / 1.985 / 2.090 (0.839)
     - 1,656 over 1 um, 55 over 30 um, at most 92 um; the box 65% after
       placement, 74% after the tree
     - no overflow; setup -3.486 ns before repair and -0.657 ns after
       (r30: -3.650 and -0.711 ns), hold +0.037 ns, with the flow's extra
       1.75 ns on stages 3 and 4; detailed route 0 violations (1,283 s)
   * - r31b
     - 0.65
     - lane x 1,480.64 to 2,442.56 um, 65.0%; decoder end 49.7%
     - 2.660 / 2.440 / 2.395 / 2.002 (0.658); 2.545 / 2.522 / 1.908 /
       1.959 (0.637); 2.538 / 2.522 / 2.076 / 1.959 (0.579)
     - 1,969 over 1 um, 166 over 30 um, at most 102 um
     - stopped (GRT-0116): 423 gcells over at the first global route
       (Metal3 181, Metal5 163), nearly all at x 400 to 1,300 um and y 600
       to 900 um, the first cluster's street and the middle, on the nets
       of the reprocessor's queue and slots and of the feeder

r31b's overflow lies far from the change, in the first cluster's street,
which the lane's box does not touch; the global placer placed the whole
top anew, and that street is the top's other full region. It was not
followed further: r31a's global route was clean and its loop better
spread after the tree.

r31a's ECO stage (1,771 s), on its own extraction at slow; a round's setup
WNS counts the loop targets that the stage sets:

- round 1: setup -0.906 ns, hold -0.157 ns, 168 electrical misses; loop
  2.013 / 2.969 / 2.820 / 2.478 ns;
- round 2: setup -0.684 ns, hold -0.032 ns, 2 electrical misses; loop
  2.454 / 2.982 / 2.795 / 2.484 ns;
- round 3: setup +0.154 ns, hold +0.007 ns, 1 electrical miss;
- at the end: setup +0.142 ns, hold +0.007 ns, no electrical miss, no
  register clock pin over 0.14 ns at typical; loop 2.446 / 2.929 /
  2.781 / 2.481 ns (spread 0.483 ns, without the stage's uncertainty);
  ``core_clk`` at slow: registers 4.064 to 4.523 ns, SRAMs 3.928 to
  4.201 ns, tiles 3.933 to 4.291 ns.

r31: the clean rebuild
----------------------

r31 ran ``make signoff RECORD=--record`` at ``295b228`` (the flow of
``8a92362``, with ``signoff/pending`` emptied) from an empty build folder,
in its own checkout, beside r31a's sign-off (133 minutes in all: the
stages up to both levels' views 76, of which the tile's route 626 s and
the top's route 1,335 s and ECO 1,919 s; the tile's sign-off 9, the top's
34 and the own checks 13). Its tile ``final.odb`` is r30's
(``9b5bb643``), and its top's ``3_place.odb`` (``36764d61``),
``4_cts.odb`` (``6e5bd2c1``), ``5_route.odb`` (``6d008a04``),
``5_1_eco.odb`` (``ce02958a``) and ``final.odb`` (``6fb8829d``) are
r31a's byte for byte.

- ``SIGNOFF PASS msdd_tile: 28 passed`` and ``SIGNOFF PASS msdd_top: 30
  passed``.
- Top, sign-off: setup +0.142 / +1.730 / +2.387 ns and hold +0.046 /
  +0.040 / +0.003 ns at slow / typical / fast in ``func``; ``shift``
  setup +19.108 ns, hold +0.003 ns; clock slew at most 130.9 ps; port skew
  0.206 ns; 41,619 cells, 832,398 um2, wire 3,482,922 um; 208.48 mW; IR
  drop 0.163% (``VDD``) and 0.198% (``VSS``); DRC 0, LVS clean.
- The worst hold item at fast is a removal check from
  ``u_core_reset/stage[1]`` into
  ``u_control/u_cfg_seq/active_enable[10]$_DFF_PN0__clone3`` (+0.003 ns);
  the ECO stage read +0.007 ns on its own extraction.
- ``make own-checks``: OWN CHECKS PASS. Loop balance 2.319 / 2.795 /
  2.623 / 2.330 ns in the reprocessor (spread 0.477 ns), 0.935 and
  0.692 ns in the tile's lanes; insertion delay 3.928 to 4.523 ns at slow,
  skew 0.595 ns (the top's registers from 4.064 ns, the tiles' from
  3.940 ns); flat timing ``func`` setup +0.142 ns, hold +0.004 ns, ``shift``
  hold +0.003 ns; cloned loads at most 16; scan shift through all 16
  chains (1,998 flops in each of the top's three ``core_clk`` chains);
  strict antenna 8 items, none over.
- Against r30 the top has 2.1% more cell area (832,398 against
  815,145 um2) and 4.2% more wire (3,482,922 against 3,342,910 um), the
  lane being longer; setup gained 0.084 ns and hold at fast lost 0.031 ns.
- Release bars, on r31's build folder with ``--out
  build/signoff_release/LEVEL``: ``SIGNOFF PASS msdd_tile: 29 passed`` and
  ``SIGNOFF PASS msdd_top: 31 passed``, against the figures that r31's
  ``--record`` wrote to ``runs/signoff.csv``. The top's release run notes
  that it did not run the kit's extra DRC rules, which it leaves out for a
  release of over 10,000 cells; r31's recorded run ran them (``drc``, 3 of
  3 items passed).
