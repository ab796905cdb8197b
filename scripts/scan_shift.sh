#!/bin/bash
set -euo pipefail
netlist=$1
record=$2
out=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# INPUTS
gate_model=scripts/models/sg13g2_slgcp_1.v
for file in "$netlist" "$record" tests/scan_shift_tb.sv "$gate_model"; do
  [ -s "$file" ] || { echo "SCAN SHIFT FAIL: $file is missing or empty"; exit 1; }
done
for tool in yosys verilator; do
  command -v $tool >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"

# CHAIN LENGTHS
# The record has one line per chain and an indented line per member. Any other line stops the check.
lengths=$(awk '
  /^chain [0-7] scan_in\[[0-7]\] scan_out\[[0-7]\] [0-9]+$/ { printf "+length%s=%s ", $2, $5; count++; next }
  /^  [^ ]/ { next }
  { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1 }
  END { if (bad || count != 8) exit 1 }' "$record") || { echo "SCAN SHIFT FAIL: cannot read $record"; exit 1; }
flops=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist" || true)
[ "$flops" -gt 0 ] || { echo "SCAN SHIFT FAIL: no scan flops in $netlist"; exit 1; }
gates=$(grep -cE '^ *sg13g2_slgcp_[0-9]+ ' "$netlist" || true)
echo "clock gates in the netlist: $gates"

# INSTANCE NAMES
# The layout writer may give a buffer the name of its output net, which Verilator refuses, so every
# instance gets a prefix.
sed -E -e 's/^( +)(sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+) \\/\1\2 \\cell_/' \
  -e 's/^( +)(sg13g2_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+) ([A-Za-z_])/\1\2 cell_\3/' "$netlist" > "$out/netlist.v"

# CELL MODELS
# Cells take their function from the Liberty file and the SRAMs stay empty boxes, which shifting never reads.
# The reader leaves out the clock gate, whose function is a state table, so a model of its own stands in.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $out/cells.v;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib;
  write_verilog -noattr -blackboxes $out/macros.v" || { echo "SCAN SHIFT FAIL: no cell models"; exit 1; }

# BUILD
verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift "$out/cells.v" "$gate_model" "$out/macros.v" "$out/netlist.v" tests/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN SHIFT FAIL: build failed"; exit 1; }

# SHIFT
# Flops start from random values, as after power-up.
timeout 600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 +flops=$flops $lengths \
  | tee "$out/scan_shift.log" || true
grep -qx 'SCAN SHIFT PASS' "$out/scan_shift.log" && ! grep -q FAIL "$out/scan_shift.log" || { echo "SCAN SHIFT FAIL: see $out/scan_shift.log"; exit 1; }
