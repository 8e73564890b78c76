#!/bin/bash
# Runs the landing checks in order and prints one closing count.
set -u

passed=0
failed=0
failures=()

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

# FUNCTION
step "bench and mutants rlb_port" signoff run signoff/rlb_port.toml -j 4 --only lock,design,bench,mutants --out build/ci/bench-rlb_port
step "bench and mutants rlb_top" signoff run signoff/rlb_top.toml -j 4 --only lock,design,bench,mutants --out build/ci/bench-rlb_top
step "bench rlb_port_1125" signoff run signoff/rlb_port_1125.toml -j 4 --only lock,design,bench --out build/ci/bench-rlb_port_1125
step "bench rlb_top_1125" signoff run signoff/rlb_top_1125.toml -j 4 --only lock,design,bench --out build/ci/bench-rlb_top_1125
step "boundary checker rlb_top" make --no-print-directory bench-boundary

# BOTH LEVELS THROUGH GLOBAL PLACEMENT, AT THE 1.125 GHZ GRADE
step "placement rlb_port" make place-port
step "placement rlb_top" make place-top
step "equivalence rlb_port" make equivalence-port

# CONSTRAINTS BEFORE ROUTING
step "early rlb_port" make early-port
step "early rlb_top" make early-top

# FLOORPLAN AND SCAN TARGETS
step "floorplan and scan targets" make check-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
