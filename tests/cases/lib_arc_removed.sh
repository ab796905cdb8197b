#!/bin/sh
# Writes a copy of the Liberty view in $1 to $2 without the hold arc of rd_ready.
awk '
  /pin\("rd_ready"\)/ { inside = 1 }
  inside && /timing\(\) *\{/ { collecting = 1; depth = 0; group = "" }
  collecting {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      collecting = 0
      if (group !~ /hold_rising/) printf "%s", group
      else inside = 0
    }
    next
  }
  { print }
' "$1" > "$2"
