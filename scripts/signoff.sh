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

# A whole sign-off run passes only with SIGNOFF PASS; OPEN lists what is pending.
# SIGNOFF_RECORD=1 adds each whole run's figures to runs/signoff.csv.
record_flag=${SIGNOFF_RECORD:+--record}
signoff_whole() {
  local level=$1
  local log=build/signoff_logs/$level.log
  signoff run "signoff/$level.toml" -j 8 $record_flag > "$log" 2>&1
  grep -v "^        note: survivor" "$log" | tail -40
  tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

step "partition to GDS, its views and pin order" make --no-print-directory final views pins LEVEL=tcf_part
step "top to GDS and its pin order" make --no-print-directory final pins LEVEL=tcf_top
# Fill after the final stages, the partition's first, since the top streams its
# filled GDS
step "fill of the partition" make --no-print-directory fill LEVEL=tcf_part
step "fill of the top" make --no-print-directory fill LEVEL=tcf_top
# The strict antenna deck runs on one core beside the sign-off runs, on each
# level's GDS; the top's holds the partitions
antenna_run() {
  local level=$1
  make --no-print-directory -f tests/antenna.mk antenna-strict GDS="build/$level/final/$level.gds" TOPCELL="$level" \
    OUT="build/checks/antenna/$level" ANTENNA_THREADS=1 > "build/signoff_logs/antenna_$level.log" 2>&1
}
job_result() {
  local job=$1
  local log=$2
  wait "$job"
  local status=$?
  tail -25 "$log"
  return $status
}
antenna_run tcf_part &
part_antenna=$!
antenna_run tcf_top &
top_antenna=$!
make --no-print-directory -f tests/antenna.mk antenna-strict GDS=build/tcf_top/filled/tcf_top.gds TOPCELL=tcf_top \
  OUT=build/checks/antenna/tcf_top_filled ANTENNA_THREADS=1 > build/signoff_logs/antenna_tcf_top_filled.log 2>&1 &
filled_antenna=$!

# Density tables of both filled levels from the kit's density deck, beside the
# sign-off runs
density_run() {
  local level=$1
  local gds=$2
  make --no-print-directory -f tests/density.mk density-table density-table-planted LEVEL="$level" GDS="$gds" TOPCELL="$level" DENSITY_THREADS=2 \
    OUT="build/checks/density/$level" SOURCE="make signoff, the kit's density deck on $gds" \
    > "build/signoff_logs/density_$level.log" 2>&1
}
density_run tcf_part build/tcf_part/filled/tcf_part.gds &
part_density=$!
density_run tcf_top build/tcf_top/filled/tcf_top.gds &
top_density=$!

# Stuck-at patterns of the final netlists, the partition alone and then the flat
# top, on eight threads beside the partition's sign-off
atpg_run() {
  make --no-print-directory -f atpg/atpg.mk atpg-current LEVEL=tcf_part > build/signoff_logs/atpg_tcf_part.log 2>&1 \
    && make --no-print-directory -f atpg/atpg.mk atpg-current LEVEL=tcf_top > build/signoff_logs/atpg_tcf_top.log 2>&1
}
atpg_result() {
  local level=$1
  tail -22 "build/atpg/$level/$level.log"
  grep -q "^test coverage: " "build/atpg/$level/$level.log"
}
atpg_run &
atpg_job=$!

# The checks of the patterns of both levels, in a lane of their own beside the
# sign-off runs once the patterns are there; each step's result is counted below
lane_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >> build/signoff_logs/pattern_lane.log 2>&1
  echo "$?|$((SECONDS - start))|$name" >> build/signoff_logs/pattern_lane.status
}
pattern_lane() {
  wait_for_atpg || return 1
  for level in tcf_part tcf_top; do
    lane_step "$level patterns simulated, serially and with direct loads" \
      make --no-print-directory -f tests/patterns.mk pattern-sim LEVEL=$level
    lane_step "$level pattern simulation seen to fail on a flipped bit and exchanged flops" \
      make --no-print-directory -f tests/patterns.mk pattern-sim-planted LEVEL=$level
    lane_step "$level fault sample against the fault list" make --no-print-directory -f tests/patterns.mk fault-sample LEVEL=$level
    lane_step "$level fault sample seen to fail on a changed class" \
      make --no-print-directory -f tests/patterns.mk fault-sample-planted LEVEL=$level
    lane_step "$level STIL program read back, and its test report" \
      make --no-print-directory -f tests/stil.mk stil-check test-report LEVEL=$level
    lane_step "$level STIL read-back seen to fail on planted changes" \
      make --no-print-directory -f tests/stil.mk stil-check-planted LEVEL=$level
    lane_step "$level STIL program read by a second parser" \
      make --no-print-directory -f tests/stil.mk stil-crosscheck stil-crosscheck-planted LEVEL=$level
  done
}
# The lane starts when both levels' patterns are written
wait_for_atpg() {
  while kill -0 "$atpg_job" 2>/dev/null; do sleep 20; done
  grep -q "^test coverage: " build/atpg/tcf_part/tcf_part.log && grep -q "^test coverage: " build/atpg/tcf_top/tcf_top.log
}
rm -f build/signoff_logs/pattern_lane.status build/signoff_logs/pattern_lane.log
pattern_lane &
lane_job=$!

