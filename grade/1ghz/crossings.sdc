# ring to core crossings
# the two clocks are asynchronous; no clock group is set, so that each crossing below keeps
# a bound of one core period and every other path between them stays timed
# request enters the core through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.request$*}] -to [get_cells u_ring.u_request_sync.stage0*]
set_false_path -hold -from [get_cells {u_ring.request$*}] -to [get_cells u_ring.u_request_sync.stage0*]
# the enable enters the core through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.enable$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
set_false_path -hold -from [get_cells {u_ring.enable$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
# the single-issue bit enters the core as the second bit of the enable's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.single_issue$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
set_false_path -hold -from [get_cells {u_ring.single_issue$*}] -to [get_cells u_ring.u_enable_sync.stage0*]
# the table bundle is held from request until acknowledge and is read only once the
# synchronized request is seen, two core edges after request rises
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring.transfer_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_ring.transfer_*] -to [get_clocks clk]
# both ring resets, direct and clocked, become the table reset through two-flop synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring_reset.u_stage1 u_ring_reset.clocked_stage1$*}] -to [get_cells u_table_reset.stage0*]
set_false_path -hold -from [get_cells {u_ring_reset.u_stage1 u_ring_reset.clocked_stage1$*}] -to [get_cells u_table_reset.stage0*]

# core to ring crossings
# acknowledge returns to the ring through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.acknowledge$*}] -to [get_cells u_ring.u_acknowledge_sync.stage0*]
set_false_path -hold -from [get_cells {u_ring.acknowledge$*}] -to [get_cells u_ring.u_acknowledge_sync.stage0*]
# the read-back word is held from acknowledge until request falls and is loaded only
# once the synchronized acknowledge is seen
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ring.answer*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_ring.answer*] -to [get_clocks ring_clk]
