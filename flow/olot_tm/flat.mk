# flat timing of the top
# The saved databases are read as they are and the layout flow is never started, so a missing database fails the
# run.
FLAT_BUILD ?= $(TOP_BUILD)/flat
FLAT_THREADS ?= 2
# a placed top takes its placed database, an empty FLAT_TOP_SPEF and FLAT_CLOCKS=ideal
FLAT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
FLAT_SLICE_SPEF_slow ?= $(SLICE_VIEWS)/extracted/qm_slice_slow.spef
FLAT_SLICE_SPEF_fast ?= $(SLICE_VIEWS)/extracted/qm_slice_fast.spef
FLAT_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_CAP_SCALE_slow := 1.12
FLAT_CAP_SCALE_fast := 0.88
FLAT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(TOP_SRAM) $(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
FLAT_LIBS_slow := $(PLATFORM_DIR)/lib/$(CELL_LIB_slow).lib \
  $(foreach m,$(TOP_SRAM) $(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_slow).lib)
FLAT_LIBS_fast := $(PLATFORM_DIR)/lib/$(CELL_LIB_fast).lib \
  $(foreach m,$(TOP_SRAM) $(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_fast).lib)

FLAT_SESSION = FLAT_LEFS="$(FLAT_LEFS)" FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SDC=$(TOP_SDC) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP_SOURCE=$(FLAT_TOP_DB) FLAT_PARTITION_SOURCE=$(FLAT_SLICE_DB)
FLAT_REBUDGET = python3 flow/olot_tm/rebudget.py --sdc constraints/qm_slice.sdc

.PHONY: flat-netlists flat-timing flat-rebudget flat-timing-rejects-bad flat-rebudget-rejects-bad \
  flat-check-rejects-bad

# netlists, written afresh from the databases on every call
flat-netlists:
	@for db in $(FLAT_TOP_DB) $(FLAT_SLICE_DB); do test -f $$db || { echo "no database $$db"; exit 1; }; done
	mkdir -p $(FLAT_BUILD)
	NETLIST_DB=$(FLAT_TOP_DB) NETLIST_FILE=$(FLAT_BUILD)/olot_tm.v \
	  $(PNR_CMD) -threads $(FLAT_THREADS) flow/olot_tm/flat_netlist.tcl > $(FLAT_BUILD)/olot_tm_netlist.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/olot_tm_netlist.log; exit 1)
	NETLIST_DB=$(FLAT_SLICE_DB) NETLIST_FILE=$(FLAT_BUILD)/qm_slice.v \
	  $(PNR_CMD) -threads $(FLAT_THREADS) flow/olot_tm/flat_netlist.tcl > $(FLAT_BUILD)/qm_slice_netlist.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/qm_slice_netlist.log; exit 1)

