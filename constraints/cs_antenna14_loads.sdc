# Antenna partition, release 1.4: output loads of the placing top, added to the partition's constraints in layout

# Release 1.3's routed top reaches up to about 180 fF beyond a partition output (u_antenna3/rb_data[7] with the
# first layout of 1.4), so the output drivers are sized for 0.2 pF and the top keeps its wires as they are
set_load 0.200 [all_outputs]
