PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 4

.PHONY: test ci cases sine bench function tile-place top-place tile-gpl top-synth flow-% signoff-early \
  layout views signoff own-checks

# What CI runs on every landing
test: ci
ci:
	$(PYTHON) scripts/ci.py

# GENERATED SOURCES
sine:
	$(PYTHON) model/sine_table.py

cases:
	$(PYTHON) tests/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/msdd_top.toml --only lock,design,bench --out build/signoff/bench_top -j $(JOBS)

function:
	$(SIGNOFF) run signoff/msdd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top -j $(JOBS)
	$(SIGNOFF) run signoff/msdd_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_tile -j $(JOBS)

# PHYSICAL FLOW
flow-%:
	$(MAKE) -C flow $*

tile-gpl: flow-tile-gpl
tile-place: flow-tile-place
top-synth: flow-top-synth
top-place: flow-top-place

# LAYOUT AND HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty at every corner, netlist, extracted
# parasitics and constraints of both modes, resolved on the final database.
# LEVELS = msdd_tile builds the tile's alone.
LEVELS = msdd_tile msdd_top
VIEWS = build/views

layout:
	$(MAKE) -C flow $(LEVELS:msdd_%=%-abstract)

# The SPEF of each corner scales the nominal extraction's capacitance as
# sign-off does: 1.12 at slow, 0.88 at fast, and the Liberty views at slow
# and fast are the abstract stage's sign-off views, timed on those SPEFs.
views: layout
	@for level in $(LEVELS); do \
	  work=build/flow/$$level; \
	  mkdir -p $(VIEWS)/$$level && \
	  cp $$work/final.gds $(VIEWS)/$$level/$$level.gds && \
	  cp $$work/$$level.lef $$work/$${level}_typ.lib $(VIEWS)/$$level/ && \
	  cp $$work/$${level}_slow_signoff.lib $(VIEWS)/$$level/$${level}_slow.lib && \
	  cp $$work/$${level}_fast_signoff.lib $(VIEWS)/$$level/$${level}_fast.lib && \
	  cp $$work/final.v $(VIEWS)/$$level/$$level.v && \
	  cp $$work/final.spef $(VIEWS)/$$level/$${level}_typ.spef && \
	  for corner in slow:1.12 fast:0.88; do \
	    sed 's/^\*C_UNIT 1 PF$$/*C_UNIT '$${corner#*:}' PF/' $$work/final.spef > $(VIEWS)/$$level/$${level}_$${corner%:*}.spef && \
	    grep -q '^\*C_UNIT '$${corner#*:}' PF$$' $(VIEWS)/$$level/$${level}_$${corner%:*}.spef || exit 1; \
	  done || exit 1; \
	  for mode in func shift; do \
	    env MODE_SDC=constraints/$$level.$$mode.sdc STAGE_INPUT=$$work/final.odb STAGE_OUTPUT=$(VIEWS)/$$level/$$level.$$mode.sdc \
	      $(MAKE) --no-print-directory -f flow/level.mk DESIGN=$$level sdc-view || exit 1; \
	  done; \
	done

# SIGN-OFF
# The tile is judged first, since the top's run reads the tile's verdict.
# Our own checks read both runs' layouts and parasitics. RECORD=--record
# writes a release run's figures to runs/signoff.csv in place of comparing
# them.
RECORD ?=

signoff: views
	$(SIGNOFF) run signoff/msdd_tile.toml -j $(JOBS) $(RECORD)
	$(SIGNOFF) run signoff/msdd_top.toml -j $(JOBS) $(RECORD)
	$(MAKE) own-checks

own-checks:
	$(PYTHON) scripts/own_checks.py
