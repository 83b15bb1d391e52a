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

The routed top of r38, the clean rebuild of commit `72cfe81`, whose
`final.odb` r39 rebuilt byte for byte (drawn by
`scripts/layout_picture.py` from `final.odb`): tiles in light grey, SRAMs
in dark grey, and the top's cells coloured by unit (reprocessor red, with
its lane in the second cluster's street and reaching east past the
cluster, its output FIFO at the east end, AHB control blue, bank
registers olive).

**Status: release 1.6 (r39) is the latest signed-off release.
r39, `make signoff RECORD=--record` at commit `99ac658` from an empty
build folder, gave SIGNOFF PASS for the tile (28 passed) and for the top
(30 passed); every one of the project's own checks passed, the strict
antenna deck with no item over its limit (the fabric reset check, listed
among them from `4d21402`, ran apart at `1139ffc` and passed), and the
release bars
(`signoff run --release`) passed at both levels (tile 29 passed, top 31
passed) on r39's build. Release 1.6 changes no RTL, flow or limit: it
states the shortest low time of `fab_rst_n` (below), and r39 rebuilt
r38's databases byte for byte and repeated its figures to the last digit,
so the table's figures, which name r38, are r39's as well, and
`runs/signoff.csv` is r39's record, equal to r38's. Four ports miss the
0.03 ns of hold margin that release 1.4 aimed at, though sign-off meets
hold with its 0.05 ns uncertainty: the top's hold at fast is +0.004 ns at
the input `ahb_haddr[5]` and +0.023 ns at `ahb_haddr[4]`, and +0.018 and
+0.020 ns at the outputs `fec_data[51]` and `fec_data[36]` (see below and
the integration notes). The commits after `99ac658` add the fabric reset
check and change documents, run records and the README; no file that the
flow reads. Releases are named by their run and the run's commit; this
checkout carries no git tags.**

| release | run | commit of the run | verdict |
|---|---|---|---|
| 1.6 | r39 | `99ac658` | both levels SIGNOFF PASS, own checks pass, release bars pass; r38's databases and figures, with the shortest fabric reset stated |
| 1.5 | r38 | `72cfe81` | both levels SIGNOFF PASS, own checks pass, release bars pass; hold at fast +0.004 ns at an AHB input, under the 0.03 ns that release 1.4 aimed at |
| 1.4 | r34 | `eb07aec` | both levels SIGNOFF PASS, own checks pass, release bars pass; hold at fast +0.028 ns, under the release's 0.03 ns target at one SRAM input |
| 1.3 | r31 | `295b228` | both levels SIGNOFF PASS, own checks pass, release bars pass |
| 1.2 | r28d | see `runs/index.rst` | signed off |
| 1.1 | r27 | see `runs/index.rst` | signed off |
| 1.0 | r26 | see `runs/index.rst` | signed off |

What release 1.6 changed against release 1.5 (`runs/r39_release.rst`):

- The shortest fabric reset. A fabric reset lowers `req` and `snap_req`
  and restarts the `fab_clk` synchronizers from 0, while the core keeps
  `ack` and `snap_ack` high until it sees its request fall, and a
  sequencer in its last check cycle still applies and raises `ack` after
  the fall. A reset of about 1.5 ns released at the next `fab_clk` edge
  let such an acknowledge end a commit or snapshot written in the first
  cycle after it: the commit was lost without `COMMIT_IGNORED`, and a
  counter read returned the snapshot from before the reset while
  `SNAPSHOT_BUSY` was high. `fab_rst_n` must now stay low for at least
  eight `core_clk` periods (68.1 ns) while the core is out of reset
  (specification, Resets, which derives it; integration notes, Resets).
  The new check `scripts/fab_reset.py` passes at that width and fails at
  1.5 ns; the RTL is unchanged.

What release 1.5 changed against release 1.4 (`runs/r36_snapshot_crossing.rst`,
`runs/r38_release.rst`):

