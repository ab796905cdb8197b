# 135 MHz speed grade, signed off on the same layout as the 120 MHz configuration (tugela_fb.toml), whose
# unlocked entries it repeats: scan ports, extra bench, power goal, port entries, crossings and decks.
include = "signoff/tugela_fb_135.limits.toml"
design = "design_135.json"
patience = 3

[vars]
synth_dir = "build/syn"
layout_dir = "build/pnr"

[files]
synth = "$synth_dir/tugela_fb.v"
def = "$layout_dir/9_eco.def"
gds = "$layout_dir/tugela_fb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tugela_fb_func_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tugela_fb_shift_135.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched by location"

# EXTRA BENCH
# Cases at 48 channels, of the lost-pulse flag and of link ready around histogram clears, which the locked bench
# does not take; it does not count at a release.
[[extra_bench]]
top = "flash_rate_tb"
files = ["tests/flash_rate_tb.sv"]
plusargs = [
  "+test=burst +seed=1",
  "+test=burst +seed=2",
  "+test=forward +seed=3",
  "+test=period +seed=4",
  "+test=release +seed=5",
  "+test=bubble +seed=6",
  "+test=drain +seed=7",
  "+test=lost_spacing +seed=8",
  "+test=lost_order +seed=9",
  "+test=lost_idle +seed=10",
  "+test=lost_odd_start +seed=12",
  "+test=full_rate +seed=11",
  "+test=shape_tick +seed=13",
  "+test=clear_odd +seed=14",
]

# POWER
[power]
mode = "func"
workload = "test=workload,seed=1"

# POWER GOAL OF RELEASE 1.1
# 28% below the 72.8 mW of release 1.0 on the same workload, from clock gating
[[goal]]
figure = "power_mw"
max = 52

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "ref_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fe_smp_clk"
modes = ["func"]
load_ff = 10

[[timing.port]]
name = "trig_clk"
modes = ["func"]
load_ff = 50

[[timing.port]]
name = "rdo_fwd_clk"
modes = ["func"]
load_ff = 50

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SHIFT MODE: THE TESTER ON EVERY PORT
[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "rd*"
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the two-flop synchronizer of the reference domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset, asserted at once and released through the two-flop synchronizer of the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.config_ack", "u_ring.u_bridge.geometry_ack", "u_ring.u_bridge.started", "u_ring.u_bridge.status_ack", "u_ring.u_chain.config_request", "u_ring.u_chain.geometry_request", "u_ring.u_chain.started", "u_ring.u_chain.status_request"]
reason = "request and acknowledge toggles of the ring handshakes, and each side's view of the other's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_chain.shadow"]
to = ["u_ring.u_bridge.cfg", "u_ring.u_bridge.hist_clear"]
reason = "shadow registers, clocked only on an accepted load, held from the configuration request toggle until its acknowledge; cfg is clocked through a gate whose enable is the load event of the synchronized toggle, and hist_clear takes its comparison on that event"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_chain.request_write", "u_ring.u_chain.request_data", "u_ring.u_chain.request_address"]
to = ["u_ring.u_bridge.geom_write", "u_ring.u_bridge.geom_wdata", "u_ring.u_bridge.geom_addr"]
reason = "geometry request words, clocked only on an accepted command, held from the toggle until the acknowledge; the bridge's access words are clocked through a gate whose enable is the access event of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.snapshot", "u_ring.u_bridge.read_data"]
to = ["u_ring.u_chain.status", "u_ring.u_chain.read_copy"]
reason = "status snapshot and geometry read word, each clocked only on its own load, held from the acknowledge toggle until the next request; the ring's status and read copies are clocked through gates whose enables are the completions of the synchronized acknowledge toggles"

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out; every run does the same.
[decks]
extra_rules = false

[[crossing]]
scheme = "static"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the ring domain's scan chain ends on a flop of the ring unit, which the stitch by location picks and which is never a synchronizer's first stage; scan_out is read only in shift mode, where every flop runs on ref_clk"
