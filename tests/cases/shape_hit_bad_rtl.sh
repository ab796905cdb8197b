#!/bin/sh
# Writes a sign-off configuration whose bench is the extra bench's quiet-gap split run and three runs of whole
# flashes. With "hit" the design's shape stage is a copy whose hit of entry 1 is inverted for the tick candidate
# (c = 2) alone, which the split run must see at either grade. With "none" the design is left as it is, for the
# same runs on the sources. The third argument, 120 or 135, picks the grade's design file and limits.
set -e
variant=${1:-hit}
grade=${3:-120}
out=${2:-build/cases/shape_${variant}_$grade}
case $grade in
  120) design=design.json; limits=signoff/tugela_fb.limits.toml ;;
  135) design=design_135.json; limits=signoff/tugela_fb_135.limits.toml ;;
  *) echo "grade must be 120 or 135" >&2; exit 1 ;;
esac
mkdir -p "$out"

case $variant in
  hit)
    sed "s/assign hit = pulse_fits & (ts\[2:0\] == 3'(i));/assign hit = (c == 2 \&\& i == 1) ? ~(pulse_fits \& (ts[2:0] == 3'(i))) : (pulse_fits \& (ts[2:0] == 3'(i)));/" \
      rtl/seg_shape.sv > "$out/seg_shape.sv"
    test "$(grep -c "assign hit = (c == 2 && i == 1) ? ~(pulse_fits & (ts\[2:0\] == 3'(i)))" "$out/seg_shape.sv")" = 1
    ;;
  none)
    ;;
  *)
    echo "variant must be hit or none" >&2
    exit 1
    ;;
esac

python3 - "$out" "$variant" "$design" "$limits" <<'PY'
import json, sys
out, variant, design_file, limits = sys.argv[1:]
design = json.load(open(design_file))
if variant == "hit":
    design["files"] = [out + "/seg_shape.sv" if f == "rtl/seg_shape.sv" else f for f in design["files"]]
design["bench"] = {"top": "flash_rate_tb", "files": ["tests/flash_rate_tb.sv"], "inc": [], "data": [],
                   "seconds": 40, "timescale": "1ns/1ps",
                   "plusargs": ["+test=shape_tick +seed=13", "+test=burst +seed=1", "+test=period +seed=4",
                                "+test=full_rate +seed=11"]}
json.dump(design, open(out + "/design.json", "w"), indent=2)
config = 'include = "%s"\ndesign = "%s/design.json"\n' % (limits, out)
for macro in design["macros"]:
    config += '\n[[macro]]\nname = "%s"\n' % macro
open(out + "/shape_%s.toml" % variant, "w").write(config)
PY
echo "signoff run $out/shape_$variant.toml --only design,bench --out build/signoff/shape_${variant}_$grade"
