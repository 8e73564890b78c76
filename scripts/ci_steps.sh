#!/bin/bash
# Runs the landing checks and prints one closing count. The function steps (benches, the
# boundary checker and the counters' proof) run side by side, as
# many at a time as the machine has groups of four cores, beside the layout steps, which
# run one after another. Each side-by-side step writes its own log, shown when it ends.
set -u

passed=0
failed=0
failures=()
LOGS=build/ci/logs
mkdir -p "$LOGS"

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A side-by-side step: its command runs in the background into its log, and its exit status
# and time go to a file of their own. A step whose status file is missing at the end failed.
slot=0
side_names=()
side() {
  local name="$1"
  shift
  local file="$LOGS/side-$slot"
  slot=$((slot + 1))
  side_names+=("$name")
  printf '%s\n' "$name" > "$file.name"
  ( start=$SECONDS; "$@" > "$file.log" 2>&1; echo "$? $((SECONDS - start))" > "$file.status" ) &
}

# Steps in order within one background chain, so that a step that needs another's output
# waits for it
chain() {
  local status=0
  while [ $# -gt 0 ]; do
    local name="$1" command="$2"
    shift 2
    echo "=== $name"
    local start=$SECONDS
    if bash -c "$command"; then
      echo "=== $name passed in $((SECONDS - start)) s"
    else
      echo "=== $name FAILED in $((SECONDS - start)) s"
      status=1
    fi
  done
  return $status
}

# FUNCTION, SIDE BY SIDE
# Three chains of about equal length, each at four cores
side "bench and mutants rlb_top" chain \
  "bench and mutants rlb_top" "signoff run signoff/rlb_top.toml -j 4 --only lock,design,bench,mutants --out build/ci/bench-rlb_top"
side "bench and mutants rlb_port, bench rlb_port_1125, boundary checker" chain \
  "bench and mutants rlb_port" "signoff run signoff/rlb_port.toml -j 4 --only lock,design,bench,mutants --out build/ci/bench-rlb_port" \
  "bench rlb_port_1125" "signoff run signoff/rlb_port_1125.toml -j 4 --only lock,design,bench --out build/ci/bench-rlb_port_1125" \
  "boundary checker rlb_top" "make --no-print-directory bench-boundary"
side "bench rlb_top_1125, saturation proof" chain \
  "bench rlb_top_1125" "signoff run signoff/rlb_top_1125.toml -j 4 --only lock,design,bench --out build/ci/bench-rlb_top_1125" \
  "saturation proof" "make --no-print-directory saturation-proof" \
  "saturation proof bad cases" "make --no-print-directory saturation-proof-bad"

# LAYOUT, ONE AFTER ANOTHER
# Both levels through global placement, at the 1.125 GHz grade
step "placement rlb_port" make place-port
step "placement rlb_top" make place-top
step "equivalence rlb_port" make equivalence-port

# Constraints before routing
step "early rlb_port" make early-port
step "early rlb_top" make early-top

# Floorplan and scan targets
step "floorplan and scan targets" make check-floorplan

# SIDE-BY-SIDE RESULTS
wait
for ((index = 0; index < slot; index++)); do
  file="$LOGS/side-$index"
  name=$(cat "$file.name")
  code=
  seconds=
  cat "$file.log"
  if read -r code seconds < "$file.status" 2>/dev/null && [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "=== side by side: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== side by side: $name FAILED (exit status ${code:-missing})"
  fi
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
