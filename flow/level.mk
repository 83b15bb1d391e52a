FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/$(DESIGN)/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_DIR
BUILD_DIR ?= $(PROJECT_ROOT)/build/flow
export WORK_DIR := $(BUILD_DIR)/$(DESIGN)
ORFS_WORK := $(WORK_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

STAGE := python3 $(FLOW_DIR)/scripts/stage.py
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SCRIPTS := $(FLOW_DIR)/scripts

# Every OpenROAD stage reads the libraries, and those that time paths read
# the flow's constraints too
COMMON_SETTINGS := DESIGN_NAME PLATFORM_DIR ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS
COMMON_INPUTS := $(SCRIPTS)/load.tcl $(ADDITIONAL_LEFS) $(ADDITIONAL_SLOW_LIBS)
TIMING_SETTINGS := FLOW_SDC SDC_VARIABLES

.PHONY: synth floorplan scan pdn gpl clone stitch dpl place abstract check
place: dpl

# SYNTHESIS
# ORFS synthesizes into a folder of its own, which is emptied first so that
# its date-based rules cannot skip a step.
SYNTH_SETTINGS := DESIGN_NAME PLATFORM VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_BLACKBOXES \
  SYNTH_MINIMUM_KEEP_SIZE ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_LIBS DONT_USE_CELLS
synth:
	@$(STAGE) --name $(DESIGN)-synth --stamp $(WORK_DIR)/stamps/synth --log $(WORK_DIR)/logs/1_synth.log \
	  --inputs $(VERILOG_FILES) --outputs $(WORK_DIR)/1_synth.v \
	  --settings $(SYNTH_SETTINGS) -- bash -c '\
	    rm -rf $(ORFS_WORK) && mkdir -p $(WORK_DIR)/reports && \
	    make --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(DESIGN)/config.mk \
	      WORK_HOME=$(ORFS_WORK) $(ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(WORK_DIR)/1_synth.v && \
	    python3 $(SCRIPTS)/drop_block_parameters.py $(WORK_DIR)/1_synth.v $(SYNTH_BLACKBOXES) && \
	    cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(WORK_DIR)/reports/synth_stat.txt'

# openroad_stage(stage, script, input, output, settings, more inputs, threads)
define openroad_stage
$(1):
	@$$(STAGE) --name $$(DESIGN)-$(1) --stamp $$(WORK_DIR)/stamps/$(1) --log $$(WORK_DIR)/logs/$(basename $(4)).log \
	  --inputs $$(SCRIPTS)/$(2).tcl $$(COMMON_INPUTS) $$(WORK_DIR)/$(3) $(6) --outputs $$(WORK_DIR)/$(4) \
	  --settings $$(COMMON_SETTINGS) $(5) --scan-log -- \
	  env STAGE_INPUT=$$(WORK_DIR)/$(3) STAGE_OUTPUT=$$(WORK_DIR)/$(4) REPORTS=$$(WORK_DIR)/reports \
	  openroad -no_init -no_splash -threads $(or $(7),4) -exit $$(SCRIPTS)/$(2).tcl
endef

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
# The top places the tile by the views of its own placed database.
floorplan: synth $(if $(filter top,$(LEVEL)),tile-views)
.PHONY: tile-views
tile-views:
	@$(MAKE) -f $(FLOW_DIR)/level.mk DESIGN=msdd_tile abstract
$(eval $(call openroad_stage,floorplan,floorplan_$(LEVEL),1_synth.v,2_1_floorplan.odb,$(FLOORPLAN_SETTINGS)))
scan: floorplan
$(eval $(call openroad_stage,scan,scan_replace,2_1_floorplan.odb,2_2_scan.odb,))
pdn: scan
$(eval $(call openroad_stage,pdn,pdn_$(LEVEL),2_2_scan.odb,2_3_pdn.odb,$(GRID_SETTINGS)))

# PLACEMENT
gpl: pdn
$(eval $(call openroad_stage,gpl,global_place,2_3_pdn.odb,3_1_gpl.odb,$(TIMING_SETTINGS) PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(FLOW_SDC)))
clone: gpl
$(eval $(call openroad_stage,clone,clone,3_1_gpl.odb,3_2_clone.odb,CLONE_REGISTERS CLONE_MAX_LOADS CLONE_SCAN_ROOM))
stitch: clone
$(eval $(call openroad_stage,stitch,stitch,3_2_clone.odb,3_3_stitch.odb,SCAN_CHAINS,$(WORK_DIR)/1_synth.v))
dpl: stitch
$(eval $(call openroad_stage,dpl,detail_place,3_3_stitch.odb,3_place.odb,$(TIMING_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_GATE_CLONING PLACE_REPAIR_MARGINS MIRROR_CELLS,$(FLOW_SDC)))

# GLOBAL ROUTE OF THE PLACED DESIGN
# Routability of the placement: overflow by layer and region, and a map
.PHONY: grt
grt: dpl
$(eval $(call openroad_stage,grt,global_route,3_place.odb,3_4_grt.odb,$(TIMING_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPINE_CHANNEL,$(FLOW_SDC)))

# CLOCK TREE AND ROUTING
# These stages repair setup at the slow corner and hold at the fast one, so
# they read the blocks' fast views too.
.PHONY: cts route finish
BACKEND_SETTINGS := $(TIMING_SETTINGS) ADDITIONAL_FAST_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_GATE_CLONING MIRROR_CELLS
BACKEND_INPUTS := $(FLOW_SDC) $(SCRIPTS)/corners.tcl $(ADDITIONAL_FAST_LIBS)
cts: dpl
$(eval $(call openroad_stage,cts,cts,3_place.odb,4_cts.odb,$(BACKEND_SETTINGS),$(BACKEND_INPUTS)))

# The top delays its tree at the root into the chip's insertion window, and
# puts antenna diodes at the tiles' edges and the SRAMs' inputs.
ifeq ($(LEVEL),top)
.PHONY: root diodes
root: cts
$(eval $(call openroad_stage,root,clock_root,4_cts.odb,4_1_root.odb,$(BACKEND_SETTINGS) CLOCK_BALANCE_SPREAD,$(BACKEND_INPUTS) $(SCRIPTS)/clock_edit.tcl))
diodes: root
$(eval $(call openroad_stage,diodes,antenna_diodes,4_1_root.odb,4_2_diodes.odb,,))
route: diodes
ROUTE_INPUT := 4_2_diodes.odb
else
route: cts
ROUTE_INPUT := 4_cts.odb
endif
$(eval $(call openroad_stage,route,route,$(ROUTE_INPUT),5_route.odb,$(BACKEND_SETTINGS) GLOBAL_ROUTE_CONGESTION ROUTE_CORNER_RC HOLD_ON_PLACEMENT \
  REPAIR_CASE_PORTS MACRO_TIE_GAP ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_LAST_MARGINS,$(BACKEND_INPUTS) $(SCRIPTS)/wire_rc.tcl,$(ROUTE_THREADS)))

# ECO ON EXTRACTED PARASITICS
# The top repairs what the extraction of its routed database shows, which
# the route stage's estimates missed.
ifeq ($(LEVEL),top)
.PHONY: eco
eco: route
$(eval $(call openroad_stage,eco,eco,5_route.odb,5_1_eco.odb,$(BACKEND_SETTINGS) ECO_ROUNDS ECO_REPAIRS ECO_LOCK_PLACEMENT ECO_LOOP_STAGES ECO_LOOP_SPREAD \
  ECO_SLOW_LIBS ECO_FAST_LIBS ECO_CLOCK_WINDOW REPAIR_CASE_PORTS ROUTE_CORNER_RC ECO_SETUP_MARGIN ECO_LEGALIZED_REPAIRS ECO_CLOCK_SINK_SLEW ECO_HOLD_TARGET ECO_HOLD_SETUP_ROOM ECO_HOLD_SDC ECO_WIRE_CAP_SCALE ECO_BUFFER_ROUNDS TYPICAL_LIBS,$(BACKEND_INPUTS) \
  $(SCRIPTS)/extract.tcl $(SCRIPTS)/clock_edit.tcl $(SCRIPTS)/clock_window.tcl $(SCRIPTS)/wire_rc.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/hold_check.tcl $(ECO_HOLD_SDC) \
  $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(TYPICAL_LIBS),$(ROUTE_THREADS)))

# ROOT DELAY AGAIN ON THE ECO'S OUTPUT
# The ECO's rounds route clock nets again after its first round has set
# the root delay, so the root chain is moved once more on the extraction of
# its output (root_window.tcl).
.PHONY: window
window: eco
$(eval $(call openroad_stage,window,root_window,5_1_eco.odb,5_2_window.odb,$(BACKEND_SETTINGS) ECO_SLOW_LIBS ECO_FAST_LIBS ECO_CLOCK_WINDOW ROUTE_CORNER_RC,$(BACKEND_INPUTS) \
  $(SCRIPTS)/extract.tcl $(SCRIPTS)/clock_edit.tcl $(SCRIPTS)/clock_window.tcl $(SCRIPTS)/wire_rc.tcl $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS),$(ROUTE_THREADS)))
finish: window
FINISH_INPUT := 5_2_window.odb
# The fit of ECO_WIRE_CAP_SCALE on the ECO's output and its last
# extraction (wire_cap_fit.tcl); no other target runs it.
.PHONY: wire-cap-fit
wire-cap-fit:
	@env STAGE_SETTINGS="$(COMMON_SETTINGS) $(TIMING_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SLOW_LIBS ECO_FAST_LIBS \
	  FIT_ENDPOINTS FIT_PATHS FIT_SCALES" FIT_DB=$(WORK_DIR)/5_1_eco.odb \
	  FIT_SPEF=$(firstword $(wildcard $(WORK_DIR)/5_1_eco_sized.spef) $(WORK_DIR)/5_1_eco_final.spef) \
	  REPORTS=$(WORK_DIR)/reports $(OPENROAD) $(SCRIPTS)/wire_cap_fit.tcl
else
finish: route
FINISH_INPUT := 5_route.odb
endif

# FILL, FINAL DATABASE AND STREAM
finish:
	@$(STAGE) --name $(DESIGN)-finish --stamp $(WORK_DIR)/stamps/finish --log $(WORK_DIR)/logs/6_finish.log \
	  --inputs $(SCRIPTS)/finish.tcl $(COMMON_INPUTS) $(BACKEND_INPUTS) $(ADDITIONAL_GDS) $(WORK_DIR)/$(FINISH_INPUT) \
	  --outputs $(foreach type,odb def v gds spef,$(WORK_DIR)/final.$(type)) \
	  --settings $(COMMON_SETTINGS) $(BACKEND_SETTINGS) ADDITIONAL_GDS --scan-log -- \
	  env STAGE_INPUT=$(WORK_DIR)/$(FINISH_INPUT) STAGE_OUTPUT=$(WORK_DIR)/final.odb REPORTS=$(WORK_DIR)/reports \
	  $(OPENROAD) $(SCRIPTS)/finish.tcl

# ABSTRACT FOR THE LEVEL ABOVE
# One session a view. The nominal views, timed on the extraction as
# written, are what the level above places and routes with; the sign-off
# views at slow and fast, timed on the extraction scaled as sign-off scales
# it, are what sign-off, the top's ECO stage and the hand-off read.
ABSTRACT_VIEWS := nominal:slow nominal:typ nominal:fast signoff:slow signoff:fast
abstract: finish
	@$(STAGE) --name $(DESIGN)-abstract --stamp $(WORK_DIR)/stamps/abstract --log $(WORK_DIR)/logs/7_abstract.log \
	  --inputs $(SCRIPTS)/abstract.tcl $(COMMON_INPUTS) $(TYPICAL_LIBS) $(ADDITIONAL_FAST_LIBS) \
	    $(wildcard $(foreach lib,$(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS),$(basename $(lib))_signoff.lib)) \
	    $(WORK_DIR)/final.odb $(WORK_DIR)/final.spef $(FLOW_SDC) \
	  --outputs $(WORK_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(WORK_DIR)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,slow fast,$(WORK_DIR)/$(DESIGN)_$(corner)_signoff.lib) \
	  --settings $(COMMON_SETTINGS) $(TIMING_SETTINGS) TYPICAL_LIBS ADDITIONAL_FAST_LIBS VIEW_INPUT_SLEW --scan-log -- bash -c '\
	    for view in $(ABSTRACT_VIEWS); do \
	      env VIEW_EXTRACTION=$${view%:*} VIEW_CORNER=$${view#*:} STAGE_INPUT=$(WORK_DIR)/final.odb STAGE_OUTPUT=$(WORK_DIR)/$(DESIGN).lef \
	        $(OPENROAD) $(SCRIPTS)/abstract.tcl || exit 1; \
	    done'

# HAND-OFF CONSTRAINTS OF ONE MODE
.PHONY: sdc-view
sdc-view:
	@env STAGE_SETTINGS="$(COMMON_SETTINGS)" $(OPENROAD) $(SCRIPTS)/write_sdc.tcl > $(WORK_DIR)/logs/$(notdir $(STAGE_OUTPUT)).log 2>&1 || \
	  { tail -20 $(WORK_DIR)/logs/$(notdir $(STAGE_OUTPUT)).log; exit 1; }

# FLOORPLAN AND SCAN CHECK
check: dpl
	@python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $(LEVEL)

# The check reads the settings through this rule.
print-%:
	@echo '$($*)'
