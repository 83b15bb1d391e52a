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

The routed top of r25 (drawn by `scripts/layout_picture.py` from `final.odb`):
tiles in light grey, SRAMs in dark grey, and the top's cells coloured by unit
(reprocessor red, with its lane in the second cluster's street and its output
FIFO at the east end; control blue, fill writer orange, feeder green,
selector purple in its strip at the middle's east end, bank registers olive).

**Status: not signed off, and release 1.0 not made.** The tile is signed off:
a whole sign-off run with its record gave SIGNOFF PASS (r09's layout, run
again at commit `25a0ea7` with the sign-off configuration that this commit
still has, which feeds its supply at the top's TopMetal1 crossings). The top is routed to GDS by this
commit's flow (r25), and a whole sign-off run of it is recorded in
`runs/signoff.csv`: SIGNOFF OPEN, with only `slack` open (setup at slow by
0.085 ns on four endpoints of the reprocessor's lane, from stage 4 into the
metric registers). Hold, the electrical limits and the clock limits now pass
(r22 missed all three). The project's own checks miss the loop balance in the
reprocessor's lane (spread 1.257 ns over 1.0 ns), the `core_clk` insertion
delay and skew (3.821 to 4.737 ns, skew 0.915 ns, over the limits of 4.6 ns
and 0.7 ns) and flat timing (the same setup miss, and the reset's recovery
into two tiles at -0.023 ns). Cloned loads, scan shift, four-state,
floorplan, the supply feed points and the strict antenna deck pass. Every
miss stands in `signoff/pending` with its figure. The RTL is frozen and
unchanged since commit `cc7adfd`; the outlines of both levels are fixed in
the specification (Sizes, Outlines at RTL freeze). Figures below come from
commit `376c7f5` and the runs named, unless a row names another commit.

Release 1.0 is not made. Two rebuilds from clean checkouts were started
and stopped: the first (commit `b79564d`) when the causes of
r22's electrical misses were found and fixed in `b313afc`, the second when
r25, which ran the same flow a stage ahead, showed worse setup and hold than
r22 before its ECO round. No release bars were run and no tag exists. The two
rebuilds reproduced the tile's stage reports through global routing and the
top's placed database bit for bit.

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`. "sign-off"
is the recorded run of the `signoff` command; the top's is r25's, and the
tile's was run again on r09's layout with this commit's configuration.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top +0.080 ns after the placement stage's repair | r02, r22 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r09 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 ns, hold +0.095 ns (worst corner each); TNS 0 | r09 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup -0.085 / +1.945 / +2.591 ns, TNS -0.195 ns at slow over 4 endpoints (miss); hold +0.191 / +0.128 / +0.030 ns | r25 |
| top, sign-off, `shift` | setup and hold met | setup +18.51 ns; hold +0.191 / +0.128 / +0.030 ns at slow / typical / fast | r25 |
| flat timing over both levels (own script) | no negative slack | tile alone: equal to its sign-off figures; top with six tiles: setup -0.085 ns, TNS -0.256 ns over 7 endpoints at slow (miss), the lane's miss and the reset's recovery into the metric registers of two tiles at -0.023 ns; hold met | r09 data, r25 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.288 ns, hold +0.085 ns after the root stage's repair | r22 (r25 shares its stages up to the route) |
| top routed, the flow's own extraction | setup and hold met at slow and fast | before the ECO round setup -0.579 ns, hold -0.137 ns at fast; after it setup -0.658 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold +0.030 ns | r25 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.589 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold -0.771 ns, 0 electrical misses, after repair (miss) | r25 |
| top at global route | no overflow | 0 at the placement's and at the route stage's first global route; the route stage stops on overflow | r22, r25 |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; our window 3.9 to 4.6 ns | 3.821 to 4.737 ns at slow, skew 0.915 ns (miss): the selector's fifth capture registers latest, behind a clock gate whose clock input net carries 331 fF; tile alone 0.956 to 1.165 ns | r25 data, r09 |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 133.5 ps at typical, mean `core_clk` arrival 4.295 ns at slow, port skew 0.321 ns (limit 0.5 ns) | r09, r25 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass on RTL; gate-level runs pass on the synthesized and final netlists of both levels | bench, r09, r25 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r09 |
| top routed size | reported | 40,549 cells, 806,818 um2 without fill | r25 |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r22 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r22 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r22 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow | stage slacks within 1.0 ns | tile: 0.889 and 0.620 ns; reprocessor: 1.257 ns (1.778 / 1.279 / 2.536 / 1.303 ns) (miss) | r09 data, r25 data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r09 data, r25 data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r09, r25 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% and 95.0% | r09, r25 |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r09 data, r25 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | own script |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.191% (2.29 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r09 layout at `25a0ea7`, r25 |
| power of the workload | reported | tile 28.18 mW; top 206.90 mW in all, of which 170.03 mW in the tiles and SRAMs (each tile at its own run's 28.18 mW) | r09, r25 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r09, r25 |
| antennas, sign-off | ratio limits | tile and top pass (the tile's inputs are not checked for want of gate areas in its LEF) | r09, r25 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, no item over 200 | r25 data |
| electrical limits | Liberty and SDC limits | tile pass; top pass: worst capacitance 297 fF at slow, worst slew an SRAM enable at 0.469 ns against 0.595 ns | r09, r25 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS; top SIGNOFF OPEN (slack open) | r09 layout at `25a0ea7`, r25 |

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
`376c7f5`, with this commit's pending list, it took about 12 minutes, with 14
passed and 0 failed, most of it the top's mutants.

## Sign-off

```
make signoff
```

builds both levels to GDS (`make layout`) and their hand-off views into
`build/views/` (`make views`: GDS, LEF, Liberty at slow, typical and fast, each
written in a session with only its corner, netlist, SPEF of each corner and the resolved SDC of
both modes), runs `signoff run` on the tile and then on the top, and then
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

A whole `signoff run` of the top took about 63 minutes at ten jobs on r25's
layout; `drc` was the last check to end, at 3,752 s. The top's route stage
took 87 minutes in r25 (5,230 s, with three diode rounds), and its placement,
tree and root stages about a quarter of an hour. The stage after it, `eco`,
repairs once on the routed top's own extraction (electrical limits, setup by
sizing and pin swaps, hold), with every unchanged cell locked in
legalization, routes the touched nets again and reports; it took 28 minutes
in r25. `make signoff RECORD=--record` writes a run's figures to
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
