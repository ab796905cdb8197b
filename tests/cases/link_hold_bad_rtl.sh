#!/bin/sh
# Writes a sign-off configuration whose bench is the extra bench's clear_odd run. With "busy" the design's top is
# a copy whose ingest units take hold from hist_busy itself, so each link's ready reads the histogram's busy flag
# at the sample edge instead of as it stood in the odd cycle before it. After a clear in an odd cycle ready then
# falls and rises one sample edge early, which the run must see at either grade. With "none" the design is left as
# it is, for the same run on the sources. The third argument, 120 or 135, picks the grade's design file and
# limits.
set -e
variant=${1:-busy}
grade=${3:-120}
out=${2:-build/cases/link_hold_${variant}_$grade}
case $grade in
  120) design=design.json; limits=signoff/tugela_fb.limits.toml ;;
  135) design=design_135.json; limits=signoff/tugela_fb_135.limits.toml ;;
  *) echo "grade must be 120 or 135" >&2; exit 1 ;;
esac
mkdir -p "$out"

case $variant in
  busy)
    sed "s/\.hold       (link_hold),/.hold       (hist_busy),/" rtl/tugela_fb.sv > "$out/tugela_fb.sv"
    test "$(grep -c "\.hold       (hist_busy)," "$out/tugela_fb.sv")" = 1
    if grep -q "\.hold       (link_hold)" "$out/tugela_fb.sv"; then exit 1; fi
    ;;
  none)
    ;;
  *)
    echo "variant must be busy or none" >&2
    exit 1
    ;;
esac

python3 - "$out" "$variant" "$design" "$limits" <<'PY'
import json, sys
out, variant, design_file, limits = sys.argv[1:]
design = json.load(open(design_file))
if variant == "busy":
    design["files"] = [out + "/tugela_fb.sv" if f == "rtl/tugela_fb.sv" else f for f in design["files"]]
design["bench"] = {"top": "flash_rate_tb", "files": ["tests/flash_rate_tb.sv"], "inc": [], "data": [],
                   "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=clear_odd +seed=14"]}
json.dump(design, open(out + "/design.json", "w"), indent=2)
config = 'include = "%s"\ndesign = "%s/design.json"\n' % (limits, out)
for macro in design["macros"]:
    config += '\n[[macro]]\nname = "%s"\n' % macro
open(out + "/link_hold_%s.toml" % variant, "w").write(config)
PY
echo "signoff run $out/link_hold_$variant.toml --only design,bench --out build/signoff/link_hold_${variant}_$grade"
