#!/usr/bin/env bash
# Landing checks: sign-off on sources, the reset skew check, the partition through placement,
# early sign-off at both levels and the floorplan and scan target check
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ci step: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step $name: FAIL ($((SECONDS - start)) s)"
  fi
}

sources_checks="lock,design,bench,coverage,mutants"
export SIGNOFF_JOBS="${SIGNOFF_JOBS:-8}"

step channel_sources signoff run signoff/edge_channel.toml -j "$SIGNOFF_JOBS" --only "$sources_checks" --out build/ci/edge_channel.sources
step top_sources signoff run signoff/baobab_tg.toml -j "$SIGNOFF_JOBS" --only "$sources_checks" --out build/ci/baobab_tg.sources
step reset_skew make reset-skew
step channel_place make place BLOCK=edge_channel
step channel_early signoff run signoff/edge_channel.toml --early build/edge_channel/3_place.odb
step top_synth make synth BLOCK=baobab_tg
step top_early signoff run signoff/baobab_tg.toml --early build/baobab_tg/1_synth.v
step channel_targets make check-targets BLOCK=edge_channel
step channel_targets_selftest make check-targets-selftest BLOCK=edge_channel

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
