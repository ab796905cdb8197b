#!/bin/sh
# Writes a copy of the parasitics in $1 to $2 without the first net, which is a loaded one.
awk '
  /^\*D_NET/ && !done { skipping = 1 }
  skipping { if (/^\*END/) { skipping = 0; done = 1 } next }
  { print }
' "$1" > "$2"
