#!/bin/bash
# Worst setup and hold by path group: the flow, sign-off and flat timing
#
#   scripts/correlate.sh ROOT BUILD SIGNOFF OUT
#
# ROOT is the project tree to time (its flow scripts, settings and constraints),
# BUILD its build folder, SIGNOFF the sign-off runs of the same layouts and OUT
# the folder for the reports and correlation.csv. SETTINGS picks from F V P S:
#   F  each level as the root's final stage times it, in the flow's mode and each sign-off mode
#   V  the top as sign-off times it, by the partition's views
#   P  the partition as sign-off times it
#   S  both levels flat with sign-off's netlists, parasitics and Liberty

set -u -o pipefail

ROOT=${1:-${ROOT:-}}
BUILD=${2:-${BUILD:-}}
SIGNOFF=${3:-${SIGNOFF:-}}
OUT=${4:-${OUT:-}}
SETTINGS=${SETTINGS:-F V P S}
HERE=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "correlate: $*" >&2
  [ -z "${CSV:-}" ] || rm -f "$CSV.new"
  exit 1
}
[ -n "$ROOT" ] && [ -n "$BUILD" ] && [ -n "$SIGNOFF" ] && [ -n "$OUT" ] \
  || fail "usage: correlate.sh ROOT BUILD SIGNOFF OUT"
for dir in "$ROOT" "$BUILD/tcf_part" "$BUILD/tcf_top" "$SIGNOFF/tcf_part" "$SIGNOFF/tcf_top"; do
  [ -d "$dir" ] || fail "no folder $dir"
done
mkdir -p "$OUT/reports" || fail "cannot write $OUT"
OUT=$(cd "$OUT" && pwd)
CSV=$OUT/correlation.csv
rm -f "$CSV" "$CSV.new"

# Settings of a level, as the root's Makefile sets them
# The router runs through the root's layout_run, so that this script names no tool.
cat > "$OUT/settings.mk" <<'EOF'
correlate-settings:
	@printf '%s\n' 'design $(DESIGN_NAME)' 'sdc $(SDC_FILE)' 'modes $(SIGNOFF_MODES)' 'final $(FINAL_DIR)' \
	  'libs_slow $(SLOW_LIB_FILES)' 'libs_typ $(TYP_LIB_FILES)' 'libs_fast $(FAST_LIB_FILES)' \
	  'rc_slow $(LOOP_RC_slow)' 'rc_typ $(LOOP_RC_typ)' 'rc_fast $(LOOP_RC_fast)' 'factors $(RC_FACTORS)' \
	  'platform $(PLATFORM_DIR)' 'parasitics_file $(LAYER_PARASITICS_FILE)' \
	  'stage_timing $(PROJECT_ROOT)/flow/scripts/stage_timing.tcl' \
	  'port_reference $(PROJECT_ROOT)/scripts/port_reference.tcl' \
	  'router $(call layout_run,$$script,$$log)'
EOF
declare -A setting
load_settings() {
  local level=$1 key value
  while read -r key value; do
    setting[$level.$key]=$value
  done < <(make -s --no-print-directory -C "$ROOT" -f "$ROOT/Makefile" -f "$OUT/settings.mk" LEVEL=$level \
             BUILD_DIR="$BUILD/$level" PART_VIEWS="$BUILD/tcf_part/views" PART_FINAL="$BUILD/tcf_part/final" \
             correlate-settings) || fail "cannot read the settings of $level from $ROOT"
  for key in design sdc modes final libs_slow libs_typ libs_fast rc_slow rc_typ rc_fast router; do
    [ -n "${setting[$level.$key]:-}" ] || fail "$ROOT sets no $key for $level"
  done
}
load_settings tcf_part
load_settings tcf_top

# Sign-off's inputs of one timing run: its Liberty, database, parasitics and constraints
signoff_input() {
  local level=$1 mode=$2 rc=$3 name=$4 script=$SIGNOFF/$1/timing/$2/$3/sta.tcl value
  [ -s "$script" ] || fail "no sign-off timing run $script"
  value=$(sed -n "s/^set ::so::$name \(\[list \)\{0,1\}\(.*\)$/\2/p" "$script" | sed 's/\]$//; s/"//g')
  [ -n "$value" ] || fail "no $name in $script"
  echo "$value"
}

require() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

# One session in the router or in OpenROAD. Its report must hold both checks of
# every group that it asked for.
session() {
  local name=$1 tool=$2
  shift 2
  local log=$OUT/reports/$name.log report=$OUT/reports/$name.rpt script=$HERE/correlate_session.tcl
  local start=$SECONDS status=0
  rm -f "$report"
  if [ "$tool" = router ]; then
    ( export "$@" log script PATH_GROUPS_REPORT=$report; eval "$ROUTER" ) || status=$?
  else
    ( export "$@" PATH_GROUPS_REPORT=$report; openroad -no_init -no_splash -threads 4 -exit "$script" > "$log" 2>&1 ) \
      || { status=$?; tail -20 "$log"; }
  fi
  printf "%-34s %4d s\n" "$name" $((SECONDS - start))
  [ $status = 0 ] || fail "$name failed (exit $status), see $log"
  [ -s "$report" ] || fail "$name wrote no report, see $log"
  awk 'NR > 2 { if (NF != 8 || $7 != "<-" || $3 !~ /^-?[0-9.]+$/) bad = 1; seen[$1 " " $2] = 1; groups[$1] = 1 }
       END { for (group in groups) if (!((group " setup") in seen) || !((group " hold") in seen)) bad = 1
             exit (bad || NR < 3) }' "$report" || fail "$name: report $report incomplete"
}

