#!/usr/bin/env bash
# CI steps, each counted; a step that can't run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# A signoff run passes when it ends in PASS, OPEN or PARTIAL with exit 0
signoff_step() {
  local log="build/ci/$1.log"
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "$log" | tail -25
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step lock signoff lock
step model python3 model/test_model.py
step part-bench signoff_step part-bench signoff/bpa_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/bpa_part
step top-bench signoff_step top-bench signoff/bpa_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/bpa_top
step bench-top-1.2 make bench-top-1.2 bench-top-1.2-selftest
step bench-top-faults make bench-top-faults bench-top-faults-selftest
step chain-entry make chain-entry chain-entry-selftest
step sim-reset4 make sim-reset4
step sim-poweroff make sim-poweroff
step part-place make ci-place
step part-early signoff_step part-early signoff/bpa_part.toml --early build/bpa_part/global.odb --out build/ci/signoff/bpa_part.early
step top-synth make top-synth
step top-early signoff_step top-early signoff/bpa_top.toml --early build/bpa_top/synth.v --out build/ci/signoff/bpa_top.early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
