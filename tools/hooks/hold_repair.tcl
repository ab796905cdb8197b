# HOLD REPAIR
# Only ends under the margin are padded. By default the router also pads ends that already meet it, which after
# the clock gates came to some 5,400 hold buffers where about 2,000 had served.
lappend hold_repair_args -hold_missed_only