# Rows of the CSV from one report
rows() {
  local setting=$1 level=$2 mode=$3 corner=$4 report=$OUT/reports/$5.rpt
  awk -v prefix="$setting,$level,$mode,$corner" '
    NR > 2 { slack[$1, $2] = $3; end[$1, $2] = $6; if (!($1 in seen)) { seen[$1] = 1; order[++count] = $1 } }
    END { for (i = 1; i <= count; i++) { g = order[i]
            printf "%s,%s,%s,%s,%s,%s\n", prefix, g, slack[g, "setup"], end[g, "setup"], slack[g, "hold"], end[g, "hold"] } }
  ' "$report" >> "$CSV.new"
}

ROUTER=${setting[tcf_part.router]}
echo "setting,level,mode,corner,group,setup_slack_ns,setup_endpoint,hold_slack_ns,hold_endpoint" > "$CSV.new"
start=$SECONDS

for corner in slow typ fast; do
  rc=${setting[tcf_part.rc_$corner]}

  # F: the flow's own mode, then each sign-off mode
  if [[ " $SETTINGS " == *" F "* ]]; then
    for level in tcf_part tcf_top; do
      design=${setting[$level.design]}
      final=${setting[$level.final]}
      # a root whose final stage scales each corner's capacitance writes a SPEF a corner
      spef=$final/$design.spef
      [ -n "${setting[$level.factors]:-}" ] && spef=$final/${design}_$corner.spef
      require "$final/$design.odb" "$spef" ${setting[$level.libs_$corner]}
      for mode in flow ${setting[$level.modes]}; do
        name=F_${level}_${mode}_$corner
        signoff_mode=()
        [ $mode = flow ] || signoff_mode=(SIGNOFF_MODE=$mode)
        mkdir -p $OUT/reports/$name.flow
        session $name router CORRELATE_SETTING=F "${signoff_mode[@]}" \
          FLOW_TIMING=${setting[$level.stage_timing]} DESIGN_NAME=$design \
          PLATFORM_DIR=${setting[$level.platform]} LAYER_PARASITICS_FILE=${setting[$level.parasitics_file]} \
          STAGE=final STAGE_CORNER=$corner STAGE_DB=$final/$design.odb STAGE_PARASITICS=$spef \
          STAGE_LIB_FILES="${setting[$level.libs_$corner]}" STAGE_SDC=${setting[$level.sdc]} \
          REPORT_DIR=$OUT/reports/$name.flow
        rows F $level $mode $corner $name
      done
    done
  fi

  # P and V: each level as sign-off read it
  for level in tcf_part tcf_top; do
    kind=$([ $level = tcf_part ] && echo P || echo V)
    [[ " $SETTINGS " == *" $kind "* ]] || continue
    for mode in ${setting[$level.modes]}; do
      libs=$(signoff_input $level $mode $rc libs) || exit 1
      db=$(signoff_input $level $mode $rc odb) || exit 1
      spef=$(signoff_input $level $mode $rc spef) || exit 1
      sdc=$(signoff_input $level $mode $rc sdc) || exit 1
      require $libs "$db" "$spef" "$sdc"
      name=${kind}_${mode}_$corner
      session $name openroad CORRELATE_SETTING=$kind SIGNOFF_MODE=$mode SESSION_LIBS="$libs" \
        SESSION_DB=$db SESSION_SPEF=$spef SESSION_SDC=$sdc
      rows $kind $level $mode $corner $name
    done
  done

  # S: both levels flat, the port budgets' reference register found first
  # among the top's own. In bank_off the upper bank's endpoints are left out,
  # as the flat verdict leaves them.
  if [[ " $SETTINGS " == *" S "* ]]; then
    libs=$(signoff_input tcf_part func $rc libs) || exit 1
    flat="LIB_FILES=$libs"
    require $libs $SIGNOFF/tcf_top/layout/final.v $SIGNOFF/tcf_part/layout/final.v \
      $SIGNOFF/tcf_top/parasitics/$rc.spef $SIGNOFF/tcf_part/parasitics/$rc.spef
    for mode in ${setting[tcf_top.modes]}; do
      name=S_${mode}_$corner
      reference=$OUT/reports/$name.reference.tcl
      common=(SIGNOFF_MODE=$mode CLOCK_TREE_BUILT=1 TOP_SDC=${setting[tcf_top.sdc]} "$flat"
        TOP_NETLIST=$SIGNOFF/tcf_top/layout/final.v PART_NETLIST=$SIGNOFF/tcf_part/layout/final.v
        TOP_SPEF=$SIGNOFF/tcf_top/parasitics/$rc.spef PART_SPEF=$SIGNOFF/tcf_part/parasitics/$rc.spef
        PORT_REFERENCE=$reference)
      log=$OUT/reports/$name.reference.log
      ( export "${common[@]}" log=$log script=${setting[tcf_top.port_reference]}; eval "$ROUTER" ) \
        || fail "$name: no port reference, see $log"
      [ -s "$reference" ] || fail "$name: no port reference in $reference"
      skip=()
      [ $mode = bank_off ] && skip=("PATH_GROUPS_SKIP=u_part[23]/*")
      session $name router "${common[@]}" "${skip[@]}" CORRELATE_SETTING=S
      rows S both $mode $corner $name
    done
  fi
done

mv "$CSV.new" "$CSV"
echo "correlate: $(($(wc -l < "$CSV") - 1)) rows in $CSV, $((SECONDS - start)) s"
