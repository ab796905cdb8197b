#!/bin/sh
# Writes a copy of the netlist in $1 to $2 with its first two-input AND gate made an OR gate.
awk '!done && /^ *sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' "$1" > "$2"
grep -q sg13g2_or2_1 "$2"
