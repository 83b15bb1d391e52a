CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(CONFIG_DIR)/../..)
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/msdd_top.json
BUILD_DIR ?= $(PROJECT_ROOT)/build/flow
LEVEL = top

SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE_DIR = $(BUILD_DIR)/msdd_tile

# SYNTHESIS
export DESIGN_NAME = msdd_top
export DESIGN_NICKNAME = msdd_top
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/msdd_top.func.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/msdd_top.sdc
export SDC_VARIABLES = sdc_mode flow
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = msdd_tile
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export NUM_CORES = 4
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_DIR)/msdd_tile.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_DIR)/msdd_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_DIR)/msdd_tile_fast.lib
export TYPICAL_LIBS = $(ADDITIONAL_LIBS) $(TILE_DIR)/msdd_tile_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(TILE_DIR)/final.gds
# The input slew that the sign-off views are written for at slow, and
# that they give their data inputs as max_transition (abstract.tcl).
export VIEW_INPUT_SLEW = 0.5

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_MARGIN = 4.0
export REMOVE_ABC_BUFFERS = 1
export TILE_CHANNEL = 30
export SPINE_CHANNEL = 45
export PIN_STRIP = 30
# The channelizer end's least width; at 0 it takes its own density. Ends of
# 80 and 150 um crowded the middle and overflowed worse (r10).
export CHANNELIZER_END = 0
# The street puts each SRAM row about one cell row from the spine's edge,
# so that the traffic past each cluster runs through its street. At 100 um
# the channelizer end overflowed after the clock tree; at 268 um the global
# route is clean (r10).
export SRAM_STREET = 268
export SRAM_GAP = 40
export MACRO_HALO = 10
export PIN_LAYERS = Metal2 Metal4

# The fill writer's burst records are read in the middle, and so are the
# reprocessor's queue and slots, whose bank frees reach ch_ready in the same
# cycle. The selector has a region of its own at the east end of the
# middle, capture registers included: with the capture registers at the
# tiles' pins, the comparison of a western tile's lanes crossed an SRAM
# cluster four times and missed setup by 2.5 ns at sign-off. The tiles give
# the top 6 ns for the metric wires.
export WEST_MODULES = u_fill
export MIDDLE_MODULES = u_fill/g_record
export SELECTOR_MODULES = u_selector
# u_reproc/u_lane_gate clocks the lane's input registers (lane_i, lane_q
# and lane_freq), which placement puts in the middle. It stands at the
# decoder end until the tree builder moves it to the centre of its
# registers. Placed with them from the start (r32b), it gave a tree of
# 0.13 ns less skew, but the route stage's global route overflowed at
# the mouth of the channel between the western southern tiles.
export EAST_MODULES = u_reproc/u_lane_gate u_reproc/u_fifo
# The reprocessor's lane fills the second cluster's street with that
# cluster's bank registers, between the read data and the output FIFO at
# the east end. Spread over the street and the east end with the FIFO, its
# stage 3 missed setup by 0.87 ns at sign-off (r19). At the placement's
# global route its worst stage read +0.095 ns in the street, and -0.327 ns
# in a box of its own at the east end with the FIFO in the street (r22),
# both with the flow's early capture of stages 3 and 4.
# The street alone held the lane at 70% (155,246 um2 of cells in
# 221,952 um2); the clock tree and its repair added 21,000 um2 there, 83%
# with 25 um bins up to 120%, and legalization moved 2,600 of the lane's
# cells, up to 144 um along their rows. Stage 4 went from 2.082 ns at
# placement to 0.909 ns after the tree, and sign-off read 0.458 ns against
# stage 3's 2.300 ns (r30). So the lane's box reaches east past the
# cluster to LANE_DENSITY; at 0.61 it is as dense as the decoder end's box
# beside it.
export LANE_MODULES = u_reproc/u_lane g_bank[4] g_bank[5] g_bank[6] g_bank[7]
export LANE_SITE = street
export LANE_DENSITY = 0.61
# Registers that go to the decoder end with their input cones
export EAST_CONES = u_reproc/go
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_MARGIN REMOVE_ABC_BUFFERS TILE_CHANNEL SPINE_CHANNEL PIN_STRIP CHANNELIZER_END \
  SRAM_STREET SRAM_GAP MACRO_HALO PIN_LAYERS WEST_MODULES MIDDLE_MODULES SELECTOR_MODULES EAST_MODULES EAST_CONES \
  LANE_MODULES LANE_SITE LANE_DENSITY

