# Gonbad-MSDD

Gonbad-MSDD is the blind multiple-symbol differential detector of an on-board
satellite IoT uplink receiver. It stores each DQPSK burst from the channelizer
once, scans it with 12 frequency hypotheses at once (six detector tiles of two
lanes, each a derotator and a four-stage decision-feedback detector), and reads
the burst a second time at the winning frequency to send two 5-bit soft bits per
symbol to the FEC decoder. It is hardened on IHP SG13G2 at 117.5 MHz in two
levels: the tile `msdd_tile`, placed six times, and the top `msdd_top` with eight
512x32 SRAMs, the feeder, the selector, the reprocessor and an AHB-Lite control
port.

![Top level, routed](doc/images/top_routed.png)

The routed top of r34, the clean rebuild of commit `eb07aec` (drawn by
`scripts/layout_picture.py` from `final.odb`): tiles in light grey, SRAMs
in dark grey, and the top's cells coloured by unit (reprocessor red, with
its lane in the second cluster's street and reaching east past the
cluster, its output FIFO at the east end, bank registers olive).

**Status: release 1.4 (r34, tag `v1.4`) is the latest signed-off release.
Main has changed the RTL since (the counter snapshot, below) and the top's
flow (the route stage leaves global-route overflow to the detailed
router, and a window stage follows the ECO). r36e, `make signoff` at
commit `8a9b808` on a copy of the build folder of r36d, whose stages up to
the route match a clean rebuild's (r37, below), gave SIGNOFF PASS for the
tile (29 passed); the machine was shut down during the top's sign-off,
after every group that had ended had passed (electrical 19 of 19, slack
42 of 42 among them). r36e is not a clean rebuild, its top was not signed
off and no release bars ran on it, so main has no release 1.5 yet; the
clean rebuild of `72cfe81` is the next run. The table's figures are r34's;
the tile's layout is r34's byte for byte. `runs/signoff.csv` holds r34's
recorded figures. The commits after `8a9b808` change documents, run
records and `signoff/pending`'s comment only; no file that the flow
reads.**

| release | tag | run | commit of the run | verdict |
|---|---|---|---|---|
| 1.4 | `v1.4` | r34 | `eb07aec` | both levels SIGNOFF PASS, own checks pass, release bars pass; hold at fast +0.028 ns, under the release's 0.03 ns target at one SRAM input |
| 1.3 | `v1.3` | r31 | `295b228` | both levels SIGNOFF PASS, own checks pass, release bars pass |
| 1.2 | `v1.2` | r28d | see `runs/index.rst` | signed off |
| 1.1 | `v1.1` | r27 | see `runs/index.rst` | signed off |
| 1.0 | `v1.0` | r26 | see `runs/index.rst` | signed off |

What r34 changed against r31, release 1.3 (`runs/r32_antenna_views_hold.rst`,
`runs/r34_sram_clock_diodes.rst`):

- Both abstracts give each signal pin its antenna gate and diffusion
  areas, so the top's router and sign-off judge the nets into the tiles
  and the chip can judge the nets into the top.
- Each SRAM clock input has an antenna diode beside it, and a delay that
  the ECO stage puts ahead of an SRAM pin takes the pin's diode along. On
  r33, whose SRAM clock inputs had none, the strict antenna deck read
  221.0 against 220 at SRAM 1's clock input; r34 reads no item over.
- The ECO stage's hold repair timed placement estimates, whose capacitance
  is raised for setup, and stopped short on the extraction. After its
  rounds the stage now times hold at fast alone in sign-off's two modes
  on the extraction and puts a delay cell in front of each endpoint under
  0.04 ns, however the rounds end (on r34b the third round met setup and
  hold at its start and ended them before that check).
- `write_timing_model` left the 5% derates out of the Liberty models'
  input constraints, up to 0.36 ns optimistic at slow; the sign-off views
  now carry them, and a new own check holds the top's LEF and Liberty
  models to its layout.
- The reprocessor lane's clock gate lies 40 um from its own 32 registers,
  the lane's input registers in the middle, which release 1.3's notes took
  for the lane.

