#!/bin/sh
set -eu

build=$1
name=$2
source=$3
threads=$4
expect=$5
shift 5
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build"
cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "$name: $source has no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --threads "$threads" --deadlock-detection stuck --colour off --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
explored=$(grep -A2 '^State Space Explored:' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

# a time-out, a crash or an unexpected outcome fails the run
if [ "$status" -eq 124 ]; then
  echo "$name: FAILED, no result within $limit s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: passed, $explored"
    exit 0
  fi
  echo "$name: FAILED (exit $status), see $build/$name.log" >&2
  exit 1
fi

# a switched run must stop on the expected error
if [ "$status" -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: counterexample as expected ($expect), trace in $build/$name.log"
  exit 0
fi
echo "$name: FAILED, expected the error '$expect' (exit $status), see $build/$name.log" >&2
exit 1