- The counter snapshot (commit `63bf11f`). A core reset alone cleared the
  counters' snapshot registers asynchronously to `fab_clk`, so a counter
  read whose address phase ended as the reset fell could return a mix of
  old and cleared bits. The snapshot registers now have no reset and
  change only inside the snapshot handshake, and a core reset clears a
  flag, `snap_valid`, that the `fab_clk` side synchronizes
  (specification, Counter snapshots; interface notes, Requests that
  meet). The bench's run `counter_reset` and the own check
  `scripts/snapshot_crossing.py` cover it, and sign-off's crossing check
  passed on r38's layout with the new synchronizer.
- The top's route stage leaves global-route overflow to the detailed
  router (commit `13c513d`): with the new RTL the global route
  overflows (24 gcells at the spine channel under SRAM 3 on r36a, where
  the stage stopped; 57 at the final congestion report on r38), and the
  detailed router cleared it to 0 violations (r36c, r38).
- A stage `window` after the ECO (commit `8a9b808`) puts a buffer beside
  each tile or SRAM input over its slew limit and moves the clock root
  delay chain again. On the same layout without it (r36d) the top failed
  sign-off's electrical check (`bc_start` reached `u_tile3` at 0.780 ns
  over a detoured net, against 0.5 ns) and its registers started at
  3.745 ns, under the 3.9 ns of the insertion delay check. In r38 the
  stage put one buffer at `u_tile3/bc_start` and lengthened the root
  chain by 0.26 ns: registers from 4.007 ns, the latest sink at 4.556 ns.
- Between the releases, commit `77ad678` changed the ECO stage's routing
  of its changes: a cell that keeps its master and place loses only the
  wires of the pins whose net changed (72 nets routed again for 35 delay
  cells on r34's route, instead of 730; r34c).

The tile is release 1.4's byte for byte (`final.odb` `9b5bb643`). The
top's thin hold at fast is at four ports, which the ECO stage's own hold
check leaves to sign-off: `ahb_haddr[5]` to
`u_control/u_ahb_regs/data_addr[3]`, whose register is clocked 0.26 ns
after the register from which the AHB inputs' delays count, `ahb_haddr[4]`,
and the FIFO outputs `fec_data[51]` and `fec_data[36]`. No delay was put
at any of them in this release.

The outlines of
both levels are fixed in the specification (Sizes, Outlines at RTL
freeze).

## Targets and results

Each figure names the run that made it; the runs, with their commits, are in
`runs/index.rst`. "sign-off" is the recorded run of the `signoff` command,
r38's at both levels, at `72cfe81`, whose function checks (bench,
coverage, mutants) ran on that commit's RTL. r38's tile is r34's, r33's,
r31's and r30's byte for byte (`final.odb` `9b5bb643`), and its sign-off
wrote the same figures as r09's, so rows that name r09 hold for r38's
tile. r38's top repeats r36e's byte for byte (`final.odb` `cd3eec1c`).

