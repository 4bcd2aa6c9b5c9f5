#!/bin/sh
set -u

cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ARGUMENTS
# With --bad FAULTS the faults are applied to the loaded database, and the check must fail
# naming every chain listed in the file's "# chains:" line.
faults=""
flow=${FLOW:-build/flow}
database=${SCAN_DB:-$flow/3_place.odb}
out=${SCAN_OUT:-$flow/scan_shift}
if [ $# -gt 0 ]; then
  if [ "$1" != "--bad" ] || [ $# -ne 2 ]; then
    echo "usage: scripts/scan_shift.sh [--bad tests/cases/scan_FAULTS.tcl]" >&2
    exit 2
  fi
  faults=$2
  out=${out}_bad
fi

# TOOLS AND INPUTS
for tool in openroad iverilog vvp timeout sed; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/empty.v"
models="sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv"
for file in $database $cells $models scripts/scan_shift.tcl scripts/scan_shift_tb.sv scripts/scan_shift_cells.v $faults; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# NETLIST
if [ -n "$faults" ]; then
  export SCAN_FAULTS=$faults
fi
env SCAN_DB="$database" SCAN_OUT="$out" THREADS="${THREADS:-2}" DONT_USE_CELLS="${DONT_USE_CELLS:-}" \
  timeout 1200 openroad -no_init -no_splash -exit -threads "${THREADS:-2}" scripts/scan_shift.tcl \
  > "$out/netlist.log" 2>&1 || fail "netlist not written, see $out/netlist.log"
[ -s "$out/netlist.v" ] && [ -s "$out/expected.hex" ] || fail "netlist not written, see $out/netlist.log"

# The kit models only the R flavour, and the other flavours have the same function. Scan flops
# go through scripts/scan_shift_cells.v.
sed -E -e 's/^( *)SDFHx([1-4])_ASAP7_75t_(L|R|SL) /\1scan_shift_sdfh #(.DRIVE(\2)) /' \
  -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' \
  "$out/netlist.v" > "$out/netlist_sim.v" || fail "netlist not converted"

# COMPILE
# The kit's sequential models print "sorry" for their ifnone edge paths; those only concern
# timing and are not errors.
timeout 900 iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  scripts/scan_shift_tb.sv scripts/scan_shift_cells.v "$out/netlist_sim.v" $models $cells \
  > "$out/iverilog.log" 2>&1 || fail "compile error, see $out/iverilog.log"

# SIMULATION
timeout 1800 vvp -n "$out/scan_shift.vvp" +expected="$out/expected.hex" > "$out/shift.log" 2>&1 \
  || fail "simulation stopped, see $out/shift.log"
result=$(grep "^RESULT " "$out/shift.log")
[ -n "$result" ] || fail "simulation did not finish, see $out/shift.log"
seconds=$(( $(date +%s) - start ))
grep "^FAIL " "$out/shift.log"
lengths=$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$out/shift.log" | sort -n | sed -n '1p;$p' | paste -sd' ' | sed 's/ / to /')

case "$result" in
  "RESULT PASS "*)
    verdict="SCAN SHIFT PASS: ${result#RESULT PASS }, every chain of the expected length (${lengths} flops) and inversion (${seconds} s)"
    status=0
    ;;
  *)
    verdict="SCAN SHIFT FAIL: ${result#RESULT FAIL } ($database)"
    status=1
    ;;
esac
echo "$verdict"

[ -n "$faults" ] || exit $status

# BAD INPUT OUTCOME
[ $status -ne 0 ] || { echo "scan_shift: the check passed the faults of $faults"; exit 1; }
planted=$(sed -n 's/^# chains: *//p' "$faults")
[ -n "$planted" ] || { echo "scan_shift: $faults names no chains"; exit 1; }
for chain in $planted; do
  grep -q "^FAIL chain $chain:" "$out/shift.log" || { echo "scan_shift: the fault on chain $chain was not reported"; exit 1; }
done
echo "scan_shift: the check failed on $faults as it must"
exit 0
