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

![Top level after its clock tree](doc/images/top_placed.png)

The top after its clock tree, root delay and diodes (r17, drawn by
`scripts/layout_picture.py` from `4_2_diodes.odb`): tiles in light grey, SRAMs
in dark grey, and the top's cells coloured by unit (reprocessor red, control
blue, fill writer orange, feeder green, selector purple in its strip at the
middle's east end, bank registers olive). The reprocessor's control now
spreads through the first cluster's street, west of the strip.

**Status: not signed off.** The tile is signed off: a whole sign-off run with
its record gave SIGNOFF PASS (r09). The top routed to GDS once, with the flow
of commit `4c5cd98` (r10). A whole sign-off run of that layout, not recorded,
passed DRC and most other checks but missed setup by 2.475 ns at slow on the
selector's stage-1 comparison, and slew and capacitance limits on long nets.
The flow at this commit gives the selector its own placement strip, which
clears that path, and estimates the wires of each corner as sign-off extracts
them. Its route stage now stops in the first diode round after detailed
routing, on congested guides (r17), so this commit writes no routed top. RTL
freeze is not declared. Every check that has not passed stands in
`signoff/pending`. Figures below come from commit `25b4a3a` and the runs
named, unless a row names another commit.

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top -0.265 ns before the tree | r02, r10 |
| tile after routing, extracted | setup and hold met at slow and fast, both modes | setup +0.091 ns (slow), hold +0.095 ns (fast); `shift` +18.50 and +0.095 ns | r09 |
| tile flat timing (own script) | no negative slack | equal to the sign-off run's figures | r09 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.306 ns, hold +0.064 ns | r10 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | setup -1.682 ns (slow, miss), +2.493 ns (fast); hold +0.189 ns (slow), +0.044 ns (fast), nominal extraction at both corners | r10 |
| top routed, sign-off (not recorded) | setup and hold met in every mode and corner | setup -2.475 ns at slow (miss); removal in `shift` -0.025 ns at fast (miss) | r10, commit `4c5cd98` |
| top route stage, global-route estimates by corner | setup and hold met | setup -1.668 ns after repair, 21 endpoints on `u_reproc/go` (miss); hold +0.100 ns | r17 |
| top at global route, after the tree | no overflow | 0 with a 268 um street; 1,719 with the plan's 100 um; 156 with the selector's strip, after repair | r10, r17 |
| `core_clk` insertion delay, skew | at most 4.6 ns, 0.7 ns; our window 3.9 to 4.6 ns | top, placement parasitics: 4.020 to 4.544 ns, skew 0.523 ns (r10); 3.816 to 4.520 ns, skew 0.704 ns (r17, miss); tile alone 0.956 to 1.165 ns | r10, r17, r09 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass, on RTL and on the tile's synthesized and final netlists | bench, r09 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 placed, 299,706 um2 | r09 |
| top routed size | reported | 40,021 cells, 802,114 um2 without fill | r10 |
| top's own size | about 14,000 cells | 26,368 cells | r01 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.94% | r03 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r07 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow | stage slacks within 1.0 ns | tile routed: 0.889 and 0.620 ns; reprocessor, routed top: 1.836 ns (miss) | r09 data, r10 data |
| cloned register loads | at most 16 | tile routed: at most 16; routed top: 17 on two registers (miss) | r09 data, r10 data |
| line and branch coverage | 90% | 100% and 100% (tile) | r09 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 28 of 30 and 19 of 20 | r09, r04 |
| scan shift, every chain | pattern out unchanged after the chain's length | routed tile: 905 and 906 flops; routed top: all 16 chains | own script, r10 |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | own script |
| static IR drop | 1.5% tile, 1.5% top | tile 0.108%; top passed on r10's layout (not recorded) | r09, r10 |
| power of the workload | reported | tile 28.18 mW; top 37.08 mW on r10's layout (not recorded) | r09, r10 |
| DRC, LVS | clean | tile 0 and clean; top: every deck passed on r10's GDS; LVS open only on the tile's own run, which that copy lacked | r09, r10 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top r10: one SRAM input at 244.2 (miss) | r10 data |
| electrical limits, top | Liberty and SDC limits | r10: 8 slews over 2.507 ns, 49 pins over 300 fF at slow (miss) | r10 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | r09 |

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
`25b4a3a` it took about 11 minutes, with 14 passed and 0 failed, most of it the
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
fails, and the antenna check failed on r10's GDS. A check listed in
`signoff/pending` counts as open, not passed.

A whole `signoff run` of the top takes more than three hours, most of it in
the DRC decks (r10's layout: 8,518 s for `drc` at six cores).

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
