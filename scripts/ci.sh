#!/usr/bin/env bash
# Steps of make ci; each prints its verdict, and the last line counts them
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

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name: passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - start))
}

# A sign-off run passes when its last line says PASS, OPEN or PARTIAL
signoff_run() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -v "^        note: survivor" "$log" | tail -25
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Sources, bench, coverage and mutants of both levels, beside the flow
function_run() {
  local level=$1
  local cores=$2
  signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/ci/${level}_function" -j "$cores" > "build/ci/${level}_function.log" 2>&1
  echo $? > "build/ci/${level}_function.status"
}

step "tools" make --no-print-directory tools-check

start=$SECONDS
function_run tcf_part 6 &
part_job=$!

# The long evt_ready stalls run over 2^20 cycles in the simulator, beside the rest
make --no-print-directory -f tests/tests.mk long-stall > build/ci/long_stall.log 2>&1 &
long_job=$!
make --no-print-directory -f tests/tests.mk band-stall > build/ci/band_stall.log 2>&1 &
band_job=$!
make --no-print-directory -f tests/tests.mk marks-stall > build/ci/marks_stall.log 2>&1 &
marks_job=$!
make --no-print-directory -f tests/tests.mk fresh-stall > build/ci/fresh_stall.log 2>&1 &
fresh_job=$!
make --no-print-directory -f tests/tests.mk rare-ready > build/ci/rare_ready.log 2>&1 &
rare_job=$!

step "partition flow through global placement, checks and equivalence" make --no-print-directory ci-flow
step "floorplan and scan rules of the placed partition" make --no-print-directory ci-floorplan
step "partition views for the top" make --no-print-directory views LEVEL=tcf_part

# The top's configuration names the partition's views, so its run starts here
function_run tcf_top 5 &
top_job=$!
step "synthesis of the top" make --no-print-directory synth LEVEL=tcf_top
step "early sign-off of tcf_part" signoff_run build/ci/part_early.log signoff/tcf_part.toml \
  --early build/tcf_part/reports/3_3_place_gp.def --out build/ci/part_early
step "early sign-off of tcf_top" signoff_run build/ci/top_early.log signoff/tcf_top.toml \
  --early build/tcf_top/synth/tcf_top.v --out build/ci/top_early
step "four-state reset runs" make --no-print-directory -f tests/tests.mk xprop
step "isolation structure" make --no-print-directory -f tests/tests.mk iso-check
step "test generator's own cases" make --no-print-directory -f atpg/atpg.mk atpg-tests
# Stuck-at patterns of the placed partition, on which the checks of the patterns and
# of the fault classes must fail their planted changes
placed=(PART_NETLIST="$PWD/build/tcf_part/reports/3_3_place_gp.v" PART_DEF="$PWD/build/tcf_part/reports/3_3_place_gp.def")
step "stuck-at patterns of the placed partition" make --no-print-directory -f atpg/atpg.mk atpg LEVEL=tcf_part \
  ATPG_THREADS=4 "${placed[@]}"
step "pattern simulation and fault sample seen to fail on planted changes" \
  make --no-print-directory -f tests/patterns.mk pattern-sim-planted fault-sample-planted LEVEL=tcf_part "${placed[@]}"
step "STIL read-back seen to fail on planted changes" make --no-print-directory -f tests/stil.mk stil-check-planted LEVEL=tcf_part
step "STIL writer, read-back and test report on the hand-made patterns" make --no-print-directory -f tests/stil.mk stil-selftest
step "fill keep-outs, fill comparison, density table and fill timing on small layouts" \
  make --no-print-directory -f tests/fill.mk fill-selftest
step "sign-off configurations of the filled layouts read" sh -c \
  'for config in tcf_part_filled tcf_top_filled tcf_top_filled_extra; do signoff validate signoff/$config.toml || exit 1; done'
step "own TopMetal2 deck seen to mark each planted case that breaks its rule" \
  make --no-print-directory -f tests/drc.mk own-deck-planted

wait $long_job
long_status=$?
echo "=== bench run past a long evt_ready stall"
cat build/ci/long_stall.log
record "bench run past a long evt_ready stall (+test=long_stall)" $long_status $((SECONDS - start))

wait $band_job
band_status=$?
echo "=== bench run past an evt_ready stall of 1,600,000 cycles"
cat build/ci/band_stall.log
record "bench run past an evt_ready stall of 1,600,000 cycles (+test=band_stall)" $band_status $((SECONDS - start))

wait $marks_job
marks_status=$?
echo "=== bench run past an evt_ready stall of 2,700,000 cycles with events between marks"
cat build/ci/marks_stall.log
record "bench run past an evt_ready stall of 2,700,000 cycles with events between marks (+test=marks_stall)" \
  $marks_status $((SECONDS - start))

wait $fresh_job
fresh_status=$?
echo "=== bench run with fresh events beside a stall's events after a mark"
cat build/ci/fresh_stall.log
record "bench run with fresh events beside a stall's events after a mark (+test=fresh_stall)" $fresh_status \
  $((SECONDS - start))

wait $rare_job
rare_status=$?
echo "=== bench run with evt_ready high one cycle in 850 and the queues full"
cat build/ci/rare_ready.log
record "bench run with evt_ready high one cycle in 850 and the queues full (+test=rare_ready)" $rare_status \
  $((SECONDS - start))

wait $part_job $top_job
for level in tcf_part tcf_top; do
  echo "=== sign-off of $level: lock, design, bench, coverage, mutants"
  grep -v "^        note: survivor" "build/ci/${level}_function.log" | tail -25
  status=$(cat "build/ci/${level}_function.status" 2>/dev/null || echo 1)
  [ "$status" -eq 0 ] && tail -1 "build/ci/${level}_function.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
  record "sign-off of $level (lock, design, bench, coverage, mutants)" $? $((SECONDS - start))
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
