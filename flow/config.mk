# OpenROAD-flow-scripts settings for celery_hsum

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = celery_hsum
export DESIGN_NICKNAME = celery_hsum
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export WORK_HOME = $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/celery_hsum.func.sdc
export CELERY_FLOW_SDC = 1

# Vt flavours and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# The stage margins are the platform's defaults, read after this file
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $$((1000 - $(SYNTH_SETUP_MARGIN))))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline of the RTL freeze: 53% starting utilization of the frozen netlist at a 3:2 core,
# 583 rows of 4,373 sites inside a margin of 2.16 um. It no longer follows each synthesis.
export DIE_AREA = 0 0 240.475 161.765
export CORE_AREA = 2.16 2.16 238.302 159.57
export CTL_BAND_WIDTH = 12
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export SKIP_REPORT_METRICS ?= 0

# Clock tree
# Timing repair after the tree runs in our own hook, once the SDC has been read again with the
# port budgets counted from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CELERY_SDC = $(SDC_FILE)
# Leaf clusters are at most 30 um across. At the default of 50, the sparse registers behind the
# parser's clock gates got leaves whose wire alone gave 121 ps of slew at TT, against 60.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none \
  -buf_list BUFx12f_ASAP7_75t_$(PRIMARY_VT_TAG) -root_buf BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export DETAILED_ROUTE_END_ITERATION = 40

# Final report
# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
