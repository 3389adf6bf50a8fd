export DESIGN_NAME = olot_tm
export DESIGN_NICKNAME = olot_tm
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_ABSTRACT ?= $(PROJECT_DIR)/build/qm_slice/views
SLICE_GDS ?= $(PROJECT_DIR)/build/qm_slice/results/ihp-sg13g2/qm_slice/base/6_final.gds
TOP_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# inputs
export SDC_FILE ?= $(PROJECT_DIR)/constraints/olot_tm.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_ABSTRACT)/qm_slice.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(SLICE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SLICE_ABSTRACT)/qm_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(SLICE_ABSTRACT)/qm_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(SLICE_ABSTRACT)/qm_slice_typ.lib
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# scan
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                       sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE = scan_en
export SCAN_SYNC_FIRST_STAGE = *stage1*
export SCAN_CORE_CLOCK = clk
export SCAN_CORE_CHAINS = 4
export SCAN_APB_CLOCK = pclk
export SCAN_APB_CHAIN = 4

# floorplan
# The strip height is taken from its die-area goal at the planned aspect. The partition's own height
# (PARTITION_HEIGHT in its settings) is that height less the two routing bands.
export PARTITION_MASTER = qm_slice
export STRIP_AREA = 10720000
export STRIP_ASPECT = 4.5
export CENTRE_WIDTH = 750
export CENTRE_UTILIZATION = 60
export ROUTED_CELL_GROWTH = 1.15
export PARTITION_CHANNEL = 40
export EDGE_MARGIN = 20
# core inset in x and y, on the 0.48 um site and 0.42 um track pitches
export CORE_INSET = 7.68 7.56
export BAND_LAYERS = Metal3 Metal5
export BAND_TRACK_USE = 0.70
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/olot_tm/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# pin groups by edge, with the west edge split between the two bands
export NORTH_PINS = in_* dis_*
export SOUTH_PINS = eg_*
export WEST_NORTH_PINS = paddr* psel penable pwrite pwdata* prdata* pready pslverr pclk presetn
export WEST_SOUTH_PINS = clk rst_n scan_en test_mode scan_in* scan_out*

# macros
export SEGMENTER_HEIGHT = 60
export SCHEDULER_CHANNEL = 300
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/olot_tm/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/olot_tm/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/olot_tm/pdn_cleanup.tcl

# pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/olot_tm/pins.tcl

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/olot_tm/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/olot_tm/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# clock tree, routing and finishing
include $(FLOW_DIR)/olot_tm/finish.mk
