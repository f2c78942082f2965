#!/usr/bin/env bash
# ==============================================================================
# signoff.sh
# Full build of both levels to GDS, then sign-off
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_THREADS=${NUM_THREADS:-8}
status=0

# Slice to GDS, its routed views, then the top against them
make finish-rmap_slice NUM_THREADS="$NUM_THREADS" || exit 1
make views-rmap_slice SLICE_VIEW_STAGE=final NUM_THREADS="$NUM_THREADS" || exit 1
make finish-rmap_top SLICE_VIEW_STAGE=final NUM_THREADS="$NUM_THREADS" || exit 1

# Sign-off of each level, the slice first
for level in rmap_slice rmap_top; do
  signoff run signoff/$level.toml -j "$NUM_THREADS" || status=1
done

# Own checks of the final layouts
STAGE=final openroad -exit -no_init -no_splash scripts/check_withdrawn.tcl || status=1
exit $status
