#!/bin/sh
set -u

cd "$(dirname "$0")/.."

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

# ARGUMENTS
# With --bad CASE the check runs on a copy of rtl/ with the case's patches
# applied, and must fail naming every output in the case's unknown_outputs.
case_dir=""
out=build/resetsim/design
if [ $# -gt 0 ]; then
  if [ "$1" != "--bad" ] || [ $# -ne 2 ]; then
    echo "usage: scripts/reset_sim.sh [--bad tests/cases/reset_NAME]" >&2
    exit 2
  fi
  case_dir=$2
  out=build/resetsim/bad_$(basename "$case_dir")
fi

# TOOLS AND INPUTS
for tool in yosys iverilog vvp timeout patch; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
models="sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv"
for file in $cells $models scripts/reset_sim_netlist.tcl scripts/reset_sim_tb.sv scripts/reset_sim_flop.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# BAD INPUT
rtl=rtl
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/unknown_outputs" ] || fail "missing $case_dir/unknown_outputs"
  cp -r rtl "$out/rtl"
  for diff in "$case_dir"/*.patch; do
    [ -f "$diff" ] || fail "no patch in $case_dir"
    patch -s -d "$out" -p1 < "$diff" > "$out/patch.log" 2>&1 || fail "$diff does not apply"
  done
  rtl=$out/rtl
fi

# NETLIST
# Icarus cannot elaborate the RTL (variable indices into multidimensional
# packed arrays), so it simulates a generic gate netlist made by yosys.
start=$(date +%s)
env TMPDIR=/tmp RESET_SIM_RTL="$rtl" RESET_SIM_OUT="$out" PARSE_SLICES="${PARSE_SLICES:-1}" \
  timeout 1200 yosys -q -l "$out/yosys.log" -c scripts/reset_sim_netlist.tcl > /dev/null 2>&1 \
  || fail "netlist not built, see $out/yosys.log"
[ -s "$out/rxe_gates.v" ] || fail "netlist not written"

# COMPILE
# The kit's sequential models print "sorry" for their ifnone edge paths;
# those only concern timing and are not errors.
timeout 900 iverilog -g2012 -s reset_sim_tb -o "$out/reset_sim.vvp" \
  scripts/reset_sim_tb.sv scripts/reset_sim_flop.sv "$out/rxe_gates.v" $models $cells > "$out/iverilog.log" 2>&1 \
  || fail "compile error, see $out/iverilog.log"

# SIMULATION
scenarios="readies_high readies_low"
for scenario in $scenarios; do
  timeout 600 vvp -n "$out/reset_sim.vvp" +scenario=$scenario > "$out/$scenario.log" 2>&1 &
done
wait

unknown=""
failed=""
for scenario in $scenarios; do
  result=$(grep "^RESULT $scenario " "$out/$scenario.log")
  [ -n "$result" ] || fail "$scenario did not finish, see $out/$scenario.log"
  grep "^NOTE " "$out/$scenario.log"
  case "$result" in
    "RESULT $scenario PASS"*) ;;
    *)
      failed="$failed $scenario"
      unknown="$unknown $scenario:${result#*unknown:}"
      ;;
  esac
done
seconds=$(( $(date +%s) - start ))

if [ -z "$failed" ]; then
  verdict="RESET SIM PASS: no control output unknown after reset ($scenarios; ${seconds} s)"
  status=0
else
  verdict="RESET SIM FAIL: unknown after reset (output@cycle) in$unknown"
  status=1
fi
echo "$verdict"

[ -n "$case_dir" ] || exit $status

# BAD INPUT OUTCOME
[ $status -ne 0 ] || { echo "reset_sim: the check passed the bad input $case_dir"; exit 1; }
while read -r name; do
  [ -n "$name" ] || continue
  case "$verdict" in
    *" $name@"*) ;;
    *) echo "reset_sim: $case_dir did not report $name"; exit 1 ;;
  esac
done < "$case_dir/unknown_outputs"
echo "reset_sim: the check failed on $case_dir as it must"
exit 0