Release 1.4's hold at fast reaches +0.028 ns at SRAM 6's `A_DIN[7]`, 2 ps
under the 0.03 ns that the release aimed at. After its rounds the ECO
stage put 35 delay cells in front of the endpoints under 0.04 ns, and
then routed again every net of each cell that got one (730 nets), all of
SRAM 6's among them, its clock net and `A_DIN[7]`'s included; six
endpoints that the stage's check had read over 0.04 ns came out under
it, none under 0.028 ns. The flow change that routes only the changed
pins' nets was tried after the release (`runs/r34_sram_clock_diodes.rst`). r34 repeats r34b, which ran the same flow from
a copy of r33's build folder, byte for byte (`final.odb` of both levels).

**After release 1.4.** Commit `77ad678`, merged after the tag, changes
the ECO stage's routing of its changes: a cell that keeps its master and
place now loses only the wires of the pins whose net changed. On r34's
route (r34c, not a clean rebuild) the stage then routed 72 nets again for
its 35 delay cells instead of 730, and sign-off read SIGNOFF PASS at both
levels with setup +0.148 ns and hold +0.040 ns at the top. Main therefore
no longer rebuilds release 1.4's layout byte for byte; the table's
figures remain r34's, from `eb07aec`. Its clean rebuild (r35) built both levels,
with the top's `final.odb` equal to r34c's byte for byte, and was stopped
in the top's sign-off.

**After release 1.4: the counter snapshot.** Commit `63bf11f` changes
the RTL of the top's control. A core reset alone cleared the counters'
snapshot registers asynchronously to `fab_clk`, so a counter read whose
address phase ended as the reset fell could return a mix of old and
cleared bits. The snapshot registers now have no reset and change only
inside the snapshot handshake, and a core reset clears a flag that the
`fab_clk` side synchronizes (specification, Counter snapshots; interface
notes, Requests that meet). The bench's run `counter_reset` and the own
check `scripts/snapshot_crossing.py` cover it. Its layout
(`runs/r36_snapshot_crossing.rst`):

- r36a, from an empty build folder, built the tile byte for byte as
  r34's, but the top's route stage stopped on 24 gcells of global-route
  overflow at the spine channel under SRAM 3. Moving the counters beside
  the AHB slave made it 2,721 (r36b, taken back).
- Commit `13c513d` leaves the overflow to the detailed router, which
  cleared it to 0 violations (r36c). r37, `make signoff RECORD=--record`
  at `fd97757` from an empty build folder, built the top's route
  byte for byte as r36c's; the machine was shut down in its ECO stage.
- On that layout (r36d) the top failed sign-off's electrical check:
  `bc_start`'s net to `u_tile3`, detoured by the detailed router to
  1,752 um of wire for 711 um of half-perimeter, reached the tile at
  0.780 ns against its 0.5 ns. The ECO's last rounds had also routed clock
  nets again after its first round set the root delay, and left the
  registers from 3.745 ns, under the 3.9 ns of the insertion delay check.