# POWER GRID
export GRID_STRAP_WIDTH = 2.2
export GRID_STRAP_PITCH = 75.6
export GRID_RAIL_STRAP_WIDTH = 1.2
export GRID_RAIL_STRAP_PITCH = 50.4
export GRID_SRAM_WIDTH = 2.0
export GRID_SRAM_PITCH = 20.0
# TopMetal1 pitch as a share of the tile step (918.72 + 29.76 um): 13 gives
# 72.96 um. At the Metal5 pitch of 75.6 um each tile column saw other straps.
export GRID_PIN_PITCHES_PER_TILE = 13
GRID_SETTINGS = GRID_STRAP_WIDTH GRID_STRAP_PITCH GRID_RAIL_STRAP_WIDTH GRID_RAIL_STRAP_PITCH GRID_SRAM_WIDTH GRID_SRAM_PITCH \
  GRID_PIN_PITCHES_PER_TILE

# PLACEMENT
export PLACE_DENSITY = 0.65
export PLACE_REPAIR_MARGINS = -cap_margin 25 -slew_margin 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLONING
export CLONE_REGISTERS = ^u_feeder/ ^phase\[ /active_enable\[ slot\[ _side\[
export CLONE_MAX_LOADS = 16
export CLONE_SCAN_ROOM = 1
# The top has clones at 16 loads, which gate cloning in later repairs
# pushed to 17.
export SKIP_GATE_CLONING = 1

# PLACEMENT
# optimize_mirroring gave one of two placements from one input here (the
# note in load.tcl), and every later stage follows it, so the top leaves
# it out; the placed wire length is about 1% longer.
export MIRROR_CELLS = 0

# SCAN
export SCAN_CHAINS = core_clk scan_in[12] scan_out[12] core_clk scan_in[13] scan_out[13] \
  core_clk scan_in[14] scan_out[14] fab_clk scan_in[15] scan_out[15]

# ROUTING
# The top's detailed route is the longest step of the flow.
export ROUTE_THREADS = 8

# The route stage leaves the overflow that remains after the global
# router's own iterations to the detailed router, which either clears it
# or leaves violations for the stage's summary and the sign-off's DRC.
# With the counters' snapshot registers without reset, the timing-driven
# global route left 24 gcells over at the spine channel under SRAM 3
# (r36a); the global route that is not timing-driven left 57, and the
# detailed router cleared them to 0 violations after its sixth iteration
# (r36c).
export GLOBAL_ROUTE_CONGESTION = allow
export ROUTE_CORNER_RC = 1
export HOLD_ON_PLACEMENT = 1
export REPAIR_CASE_PORTS = test_mode 0
# Halo of 10 um and 2 um more
export MACRO_TIE_GAP = 12
# Hold margin on placement estimates. At 0.16 ns (r25a) 3,395 endpoints
# fell under it against 59 at 0.1 ns, 3,061 hold cells went in, and the
# global route after them overflowed.
export ROUTE_HOLD_MARGIN = 0.1
export ROUTE_SETUP_MARGIN = 0.1
export ROUTE_LAST_MARGINS = -slew_margin 20 -cap_margin 20

# ECO
# Rounds of repair on the routed database's extracted parasitics. On r22 a
# round that buffered for setup and let legalization move any cell touched
# 200 nets, which took 80 minutes to route again; only new and resized cells
# now move. r25's one round, which repaired setup by sizing alone and was
# timed with the flow's early capture of loop stages 3 and 4, left setup
# 0.085 ns short at sign-off and the loop's spread at 1.417 ns. On r25's
# routed database a round that also buffers for setup started its second
# round 0.105 ns nearer the loop targets than one that only sized (r26
# probes d and c). A second round repairs on the wires of the first. With
# the tiles' sign-off views limiting their inputs' slew, the first round
# buffered 153 electrical misses and routed 799 nets again, and two rounds
# left 4 slew misses at tile pins (r27): a third round repairs on the
# wires of the second.
export ECO_ROUNDS = 3
# What a round repairs: electrical (slew, capacitance and fanout), setup
# (sizing and buffering), sizing (setup by sizing and pin swaps only) and
# hold.
export ECO_REPAIRS = electrical setup hold
export ECO_LOCK_PLACEMENT = 1
# The setup margin of each round's repair, over the slacks that it reads
# on the extraction for unchanged nets and on estimates for changed ones.
# With 0.05 ns and the route stage's wire estimates, r30k's third round
# repaired to +0.061 ns and its extraction then read -0.624 ns; with the
# platform's figures r29's third round went from +0.054 to -0.084 ns. With
# 0.2 ns r30l's second and third rounds started at -0.446 and -0.759 ns:
# the wider margin laid more buffers in the lane's full street on the same
# optimistic estimates. 0.1 ns goes with the estimates' capacitance scaled
# to r30k's extraction (ECO_WIRE_CAP_SCALE).
export ECO_SETUP_MARGIN = 0.1
# The capacitance of the estimates for the nets that a round routes again,
# over the corner's figures (set_corner_wire_rc in wire_rc.tcl). On r30k's
# ECO database the estimates read the 40 worst paths of the reprocessor's
# lane 0.447 ns faster than their extraction (mean, rms 0.450 ns): the
# lane's street is 80 to 100% full in 25 um bins, and its extracted wire
# capacitance 20 to 40% over the estimates. With 1.1 times the capacitance
# they read 0.147 ns faster, with 1.15 times 0.001 ns slower (rms
# 0.042 ns), with 1.2 times 0.149 ns slower; the wires' resistance moved
# them little.
export ECO_WIRE_CAP_SCALE = 1.15
# What `make -C flow top-wire-cap-fit` fits the scale on: the worst paths
# into the lane's registers, and the scales that it tries.
export FIT_ENDPOINTS = u_reproc/u_lane/*
export FIT_PATHS = 40
export FIT_SCALES = 1.0 1.1 1.15 1.2
# How many times a round repairs setup again on its legalized cells while
# setup misses, before routing them (reroute_changes in eco.tcl).
export ECO_LEGALIZED_REPAIRS = 1
# The rounds whose setup repair may buffer; the later ones size, swap pins
# and take buffers out (repair_round_setup in eco.tcl).
export ECO_BUFFER_ROUNDS = 1
# The slew at typical over which a register's clock pin gets a buffer of
# its own after the last round (split_clock_sinks in eco.tcl): 10 ps under
# sign-off's 150 ps, for the new wires.
export ECO_CLOCK_SINK_SLEW = 0.14
# The hold slack at fast alone on the last extraction, in each mode of
# sign-off, under which an endpoint gets a delay cell (hold_patches in eco.tcl), and the setup slack
# that it needs for one. 0.04 ns leaves 0.01 ns over the release's 0.03 ns
# for the routing of the delay cells' nets.
export ECO_HOLD_TARGET = 0.04
export ECO_HOLD_SETUP_ROOM = 1.0
export ECO_HOLD_SDC = $(PROJECT_ROOT)/constraints/msdd_top.func.sdc $(PROJECT_ROOT)/constraints/msdd_top.shift.sdc
# The reprocessor's loop stages, and the spread of their worst setup slacks
# that each round's setup repair aims at: 0.8 ns leaves 0.2 ns of the loop
# balance's 1.0 ns to the new wires.
export ECO_LOOP_STAGES = u_reproc/u_lane/loop_s1_* u_reproc/u_lane/loop_s2_* u_reproc/u_lane/loop_s3_* u_reproc/u_lane/loop_s4_*
export ECO_LOOP_SPREAD = 0.8
# The libraries that the ECO stage repairs against: the tile's sign-off
# views, timed on its extraction scaled as sign-off scales it, where the
# stages before it place and route with the nominal ones. With the nominal
# slow view, the reset's recovery into two tiles passed at the top's
# sign-off and missed by 0.020 ns in flat timing over both levels (r26).
export ECO_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_DIR)/msdd_tile_slow_signoff.lib
export ECO_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_DIR)/msdd_tile_fast_signoff.lib
# The registers' window of core_clk arrivals at slow, from the pin, and the
# margin kept below its end (clock_window.tcl): the neighbours' registers
# are clocked 3.9 to 4.6 ns after the chip's root. The first ECO round
# lengthens the root's delay chain on the routed parasitics until the
# registers of both levels are centred in it; on r27 the root stage, which
# times late arrivals on placement estimates, left the tiles' registers
# from 3.829 ns and the latest sink at 4.351 ns. The fourth figure is the
# spread under the latest sink within which the first round first delays
# the early branches of the routed tree (clock_window.tcl): r29b's route
# left the sinks over 0.845 ns, though the root stage had balanced them to
# 0.483 ns on placement estimates. 0.65 ns keeps 0.05 ns of the skew
# limit and moves no branch that already lies within it.
export ECO_CLOCK_WINDOW = 3.9 4.6 0.05 0.65
# The spread under the latest sink within which the root stage delays the
# early branches of the built tree, on placement estimates
# (clock_root.tcl); empty leaves the branches as the tree builder made them.
# With 0.45 ns the root stage delayed the branch that holds part of the
# reprocessor lane's registers (delaynet_164), and the route stage then
# ended at -3.970 ns (r29a) and -2.817 ns (r29b) of setup in the lane,
# against -0.317 ns (r27) and -0.589 ns (r28e) without it; the ECO stage
# balances the routed tree instead (ECO_CLOCK_WINDOW).
export CLOCK_BALANCE_SPREAD =
