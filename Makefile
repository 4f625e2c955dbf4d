# ----------------------------------------------------------------------------
# Makefile
# Build, sign-off and hand-off views of the imdc block
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 12
FLOW_VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/imdc/$(FLOW_VARIANT)
VIEWS     := $(CURDIR)/build/views

# The platform sets DONT_USE_CELLS after the design configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin and is kept out.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan place cts route eco final report signoff checks views write-views check-models test test-function test-place clean

# ---- Flow stages -----------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Slew, clock leaf and hold ECO on the routed database, in three rounds of
# sessions (flow/scripts/eco_*): extraction and figures, then the repair
# from a freshly loaded database; extraction of its result, then hold
# repair on it; extraction again, setup repair by flavor swaps alone, which
# needs no route, chosen in one session and made by odb in another, and the
# figures of the swapped database. Its result replaces 5_route.odb, from
# which the final stage starts.
# The repair session routes the whole block again (ECO_FULL_ROUTE=1): the
# route of the touched nets alone stopped twice with DRT-1231 on pins of
# untouched flops in runs/24 and then diverged, while every full route of
# this block has ended with no violation.
ECO_FULL_ROUTE ?= 1

eco: route
	$(MAKE) $(RESULTS)/5_4_eco_vt.odb

# Round 1: extraction of the routed database, then the repair session.
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl \
  flow/scripts/eco_figures.tcl constraints/imdc_flow.sdc
	$(ORFS) ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_before FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) FLOW_SCRIPTS=$(CURDIR)/flow/scripts ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

# Round 2: extraction of the repaired and routed block, then hold repair
# and a full route in a fresh session (flow/scripts/eco_hold.tcl).
$(RESULTS)/5_4_eco_hold.odb: $(RESULTS)/5_4_eco.odb flow/scripts/eco_extract.tcl flow/scripts/eco_hold.tcl \
  flow/scripts/eco_figures.tcl
	$(ORFS) ECO_DB=5_4_eco.odb ECO_SPEF=5_4_eco_after FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after
	$(ORFS) FLOW_SCRIPTS=$(CURDIR)/flow/scripts ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	test -f $@

# Round 3: setup repair by flavor swaps on the extracted result, which
# needs no route; its result replaces 5_route.odb.
$(RESULTS)/5_4_eco_vt.odb: $(RESULTS)/5_4_eco_hold.odb flow/scripts/eco_extract.tcl flow/scripts/eco_vt.tcl \
  flow/scripts/eco_vt_apply.py flow/scripts/eco_figures.tcl
	$(ORFS) ECO_DB=5_4_eco_hold.odb ECO_SPEF=5_4_eco_hold_after FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_after
	$(ORFS) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt
	openroad -no_splash -python -exit flow/scripts/eco_vt_apply.py $(RESULTS)
	$(ORFS) ECO_DB=5_4_eco_vt.odb ECO_SPEF=5_4_eco_vt_after FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_after
	test -f $@
	cp $(RESULTS)/5_4_eco_vt.sdc $(RESULTS)/5_route.sdc
	cp $(RESULTS)/5_4_eco_vt.odb $(RESULTS)/5_route.odb

final: eco
	$(ORFS) finish

# Figures of one stage, e.g. make report STAGE=3_place
report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/report_stage.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

# ---- Sign-off --------------------------------------------------------------

# The hand-off views, the sign-off command, then the project's own checks;
# the verdict of both decides the exit status. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv.
signoff: views
	status=0; \
	signoff run signoff/imdc.toml -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Targets that signoff does not measure, on the final database
checks:
	openroad -no_splash -python -exit tools/check_floorplan.py $(RESULTS)/6_final.odb \
	  --floorplan $(RESULTS)/2_floorplan.odb --chains $(RESULTS)/scan_chains.json --config flow/config.mk
	openroad -no_splash -python -exit tools/check_slvt.py $(RESULTS)/6_final.odb
	$(MAKE) scan-shift DATABASE=$(RESULTS)/6_final.odb
	$(MAKE) four-state
	$(MAKE) check-models