- Commit `8a9b808` adds the window stage after the ECO, which puts a
  buffer beside each tile or SRAM input over its slew limit and moves the
  root chain again (r36e: a buffer at `u_tile3/bc_start`, the chain
  0.26 ns longer, registers from 4.007 ns and the latest sink at
  4.556 ns on the stage's extraction).

The outlines of
both levels are fixed in the specification (Sizes, Outlines at RTL
freeze).

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `610a8bd`, with the
repaired snapshot, unless a row names r34. "sign-off" is the recorded run of the `signoff` command, r34's at
both levels. r34's tile is r30's, r31's and r33's byte for byte (`final.odb`
`9b5bb643`), and its sign-off wrote the same figures as r09's, so rows
that name r09 hold for r34's tile. r34's top repeats r33's up to its
clock tree's root stage (`4_1_root.odb`), so the rows of the stages before
the route hold for both.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top +0.061 ns after the placement stage's repair | r34 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r34 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 / +18.98 / +19.25 ns; hold +0.291 / +0.165 / +0.095 ns | r34 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.115 / +2.010 / +2.581 ns; hold +0.055 / +0.044 / +0.028 ns; TNS 0 | r34 |
| top, sign-off, `shift` | setup and hold met | setup +19.12 / +19.47 / +19.65 ns; hold +0.055 / +0.044 / +0.028 ns | r34 |
| hold margin, every level, mode and corner | at least 0.03 ns on sign-off's extraction (release 1.4) | missed at the top by 2 ps: +0.028 ns at fast (SRAM 6's `A_DIN[7]`, in both modes), the ECO's last delay cells having routed its nets again; tile +0.095 ns (fast); r33: top +0.037 ns | r34, r33 |
| flat timing over both levels (own script) | no negative slack | `func`: setup +0.115 ns at slow, hold +0.029 ns at fast; `shift`: setup +19.125 ns, hold +0.029 ns; worst paths across the tiles' edges: hold 0.212 ns out of and 0.410 ns into a tile at fast | r34 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.173 ns, hold +0.094 ns after the root stage's repair | r34 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.201 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold +0.020 ns, after repair (the setup miss is left to the ECO stage); r33: -0.657 and +0.037 ns | r34 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | at the ECO stage's first round setup -0.717 ns against the loop stages' targets, hold -0.160 ns, 169 electrical misses; after its three rounds setup +0.115 ns and hold +0.027 ns, then 35 endpoints under 0.04 ns of hold at fast alone took a delay cell; at the end setup +0.115 ns, hold +0.028 ns (six endpoints under 0.04 ns, none of them patched), no electrical miss | r34 |
| top at global route | no overflow | 0 at the route stage's first global route; the route stage stops on overflow (r32b did, at 160 over in 123 gcells) | r34, r32b |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; the registers within our window of 3.9 to 4.6 ns | 3.920 to 4.546 ns at slow, skew 0.626 ns; the top's registers 4.072 to 4.546 ns, the tiles' 3.920 to 4.355 ns, the SRAMs 4.016 to 4.150 ns; tile alone 0.956 to 1.165 ns | r34 data, r09 |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 126.6 ps, mean `core_clk` arrival 4.273 ns at slow, port skew 0.202 ns (limit 0.5 ns) | r34 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 11 of 11 bench runs pass on RTL at `610a8bd`; r34: 10 of 10, and gate-level runs pass on the synthesized and final netlists of both levels | bench, r34 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r34 |
| top routed size | reported | 41,671 cells, 832,844 um2 without fill; wire 3,484,951 um | r34 |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r34 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r31 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r34 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow, on sign-off's slow extraction | stage slacks within 1.0 ns | tile: 0.935 and 0.692 ns; reprocessor: 0.430 ns (2.504 / 2.817 / 2.476 / 2.387 ns) | r34 data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r34 data |
| line and branch coverage | 90% | tile 100% and 100% (r34); top 99.5% and 98.9% (`610a8bd`, and r34) | r34, bench |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0% (r34); top 93.3% and 95.0% (`610a8bd`: 28 of 30 and 19 of 20; r34 the same shares) | r34, bench |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r34 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles, every read's data known (`cd37b93`); r34: the same, counter reads after a snapshot not judged | bench, r34 data |
| counter snapshot against a core reset (own script) | no `count_hold` load in a cycle in which a snapshot register changes | 0 loads over 40 reset positions 0.5 ns apart and 40 cut handshakes; release 1.4's RTL: 48 | `d8f120e` |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.198% (2.37 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r34 |
| power of the workload | reported | tile 28.18 mW; top 208.48 mW in all, the tiles each at their own run's 28.18 mW | r34 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r34 |
| antennas, sign-off | ratio limits | tile and top pass, the nets into the tiles judged by the tile's LEF values | r34 |
| antenna areas on the abstracts' pins | every signal pin that reaches a gate or a diffusion | tile 105 of 106 pins (`test_mode` reaches none); top 191 of 222 (29 AHB inputs that no logic reads) | r34 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, 0 items; r33: 10 of 26 items over, all at one gate inside SRAM 1 at 221.0, beside its clock input, which had no diode | r34 data, r33 data |
| hand-off views against the layout (own script) | LEF pins equal the database's; each port group's worst setup and hold from the slow and fast models within 0.05 ns of the routed top | pass: 222 pins and 305 rectangles equal; every group within 0.001 ns | r34 data |
| electrical limits | Liberty and SDC limits, and 0.5 ns at the tiles' inputs | tile pass; top pass | r34 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed); release bars (`signoff run --release`): tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed); own checks pass | r34 |

