#!/bin/bash
# Hold buffers by class in one routed database
# Usage: hold_classes.sh DB OUT, with FLOW_LEFS, LIBS, FLOW_SLICE_LIB and PNR_RUN set
set -euo pipefail
db=$1
out=$2
here=$(dirname "$0")
: "${FLOW_LEFS:?}" "${LIBS:?}" "${FLOW_SLICE_LIB:?}" "${PNR_RUN:?}"
mkdir -p "$(dirname "$out")"
echo "hold classes: reading $db"
FLOW_LIBS="$LIBS" PORTS_OUT=$out PORTS_DB=$db PORTS_SDC="" $PNR_RUN "$here/hold_buffers.tcl" > "$out.log" 2>&1 \
  || { echo "FAILED hold classes: see $out.log"; exit 1; }
python3 "$here/port_clocks.py" --structure "$out"
