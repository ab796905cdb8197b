include = "signoff/tugela_fb_135.toml"

# IDLE POWER
# The workload's run from 40 us, after its configuration load, to its first pulse, as in tugela_fb_idle.toml.
[power]
from_ns = 40000
to_ns = "traffic_start_ns"
