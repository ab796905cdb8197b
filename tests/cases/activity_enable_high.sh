#!/bin/sh
# Copies the power run in $1 to $2 with the read enable of histogram bank 0 held high in every cycle.
mkdir -p "$2/power" "$2/activity"
cp "$1/report.json" "$2/"
cp "$1/power/instances.tsv" "$2/power/"
sed 's/^\(set "::so::activity(u_histogram\.u_bank0\.u_sram\.u_macro\.A_MEN)"\) {.*}$/\1 {0 1}/' \
  "$1/activity/activity.tcl" > "$2/activity/activity.tcl"
