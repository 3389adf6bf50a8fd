# simulation checks of the netlists and the RTL
# The scan checks read the saved layout databases and never start the layout flow, so a missing database fails
# them. The top's check takes its routed database where there is one, and its placed one otherwise.
TESTS_BUILD ?= $(CURDIR)/build/tests
TESTS_THREADS ?= 3
SIMULATE := bash tools/simulate.sh
SCAN_BUILD := $(TESTS_BUILD)/scan
SCAN_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
SCAN_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
SCAN_SHIFT = SIM_EXE=$(SIM_EXE) python3 tests/scan/scan_shift.py --simulator "$(SIMULATE)" --threads $(TESTS_THREADS)
FOUR_STATE = SIM_EXE=$(SIM_EXE) python3 tests/four_state/four_state.py --simulator "$(SIMULATE)" \
  --threads $(TESTS_THREADS)

.PHONY: scan-shift-slice scan-shift-top scan-shift-rejects-bad four-state four-state-rejects-bad scan-netlists

# netlists, written afresh from the databases on every call
scan-netlists:

$(SCAN_BUILD)/qm_slice.v: scan-netlists
	mkdir -p $(@D)
	NETLIST_DB=$(SCAN_SLICE_DB) NETLIST_FILE=$@ $(PNR_CMD) -threads $(TESTS_THREADS) tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/qm_slice_netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/qm_slice_netlist.log; exit 1)

$(SCAN_BUILD)/olot_tm.v: scan-netlists
	mkdir -p $(@D)
	NETLIST_DB=$(SCAN_TOP_DB) NETLIST_FILE=$@ $(PNR_CMD) -threads $(TESTS_THREADS) tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/olot_tm_netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/olot_tm_netlist.log; exit 1)

# shift through every chain at 25 MHz
scan-shift-slice: $(SCAN_BUILD)/qm_slice.v
	$(SCAN_SHIFT) --netlist $< --top qm_slice --out $(SCAN_BUILD)/qm_slice

scan-shift-top: $(SCAN_BUILD)/olot_tm.v $(SCAN_BUILD)/qm_slice.v
	@echo "top database $(SCAN_TOP_DB), partition database $(SCAN_SLICE_DB)"
	$(SCAN_SHIFT) --netlist $< --top olot_tm --partition qm_slice=$(SCAN_BUILD)/qm_slice.v --out $(SCAN_BUILD)/olot_tm

# the shift check must reject a chain that is one flop short and an expected length one flop long
scan-shift-rejects-bad: $(SCAN_BUILD)/qm_slice.v
	python3 tests/cases/scan_skip_flop.py --chain 2 $< $(SCAN_BUILD)/qm_slice_skip_flop.v
	$(SCAN_SHIFT) --netlist $(SCAN_BUILD)/qm_slice_skip_flop.v --lengths-from $< --top qm_slice \
	  --out $(SCAN_BUILD)/skip_flop --expect-failure 2
	$(SCAN_SHIFT) --netlist $< --top qm_slice --add-length 0=1 --out $(SCAN_BUILD)/long_chain --expect-failure 0

# control outputs known from reset through initialisation
four-state:
	$(FOUR_STATE) --out $(TESTS_BUILD)/four_state

# the same bench must find unknown outputs when a reset is left out
four-state-rejects-bad:
	$(FOUR_STATE) --define LEAVE_OUT_CORE_RESET --expect-unknown in_tready --expect-unknown dis_ready \
	  --out $(TESTS_BUILD)/four_state_no_core_reset
	$(FOUR_STATE) --define LEAVE_OUT_APB_RESET --expect-unknown pready --expect-unknown pslverr \
	  --out $(TESTS_BUILD)/four_state_no_apb_reset

# the top's sign-off DRC markers, checked again in windows of the real GDS
# Sign-off checks the top with the partition as a black box and keeps pieces of the partition's metal at its pins
# without their vias. Each marker's window is cut from the top's own GDS and checked flat with the kit's decks, so
# that a marker that stays is a fault of the layout. Run on sign-off's own copy of the GDS, the markers must stay.
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_SIGNOFF ?= $(CURDIR)/build/signoff_full/olot_tm/drc
DRC_WINDOWS = $(PYTHON_EXE) tests/drc/marker_windows.py --markers $(wildcard $(DRC_SIGNOFF)/*.lyrdb) \
  --deck $(DRC_DECKS)/ihp-sg13g2.drc $(DRC_DECKS)/rule_decks/sg13g2_maximal.drc

.PHONY: drc-marker-windows drc-marker-windows-rejects-bad

drc-marker-windows:
	$(DRC_WINDOWS) --gds $(TOP_RESULTS)/6_final.gds --out $(TESTS_BUILD)/drc_windows

drc-marker-windows-rejects-bad:
	$(DRC_WINDOWS) --gds $(DRC_SIGNOFF)/checked.gds --out $(TESTS_BUILD)/drc_windows_signoff_copy; test $$? -eq 1

# the kit's extra DRC rules on the top's whole GDS, run hierarchically on several threads
# Sign-off runs these rules flat on one thread, and two of its six decks of them did not end on the strip. This
# check runs the kit's maximal deck in its deep mode on the top's own GDS, with the partitions inside it, and fails on
# any marker or on a deck that does not end within DRC_EXTRA_MINUTES. On a small GDS with a Metal3 square under the
# minimum area it must find that marker.
DRC_EXTRA_THREADS ?= 4
DRC_EXTRA_MINUTES ?= 300
DRC_EXTRA = $(PYTHON_EXE) tests/drc/extra_rules.py --threads $(DRC_EXTRA_THREADS) --minutes $(DRC_EXTRA_MINUTES)

.PHONY: drc-extra-top drc-extra-rejects-bad

drc-extra-top:
	$(DRC_EXTRA) --gds $(TOP_RESULTS)/6_final.gds --top olot_tm --out $(TESTS_BUILD)/drc_extra_top

drc-extra-rejects-bad:
	mkdir -p $(TESTS_BUILD)/drc_extra_bad
	$(PYTHON_EXE) tests/drc/bad_gds.py $(TESTS_BUILD)/drc_extra_bad/bad.gds
	$(DRC_EXTRA) --gds $(TESTS_BUILD)/drc_extra_bad/bad.gds --top bad --out $(TESTS_BUILD)/drc_extra_bad; test $$? -eq 1
