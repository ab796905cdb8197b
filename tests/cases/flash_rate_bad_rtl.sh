#!/bin/sh
# Writes a copy of the design with the delay line of the previous length, CHANNELS + 18 stages, and the
# slot's entry forwarding removed, and a sign-off configuration whose bench is the extra bench's drain
# and forward runs. The drain run's earliest pulse enters the line 70 cycles ahead of its crossing pulse.
set -e
out=${1:-build/cases/flash_rate_bad}
mkdir -p "$out"

sed 's/\.DEPTH        (DELAY_CYCLES),/.DEPTH        (CHANNELS + 18),/' rtl/accumulator.sv > "$out/accumulator.sv"
grep -q '(CHANNELS + 18)' "$out/accumulator.sv"
sed "s/if (add_charge \&\& channel == read_channel) begin/if (1'b0 \&\& add_charge \&\& channel == read_channel) begin/" rtl/acc_slot.sv > "$out/acc_slot.sv"
grep -q "1'b0 && add_charge" "$out/acc_slot.sv"

python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [out + "/" + f.split("/")[-1] if f in ("rtl/accumulator.sv", "rtl/acc_slot.sv") else f
                   for f in design["files"]]
design["bench"] = {"top": "flash_rate_tb", "files": ["tests/flash_rate_tb.sv"], "inc": [], "data": [],
                   "seconds": 40, "timescale": "1ns/1ps",
                   "plusargs": ["+test=drain +seed=7", "+test=forward +seed=3"]}
json.dump(design, open(out + "/design.json", "w"), indent=2)
config = 'include = "signoff/tugela_fb.limits.toml"\ndesign = "%s/design.json"\n' % out
for macro in design["macros"]:
    config += '\n[[macro]]\nname = "%s"\n' % macro
open(out + "/flash_rate_bad.toml", "w").write(config)
PY
echo "signoff run $out/flash_rate_bad.toml --only design,bench --out build/signoff/flash_rate_bad"
