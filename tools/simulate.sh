#!/usr/bin/env bash
# ==============================================================
#  simulate.sh   four-state run of one bench
# ==============================================================
# Arguments: threads, top module, file list, then plusargs
set -euo pipefail

threads=$1
top=$2
list=$3
shift 3

exec poppy sim --threads "$threads" --top "$top" -f "$list" "$@"
