#!/bin/sh
set -u

cd "$(dirname "$0")/.."

fail() {
  echo "RESET SIM FAIL: $*"
  exit 1
}

# ARGUMENTS
# With --netlist FILE the check runs on that gate netlist instead of the RTL.
# With --bad CASE it runs on a copy of rtl/ with the case's patches applied, or
# on a copy of the netlist edited by the case's netlist.sed, and must fail
# naming every output in the case's unknown_outputs.
case_dir=""
netlist=""
while [ $# -ge 2 ]; do
  case "$1" in
    --bad) case_dir=$2 ;;
    --netlist) netlist=$2 ;;
    *) break ;;
  esac
  shift 2
done
if [ $# -ne 0 ]; then
  echo "usage: scripts/reset_sim.sh [--netlist FILE] [--bad tests/cases/reset_NAME]" >&2
  exit 2
fi
out=build/resetsim/design
[ -z "$netlist" ] || out=build/resetsim/netlist
[ -z "$case_dir" ] || out=${out}_bad_$(basename "$case_dir")

# TOOLS AND INPUTS
for tool in yosys iverilog vvp timeout patch sed; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
models="sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv"
if [ -n "$netlist" ]; then
  own="scripts/scan_shift_cells.v scripts/reset_sim_cells.v"
else
  own="scripts/reset_sim_netlist.tcl scripts/reset_sim_flop.sv"
fi
for file in $cells $models $own scripts/reset_sim_tb.sv $netlist; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$case_dir" ]; then
  [ -f "$case_dir/unknown_outputs" ] || fail "missing $case_dir/unknown_outputs"
fi

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

if [ -z "$netlist" ]; then
  # BAD RTL
  rtl=rtl
  if [ -n "$case_dir" ]; then
    cp -r rtl "$out/rtl"
    for diff in "$case_dir"/*.patch; do
      [ -f "$diff" ] || fail "no patch in $case_dir"
      patch -s -d "$out" -p1 < "$diff" > "$out/patch.log" 2>&1 || fail "$diff does not apply"
    done
    rtl=$out/rtl
  fi

  # GENERIC NETLIST
  # Icarus cannot elaborate the RTL (variable indices into multidimensional
  # packed arrays), so it simulates a generic gate netlist made by yosys.
  env TMPDIR=/tmp RESET_SIM_RTL="$rtl" RESET_SIM_OUT="$out" PARSE_SLICES="${PARSE_SLICES:-1}" \
    timeout 1200 yosys -q -l "$out/yosys.log" -c scripts/reset_sim_netlist.tcl > /dev/null 2>&1 \
    || fail "netlist not built, see $out/yosys.log"
  [ -s "$out/rxe_gates.v" ] || fail "netlist not written"
  sources="scripts/reset_sim_flop.sv $out/rxe_gates.v $models"
else
  # BAD NETLIST
  source_netlist=$netlist
  if [ -n "$case_dir" ]; then
    [ -f "$case_dir/netlist.sed" ] || fail "missing $case_dir/netlist.sed"
    sed -f "$case_dir/netlist.sed" "$netlist" > "$out/faulty.v" || fail "$case_dir/netlist.sed does not apply"
    cmp -s "$netlist" "$out/faulty.v" && fail "$case_dir/netlist.sed changes nothing in $netlist"
    source_netlist=$out/faulty.v
  fi

  # FINAL NETLIST
  # The kit models only the R flavour, and the other flavours have the same function. Fill and
  # tap cells have none. Scan flops, synchronizer flops and SRAMs go through models with a delay
  # on their outputs. The divider flops keep the kit model without delay, so the divided clocks
  # rise in the same time step as the core edge and their registers capture what the core
  # launched a cycle before, as the balanced trees do.
  sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL) /d' \
    -e 's/^( *)SDFHx([1-4])_ASAP7_75t_(L|R|SL) /\1scan_shift_sdfh #(.DRIVE(\2)) /' \
    -e 's/^( *)DFFASRHQNx1_ASAP7_75t_(L|R|SL) /\1reset_sim_dffasr /' \
    -e 's/^( *)fakeram_256x128 /\1reset_sim_ram #(.WORDS(256), .BITS(128)) /' \
    -e 's/^( *)fakeram7_64x256 /\1reset_sim_ram #(.WORDS(64), .BITS(256)) /' \
    -e 's/^( *)fakeram_256x64 /\1reset_sim_ram #(.WORDS(256), .BITS(64)) /' \
    -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' \
    "$source_netlist" > "$out/rxe_gates.v" || fail "netlist not converted"

  # Any other sequential cell would race on the tree, so it stops the check.
  others=$(grep -oE '^ *(DFF|DHL|DLL|SDF|ICGx)[A-Za-z0-9]*_ASAP7_75t_R ' "$out/rxe_gates.v" \
    | sed 's/^ *//' | grep -vE '^(DFFHQNx1|ICGx1|ICGx8DC)_' | sort -u | paste -sd' ' -)
  [ -z "$others" ] || fail "sequential cells without an output delay: $others"
  sources="$own $out/rxe_gates.v $models"
fi

# COMPILE
# The kit's sequential models print "sorry" for their ifnone edge paths;
# those only concern timing and are not errors.
timeout 900 iverilog -g2012 -s reset_sim_tb -o "$out/reset_sim.vvp" \
  scripts/reset_sim_tb.sv $sources $cells > "$out/iverilog.log" 2>&1 \
  || fail "compile error, see $out/iverilog.log"

# SIMULATION
scenarios="readies_high readies_low"
for scenario in $scenarios; do
  timeout 1200 vvp -n "$out/reset_sim.vvp" +scenario=$scenario > "$out/$scenario.log" 2>&1 &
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
design=${netlist:-the RTL}

if [ -z "$failed" ]; then
  verdict="RESET SIM PASS: no control output unknown after reset in $design ($scenarios; ${seconds} s)"
  status=0
else
  verdict="RESET SIM FAIL: unknown after reset (output@cycle) in$unknown ($design)"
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
