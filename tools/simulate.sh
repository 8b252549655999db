#!/usr/bin/env bash
# ============================================================================
# simulate.sh   Four-state Poppy run of one file list
# ============================================================================

set -euo pipefail

top=$1
file_list=$2
shift 2
threads=${SIM_THREADS:-3}

# Gate netlists run without their cells' specify blocks, so every cell
# settles in zero time and the flops start at x.
poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
