#!/usr/bin/env bash
# Steps of the landing check, each counted once; the closing line gives the counts
set -euo pipefail
cd "$(dirname "$0")/.."
threads=8

# Each step counts once. Long sign-off runs go in the background beside the
# layout and the equivalence check, and are counted when they are joined.
passed=0
failed=0
failures=()
declare -A running=()
trap 'for entry in "${running[@]}"; do kill "${entry%% *}" 2>/dev/null || true; done' INT TERM

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "==== $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAILED (exit $status) after $seconds s"
  fi
}

step() {
  local name=$1 minutes=$2 status=0 start=$SECONDS
  shift 2
  echo
  echo "==== $name"
  timeout --kill-after=60 "$((minutes * 60))" "$@" || status=$?
  count "$name" "$status" "$((SECONDS - start))"
}

start() {
  local name=$1 minutes=$2
  shift 2
  local log
  log="build/ci/$(tr -c 'a-zA-Z0-9\n' '_' <<< "$name" | tr -s '_').log"
  echo
  echo "==== $name: started in the background (log $log)"
  timeout --kill-after=60 "$((minutes * 60))" "$@" > "$log" 2>&1 &
  running[$name]="$! $SECONDS $log"
}

finish() {
  local name=$1 status=0
  local pid started log
  read -r pid started log <<< "${running[$name]}"
  wait "$pid" || status=$?
  echo
  echo "==== $name"
  cat "$log"
  count "$name" "$status" "$((SECONDS - started))"
}

step "own checks fail their bad inputs" 5 \
  python3 scripts/test_own_checks.py

step "testbench fails a wrong expected result" 5 \
  make bench-bad

# Release 1.0's RTL is frozen, so its coverage and mutants are run on the
# patched RTL of the newest ECO (release 2.2) instead, beside release 1.0's
# own bench
step "patched designs of the ECOs" 5 \
  make eco-source r21-source r22-source

step "release 2.2's reset case fails without its mend" 5 \
  make bench-22-unmended

# Lock and design of every configuration, one after another. A limits file
# is read through its configuration.
start "sign-off lock and design, every configuration" 15 \
  bash -c 'shopt -s nullglob
    status=0 configs=0
    for config in signoff/*.toml; do
      case "$config" in *.limits.toml) continue ;; esac
      configs=$((configs + 1))
      name=$(basename "$config" .toml)
      result=0
      signoff run "$config" --only lock,design --out "build/signoff_runs/ci_design_$name" || result=$?
      echo "lock and design, $name: exit $result"
      [ "$result" -eq 0 ] || status=1
    done
    if [ "$configs" -eq 0 ]; then echo "no sign-off configuration in signoff/"; status=1; fi
    exit "$status"'

start "sign-off design, bench, coverage and mutants, release 2.2's top" 45 \
  signoff run signoff/tevel_ucm_22.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_runs/ci_top22

start "sign-off design and bench, release 1.0 top" 20 \
  signoff run signoff/tevel_ucm.toml --only lock,design,bench -j 2 --out build/signoff_runs/ci_top

start "sign-off design, bench and mutants, tile" 45 \
  signoff run signoff/ucm_bank.toml --only lock,design,bench,mutants -j 3 --out build/signoff_runs/ci_bank

step "layout through global placement of the top" 60 \
  make ci-flow FLOW_THREADS="$threads"

start "early sign-off, top" 30 \
  signoff run signoff/tevel_ucm.toml --early build/tevel_ucm/gplace/tevel_ucm.def -j 6 --out build/signoff_runs/ci_early_top

# Release 2.0's top reads the views of release 2.0's tile, the ECO on
# release 1.2's tile
step "release 2.0's tile and its views" 10 \
  make tile2

step "layout through global placement of release 2.0's top" 60 \
  make gplace-top2 FLOW_THREADS="$threads"

start "early sign-off, release 2.0's top" 30 \
  signoff run signoff/tevel_ucm_2.toml --early build/tevel_ucm_2/gplace/tevel_ucm.def -j 6 --out build/signoff_runs/ci_early_top2

# Release 2.2's constraints on release 2.0's placed top, which its ECO keeps
start "early sign-off, release 2.2's top" 30 \
  signoff run signoff/tevel_ucm_22.toml --early build/tevel_ucm_2/gplace/tevel_ucm.def -j 4 --out build/signoff_runs/ci_early_top22

# Release 2.1's tile: the SRAM clock gate patched onto release 1.1's copy
step "release 2.1's tile through placement" 10 \
  make place-tile21

start "sign-off design, bench and mutants, release 2.1's tile" 45 \
  signoff run signoff/ucm_bank_21.toml --only lock,design,bench,mutants -j 3 --out build/signoff_runs/ci_bank21

step "equivalence of release 2.1's placed tile with the patched RTL" 15 \
  make equiv-tile21-placed

step "early sign-off, release 2.1's tile" 15 \
  signoff run signoff/ucm_bank_21.toml --early build/ucm_bank_21/place/ucm_bank.def -j 4 --out build/signoff_runs/ci_early_bank21

step "equivalence of the placed top with the RTL" 30 \
  make equiv

step "equivalence of release 2.0's placed top with the patched RTL" 30 \
  make equiv-top2-placed

step "equivalence of release 2.2's synthesized top with its patched RTL" 30 \
  make equiv-r22-synth

step "early sign-off, tile" 15 \
  signoff run signoff/ucm_bank.toml --early build/ucm_bank/place/ucm_bank.def -j 4 --out build/signoff_runs/ci_early_bank

step "floorplan and scan, tile" 5 \
  python3 scripts/check_floorplan.py tile

step "floorplan and scan, top" 5 \
  python3 scripts/check_floorplan.py top

step "Vt mix" 5 \
  python3 scripts/check_vt_mix.py

step "outline" 5 \
  python3 scripts/check_outline.py

finish "sign-off design, bench, coverage and mutants, release 2.2's top"
finish "sign-off design and bench, release 1.0 top"
finish "sign-off design, bench and mutants, tile"
finish "early sign-off, top"
finish "early sign-off, release 2.0's top"
finish "early sign-off, release 2.2's top"
finish "sign-off design, bench and mutants, release 2.1's tile"
finish "sign-off lock and design, every configuration"

echo
if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
