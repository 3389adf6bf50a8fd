# partition qm_slice
include flow/common/content.mk

SLICE_BUILD ?= $(CURDIR)/build/qm_slice
SLICE_RESULTS := $(SLICE_BUILD)/results/ihp-sg13g2/qm_slice/base
SLICE_LOGS := $(SLICE_BUILD)/logs/ihp-sg13g2/qm_slice/base
SLICE_THREADS ?= 8
SLICE_RTL ?= rtl/olot_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC := constraints/qm_slice.sdc
SLICE_CONFIG := flow/qm_slice/config.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SLICE_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SLICE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lef/$(m).lef)

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) PROJECT_DIR=$(CURDIR) WORK_HOME=$(SLICE_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SLICE_THREADS) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

SLICE_CHECK = CHECK_SDC=$(SLICE_SDC) CHECK_LIBS="$(SLICE_SLOW_LIBS)" CHECK_LOGS=$(SLICE_LOGS) \
  PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-gds
.PHONY: slice-place-def slice-place-report slice-check slice-floorplan-check slice-ci

# synthesis
slice-synth: $(SLICE_BUILD)/synth/synth.v

$(SLICE_BUILD)/synth/synth.v: $(call content,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT))
	mkdir -p $(SLICE_BUILD)
	SYNTH_TOP=qm_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_RESETS=rst_n \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
	SYNTH_OUT_DIR=$(SLICE_BUILD)/synth SYNTH_THREADS=$(SLICE_THREADS) \
	$(SYNTH_CMD) > $(SLICE_BUILD)/synth.log 2>&1 || (tail -20 $(SLICE_BUILD)/synth.log; exit 1)

# layout stages
# Each stage keeps its database and reruns only when its inputs change. A change to the settings restarts from
# the floorplan, and one to the settings of the clock tree, routing and finishing (finish.mk) from the tree.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth/synth.v
	mkdir -p $(SLICE_RESULTS)
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(call content,$(SLICE_SDC))
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SDC) $@

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_1_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(call content,$(SLICE_CONFIG) flow/common/outline.tcl \
  flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/fastroute.tcl flow/qm_slice/pins.tcl)
	$(SLICE_FLOW) do-2_1_floorplan

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_1_floorplan.odb $(call content,flow/qm_slice/macros.tcl \
  flow/common/rows.tcl flow/qm_slice/pdn.tcl)
	$(SLICE_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(SLICE_RESULTS)/3_1_place_gp_skip_io.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call content,flow/common/scan_stitch.tcl)
	$(SLICE_FLOW) do-3_1_place_gp_skip_io

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/3_1_place_gp_skip_io.odb
	$(SLICE_FLOW) do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call content,flow/qm_slice/finish.mk flow/common/cts_repair.tcl)
	$(SLICE_FLOW) do-4_1_cts do-4_cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(call content,flow/common/port_diodes.tcl \
  flow/common/antenna_repair.tcl)
	$(SLICE_FLOW) do-5_1_grt

$(SLICE_RESULTS)/5_2_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(call content,tools/routed_repair.tcl)
	$(SLICE_FLOW) do-5_2_route

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_2_route.odb
	$(SLICE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_FLOW) do-gds

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb
slice-gds: $(SLICE_RESULTS)/6_final.gds

# placed views and reports
slice-place-def: $(SLICE_BUILD)/placed.def

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb
	CHECK_DB=$< DEF_FILE=$@ $(PNR_CMD) flow/common/write_def.tcl

slice-place-report: $(SLICE_BUILD)/placed_timing.txt

$(SLICE_BUILD)/placed_timing.txt: $(SLICE_RESULTS)/3_place.odb $(call content,$(SLICE_SDC) flow/common/placed_report.tcl)
	$(SLICE_CHECK) CHECK_DB=$< REPORT_PATHS=20 REPORT_FILE=$@ \
	  $(PNR_CMD) -threads $(SLICE_THREADS) flow/common/placed_report.tcl
	head -8 $@

