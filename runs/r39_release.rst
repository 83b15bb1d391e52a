=====================================================
r39: the clean rebuild with the shortest fabric reset
=====================================================

r39 ran ``make signoff RECORD=--record`` at ``99ac658`` from an empty
build folder, with no other flow run beside it (one CI run shared the
machine during the top's ECO stage). ``99ac658`` changes, against r38's
``72cfe81``, only documents and comments: the snapshot crossing's comment in
``constraints/msdd_top.sdc`` and the reason of its ``qualified`` crossing
in ``signoff/msdd_top.toml``. The RTL, the flow and the limits are r38's.
Every stage ran at the thread count that ``flow/level.mk`` and the
levels' ``config.mk`` pin (4; the route, ECO and window stages 8).

Cause
-----

A fabric reset lowers ``req`` and ``snap_req`` at once and restarts the
``fab_clk`` synchronizers of ``ack``, ``reload``, ``snap_ack`` and
``snap_valid`` from 0. The core is not reset: it keeps ``ack`` and
``snap_ack`` high until it sees its request fall, three ``core_clk``
cycles after the fall reaches it or four with a metastable first stage,
and a sequencer in its last check cycle still applies and raises ``ack``
for one more cycle. No document gave a shortest low time for
``fab_rst_n``. With a reset of about 1.5 ns released at the next
``fab_clk`` edge, the synchronizers' first samples after the release can
be such an acknowledge. It then ends a handshake started in the first
cycle after the reset: a commit is lost without ``COMMIT_IGNORED``, and a
counter read returns the snapshot from before the reset while
``SNAPSHOT_BUSY`` is high, or samples a snapshot register while it
changes.

Keeping the ``fab_clk`` synchronizers out of ``fab_rst_n`` would make the
first samples true, but it does not cover the acknowledge that a
sequencer in its last check cycle raises after the reset has fallen. In
the bench below 10 of the 120 commit resets at 68.08 ns fell in that part,
and at 1.5 ns 5 of the 17 lost commits came from it. A design that needs
no reset width would need a new handshake, so we state the shortest low
time instead: eight ``core_clk`` periods (68.1 ns at 8.51 ns) while the
core is out of reset, derived in the specification (Resets) from the
constraints' bounds: the reset net within the recovery check (8.45 ns),
the request crossing (4.26 ns), five core periods (42.55 ns) and the
acknowledge crossing (4.26 ns), 59.5 ns in all. The RTL is unchanged.

The fabric reset check
----------------------

``scripts/fab_reset.py`` runs ``tb/msdd_fab_reset_tb.sv`` (Icarus, RTL,
no delays). It cuts 120 commit and 192 snapshot handshakes with a fabric
reset, in every part of each, at six and eight ``core_clk`` phases and
three release delays (1, 6 and 11 ns after the edge). It then writes
``COMMIT`` or ``SNAPSHOT`` in the first cycle after the release and reads
``PROTOCOL_ERRORS`` back to back while it counts in every cycle. Its
default run, ``--self-test`` and ``--widths`` at ``4d21402`` gave:

.. list-table::
   :header-rows: 1

   * - width
     - lost commits
     - stale reads
     - loads of a changing register
     - reads against the interface notes
   * - 1.5 ns (``--self-test``)
     - 17
     - 45
     - 67
     - 45
   * - 12 ns
     - 1
     - 10
     - 15
     - 10
   * - 16 ns
     - 0
     - 1
     - 1
     - 1
   * - 20 ns to 60 ns, and 68.08 ns
     - 0
     - 0
     - 0
     - 0

At 68.08 ns every commit taken in the first cycle was applied (120 of
120, none ignored), and reads in cycles 2 to 4 after the release returned
0 and from cycle 6 on the new snapshot. The simulation has no path delays
and no metastability, so its failures stop at 20 ns, short of the
derived 59.5 ns. The 8.6 ns to spare come from the derivation, not from
the bench.

Databases against r38
---------------------

Every database equals r38's byte for byte (MD5): tile ``final.odb``
``9b5bb643``; top ``5_1_eco.odb`` ``521dde06``, ``5_2_window.odb``
``22a88aa3`` and ``final.odb`` ``cd3eec1c``; the tile's ``final.odb``,
the top's ``4_2_diodes.odb`` and ``5_route.odb`` equal r38's too. The
``--record`` wrote ``runs/signoff.csv`` with the same content as r38's.

Times
-----

The stages up to both levels' views took 86 minutes (07:21 to 08:47):
the tile's 14 (its route stage 656 s), the top's synthesis to diode
stages 6, its route stage 1,527 s, its ECO stage 1,852 s, its window
stage 351 s and its finish and abstract stages 214 s. The tile's sign-off
took 9 minutes, the top's 38 and the own checks 14 (the strict antenna
deck 730 s): 2 h 27 min in all.

Sign-off
--------

- Tile: ``SIGNOFF PASS msdd_tile: 28 passed; not applicable: frozen,
  macros, rebuilt, levels, faults, record``.
- Top: ``SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen,
  rebuilt, faults, record``; ``14 figures were written to
  runs/signoff.csv``. Its crossing check read the new reason of the
  snapshot's ``qualified`` crossing.

The top's figures are r38's to the last digit: setup +0.183 / +1.813 /
+2.474 ns and hold +0.098 / +0.062 / +0.004 ns at slow / typical / fast
in ``func``; 41,545 cells, 830,585 um2, 3,459,137 um of wire, 208.79 mW,
IR drop 0.181%. The worst hold at fast is still +0.004 ns at
``ahb_haddr[5]`` to ``u_control/u_ahb_regs/data_addr[3]``, with the
cause given in r38's record.

Own checks
----------

``OWN CHECKS PASS``, with r38's figures: insertion delay (top flops 4.007
to 4.556 ns, mean 4.325 ns), flat timing, loop balance (reprocessor
1.736 / 2.493 / 2.346 / 2.407 ns, spread 0.757 ns), cloned loads,
floorplans (top utilization 51.92%), scan shift through all 16 chains,
four-state simulation, snapshot crossing, supply sources, view check and
the strict antenna deck (38 items, none over its limit, the highest 215.5
against 220). The fabric reset check is not among r39's own checks,
since ``scripts/own_checks.py`` listed it only from ``4d21402``;
``python3 scripts/own_checks.py --only fab_reset`` at ``1139ffc`` passed
(41 s), and CI ran it at ``1139ffc``.

Release bars
------------

``signoff run signoff/NAME.toml --release`` on r39's build, with
``runs/signoff.csv`` from r39's record and nothing pending: tile
``SIGNOFF PASS msdd_tile: 29 passed``; top ``SIGNOFF PASS msdd_top: 31
passed; not applicable: frozen, rebuilt, faults`` (its record check
compared 16 figures and passed).

Not run or unchecked
--------------------

- DRC density, at both levels, as in r38.
- The fabric reset check is a zero-delay simulation; the margin of the
  shortest fabric reset rests on the derivation, which takes its path
  bounds from the constraints and was not simulated with delays.
- No hold delay was added at the four thin port holds of r38.
