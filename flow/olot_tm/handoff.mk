# hand-off views of the routed top
# Every view comes from the one routed top in TOP_RESULTS and the partition it was built on. The manifest names
# the commit and the databases, with a checksum of each file.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_ODB := $(TOP_RESULTS)/6_final.odb
TOP_TYP_LIBS = $(PLATFORM_DIR)/lib/$(CELL_LIB_typ).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_typ).lib \
  $(SLICE_ABSTRACT)/qm_slice_typ.lib
HANDOFF_LIBS_slow = $(TOP_SLOW_LIBS)
HANDOFF_LIBS_typ = $(TOP_TYP_LIBS)
HANDOFF_LIBS_fast = $(TOP_FAST_LIBS)
HANDOFF_RUN = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_FILES := olot_tm.gds olot_tm.lef olot_tm.v olot_tm_slow.lib olot_tm_typ.lib olot_tm_fast.lib \
  olot_tm.spef olot_tm_func.sdc olot_tm_shift.sdc \
  qm_slice.lef qm_slice.v qm_slice.spef

.PHONY: handoff

handoff: $(HANDOFF_DIR)/manifest.txt
	cat $<

$(HANDOFF_DIR)/olot_tm_views.sdc: $(call content,$(TOP_SDC))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

# timing views, one corner a session
$(HANDOFF_DIR)/olot_tm_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/olot_tm_views.sdc $(call content,flow/olot_tm/handoff.tcl)
	mkdir -p $(HANDOFF_DIR)/work
	SIGNOFF_MODE=func HANDOFF_WRITE=views HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	HANDOFF_SDC=$(HANDOFF_DIR)/olot_tm_views.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/work/views_$*.spef $(HANDOFF_RUN) \
	$(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/handoff.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1)

$(HANDOFF_DIR)/olot_tm.lef: $(HANDOFF_DIR)/olot_tm_slow.lib

# parasitics at the extraction rules' nominal values
$(HANDOFF_DIR)/olot_tm.spef: $(HANDOFF_DIR)/olot_tm_slow.lib
	cp $(HANDOFF_DIR)/work/views_slow.spef $@

# constraints of each mode, with the port budgets resolved on the routed tree
$(HANDOFF_DIR)/olot_tm_%.sdc: $(HANDOFF_ODB) $(call content,$(TOP_SDC) flow/olot_tm/handoff.tcl)
	mkdir -p $(HANDOFF_DIR)/work
	SIGNOFF_MODE=$* HANDOFF_WRITE=sdc HANDOFF_CORNER=slow HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
	HANDOFF_SDC=$(TOP_SDC) HANDOFF_SPEF=$(HANDOFF_DIR)/work/sdc_$*.spef $(HANDOFF_RUN) \
	$(PNR_CMD) -threads $(TOP_THREADS) flow/olot_tm/handoff.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1)

# layout, netlists and the partition's views
$(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb
$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.odb

$(HANDOFF_DIR)/olot_tm.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/olot_tm.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/qm_slice.lef: $(SLICE_ABSTRACT)/qm_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/qm_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/qm_slice.spef: $(SLICE_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	( echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	  echo "top database $(HANDOFF_ODB)"; \
	  echo "partition database $(SLICE_RESULTS)/6_final.odb"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) ) > $@.new
	mv $@.new $@
