==================================================
r34: a diode at each SRAM clock input, release 1.4
==================================================

r33 (``runs/r32_antenna_views_hold.rst``) signed off both levels, but the
strict copy of the kit's antenna deck read one gate inside SRAM 1 at 221.0
against 220, beside its ``A_CLK`` pin. An own probe on r33's ``final.odb``
listed the net on each SRAM's ``A_CLK``: in all eight it is the output of
one of the ECO's balance delays (``clock_eco_balance_3`` to ``_10``), each
placed at its branch's driver, and seven of the eight nets carry no diode
(SRAM 6's carries the router's ``ANTENNA_160``, 35.6 um from the pin). The
diode stage put a diode beside every SRAM input that logic drives, but
left the clock pins out.

Every stage ran at the thread count that ``flow/level.mk`` and the levels'
``config.mk`` pin (4; the route and ECO stages 8).

r34a: a diode at each SRAM clock pin
------------------------------------

``bdc55de`` lets the diode stage give the SRAMs' clock pins a diode as
well (the clock nets are of type ``CLOCK``, which the stage had skipped),
and lets a delay that the ECO puts ahead of a macro pin take the diodes
within 30 um of the pin along, as the hold patches already did. It ran
from a copy of r33's build folder: the top's root stage gave r33's
``4_1_root.odb`` byte for byte, and the diode stage put 616 diodes at the
tiles' edges and 360 at the SRAMs' inputs (r33: 352).

- The route stage's global route changed with the eight diodes: setup WNS
  -3.756 ns before repair and -0.201 ns after (r33: -3.486 and -0.657 ns),
  hold +0.020 ns (r33: +0.037 ns); the antenna repair found 101 nets over
  at its first pass (r33: 94) and ended at 0; detailed route 0 violations.
