#!/bin/sh
# Writes a copy of the abstract in $1 to $2 with pl0_valid moved from the notch to the top edge.
awk '
  /^  PIN pl0_valid$/ { moved = 1 }
  moved && /^ +RECT / { print "        RECT  1300.00 2040.70 1300.40 2041.70 ;"; next }
  moved && /^  END pl0_valid$/ { moved = 0 }
  { print }
' "$1" > "$2"
grep -q "RECT  1300.00 2040.70" "$2"
