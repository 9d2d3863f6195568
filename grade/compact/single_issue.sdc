# release 1.1's single-issue bit, ring to core: it enters the core as the second bit of
# the enable's two-flop synchronizer, and is named here by its RTL register, which a
# design synthesized again keeps (doc/design_review.rst, G1)
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_ring.single_issue$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
set_false_path -hold -from [get_cells {u_ring.single_issue$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
