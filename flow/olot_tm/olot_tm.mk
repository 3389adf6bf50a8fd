# top level olot_tm
# The top is built on the routed partition's views. PARTITION_VIEWS = placed builds it on views of the placed
# partition instead, in a folder of its own, so that the top can be placed before the partition is routed.
PARTITION_VIEWS ?= routed
TOP_BUILD := $(CURDIR)/build/olot_tm$(if $(filter placed,$(PARTITION_VIEWS)),_early)
TOP_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/olot_tm/base
TOP_THREADS ?= 4
TOP_RTL ?= rtl/olot_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_SDC ?= constraints/olot_tm.sdc
TOP_CONFIG := flow/olot_tm/config.mk
TOP_PLACE_SCRIPTS := $(TOP_CONFIG) flow/olot_tm/outline.tcl flow/common/scan_swap.tcl flow/common/tracks.tcl \
  flow/common/fastroute.tcl flow/olot_tm/macros.tcl flow/common/rows.tcl flow/olot_tm/pdn.tcl \
  flow/olot_tm/pdn_cleanup.tcl flow/olot_tm/pins.tcl flow/olot_tm/scan_stitch.tcl flow/olot_tm/place_repair.tcl
TOP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SLICE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB_slow := sg13g2_stdcell_slow_1p08V_125C
CELL_LIB_typ := sg13g2_stdcell_typ_1p20V_25C
CELL_LIB_fast := sg13g2_stdcell_fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# partition views
ifeq ($(PARTITION_VIEWS),placed)
SLICE_ABSTRACT := $(CURDIR)/build/qm_slice/abstract
SLICE_ABSTRACT_SOURCE ?= $(SLICE_RESULTS)/3_place.odb
else
SLICE_ABSTRACT := $(SLICE_VIEWS)
endif
SLICE_GDS := $(SLICE_RESULTS)/6_final.gds

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) PROJECT_DIR=$(CURDIR) WORK_HOME=$(TOP_BUILD) \
  SLICE_ABSTRACT=$(SLICE_ABSTRACT) SLICE_GDS=$(SLICE_GDS) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: slice-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-def

ifeq ($(PARTITION_VIEWS),placed)
# views of the placed partition, each corner in a session of its own, from constraints without the driving cell
slice-abstract: $(SLICE_ABSTRACT)/qm_slice.lef $(foreach c,slow typ fast,$(SLICE_ABSTRACT)/qm_slice_$(c).lib)

$(SLICE_ABSTRACT)/qm_slice_views.sdc: $(call content,constraints/qm_slice.sdc)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/qm_slice.sdc > $@

$(SLICE_ABSTRACT)/qm_slice_%.lib: $(SLICE_ABSTRACT_SOURCE) $(SLICE_ABSTRACT)/qm_slice_views.sdc $(call content,flow/olot_tm/abstract.tcl)
	PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_CORNER=$* ABSTRACT_ODB=$(SLICE_ABSTRACT_SOURCE) \
	ABSTRACT_SDC=$(SLICE_ABSTRACT)/qm_slice_views.sdc ABSTRACT_DIR=$(SLICE_ABSTRACT) \
	ABSTRACT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)" \
	ABSTRACT_LIBS="$(PLATFORM_DIR)/lib/$(CELL_LIB_$*).lib $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$*).lib)" \
	$(if $(filter slow,$*),ABSTRACT_LEF_OUT=$(SLICE_ABSTRACT)/qm_slice.lef) \
	$(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/abstract.tcl > $(SLICE_ABSTRACT)/abstract_$*.log 2>&1 \
	  || (tail -20 $(SLICE_ABSTRACT)/abstract_$*.log; exit 1)

$(SLICE_ABSTRACT)/qm_slice.lef: $(SLICE_ABSTRACT)/qm_slice_slow.lib
else
slice-abstract: slice-views
endif

# synthesis, with the partition as a cell of its slow view
top-synth: $(TOP_BUILD)/synth/synth.v

$(TOP_BUILD)/synth/synth.v: $(call content,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)) $(SLICE_ABSTRACT)/qm_slice_slow.lib
	mkdir -p $(@D)
	SYNTH_TOP=olot_tm SYNTH_OUT_DIR=$(TOP_BUILD)/synth SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/$(CELL_LIB_slow).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_slow).lib $(SLICE_ABSTRACT)/qm_slice_slow.lib" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SYNTH_RESETS="rst_n presetn" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
	$(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)