# ---- Continuous integration -----------------------------------------------

CI_VARIANT := ci
CI_RESULTS := $(WORK_HOME)/results/asap7/imdc/$(CI_VARIANT)
CI_OUT     := build/signoff

test: test-function test-place

# Model self-checks, then the testbench, its coverage and mutants on the RTL
test-function:
	python3 -m pytest -q model
	signoff run signoff/imdc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) four-state
	bash tests/checks/four_state_test.sh

# Through global placement, then the placed database against its targets
test-place:
	$(MAKE) place FLOW_VARIANT=$(CI_VARIANT)
	bash tests/checks/check_placed_test.sh $(CI_RESULTS)/3_place.odb
	openroad -no_splash -python -exit tools/check_floorplan.py $(CI_RESULTS)/3_place.odb \
	  --floorplan $(CI_RESULTS)/2_floorplan.odb --chains $(CI_RESULTS)/scan_chains.json --config flow/config.mk
	python3 tests/checks/check_floorplan_test.py $(CI_RESULTS)/3_place.odb
	openroad -no_splash -python -exit tests/checks/check_slvt_test.py $(CI_RESULTS)/3_place.odb
	python3 tests/checks/scan_shift_test.py $(CI_RESULTS)/3_place.odb
	signoff run signoff/imdc.toml --early $(CI_RESULTS)/3_place.odb --out $(CI_OUT)/early

# ---- Hand-off views --------------------------------------------------------

# Each timing view is written in a session of its own corner, because with
# both corners loaded the fast view takes the slow clock-to-output
# (flow/scripts/write_views.tcl, constraints/imdc_views.sdc). Each mode's
# hand-off SDC is written from the final database with every value resolved
# (flow/scripts/write_handoff_sdc.tcl), then read back with the hand-off
# netlist and SPEF in a fresh session, once as written and once with a port
# renamed, which must fail (tools/check_handoff_sdc.py). The Liberty views,
# the abstract and the hand-off SDCs are committed in views/, and sign-off
# compares them with these ([[rebuilt]] in signoff/imdc.toml).
HANDOFF_MODES  := func shift

# The models' delay arcs are derated by the top like its own cells, and the
# tables are written for these derates (integration notes, section 1).
TOP_DERATE_EARLY := 0.95
TOP_DERATE_LATE  := 1.05

# The constraints of the inputs are written for the sign-off driver.
INPUT_DRIVER := BUFx4_ASAP7_75t_L
HANDOFF_CLOCKS_func  := --clock clk=1000 --clock axil_clk=2000
HANDOFF_CLOCKS_shift := --clock clk=10000 --clock axil_clk=10000

views: final
	$(MAKE) write-views

