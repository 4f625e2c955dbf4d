# ----------------------------------------------------------------------------
# config.mk
# ORFS design configuration of the imdc block
# ----------------------------------------------------------------------------

PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
export CONSTRAINTS_DIR := $(PROJECT_DIR)/constraints

# A hook whose script is not in the tree yet leaves the stock step in place.
hook = $(wildcard $(FLOW_SCRIPTS)/$(1))

# ---- Design ----------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = imdc
export DESIGN_NICKNAME = imdc

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(PROJECT_DIR)/design.json))

export FLOW_SDC_FILE = $(CONSTRAINTS_DIR)/imdc_flow.sdc
export SDC_FILE      = $(FLOW_SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Neither macro has a layout in the platform.
export GDS_ALLOW_EMPTY = fake.*

# ---- Corners ---------------------------------------------------------------

# The first Vt gives the flops and clock buffers. The specification allows
# SLVT on at most 28% of the cells.
export ASAP7_USE_VT = LVT SLVT

# The platform maps at its fast corner unless told otherwise.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Synthesis -------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) builds slow carry chains, so adders and
# all other logic are left to the delay-driven ABC mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# ---- Floorplan -------------------------------------------------------------

# Outline frozen with the RTL. The floorplan script sized it from the first
# synthesis of the frozen RTL at 53% utilization (runs/05).
export DIE_AREA  = 0 0 187.424 116.64
export CORE_AREA = 2.16 2.16 185.22 114.48
export MACRO_PLACE_HALO  = 2 2

export FOOTPRINT_TCL      = $(call hook,floorplan.tcl)
export POST_FLOORPLAN_TCL = $(call hook,scan_swap.tcl)
export PDN_TCL            = $(or $(call hook,pdn.tcl),$(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl)
export POST_PDN_TCL       = $(call hook,m7_reservation.tcl)

# ---- Placement -------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(call hook,scan_stitch.tcl)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl

# ---- Clock tree and repair -------------------------------------------------

# Timing repair runs in the hook, after the SDC is read again against the
# built tree, so that port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# A BUFx12 tree on M5 keeps the insertion delay near 300 ps at 52,000 cells.
# Gated branches are balanced in levels against the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Hold is repaired 10 ps past zero, because the routes that follow each
# repair change the wires and move hold by a few ps (runs/11). A margin of
# 20 ps ran the repair after the tree into its buffer limit (RSZ-0060 at
# 10,379 buffers, runs/07).
export HOLD_SLACK_MARGIN = 10

# Slew and load repair aim 20% under the limits. Routed wires read slower
# than the estimates that repair works from: run 08 read data pin slew up
# to 0.341 ns at SS against the 0.32 ns limit.
export SLEW_MARGIN = 20

# ---- Global route ----------------------------------------------------------

# The stage's own repair is replaced by the hook, which repairs hold with
# the platform's delay cells allowed.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/post_global_route.tcl

# ---- Reports ---------------------------------------------------------------

export SKIP_REPORT_METRICS = 1

# ---- Final report ----------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
