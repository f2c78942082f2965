#!/usr/bin/env bash
# ==============================================================================
# views.sh
# Block views, one openroad session per corner
# ==============================================================================

set -euo pipefail

openroad=$1
threads=$2

# The LEF is the stage's output, so the slow corner that writes it goes last.
for corner in FF TT SS; do
  CORNER=$corner "$openroad" -exit -no_init -threads "$threads" "$FLOW_DIR/lib/views.tcl"
done
