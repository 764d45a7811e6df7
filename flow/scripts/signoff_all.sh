#!/usr/bin/env bash
# Every level from a clean checkout to GDS, the sign-off runs and the project's
# own checks; one line per step, and the count at the end
set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

# Layouts and hand-off views
step tile-layout make swm_tile-routed
step handoff make handoff
step top-layout make swm_top-routed

# Sign-off of each level, the tile first
step tile-signoff signoff run signoff/swm_tile.toml
step top-signoff signoff run signoff/swm_top.toml

# Own checks, each with its bad input
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step floorplan-bad-top make check-floorplan-bad-top
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step bench-slots make bench-slots
step bench-slots-bad make bench-slots-bad
step xprop make xprop
step xprop-bad make xprop-bad
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad
step clock-skew make clock-skew
step clock-skew-bad make clock-skew-bad
step link-report make link-report
step link-report-bad make link-report-bad
step lef-antennas-bad make lef-antennas-bad
step antenna-strict make antenna-strict
step antenna-strict-bad make antenna-strict-bad
step model-timing make model-timing
step model-timing-bad make model-timing-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
