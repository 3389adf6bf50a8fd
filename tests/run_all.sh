#!/usr/bin/env bash
# landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${OLOT_JOBS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

check() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# a check that must reject its bad input
fails() {
  ! "$@"
}

signoff_verdict() {
  local out="$1"
  shift
  signoff run "$@" --out "$out" -j "$jobs" || return 1
  grep -q '"verdict"' "$out/report.json" || return 1
}

# the scan checks run on the placed partition, whose chains are stitched, and on the top placed on its views
placed_slice=$PWD/build/qm_slice/results/ihp-sg13g2/qm_slice/base/3_place.odb

check lock signoff lock
check function_qm_slice signoff_verdict build/ci/function_qm_slice signoff/qm_slice.toml --only lock,design,bench,mutants
check function_olot_tm signoff_verdict build/ci/function_olot_tm signoff/olot_tm.toml --only lock,design,bench,mutants
check coverage_qm_slice signoff_verdict build/ci/coverage_qm_slice signoff/qm_slice.toml --only coverage
check latency python3 tests/latency/check_latency.py
check latency_rejects_over_bound fails python3 tests/latency/check_latency.py --log tests/cases/latency_over_bound.log
check slice_placement make slice-place SLICE_THREADS="$jobs"
check slice_landing make slice-check
check slice_floorplan make slice-floorplan-check
check floorplan_rejects_bad_input fails python3 tests/floorplan_check.py --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_bad.mk
check slice_equivalence make slice-equivalence
check slice_equivalence_finds_fault make slice-equivalence-bad
check early_qm_slice signoff_verdict build/ci/early_qm_slice signoff/qm_slice.toml --early build/qm_slice/placed.def
check top_placement make top-place TOP_THREADS=4 PARTITION_VIEWS=placed
check strip_floorplan make strip-floorplan-check PARTITION_VIEWS=placed
check strip_floorplan_rejects_bad_input fails python3 tests/floorplan_check.py --def build/qm_slice/placed.def \
  --strip tests/cases/floorplan_bad_strip.def
check scan_shift_slice make scan-shift-slice SCAN_SLICE_DB="$placed_slice"
check scan_shift_top make scan-shift-top PARTITION_VIEWS=placed SCAN_SLICE_DB="$placed_slice"
check scan_shift_rejects_bad make scan-shift-rejects-bad SCAN_SLICE_DB="$placed_slice"
check four_state make four-state
check four_state_rejects_bad make four-state-rejects-bad
check flat_rebudget_rejects_bad make flat-rebudget-rejects-bad
check flat_check_rejects_bad make flat-check-rejects-bad
check levels_report_rejects_bad make levels-report-rejects-bad
check budget_table_rejects_unparsed fails python3 flow/common/budget_table.py \
  --sdc olot_tm:func:tests/cases/budget_unparsed.sdc --out "$log_dir/budget_unparsed.csv"
check gds_cells_finds_empty_cell "${PYTHON_EXE:-python3}" tests/cases/gds_cells_check.py
check early_olot_tm signoff_verdict build/ci/early_olot_tm signoff/olot_tm.toml --early build/olot_tm_early/placed.def -D top=build/olot_tm_early -D partition_views=build/qm_slice/abstract

echo "failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
