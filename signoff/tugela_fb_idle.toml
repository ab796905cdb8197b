include = "signoff/tugela_fb.toml"

# IDLE POWER
# The workload's run from 40 us, after its configuration load, to its first pulse. In this window the ring
# writes the geometry of every channel while the links stay idle.
[power]
from_ns = 40000
to_ns = "traffic_start_ns"
