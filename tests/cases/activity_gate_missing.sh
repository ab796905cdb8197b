#!/bin/sh
# Copies the power run in $1 to $2 without the activity of the divider's divisor gate enable.
mkdir -p "$2/power" "$2/activity"
cp "$1/report.json" "$2/"
cp "$1/power/instances.tsv" "$2/power/"
grep -v '^set "::so::activity(u_parameterizer\.u_divider\.u_divisor_gate\.u_cell\.GATE)"' \
  "$1/activity/activity.tcl" > "$2/activity/activity.tcl"
