# hand-off views, from the databases named on the command line by handoff.mk
include tools/tools.mk
include flow/common/content.mk

.DEFAULT_GOAL := $(HANDOFF_DIR)/manifest.txt
.DELETE_ON_ERROR:

HANDOFF_TOP_ODB := $(TOP_RESULTS)/6_final.odb
HANDOFF_SLICE_ODB := $(SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_GDS := $(TOP_RESULTS)/6_final.gds
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_CAP_SCALE_slow := $(SLICE_CAP_SCALE_slow)
HANDOFF_CAP_SCALE_typ := $(SLICE_CAP_SCALE_typ)
HANDOFF_CAP_SCALE_fast := $(SLICE_CAP_SCALE_fast)
HANDOFF_TOP_LIBS = $(PLATFORM_DIR)/lib/$(CELL_LIB_$(1)).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_$(1)).lib \
  $(SLICE_ABSTRACT)/qm_slice_$(1).lib
HANDOFF_SLICE_LIBS = $(PLATFORM_DIR)/lib/$(CELL_LIB_$(1)).lib \
  $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
HANDOFF_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  $(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/handoff.tcl
HANDOFF_SCRIPTS := flow/olot_tm/handoff.tcl flow/common/scaled_spef.tcl

HANDOFF_FILES := olot_tm.gds olot_tm_gds_cells.txt olot_tm.lef olot_tm.v \
  $(foreach c,$(HANDOFF_CORNERS),olot_tm_$(c).lib olot_tm_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),olot_tm_$(m).sdc) \
  qm_slice.lef qm_slice.v \
  $(foreach c,$(HANDOFF_CORNERS),qm_slice_$(c).lib qm_slice_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),qm_slice_$(m).sdc) \
  port_budgets.csv olot_tm_pins.rst qm_slice_pins.rst

# databases and the partition's views, never made here
$(HANDOFF_TOP_ODB) $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_GDS) $(TOP_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.v:
	@echo "no $@: lay the design out first (make layout)"; exit 1

$(SLICE_ABSTRACT)/%:
	@echo "no $@: write the partition's views first (make slice-views)"; exit 1

# top layout, with the check that the partitions and SRAMs were merged into it
$(HANDOFF_DIR)/olot_tm_gds_cells.txt: $(HANDOFF_TOP_GDS) $(call content,flow/common/gds_cells.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/common/gds_cells.py $< --top olot_tm --report $@.new \
	  $(foreach m,qm_slice $(TOP_SRAM) $(SLICE_SRAMS),--require $(m)) || (tail -3 $@.new; exit 1)
	mv $@.new $@

$(HANDOFF_DIR)/olot_tm.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/olot_tm_gds_cells.txt
	cp $< $@

# top parasitics, extracted once and scaled for each corner
$(HANDOFF_DIR)/work/olot_tm_extracted.spef: $(HANDOFF_TOP_ODB) $(call content,$(HANDOFF_SCRIPTS))
	mkdir -p $(@D)
	HANDOFF_CELL=olot_tm HANDOFF_WRITE=spef HANDOFF_LIBS="$(call HANDOFF_TOP_LIBS,slow)" HANDOFF_ODB=$< \
	HANDOFF_SPEF=$@ $(HANDOFF_SESSION) > $(HANDOFF_DIR)/spef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/spef.log; exit 1)

# top timing views and LEF, one corner a session
$(HANDOFF_DIR)/olot_tm_views.sdc: $(call content,$(TOP_SDC))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(HANDOFF_DIR)/olot_tm_%.lib $(HANDOFF_DIR)/olot_tm_%.spef &: $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/work/olot_tm_extracted.spef \
  $(HANDOFF_DIR)/olot_tm_views.sdc $(SLICE_ABSTRACT)/qm_slice_%.lib $(call content,$(HANDOFF_SCRIPTS))
	SIGNOFF_MODE=func HANDOFF_CELL=olot_tm HANDOFF_WRITE=views HANDOFF_CORNER=$* HANDOFF_LIBS="$(call HANDOFF_TOP_LIBS,$*)" \
	HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_DIR)/work/olot_tm_extracted.spef \
	HANDOFF_SDC=$(HANDOFF_DIR)/olot_tm_views.sdc $(HANDOFF_SESSION) > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1)

$(HANDOFF_DIR)/olot_tm.lef: $(HANDOFF_DIR)/olot_tm_slow.lib

