# ring to core crossing of release 1.1
# single_issue enters the core through the second bit of the enable's
# synchronizer. Its flops are spare cells, whose names the frozen crossing
# constraints do not match, so the pair is repeated here for them.
set_max_delay 1111 -ignore_clock_latency -from [get_cells spare_ring_sdfh_0] -to [get_cells spare_seed_sdfh_0]
set_false_path -hold -from [get_cells spare_ring_sdfh_0] -to [get_cells spare_seed_sdfh_0]