step "isolation structure of the final netlists" make --no-print-directory -f tests/tests.mk iso-final
step "isolation check seen to fail on a planted final netlist" make --no-print-directory -f tests/tests.mk iso-final-planted
step "sign-off of tcf_part" signoff_whole tcf_part
# The filled levels' runs go beside the top's, the filled partition first, since
# the filled top's DRC takes the partition's filled GDS from that run. The filled
# top's Activ global minimum stands on the pending list, so its run ends OPEN at
# best; any other failure fails the step
filled_signoff() {
  signoff_whole tcf_part_filled || return 1
  signoff run signoff/tcf_top_filled.toml -j 8 $record_flag > build/signoff_logs/tcf_top_filled.log 2>&1
  grep -v "^        note: survivor" build/signoff_logs/tcf_top_filled.log | tail -40
  tail -1 build/signoff_logs/tcf_top_filled.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
}
filled_signoff > build/signoff_logs/filled.out 2>&1 &
filled_job=$!
step "sign-off of tcf_top" signoff_whole tcf_top
step "floorplan and scan rules of tcf_part" make --no-print-directory check LEVEL=tcf_part
step "floorplan and scan rules of tcf_top" make --no-print-directory check LEVEL=tcf_top
step "both levels timed flat in every mode and corner" make --no-print-directory loop LEVEL=tcf_top LOOP_STAGE=final
step "flat timing verdict seen to fail on a cut period" make --no-print-directory loop-planted LEVEL=tcf_top LOOP_STAGE=final
# Timing with the fill in: both levels extracted as sign-off extracts them, without
# fill and with it taken as ground, timed by level and flat
step "partition timed before and after fill" make --no-print-directory fill-timing LEVEL=tcf_part
step "top timed before and after fill" make --no-print-directory fill-timing LEVEL=tcf_top
step "extraction of the final layouts equal to sign-off's" sh -c \
  "make --no-print-directory fill-extract-match LEVEL=tcf_part && make --no-print-directory fill-extract-match LEVEL=tcf_top"
step "fill budget seen to fail below what the fill took" sh -c \
  "make --no-print-directory fill-timing-planted LEVEL=tcf_part && make --no-print-directory fill-timing-planted LEVEL=tcf_top"
step "both levels timed flat without fill, as extracted here" make --no-print-directory loop LEVEL=tcf_top LOOP_STAGE=final \
  LOOP_SIGNOFF="$PWD/build/fill_timing/unfilled" LOOP_DIR="$PWD/build/fill_timing/loop_unfilled"
