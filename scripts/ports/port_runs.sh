#!/bin/bash
# Hold buffers by class and port register clocks of one routed top: the
# structure, then func at SS and FF, mbist at FF and shift at SS and FF, then
# the summary of scripts/ports/port_clocks.py.
# Usage: port_runs.sh BUILD OUT, with FLOW_LEFS, LIBS, FAST_LIBS and PNR_RUN set
set -euo pipefail
build=$1
out=$2
mkdir -p "$out"
here=$(dirname "$0")
views=$build/gw_slice/views
: "${FLOW_LEFS:?}" "${LIBS:?}" "${FAST_LIBS:?}" "${PNR_RUN:?}"
run() {
  local name=$1 sdc=$2 corner=$3 libs slice_lib
  if [ "$corner" = slow ]; then libs=$LIBS; else libs=$FAST_LIBS; fi
  slice_lib=$views/gw_slice_$corner.lib
  FLOW_LEFS="$FLOW_LEFS $views/gw_slice.lef" FLOW_LIBS="$libs" FLOW_SLICE_LIB=$slice_lib \
    PORTS_OUT=$out/$name PORTS_DB=$build/ermenek_gw/final.odb PORTS_SDC=$sdc PORTS_SPEF=$build/ermenek_gw/final.spef \
    $PNR_RUN "$here/hold_buffers.tcl" > "$out/$name.log" 2>&1 || { echo "FAILED port runs: $name, see $out/$name.log"; exit 1; }
  grep '^buffers: setup' "$out/$name.log" | sed "s/^/$name /" || true
}
run structure "" slow
run func_slow constraints/ermenek_gw.func.sdc slow
run func_fast constraints/ermenek_gw.func.sdc fast
run mbist_fast constraints/ermenek_gw.mbist.sdc fast
run shift_slow constraints/ermenek_gw.shift.sdc slow
run shift_fast constraints/ermenek_gw.shift.sdc fast
python3 "$here/port_clocks.py" --structure "$out/structure" --runs func_slow="$out/func_slow" func_fast="$out/func_fast" \
  mbist_fast="$out/mbist_fast" shift_slow="$out/shift_slow" shift_fast="$out/shift_fast" > "$out/summary.txt"
echo "port runs: summary in $out/summary.txt"