- An own probe on ``4_2_diodes.odb`` measured each SRAM clock diode from
  its pin: 31 to 76 um (the macros' placement halo keeps every SRAM diode
  about 44 um below the macro's edge), so none lay within the 30 um that
  the ECO's pin delays take along. Measured by nearest pin instead, three
  of the eight had another pin of the same clock net nearer than the SRAM's.
  ``3ac631e`` therefore tags each SRAM diode with the pin that it serves
  (a database property ``antenna_pin``), and a delay ahead of that pin
  takes it along.
- The ECO stage's first round balanced the tree as r33's did (all eight
  SRAM clock pins got a balance delay). Its rounds read, on its own
  extraction: setup -0.717, -0.020 and +0.064 ns, hold -0.160, -0.066 and
  +0.027 ns. The third round met both at its start and ended the rounds
  there, and the stage's summary, with its final extraction, its hold
  check at fast alone and its delay cells, ran only after the last round:
  the stage wrote its database with hold at +0.027 ns on its own
  extraction and no hold check. ``eb07aec`` runs that part however the
  rounds end.

r34a was stopped after its ECO stage; it was not signed off.

r34b: diodes tagged with their pins, the hold check after any last round
------------------------------------------------------------------------

``eb07aec`` (the flow of ``3ac631e`` and the ECO fix) ran from a copy of
r34a's build folder. The route stage gave r34a's figures (setup -3.756 ns
before repair and -0.201 ns after, hold +0.020 ns); its ``5_route.odb``
(``63074604``) is r34's. The ECO stage's first round balanced the tree as
r34a's did, and each of the eight delays ahead of an SRAM clock pin took
the pin's tagged diode along. Its summary, at slow on its own
extraction:

- rounds: setup -0.717, -0.050 and +0.063 ns, hold -0.160, -0.076 and
  +0.022 ns at their start; 169, 1 and 1 electrical misses; 2,697, 1,350
  and 105 nets routed again; detailed route 0 violations each time;
- after the last round: setup +0.115 ns, hold +0.027 ns; five register
  clock pins over 0.14 ns at typical (one leaf net split); ``35 endpoints
  under 0.04 ns of hold at fast alone, worst 0.0078 ns at
  u_reproc/u_lane/loop_s4_term[10]/SCD, 35 got a delay cell`` (14 of them
  in front of SRAM inputs);
- ``final sizing: 730 nets routed again``; then ``6 endpoints under 0.04
  ns of hold at fast alone, worst 0.0279 ns at
  g_bank[6].u_bank/u_sram/u_macro/A_DIN[7]``, none of the six among the
  35 patched; setup +0.115 ns, hold +0.028 ns, no electrical miss; loop
  stages 2.621 / 2.959 / 2.625 / 2.537 ns without uncertainty;
- ``core_clk`` at slow: registers 4.072 to 4.546 ns, SRAMs 4.016 to
  4.150 ns, tiles' pins 3.914 to 4.265 ns.

The 730 nets are every net of each cell whose pins changed: a delay in
front of one SRAM input changes the SRAM's connections, and the stage
then routed all of that SRAM's nets again, its clock net among them.
SRAM 6 had four inputs patched, and its ``A_DIN[7]``, not patched, fell
from over 0.04 ns to 0.028 ns.

An own probe on the final database lists each SRAM's ``A_CLK`` net with
its diodes: every one is the output of a balance delay
(``clock_eco_balance_3`` to ``_10``) and carries the diode that the diode
stage placed for the pin (31 to 76 um from the pin), SRAM 6's also the
router's ``ANTENNA_159``.

Sign-off, with ``signoff/pending`` still listing the strict antenna item:
``SIGNOFF PASS msdd_tile: 29 passed`` and ``SIGNOFF PASS msdd_top: 31
passed`` (not recorded runs, which count the ``record`` comparison).
Top: setup +0.115 / +2.010 / +2.581 ns and hold +0.055 / +0.044 /
+0.028 ns at slow / typical / fast in ``func``, the same hold in
``shift``. Own checks: every check passed, ``strict antenna: 0 items,
none over the limits, in build/flow/msdd_top/final.gds``, which then
failed as ``passes but is still listed in signoff/pending``.

r34: the clean rebuild, release 1.4
-----------------------------------

r34 ran ``make signoff RECORD=--record`` at ``eb07aec`` from an empty
build folder, in its own checkout, beside r34b's ECO and sign-off and
r34c's ECO: 191 minutes in all, the stages up to both levels' views 128
(the tile's route 829 s, the top's route 2,101 s and ECO 3,827 s), the
tile's sign-off 10, the top's 37 and the own checks 16 (the strict
antenna deck 837 s). Its tile ``final.odb`` is r33's (``9b5bb643``), its
top's ``4_1_root.odb`` is r33's, and its top's ``5_route.odb``
(``63074604``) and ``final.odb`` (``4344e6b0``) are r34b's byte for
byte.

- ``SIGNOFF PASS msdd_tile: 28 passed`` and ``SIGNOFF PASS msdd_top: 30
  passed``; ``--record`` wrote 13 and 14 figures to ``runs/signoff.csv``.
- Top: setup +0.115 / +2.010 / +2.581 ns and hold +0.055 / +0.044 /
  +0.028 ns at slow / typical / fast in ``func``; ``shift`` setup
  +19.125 ns, hold +0.028 ns; clock slew at most 126.6 ps; mean
  ``core_clk`` arrival 4.273 ns at slow; port skew 0.202 ns; 41,671
  cells, 832,844 um2, wire 3,484,951 um; 208.48 mW; IR drop 0.163%
  (``VDD``) and 0.198% (``VSS``); DRC 0, LVS clean; antennas pass.
- ``make own-checks`` at ``eb07aec``: every check passed; ``strict
  antenna: 0 items, none over the limits``, which then failed as
  ``passes but is still listed in signoff/pending``, so the run ended
  ``OWN CHECKS FAIL: strict_antenna``. Loop balance 2.504 / 2.817 /
  2.476 / 2.387 ns in the reprocessor (spread 0.430 ns); insertion delay
  3.920 to 4.546 ns at slow, skew 0.626 ns; flat timing ``func`` setup
  +0.115 ns, hold +0.029 ns; scan shift through all 16 chains; view check
  pass, every group within 0.001 ns.
- ``59086ca`` empties ``signoff/pending`` and takes ``runs/signoff.csv``
  from r34's ``--record``. On r34's build at that commit, ``make
  own-checks`` gave ``OWN CHECKS PASS`` (the strict antenna deck again 0 items), and the release bars (``signoff run
  --release`` with ``--out build/signoff_release/LEVEL``) gave
  ``SIGNOFF PASS msdd_tile: 29 passed`` and ``SIGNOFF PASS msdd_top: 31
  passed``; the top's release run leaves out the kit's extra DRC rules
  for a release of over 10,000 cells, which r34's recorded run ran and
  passed.

Against r33 the top has 488 um2 less cell area and 1,140 um less wire;
setup lost 0.025 ns at slow and gained 0.419 and 0.275 ns at typical and
fast; hold at fast lost 0.009 ns.

Hold under the release's 0.03 ns
--------------------------------

The top's hold at fast is +0.028 ns at ``g_bank[6].u_bank/u_sram/u_macro/A_DIN[7]``
in both modes, 2 ps under the 0.03 ns that release 1.4 aimed at. The ECO
stage's check at fast alone read it over 0.04 ns after the last round; the
35 delay cells that it then put in front of other endpoints, four of them
in front of SRAM 6's inputs, changed SRAM 6's connections, and the stage
routed every net of each changed cell again (730 nets), this pin's and
SRAM 6's clock net included. Six endpoints came out under 0.04 ns, none of
them patched, and this one lowest. It is named in the integration notes.

r34c: only the changed pins' nets routed again (after release 1.4)
------------------------------------------------------------------

``77ad678``, after the tag, changes which nets the ECO stage routes again
after a round or its last delay cells: every net of a cell that was
added, removed, resized or moved, as before, but of a cell that kept its
master and place only the nets of the pins whose net changed (a pin swap,
a load moved behind a new buffer or delay cell). It ran from a copy of
r34b's build folder, from r34's route (``5_route.odb`` ``63074604``).
The ECO stage's summary, at slow on its own extraction:

- rounds: setup -0.717, +0.050 and +0.149 ns, hold -0.160, -0.085 and
  -0.001 ns at their start; 842, 147 and 12 nets routed again (r34:
  2,697, 1,350 and 105); detailed route 0 violations each time;
- after the last round: setup +0.148 ns, hold -0.001 ns; ``35 endpoints
  under 0.04 ns of hold at fast alone``, each given a delay cell (18 in
  front of SRAM inputs); ``final sizing: 72 nets routed again`` (r34:
  730); then ``0 endpoints under 0.04 ns of hold at fast alone``, setup
  +0.148 ns, hold +0.040 ns, no electrical miss; loop stages 2.611 /
  2.969 / 2.625 / 2.543 ns without uncertainty;
- ``core_clk`` at slow: registers 4.073 to 4.533 ns, SRAMs 4.024 to
  4.146 ns, tiles' pins 3.924 to 4.254 ns;
- the stage took 3,174 s at the lowest scheduling priority beside three
  other runs (r34's ECO 3,827 s).

Sign-off on r34c's build (``final.odb`` ``725d4574``), not a recorded
run: ``SIGNOFF PASS msdd_tile: 29 passed`` and ``SIGNOFF PASS msdd_top: 31
passed``. Top: setup +0.148 / +2.053 / +2.611 ns and hold +0.070 /
+0.051 / +0.040 ns at slow / typical / fast in ``func``, the same hold in
``shift``; clock slew at most 107.0 ps; port skew 0.203 ns; 41,619 cells,
831,917 um2, wire 3,484,692 um; 208.47 mW. Own checks, with ``signoff/pending`` of that branch still listing the
strict antenna item: every check passed, the strict antenna deck with 0
items, which then failed as still listed.

r34c is not a clean rebuild and not a release. r35, ``make signoff
RECORD=--record`` at ``77ad678`` from an empty build folder, was started
beside the release runs and had built both levels and passed the tile's
sign-off (28 passed) when it was stopped in the top's sign-off, to leave
the machine to CI. Its top ``final.odb`` is r34c's byte for byte
(``725d4574``); it has no sign-off figures of its own, and none is used
here.
