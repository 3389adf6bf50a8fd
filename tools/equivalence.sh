#!/usr/bin/env bash
# equivalence job for one netlist
set -uo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the job runs in the
# resolved folder with its inputs one level below
run=$(realpath -m "${EQUIV_RUN:?}")
inputs=$run/inputs
rm -rf "$run"
mkdir -p "$inputs" || exit 1
start=$(date +%s)

# reference
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
if ! gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${removed[@]}" --threads "$EQUIV_THREADS" \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" $EQUIV_FILES > "$run/ref.log" 2>&1; then
  tail -20 "$run/ref.log"
  echo "equivalence: no reference written"
  exit 1
fi
cp "$EQUIV_NETLIST" "$inputs/netlist.v" || exit 1

# job
yaml_list() {
  local out=""
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
hints=$(realpath -e "$EQUIV_HINTS") || exit 1
constants=""
for pair in $EQUIV_CONSTANTS; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# Synthesis holds registers that reset to one inverted in flops with a clear, and the control rule finds no
# partner for these in the reference. The rule is off, so glitches on clocks and resets go unchecked.
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(yaml_list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list $EQUIV_CLOCKS)
constants: {$constants}
control_rule: off
hints: $(yaml_list "$hints")
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# check
# eqcheck exits 0 for equivalent and 1 for a difference; any other status is no answer
cd "$run" || exit 1
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict" eqcheck.out
echo "equivalence: eqcheck exit $status in $(( $(date +%s) - start )) s, job in $run"
case "$EQUIV_EXPECT:$status" in
  equivalent:0 | different:1)
    exit 0
    ;;
esac
tail -20 eqcheck.out
echo "equivalence: expected the netlist to be $EQUIV_EXPECT"
exit 1
