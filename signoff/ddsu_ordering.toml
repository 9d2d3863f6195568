include = "signoff/ddsu_rounding.limits.toml"
design = "eco/ordering/design.json"

# release 1.7: release 1.6 with the select stage's age rule mended, changed in metal on
# release 1.5's spare cells (doc/plan.rst, Select-stage age)
[files]
synth = "build/eco/ordering/synth/ddsu.v"
def = "build/grade-widemem/results/asap7/ddsu/ordering/6_final.def"
gds = "build/grade-widemem/results/asap7/ddsu/ordering/6_final.gds"

# The spare gates join the logic and the netlist, so only what a metal-only
# change must leave alone is kept.
[frozen]
start = "build/grade-widemem/results/asap7/ddsu/rounding/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 1.6: netlist and logic change by design, since two spare gates of release 1.5's clusters give the select stage's age register its mended hold term; the clock tree has no new sink"

# Sign-off reads the constraints that the hand-off set ships: each stands alone,
# and counts every port delay from one register clock pin of the routed tree
# (doc/design_review.rst, C3). make writes them again from the routed design and
# fails where they differ from these copies.
[[mode]]
name = "func"
sdc = ["eco/ordering/handoff/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/ordering/handoff/shift.sdc"]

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
from = ["u_ring.request", "u_ring.enable", "u_ring.single_issue"]
reason = "table request, unit enable and single issue, ring to core through two-flop synchronizers; single issue enters the enable's synchronizer as its second bit"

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

# release 1.6's age rule in release 1.7's patched copy: the ordering test in the
# back-pressure run must fail (doc/plan.rst, Select-stage age)
[[fault]]
patch = "eco/ordering/released_age.patch"
fails = "bench:run/test=backpressure,seed=2,ordering,cases=cases"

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

# release 1.1's single-issue interval (doc/plan.rst, Single issue)
[[goal]]
figure = "bench_single_issue_interval_cycles"
min = 34
max = 34