# routed views
# Sign-off and the open tools read the routed layout as DEF. The top takes the LEF and one Liberty view a corner,
# each written in a session of its own from the routed database.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEWS_SOURCE ?= $(SLICE_RESULTS)/6_final.odb
SLICE_CELL_LIB_slow := sg13g2_stdcell_slow_1p08V_125C
SLICE_CELL_LIB_typ := sg13g2_stdcell_typ_1p20V_25C
SLICE_CELL_LIB_fast := sg13g2_stdcell_fast_1p32V_m40C
SLICE_SRAM_CORNER_slow := slow_1p08V_125C
SLICE_SRAM_CORNER_typ := typ_1p20V_25C
SLICE_SRAM_CORNER_fast := fast_1p32V_m55C
SLICE_CAP_SCALE_slow := 1.12
SLICE_CAP_SCALE_typ := 1.0
SLICE_CAP_SCALE_fast := 0.88

.PHONY: slice-def slice-views

slice-def: $(SLICE_BUILD)/routed.def

$(SLICE_BUILD)/routed.def: $(SLICE_RESULTS)/6_final.odb $(call content,flow/common/write_def.tcl)
	CHECK_DB=$< DEF_FILE=$@ $(PNR_CMD) flow/common/write_def.tcl > $(SLICE_BUILD)/routed_def.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/routed_def.log; exit 1)

slice-views: $(SLICE_VIEWS)/qm_slice.lef $(foreach c,slow typ fast,$(SLICE_VIEWS)/qm_slice_$(c).lib) $(SLICE_RESULTS)/6_final.gds

$(SLICE_VIEWS)/qm_slice_views.sdc: $(call content,$(SLICE_SDC))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_VIEWS)/qm_slice_%.lib: $(SLICE_VIEWS_SOURCE) $(SLICE_VIEWS)/qm_slice_views.sdc \
  $(call content,flow/common/views.tcl flow/common/scaled_spef.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_CORNER=$* VIEWS_CAP_SCALE=$(SLICE_CAP_SCALE_$*) VIEWS_ODB=$(SLICE_VIEWS_SOURCE) \
	VIEWS_SDC=$(SLICE_VIEWS)/qm_slice_views.sdc VIEWS_DIR=$(SLICE_VIEWS) VIEWS_LEFS="$(SLICE_LEFS)" \
	VIEWS_LIBS="$(PLATFORM_DIR)/lib/$(SLICE_CELL_LIB_$*).lib $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_$(SLICE_SRAM_CORNER_$*).lib)" \
	$(if $(filter slow,$*),VIEWS_LEF_OUT=$(SLICE_VIEWS)/qm_slice.lef) \
	$(PNR_CMD) -threads $(SLICE_THREADS) flow/common/views.tcl > $(SLICE_VIEWS)/views_$*.log 2>&1 \
	  || (tail -20 $(SLICE_VIEWS)/views_$*.log; exit 1)

$(SLICE_VIEWS)/qm_slice.lef: $(SLICE_VIEWS)/qm_slice_slow.lib

# figures of each stage, for the run record
SLICE_FAST_LIBS := $(PLATFORM_DIR)/lib/$(SLICE_CELL_LIB_fast).lib \
  $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(m)_$(SLICE_SRAM_CORNER_fast).lib)
SLICE_STAGE_PARASITICS_3_place := placement
SLICE_STAGE_PARASITICS_4_cts := placement
SLICE_STAGE_PARASITICS_5_1_grt := global_routing
SLICE_STAGE_PARASITICS_6_final := extracted
SLICE_STAGES := 3_place 4_cts 5_1_grt 6_final

.PHONY: slice-stage-reports

slice-stage-reports: $(foreach s,$(SLICE_STAGES),$(SLICE_BUILD)/stages/$(s).txt)

