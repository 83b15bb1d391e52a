=====================================================================
r27: rebuild on a new machine, ECO stage repaired, sign-off views
=====================================================================

r27 rebuilt both levels from an empty build folder on a machine that
replaced r26's. The tile and the top up to their clock trees came out as
before; the top's route stage did not, and the committed ECO stage stopped
on its routed database. r27 repairs the ECO stage, writes the sign-off
timing views from the extraction that sign-off times with, and gives those
views an input slew limit, which moves the reset's recovery into the tiles
from flat timing into sign-off and the ECO stage.

Every stage ran at the thread count that ``flow/level.mk`` and the levels'
``config.mk`` pin (4, the route and ECO stages 8).

The rebuild up to the route
---------------------------

A checkout of commit ``2b3c255`` ran ``make -j2 -C flow top-route`` from an
empty build folder. The tile's stages took 13 minutes. Its sign-off
(``signoff run signoff/msdd_tile.toml -j 4 --record``) gave ``SIGNOFF PASS
msdd_tile: 28 passed`` and changed no figure of the tile in
``runs/signoff.csv``, which r09 and r26 wrote.

The top's placement and clock tree repeat r22's figures: placement setup
+0.080 ns after repair, and after the root stage's repair setup +0.288 ns
and hold +0.085 ns (``clock_root_summary.rpt``). The route stage (1,612 s)
did not repeat r25's route:

.. list-table::
   :header-rows: 1

   * - route stage, global-route estimates
     - r25 and r26
     - r27
   * - setup WNS, TNS before repair
     - (not recorded here)
     - -3.636 ns, -173.886 ns
   * - setup WNS, TNS after repair
     - -0.589 ns
     - -0.317 ns, -2.496 ns
   * - hold WNS, TNS after repair
     - -0.771 ns
     - -0.102 ns, -0.947 ns
   * - detailed route
     - 0 violations
     - 0 violations, 3 nets over the antenna ratio before the ECO stage

Every input of the route stage has the content that r26's had, so the
difference lies in the tools' run on this machine; its cause was not
traced. The figures in this record are r27's.

ECO stage: repairs outside an incremental global route
------------------------------------------------------

r26's ECO stage, run as a probe on r27's ``5_route.odb`` (the script of
commit ``2b3c255``, 4 threads), stopped in its first round, during the
repairs inside ``global_route -start_incremental``::

    round 1 on extracted parasitics: setup WNS -0.606 ns, TNS -1.437 ns, hold WNS 0.017 ns, TNS 0.000 ns, 4 electrical misses
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Inside an incremental window the resizer takes each net's route from
guides that the global router derives from the detailed wires, and it
stopped on a wire that ends off its pin's position. The stage now repairs
outside any window, destroys the wires of the touched nets, and then runs
a full ``global_route``, which gives guides to the nets without a wire and
counts the others' wires against the capacity, before ``detailed_route``.
A touched net is now any net on a pin of a cell that was added, removed,
resized, moved or had its pins swapped, before and after the repairs: the
state of a cell holds the net on each of its pins.

Sign-off views from the scaled extraction
-----------------------------------------

The abstract stage now writes, besides the nominal views that the top
places and routes with (byte for byte as before), sign-off views at slow
and fast from the extraction scaled as sign-off scales it (1.12, 0.88),
each in a session of its own. The tile's ``core_rst_n`` setup constraint
reads 2.624 ns there against 2.491 ns. Sign-off, ``make views`` and the
top's ECO stage (``ECO_SLOW_LIBS``, ``ECO_FAST_LIBS``) read them.

r27a: the ECO stage on those views
----------------------------------

Commit ``3927e5b``: ``make -C flow top-eco`` on r27's route, then ``make
views``, ``signoff run signoff/msdd_top.toml -j 10 --record`` and ``make
own-checks``.

