# simulation checks
# The scan checks never start the layout flow, so a missing database fails them.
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

# where the carrier-cycles of the packet-rate phase go; a measurement, not part of the sign-off or CI
CAUSES_TEST ?= small_packets
CAUSES_SEED ?= 1

.PHONY: throughput-causes
throughput-causes:
	SIM_EXE=$(SIM_EXE) python3 tests/throughput/causes.py --simulator "$(SIMULATE)" --test $(CAUSES_TEST) --seed $(CAUSES_SEED)

# the sustained workload over many seeds, each run held to the figure of OLOT-TM integration, Flow IDs; a
# measurement, not part of the sign-off or CI
SEEDS_FIRST ?= 1
SEEDS_LAST ?= 100000
SEEDS_JOBS ?= 8
SEEDS_BOUND ?= 2.44
SEEDS_BUILD := $(TESTS_BUILD)/workload_seeds

.PHONY: throughput-seeds
throughput-seeds:
	signoff run signoff/olot_tm.toml --only design,bench --out $(SEEDS_BUILD)/signoff -j $(SEEDS_JOBS)
	python3 tests/throughput/workload_seeds.py --bench $(SEEDS_BUILD)/signoff/bench/obj/bench \
	  --first $(SEEDS_FIRST) --last $(SEEDS_LAST) --jobs $(SEEDS_JOBS) --bound $(SEEDS_BOUND) --out $(SEEDS_BUILD)