Rows marked "data" were made by the project's own scripts on the databases of
that run (`scripts/check_loop_balance.py`, `scripts/check_cloned_loads.py`,
`scripts/flat_timing.py`, `scripts/insertion_delay.py`,
`scripts/strict_antenna.py`, `scripts/view_check.py`).

## Tools

The project needs these installed tools and nothing from the network:

- `signoff`, the sign-off command of this machine, which judges every level;
- OpenROAD-flow-scripts at `$FLOW_HOME` (synthesis), OpenROAD, Yosys with its
  built-in `read_slang`;
- Verilator and Icarus Verilog;
- KLayout, Python 3.11;
- the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, including its SRAM macros.

## Test

```
make test
```

This is what CI runs (`.ci/run`). It runs, side by side:

- `signoff run ... --only lock,design,bench,coverage,mutants` on both levels;
- the tile's flow through detailed placement, which stops on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply;
- `signoff run --early` on the placed tile and on the top's synthesized netlist;
- the floorplan check (`scripts/check_floorplan.py`), the cloned-load check and
  the scan shift simulation on the placed tile;
- the four-state simulation of the top and the snapshot crossing check
  (`scripts/snapshot_crossing.py`), which watches the counters' snapshot
  registers inside the design while core resets fall across the `fab_clk`
  period during counter reads;
- the self-tests of the loop balance, floorplan, cloned-load, four-state
  and snapshot crossing checks, each on an input that must fail.

It ends with a line `N passed, N failed`. From a clean checkout of commit
`6b207f2` with an empty HOME, it took 645 s on this machine beside one
run of the flow, with 16 passed and 0 failed.

## Sign-off

```
make signoff
```

builds both levels to GDS (`make layout`) and their hand-off views into
`build/views/` (`make views`: GDS, LEF, Liberty at slow, typical and fast, each
written in a session with only its corner, netlist, SPEF of each corner and the resolved SDC of
both modes; the slow and fast Liberty views are timed on the SPEF of their
corner, and give each data input a limit of 0.5 ns of slew, for which the
slow one is written), runs `signoff run` on the tile and then on the top, and then
`scripts/own_checks.py`. That runs the project's own checks on the built levels:
floorplan and utilization, cloned-register loads, loop balance, `core_clk`
insertion delay and skew over both levels, flat timing across the hierarchy
(both netlists and SPEFs, both modes, slow and fast), the scan shift simulation
through all 16 chains, the four-state simulation, the snapshot crossing
check, the supply feed points
(`scripts/supply_sources.py`: every tile must see the same TopMetal1 straps,
and the committed `[power]` sources must match the top's database), the
top's hand-off views against its layout (`scripts/view_check.py`: every
pin of `msdd_top.lef` against the final database, and each port group's
worst setup and hold from the slow and fast Liberty models, timed around
one instance, within 0.05 ns of the routed top on its own extraction), and
a stricter copy of the kit's antenna deck on the top's GDS
(`scripts/strict_antenna.py`), which judges the flat nets where the top's
wires and the tiles' or SRAMs' add up. Each of these checks was seen to
fail on a bad input: all but the antenna, supply and view checks have a
`--self-test` that runs it on one and passes only if that fails, the
antenna check failed on r10's and r19's GDS, the supply check failed on
r19's database, whose three tile columns saw three strap offsets, and the
view check failed on r32a's models, written without the derates, on a LEF
with one pin moved and on the fast model given as the slow one. A check listed in
`signoff/pending` counts as open, not passed. With nothing pending,
`signoff run signoff/NAME.toml --release` applies the release bars, which
compare the figures with `runs/signoff.csv`.