# The views of the database in build/ as it stands, without the flow's stages
write-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow:SS:SLOW fast:FF:FAST; do \
	  name=$$(echo $$corner | cut -d: -f1); label=$$(echo $$corner | cut -d: -f2); \
	  files=$$(echo $$corner | cut -d: -f3)_LIB_FILES; \
	  driver_lib=$$($(ORFS) --no-print-directory -s print-$$files | sed -n "s/^$$files: //p" | tr ' ' '\n' | grep INVBUF_LVT); \
	  test -n "$$driver_lib" || exit 1; \
	  $(ORFS) CORNERS=$$name VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(CURDIR)/constraints/imdc_views.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$name || exit 1; \
	  $(ORFS) CORNERS=$$name MODEL_SDC=$(CURDIR)/constraints/imdc_model.sdc MODEL_ARCS=$(VIEWS)/imdc_$$label.arcs.tsv \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/model_arcs.tcl RUN_LOG_NAME_STEM=model_arcs_$$name || exit 1; \
	  $(ORFS) CORNERS=$$name MODEL_SDC=$(CURDIR)/constraints/imdc_model.sdc MODEL_ARCS=$(VIEWS)/imdc_$$label.driven.tsv \
	    MODEL_DRIVER=$(INPUT_DRIVER) run RUN_SCRIPT=$(CURDIR)/flow/scripts/model_arcs.tcl \
	    RUN_LOG_NAME_STEM=model_driven_$$name || exit 1; \
	  python3 tools/model_tables.py --raw $(VIEWS)/imdc_$$label.lib.raw \
	    --arcs $(VIEWS)/imdc_$$label.arcs.tsv $(VIEWS)/imdc_$$label.driven.tsv \
	    --out $(VIEWS)/imdc_$$label.lib --out-early $(VIEWS)/imdc_$${label}_early.lib --corner $$label \
	    --driver-lib $$driver_lib --driver $(INPUT_DRIVER) --early $(TOP_DERATE_EARLY) --late $(TOP_DERATE_LATE) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(ORFS) CORNERS=slow HANDOFF_MODE=$$mode HANDOFF_SDC=$(VIEWS)/imdc_$$mode.sdc REPO_DIR=$(CURDIR) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode || exit 1; \
	done
	test -f $(VIEWS)/imdc_SS.lib && test -f $(VIEWS)/imdc_FF.lib && test -f $(VIEWS)/imdc.lef
	test -f $(VIEWS)/imdc_SS_early.lib && test -f $(VIEWS)/imdc_FF_early.lib
	test -f $(VIEWS)/imdc_func.sdc && test -f $(VIEWS)/imdc_shift.sdc
	openroad -no_splash -python -exit tools/check_floorplan.py $(RESULTS)/6_final.odb \
	  --floorplan $(RESULTS)/2_floorplan.odb --chains $(RESULTS)/scan_chains.json --config flow/config.mk \
	  --abstract $(VIEWS)/imdc.lef
	cp $(RESULTS)/6_final.gds  $(VIEWS)/imdc.gds
	cp $(RESULTS)/6_final.v    $(VIEWS)/imdc.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/imdc.spef
	libs="$$($(ORFS) --no-print-directory -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	test -n "$$libs" || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  case $$mode in func) clocks="$(HANDOFF_CLOCKS_func)";; shift) clocks="$(HANDOFF_CLOCKS_shift)";; esac; \
	  python3 tools/check_handoff_sdc.py --sdc $(VIEWS)/imdc_$$mode.sdc --netlist $(VIEWS)/imdc.v \
	    --spef $(VIEWS)/imdc.spef --libs "$$libs" $$clocks \
	    --log $(VIEWS)/check_$$mode.log || exit 1; \
	done; \
	python3 tools/check_handoff_sdc.py --sdc $(VIEWS)/imdc_func.sdc --netlist $(VIEWS)/imdc.v \
	  --spef $(VIEWS)/imdc.spef --libs "$$libs" $(HANDOFF_CLOCKS_func) --rename-port coef_ready \
	  --log $(VIEWS)/check_func_renamed.log

# The Liberty models alone in a top, against the block's sign-off timing of
# every port on the final database: within MODEL_BOUND ps at each corner.
MODELS      ?= $(VIEWS)
MODEL_BOUND := 1.0

check-models:
	status=0; \
	for corner in SLOW:SS FAST:FF; do \
	  name=$${corner%:*}; label=$${corner#*:}; \
	  libs="$$($(ORFS) --no-print-directory -s print-$${name}_LIB_FILES | sed -n "s/^$${name}_LIB_FILES: //p")"; \
	  test -n "$$libs" || exit 1; \
	  python3 tools/check_models.py --corner $$label --model $(MODELS)/imdc_$$label.lib \
	    --model-early $(MODELS)/imdc_$${label}_early.lib \
	    --sdc $(VIEWS)/imdc_func.sdc --database $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	    --libs "$$libs" --bound $(MODEL_BOUND) --work $(VIEWS)/check_models || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(WORK_HOME) $(VIEWS)

# ---- Scan and reset checks -------------------------------------------------

DATABASE ?= $(RESULTS)/6_final.odb
CHECKS   := $(CURDIR)/build/checks

.PHONY: scan-shift four-state

scan-shift:
	python3 tools/scan_shift.py --database $(DATABASE) --out $(CHECKS)/scan_shift

four-state:
	bash tools/four_state.sh --out $(CHECKS)/four_state

