#!/usr/bin/env bash
# Sign-off run and own checks
set -uo pipefail
cd "$(dirname "$0")/.."

what=${1:-all}
config=${SIGNOFF_CONFIG:-signoff/wdb.toml}
build=${FLOW_BUILD:-build/wdb}
odb=${SIGNOFF_ODB:-$build/6_final.odb}
netlist=${SIGNOFF_NETLIST:-$build/6_final.v}
floorplan=${SIGNOFF_FLOORPLAN:-$build/2_floorplan.odb}
chains=${SIGNOFF_CHAINS:-$build/scan_chains.txt}
reports=${SIGNOFF_REPORTS:-$build/reports}
work=${SIGNOFF_WORK:-$build/signoff_scripts}
run=${SIGNOFF_RUN:-build/signoff/wdb}
jobs=${SIGNOFF_JOBS:-3}
limit=${SIGNOFF_SCRIPT_TIMEOUT:-1800}
threads=${FLOW_THREADS:-4}
# Further options of the command, for example --record for the closing run
args=${SIGNOFF_ARGS:-}
openroad="openroad -no_init -no_splash -exit -threads $threads"

case $what in
  all | scripts) ;;
  *) echo "usage: $0 [all|scripts]" >&2; exit 2 ;;
esac

mkdir -p "$reports" "$work"
summary=$reports/signoff_summary.txt
: > "$work/results"

# Run one check with its output in a report of its own. Lines that match
# the pattern are its progress and go to the terminal too.
check() {
  local name=$1
  local pattern=$2
  shift 2
  local report=$reports/$name.txt
  local start=$(date +%s)
  echo "signoff: $name started, report $report"
  "$@" > "$report" 2>&1 &
  local pid=$!
  tail -n +1 -f --pid=$pid "$report" 2> /dev/null | grep --line-buffered -e "$pattern" &
  local follower=$!
  wait $pid
  local status=$?
  wait $follower
  [ $status -ne 124 ] || echo "signoff: $name timed out after $limit s" | tee -a "$report"
  local result=PASS
  [ $status -eq 0 ] || result=FAIL
  echo "$name $result $(( $(date +%s) - start ))" >> "$work/results"
  echo "signoff: $name $result in $(( $(date +%s) - start )) s"
}

# Fail a check whose input is missing
need() {
  local file
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      echo "signoff: $file does not exist"
      return 1
    fi
  done
}

clock_report() {
  need "$odb" || return 1
  CLOCK_ODB=$odb CLOCK_WORK=$work/clock_report timeout $limit $openroad scripts/clock_report.tcl
}

clock_pairs() {
  need "$odb" || return 1
  CLOCK_PAIRS_ODB=$odb CLOCK_PAIRS_WORK=$work/clock_pairs timeout $limit $openroad scripts/clock_pairs.tcl
}

clock_slew() {
  need "$odb" || return 1
  CLOCK_SLEW_ODB=$odb CLOCK_SLEW_WORK=$work/clock_slew timeout $limit $openroad scripts/clock_slew.tcl
}

clock_census() {
  need "$odb" || return 1
  CLOCK_CENSUS_ODB=$odb timeout $limit $openroad scripts/clock_census.tcl
}

slvt_share() {
  need "$odb" || return 1
  SLVT_INPUT=$odb timeout $limit $openroad scripts/slvt_share.tcl
}

outline() {
  need "$floorplan" || return 1
  OUTLINE_ODB=$floorplan timeout $limit $openroad scripts/outline.tcl
}

scan_shift() {
  need "$netlist" "$chains" || return 1
  timeout $limit python3 scripts/scan_shift.py "$netlist" --chains "$chains" --work "$work/scan_shift"
}

check_floorplan() {
  need "$odb" "$chains" || return 1
  CHECK_ODB=$odb CHECK_CHAINS=$chains timeout $limit $openroad scripts/check_floorplan.tcl
}

macro_power() {
  need "$run/report.json" || return 1
  timeout $limit python3 scripts/macro_power.py "$run" signoff/wdb.limits.toml
}

four_state() {
  FOUR_STATE_WORK=$work/four_state timeout $limit scripts/four_state.sh
}

reg_port_reset() {
  REG_PORT_RESET_WORK=$work/reg_port_reset timeout $limit scripts/reg_port_reset.sh
}

cfg_handshake() {
  CFG_HANDSHAKE_WORK=$work/cfg_handshake timeout $limit scripts/cfg_handshake.sh
}

# Run the sign-off command on the whole design. Only SIGNOFF PASS passes.
signoff_command() {
  command -v signoff > /dev/null || { echo "signoff: the signoff command is not on PATH"; return 1; }
  signoff run $args "$config"
  local status=$?
  local verdict=$(grep -v '^[[:space:]]*$' "$reports/signoff_command.txt" | tail -n 1)
  echo "signoff: exit status $status, verdict '$verdict'"
  # The verdict line goes on after its first two words ("SIGNOFF PASS wdb:
  # 28 passed; ..."), so only those are compared.
  [[ "$verdict" =~ ^SIGNOFF\ PASS( |$) ]] && [ $status -eq 0 ]
}

start=$(date +%s)
checks="clock_report clock_slew clock_pairs clock_census scan_shift four_state reg_port_reset cfg_handshake slvt_share outline check_floorplan macro_power"
names=$checks

# Run the command first, alone, since it loads the machine
if [ "$what" = all ]; then
  check signoff_command "" signoff_command
  names="signoff_command $names"
fi

# Run the own checks a few at a time, the longest first
running=0
for name in $checks; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  check $name "^$name:" $name &
  running=$((running + 1))
done
wait

# Print the table and keep it as a report
{
  echo "Sign-off of $odb"
  printf "%-16s %-20s %8s  %s\n" check result "time (s)" report
  for name in $names; do
    line=$(grep "^$name " "$work/results")
    read -r _ result seconds <<< "${line:-$name FAIL 0}"
    [ -n "$line" ] || result="FAIL (did not run)"
    if [ "$result" != PASS ] && grep -q "^$name[[:space:]]" signoff/pending 2> /dev/null; then
      result="$result (pending)"
    fi
    printf "%-16s %-20s %8s  %s\n" $name "$result" $seconds "$reports/$name.txt"
  done
} > "$summary"
failed=$(grep -c "^[a-z_]* *FAIL" "$summary")
echo "$failed failed, $(( $(date +%s) - start )) s in all" >> "$summary"
echo
cat "$summary"
[ "$failed" -eq 0 ]
