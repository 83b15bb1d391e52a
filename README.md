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

The routed top of r28d, the release run (drawn by `scripts/layout_picture.py`
from `final.odb`): tiles in light grey, SRAMs in dark grey, and the top's
cells coloured by unit (reprocessor red, with its lane in the second
cluster's street and its output FIFO at the east end; control blue, fill
writer orange, feeder green, selector purple in its strip at the middle's
east end, bank registers olive).

**Status: release 1.2 (tag `v1.2`), from release run r28d, with its figures
from the flow of commit `d5dd023`. Both levels pass the `signoff` command
(SIGNOFF PASS, tile and top, with `--record`), and every one of the
project's own checks passes on r28d's layout, so `signoff/pending` is
empty; both levels also pass the release bars (`signoff run --release`:
tile 29 passed, top 31 passed). That layout is not repeated from an empty
build folder: a clean rebuild at the same commit (r28e) gives another
routed top, whose clock tree misses the insertion delay requirement and
whose sign-off fails one antenna (below).**

The top's setup at slow is met by +0.083 ns, hold by +0.042 ns at fast.
`core_clk` reaches every sink of both levels from 3.855 to 4.515 ns at slow
(skew 0.660 ns; limits 4.6 ns and 0.7 ns): the top's registers from
4.040 ns and the tiles' from 3.990 ns, inside the window of 3.9 to 4.6 ns
that the port budgets assume, and the SRAMs from 3.855 ns, which the
architecture lets run early within the skew limit. The ECO stage sets the
last step of the root delay on the routed parasitics (two cells of the
root chain lengthened, 0.157 ns). Flat timing over both levels, the loop
balance, cloned loads, scan shift, four-state, floorplan, the supply feed
points and the strict antenna deck pass. The RTL is frozen and unchanged
since commit `cc7adfd`; the outlines of both levels are fixed in the
specification (Sizes, Outlines at RTL freeze).

