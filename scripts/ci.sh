#!/usr/bin/env bash
# Landing checks: model, bench, coverage and mutants, the bench at 32 lanes, flow through
# placement, early sign-off, floorplan rules, the four-state run and the ring node end
# test. Any failure stops here.
set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build
passed=0

step() {
  echo "== $1"
  shift
  "$@"
  passed=$((passed + 1))
}

# reference model and its generated cases
step "model self-test" python3 model/test_model.py
step "generated cases are current" bash -c \
  'rm -rf build/ci_cases && python3 model/gen_cases.py --out build/ci_cases > build/ci_cases.log &&
   python3 model/quiet_case.py --out build/ci_cases >> build/ci_cases.log && diff -r build/ci_cases tests/cases'

# bench and mutants on the RTL
step "sign-off: lock, design, bench, coverage, mutants" \
  signoff run signoff/karajo_acq.toml --only lock,design,bench,coverage,mutants --out build/ci_signoff

# bench at 32 lanes
step "bench run lanes32" scripts/lanes32.sh

# four-state run
step "four-state run" scripts/xcheck.sh

# ring node alone, end toggle and busy level resolved a sample apart
step "ring node end" scripts/ring_node_end.sh

# synthesis through global and detailed placement, with the flow's own checks
step "flow through placement" make ci-flow THREADS="$threads"

# constraints and taps on the placed database
step "sign-off: early" \
  signoff run signoff/karajo_acq.toml --early build/flow/place.odb --out build/ci_early

echo "$passed passed, 0 failed"