# stages, each kept in its own database and rerun only when its inputs change
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/synth.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(call content,$(TOP_SDC))
	mkdir -p $(@D)
	cp $(TOP_SDC) $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  $(SLICE_ABSTRACT)/qm_slice.lef $(foreach c,slow typ fast,$(SLICE_ABSTRACT)/qm_slice_$(c).lib)
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call content,$(TOP_PLACE_SCRIPTS))
	$(TOP_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

# placed layout as DEF for the early sign-off, with its timing in each mode and a picture
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb $(call content,flow/olot_tm/report_placed.tcl $(TOP_SDC))
	for mode in func shift flow; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_MASTER=qm_slice PLACED_MODE=$$mode PLACED_ODB=$< PLACED_SDC=$(TOP_SDC) \
	  PLACED_REPORT=$(TOP_BUILD)/placed_$$mode.rpt PLACED_DEF=$@ \
	  PLACED_LIBS="$(PLATFORM_DIR)/lib/$(CELL_LIB_slow).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_slow).lib $(SLICE_ABSTRACT)/qm_slice_slow.lib" \
	  $(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/report_placed.tcl > $(TOP_BUILD)/placed_$$mode.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/placed_$$mode.log; exit 1; }; \
	done

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(call content,flow/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_ABSTRACT)/qm_slice.lef" \
	openroad -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/picture.log; exit 1)

# clock tree, routing and finishing
# The partition's GDS is merged into the top's. Each stage keeps its database, and a change to the settings of
# these stages (finish.mk) reruns them from the clock tree.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content,flow/olot_tm/finish.mk flow/common/cts_repair.tcl)
	$(TOP_FLOW) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content,flow/olot_tm/diodes.tcl flow/common/port_diodes.tcl \
  flow/common/antenna_repair.tcl)
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call content,tools/routed_repair.tcl)
	$(TOP_FLOW) do-5_2_route

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_2_route.odb
	$(TOP_FLOW) do-5_3_fillcell do-5_route.sdc

# timing ECO on the routed top
# The result replaces the stock copy of the filled database.
ECO_SETTINGS := ECO_CAP_SCALE_SLOW=1.12 ECO_CAP_SCALE_FAST=0.88 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.05 \
  ECO_CAP_MARGIN=3 ECO_SLEW_MARGIN=0

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(call content,flow/olot_tm/eco.tcl $(TOP_SDC) \
  flow/olot_tm/olot_tm.mk)
	mkdir -p $(TOP_BUILD)/eco
	SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) $(ECO_SETTINGS) ECO_ODB_IN=$< ECO_ODB_OUT=$@ ECO_SDC=$(TOP_SDC) \
	ECO_DIR=$(TOP_BUILD)/eco ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	ECO_LIBS_SLOW="$(TOP_SLOW_LIBS)" ECO_LIBS_FAST="$(TOP_FAST_LIBS)" \
	$(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/eco/eco.log; exit 1)
	grep '^eco' $(TOP_BUILD)/eco/eco.log

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE_GDS)
	$(TOP_FLOW) do-gds

# routed layout as DEF for sign-off, and its picture
$(TOP_BUILD)/routed.def: $(TOP_RESULTS)/6_final.odb $(call content,flow/common/write_def.tcl)
	CHECK_DB=$< DEF_FILE=$@ $(PNR_CMD) flow/common/write_def.tcl > $(TOP_BUILD)/routed_def.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/routed_def.log; exit 1)

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/routed.def $(call content,flow/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(SLICE_ABSTRACT)/qm_slice.lef" \
	openroad -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/routed_picture.log; exit 1)

# the strip's outline and channels, beside the placed partition's own floorplan check
.PHONY: strip-floorplan-check

strip-floorplan-check: $(TOP_BUILD)/placed.def $(SLICE_BUILD)/placed.def
	python3 tests/floorplan_check.py --def $(SLICE_BUILD)/placed.def --settings $(SLICE_CONFIG) \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) --strip $<

# use of Metal3 and Metal5 in the routing bands, at the edges of the centre column
.PHONY: band-use

band-use: $(TOP_BUILD)/routed.def
	python3 flow/olot_tm/band_use.py --def $< --lef $(SLICE_ABSTRACT)/qm_slice.lef --limit $(shell sed -n \
	  's/^export BAND_TRACK_USE = //p' $(TOP_CONFIG))

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds
top-def: $(TOP_BUILD)/routed.def $(TOP_BUILD)/routed.png

# figures of each stage in both sign-off modes, for the run record
TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(CELL_LIB_slow).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_slow).lib \
  $(SLICE_ABSTRACT)/qm_slice_slow.lib
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/$(CELL_LIB_fast).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_fast).lib \
  $(SLICE_ABSTRACT)/qm_slice_fast.lib
TOP_STAGE_PARASITICS_4_cts := placement
TOP_STAGE_PARASITICS_5_1_grt := global_routing
TOP_STAGE_PARASITICS_6_final := extracted
TOP_STAGES := 4_cts 5_1_grt 6_final

define top_stage_report
$(TOP_BUILD)/stages/$(1)_$(2).txt: $(TOP_RESULTS)/$(1).odb $(call content,$(TOP_SDC) flow/common/stage_report.tcl)
	mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$$< CHECK_SDC=$(TOP_SDC) REPORT_FILE=$$@ \
	REPORT_LIBS_SLOW="$(TOP_SLOW_LIBS)" REPORT_LIBS_FAST="$(TOP_FAST_LIBS)" \
	REPORT_PARASITICS=$(TOP_STAGE_PARASITICS_$(1)) REPORT_TREE_BUILT=1 \
	$(PNR_CMD) -threads $(TOP_THREADS) flow/common/stage_report.tcl > $$(@:.txt=.log) 2>&1 \
	  || (tail -20 $$(@:.txt=.log); exit 1)
	head -7 $$@
endef
$(foreach stage,$(TOP_STAGES),$(foreach mode,func shift,$(eval $(call top_stage_report,$(stage),$(mode)))))

.PHONY: top-stage-reports

top-stage-reports: $(foreach stage,$(TOP_STAGES),$(foreach mode,func shift,$(TOP_BUILD)/stages/$(stage)_$(mode).txt))