# one report for each mode and corner, and the summary of their worst slacks, which must not be negative
flat-timing: flat-netlists
	for corner in $(FLAT_CORNERS); do \
	  spef=$$(case $$corner in slow) echo $(FLAT_SLICE_SPEF_slow);; fast) echo $(FLAT_SLICE_SPEF_fast);; esac); \
	  libs=$$(case $$corner in slow) echo $(FLAT_LIBS_slow);; fast) echo $(FLAT_LIBS_fast);; esac); \
	  scale=$$(case $$corner in slow) echo $(FLAT_CAP_SCALE_slow);; fast) echo $(FLAT_CAP_SCALE_fast);; esac); \
	  for mode in $(FLAT_MODES); do \
	    $(FLAT_SESSION) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_CAP_SCALE=$$scale FLAT_SCALED_DIR=$(FLAT_BUILD)/spef_$$corner \
	    FLAT_TOP_NETLIST=$(FLAT_BUILD)/olot_tm.v FLAT_PARTITION_NETLIST=$(FLAT_BUILD)/qm_slice.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$$spef FLAT_REPORT=$(FLAT_BUILD)/$${mode}_$$corner.rpt \
	    $(PNR_CMD) -threads $(FLAT_THREADS) flow/olot_tm/flat_timing.tcl > $(FLAT_BUILD)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(FLAT_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	{ grep -E '^(top_database|partition_database|top_parasitics|partition_parasitics|clocks) ' \
	    $(FLAT_BUILD)/func_slow.rpt; \
	  grep -H '^capacitance_scale ' $(foreach c,$(FLAT_CORNERS),$(FLAT_BUILD)/func_$(c).rpt); \
	  echo; \
	  echo "mode   corner  setup_ns  hold_ns   instance setup_ns/hold_ns"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    sed -n '/^section table$$/{n;p;}' $(FLAT_BUILD)/$${mode}_$$corner.rpt; \
	  done; done; } > $(FLAT_BUILD)/summary.txt
	cat $(FLAT_BUILD)/summary.txt
	python3 flow/olot_tm/flat_check.py $(FLAT_BUILD)/summary.txt

# proposed partition port budgets from mode func at the slow corner of the last flat timing
flat-rebudget:
	$(FLAT_REBUDGET) --flat $(FLAT_BUILD)/func_slow.rpt --out $(FLAT_BUILD)/rebudget.rst

# Flat timing must stop on a partition SPEF that misses nets, and on a partition netlist that is not there.
flat-timing-rejects-bad: flat-netlists
	mkdir -p $(FLAT_BUILD)/rejects
	rm -f $(FLAT_BUILD)/rejects/cut_spef.rpt $(FLAT_BUILD)/rejects/missing.rpt
	awk '/^\*D_NET/ { nets++ } nets < 2000' $(FLAT_SLICE_SPEF_slow) > $(FLAT_BUILD)/rejects/qm_slice_cut.spef
	! $(FLAT_SESSION) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_CAP_SCALE=$(FLAT_CAP_SCALE_slow) FLAT_SCALED_DIR=$(FLAT_BUILD)/rejects/spef \
	  FLAT_TOP_NETLIST=$(FLAT_BUILD)/olot_tm.v FLAT_PARTITION_NETLIST=$(FLAT_BUILD)/qm_slice.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_BUILD)/rejects/qm_slice_cut.spef \
	  FLAT_REPORT=$(FLAT_BUILD)/rejects/cut_spef.rpt \
	  $(PNR_CMD) -threads $(FLAT_THREADS) flow/olot_tm/flat_timing.tcl > $(FLAT_BUILD)/rejects/cut_spef.log 2>&1
	grep -q 'FLW-0073' $(FLAT_BUILD)/rejects/cut_spef.log
	echo 'module qm_slice_missing; endmodule' > $(FLAT_BUILD)/rejects/qm_slice_missing.v
	! $(FLAT_SESSION) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(FLAT_LIBS_slow)" \
	  FLAT_CAP_SCALE=$(FLAT_CAP_SCALE_slow) FLAT_SCALED_DIR=$(FLAT_BUILD)/rejects/spef \
	  FLAT_TOP_NETLIST=$(FLAT_BUILD)/olot_tm.v FLAT_PARTITION_NETLIST=$(FLAT_BUILD)/rejects/qm_slice_missing.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_SLICE_SPEF_slow) \
	  FLAT_REPORT=$(FLAT_BUILD)/rejects/missing.rpt \
	  $(PNR_CMD) -threads $(FLAT_THREADS) flow/olot_tm/flat_timing.tcl > $(FLAT_BUILD)/rejects/missing.log 2>&1
	test ! -f $(FLAT_BUILD)/rejects/missing.rpt

# The rebudget must refuse a report or constraints with a line that it cannot read, and pass once that line is
# mended. A report without its last section must fail too.
flat-rebudget-rejects-bad:
	mkdir -p $(FLAT_BUILD)/rejects
	sed 's/ 3\.1O4 / 3.104 /' tests/cases/flat_ports_unparsed.rpt > $(FLAT_BUILD)/rejects/flat_ports_mended.rpt
	$(FLAT_REBUDGET) --flat $(FLAT_BUILD)/rejects/flat_ports_mended.rpt --out $(FLAT_BUILD)/rejects/mended.rst
	$(FLAT_REBUDGET) --flat tests/cases/flat_ports_unparsed.rpt --out $(FLAT_BUILD)/rejects/unparsed.rst; \
	  test $$? -eq 3
	sed '/^section end$$/,$$d' $(FLAT_BUILD)/rejects/flat_ports_mended.rpt > $(FLAT_BUILD)/rejects/flat_ports_cut.rpt
	$(FLAT_REBUDGET) --flat $(FLAT_BUILD)/rejects/flat_ports_cut.rpt --out $(FLAT_BUILD)/rejects/cut.rst; \
	  test $$? -eq 1
	{ cat constraints/qm_slice.sdc; echo 'set_input_transition 0.1 [all_inputs]'; } \
	  > $(FLAT_BUILD)/rejects/qm_slice_unparsed.sdc
	python3 flow/olot_tm/rebudget.py --sdc $(FLAT_BUILD)/rejects/qm_slice_unparsed.sdc \
	  --flat $(FLAT_BUILD)/rejects/flat_ports_mended.rpt --out $(FLAT_BUILD)/rejects/unparsed_sdc.rst; \
	  test $$? -eq 3

# The slack check must fail on a summary with a negative setup slack and on one that lacks a row.
flat-check-rejects-bad:
	mkdir -p $(FLAT_BUILD)/rejects
	python3 flow/olot_tm/flat_check.py tests/cases/flat_summary_negative.txt; test $$? -eq 1
	sed '/^shift  fast/d' tests/cases/flat_summary_negative.txt > $(FLAT_BUILD)/rejects/flat_summary_short.txt
	python3 flow/olot_tm/flat_check.py $(FLAT_BUILD)/rejects/flat_summary_short.txt; test $$? -eq 3
	sed 's/^func   slow    -0.200/func   slow     0.200/' tests/cases/flat_summary_negative.txt \
	  > $(FLAT_BUILD)/rejects/flat_summary_met.txt
	python3 flow/olot_tm/flat_check.py $(FLAT_BUILD)/rejects/flat_summary_met.txt