| target | required | measured | run |
|---|---|---|---|
| `core_clk` at the slow corner, placed | WNS at least -0.43 ns | tile +0.183 ns; top -0.178 ns after the placement stage's repair | r38 |
| tile, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.091 / +0.958 / +1.437 ns; hold +0.291 / +0.165 / +0.095 ns; TNS 0 | r38 |
| tile, sign-off, `shift` | setup and hold met | setup +18.50 / +18.98 / +19.25 ns; hold +0.291 / +0.165 / +0.095 ns | r38 |
| top, sign-off, `func` | setup and hold met at slow, typical and fast | setup +0.183 / +1.813 / +2.474 ns; hold +0.098 / +0.062 / +0.004 ns; TNS 0 | r38 |
| top, sign-off, `shift` | setup and hold met | setup +18.35 / +19.02 / +19.41 ns; hold +0.098 / +0.062 / +0.004 ns | r38 |
| hold margin, every level, mode and corner | at least 0.03 ns on sign-off's extraction (release 1.4's aim) | missed at the top at four ports: at fast +0.004 ns from `ahb_haddr[5]` to `u_control/u_ahb_regs/data_addr[3]` (in both modes; the register is clocked 0.26 ns after the register from which the AHB inputs' delays count), +0.023 ns from `ahb_haddr[4]`, +0.018 and +0.020 ns at the outputs `fec_data[51]` and `fec_data[36]`; tile +0.095 ns (fast); r34: top +0.028 ns | r38, r34 |
| flat timing over both levels (own script) | no negative slack | `func`: setup +0.183 ns at slow, hold +0.004 ns at fast; `shift`: setup +18.348 ns, hold +0.004 ns; worst paths across the tiles' edges: hold 0.108 ns out of and 0.369 ns into a tile at fast | r38 data |
| top after the tree, placement parasitics | setup and hold met | setup +0.278 ns, hold +0.098 ns after the root stage's repair | r38 |
| top route stage, global-route estimates by corner | setup and hold met | setup -0.027 ns and hold -0.593 ns after repair (-5.058 and -0.404 ns before); both are left to the ECO stage | r38 |
| top routed, the flow's own extraction | setup and hold met at slow and fast | at the ECO stage's first round setup -0.572 ns against the loop stages' targets, hold -0.501 ns, 167 electrical misses; after its three rounds setup +0.175 ns and hold +0.030 ns, then 21 of 26 endpoints under 0.04 ns of hold at fast alone took a delay cell; at the ECO's end setup +0.183 ns, hold +0.030 ns (six endpoints under 0.04 ns, the worst the port `fec_data[51]` at 0.019 ns), one electrical miss (`u_tile3/bc_start`), which the window stage's buffer cleared | r38 |
| top at global route | no overflow | missed: 57 gcells over (Metal2 4, Metal3 28, Metal4 10, Metal5 15), left to the detailed router, which ended at 0 violations and 0 antenna nets; on release 1.4's RTL 0 (r34) | r38, r34 |
| `core_clk` insertion delay and skew over both levels (own script) | at most 4.6 ns, skew at most 0.7 ns; the registers within our window of 3.9 to 4.6 ns | 4.007 to 4.556 ns at slow, skew 0.549 ns; the top's registers 4.007 to 4.556 ns, the tiles' 4.090 to 4.393 ns, the SRAMs 4.080 to 4.425 ns; tile alone 0.956 to 1.165 ns | r38 data, r09 |
| clocks, sign-off | command's limits | tile pass; top pass: clock slew at most 103.4 ps, mean `core_clk` arrival 4.325 ns at slow, port skew 0.161 ns on `core_clk` (limit 0.5 ns) and 0.337 ns on `fab_clk` (limit 0.6 ns) | r38 |
| sustained throughput | at most 1,280 cycles a burst | 1,156 (`FIGURE cycles_per_burst`) | bench `workload` |
| bit-exact output, cycle for cycle | every beat and cycle equal to the model | 11 of 11 bench runs pass on RTL, and gate-level runs pass on the synthesized and final netlists of both levels | r38 |
| tile size | about 17,000 cells | 18,370 cells at synthesis; 20,173 routed, 299,706 um2 | r38 |
| top routed size | reported | 41,545 cells, 830,585 um2 without fill; wire 3,459,137 um | r38 |
| top's own size | about 14,000 cells | 26,626 cells at synthesis | r38 |
| tile utilization at start | 58% | 58.10% | r02 |
| top utilization at start (placeable area) | 52% | 51.84% | r31 |
| top aspect | about 1.5 to 1 | 1.51 (2,824.32 x 1,871.10 um) | r38 |
| tile latency | at most 13 cycles, equal in all tiles | 10 cycles, by design | spec |
| loop balance at slow, on sign-off's slow extraction | stage slacks within 1.0 ns | tile: 0.935 and 0.692 ns; reprocessor: 0.757 ns (1.736 / 2.493 / 2.346 / 2.407 ns) | r38 data |
| cloned register loads | at most 16, scan loads counted | tile: at most 16; top: at most 16 | r38 data |
| line and branch coverage | 90% | tile 100% and 100%; top 99.5% and 98.9% | r38 |
| mutants | 26 of 30, 14 of 20 | tile 96.7% and 80.0%; top 93.3% (28 of 30) and 95.0% (19 of 20) | r38 |
| scan shift, every chain | pattern out unchanged after the chain's length | tile: 905 and 906 flops; top with the tiles: all 16 chains | r38 data |
| four-state, control outputs after reset | never unknown | none unknown in 600 cycles, every read's data known | r38 data |
| counter snapshot against a core reset (own script) | no `count_hold` load in a cycle in which a snapshot register changes | 0 loads over 40 reset positions 0.5 ns apart and 40 cut handshakes; release 1.4's RTL: 48 (`d8f120e`) | r38 data |
| static IR drop | 1.5% tile, 1.5% top | tile 0.110% (1.32 mV), fed where the top's TopMetal1 straps cross its Metal5 pins; top 0.181% (2.17 mV), fed at the crossings of a chip TopMetal2 grid of 10 um straps at 150 um | r38 |
| power of the workload | reported | tile 28.18 mW; top 208.79 mW in all (SRAMs 170.03 mW), the tiles each at their own run's 28.18 mW | r38 |
| DRC, LVS | clean | tile 0 and clean; top 0 (every deck, density not checked) and clean | r38 |
| antennas, sign-off | ratio limits | tile and top pass, the nets into the tiles judged by the tile's LEF values | r38 |
| antenna areas on the abstracts' pins | every signal pin that reaches a gate or a diffusion | tile 105 of 106 pins (`test_mode` reaches none); top 191 of 222 (the two supplies and 29 AHB inputs that no logic reads) | r38 |
| antennas, strict copy of the kit's deck (own script) | ratio at most 220 | top: pass, 38 items, none over, the highest 215.5 on Metal3 at the input of a repeater of the top (`wire24914`); r34: 0 items | r38 data, r34 data |
| hand-off views against the layout (own script) | LEF pins equal the database's; each port group's worst setup and hold from the slow and fast models within 0.05 ns of the routed top | pass: 222 pins and 305 rectangles equal; every group within 0.001 ns (the `ahb_` group's hold at fast reads -0.001 ns on both, counted from another register near the mean arrival than sign-off's) | r38 data |
| electrical limits | Liberty and SDC limits, and 0.5 ns at the tiles' inputs | tile pass; top pass (the worst tile input `u_tile3/bc_q[6]` at 0.386 ns) | r38 |
| sign-off verdict | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF PASS (30 passed); release bars (`signoff run --release`): tile SIGNOFF PASS (29 passed), top SIGNOFF PASS (31 passed); own checks pass | r38 |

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
- the fabric reset check (`scripts/fab_reset.py`), which puts a fabric
  reset of the shortest allowed low time, eight `core_clk` periods
  (68.08 ns), into 120 commit and 192 snapshot handshakes, writes `COMMIT`
  or `SNAPSHOT` in the first cycle after it and reads counters back to
  back, and watches both handshakes and the snapshot registers inside the
  design;
- the self-tests of the loop balance, floorplan, cloned-load, four-state,
  snapshot crossing and fabric reset checks, each on an input that must
  fail (for the fabric reset check, a reset of 1.5 ns released at the next
  `fab_clk` edge).

It ends with a line `N passed, N failed`. From a clean checkout of commit
`1139ffc` with an empty HOME, it took 479 s on this machine beside the
ECO stage of one flow run, with 18 passed and 0 failed.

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
and fabric reset checks, the supply feed points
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

On this machine (r38, from an empty build folder, with no other flow run
beside it) the stages up to both levels' views took 106 minutes: the
tile's about 17 (its route stage 839 s), the top's synthesis, placement,
tree, root and diode stages about eight, its route stage 32 minutes
(1,922 s), its ECO stage 37 minutes (2,227 s), its window stage seven
(428 s) and its finish and abstract stages four. The tile's sign-off then
took 9 minutes, the top's 35 and `make own-checks` 13 (the strict antenna
deck 11), 163 minutes in all (r34, beside two other runs, took 191).
`runs/signoff.csv` holds r38's figures, which its `--record` wrote and
r39's `--record` wrote again unchanged. r39, on the same machine with one
CI run beside its ECO stage, took 86 minutes to both levels' views (the
top's route stage 1,527 s, its ECO stage 1,852 s) and 2 h 27 min in all.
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
