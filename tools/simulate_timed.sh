#!/usr/bin/env bash
# ==============================================================
#  simulate_timed.sh   four-state run with delay files
# ==============================================================
# Arguments: threads, top, file list, violation report, min or max,
# delay files as SCOPE=FILE and the SRAM modules, each joined by commas,
# then plusargs
set -euo pipefail

threads=$1
top=$2
list=$3
report=$4
corner=$5
delays=$6
macros=$7
shift 7

# The kit's models keep 10 ps of precision, which would round every delay
# of the file. Notifiers rest, so that a violation is reported without
# turning a register unknown, and the report decides. The SRAM models
# hold no specify block, so they are timed at their pins. Wires that end
# at the top's output ports are timed as well.
options=(--timescale-override 1ns/1ps +neg_tchk +no_notifier -tchk_report "$report" -sdf_macro "$macros"
         -sdf_port_wires)
IFS=, read -ra files <<< "$delays"
for file in "${files[@]}"; do
  options+=(-sdf "$corner:$file")
done

exec poppy sim --threads "$threads" --top "$top" -f "$list" "${options[@]}" "$@"
