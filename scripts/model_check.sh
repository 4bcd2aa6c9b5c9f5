#!/bin/sh
# Usage: scripts/model_check.sh [--small] [--bad]
# --small takes the small block of tests/cases/divided_arcs in place of the hand-off views, and
# --bad leaves out the top's multicycle paths, so that the check must fail.
set -e

cases=tests/cases/divided_arcs
flow=${FLOW:-build/flow}
handoff=$flow/handoff
out=$flow/model_check
top=rxe_top
top_sdc=$cases/top_model.sdc
tolerance=10.0
for arg in "$@"; do
  case $arg in
    --small) top=small_top; out=$out/small ;;
    --bad) top_sdc=/dev/null; out=$out/bad ;;
    *) echo "model_check: unknown option $arg" >&2; exit 2 ;;
  esac
done
mkdir -p $out

timing() {
  timeout 1200 sta -no_init -no_splash -exit $cases/top.tcl > $out/$1.log 2>&1 || {
    tail -n 20 $out/$1.log >&2
    echo "MODEL CHECK FAIL: the $1 run stopped, see $out/$1.log"
    exit 1
  }
  grep "^slack " $out/$1.log > $out/$1.txt || true
}

# TIMING AT EACH CORNER
for corner in SS FF; do
  if [ $top = small_top ]; then
    model=$out/block_$corner.lib
    netlist=$cases/block.v
    spef=
    env KIT_CORNER=$corner MODEL=$model timeout 600 sta -no_init -no_splash -exit $cases/block_model.tcl \
      > $out/block_$corner.log 2>&1 || {
      tail -n 20 $out/block_$corner.log >&2
      echo "MODEL CHECK FAIL: the small block's $corner model was not written"
      exit 1
    }
  else
    model=$handoff/rxe_func_$corner.lib
    netlist=$handoff/rxe.v
    spef=$handoff/parasitics/$corner.spef
  fi
  for file in $model $netlist $spef; do
    [ -f $file ] || { echo "MODEL CHECK FAIL: missing $file"; exit 1; }
  done
  export KIT_CORNER=$corner TOP=$top MODEL=$model NETLIST=$netlist SPEF=$spef
  VIEW=model TOP_SDC=$top_sdc timing model_$corner
  [ -s $out/model_$corner.txt ] || { echo "MODEL CHECK FAIL: no pin timed at $corner"; exit 1; }
  VIEW=flat TOP_SDC=$cases/top_flat.sdc timing flat_$corner
done

# COMPARISON
# The SS model serves setup and the FF one hold, so each is held to flat timing on its own check
awk -v tolerance=$tolerance -v ss_model=$out/model_SS.txt -v ss_flat=$out/flat_SS.txt \
    -v ff_model=$out/model_FF.txt -v ff_flat=$out/flat_FF.txt '
  function load(file, column, table) {
    while ((getline line < file) > 0) {
      split(line, field, " ")
      table[field[2]] = field[column]
    }
    close(file)
  }
  function judge(check, model, flat) {
    for (pin in flat) {
      pins[pin] = 1
      if (!(pin in model) || model[pin] == "none" || flat[pin] == "none") {
        if (model[pin] != flat[pin]) {
          printf "MODEL CHECK: %s %s model %s flat %s\n", check, pin, model[pin], flat[pin]
          failed++
        }
        continue
      }
      difference = model[pin] - flat[pin]
      if (difference > worst[check]) worst[check] = difference
      if (-difference > worst[check]) worst[check] = -difference
      if (difference > tolerance || -difference > tolerance) {
        printf "MODEL CHECK: %s %s model %.2f flat %.2f\n", check, pin, model[pin], flat[pin]
        failed++
      }
    }
  }
  BEGIN {
    load(ss_model, 3, setup_model); load(ss_flat, 3, setup_flat)
    load(ff_model, 4, hold_model); load(ff_flat, 4, hold_flat)
    judge("setup", setup_model, setup_flat)
    judge("hold", hold_model, hold_flat)
    count = 0
    for (pin in pins) count++
    if (failed) {
      printf "MODEL CHECK FAIL: %d of %d checks off flat timing by more than %.1f ps\n", failed, 2 * count, tolerance
      exit 1
    }
    printf "MODEL CHECK PASS: %d pins, setup at SS within %.2f ps and hold at FF within %.2f ps of flat timing\n", \
      count, worst["setup"], worst["hold"]
  }'
