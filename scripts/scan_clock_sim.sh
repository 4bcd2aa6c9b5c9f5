#!/bin/sh
set -u

cd "$(dirname "$0")/.."

fail() {
  echo "SCAN CLOCK SIM FAIL: $*"
  exit 1
}

# ARGUMENTS
# With --bad CASE the check runs on a copy of rtl/ with the case's patches
# applied, and must fail naming every clock tree in the case's failing_trees.
case_dir=""
out=build/scanclock/design
if [ $# -gt 0 ]; then
  if [ "$1" != "--bad" ] || [ $# -ne 2 ]; then
    echo "usage: scripts/scan_clock_sim.sh [--bad tests/cases/scan_NAME]" >&2
    exit 2
  fi
  case_dir=$2
  out=build/scanclock/bad_$(basename "$case_dir")
fi

# TOOLS AND INPUTS
for tool in verilator timeout patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
models="sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv"
bench="tb/rxe_tb_pkg.sv tb/rxe_scan_tb.sv"
for file in $cells $models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# BAD INPUT
rtl=rtl
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/failing_trees" ] || fail "missing $case_dir/failing_trees"
  cp -r rtl "$out/rtl"
  for diff in "$case_dir"/*.patch; do
    [ -f "$diff" ] || fail "no patch in $case_dir"
    patch -s -d "$out" -p1 < "$diff" > "$out/patch.log" 2>&1 || fail "$diff does not apply"
  done
  rtl=$out/rtl
fi

# BUILD
# The kit's sequential models carry specify blocks, which Verilator skips;
# they only concern timing.
start=$(date +%s)
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -j "${THREADS:-2}" --Mdir "$out/obj" --top-module rxe_scan_tb -o bench -I"$rtl" -Itb \
  $models $cells "$rtl"/*.sv $bench > "$out/build.log" 2>&1 \
  || fail "bench not built, see $out/build.log"

# SIMULATION
timeout 120 "$out/obj/bench" +test=scan_shift > "$out/scan_shift.log" 2>&1 \
  || fail "simulation stopped, see $out/scan_shift.log"
seconds=$(( $(date +%s) - start ))
summary=$(grep "^scan_shift: " "$out/scan_shift.log")
[ -n "$summary" ] || fail "simulation did not finish, see $out/scan_shift.log"

if grep -q "^BENCH PASS$" "$out/scan_shift.log"; then
  verdict="SCAN CLOCK SIM PASS: ${summary#scan_shift: } (${seconds} s)"
  status=0
else
  grep "^check failed" "$out/scan_shift.log"
  verdict="SCAN CLOCK SIM FAIL: ${summary#scan_shift: }"
  status=1
fi
echo "$verdict"

[ -n "$case_dir" ] || exit $status

# BAD INPUT OUTCOME
[ $status -ne 0 ] || { echo "scan_clock_sim: the check passed the bad input $case_dir"; exit 1; }
while read -r tree; do
  [ -n "$tree" ] || continue
  grep -q "^check failed .*: $tree clock tree " "$out/scan_shift.log" \
    || { echo "scan_clock_sim: $case_dir did not report the $tree clock tree"; exit 1; }
done < "$case_dir/failing_trees"
echo "scan_clock_sim: the check failed on $case_dir as it must"
exit 0
