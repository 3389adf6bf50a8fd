export DESIGN_NAME = qm_slice
export DESIGN_NICKNAME = qm_slice
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# inputs
export SDC_FILE = $(PROJECT_DIR)/constraints/qm_slice.sdc
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *stage1*

# floorplan
# The core inset lies on the 0.48 um sites and the 0.42 um tracks. The cells' area grows by about
# ROUTED_CELL_GROWTH from the scan netlist to routing (clock tree, port and hold buffers, repair).
export PARTITION_HEIGHT = 1195
export CORE_INSET = 7.68 7.56
export UTILIZATION_TARGET = 52
export ROUTED_CELL_GROWTH = 1.15
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros
# The data channel carries the data SRAMs' 128 inputs and 128 outputs east to the corridor. Each SRAM's read
# registers stay in a band READ_REGISTER_BAND high along its pin edge. SOUTH_LOGIC_HEIGHT is the least height left
# under the link SRAM for the turn engines.
export NORTH_LOGIC_HEIGHT = 150
export DATA_CHANNEL_HEIGHT = 110
export SRAM_ROW_GAP = 45.36
export SOUTH_LOGIC_HEIGHT = 150
export CORRIDOR_WIDTH = 170
export MACRO_PLACE_HALO = 10 10
export READ_REGISTER_BAND = 30
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qm_slice/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/qm_slice/pdn.tcl

# pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export IO_CONSTRAINTS = $(FLOW_DIR)/qm_slice/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/qm_slice/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export TNS_END_PERCENT = 100

# clock tree, routing and finishing
# Those settings stand apart, so that a change to them reruns the stages from the clock tree and keeps the
# placement.
include $(FLOW_DIR)/qm_slice/finish.mk