.. list-table::
   :header-rows: 1

   * - round
     - at its start, on its own extraction
     - routed again
   * - 1
     - loop stages 1.949 / 1.114 / 2.520 / 1.876 ns without uncertainty,
       stage 2 aimed at 1.720 ns; setup -0.606 ns against the targets,
       hold +0.016 ns, 4 electrical misses
     - 184 nets, 0 violations, 1 net over the antenna ratio
   * - 2
     - loop stages 1.863 / 1.353 / 2.490 / 1.886 ns, stage 2 aimed at
       1.690 ns; setup -0.337 ns, hold +0.044 ns, 3 electrical misses
     - 64 nets, 0 violations, none over the antenna ratio

After the two rounds (1,310 s): loop stages 1.863 / 1.884 / 2.491 / 1.880 ns
without uncertainty, setup +0.036 ns, hold +0.044 ns, one fanout miss of 9
on a buffer that drives diodes.

``SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen, rebuilt,
faults, record`` (``drc`` last, at 1,774 s): setup +0.036 ns at slow, hold
+0.044 ns at fast, 806,018 um2 of cells, 3,344,800 um of wire. The own
checks:

.. list-table::
   :header-rows: 1

   * - check
     - r27a
   * - loop balance, on sign-off's slow extraction
     - pass: reprocessor 1.761 / 1.724 / 2.335 / 1.683 ns, spread 0.652 ns;
       tile pass
   * - insertion delay and skew over both levels
     - the requirement is met, 3.686 to 4.351 ns at slow with 0.665 ns of
       skew (at most 4.6 and 0.7 ns); the window's lower edge of 3.9 ns is
       missed by the eight SRAMs (3.686 to 3.846 ns), by tile registers from
       3.848 ns and by top registers from 3.873 ns
   * - flat timing
     - miss: ``func`` at slow setup -0.147 ns, TNS -1.032 ns over 12
       endpoints, the reset's recovery from ``u_core_reset/stage[1]`` into
       the metric registers of two tiles; hold +0.044 ns at fast; ``shift``
       met
   * - floorplan, cloned loads, scan shift, four-state, supply feed points,
       strict antenna deck
     - pass (strict deck: 10 items, none over the limits)

Why flat timing and sign-off disagree on the reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat path (``build/own_checks/flat/flat_timing/top/func/slow_1p08V_125C/setup.rpt``)
runs from ``u_core_reset/stage[1]`` through a ``nand2_2`` that drives
200.7 fF at 0.646 ns of slew and four fanout buffers (``buf_1`` and
``buf_2``, slews of 0.52 to 0.81 ns) to ``u_tile3/core_rst_n``, and inside
the tile through eleven buffers to the metric registers' ``RESET_B``. A
timing model's setup and hold constraints are scalars for the input slew
that the model was written at; without a driving cell that slew is ideal.
Measured on r27a's sign-off SPEF at slow, the tiles' inputs were driven
with slews of up to 1.70 ns (``u_tile0/bc_i[4]``), and ``core_rst_n`` with
0.18 to 1.24 ns. Written at 0.5 ns of input slew, the tile's slow sign-off
view gives ``core_rst_n`` 2.811 ns (1.0 ns: 2.913 ns) against 2.624 ns.

Sign-off views with an input slew limit
---------------------------------------

The sign-off views are now written with every data input at
``VIEW_INPUT_SLEW`` (0.5 ns) at slow, where setup binds and a slower input
gives a larger setup constraint, and at an ideal slew at fast, where hold
binds and a faster input gives the larger hold constraint. Both carry
0.5 ns as their inputs' ``max_transition``, so that the ECO stage repairs
every tile input that is driven slower and sign-off's electrical check
judges them. The slow view's hold constraints are then those of a 0.5 ns
input, which is optimistic for faster inputs; hold at slow had +0.167 ns
at the top in r27a. The nominal views are unchanged, so the top's stages
up to the route stay current.

r27b: two rounds on the views with the slew limit
-------------------------------------------------

Commit ``3b87208``'s views with the ECO stage of ``3927e5b``, on r27's
route, then ``make views``, the top's sign-off with ``--record`` and the own
checks.

