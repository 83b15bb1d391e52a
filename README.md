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

The routed top of r27, the release run (drawn by `scripts/layout_picture.py`
from `final.odb`): tiles in light grey, SRAMs in dark grey, and the top's
cells coloured by unit (reprocessor red, with its lane in the second
cluster's street and its output FIFO at the east end; control blue, fill
writer orange, feeder green, selector purple in its strip at the middle's
east end, bank registers olive).

**Status: release 1.1 (tag `v1.1`), from release run r27, with its figures
from commit `25a7a07`. Both levels pass the `signoff` command (SIGNOFF
PASS, tile and top). The block is not signed off in full: one of the
project's own checks misses.** The `core_clk` insertion delay over both
levels meets the requirement (at most 4.6 ns with at most 0.7 ns of skew:
3.691 to 4.351 ns at slow, skew 0.659 ns), but
not the project's own window of 3.9 to 4.6 ns, which the port budgets
assume for the top's registers: the eight SRAMs arrive at 3.691 to
3.849 ns, tile registers from 3.829 ns and top registers
from 3.876 ns. The miss stands in `signoff/pending`.

r27 rebuilt both levels from an empty build folder on this machine at
commit `2b3c255`, whose stages up to the top's route have the same inputs as
`25a7a07`'s; the top's ECO stage, its sign-off with `--record` (figures in
`runs/signoff.csv`) and the own checks ran at `25a7a07`, and the tile's
sign-off with `--record` at `3b87208`, which changes nothing that the tile's
sign-off reads. `runs/r27_rebuild.rst` gives every step, the runs
r27a to r27c that decided the flow's changes, and the figures. At `25a7a07`,
`make layout` finds every stage of both levels up to date on r27's build
folder, so the layout is the one that commit builds. Release 1.0 (tag
`v1.0`, r26) does not rebuild on this machine: its route stage gives another
routed top, on which its ECO stage stops (r27).

The top's setup at slow is met by +0.113 ns, hold by
+0.041 ns at fast. Flat timing over both levels, the loop balance,
cloned loads, scan shift, four-state, floorplan, the supply feed points and
the strict antenna deck pass. The RTL is frozen and unchanged since commit
`cc7adfd`; the outlines of both levels are fixed in the specification
(Sizes, Outlines at RTL freeze).

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`. "sign-off"
is the recorded run of the `signoff` command; both levels' are r27's. The
tile's sign-off in r27 wrote the same figures as r09's, so rows that name
r09 hold for r27's tile. The top's placement and tree in r27 repeated r22's
figures.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top +0.080 ns after the placement stage's repair | r02, r22, r27 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r09, r27 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 ns, hold +0.095 ns (worst corner each); TNS 0 | r09, r27 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.113 / +1.896 / +2.560 ns; hold +0.174 / +0.119 / +0.041 ns | r27 |
| top, sign-off, `shift` | setup and hold met | setup +18.25 / +18.99 / +19.40 ns; hold +0.174 / +0.119 / +0.041 ns at slow / typical / fast | r27 |
| flat timing over both levels (own script) | no negative slack | tile alone: equal to its sign-off figures; top with six tiles: setup 0.113 ns at slow in `func`, the reset's recovery into the tiles 0.148 ns (r27a, before the tiles' sign-off views took an input slew: -0.147 ns); hold 0.041 ns at fast; `shift` met | r09 data, r27 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.288 ns, hold +0.085 ns after the root stage's repair | r22, r27 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.317 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold -0.102 ns, after repair (miss, left to the ECO stage) | r27 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | before the ECO stage setup -0.606 ns against the loop stages' targets, hold +0.016 ns, 153 electrical misses (tile inputs over 0.5 ns); after its three rounds setup +0.113 ns with those targets lifted, hold +0.041 ns, no electrical miss | r27 |
| top at global route | no overflow | 0 at the placement's and at the route stage's first global route; the route stage stops on overflow | r22, r27 |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; our window 3.9 to 4.6 ns | 3.691 to 4.351 ns at slow, skew 0.659 ns: requirement met; under the window's 3.9 ns (miss): the SRAMs (3.691 to 3.849 ns), tile registers from 3.829 ns, top registers from 3.876 ns; latest the feeder's slot 3 index registers; tile alone 0.956 to 1.165 ns | r27 data, r09 |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 138.6 ps, mean `core_clk` arrival 4.130 ns at slow, port skew 0.254 ns (limit 0.5 ns) | r09, r27 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass on RTL; gate-level runs pass on the synthesized and final netlists of both levels | bench, r09, r27 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r09 |
| top routed size | reported | 40,799 cells, 812,367 um2 without fill; wire 3,336,900 um | r27 |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r22, r27 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r22 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r22 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow, on sign-off's slow extraction | stage slacks within 1.0 ns | tile: 0.935 and 0.692 ns; reprocessor: 0.762 ns (1.746 / 1.592 / 2.354 / 1.684 ns) | r27 data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r27 data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r09, r27 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% and 95.0% | r09, r27 |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r27 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | own script |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.186% (2.24 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r09 layout at `25a0ea7`, r27 |
| power of the workload | reported | tile 28.18 mW; top 206.87 mW in all, the tiles each at their own run's 28.18 mW | r27 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r27 |
| antennas, sign-off | ratio limits | tile and top pass (the tile's inputs are not checked for want of gate areas in its LEF) | r27 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, 0 items | r27 data |
| electrical limits | Liberty and SDC limits, and 0.5 ns at the tiles' inputs | tile pass; top pass (19 of 19 items) | r27 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed) | r27 |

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
`3927e5b` with an empty HOME, it took about 9 minutes on this machine beside
the release run's top flow, with 14 passed and 0 failed, most of it the
top's mutants (444 s).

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
`signoff/pending` counts as open, not passed.

On this machine (r27) the tile's stages took 13 minutes, the top's route
stage 27 minutes (1,612 s) and its placement, tree and root stages about ten,
and a whole `signoff run` of the top about 30 minutes at ten jobs (`drc`
last). The stage after the route, `eco`, runs three rounds on the routed
top's own extraction, with the tile's sign-off views: each repairs the
electrical limits (with `test_mode`'s case analysis lifted, a slew margin
of 25%, and a larger buffer where a capacitance miss is left), then setup by
sizing and buffering, then hold, with every unchanged cell locked in
legalization. The repairs run outside an incremental global route; the
nets on every changed cell lose their wires, and a full global route and
the detailed router route them again. Before its setup repair it sets loop
balance targets: each loop stage of the reprocessor whose worst slack lies
more than 0.8 ns below the best stage's is given the difference as setup
uncertainty (`ECO_LOOP_STAGES`, `ECO_LOOP_SPREAD`). `make
signoff RECORD=--record` writes a run's figures to `runs/signoff.csv` in
place of comparing them.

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
