# cross-level targets
# The report never starts the layout flow or sign-off, so a missing or older input fails it or is named in its
# table.
LEVELS_BUILD ?= $(CURDIR)/build/levels
LEVELS_THREADS ?= 2
LEVELS_SIGNOFF ?= $(CURDIR)/build/signoff_full
LEVELS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
LEVELS_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
LEVELS_CORNER = $(SRAM_CORNER_slow)
LEVELS_LEFS = --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --macro-lef-dir $(SRAM_DIR)/lef
LEVELS_REPORT = python3 tests/levels/levels_report.py
LEVELS_ARRIVALS = ARRIVAL_CORNER=$(LEVELS_CORNER) ARRIVAL_CLOCK=clk \
  $(PNR_CMD) -threads $(LEVELS_THREADS) tests/levels/clock_arrivals.tcl

.PHONY: levels-report levels-report-rejects-bad

# clock arrivals of each level, written afresh on every call, then the report
# A failed arrival session leaves its table without its last line, which the report refuses.
levels-report:
	mkdir -p $(LEVELS_BUILD)
	rm -f $(LEVELS_BUILD)/olot_tm_arrivals.txt $(LEVELS_BUILD)/qm_slice_arrivals.txt
	ARRIVAL_DB=$(LEVELS_TOP_DB) ARRIVAL_SPEF=$(LEVELS_TOP_DB:.odb=.spef) ARRIVAL_SDC=$(TOP_SDC) \
	ARRIVAL_LIBS="$(PLATFORM_DIR)/lib/$(CELL_LIB_slow).lib $(SRAM_DIR)/lib/$(TOP_SRAM)_$(SRAM_CORNER_slow).lib \
	  $(SLICE_VIEWS)/qm_slice_slow.lib" \
	ARRIVAL_PINS="u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk" \
	ARRIVAL_REPORT=$(LEVELS_BUILD)/olot_tm_arrivals.txt \
	$(LEVELS_ARRIVALS) > $(LEVELS_BUILD)/olot_tm_arrivals.log 2>&1 || tail -20 $(LEVELS_BUILD)/olot_tm_arrivals.log
	ARRIVAL_DB=$(LEVELS_SLICE_DB) ARRIVAL_SPEF=$(LEVELS_SLICE_DB:.odb=.spef) ARRIVAL_SDC=$(SLICE_SDC) \
	ARRIVAL_LIBS="$(SLICE_SLOW_LIBS)" ARRIVAL_PINS="" ARRIVAL_REPORT=$(LEVELS_BUILD)/qm_slice_arrivals.txt \
	$(LEVELS_ARRIVALS) > $(LEVELS_BUILD)/qm_slice_arrivals.log 2>&1 || tail -20 $(LEVELS_BUILD)/qm_slice_arrivals.log
	$(LEVELS_REPORT) $(LEVELS_LEFS) --partition-def $(SLICE_BUILD)/routed.def --top-def $(TOP_BUILD)/routed.def \
	  --partition-lef $(SLICE_VIEWS)/qm_slice.lef \
	  --partition-signoff $(LEVELS_SIGNOFF)/qm_slice/report.json --top-signoff $(LEVELS_SIGNOFF)/olot_tm/report.json \
	  --top-arrivals $(LEVELS_BUILD)/olot_tm_arrivals.txt --partition-arrivals $(LEVELS_BUILD)/qm_slice_arrivals.txt \
	  --out $(LEVELS_BUILD)/levels.rst

# Each bad case must give its exit code (1 for a missed target, 2 for an unreadable input), and its mended copy
# must pass, so that the failure is the case's own.
LEVELS_REJECTS := $(LEVELS_BUILD)/rejects
LEVELS_EXPECT = python3 tests/levels/levels_report.py $(LEVELS_LEFS) --out $(LEVELS_REJECTS)/out.rst

