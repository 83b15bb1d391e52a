====
Runs
====

One row per run that decided something. Timing is setup at the slow corner in
``func`` with 5% derates and uncertainty; hold before the clock tree is with ideal
clocks. Area is standard-cell area. A dash is a figure that the run did not
reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - ``d83ac16``
     - tile, top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 241,494 (tile, 2 lanes); 495,280 (top)
     - `r01 <r01_first_synthesis.rst>`_
   * - r02
     - ``bdac6b6``
     - tile
     - detailed placement
     - +0.183
     - 0
     - +0.290
     - -
     - -
     - 273,998
     - `r02 <r02_tile_placement.rst>`_
   * - r03
     - ``bdac6b6``
     - top
     - detailed placement
     - +0.129
     - 0
     - -0.555
     - not routed; placer at 0.157
     - -
     - 647,875
     - `r03 <r03_top_placement.rst>`_
   * - r04
     - ``31a24ed``
     - tile, top
     - function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - `r04 <r04_mutants.rst>`_
   * - r05
     - ``33c6af9``
     - top
     - global route
     - -0.504 (-0.436 placed)
     - -0.988
     - -0.555
     - 0
     - -
     - 649,432
     - `r05 <r05_top_regions.rst>`_
   * - r06
     - ``db88414``
     - tile, top
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 246,924 (tile at synthesis)
     - `r06 <r06_loop_balance.rst>`_
   * - r07
     - ``cc7adfd``
     - top
     - global route
     - -0.345 (-0.093 placed)
     - -5.113 (-0.335 placed)
     - -0.564
     - 0
     - -
     - 654,842
     - `r07 <r07_ch_ready_path.rst>`_
   * - r08
     - ``b7a4eb1``
     - tile
     - GDS, whole sign-off run
     - +0.036
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 299,681
     - `r08 <r08_tile_signoff.rst>`_
   * - r09
     - ``3a599ae``
     - tile
     - whole sign-off run with ``--record``: PASS
     - +0.091
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 299,706
     - `r09 <r09_tile_record.rst>`_
   * - r10
     - ``44c2f9d``
     - top
     - GDS by the flow, no sign-off run
     - -1.682 (flow's extraction)
     - -26.964
     - +0.044 (fast)
     - 0 with a 268 um street (1,719 at 100 um)
     - 0 (router)
     - 802,114
     - `r10 <r10_top_clock_tree.rst>`_
   * - r11 to r17
     - ``25b4a3a``
     - top
     - route stage stopped (r17: detailed route 0 violations, then DRT-0352 in the diode round)
     - -1.668 (global-route estimates, r17)
     - -3.8 (endpoints)
     - +0.100 (fast, after repair)
     - 156 after repair (r17)
     - -
     - -
     - `r11 <r11_top_selector.rst>`_
   * - r18 to r21
     - ``59963c5`` (r19)
     - top
     - r19: GDS by the flow, whole sign-off run with ``--record``: setup,
       hold, capacitance and clock slew missed; DRC and LVS clean
     - -0.871 (sign-off)
     - -1.917
     - -0.049 (fast)
     - 68 at the first global route, 84 after repair; detailed route 0
     - 0
     - 820,735
     - `r18 <r18_top_first_signoff.rst>`_
   * - r22 to r24
     - ``25a0ea7`` (r22)
     - top
     - r22: the lane in the second cluster's street, GDS by the flow, whole
       sign-off run with ``--record``: setup, hold, electrical and clock slew
       missed; DRC and LVS clean; r23 (antenna views) and r24 (trunk tree)
       stopped
     - -0.264 (sign-off)
     - -1.087
     - -0.041 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 803,806
     - `r22 <r22_top_lane_street.rst>`_
   * - r25
     - ``376c7f5`` (route stage of ``b313afc``)
     - top
     - r25: ties beside their macro pins, electrical repair with
       ``test_mode``'s case analysis lifted, a last repair before detailed
       routing, one ECO round with locked placement; GDS by the flow, whole
       sign-off run with ``--record``: setup missed; hold, electrical and
       clocks met; DRC and LVS clean; r25a and r25b stopped
     - -0.085 (sign-off)
     - -0.195
     - +0.030 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 806,818
     - `r25 <r25_route_repairs.rst>`_
   * - r26
     - ``3e1e8cc`` (sign-off at ``4795dc1``)
     - tile, top
     - release run from a clean clone: the tile again r09's layout, SIGNOFF
       PASS; the top routed as r25, an ECO stage of two rounds with loop
       balance targets; whole sign-off runs of both levels with
       ``--record``; own checks miss loop balance, insertion delay and the
       flat reset path into two tiles
     - +0.001 (sign-off)
     - 0
     - +0.011 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 807,049
     - `r26 <r26_release.rst>`_
   * - r27a
     - ``3927e5b`` (stages up to the route at ``2b3c255``)
     - tile, top
     - rebuild on a new machine from an empty build folder: the tile as
       before, SIGNOFF PASS; the top's route differs from r25's and the old
       ECO stage stops on it (GRT-0703); ECO repairs outside an incremental
       global route, sign-off views from the scaled extraction, two rounds;
       whole sign-off: SIGNOFF PASS; own checks miss flat timing (the reset
       into two tiles, -0.147 ns) and the insertion delay's window
     - +0.036 (sign-off)
     - 0
     - +0.044 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 806,018
     - `r27 <r27_rebuild.rst>`_
   * - r27b
     - ``3b87208`` (ECO stage of ``3927e5b``)
     - top
     - sign-off views written for a 0.5 ns input slew, with that limit on
       their inputs; two ECO rounds; sign-off fails ``electrical`` (two
       tiles' ``test_mode`` and ``cfg_data`` slews, one input buffer's
       capacitance); flat timing passes
     - +0.088 (sign-off)
     - 0
     - +0.045 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 809,478
     - `r27 <r27_rebuild.rst>`_
   * - r27c
     - ``b409535``
     - top
     - ECO with ``test_mode``'s case analysis lifted, capacitance misses
       sized, three rounds: 5 slew misses at tile inputs left; stopped
       during sign-off
     - +0.084 (ECO)
     - 0
     - +0.045 (ECO)
     - 0 at the first global route; detailed route 0
     - 0
     - -
     - `r27 <r27_rebuild.rst>`_
   * - r27
     - ``25a7a07``
     - tile, top
     - release run: ECO with a slew margin of 25%; whole sign-off runs
       with ``--record``: tile and top SIGNOFF PASS; own checks: the insertion delay's
       window missed, the rest pass
     - +0.113 (sign-off)
     - 0
     - +0.041 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 812,367
     - `r27 <r27_rebuild.rst>`_
   * - r28a
     - ``76732b3``
     - top
     - ECO stage on r27's routed top with the root delay set on routed
       parasitics: two swaps, then stopped (EST-0104, stale parasitics)
     - -
     - -
     - -
     - -
     - -
     - -
     - `r28 <r28_release.rst>`_
   * - r28b
     - ``5f8c3e0``
     - top
     - ECO stage on r27's routed top: registers moved into the window; one
       input buffer left at 0.31 pF against 0.30 pF; stopped during sign-off
     - +0.083 (ECO)
     - 0
     - +0.042 (ECO)
     - -
     - 0
     - -
     - `r28 <r28_release.rst>`_
   * - r28c
     - ``8675f41`` (ECO stage of ``5f8c3e0``)
     - tile, top
     - from an empty build folder, with antenna areas on the tile's LEF
       pins: r25's route; ``core_clk`` 3.827 to 4.732 ns at the first ECO
       round; stopped
     - -0.589 (global route)
     - -2.163
     - -0.772 (global route)
     - -
     - -
     - -
     - `r28 <r28_release.rst>`_
   * - r28d
     - ``d5dd023``
     - tile, top
     - release run on r27's routed top: ECO with the root delay on routed
       parasitics and the final sizing; whole sign-off runs with
       ``--record``: tile and top SIGNOFF PASS; every own check passes
     - +0.083 (sign-off)
     - 0
     - +0.042 (fast)
     - 0 at the first global route; detailed route 0
     - 0
     - 812,256
     - `r28 <r28_release.rst>`_
   * - r28e
     - ``d5dd023``
     - tile, top
     - from an empty build folder: r25's route; sign-off tile PASS, top
       FAIL (``antenna``, one net); own checks miss the insertion delay
       (3.814 to 4.738 ns), loop balance (1.394 ns) and strict antenna
     - +0.036 (sign-off)
     - 0
     - +0.025 (fast)
     - -
     - 0
     - 813,610
     - `r28 <r28_release.rst>`_
   * - r29a
     - ``574f2a3``
     - top
     - root stage onward on r27's placement: trunk repeaters, branch
       balance; ECO stopped in its third round (capacitance at an SRAM
       output)
     - -0.195 (ECO round 3, extracted)
     - -
     - -
     - 0 at global route
     - -
     - -
     - `r29 <r29_routed_tree.rst>`_
   * - r29b
     - ``c9d634b``
     - tile, top
     - from an empty build folder, no mirroring at the top; ECO first
       round: ``core_clk`` skew 0.845 ns on the routed tree; stopped
     - -2.647 (ECO round 1, extracted)
     - -
     - -
     - 0 at global route
     - 0
     - -
     - `r29 <r29_routed_tree.rst>`_
   * - r29c
     - ``e785426``
     - top
     - r29b's build, ECO with the branch balance on the routed tree:
       skew 0.553 ns, setup missed in the lane; stopped on ``STA-1652``
     - -3.507 (ECO, extracted)
     - -167.719
     - +0.016 (fast)
     - 0 at global route
     - 0
     - -
     - `r29 <r29_routed_tree.rst>`_
   * - r29d
     - ``cc544ad``
     - top
     - r29b's build, root stage onward without the root stage's balance;
       ECO balances the routed tree; sign-off tile PASS, top FAIL
       (``slack``, ``clocks``); own checks miss loop balance (1.630 ns)
       and flat timing; insertion delay passes (3.879 to 4.517 ns)
     - -0.084 (sign-off)
     - -0.473
     - +0.031 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 814,010
     - `r29 <r29_routed_tree.rst>`_
   * - r29
     - ``cc544ad``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder
       (8,090 s): placement, root, route, ECO and final databases equal
       r29d's byte for byte; sign-off tile PASS, top FAIL (``slack``
       -0.084 ns, ``clocks`` 162.34 ps), as r29d's
     - as r29d
     - as r29d
     - as r29d
     - as r29d
     - as r29d
     - 814,010
     - `r29 <r29_routed_tree.rst>`_
   * - r29e
     - ``477b836``
     - top
     - r29d's route, ECO with four rounds; taken back (``b8f058f``)
     - -0.149 (ECO, extracted)
     - -1.109
     - +0.028 (fast)
     - -
     - 0
     - -
     - `r29 <r29_routed_tree.rst>`_
   * - r30k
     - ``91589e3``, margin 0.05 ns
     - top
     - r29's route; ECO with the route stage's corner estimates (3 rounds)
     - -0.624 (ECO, extracted)
     - -
     - +0.030 (fast)
     - -
     - 0
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30l
     - ``91589e3``
     - top
     - r29's route; ECO, margin 0.2 ns; stopped in round 3 (round starts -0.446, -0.759 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30n
     - ``91589e3`` + rebuffer deletion (not committed)
     - top
     - r29's route; ECO crashed in round 1 (signal 11 in repair_design)
     - -
     - -
     - -
     - -
     - -
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30o
     - ``91589e3`` + rebuffer deletion, margin 0.05 ns (not committed)
     - top
     - r29's route; ECO lost with its machine in round 2 (start -0.695 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30p
     - ``49c1368``
     - top
     - rebuilt route (MD5 equal to r29's); ECO with 1.15 times the corner capacitance, every round buffering
     - -1.498 (ECO, extracted)
     - -3.303
     - +0.035 (ECO)
     - -
     - 0
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30q
     - ``4ecfff9``
     - top
     - r30p's route; ECO, only round 1 buffers; loop spread 1.858 ns
     - +0.058 (ECO, extracted)
     - 0
     - +0.034 (ECO)
     - -
     - 0
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30r
     - ``4ecfff9``, ``ECO_BUFFER_ROUNDS = 0``
     - top
     - r30p's route; ECO, no round buffers; loop spread 1.645 ns
     - +0.059 (ECO, extracted)
     - 0
     - +0.031 (ECO)
     - -
     - 0
     - -
     - `r30 <r30_eco_estimates.rst>`_
   * - r30
     - ``4ecfff9`` (top's sign-off again at ``cd3e3b3``)
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder (107
       minutes): route equal to r29's, ECO and final databases equal to
       r30q's; tile PASS; top PASS once the stale pending rows went; loop
       balance miss (1.841 ns)
     - +0.058
     - 0
     - +0.034 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 815,145
     - `r30 <r30_eco_estimates.rst>`_
   * - r31a
     - ``8a92362`` (from r30's synthesis and tile)
     - top
     - ECO stage: lane box to ``LANE_DENSITY`` 0.61; the tree moves 55
       lane cells over 30 um (r30: 437); loop spread 0.883 ns after the
       tree, 0.483 ns at the ECO's end; sign-off's slow extraction 0.477 ns
     - +0.142 (ECO, extracted)
     - 0
     - +0.007 (ECO)
     - 0 at global route; detailed route 0
     - 0
     - -
     - `r31 <r31_lane_box.rst>`_
   * - r31b
     - ``8a92362`` with ``LANE_DENSITY = 0.65``
     - top
     - route stage, stopped at its first global route
     - -
     - -
     - -
     - 423 (the first cluster's street)
     - -
     - -
     - `r31 <r31_lane_box.rst>`_
   * - r31
     - ``295b228``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder (133
       minutes): every database of the top from placement on equal to
       r31a's; both levels SIGNOFF PASS; OWN CHECKS PASS; loop spread
       0.477 ns; release bars pass (tile 29, top 31 passed)
     - +0.142
     - 0
     - +0.003 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 832,398
     - `r31 <r31_lane_box.rst>`_
   * - r32a
     - ``e0f7b09`` (from r31's synthesis and tile layout)
     - tile, top
     - sign-off: antenna areas in both abstracts; the route's first
       antenna repair judged one net into the tiles (``cfg_data[7]``, a
       diode); SIGNOFF FAIL at the top, hold at fast -0.001 ns
       (``loop_s4_term[10]/SCD``)
     - +0.151
     - 0
     - -0.001 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 832,790
     - `r32 <r32_antenna_views_hold.rst>`_
   * - r32b
     - ``e0f7b09`` without ``u_reproc/u_lane_gate`` in ``EAST_MODULES``
     - top
     - route stage, stopped at its first global route; the tree's skew
       0.589 ns against r32a's 0.723 ns
     - -0.307 (tree stage)
     - -
     - -
     - 160 in 123 gcells (the mouth of the western channel between the
       southern tiles, and between SRAMs 2 and 3)
     - -
     - -
     - `r32 <r32_antenna_views_hold.rst>`_
   * - r32c
     - ``7285a23`` (from r32a's route)
     - tile, top
     - sign-off: the ECO's hold patches (33 delay cells) and derated view
       constraints; both levels SIGNOFF PASS; own checks but the strict
       antenna deck pass (one SRAM input at 221.0 against 220); view check
       pass (run by hand at ``ac8dd22``)
     - +0.140
     - 0
     - +0.037 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 833,332
     - `r32 <r32_antenna_views_hold.rst>`_
   * - r33
     - ``b521285``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder (137
       minutes): the databases of r32c byte for byte; both levels
       SIGNOFF PASS; own checks pass but the strict antenna deck (one
       SRAM input at 221.0 against 220, then listed in pending); view
       check pass; loop spread 0.447 ns
     - +0.140
     - 0
     - +0.037 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 833,332
     - `r32 <r32_antenna_views_hold.rst>`_
   * - r34a
     - ``bdc55de`` (from r33's build folder)
     - top
     - ECO: a diode at each SRAM clock input; the ECO's rounds ended
       early at the third, which skipped the hold check at fast alone
       (hold +0.027 ns on the stage's extraction); stopped after the ECO
     - +0.064
     - 0
     - +0.027 (fast, own extraction)
     - 0 at global route; detailed route 0
     - 0
     - -
     - `r34 <r34_sram_clock_diodes.rst>`_
   * - r34b
     - ``eb07aec`` (from r33's build folder)
     - tile, top
     - sign-off: diodes tagged with their SRAM pins and the ECO's hold
       check after any last round (35 delay cells); both levels SIGNOFF
       PASS; strict antenna deck 0 items; hold +0.028 ns at fast
     - +0.115
     - 0
     - +0.028 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 832,844
     - `r34 <r34_sram_clock_diodes.rst>`_
   * - r34
     - ``eb07aec``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder: the
       databases of r34b byte for byte; both levels SIGNOFF PASS; every
       own check passes, the strict antenna deck with 0 items; release
       bars pass; release 1.4
     - +0.115
     - 0
     - +0.028 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 832,844
     - `r34 <r34_sram_clock_diodes.rst>`_
   * - r34c
     - ``77ad678`` (from r34's route)
     - tile, top
     - sign-off after release 1.4: the ECO routes again only the changed
       pins' nets of a cell that kept its master and place (72 nets for
       35 delay cells, r34: 730); both levels SIGNOFF PASS; hold +0.040 ns
       at fast; own checks pass but for the pending listing; not a clean
       rebuild
     - +0.148
     - 0
     - +0.040 (fast)
     - 0 at global route; detailed route 0
     - 0
     - 831,917
     - `r34 <r34_sram_clock_diodes.rst>`_
   * - r36a
     - ``63bf11f``
     - tile, top
     - the top's route stage, first global route: stopped on overflow (the
       counter snapshot without reset); tile equal to r34's
     - +0.278 (root stage)
     - 0
     - +0.098 (root stage)
     - 24, at the spine channel under SRAM 3
     - -
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r36b
     - ``0c246b4`` (top from the floorplan)
     - top
     - the route stage, first global route: stopped on overflow (counters
       in the selector's strip; taken back)
     - +0.309 (root stage)
     - 0
     - +0.095 (root stage)
     - 2,721, over the first cluster
     - -
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r36c
     - ``9aa424f`` (branch ``route-allow``, from r36a's diodes stage)
     - top
     - the ECO stage's last detailed route; overflow left to the detailed
       router; not signed off
     - +0.061 (ECO round 3)
     - 0
     - +0.030 (ECO round 3); -0.012 at fast alone before 21 delay cells
     - 57 at global route, cleared; detailed route 0
     - 0
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r36d
     - ``fd97757`` (r36c's build folder, from its route)
     - tile, top
     - ECO and sign-off: tile SIGNOFF PASS; top FAIL electrical
       (``u_tile3/bc_start`` at 0.780 ns over a detoured net); registers
       from 3.745 ns, under the 3.9 ns window; stopped in the top's DRC
     - +0.183 (ECO's end)
     - 0
     - +0.030 (ECO's end)
     - 57 at global route, cleared; detailed route 0
     - 0
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r37
     - ``fd97757``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder:
       stopped by the machine's shutdown in the top's ECO stage; tile
       ``final.odb`` and top ``5_route.odb`` byte for byte as r34's and
       r36c's; nothing signed off or recorded
     - -
     - -
     - -
     - 57 at global route, cleared; detailed route 0
     - -
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r36e
     - ``8a9b808`` (a copy of r36d's build folder)
     - tile, top
     - the window stage (a buffer at ``u_tile3/bc_start``, the root chain
       0.26 ns longer): tile SIGNOFF PASS; the top's sign-off stopped by
       the machine's shutdown, every group that had ended passed
     - met (slack group passed; figure lost with the machine)
     - 0
     - met (slack group passed; figure lost with the machine)
     - 57 at global route, cleared; detailed route 0
     - 0
     - -
     - `r36 <r36_snapshot_crossing.rst>`_
   * - r38
     - ``72cfe81``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder: the
       databases of r36e byte for byte; both levels SIGNOFF PASS; every
       own check passes, the strict antenna deck with 38 items, none over;
       release bars: tile pass, top pass; release 1.5
     - +0.183
     - 0
     - +0.004 (fast, ``ahb_haddr[5]``)
     - 57 at global route, cleared; detailed route 0
     - 0
     - 830,585
     - `r38 <r38_release.rst>`_
   * - r39
     - ``99ac658``
     - tile, top
     - ``make signoff RECORD=--record`` from an empty build folder, with
       the shortest fabric reset documented: the databases of r38 byte for
       byte; both levels SIGNOFF PASS; every own check passes; release
       bars: tile pass, top pass; release 1.6
     - +0.183
     - 0
     - +0.004 (fast, ``ahb_haddr[5]``)
     - 57 at global route, cleared; detailed route 0
     - 0
     - 830,585
     - `r39 <r39_release.rst>`_
