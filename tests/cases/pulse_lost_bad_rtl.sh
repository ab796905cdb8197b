#!/bin/sh
# Writes a copy of the design with a broken lost-pulse flag, and a sign-off configuration whose bench is the
# extra bench's lost-pulse runs. With "stuck" the flag never sets, which the three breach runs must see. With
# "any" it sets on any kept pulse when a flash opens, whatever its timestamp, which the full-rate run must see.
# With "stamp" the kept timestamp's lowest bit is inverted, which the odd-start run must see at either grade
# (at 135 MHz the other breach runs start their flash on an even tick and miss it). The third argument, 120 or
# 135, picks the grade's design file and limits.
set -e
variant=${1:-stuck}
grade=${3:-120}
out=${2:-build/cases/pulse_lost_${variant}_$grade}
case $grade in
  120) design=design.json; limits=signoff/tugela_fb.limits.toml ;;
  135) design=design_135.json; limits=signoff/tugela_fb_135.limits.toml ;;
  *) echo "grade must be 120 or 135" >&2; exit 1 ;;
esac
mkdir -p "$out"

case $variant in
  stuck)
    sed "s/pulse_lost <= 1'b1;/pulse_lost <= 1'b0;/" rtl/accumulator.sv > "$out/accumulator.sv"
    grep -q "pulse_lost <= 1'b0;$" "$out/accumulator.sv"
    ;;
  any)
    sed "s/assign lost_in_flash = .*/assign lost_in_flash = 1'b1;/" rtl/accumulator.sv > "$out/accumulator.sv"
    grep -q "assign lost_in_flash = 1'b1;" "$out/accumulator.sv"
    ;;
  stamp)
    sed "s/lost_stamp <= line_stamp\[LOST_BITS-1:0\];/lost_stamp <= line_stamp[LOST_BITS-1:0] ^ LOST_BITS'(1);/" \
      rtl/accumulator.sv > "$out/accumulator.sv"
    grep -q "lost_stamp <= line_stamp\[LOST_BITS-1:0\] ^ LOST_BITS'(1);" "$out/accumulator.sv"
    ;;
  *)
    echo "variant must be stuck, any or stamp" >&2
    exit 1
    ;;
esac

python3 - "$out" "$variant" "$design" "$limits" <<'PY'
import json, sys
out, variant, design_file, limits = sys.argv[1:]
design = json.load(open(design_file))
design["files"] = [out + "/accumulator.sv" if f == "rtl/accumulator.sv" else f for f in design["files"]]
design["bench"] = {"top": "flash_rate_tb", "files": ["tests/flash_rate_tb.sv"], "inc": [], "data": [],
                   "seconds": 40, "timescale": "1ns/1ps",
                   "plusargs": ["+test=lost_spacing +seed=8", "+test=lost_order +seed=9", "+test=lost_idle +seed=10",
                                "+test=lost_odd_start +seed=12", "+test=full_rate +seed=11"]}
json.dump(design, open(out + "/design.json", "w"), indent=2)
config = 'include = "%s"\ndesign = "%s/design.json"\n' % (limits, out)
for macro in design["macros"]:
    config += '\n[[macro]]\nname = "%s"\n' % macro
open(out + "/pulse_lost_%s.toml" % variant, "w").write(config)
PY
echo "signoff run $out/pulse_lost_$variant.toml --only design,bench --out build/signoff/pulse_lost_${variant}_$grade"