levels-report-rejects-bad:
	mkdir -p $(LEVELS_REJECTS)
	# utilization over 53% with fill that must not count
	$(LEVELS_EXPECT) --only utilization --partition-def tests/cases/levels_crowded.def \
	  --partition-signoff tests/cases/levels_ir_partition.json; test $$? -eq 1
	sed '/u_extra/d' tests/cases/levels_crowded.def > $(LEVELS_REJECTS)/crowded_mended.def
	$(LEVELS_EXPECT) --only utilization --partition-def $(LEVELS_REJECTS)/crowded_mended.def \
	  --partition-signoff tests/cases/levels_ir_partition.json
	# partitions 60 um apart, and an empty centre column
	$(LEVELS_EXPECT) --only channels --top-def tests/cases/levels_channels_wide.def \
	  --partition-lef tests/cases/levels_partition.lef; test $$? -eq 1
	sed 's/( 160000 0 )/( 140000 0 )/; s/( 1160000 0 )/( 1140000 0 )/' tests/cases/levels_channels_wide.def \
	  > $(LEVELS_REJECTS)/channels_mended.def
	$(LEVELS_EXPECT) --only channels --top-def $(LEVELS_REJECTS)/channels_mended.def \
	  --partition-lef tests/cases/levels_partition.lef
	sed '/u_scheduler/d' $(LEVELS_REJECTS)/channels_mended.def > $(LEVELS_REJECTS)/channels_no_centre.def
	$(LEVELS_EXPECT) --only channels --top-def $(LEVELS_REJECTS)/channels_no_centre.def \
	  --partition-lef tests/cases/levels_partition.lef; test $$? -eq 1
	# an IR item that does not parse, a check in error, a missing rail and a level over its share
	$(LEVELS_EXPECT) --only ir --partition-signoff tests/cases/levels_ir_partition.json \
	  --top-signoff tests/cases/levels_ir_unparsed.json; test $$? -eq 2
	sed 's/"0\.O61 %/"0.061 %/' tests/cases/levels_ir_unparsed.json > $(LEVELS_REJECTS)/ir_mended.json
	$(LEVELS_EXPECT) --only ir --partition-signoff tests/cases/levels_ir_partition.json \
	  --top-signoff $(LEVELS_REJECTS)/ir_mended.json
	sed 's/"status": "pass",$$/"status": "error",/' $(LEVELS_REJECTS)/ir_mended.json > $(LEVELS_REJECTS)/ir_error.json
	$(LEVELS_EXPECT) --only ir --partition-signoff tests/cases/levels_ir_partition.json \
	  --top-signoff $(LEVELS_REJECTS)/ir_error.json; test $$? -eq 2
	sed '/drop\/VSS/d' $(LEVELS_REJECTS)/ir_mended.json > $(LEVELS_REJECTS)/ir_no_vss.json
	$(LEVELS_EXPECT) --only ir --partition-signoff tests/cases/levels_ir_partition.json \
	  --top-signoff $(LEVELS_REJECTS)/ir_no_vss.json; test $$? -eq 2
	sed 's/"0\.061 %/"1.61 %/' $(LEVELS_REJECTS)/ir_mended.json > $(LEVELS_REJECTS)/ir_over.json
	$(LEVELS_EXPECT) --only ir --partition-signoff tests/cases/levels_ir_partition.json \
	  --top-signoff $(LEVELS_REJECTS)/ir_over.json; test $$? -eq 1
	$(LEVELS_EXPECT) --only ir --partition-signoff $(LEVELS_REJECTS)/missing.json \
	  --top-signoff $(LEVELS_REJECTS)/ir_mended.json; test $$? -eq 2
	# an arrival that does not parse, and a table cut short
	$(LEVELS_EXPECT) --only clock --top-arrivals tests/cases/levels_arrivals_unparsed.txt \
	  --partition-arrivals tests/cases/levels_arrivals_partition.txt; test $$? -eq 2
	sed 's/ 1\.4O9000 / 1.469000 /' tests/cases/levels_arrivals_unparsed.txt > $(LEVELS_REJECTS)/arrivals_mended.txt
	$(LEVELS_EXPECT) --only clock --top-arrivals $(LEVELS_REJECTS)/arrivals_mended.txt \
	  --partition-arrivals tests/cases/levels_arrivals_partition.txt
	sed '/^end$$/d' tests/cases/levels_arrivals_partition.txt > $(LEVELS_REJECTS)/arrivals_cut.txt
	$(LEVELS_EXPECT) --only clock --top-arrivals $(LEVELS_REJECTS)/arrivals_mended.txt \
	  --partition-arrivals $(LEVELS_REJECTS)/arrivals_cut.txt; test $$? -eq 2
