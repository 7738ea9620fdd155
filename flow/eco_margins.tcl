# ECO HOLD MARGINS
# The partition's ECO repairs hold to 12 ps rather than the flow's 15 ps. Flat timing and
# sign-off have read block hold up to 11 ps worse than the block alone, and at 15 ps the
# ECO of the partition on 7542feb added 423 hold buffers, which took its routed
# utilization to 59.02% against 58% within one point.
set eco_hold_margins [dict create rx_port 12]
