# Top synthesis preparation

# Drop the lane count from the partition instances, because the netlist reader of the later
# steps takes no parameters on cells. The hardened partition is built at its default lane count.
setparam -unset LANES t:attn_part
