#!/bin/sh
# Writes a copy of the netlist in $1 to $2 in which the geometry access words take the reference reset
# itself, asserted at once, in place of its copy that asserts at a clock edge.
set -e
python3 - "$1" "$2" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"\\u_ring\.u_bridge\.geom_start\$\S*\s+\([^;]*?\.RESET_B\(([^)]*)\)", text)
if not match:
    sys.exit("no reset net of u_ring.u_bridge.geom_start in %s" % source)
reset = match.group(1).strip()
pattern = re.compile(r"(\\u_ring\.u_bridge\.geom_(?:addr|write)\S*\s+\([^;]*?\.RESET_B\()([^)]*)(\))")
text, count = pattern.subn(lambda m: m.group(1) + reset + m.group(3), text)
if count != 7:
    sys.exit("%d geometry access flops rewired, not 7" % count)
open(target, "w").write(text)
print("%d geometry access flops moved to the reset net %s" % (count, reset))
PY
