#!/usr/bin/env bash
# ==============================================================================
# signoff.sh
# Full build of both levels to GDS, then sign-off
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The slice is built at NUM_THREADS and the top at TOP_THREADS; both are
# pinned, since the detailed router's result depends on the count.
NUM_THREADS=${NUM_THREADS:-8}
TOP_THREADS=${TOP_THREADS:-12}
export NUM_THREADS THREADS_rmap_top="$TOP_THREADS"
LOGS=build/signoff_logs
mkdir -p "$LOGS"
status=0
failures=""

# One own check: name, then the command; the log keeps its output
check() {
  local name=$1
  shift
  if "$@" >"$LOGS/$name.log" 2>&1; then
    echo "PASS  $name"
  else
    status=1
    failures="$failures $name"
    echo "FAIL  $name, last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Slice to GDS and its routed views
make finish-rmap_slice NUM_THREADS="$NUM_THREADS" || exit 1
make views-rmap_slice SLICE_VIEW_STAGE=final NUM_THREADS="$NUM_THREADS" || exit 1

# ------------------------------------------------------------------------------
# Sign-off of the slice while the top is built, then of the top
# ------------------------------------------------------------------------------

# The slice's run needs only the slice's files, so it runs beside the top's
# build on SLICE_SIGNOFF_THREADS of its own. The top's run comes after it,
# since the top's drop counts each slice's power only once the slice's own
# run has judged its GDS.
SLICE_SIGNOFF_THREADS=${SLICE_SIGNOFF_THREADS:-3}
signoff run signoff/rmap_slice.toml -j "$SLICE_SIGNOFF_THREADS" --record \
  >"$LOGS/signoff_rmap_slice.log" 2>&1 &
slice_signoff=$!

make finish-rmap_top SLICE_VIEW_STAGE=final NUM_THREADS="$NUM_THREADS" THREADS_rmap_top="$TOP_THREADS"
top_build=$?

slice_status=0
wait "$slice_signoff" || slice_status=$?
echo "signoff run signoff/rmap_slice.toml ($LOGS/signoff_rmap_slice.log):"
cat "$LOGS/signoff_rmap_slice.log"
if [ "$slice_status" -ne 0 ]; then
  status=1
fi
if [ "$top_build" -ne 0 ]; then
  echo "signoff: the top's build failed"
  exit 1
fi
signoff run signoff/rmap_top.toml -j "$TOP_THREADS" --record || status=1

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

check withdrawn env STAGE=final openroad -exit -no_init -no_splash scripts/check_withdrawn.tcl
for level in rmap_slice rmap_top; do
  check floorplan_$level env LEVEL=$level PLACED=build/$level/final.odb \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
done
check bumps bash -c 'DB=build/rmap_top/floorplan.odb OUT=build/signoff_logs/rmap_top.bumps.toml \
  openroad -exit -no_init -no_splash scripts/bump_sources.tcl && \
  diff -u signoff/rmap_top.bumps.toml build/signoff_logs/rmap_top.bumps.toml'
# The top's drc does not draw the pins of the memories inside the slice's GDS;
# this stands in where its markers lie on them (scripts/check_nested_drc.py).
check nested_drc env TOP_REPORT=build/signoff/rmap_top/report.json \
  SLICE_REPORT=build/signoff/rmap_slice/report.json \
  MARKERS=build/signoff/rmap_top/drc/violations.txt \
  TOP_DEF=build/rmap_top/final.def SLICE_DEF=build/rmap_slice/final.def \
  LEFS="build/rmap_slice/views/rmap_slice.lef build/kit/asap7/lef/fakeram7_128x64.lef" \
  SLICE_GDS=build/rmap_slice/final.gds python3 scripts/check_nested_drc.py
check scan_flush make scan-flush
check xcheck make xcheck
check levels make levels
check flat_timing make flat-timing LEVELS_THREADS="$TOP_THREADS"

if [ "$status" -ne 0 ]; then
  echo "signoff: not signed off;$failures failed or open"
fi
exit $status
