==========================================================
r25: electrical repair at the route stage, and a light ECO
==========================================================

r22 signed off with three open checks. Its electrical misses had two causes
that the route stage's repairs could not see: ``test_mode``, under case
analysis in the flow's constraints, drove six tiles and the reset
synchronizer straight from its pin, and the tie cells of the SRAMs' bit mask
inputs lay up to 196 um from their pins. The other misses were nets whose
wires the last setup repair and the diodes had moved after the last
electrical repair. Setup and hold missed on paths that the global-route
estimates had passed.

Runs
----

All start from r22's ``4_2_diodes.odb``, which the floorplan to diodes stages
rebuild bit for bit from a clean checkout (the placed database and every
report up to the tree were compared).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
   * - r25a
     - ``b79564d`` with ``ROUTE_HOLD_MARGIN = 0.16``
     - hold margin on placement estimates raised from 0.1 to 0.16 ns
     - 3,395 endpoints under the margin (59 at 0.1 ns), 3,061 hold cells,
       and the global route after them overflowed (``GRT-0116``); stopped
   * - r25b
     - ``b79564d``
     - a buffer at ``test_mode``'s pin (``insert_buffer``), and a last slew
       and capacitance repair with 20% margins after the diodes
     - global route: 14 electrical misses, ``test_mode``'s loads at up to
       4.89 ns and SRAM 6's ``A_BIST_BM[25]`` at 1.12 ns; stopped in
       detailed routing
   * - r25
     - ``b313afc``
     - ties moved beside their SRAM and tile pins; ``test_mode``'s case
       analysis lifted for each electrical repair; the last repair kept
     - routed; see below
   * - r25 ECO
     - ``b313afc`` with ``ECO_ROUNDS = 1``, ``ECO_REPAIRS = electrical
       sizing hold``, ``ECO_LOCK_PLACEMENT = 1``
     - one ECO round on r25's routed database
     - see below

Constant nets
-------------

``repair_design`` leaves a net alone when its driver is constant. A probe on
r22's routed database with placement estimates showed it: ``repair_design``
inserted three buffers, all for fanout, and the eight ``test_mode`` slews
(2.54 to 3.26 ns against 2.51 ns) stayed. With ``test_mode``'s case analysis
lifted, one buffer cleared all eight. r25b's buffer at the pin therefore
changed nothing: the repair still saw a constant net behind it.

