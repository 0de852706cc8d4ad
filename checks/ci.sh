#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs every CI step and prints the tally
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
THREADS="${THREADS:-8}"
LOGS="$BUILD/ci"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# Each step runs to its end; a failed step does not stop the ones that do not
# depend on it, so that one run shows every miss.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf "pass  %-28s %5d s\n" "$name" $((SECONDS - start))
    return 0
  fi
  failed=$((failed + 1))
  failures+=("$name")
  printf "FAIL  %-28s %5d s  (%s)\n" "$name" $((SECONDS - start)) "$LOGS/$name.log"
  tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  return 1
}

# A step that shares no input with the layout runs beside it, and is
# reported where it is collected.
declare -A started
background() {
  local name="$1"
  shift
  started[$name]=$SECONDS
  ( "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.status" ) &
}

collect() {
  local name="$1"
  while [ ! -f "$LOGS/$name.status" ]; do
    sleep 5
  done
  if [ "$(cat "$LOGS/$name.status")" = 0 ]; then
    passed=$((passed + 1))
    printf "pass  %-28s %5d s\n" "$name" $((SECONDS - started[$name]))
    return 0
  fi
  failed=$((failed + 1))
  failures+=("$name")
  printf "FAIL  %-28s %5d s  (%s)\n" "$name" $((SECONDS - started[$name])) "$LOGS/$name.log"
  tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  return 1
}

signoff_step() {
  local config="$1"
  local out="$2"
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# ---------------------------------------------------------------- documents
step documents make -s docs

# ---------------------------------------------------------------- function
# The simulations run beside the layout stages.
rm -f "$LOGS"/*.status
background function-top   signoff_step signoff/tsr_top.toml   "$BUILD/ci/function-top"   --only lock,design,bench,mutants,coverage
background function-slice signoff_step signoff/tsr_slice.toml "$BUILD/ci/function-slice" --only lock,design,bench,mutants,coverage

# ---------------------------------------------------------------- slice layout
# The flow gate only reads a level's final DEF and SPEF, so it runs beside
# the next steps; its self-test rewrites the slice's gate reports, so it
# waits for the slice's gate.
gate_after_slice() {
  while [ ! -f "$LOGS/gate-slice.status" ]; do
    sleep 5
  done
  make -s flow-gate-selftest
}

slice_built=0
top_built=0
if step flow-slice make -s THREADS="$THREADS" tsr_slice-final; then
  slice_built=1
  background gate-slice    make -s flow-gate-tsr_slice
  background gate-selftest gate_after_slice
  step floorplan-slice make -s check-floorplan-tsr_slice
  step early-slice     signoff_step signoff/tsr_slice.toml "$BUILD/ci/early-slice" --early "$BUILD/tsr_slice/5_place.def"
  step equiv-slice     make -s equiv-tsr_slice
fi

# ---------------------------------------------------------------- top layout
if step flow-top make -s THREADS="$THREADS" slice-views tsr_top-final; then
  top_built=1
  background gate-top make -s flow-gate-tsr_top
  step floorplan-top make -s check-floorplan-tsr_top
  step early-top     signoff_step signoff/tsr_top.toml "$BUILD/ci/early-top" --early "$BUILD/tsr_top/5_place.def"
  step equiv-top     make -s equiv-tsr_top
fi

# ---------------------------------------------------------------- results of the steps beside
if [ "$slice_built" = 1 ]; then
  collect gate-slice
  collect gate-selftest
fi
if [ "$top_built" = 1 ]; then
  collect gate-top
fi
collect function-top
collect function-slice

# ---------------------------------------------------------------- own checks
step floorplan-selftest make -s check-floorplan-selftest
step own-selftests      make -s own-checks-selftest

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
