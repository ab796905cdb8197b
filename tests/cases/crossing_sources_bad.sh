#!/bin/sh
# Writes a copy of the netlist in $1 to $2 in which every reader of the histogram's link hold reads the busy
# flag itself, as the links' ready did before the hold had a register of its own.
set -e
python3 - "$1" "$2" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
def output_net(instance):
    match = re.search(r"\\" + re.escape(instance) + r"\$\S*\s+\(\s*\.Q\(([^)]*)\)", text)
    if not match:
        sys.exit("no flop %s in %s" % (instance, source))
    return match.group(1).strip()
hold = output_net("u_histogram.link_hold")
busy = output_net("u_histogram.busy")
pattern = re.compile(r"\.(?!Q\()(\w+)\(" + re.escape(hold) + r"\s*\)")
text, count = pattern.subn(lambda m: ".%s(%s)" % (m.group(1), busy), text)
if count == 0:
    sys.exit("no reader of %s" % hold)
open(target, "w").write(text)
print("%d readers of the link hold moved to the busy flag" % count)
PY
