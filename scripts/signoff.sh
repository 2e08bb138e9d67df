#!/usr/bin/env bash
# Steps of make signoff: both levels from their sources to GDS, the sign-off
# command on each (the partition first) and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# The make that runs this script exports the settings of its own level, and
# each make below reads its level's settings afresh: none may leak from one
# level to the other (the top's floorplan once took the partition's macro
# placement script from the environment).
for name in $(grep -ohE '^export +[A-Za-z_][A-Za-z_0-9]*( +[A-Za-z_][A-Za-z_0-9]*)*' \
              Makefile flow/*/config.mk tools/*.mk | sed 's/^export *//'); do
  # the kit's place is the machine's, and each level reads it the same way
  [ "$name" = PDK_ROOT ] || unset "$name"
done
unset LEVEL BUILD_DIR
mkdir -p build/signoff_logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $((SECONDS - start)) s"
  fi
}

# A whole sign-off run passes only with SIGNOFF PASS; OPEN lists what is pending
signoff_whole() {
  local level=$1
  local log=build/signoff_logs/$level.log
  signoff run "signoff/$level.toml" -j 8 > "$log" 2>&1
  grep -v "^        note: survivor" "$log" | tail -40
  tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

step "partition to GDS, its views and pin order" make --no-print-directory final views pins LEVEL=tcf_part
step "top to GDS and its pin order" make --no-print-directory final pins LEVEL=tcf_top
step "isolation structure of the final netlists" make --no-print-directory -f tests/tests.mk iso-final
step "isolation check seen to fail on a planted final netlist" make --no-print-directory -f tests/tests.mk iso-final-planted
step "sign-off of tcf_part" signoff_whole tcf_part
step "sign-off of tcf_top" signoff_whole tcf_top
step "floorplan and scan rules of tcf_part" make --no-print-directory check LEVEL=tcf_part
step "floorplan and scan rules of tcf_top" make --no-print-directory check LEVEL=tcf_top
step "both levels timed flat in every mode and corner" make --no-print-directory loop LEVEL=tcf_top LOOP_STAGE=final
step "flat timing verdict seen to fail on a cut period" make --no-print-directory loop-planted LEVEL=tcf_top LOOP_STAGE=final
step "supply drop along the partitions' pins" make --no-print-directory -f tests/tests.mk partition-ir
step "supply drop check seen to fail" make --no-print-directory -f tests/tests.mk partition-ir-planted
step "four-state reset runs" make --no-print-directory -f tests/tests.mk xprop
step "isolation structure" make --no-print-directory -f tests/tests.mk iso-check
step "scan shift through the partition's chains" make --no-print-directory -f tests/tests.mk scan-flush LEVEL=tcf_part
step "scan shift through the top's chains" make --no-print-directory -f tests/tests.mk scan-flush LEVEL=tcf_top
step "four-state run with the upper bank unknown" make --no-print-directory -f tests/tests.mk iso-netlist-top
step "four-state run seen to fail with a clamp enable tied off" make --no-print-directory -f tests/tests.mk iso-netlist-planted

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
