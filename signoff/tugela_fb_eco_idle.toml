include = "signoff/tugela_fb_eco.toml"

# IDLE POWER
# The same window as the base's: the workload's run from 40 us, after its configuration load, to its first pulse.
[power]
from_ns = 40000
to_ns = "traffic_start_ns"