.. list-table::
   :header-rows: 1

   * - round
     - at its start
     - routed again
   * - 1
     - setup -0.606 ns, hold +0.016 ns, 153 electrical misses (the tiles'
       inputs over 0.5 ns)
     - 799 nets, 0 violations, 2 nets over the antenna ratio
   * - 2
     - loop stages 1.850 / 1.030 / 2.481 / 1.881 ns, stage 2 aimed at
       1.681 ns; setup -0.651 ns, hold +0.048 ns, 28 electrical misses
     - 520 nets, 0 violations

After the two rounds (1,794 s): loop stages 1.871 / 1.630 / 2.480 / 1.875 ns,
setup -0.015 ns against the loop targets, hold +0.045 ns, 5 electrical
misses. ``SIGNOFF FAIL msdd_top (not signed off): 29 passed; failed:
electrical``: ``test_mode`` reached ``u_tile0`` and ``u_tile3`` at 0.640
and 0.591 ns, ``cfg_data`` two more tiles at 0.58 and 0.56 ns, and the
input buffer of ``ahb_hwdata[1]`` (``input16543``, a ``buf_1`` with 0.9 mm
of wire to its one load) drove 305.2 fF against 300 fF at slow. Every other
check passed; ``slack`` passed at +0.087 ns. The own checks on r27b:

.. list-table::
   :header-rows: 1

   * - check
     - r27b
   * - flat timing
     - pass: ``func`` at slow setup +0.087 ns, the reset's recovery into
       the tiles +0.174 ns (r27a: -0.147 ns); hold +0.045 ns at fast
   * - loop balance
     - pass in the tile and the reprocessor
   * - insertion delay and skew
     - requirement met, 3.686 to 4.351 ns, skew 0.665 ns; window missed as
       in r27a
   * - floorplan, cloned loads, scan shift, four-state, supply feed points,
       strict antenna deck
     - pass (strict deck: 0 items)

The ECO's electrical repair had kept the flow's case analysis on
``test_mode``, under which ``repair_design`` leaves the net alone, as the
route stage had found on r22. ``repair_design`` reported the capacitance
miss of ``input16543`` and neither sized nor buffered it (a probe on r27b's
``5_1_eco.odb`` with sign-off's SPEFs: "Found 3 capacitance violations",
0 resized, 0 buffers). The two ``cfg_data`` nets had been repaired in round
2 and came out of routing over the limit.

Commit ``b409535``: the ECO stage lifts the case analysis of
``REPAIR_CASE_PORTS`` for its electrical repair, as the route stage does;
gives a buffer that still misses its capacitance limit after
``repair_design`` the next drive strength (the probe: ``input16543``
became a ``buf_2`` and no capacitance miss was left); and runs three
rounds.

r27c: three rounds
------------------

.. list-table::
   :header-rows: 1

   * - round
     - at its start
     - routed again
   * - 1
     - as r27b's
     - 804 nets, 0 violations, 1 net over the antenna ratio
   * - 2
     - setup -0.653 ns, hold +0.050 ns, 21 electrical misses;
       ``input16543`` became a ``buf_2``
     - 513 nets, 0 violations
   * - 3
     - loop stages 1.846 / 1.589 / 2.493 / 1.877 ns; setup -0.104 ns,
       hold +0.045 ns, 6 electrical misses
     - 139 nets, 0 violations

After the three rounds (1,673 s): loop stages 1.863 / 1.739 / 2.489 /
1.877 ns, setup +0.084 ns, hold +0.045 ns, and 5 slew misses at tile
inputs: ``u_tile4/cfg_data[6]`` 0.56 ns, ``u_tile4/cfg_addr[4]`` 0.55 ns,
``u_tile1/cfg_data[11]`` 0.52 ns, ``u_tile4/cfg_data[3]`` 0.51 ns and
``u_tile4/cfg_addr[1]`` 0.50 ns. The repair times the nets that it buffers
on placement estimates and aimed at 0.475 ns (a margin of 5%); the routed
wires came out up to 18% slower. The run was stopped before its sign-off
had ended.

Commit ``25a7a07`` repairs with a slew margin of 25%, which aims at
0.375 ns.

r27: the release
----------------