$(SLICE_BUILD)/stages/%.txt: $(SLICE_RESULTS)/%.odb $(call content,$(SLICE_SDC) flow/common/stage_report.tcl)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$< CHECK_SDC=$(SLICE_SDC) REPORT_FILE=$@ \
	REPORT_LIBS_SLOW="$(SLICE_SLOW_LIBS)" REPORT_LIBS_FAST="$(SLICE_FAST_LIBS)" \
	REPORT_PARASITICS=$(SLICE_STAGE_PARASITICS_$*) REPORT_TREE_BUILT=$(if $(filter 3_place,$*),0,1) \
	$(PNR_CMD) -threads $(SLICE_THREADS) flow/common/stage_report.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); exit 1)
	head -7 $@

# landing checks
# The global placement must hold its constraints, macros and supplies, and the placed partition its floorplan
# and scan targets.
slice-check: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_CHECK) CHECK_DB=$< $(PNR_CMD) -threads $(SLICE_THREADS) flow/common/placed_check.tcl

slice-floorplan-check: $(SLICE_BUILD)/placed.def
	python3 tests/floorplan_check.py --def $< --settings $(SLICE_CONFIG) $(foreach lef,$(SLICE_LEFS),--lef $(lef))

slice-ci: slice-check slice-floorplan-check

# equivalence of the placed netlist with the RTL
# The RTL ties the scan outputs low until the chains are stitched, so the reference and the netlist's copy both
# leave them out, and scan_en is held low.
SLICE_EQUIV_DB ?= $(SLICE_RESULTS)/3_place.odb
SLICE_EQUIV_DIR := $(SLICE_BUILD)/equivalence
SLICE_EQUIV_THREADS := 4
SLICE_EQUIV_SCRIPT := tools/equivalence.sh
SLICE_EQUIV = EQUIV_TOP=qm_slice EQUIV_FILES="$(SLICE_RTL)" EQUIV_LIBS="$(SLICE_SLOW_LIBS)" \
  EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
  EQUIV_HINTS=$(SLICE_BUILD)/synth/stages EQUIV_THREADS=$(SLICE_EQUIV_THREADS) EQUIV_WALL_S=1200 \
  bash $(SLICE_EQUIV_SCRIPT)

.PHONY: slice-equivalence slice-equivalence-bad

$(SLICE_EQUIV_DIR)/placed.v $(SLICE_EQUIV_DIR)/placed_no_scan.v &: $(SLICE_EQUIV_DB) $(call content,flow/common/write_netlist.tcl)
	mkdir -p $(SLICE_EQUIV_DIR)
	CHECK_DB=$< NETLIST_FILE=$(SLICE_EQUIV_DIR)/placed.v NETLIST_COPY_FILE=$(SLICE_EQUIV_DIR)/placed_no_scan.v \
	NETLIST_REMOVE_PORTS="scan_out*" $(PNR_CMD) -threads $(SLICE_EQUIV_THREADS) flow/common/write_netlist.tcl

slice-equivalence: $(SLICE_EQUIV_DIR)/placed_no_scan.v $(SLICE_BUILD)/synth/synth.v $(call content,$(SLICE_RTL) $(SLICE_EQUIV_SCRIPT))
	EQUIV_NETLIST=$< EQUIV_RUN=$(SLICE_EQUIV_DIR)/placed EQUIV_EXPECT=equivalent $(SLICE_EQUIV)

# the same check must find one changed gate
slice-equivalence-bad: $(SLICE_EQUIV_DIR)/placed_no_scan.v $(SLICE_BUILD)/synth/synth.v $(call content,$(SLICE_RTL) \
  $(SLICE_EQUIV_SCRIPT) tests/cases/equivalence_bad_gate.py)
	python3 tests/cases/equivalence_bad_gate.py $< $(SLICE_EQUIV_DIR)/placed_bad_gate.v
	EQUIV_NETLIST=$(SLICE_EQUIV_DIR)/placed_bad_gate.v EQUIV_RUN=$(SLICE_EQUIV_DIR)/bad_gate EQUIV_EXPECT=different \
	  $(SLICE_EQUIV)