step "both levels timed flat with the fill as ground" make --no-print-directory loop LEVEL=tcf_top LOOP_STAGE=final \
  LOOP_SIGNOFF="$PWD/build/fill_timing/filled" LOOP_DIR="$PWD/build/fill_timing/loop_filled"
step "supply drop along the partitions' pins" make --no-print-directory -f tests/tests.mk partition-ir
step "supply drop check seen to fail" make --no-print-directory -f tests/tests.mk partition-ir-planted
step "four-state reset runs" make --no-print-directory -f tests/tests.mk xprop
step "bench run past a long evt_ready stall" make --no-print-directory -f tests/tests.mk long-stall
step "bench run past an evt_ready stall of 1,600,000 cycles" make --no-print-directory -f tests/tests.mk band-stall
step "bench run past an evt_ready stall of 2,700,000 cycles with events between marks" \
  make --no-print-directory -f tests/tests.mk marks-stall
step "bench run with fresh events beside a stall's events after a mark" \
  make --no-print-directory -f tests/tests.mk fresh-stall
step "bench run with evt_ready high one cycle in 850 and the queues full" \
  make --no-print-directory -f tests/tests.mk rare-ready
step "hand-made mutants of the rail_lost logic, every one caught" make --no-print-directory -f tests/tests.mk rail-mutants
step "the same mutants seen to survive a run without a rail drop" make --no-print-directory -f tests/tests.mk rail-mutants-planted
step "isolation structure" make --no-print-directory -f tests/tests.mk iso-check
step "own TopMetal2 deck seen to mark each planted case that breaks its rule" \
  make --no-print-directory -f tests/drc.mk own-deck-planted
step "scan shift through the partition's chains" make --no-print-directory -f tests/tests.mk scan-flush LEVEL=tcf_part
step "scan shift through the top's chains" make --no-print-directory -f tests/tests.mk scan-flush LEVEL=tcf_top
# Stuck-at test: the patterns of both levels, simulated on the final netlists serially and
# with direct loads, a fault sample against the fault list, the STIL programs read back and
# the test reports, each check with its planted failure
step "stuck-at patterns of the partition alone and the flat top" job_result $atpg_job build/signoff_logs/atpg_tcf_top.log
step "stuck-at patterns of the partition alone: figures" atpg_result tcf_part
step "stuck-at patterns of the flat top: figures" atpg_result tcf_top
wait $lane_job
expected=14
test "$(wc -l < build/signoff_logs/pattern_lane.status 2>/dev/null || echo 0)" -eq $expected \
  || { failed=$((failed + 1)); failures+=("checks of the patterns: $expected steps expected in the lane"); }
while IFS='|' read -r status seconds name; do
  echo "=== $name"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $seconds s (build/signoff_logs/pattern_lane.log)"
  fi
done < build/signoff_logs/pattern_lane.status
grep -E '^(PASS|FAIL)' build/signoff_logs/pattern_lane.log | tail -40

step "four-state run with the upper bank unknown" make --no-print-directory -f tests/tests.mk iso-netlist-top
step "four-state run seen to fail with a clamp enable tied off" make --no-print-directory -f tests/tests.mk iso-netlist-planted
step "antenna ratios of tcf_part within 90% of the limit, strict deck" \
  job_result $part_antenna build/signoff_logs/antenna_tcf_part.log
step "antenna ratios of tcf_top within 90% of the limit, strict deck" \
  job_result $top_antenna build/signoff_logs/antenna_tcf_top.log
step "sign-off of tcf_part_filled (PASS) and tcf_top_filled (PASS, or OPEN on its pending row)" \
  job_result $filled_job build/signoff_logs/filled.out
step "density table of the filled partition, and its planted failures" job_result $part_density build/signoff_logs/density_tcf_part.log
step "density table of the filled top, and its planted failures" job_result $top_density build/signoff_logs/density_tcf_top.log
step "antenna ratios of the filled top within 90% of the limit, strict deck" \
  job_result $filled_antenna build/signoff_logs/antenna_tcf_top_filled.log

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