The ties are the same case. Synthesis gives each constant input of an SRAM
or a tile a tie cell of its own. Of the 906 tie-to-macro pins in r22, the
farthest SRAM ties lay 196.6 um from their pins (SRAM 7's bit mask) and the
``tile_id`` ties of the eastern tiles 1,519 um from theirs.

The route stage now moves each tie whose loads all lie on one macro to
``MACRO_TIE_GAP`` (12 um) outside the macro's edge nearest its pin, after
the first electrical repair, and legalizes. On r22's database that moved 888
ties, with a largest displacement of 106.9 um and none of the 2,270 clock
buffers moved (clock gates were not counted).

r25
---

The route stage took 5,230 s (r22: 3,584 s), with three diode rounds after
detailed routing, and ended with 0 violations and 0 antenna nets. Its global
route after repair read 0 electrical misses, but setup -0.589 ns (the lane's
stage 3 to stage 4, with the flow's extra 1.75 ns) and hold -0.771 ns at
fast, against -0.189 ns and -0.150 ns in r22.

To see which change moved the estimates, the route stage was run up to
detailed routing with one change left out at a time (4 threads, r22's
``4_2_diodes.odb``):

.. list-table::
   :header-rows: 1

   * - global route after repair
     - setup WNS, TNS
     - hold WNS at fast
     - electrical misses
   * - r22 (none of the three)
     - -0.189, -0.457 ns
     - -0.150 ns
     - 17
   * - r25 (all three)
     - -0.589, -2.163 ns
     - -0.771 ns
     - 0
   * - without the tie move
     - -0.323, -0.898 ns
     - -0.327 ns
     - 4
   * - without the case lift
     - -0.814, -20.398 ns
     - -0.446 ns
     - 8
   * - without the last repair
     - -0.589, -2.163 ns
     - -0.771 ns
     - 5

Each change moves the repair's choices, and the estimates move by a few
tenths of a nanosecond either way. Only the last repair leaves setup and
hold where they were, and it alone clears the electrical misses that are
left at the global route.

On the routed database's own extraction (the ECO stage with no rounds),
r25 read:

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r25
   * - setup at slow, worst and total
     - -0.264, -1.087 ns
     - -0.579, -5.964 ns (``slot_line[4]`` to ``g_slot[3].half[14]``)
   * - hold at fast, worst and total
     - -0.041, -0.057 ns
     - -0.137, -2.208 ns (the selector's capture registers' scan inputs)
   * - electrical misses
     - 30
     - 8
   * - route stage
     - 3,584 s
     - 5,230 s

The worst setup path is r22's, with one buffer on the long read-word net at
1-drive where r22 had a 2-drive one. Six of the eight electrical misses are
fanout: the diodes that the route stage's antenna rounds put on the bank
write-data nets count as loads, and one ``wire`` buffer drives 12 gates and 6
diodes. The other two are slews of 2.55 ns against 2.51 ns.

ECO
---

``ECO_REPAIRS`` chooses what a round repairs: ``electrical``, ``setup``
(sizing and buffering), ``sizing`` (setup by sizing and pin swaps only) and
``hold``. With ``ECO_LOCK_PLACEMENT`` every cell that kept its master is
locked while the round legalizes, so that only new and resized cells move
and the wires of their neighbours stay.

The round on r25's routed database read the extraction's misses, then:

- ``repair_design`` with 5% margins inserted 18 buffers in 16 nets (8 slew,
  6 fanout and 2 capacitance misses);
- sizing and pin swaps for setup resized 23 cells and swapped the pins of
  20, and estimated the worst setup at +0.047 ns;
- hold repair inserted 58 buffers;
- legalization moved 97 cells, one of them by 113.2 um;
- 211 nets were routed again, with 0 violations after four iterations, and
  one diode round (15 diodes) and its detailed route left 0 violations and 0
  antenna nets.

The stage took 1,696 s. On its own extraction afterwards:

.. list-table::
   :header-rows: 1

   * - figure, the flow's constraints
     - before the round
     - after the round
   * - setup at slow, worst and total
     - -0.579, -5.964 ns
     - -0.658, -2.380 ns
   * - hold at fast, worst and total
     - -0.137, -2.208 ns
     - +0.030, 0 ns
   * - electrical misses
     - 8
     - 3 (fanout 12, 9 and 9 on three of the round's buffers)

The flow's constraints add 1.75 ns of uncertainty to the lane's stages 3
and 4, and every path of the new worst list is such a path (stage 3 to stage
4, from ``loop_s3_ref_r[0]``); the read-word paths left the list. The three
fanout misses are again diodes: the round's own diode repair put them on
nets of the buffers that its electrical repair had just inserted.

A first try of the same round with 4 threads and without the electrical
repair inserted 6 hold buffers where this one inserted 58, and routed 177
nets with 0 violations; it was stopped in its diode round when the stage
itself was run.

Sign-off of r25
---------------

``make views`` and then ``signoff run signoff/msdd_top.toml --record -j 10``
judged r25's layout (the route stage of ``b313afc`` and the ECO round of
``376c7f5``) from this commit's checkout. A first start with the old pending
list found ``electrical`` and ``clocks`` passing under their pending rows and
was stopped; the rows were removed and the whole run started again. It
ended:

``SIGNOFF OPEN msdd_top (not signed off): 29 passed; open: slack; not
applicable: frozen, rebuilt, faults, record``. The record check wrote 14
figures to ``runs/signoff.csv`` in place of r22's. ``drc`` was the last check
to end, at 3,752 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast
     - -0.085 / +1.945 / +2.591 ns
   * - hold slack, ``func``, slow / typical / fast
     - +0.191 / +0.128 / +0.030 ns
   * - setup and hold slack, ``shift``, worst
     - +18.51 / +0.030 ns
   * - failing endpoints
     - setup at slow: 4 of 13,654, 0.195 ns in all
       (``u_reproc/u_lane/loop_s4_side[3]`` to
       ``g_metric[1].slot_metric[19]``, the lane's metric registers)
   * - clocks
     - pass: clock slew at most 133.5 ps at typical; mean ``core_clk``
       arrival 4.295 ns at slow; port skew 0.321 ns
   * - electrical
     - pass: worst capacitance 297 fF at slow on one of the ECO round's
       buffers; worst slew SRAM 6's ``A_MEN`` at 0.469 ns against 0.595 ns;
       fanout at most 4 (sign-off does not count the diodes that the flow's
       check counted)
   * - cells, cell area, wire length
     - 40,549, 806,818 um2, 3,343,178 um
   * - DRC markers, LVS, antenna
     - 0 (density not checked), clean, pass (the tile's inputs not checked)
   * - power of the workload, IR drop
     - 206.90 mW, of which 170.03 mW in macros; 0.191% (2.29 mV on VSS)

Own checks on r25
-----------------

``scripts/own_checks.py`` on r25, in two parts: the checks that read only the
layout while sign-off ran, and the insertion delay, flat timing and scan
shift on the sign-off run's netlists and SPEFs after it.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - cloned loads
     - pass: at most 16 at the top, the scan loads counted
   * - loop balance
     - miss: the reprocessor's stages +1.778 / +1.279 / +2.536 / +1.303 ns,
       spread 1.257 ns (r22: 0.895 ns); the tile unchanged
   * - insertion delay and skew over both levels
     - miss: 3.821 to 4.737 ns at slow, skew 0.915 ns, over the limits of
       4.6 ns and 0.7 ns (r22: 3.799 to 4.472 ns, 0.673 ns). The latest sinks
       are the selector's fifth capture registers: the clock input net of
       their gate, from ``delaybuf_35_core_clk``, carries 331 fF, and the gate
       takes 0.353 ns at fast against about 0.105 ns on the others. The
       earliest is ``g_bank[1]``'s write register at 3.821 ns. 36 clock
       buffers stand up to 22 um from where r22's route stage left them; the
       cause of the long gate input was not found.
   * - flat timing
     - miss: setup -0.085 ns, TNS -0.256 ns over 7 endpoints at slow in
       ``func``: sign-off's lane miss, and the reset's recovery into the
       metric registers of two tiles at -0.023 ns (r22: +0.124 ns), which the
       tile's timing view does not show; hold met in both modes
   * - scan shift
     - pass: all 16 chains
   * - four-state
     - pass
   * - supply feed points
     - pass
   * - strict antenna deck
     - pass: no item over 200; 1,382 s

Against r22, sign-off closed hold, the electrical limits and the clock slew
and brought setup from -0.264 to -0.085 ns, while loop balance, the
insertion delay and the flat reset path into the tiles got worse. The ECO
round timed with the flow's constraints, whose extra 1.75 ns on the lane's
stages 3 and 4 it could not meet, and it did not see the reset paths inside
the tiles. Not checked on r25: the tile's own sign-off, which was not run
again since its layout and configuration are r09's and unchanged.
