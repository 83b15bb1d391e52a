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

The routed top of r31, the clean rebuild of commit `295b228` (drawn by
`scripts/layout_picture.py` from `final.odb`): tiles in light grey, SRAMs
in dark grey, and the top's cells coloured by unit (reprocessor red, with
its lane in the second cluster's street and reaching east past the
cluster, its output FIFO at the east end, bank registers olive).

**Status: release 1.3 (tag `v1.3`) is signed off. r31, `make signoff
RECORD=--record` at commit `295b228` from an empty build folder, gave
SIGNOFF PASS for the tile (28 passed) and for the top (30 passed), every
one of the project's own checks passed, and the release bars
(`signoff run --release`) passed at both levels on its build; nothing is
listed in `signoff/pending`. The figures in the table are r31's unless a
row names another run, and `runs/signoff.csv` holds r31's recorded
figures. The commits after `295b228` up to the tag change documents, run
records and `runs/signoff.csv` only, no file that the flow or sign-off
reads besides that record.**

What r31 changed against r30, the clean rebuild before it, is the
reprocessor's lane box (`runs/r31_lane_box.rst`): in the second
cluster's street alone the lane's cells filled 70% of the box at the
floorplan and 83% after the clock tree, legalization pushed them up to
144 um along their rows, and the loop's stage 4 fell from 2.082 to
0.909 ns in the tree stage; r30 passed sign-off but missed the loop
balance (spread 1.841 ns). The box now reaches east past the cluster to
a density of 0.61 (`LANE_DENSITY`), and r31's loop stages read 2.319 /
2.795 / 2.623 / 2.330 ns at slow on sign-off's extraction (spread
0.477 ns). r31 repeats r31a, which ran the same flow from r30's
synthesis, byte for byte from the placement to `final.odb`. The
thinnest margin is hold at fast: +0.003 ns at the top, a removal check
of the core reset synchronizer's output into a cloned register of the
configuration sequencer (`u_control/u_cfg_seq/active_enable[10]`), which
the ECO stage's hold repair, aimed at 0.03 ns, left at +0.007 ns on its
own extraction.

Earlier releases stand as they were tagged: 1.2 (tag `v1.2`, r28d), 1.1
(`v1.1`, r27) and 1.0 (`v1.0`, r26); their records are in `runs/`.

