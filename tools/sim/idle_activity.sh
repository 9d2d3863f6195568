#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST OUTPUT_DIR [idle|workload|FROM_NS:TO_NS]" >&2
    exit 2
fi
netlist=$1
output=$2
window=${3:-idle}
root=$(cd "$(dirname "$0")/../.." && pwd)
source "$(dirname "$0")/cell_models.sh"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=$platform/verilog/stdcell
bench=${BENCH_DIR:-$root/build/eco/single_issue/tb}
threads=${SIM_THREADS:-4}
# the seed SRAM's model and view, as make names them (SRAM_MODEL, SRAM_MASTER)
sram_model=$root/${SRAM_MODEL:-tb/models/fakeram_256x64.v}

for file in "$netlist" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$sram_model" \
    "$bench/ddsu_tb.sv" "$root/model/seed_table.hex" "$root/tests/cases/workload.hex"; do
    if [ ! -f "$file" ]; then
        echo "idle_activity: missing $file" >&2
        exit 2
    fi
done
netlist=$(realpath "$netlist")
mkdir -p "$output"
output=$(realpath "$output")
rm -f "$output"/ports.vcd "$output"/nets.vcd "$output"/window.txt "$output"/activity.txt "$output"/power.txt

# dump control, a second top beside the bench: the handshake ports over the whole run, or
# every net of the netlist over one window only. A build that can dump the netlist's nets
# runs about ten times slower, so the first run is built without that branch.
cat > "$output/dump.sv" <<'EOF'
`timescale 1ns/1ps
module idle_dump;
  string file_name;
  real from_ns;
  real to_ns;

  initial begin
`ifdef DUMP_NETS
    if (!$value$plusargs("dump_nets=%s", file_name) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns))
      $fatal(1, "dump_nets, dump_from_ns and dump_to_ns are needed");
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(1, ddsu_tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
`else
    if (!$value$plusargs("dump_ports=%s", file_name))
      $fatal(1, "dump_ports is needed");
    $dumpfile(file_name);
    $dumpvars(0, ddsu_tb.dut.clk, ddsu_tb.dut.rst_n, ddsu_tb.dut.ring_rst_n, ddsu_tb.dut.iss_valid,
              ddsu_tb.dut.iss_ready, ddsu_tb.dut.res_valid, ddsu_tb.dut.res_ready, ddsu_tb.dut.ring_in_valid,
              ddsu_tb.dut.ring_out_valid);
`endif
  end
endmodule
EOF

: > "$output/files.f"
cell_models "$models" "$output"
{
    echo "-v $sram_model"
    echo "$netlist"
    echo "+incdir+$bench"
    echo "$bench/ddsu_tb.sv"
    echo "$output/dump.sv"
} >> "$output/files.f"

# the workload test from reset, the same run both times
simulate() {
    local log=$1
    shift
    local status=0
    timeout 1800 poppy sim -f "$output/files.f" --top ddsu_tb --top idle_dump -nospecify --timescale 1ns/1ps \
        --threads "$threads" +test=workload +cases="$root/tests/cases" +table="$root/model/seed_table.hex" "$@" \
        > "$log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        grep -E "ERROR|FAIL|error|fatal" "$log" | head -20 >&2 || true
        echo "idle_activity: the workload run failed (exit $status), see $log" >&2
        exit 1
    fi
}

started=$(date +%s)
simulate "$output/sim_ports.log" +dump_ports="$output/ports.vcd"
python3 "$root/scripts/vcd_window.py" find "$output/ports.vcd" --log "$output/sim_ports.log" \
    --window "$window" --out "$output/window.txt"

read -r from to kind < "$output/window.txt"
dump_from=$(awk -v from="$from" 'BEGIN { start = from - 5.0; printf "%.3f", start < 0 ? 0 : start }')
dump_to=$(awk -v to="$to" 'BEGIN { printf "%.3f", to + 1.0 }')
simulate "$output/sim_nets.log" -D DUMP_NETS +dump_nets="$output/nets.vcd" +dump_from_ns="$dump_from" +dump_to_ns="$dump_to"
python3 "$root/scripts/vcd_window.py" activity "$output/nets.vcd" --window-file "$output/window.txt" \
    --out "$output/activity.txt"
echo "idle_activity: $kind window $from to $to ns, two runs and the activity in $(( $(date +%s) - started )) s"