# constraints of each mode, with the port budgets resolved on the routed tree at the slow corner
$(HANDOFF_DIR)/olot_tm_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/olot_tm_slow.spef $(call content,$(TOP_SDC) $(HANDOFF_SCRIPTS))
	SIGNOFF_MODE=$* HANDOFF_CELL=olot_tm HANDOFF_WRITE=sdc HANDOFF_LIBS="$(call HANDOFF_TOP_LIBS,slow)" HANDOFF_ODB=$< \
	HANDOFF_SPEF=$(HANDOFF_DIR)/olot_tm_slow.spef HANDOFF_SDC=$(TOP_SDC) $(HANDOFF_SESSION) > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1)

$(HANDOFF_DIR)/qm_slice_%.sdc: $(HANDOFF_SLICE_ODB) $(SLICE_ABSTRACT)/qm_slice_slow.spef $(call content,$(SLICE_SDC) $(HANDOFF_SCRIPTS))
	mkdir -p $(@D)
	SIGNOFF_MODE=$* HANDOFF_CELL=qm_slice HANDOFF_WRITE=sdc HANDOFF_LIBS="$(call HANDOFF_SLICE_LIBS,slow)" HANDOFF_ODB=$< \
	HANDOFF_SPEF=$(SLICE_ABSTRACT)/qm_slice_slow.spef HANDOFF_SDC=$(SLICE_SDC) $(HANDOFF_SESSION) \
	  > $(HANDOFF_DIR)/slice_sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/slice_sdc_$*.log; exit 1)

# partition views, as the top was built on them
HANDOFF_SLICE_VIEWS := qm_slice.lef $(foreach c,$(HANDOFF_CORNERS),qm_slice_$(c).lib qm_slice_$(c).spef)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SLICE_VIEWS)): $(HANDOFF_DIR)/%: $(SLICE_ABSTRACT)/%
	mkdir -p $(@D)
	cp $< $@

# netlists
$(HANDOFF_DIR)/olot_tm.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/qm_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# port budgets of both levels, from the written constraints
$(HANDOFF_DIR)/port_budgets.csv: $(foreach l,olot_tm qm_slice,$(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(l)_$(m).sdc)) \
  $(call content,flow/common/budget_table.py)
	python3 flow/common/budget_table.py --out $@ $(foreach l,olot_tm qm_slice,$(foreach m,$(HANDOFF_MODES),\
	  --sdc $(l):$(m):$(HANDOFF_DIR)/$(l)_$(m).sdc))

# pin maps by interface, for the integration manual
HANDOFF_PINS_olot_tm := clocks_and_resets=clk,pclk,rst_n,presetn ingress=in_* discard=dis_* egress=eg_* APB=p* \
  test=scan_*,test_mode
HANDOFF_PINS_qm_slice := clock_and_reset=clk,rst_n staging=enq_* range_delete=del_* register_bus=csr_* \
  turn_grants=deq_*,seg_go,seg_credit merge=seg_* activations=evt_* test=scan_*,test_mode

$(HANDOFF_DIR)/%_pins.rst: $(HANDOFF_DIR)/%.lef $(call content,flow/common/pin_map.py)
	python3 flow/common/pin_map.py $< --macro $* $(foreach i,$(HANDOFF_PINS_$*),--interface '$(i)') > $@

# commit, databases, capacitance scale of each SPEF and a checksum of every file
$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	( echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo; \
	  echo "databases"; \
	  sha256sum $$(readlink -f $(HANDOFF_TOP_ODB) $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_GDS)); \
	  echo "partition views $$(readlink -f $(SLICE_ABSTRACT))"; \
	  changed=$$(find $(STAMP_DIR) -name '*.sha' -exec cat {} + | sha256sum --check --quiet 2>/dev/null | sed -n 's/: FAILED.*//p' | sort -u); \
	  echo "sources changed since the build's content stamps: $${changed:-none}" | tr '\n' ' '; \
	  echo; echo; \
	  echo "libraries of each corner"; \
	  $(foreach c,$(HANDOFF_CORNERS),echo "$(c) $(sort $(notdir $(call HANDOFF_TOP_LIBS,$(c)) $(call HANDOFF_SLICE_LIBS,$(c))))";) \
	  echo; \
	  echo "wire capacitance scale of each SPEF, against the extraction rules"; \
	  for spef in $(foreach l,olot_tm qm_slice,$(foreach c,$(HANDOFF_CORNERS),$(l)_$(c).spef)); do \
	    echo "$$spef $$(sed -n 's/^\*C_UNIT \([0-9.]*\) PF.*/\1/p' $(HANDOFF_DIR)/$$spef)"; \
	  done; \
	  echo; \
	  echo "files"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) ) > $@.new
	test $$(grep -cE '^(olot_tm|qm_slice)_(slow|typ|fast)\.spef [0-9.]+$$' $@.new) -eq 6
	mv $@.new $@