Commit ``25a7a07``: ``make -C flow top-eco`` on r27's route (the
route stage's build folder of r27a to r27c, whose stages up to the route the
commit leaves current), then ``make views``, ``signoff run
signoff/msdd_top.toml -j 10 --record`` and ``make own-checks``. The tile's
sign-off of r27 (``SIGNOFF PASS msdd_tile: 28 passed``) ran with the views
of ``3b87208``, which the later commits leave as they are.

ECO stage
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - round
     - at its start, on its own extraction
     - routed again
   * - 1
     - loop stages as r27a's, stage 2 aimed at 1.720 ns; setup -0.606 ns
       against the targets, hold +0.016 ns, 153 electrical misses
     - 1,144 nets, 0 violations, none over the antenna ratio
   * - 2
     - stage 2 at 1.000 ns, aimed at 1.695 ns; setup -0.694 ns, hold
       +0.044 ns, 10 electrical misses
     - 586 nets, 0 violations
   * - 3
     - stage 2 at 1.619 ns, aimed at 1.707 ns; setup -0.089 ns, hold
       +0.040 ns, 3 electrical misses (``cfg_addr`` and ``cfg_data`` into
       three tiles, 0.54 to 0.61 ns)
     - 341 nets, 0 violations

After the three rounds (1,816 s): loop stages 1.842 / 1.758 / 2.509 /
1.879 ns without uncertainty, setup +0.113 ns, hold +0.041 ns, no
electrical miss. The stage's own sizing of capacitance misses did not act
in this run: ``repair_design`` put a new buffer (``wire24455``) on the net
of ``ahb_hwdata[1]``'s input buffer, which stays a ``buf_1``. No net was
left over the antenna ratio.

Sign-off of r27
~~~~~~~~~~~~~~~

``SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen, rebuilt, faults, record`` (``drc`` last, at 1,616 s). The record check wrote the top's figures
to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure, top
     - value
   * - setup slack, ``func``, slow / typical / fast
     - +0.113 / +1.896 / +2.560 ns
   * - hold slack, ``func``, slow / typical / fast
     - +0.174 / +0.119 / +0.041 ns
   * - setup and hold slack, ``shift``, worst
     - +18.25 / +0.041 ns
   * - clocks
     - clock slew at most 138.6 ps; mean ``core_clk`` arrival
       4.130 ns at slow; port skew 0.254 ns (limit 0.5 ns)
   * - cells, cell area, wire length
     - 40,799, 812,367 um2, 3,336,900 um
   * - DRC markers, LVS, antenna, electrical
     - 0 (density not checked), clean, pass, pass (19 of 19 items)
   * - power of the workload, IR drop
     - 206.87 mW; VDD 0.176% (2.11 mV), VSS 0.187%
       (2.24 mV)
   * - coverage, mutants
     - lines 99.5%, branches 98.9%; 93.3% and 95.0%

Own checks on r27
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
     - pass: tile 0.935 and 0.692 ns; reprocessor 1.746 / 1.592 / 2.354 / 1.684 ns, spread
       0.762 ns (r26: 1.114 ns)
   * - insertion delay and skew over both levels
     - requirement met: 3.691 to 4.351 ns at slow, skew
       0.659 ns (r26: 3.819 to 4.732 ns, 0.914 ns); under the
       window's 3.9 ns: the SRAMs (3.691 to 3.849 ns), tile
       registers from 3.829 ns, top registers from 3.876 ns
       (miss)
   * - flat timing
     - pass: ``func`` at slow setup 0.113 ns, the
       reset's recovery into the tiles 0.148 ns; hold 0.041 ns
       at fast; ``shift`` met
   * - scan shift
     - pass: 905 and 906 flops in the tile; all 16 chains at the top
   * - four-state, supply feed points
     - pass
   * - strict antenna deck
     - pass: 0 items

The insertion delay meets the requirement on r27's layout, where r26's
missed it with the selector's fifth capture registers latest (4.732 ns);
r27's route differs from r26's (see above), and which of its differences
moved those registers was not traced. Its lowest sinks are the SRAMs,
whose clock pins the root stage moves up the tree, as the architecture
allows within the skew limit. Raising the whole tree into the window would
need 0.209 ns at the root and leave 0.040 ns below the 4.6 ns limit; the
window stays open.
