# ASAP7 platform settings for the generated platform copy

export PLATFORM = asap7
export PROCESS = 7
export LIB_MODEL = NLDM
export PLATFORM_TCL = $(PLATFORM_DIR)/liberty_suppressions.tcl

# Vt flavours: the first one gives flops, clock buffers, ties, taps and fill
VT_LIST := $(if $(strip $(ASAP7_USE_VT)),$(ASAP7_USE_VT),RVT)
export PRIMARY_VT_TAG := $(patsubst %VT,%,$(firstword $(VT_LIST)))
VT_TAGS := $(patsubst %VT,%,$(VT_LIST))

# Cell lists: an entry is any line that starts with a letter
cell_list = $(if $(1),$(shell grep -E '^[A-Za-z]' $(PLATFORM_DIR)/$(1)))

# LEF and GDS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(PRIMARY_VT_TAG)_1x_220121a.lef
export ADDITIONAL_LEFS += $(foreach tag,$(filter-out $(PRIMARY_VT_TAG),$(VT_TAGS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export GDS_FILES = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_ALLOW_EMPTY ?= fakeram.*

# Liberty by corner
corner_libs = $(foreach tag,$(VT_TAGS), \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_AO_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_INVBUF_$(tag)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_OA_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_SIMPLE_$(tag)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_SEQ_$(tag)VT_$(1)_nldm_220123.lib)
MACRO_LIBS = $(PLATFORM_DIR)/lib/fakeram_256x64.lib $(PLATFORM_DIR)/lib/fakeram_256x128.lib

export WC_NLDM_LIB_FILES := $(call corner_libs,SS) $(MACRO_LIBS)
export TC_NLDM_LIB_FILES := $(call corner_libs,TT) $(MACRO_LIBS)
export BC_NLDM_LIB_FILES := $(call corner_libs,FF) $(MACRO_LIBS)
export SLOW_LIB_FILES := $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES := $(BC_NLDM_LIB_FILES)

export WC_TEMPERATURE = 100C
export TC_TEMPERATURE = 0C
export BC_TEMPERATURE = 25C
export WC_VOLTAGE = 0.63
export TC_VOLTAGE = 0.70
export BC_VOLTAGE = 0.77

export CORNER ?= WC
export LIB_FILES = $($(CORNER)_NLDM_LIB_FILES)
export TEMPERATURE = $($(CORNER)_TEMPERATURE)
export VOLTAGE = $($(CORNER)_VOLTAGE)

# Flops are mapped from the first flavour only, so that every flop has a scan twin in one library
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/asap7sc7p5t_SEQ_$(PRIMARY_VT_TAG)VT_$(subst WC,SS,$(subst TC,TT,$(subst BC,FF,$(CORNER))))_nldm_220123.lib

# Stage setup margins in ps
# Each stage repairs to its margin, which must cover the slack lost between it and the next
# stage. A block may set its own ahead of this file.
export SYNTH_SETUP_MARGIN ?= 100
export PLACE_SETUP_MARGIN ?= 70
export CTS_SETUP_MARGIN ?= 30
export GRT_SETUP_MARGIN ?= 20
export HOLD_SLACK_MARGIN ?= 10
do-4_1_cts: export SETUP_SLACK_MARGIN = $(CTS_SETUP_MARGIN)
do-5_1_grt: export SETUP_SLACK_MARGIN = $(GRT_SETUP_MARGIN)

# Cell lists
export DONT_USE_CELLS := $(call cell_list,dont_use.txt)
export CTS_BUF_LIST := $(addsuffix $(PRIMARY_VT_TAG),$(filter BUF%,$(call cell_list,clock_cells.txt)))
export CLOCK_INVERTERS := $(addsuffix $(PRIMARY_VT_TAG),$(filter CKINV%,$(call cell_list,clock_cells.txt)))
export HOLD_BUF_CELLS := $(addsuffix $(PRIMARY_VT_TAG),$(call cell_list,hold_buffers.txt))
export HOLD_BUF_CELL := $(firstword $(HOLD_BUF_CELLS))
export TIEHI_CELL_AND_PORT := $(shell awk '/^TIEHI/ { print $$1 "$(PRIMARY_VT_TAG)", $$2 }' $(PLATFORM_DIR)/tie_cells.txt)
export TIELO_CELL_AND_PORT := $(shell awk '/^TIELO/ { print $$1 "$(PRIMARY_VT_TAG)", $$2 }' $(PLATFORM_DIR)/tie_cells.txt)
export TAP_CELL_NAME := $(addsuffix $(PRIMARY_VT_TAG),$(call cell_list,tap_cells.txt))
export FILL_CELLS := $(foreach tag,$(VT_TAGS),$(addsuffix $(tag),$(call cell_list,fill_cells.txt)))
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export ABC_LOAD_IN_FF = 3.898

# Synthesis maps
export LATCH_MAP_FILE = $(PLATFORM_DIR)/yoSys/cells_latch_$(PRIMARY_VT_TAG).v
export CLKGATE_MAP_FILE = $(PLATFORM_DIR)/yoSys/cells_clkgate_$(PRIMARY_VT_TAG).v
export ADDER_MAP_FILE ?= $(PLATFORM_DIR)/yoSys/cells_adders_$(PRIMARY_VT_TAG).v

# Rows, tracks and routing layers
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER = M7
export SET_RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# Extraction, checking and supplies
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_DRC_FILE = $(PLATFORM_DIR)/drc/asap7.lydrc
export PWR_NETS_VOLTAGES ?= VDD $(VOLTAGE)
export GND_NETS_VOLTAGES ?= VSS 0.0
export IR_DROP_LAYER ?= M1
export REMOVE_CELLS_FOR_LEC = TAPCELL*
