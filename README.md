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

The routed top of r19 (drawn by `scripts/layout_picture.py` from `final.odb`):
tiles in light grey, SRAMs in dark grey, and the top's cells coloured by unit
(reprocessor red, control blue, fill writer orange, feeder green, selector
purple in its strip at the middle's east end, bank registers olive).

**Status: not signed off.** The tile is signed off: a whole sign-off run with
its record gave SIGNOFF PASS (r09). The top is routed to GDS by this commit's
flow (r19, first built at commit `59963c5`, whose flow this commit's equals),
and a whole sign-off run of it is recorded in `runs/signoff.csv`. It passed DRC
(every deck), LVS, IR drop, equivalence, the RTL comparison, gate-level
simulation, crossings, structure and the rest, and missed three checks:
`slack` (setup at slow by 0.871 ns on four endpoints of the reprocessor's lane,
hold by up to 0.049 ns on eight endpoints of its output FIFO), `electrical`
(the capacitance limit on 12 pins) and `clocks` (the clock slew limit at
typical on 3 clock pins). The project's own
checks miss the `core_clk` skew over both levels (0.958 ns against 0.7 ns),
flat timing (the same setup and hold misses), cloned loads (17 against 16) and
the strict antenna deck (two gates). Every miss stands in `signoff/pending`
with its figure. RTL freeze is declared at this commit: the RTL is unchanged
since commit `cc7adfd`, the misses are in the layout, and the outlines of both
levels are fixed in the specification (Sizes, Outlines at RTL freeze). Later RTL changes need a reason from
a report, a review or a failing test. Figures below come from this commit and
the runs named, unless a row names another commit.

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`. "sign-off"
is the recorded run of the `signoff` command; the top's is r19's, the tile's
r09's.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top -0.056 ns after the placement stage's repair | r02, r19 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r09 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 ns, hold +0.095 ns (worst corner each); TNS 0 | r09 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup -0.871 / +1.732 / +2.439 ns, TNS -1.917 ns at slow over 4 endpoints (miss); hold -0.024 / -0.009 / -0.049 ns, TNS -0.126 ns at fast over 8 endpoints (miss) | r19 |
| top, sign-off, `shift` | setup and hold met | setup +18.47 ns; hold -0.024 / -0.009 / -0.049 ns at slow / typical / fast (miss) | r19 |
| flat timing over both levels (own script) | no negative slack | tile alone: equal to its sign-off figures; top with six tiles, `func` slow: setup -0.871 ns, TNS -4.613 ns over 28 endpoints; hold -0.024 ns (slow), -0.049 ns (fast), both modes (miss); every path across the tile boundary passes | r09 data, r19 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.266 ns, hold +0.089 ns after the root stage's repair | r19 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | setup -0.871 ns (slow), +2.449 ns (fast); hold -0.024 ns (slow), -0.049 ns (fast): sign-off's figures | r19 |
| top route stage, global-route estimates by corner | setup and hold met | setup -1.344 ns, hold -0.282 ns (fast) after repair (miss) | r19 |
| top at global route | no overflow | 68 congested gcells at the first route, 84 after repair, left to the detailed router, which ended with 0 violations | r19 |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; our window 3.9 to 4.6 ns | 3.651 to 4.608 ns at slow, skew 0.958 ns (miss); the root stage read 3.859 to 4.494 ns, skew 0.635 ns, on placement parasitics; tile alone 0.956 to 1.165 ns | r19 data, r09 |
| clocks, sign-off | command's limits | tile pass; top: slew 172.6 ps at typical on 3 clock pins against 150 ps (miss); top's own registers: latency 4.058 ns, skew 0.837 ns at slow | r09, r19 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass on RTL; gate-level runs pass on the synthesized and final netlists of both levels | bench, r09, r19 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r09 |
| top routed size | reported | 41,081 cells, 820,735 um2 without fill; 129,542 cells over both levels | r19 |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r19 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r19 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r19 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow | stage slacks within 1.0 ns | tile: 0.889 and 0.620 ns; reprocessor: 0.548 ns | r09 data, r19 data |
| cloned register loads | at most 16 | tile: at most 16; top: 17 on two registers (miss) | r09 data, r19 data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r09, r19 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% and 95.0% | r09, r19 |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r09 data, r19 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | own script |
| static IR drop | 1.5% tile, 1.5% top | tile 0.108% (1.29 mV); top 0.175% (2.10 mV) | r09, r19 |
| power of the workload | reported | tile 28.18 mW; top 208.07 mW in all, of which 170.03 mW in the tiles and SRAMs (each tile at its own run's 28.18 mW) | r09, r19 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r09, r19 |
| antennas, sign-off | ratio limits | tile and top pass (the tile's inputs are not checked for want of gate areas) | r09, r19 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: a gate inside `u_tile5` at 1,575.1 and an SRAM 5 input at 226.0 (miss) | r19 data |
| electrical limits | Liberty and SDC limits | tile pass; top: 12 pins over 300 fF at slow, worst 342.0 fF (miss) | r09, r19 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS; top SIGNOFF OPEN (slack, clocks and electrical open) | r09, r19 |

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
`f2f4a53` it took about 12 minutes, with 14 passed and 0 failed, most of it the
top's mutants.

## Sign-off

```
make signoff
```

builds both levels to GDS (`make layout`) and their hand-off views into
`build/views/` (`make views`: GDS, LEF, Liberty at slow, typical and fast, each
written in a session with only its corner, netlist, SPEF and the resolved SDC of
both modes), runs `signoff run` on the tile and then on the top, and then
`scripts/own_checks.py`. That runs the project's own checks on the built levels:
floorplan and utilization, cloned-register loads, loop balance, `core_clk`
insertion delay and skew over both levels, flat timing across the hierarchy
(both netlists and SPEFs, both modes, slow and fast), the scan shift simulation
through all 16 chains, the four-state simulation, and a stricter copy of the
kit's antenna deck on the top's GDS (`scripts/strict_antenna.py`), which sees
the SRAMs' and tiles' inputs that neither `signoff` nor the router's check
judges. Each of these checks was seen to fail on a bad input: all but the
antenna check have a `--self-test` that runs it on one and passes only if that
fails, and the antenna check failed on r10's and r19's GDS. A check listed in
`signoff/pending` counts as open, not passed.

A whole `signoff run` of the top took about an hour at ten jobs on r19's
layout; `drc` was the last check to end, at 3,415 s (on r10's layout, at
8,518 s). The top's route stage takes about two hours (7,097 s in r19, 75
minutes of it in the detailed routes of two diode rounds).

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
