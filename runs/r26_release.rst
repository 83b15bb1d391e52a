=====================================================================
r26: the release run, with loop balance targets in the ECO stage
=====================================================================

r26 is the release run: both levels built from an empty build folder in a
clean clone of the repository, each level signed off with ``--record``, and
the project's own checks after. Before it, probes on r25's routed database
(the same database that r26's route stage rebuilt bit for bit) looked for
the cause of r25's setup and loop balance misses in the ECO stage.

Why r25's ECO round left setup and the loop open
------------------------------------------------

r25's round repaired setup by sizing against the flow's constraints, whose
extra 1.75 ns of uncertainty on the lane's loop stages 3 and 4 it could not
meet. Two further causes were found by probes on r25's ``5_route.odb`` with
the round's own extraction (``5_1_eco_round1.spef``):

- The loop stages' worst slacks on sign-off's slow extraction are +1.475 /
  +0.887 / +2.304 / +0.912 ns (spread 1.417 ns). The project's loop balance
  check had read the nominal extraction (1.257 ns); it now reads sign-off's
  slow SPEF, as sign-off times the slow corner.
- The repairs estimate the wires of each net that they change, and with no
  estimate set they give it none (``EST-0027``). Sizing on the lane then
  reported stage 4 at +1.795 ns; the same cells on the extracted wires gave
  +1.546 ns. ``replace_cell`` alone keeps the extracted parasitics, and
  placement estimates read over by the extraction give the same slacks as
  the extraction until a net changes.
- Sizing up cells on one path loads the cells of its neighbours: the
  stage 3 to stage 4 path from ``loop_s3_ref_r[0]`` went from +1.327 to
  +1.060 ns (without uncertainty) after a round that sized other stage 4
  paths, through larger pin loads and the rerouted nets (0.048 to 0.073 pF
  on the launching register's output).

The ECO stage now sets loop balance targets: every loop stage is timed
without uncertainty on its clock pins, and each stage more than
``ECO_LOOP_SPREAD`` (0.8 ns) below the best one gets the difference as setup
uncertainty, so that it alone fails until repair lifts it. Each extraction
is read over placement estimates. Two rounds run.

Probes
------

All on r25's ``5_route.odb``, each an ECO stage run by a scratch script
with the stated settings. Loop stage slacks are at slow on the stage's own
extraction, without uncertainty (sign-off's are 0.25 ns lower); "setup" is
the flow's worst slack with the loop targets lifted.

.. list-table::
   :header-rows: 1

   * - probe
     - settings
     - loop stages after, spread
     - setup, hold after
   * - a
     - one round, sizing, targets, no estimates
     - 1.828 / 1.647 / 2.472 / 1.060, 1.412 ns
     - -0.049 ns (the metric registers), +0.029 ns
   * - b
     - one round, sizing and buffering, targets, no estimates
     - 1.841 / 1.648 / 2.473 / 1.264, 1.209 ns
     - -0.071 ns, +0.029 ns
   * - c
     - two rounds, sizing, targets, estimates
     - after round 1: setup -0.474 ns against the targets; the run stopped
       at its end, since its script was edited while it ran
     - hold +0.009 ns after round 1
   * - d
     - two rounds, sizing and buffering, targets, estimates
     - after round 1: setup -0.369 ns against the targets; stopped for e
     - hold +0.008 ns after round 1
   * - e
     - as d, the settings of commit ``3e1e8cc``, 7 threads
     - 1.836 / 1.680 / 2.479 / 1.369, 1.110 ns
     - +0.001 ns, +0.011 ns; 185 and 38 nets routed again, 0 violations

Views at the slow corner
------------------------

Each timing view of a level is written from the nominal extraction at every
corner. A probe wrote the tile's slow view from the extraction scaled by
1.12, as sign-off scales it: ``core_rst_n``'s setup constraint rose from
2.491 to 2.624 ns, and its hold constraint fell from 0.358 to 0.324 ns.
Commit ``d414d75`` wrote the views so. The release run's first start built
the top on those views, and its route stage stopped at the first global
route with 163 overflowing gcells (``GRT-0116``). ``b24c70f`` put the
nominal extraction back for this release; the optimistic slow view stays
open (see the integration notes, Known limitations).

The release run
---------------

A clean clone of commit ``e6ec61f`` started ``make signoff JOBS=10
RECORD=--record`` with an empty build folder. The clone was advanced while
the run went on, each time before any stage whose inputs the new commits
changed had started; every stage decides whether to run again by the hash
of its inputs' content, its settings and its command:

.. list-table::
   :header-rows: 1

   * - when
     - commit
     - what ran
   * - start
     - ``e6ec61f``
     - the tile from synthesis to detailed routing
   * - before the tile's views
     - ``d414d75``, ``8ca72cb``
     - the tile's views from the scaled extraction; the top from synthesis
       to the route stage, which stopped at its first global route on 163
       overflowing gcells
   * - restart
     - ``b24c70f``, ``2577d5a``
     - the tile's views again, byte for byte r25's; the tile's sign-off
       (``signoff run signoff/msdd_tile.toml -j 4 --record``) beside the
       top's floorplan to route stages. ``3_place.odb``, ``4_1_root.odb``,
       ``4_2_diodes.odb`` and ``5_route.odb`` equal r25's bit for bit
   * - after the top's route
     - ``3e1e8cc``
     - the ECO stage, finish, views (``make views``); the own checks that
       read only the layout
   * - before the top's sign-off
     - ``4795dc1``
     - the top's sign-off (``signoff run signoff/msdd_top.toml -j 10
       --record``), and the own checks on its netlist and SPEFs while its
       ``drc`` ran

A first sign-off run of the top at ``3e1e8cc`` found setup passing under the
pending row ``msdd_top:slack`` and was stopped after 20 minutes; the row was
removed (``4795dc1``) and the whole run started again. The own checks'
pending rows took r26's figures after the run. The tile of r26 equals r09's
layout (``final.odb``, ``final.v``, the LEF and all three timing views byte
for byte; the GDS and SPEF differ in their dates).
At the release commit ``0746d53``, ``make layout`` in the clone found all 39
stages of both levels up to date, so the layout is the one that commit
builds.

ECO stage
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - round
     - loop stages at its start, without uncertainty
     - repairs
     - routed again
   * - 1
     - 1.593 / 1.040 / 2.494 / 1.221 ns; stages 1, 2 and 4 aimed at
       1.694 ns
     - 18 buffers for electrical misses; 9 buffers in and 2 out, 8 cells resized and 9
       pin swaps for setup; 21 hold buffers
     - 185 nets, 0 violations, 5 diodes
   * - 2
     - 1.817 / 1.581 / 2.456 / 1.287 ns; stages 2 and 4 aimed at 1.656 ns
     - 3 buffers for electrical misses; 7 buffers, 5 cells resized and 12
       pin swaps for setup; 3 hold buffers
     - 38 nets, 0 violations, 2 diodes

After the two rounds the stage's own extraction read loop stages of 1.836 /
1.680 / 2.479 / 1.369 ns without uncertainty, setup +0.001 ns elsewhere,
hold +0.011 ns at fast, and one fanout miss of 9 on a buffer four of whose
loads are diodes. The stage took 3,373 s; its figures equal probe e's.

Sign-off of r26
~~~~~~~~~~~~~~~

``SIGNOFF PASS msdd_tile: 28 passed`` (started beside the top's floorplan,
about 14 minutes) and ``SIGNOFF PASS msdd_top: 30 passed; not applicable:
frozen, rebuilt, faults, record`` (``drc`` last, at 3,617 s). The record
check wrote 13 and 14 figures to ``runs/signoff.csv``; the tile's equal
r09's.

.. list-table::
   :header-rows: 1

   * - figure, top
     - value
   * - setup slack, ``func``, slow / typical / fast
     - +0.001 / +1.945 / +2.591 ns
   * - hold slack, ``func``, slow / typical / fast
     - +0.198 / +0.090 / +0.011 ns
   * - setup and hold slack, ``shift``, worst
     - +18.50 / +0.011 ns
   * - clocks
     - clock slew at most 133.5 ps; mean ``core_clk`` arrival 4.296 ns at
       slow; port skew 0.477 ns (limit 0.5 ns, r25: 0.321 ns)
   * - cells, cell area, wire length
     - 40,559, 807,049 um2, 3,344,200 um
   * - DRC markers, LVS, antenna, electrical
     - 0 (density not checked), clean, pass, pass
   * - power of the workload, IR drop
     - 206.91 mW; 0.191% (2.29 mV on VSS)
   * - coverage, mutants
     - lines 99.5%, branches 98.9%; 93.3% and 95.0%

Own checks on r26
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass
   * - cloned loads
     - pass
   * - loop balance, on sign-off's slow extraction
     - tile pass (0.935 and 0.692 ns); reprocessor miss: 1.735 / 1.534 /
       2.321 / 1.207 ns, spread 1.114 ns (r25: 1.417 ns)
   * - insertion delay and skew over both levels
     - miss: 3.819 to 4.732 ns at slow, skew 0.914 ns; latest the
       selector's fifth capture registers, earliest ``g_bank[1]``'s write
       register
   * - flat timing
     - miss: ``func`` at slow setup -0.020 ns, TNS -0.052 ns over 3
       endpoints, the reset's recovery from ``u_core_reset/stage[1]`` into
       the metric registers of two tiles; hold +0.032 ns at fast; ``shift``
       met
   * - scan shift
     - pass: 905 and 906 flops in the tile; all 16 chains at the top
   * - four-state
     - pass
   * - supply feed points
     - pass
   * - strict antenna deck
     - pass: 0 items; 1,333 s

Against r25, sign-off's setup went from -0.085 to +0.001 ns and the lane's
loop spread from 1.417 to 1.114 ns; the insertion delay did not move, since
the ECO stage does not touch the tree. Stage 4 of the loop is the one that
the repairs could not lift: its paths run through the lane's densest cells,
and each sized cell loads its neighbours. The flat reset miss into the tiles
stays, since the top is timed by the tile's views from the nominal
extraction.