r28d ran `make signoff RECORD=--record` at `d5dd023` on r27's build folder,
whose stages up to the top's route have that commit's inputs (r27 built
them from an empty folder on this machine at `2b3c255`); the ECO stage, the
finish, the views, both sign-off runs and the own checks ran at `d5dd023`.
r28e ran the same command at the same commit from an empty build folder:
the tile's views came out byte for byte as r27's and the top's stage stamps
up to detailed placement equal r27's, but its placed database differs, and
its route stage gave r25's and r26's route (global route after repair:
setup -0.589 ns, hold -0.771 ns, against r27's -0.317 and -0.102 ns). On
that route `core_clk` reaches the top's registers from 3.822 to 4.730 ns
at the ECO stage's first round, over 4.6 ns and 0.7 ns: the root chain's last cell drives the tree's root
buffer 1.3 mm away on one wire (0.625 ns for that stage against 0.419 ns on
r27's route), and one delay buffer drives two clock gates 0.9 mm apart.
r28e's top then fails sign-off's `antenna` check on one net (ratio 222
against 200) and misses the insertion delay (3.814 to 4.738 ns, skew
0.924 ns), the loop balance (spread 1.394 ns) and the strict antenna deck
(10 items over 220); its tile passes. The
stage stamps hash inputs, not outputs, so they show that r28d's stages have
the commit's inputs, not that a rebuild repeats them. `runs/r28_release.rst`
gives every step and figure of r28a to r28e. Release 1.1 (tag `v1.1`, r27)
and 1.0 (tag `v1.0`, r26) stand as they were tagged.

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. The function figures come from commit `cc7adfd`. "sign-off"
is the recorded run of the `signoff` command; both levels' are r28d's. The
tile's sign-off in r28d wrote the same figures as r09's, so rows that name
r09 hold for r28d's tile. r28d's top is r27's up to the route stage, whose
placement and tree repeated r22's figures.

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top +0.080 ns after the placement stage's repair | r02, r22, r27 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r09, r28d |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 ns, hold +0.095 ns (worst corner each); TNS 0 | r09, r28d |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.083 / +1.876 / +2.546 ns; hold +0.174 / +0.118 / +0.042 ns | r28d |
| top, sign-off, `shift` | setup and hold met | setup +18.25 / +18.99 / +19.40 ns; hold +0.174 / +0.118 / +0.042 ns at slow / typical / fast | r28d |
| flat timing over both levels (own script) | no negative slack | tile alone: equal to its sign-off figures; top with six tiles: setup 0.083 ns at slow in `func`, the reset's recovery into the tiles 0.128 ns (r27a, before the tiles' sign-off views took an input slew: -0.147 ns); hold 0.042 ns at fast; `shift` met | r09 data, r28d data |
| top after the tree, placement parasitics | setup and hold met | setup +0.288 ns, hold +0.085 ns after the root stage's repair | r22, r27 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.317 ns with the flow's extra 1.75 ns on the lane's stages 3 and 4, hold -0.102 ns, after repair (miss, left to the ECO stage); from an empty build folder at the same commit -0.589 and -0.771 ns (r28e) | r27, r28e |
| top routed, the flow's own extraction | setup and hold met at slow and fast | before the ECO stage setup -0.606 ns against the loop stages' targets, hold +0.016 ns, 153 electrical misses (tile inputs over 0.5 ns); after its three rounds and the final sizing setup +0.083 ns with those targets lifted, hold +0.042 ns, no electrical miss | r28d |
| top at global route | no overflow | 0 at the placement's and at the route stage's first global route; the route stage stops on overflow | r22, r27 |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; the registers within our window of 3.9 to 4.6 ns | 3.855 to 4.515 ns at slow, skew 0.660 ns; the top's registers 4.040 to 4.515 ns, the tiles' 3.990 to 4.341 ns, the SRAMs 3.855 to 4.010 ns (early within the skew limit); fast 1.700 to 1.976 ns; tile alone 0.956 to 1.165 ns; from an empty build folder the top's registers reach 4.730 ns (miss, r28e) | r28d data, r09, r28e |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 138.6 ps, mean `core_clk` arrival 4.292 ns at slow, port skew 0.252 ns (limit 0.5 ns) | r09, r28d |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 10 of 10 bench runs pass on RTL; gate-level runs pass on the synthesized and final netlists of both levels | bench, r09, r28d |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r09 |
| top routed size | reported | 40,793 cells, 812,256 um2 without fill; wire 3,338,500 um | r28d |
| top's own size | about 14,000 cells | 26,653 cells at synthesis | r22, r28d |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r22 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r22 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow, on sign-off's slow extraction | stage slacks within 1.0 ns | tile: 0.935 and 0.692 ns; reprocessor: 0.739 ns (1.738 / 1.593 / 2.332 / 1.684 ns) | r28d data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r28d data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r09, r28d |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% and 95.0% | r09, r28d |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r28d data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles | own script |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.186% (2.24 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r09 layout at `25a0ea7`, r28d |
| power of the workload | reported | tile 28.18 mW; top 206.87 mW in all, the tiles each at their own run's 28.18 mW | r28d |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r28d |
| antennas, sign-off | ratio limits | tile and top pass (the tile's inputs are not checked for want of gate areas in its LEF) | r28d |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, 0 items | r28d data |
| electrical limits | Liberty and SDC limits, and 0.5 ns at the tiles' inputs | tile pass; top pass (19 of 19 items) | r28d |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed) | r28d |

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
`32a795e` with an empty HOME, it took about 8 minutes on this machine beside
a top sign-off run, with 14 passed and 0 failed, most of it the top's
mutants (494 s).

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

On this machine (r28e, from an empty build folder) the tile's stages took
13 minutes (801 s), the top's route stage 28 minutes (1,668 s) and its
placement, tree and root stages about six, and the ECO stage 32 minutes
(1,892 s); in r28d the ECO stage took 34 minutes (2,022 s) and a whole
`signoff run` of the top about 30 minutes at six jobs (`drc` last, 1,708 s).
The insertion delay check holds the registers of both levels to 3.9 to
4.6 ns and every sink, SRAMs included, to 4.6 ns and 0.7 ns of skew. It
failed on r27's layout (the tiles' registers from 3.829 ns). The stage after the route, `eco`, runs three rounds on the routed
top's own extraction, with the tile's sign-off views: each repairs the
electrical limits (with `test_mode`'s case analysis lifted, a slew margin
of 25%, and a larger buffer where a capacitance miss is left), then setup by
sizing and buffering, then hold, with every unchanged cell locked in
legalization. The repairs run outside an incremental global route; the
nets on every changed cell lose their wires, and a full global route and
the detailed router route them again. Before its setup repair it sets loop
balance targets: each loop stage of the reprocessor whose worst slack lies
more than 0.8 ns below the best stage's is given the difference as setup
uncertainty (`ECO_LOOP_STAGES`, `ECO_LOOP_SPREAD`). Its first round also
sets the root delay on the routed parasitics (`flow/scripts/clock_window.tcl`,
`ECO_CLOCK_WINDOW`): it measures `core_clk` at every sink of both levels at
slow, midway between early and late, and swaps the root chain's fine delay
cells one at a time for the next longer cell of the same width (about
0.08 ns more each) until the registers' range is centred in 3.9 to 4.6 ns,
taking a swap back if the latest sink comes within 0.05 ns of 4.6 ns. After
the last round, a buffer still over its capacitance limit takes the next
drive strength and its nets are routed again. `make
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