The RTL is frozen and unchanged since commit `cc7adfd`; the outlines of
both levels are fixed in the specification (Sizes, Outlines at RTL
freeze).

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`, the RTL
freeze. "sign-off" is the recorded run of the `signoff` command, r31's at
both levels. r31's tile is r30's byte for byte (`final.odb` `9b5bb643`),
and its sign-off wrote the same figures as r09's, so rows that name r09
hold for r31's tile.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top +0.061 ns after the placement stage's repair | r31 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r31 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 / +18.98 / +19.25 ns; hold +0.291 / +0.165 / +0.095 ns | r31 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.142 / +1.730 / +2.387 ns; hold +0.046 / +0.040 / +0.003 ns; TNS 0 | r31 |
| top, sign-off, `shift` | setup and hold met | setup +19.11 / +19.46 / +19.65 ns; hold +0.046 / +0.040 / +0.003 ns | r31 |
| flat timing over both levels (own script) | no negative slack | `func`: setup +0.142 ns at slow, hold +0.004 ns at fast; `shift`: setup +19.108 ns, hold +0.003 ns; worst paths across the tiles' edges: hold 0.183 ns out of and 0.406 ns into a tile at fast | r31 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.173 ns, hold +0.094 ns after the root stage's repair | r31 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.657 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold +0.037 ns, after repair (the setup miss is left to the ECO stage) | r31 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | at the ECO stage's first round setup -0.906 ns against the loop stages' targets, hold -0.157 ns, 168 electrical misses; after its three rounds and the final sizing setup +0.142 ns, hold +0.007 ns, no electrical miss | r31 |
| top at global route | no overflow | 0 at the route stage's first global route; the route stage stops on overflow (r31b did, at 423 gcells) | r31, r31b |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; the registers within our window of 3.9 to 4.6 ns | 3.928 to 4.523 ns at slow, skew 0.595 ns; the top's registers 4.064 to 4.523 ns, the tiles' 3.940 to 4.381 ns, the SRAMs 3.928 to 4.201 ns; tile alone 0.956 to 1.165 ns | r31 data, r09 |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 130.9 ps, mean `core_clk` arrival 4.270 ns at slow, port skew 0.206 ns (limit 0.5 ns) | r31 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass on RTL; gate-level runs pass on the synthesized and final netlists of both levels | bench, r31 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r31 |
| top routed size | reported | 41,619 cells, 832,398 um2 without fill; wire 3,482,922 um | r31 |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r31 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r31 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r31 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow, on sign-off's slow extraction | stage slacks within 1.0 ns | tile: 0.935 and 0.692 ns; reprocessor: 0.477 ns (2.319 / 2.795 / 2.623 / 2.330 ns) | r31 data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r31 data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r31 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% and 95.0% | r31 |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r31 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | r31 data |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.198% (2.38 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r31 |
| power of the workload | reported | tile 28.18 mW; top 208.48 mW in all, the tiles each at their own run's 28.18 mW | r31 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r31 |
| antennas, sign-off | ratio limits | tile and top pass (the tile's inputs are not checked for want of gate areas in its LEF) | r31 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, 8 items, none over | r31 data |
| electrical limits | Liberty and SDC limits, and 0.5 ns at the tiles' inputs | tile pass; top pass (19 of 19 items) | r31 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed); release bars (`signoff run --release`): tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed) | r31 |

Rows marked "data" were made by the project's own scripts on the databases of
that run (`scripts/check_loop_balance.py`, `scripts/check_cloned_loads.py`,
`scripts/flat_timing.py`, `scripts/insertion_delay.py`).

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
- the four-state simulation of the top;
- the self-tests of the loop balance, floorplan, cloned-load and four-state
  checks, each on an input that must fail.

It ends with a line `N passed, N failed`. From a clean checkout of commit
`93f83a2` with an empty HOME, it took 465 s on this machine, with 14
passed and 0 failed.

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
through all 16 chains, the four-state simulation, the supply feed points
(`scripts/supply_sources.py`: every tile must see the same TopMetal1 straps,
and the committed `[power]` sources must match the top's database), and a
stricter copy of the kit's antenna deck on the top's GDS
(`scripts/strict_antenna.py`), which sees the SRAMs' and tiles' inputs that
neither `signoff` nor the router's check judges, since the tile's LEF carries
no antenna areas. Each of these checks was seen to fail on a bad input: all
but the antenna and supply checks have a `--self-test` that runs it on one
and passes only if that fails, the antenna check failed on r10's and r19's
GDS, and the supply check failed on r19's database, whose three tile columns
saw three strap offsets. A check listed in
`signoff/pending` counts as open, not passed. With nothing pending,
`signoff run signoff/NAME.toml --release` applies the release bars, which
compare the figures with `runs/signoff.csv`.

On this machine (r31, from an empty build folder, beside other runs of
the same flow) the stages up to both levels' views took 76 minutes: the
tile's about 12 (its route stage 626 s), the top's placement, tree, root
and diode stages about five, its route stage 22 minutes (1,335 s), its ECO
stage 32 minutes (1,919 s) and its finish and abstract stages three. The
tile's sign-off then took 9 minutes, the top's 34 and `make own-checks`
13 (the strict antenna deck 12), 133 minutes in all. `runs/signoff.csv`
holds r31's figures, which its `--record` wrote.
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
drive strength and its nets are routed again. A fourth round, tried on
r29's route at commit `477b836` (r29e), ended further from setup and the
loop balance and was taken back (`runs/r29_routed_tree.rst`). `make signoff RECORD=--record` writes a run's figures to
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