On this machine (r34, from an empty build folder, beside two other runs
of the same flow) the stages up to both levels' views took 128 minutes:
the tile's about 17 (its route stage 829 s), the top's synthesis,
placement, tree, root and diode stages about eight, its route stage 35 minutes (2,101 s),
its ECO stage 64 minutes (3,827 s) and its finish and abstract stages
four. The tile's sign-off then took 10 minutes, the top's 37 and `make
own-checks` 16 (the strict antenna deck 14), 191 minutes in all (r33, beside
one other run, took 137).
`runs/signoff.csv` holds r34's figures, which its `--record` wrote.
The insertion delay check holds
the registers of both levels to 3.9 to 4.6 ns and every sink, SRAMs
included, to 4.6 ns and 0.7 ns of skew.

The top's root stage delays the tree at the pin into that window (a chain
of delay cells), with repeaters on the trunk from the pin to the tree's
root buffer, and moves the SRAMs' clock pins up their branches. The stage
after the route, `eco`, runs three rounds on the routed top's own
extraction, with the tile's sign-off views: each repairs the electrical
limits (with `test_mode`'s case analysis lifted, a slew margin of 25%, a
larger buffer where a capacitance miss is left, and a buffer beside an
SRAM output that misses), then setup (by sizing, pin swaps and buffering in the first round, and
without buffering in the later ones), then hold,
with every unchanged cell locked in legalization. The repairs run outside
an incremental global route; the nets on every changed cell lose their
wires, and a full global route and the detailed router route them again.
Before its setup repair it sets loop balance targets: each loop stage of
the reprocessor whose worst slack lies more than 0.8 ns below the best
stage's is given the difference as setup uncertainty (`ECO_LOOP_STAGES`,
`ECO_LOOP_SPREAD`). Its first round also balances the routed tree and sets
the root delay (`flow/scripts/clock_window.tcl`, `ECO_CLOCK_WINDOW`): it
measures `core_clk` at every sink of both levels at slow, midway between
early and late; delays each branch (or SRAM or tile clock pin) whose sinks
lie more than 0.65 ns under the latest one with the smallest delay that
reaches that floor; then swaps the root chain's fine delay cells one at a
time for cells of the same width, longer (about 0.08 ns more each) until
the registers' range is centred in 3.9 to 4.6 ns, or shorter (about
0.15 ns less) while the latest sink lies within 0.05 ns of 4.6 ns. After
the last round, a buffer still over its capacitance limit takes the next
drive strength and its nets are routed again, and each endpoint whose hold
at fast, timed alone in sign-off's `func` and `shift` constraints on the
last extraction (`flow/scripts/hold_check.tcl`), is under 0.04 ns gets a
delay cell in front of its pin (`ECO_HOLD_TARGET`); the rounds' own hold
repair times placement estimates and reads hold too high
(`runs/r32_antenna_views_hold.rst`). A fourth round, tried on
r29's route at commit `477b836` (r29e), ended further from setup and the
loop balance and was taken back (`runs/r29_routed_tree.rst`). The stage
after it, `window` (`flow/scripts/root_window.tcl`), works on the
extraction of the ECO's output. It puts a `sg13g2_buf_8` beside each
tile or SRAM input over its slew limit, driving the pin and its antenna
diodes, since the ECO's repair times a net as a Steiner tree and misses
one that the router detoured. It then measures `core_clk` at every sink
again, since the rounds route clock nets after the first round has set
the root delay, and moves the root chain by single swaps of one cell for
another of the same width (a buffer, `sg13g2_dlygate4sd1_1`,
`sg13g2_dlygate4sd2_1`) by the first round's rule; each swap moves every
sink by the same delay. Only the nets of the new and swapped cells are
routed again. `make signoff RECORD=--record` writes a run's figures to
`runs/signoff.csv` in place of comparing them.

Other targets: `make cases` generates the bench's cases with the reference model,
`make sine` the sine table package, `make tile-place` and `make top-place` run the
flow through detailed placement, and `make function` runs the function checks.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `msdd_pkg` holds the sizes |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and the sine table generator |
| `tests/` | the case generator, the generated cases and the checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | CI, the project's own checks, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface notes, design review |
| `runs/` | runs table and run records |
