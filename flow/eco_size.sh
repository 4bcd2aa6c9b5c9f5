#!/bin/sh
# The eco-size stage, run from the top of the repository with FLOW and THREADS set, one openroad
# session a step, each with its log under $FLOW/logs:
#   1. extraction of the eco-skew stage's database and its figures at SS, functional mode
#   2. setup sizing on those parasitics, with the resized cells legalized and their nets
#      unrouted (flow/eco_size.tcl)
#   3. the resized cells on paths that fail hold at FF sized back, functional mode, then shift
#      (flow/eco_revert.tcl)
#   4. the nets within 0.3 um of the via markers in flow/eco_size_markers.rpt unrouted
#      (flow/eco_fix.tcl). The markers are the four V1.S.2 markers (corner-to-corner spacing of
#      V1 cuts) of the sign-off's layout check on route-15, written in the detailed router's
#      report format, which the script reads; the router does not model that rule.
#   5. detailed route of every net without a wire (flow/eco_route.tcl)
#   6. extraction of the result, and its figures at SS and FF in both modes (flow/eco_check.tcl)
set -e
f=$FLOW
session() {
  name=$1
  shift
  echo "eco-size: $name, log in $f/logs/eco_size_$name.log"
  env "$@" openroad -no_init -no_splash -exit $script > "$f/logs/eco_size_$name.log" 2>&1 || {
    tail -n 20 "$f/logs/eco_size_$name.log"
    echo "eco-size: $name failed"
    exit 1
  }
}
mkdir -p "$f/logs" "$f/reports"
before="ECO_LABEL=5_3_size_before ECO_SPEF=$f/5_3_size_before.spef"

script=flow/eco_check.tcl
session before $before ECO_DB=$f/5_2_eco_skew.odb ECO_CORNER=SS ECO_MODE=func ECO_EXTRACT=1

script=flow/eco_size.tcl
session size $before ECO_DB=$f/5_2_eco_skew.odb ECO_SIZE_OUT=5_3_size_sized

script=flow/eco_revert.tcl
session revert_func ECO_SPEF=$f/5_3_size_before.spef ECO_DB=$f/5_3_size_sized.odb ECO_MODE=func \
  ECO_SWAP_TABLE=$f/5_3_size_sized_resized.tsv ECO_OUT=$f/5_3_size_revert_func.odb
session revert_shift ECO_SPEF=$f/5_3_size_before.spef ECO_DB=$f/5_3_size_revert_func.odb ECO_MODE=shift \
  ECO_SWAP_TABLE=$f/5_3_size_sized_resized.tsv ECO_OUT=$f/5_3_size_reverted.odb

cp flow/eco_size_markers.rpt "$f/reports/5_3_size_markers.rpt"
script=flow/eco_fix.tcl
session fix ECO_FIX_IN=5_3_size_reverted ECO_FIX_MARKERS=5_3_size_markers.rpt ECO_FIX_OUT=5_3_size_unrouted \
  ECO_FIX_REPORT=5_3_size_fix.txt ECO_FIX_HALO=0.3

script=flow/eco_route.tcl
session route ECO_ROUTE_IN=5_3_size_unrouted ECO_ROUTE_OUT=5_3_size_routed ECO_ROUTE_LOG=$f/logs/eco_size_route.log

after="ECO_LABEL=5_3_size ECO_SPEF=$f/5_3_size.spef ECO_DB=$f/5_3_size_routed.odb"
script=flow/eco_check.tcl
session SS_func $after ECO_CORNER=SS ECO_MODE=func ECO_EXTRACT=1
share=$(( THREADS / 3 > 0 ? THREADS / 3 : 1 ))
pids=""
for check in SS_shift FF_func FF_shift; do
  session $check $after ECO_CORNER=${check%_*} ECO_MODE=${check#*_} ECO_EXTRACT=0 THREADS=$share &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait $pid || status=1
done
[ $status -eq 0 ] || { echo "eco-size: a check failed"; exit 1; }
for report in 5_3_size_sized 5_3_size_revert_func 5_3_size_reverted 5_3_size_fix 5_3_size_routed \
    5_3_size_before_SS_func 5_3_size_SS_func 5_3_size_SS_shift 5_3_size_FF_func 5_3_size_FF_shift; do
  cat "$f/reports/$report.txt"
done
cp "$f/5_3_size_routed.odb" "$f/5_3_size.odb"
