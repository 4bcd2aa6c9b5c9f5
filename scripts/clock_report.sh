#!/bin/sh
set -u

cd "$(dirname "$0")/.."

fail() {
  echo "CLOCK REPORT FAIL: $*"
  exit 1
}

# ARGUMENTS
# With --bad FAULTS the faults are applied to the loaded database, and the report must show
# every miss that the file's "# reports: MISS | INSTANCE ..." lines name, each naming one of
# the planted instances of its line, because a clean database can already miss the same target.
faults=""
flow=${FLOW:-build/flow}
database=${CLOCK_DB:-$flow/4_cts.odb}
work=${CLOCK_OUT:-$flow/clock_report}
report=${CLOCK_REPORT:-$flow/reports/clock_report.txt}
spef_dir=${CLOCK_SPEF_DIR:-}
if [ $# -gt 0 ]; then
  if [ "$1" != "--bad" ] || [ $# -ne 2 ]; then
    echo "usage: scripts/clock_report.sh [--bad tests/cases/clock_FAULTS.tcl]" >&2
    exit 2
  fi
  faults=$2
  work=${work}_bad
  report=$work/clock_report.txt
fi

# TOOLS AND INPUTS
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$database" scripts/clock_report.tcl constraints/rxe_func.sdc constraints/rxe_shift.sdc $faults; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$spef_dir" ]; then
  for corner in SS FF; do
    [ -f "$spef_dir/$corner.spef" ] || fail "missing $spef_dir/$corner.spef"
  done
fi

rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"
start=$(date +%s)

# SESSIONS
# One corner and one mode a session, two sessions at a time on one thread each
run_part() {
  mode=$1
  corner=$2
  kit_corner=$3
  spef=""
  [ -z "$spef_dir" ] || spef=$spef_dir/$kit_corner.spef
  env CLOCK_DB="$database" CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_PART="$work/${mode}_$corner.txt" \
    ${spef:+CLOCK_SPEF="$spef"} ${faults:+CLOCK_FAULTS="$faults"} THREADS=1 DONT_USE_CELLS="${DONT_USE_CELLS:-}" \
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/clock_report.tcl \
    > "$work/${mode}_$corner.log" 2>&1
}

# CLOCK_SESSIONS=1 runs them one after another, for a machine short of memory
if [ "${CLOCK_SESSIONS:-2}" = 1 ]; then
  run_part func slow SS
  run_part func fast FF
  run_part shift slow SS
  run_part shift fast FF
else
  run_part func slow SS &
  run_part func fast FF &
  wait
  run_part shift slow SS &
  run_part shift fast FF &
  wait
fi

parts="func_slow func_fast shift_slow shift_fast"
for part in $parts; do
  grep -q "^CLOCK PART " "$work/$part.log" || fail "the $part session did not finish, see $work/$part.log"
  [ -s "$work/$part.txt" ] || fail "the $part session wrote no table, see $work/$part.log"
done
seconds=$(( $(date +%s) - start ))

# REPORT
{
  echo "Clock report of $database"
  echo
  echo "Latency in ps of the rising edge at register and SRAM clock pins, midway between early and late"
  echo "arrival, from the clock port (core_clk for the divided clocks). Insertion delay is judged on the"
  echo "latest sink at the slow corner for core_clk, div2_clk and div4_clk. Skew is the spread within each"
  echo "clock, scan_clk included, and for a crossing the capture minus the launch arrival of every register"
  echo "pair that a path joins between two functional clocks, and of every register that drives the enable"
  echo "of a clock gate on another clock (the gate's arrival taken at its clock pin), judged at both corners."
  for part in $parts; do
    echo
    cat "$work/$part.txt"
  done
} > "$report"

misses=$(grep -h "^FAIL " $(for part in $parts; do echo "$work/$part.log"; done) | sed 's/^FAIL //')
count=$(printf '%s' "$misses" | grep -c .)
core=$(sed -n 's/^FIGURE func slow core_clk .* max \([0-9.-]*\) skew \([0-9.-]*\)$/\1 ps, skew \2 ps/p' "$work/func_slow.log")
if [ "$count" -eq 0 ]; then
  verdict="CLOCK REPORT PASS: every clock and crossing within target at slow and fast; core_clk insertion at slow $core; report $report (${seconds} s)"
  status=0
else
  verdict="CLOCK REPORT FAIL: $count misses ($(printf '%s' "$misses" | paste -sd';' | sed 's/;/; /g')); report $report"
  status=1
fi
echo "$verdict"

[ -n "$faults" ] || exit $status

# BAD INPUT OUTCOME
# A planted miss counts when it names one of its line's instances, or a sink that the fault file
# lists as clocked through one of them.
[ $status -ne 0 ] || { echo "clock_report: the check passed the faults of $faults"; exit 1; }
planted=$(sed -n 's/^# reports: *//p' "$faults")
[ -n "$planted" ] || { echo "clock_report: $faults names no misses"; exit 1; }
behind=$(sed -n 's/^PLANTED //p' "$work/func_slow.log")
set -f
printf '%s\n' "$planted" | while read -r line; do
  miss=${line%% | *}
  instances=${line#* | }
  [ "$miss" != "$line" ] || { echo "clock_report: '$line' names no instance"; exit 1; }
  named=$(printf '%s\n' "$misses" | grep "^$miss [0-9]" \
    | sed 's/.*(//; s/)$//; s/earliest //; s/, latest / /; s/latest //; s/ -> / /' | tr ' ' '\n')
  found=$(printf '%s\n' "$named" | while read -r name; do
    [ -n "$name" ] || continue
    for instance in $instances; do
      case $name in
        "$instance"*) echo "$name" ;;
      esac
      printf '%s\n' "$behind" | grep -qxF "$instance $name" && echo "$name"
    done
  done)
  [ -n "$found" ] || { echo "clock_report: the miss '$miss' at $instances was not reported"; exit 1; }
  echo "clock_report: $miss reported at $(printf '%s\n' "$found" | sort -u | paste -sd' ')"
done || exit 1
echo "clock_report: the check failed on $faults as it must"
exit 0
