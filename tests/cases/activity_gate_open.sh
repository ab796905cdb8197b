#!/bin/sh
# Copies the power run in $1 to $2 with the enable of the ring bridge's geometry request gate held at 1.
mkdir -p "$2/power" "$2/activity"
cp "$1/report.json" "$2/"
cp "$1/power/instances.tsv" "$2/power/"
sed 's/^\(set "::so::activity(u_ring\.u_bridge\.u_geometry_gate\.u_cell\.GATE)"\) {.*}$/\1 {0 1}/' \
  "$1/activity/activity.tcl" > "$2/activity/activity.tcl"
