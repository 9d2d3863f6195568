include = "signoff/ddsu.limits.toml"
design = "eco/single_issue/design.json"

# release 1.1: the single-issue bit, added by a metal-only ECO on release 1.0
[files]
synth = "build/eco/single_issue/synth/ddsu.v"
def = "build/flow/results/asap7/ddsu/single_issue/6_final.def"
gds = "build/flow/results/asap7/ddsu/single_issue/6_final.gds"

# The clock tree gains the three new flops as sinks, and the netlist and logic
# gain the change itself, so only what a metal-only change must leave alone
# is kept.
[frozen]
start = "build/flow/results/asap7/ddsu/eco/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO: clock_tree, netlist and logic change by design, since three spare flops join the clock tree as sinks and the spare gates join the logic"

[[mode]]
name = "func"
sdc = ["eco/single_issue/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/single_issue/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "ring_scan_in", "ring_scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement; the RTL has the scan ports, outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through u_core_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.enable", "spare_ring_sdfh_0"]
reason = "table request, unit enable and single issue, ring to core through two-flop synchronizers; single issue is the spare flop spare_ring_sdfh_0 and enters the enable's synchronizer, widened to two bits, at spare_seed_sdfh_0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "table acknowledge, core to ring through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.u_stage1", "u_ring_reset.clocked_stage1"]
reason = "the direct and the clocked ring reset each enter the core through two flops of u_table_reset, and together make the table reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_write", "u_ring.transfer_status", "u_ring.transfer_address", "u_ring.transfer_data"]
reason = "table bundle, held from request until acknowledge and captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer"]
reason = "read-back word, held from acknowledge until request falls and loaded after the synchronized acknowledge"

# the specification gives port budgets for the functional mode; shift keeps the same figures
[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.25]

# scan ports: the project's own shift budget, kept in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.440]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_scan_in"
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_scan_out"
output_ns = [0.0, 2.25]

# power and drop are taken over the back-to-back divides of the workload run, not its idle boot
# The block is fed only where its M9 straps meet the north and south die
# edges, as the parent's own M9 joins them there. The points below were
# written by scripts/edge_sources.py from the routed DEF, 0.1 um inside the die.
[power]
sources.VDD = [
    ["M9", 7.560, 0.100], ["M9", 7.560, 92.510], ["M9", 16.200, 0.100], ["M9", 16.200, 92.510],
    ["M9", 24.840, 0.100], ["M9", 24.840, 92.510], ["M9", 33.480, 0.100], ["M9", 33.480, 92.510],
    ["M9", 42.120, 0.100], ["M9", 42.120, 92.510], ["M9", 50.760, 0.100], ["M9", 50.760, 92.510],
    ["M9", 59.400, 0.100], ["M9", 59.400, 92.510], ["M9", 68.040, 0.100], ["M9", 68.040, 92.510],
    ["M9", 76.680, 0.100], ["M9", 76.680, 92.510], ["M9", 85.320, 0.100], ["M9", 85.320, 92.510],
    ["M9", 93.960, 0.100], ["M9", 93.960, 92.510], ["M9", 102.600, 0.100], ["M9", 102.600, 92.510],
    ["M9", 111.240, 0.100], ["M9", 111.240, 92.510], ["M9", 119.880, 0.100], ["M9", 119.880, 92.510],
    ["M9", 128.520, 0.100], ["M9", 128.520, 92.510], ["M9", 137.160, 0.100], ["M9", 137.160, 92.510],
]
sources.VSS = [
    ["M9", 3.240, 0.100], ["M9", 3.240, 92.510], ["M9", 11.880, 0.100], ["M9", 11.880, 92.510],
    ["M9", 20.520, 0.100], ["M9", 20.520, 92.510], ["M9", 29.160, 0.100], ["M9", 29.160, 92.510],
    ["M9", 37.800, 0.100], ["M9", 37.800, 92.510], ["M9", 46.440, 0.100], ["M9", 46.440, 92.510],
    ["M9", 55.080, 0.100], ["M9", 55.080, 92.510], ["M9", 63.720, 0.100], ["M9", 63.720, 92.510],
    ["M9", 72.360, 0.100], ["M9", 72.360, 92.510], ["M9", 81.000, 0.100], ["M9", 81.000, 92.510],
    ["M9", 89.640, 0.100], ["M9", 89.640, 92.510], ["M9", 98.280, 0.100], ["M9", 98.280, 92.510],
    ["M9", 106.920, 0.100], ["M9", 106.920, 92.510], ["M9", 115.560, 0.100], ["M9", 115.560, 92.510],
    ["M9", 124.200, 0.100], ["M9", 124.200, 92.510], ["M9", 132.840, 0.100], ["M9", 132.840, 92.510],
]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the block's share of the 3% static drop per rail; the parent takes the other
# 2% between its bumps and the strap ends (doc/plan.rst, Feed and drop budget)
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the slot's hold time at six digits a pass (doc/plan.rst, Single issue)
[[goal]]
figure = "bench_single_issue_interval_cycles"
min = 34
max = 34

# The metal-only ECO makes the synchronizer's second bit from two spare flops,
# which keep their spare names (spare_seed_sdfh_0 and spare_seed_sdfh_1), so
# the RTL check cannot pair them with the widened synchronizer by name. The
# equivalence check proves them against the patched RTL's synthesis.
[[retimed]]
registers = ["u_ring.u_enable_sync.stage0", "u_ring.u_enable_sync.stage1"]
reason = "the ECO's synchronizer stages are spare flops under their spare names; equiv proves them against the patched RTL's synthesis"

# faults planted in the patched RTL copy after make has applied the patches;
# the mutant draws need not reach the single-issue logic, so each of its
# parts is broken once here and the bench must fail
[[fault]]
name = "single_issue_ignores_slot_1"
build = '''sed -i 's/(slot_taken\[0\] | slot_taken\[1\])/slot_taken[0]/' build/eco/single_issue/rtl/ddsu_issue.v && grep -q '& ~(single_issue & slot_taken\[0\])' build/eco/single_issue/rtl/ddsu_issue.v'''
fails = "bench"

[[fault]]
name = "single_issue_bit_from_data_0"
build = '''sed -i 's/single_issue <= ring_in_data\[1\];/single_issue <= ring_in_data[0];/' build/eco/single_issue/rtl/ddsu_ring.v && grep -q 'single_issue <= ring_in_data\[0\];' build/eco/single_issue/rtl/ddsu_ring.v'''
fails = "bench"

[[fault]]
name = "single_issue_kept_by_ring_reset"
build = '''sed -i '/single_issue <= 1.b0;/d' build/eco/single_issue/rtl/ddsu_ring.v && ! grep -q 'single_issue <= 1.b0;' build/eco/single_issue/rtl/ddsu_ring.v'''
fails = "bench"

[[fault]]
name = "single_issue_missing_from_status"
build = '''sed -i "s/{57'd0, single_issue_core, /{57'd0, 1'b0, /" build/eco/single_issue/rtl/ddsu_ring.v && grep -q "{57'd0, 1'b0, 1'b0," build/eco/single_issue/rtl/ddsu_ring.v'''
fails = "bench"
