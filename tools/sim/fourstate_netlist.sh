#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST OUTPUT_DIR" >&2
    exit 2
fi
netlist=$(realpath "$1")
output=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
source "$(dirname "$0")/cell_models.sh"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=$platform/verilog/stdcell
# the seed SRAM's model and view, as make names them (SRAM_MODEL, SRAM_MASTER)
sram_model=$root/${SRAM_MODEL:-tb/models/fakeram_256x64.v}
mkdir -p "$output"

for file in "$netlist" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$sram_model" \
    "$root/model/seed_table.hex" "$root/tests/fourstate/fourstate_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "fourstate_netlist: missing $file" >&2
        exit 2
    fi
done

: > "$output/files.f"
cell_models "$models" "$output"
echo "-v $sram_model" >> "$output/files.f"
echo "$netlist" >> "$output/files.f"
echo "$root/tests/fourstate/fourstate_tb.sv" >> "$output/files.f"

status=0
timeout 1800 poppy sim -f "$output/files.f" --top fourstate_tb -nospecify --threads "${SIM_THREADS:-2}" \
    +seed_table="$root/model/seed_table.hex" > "$output/fourstate_sim.log" 2>&1 || status=1
grep -iE "four-state|error|fatal" "$output/fourstate_sim.log" | head -20
if ! grep -q "four-state PASS" "$output/fourstate_sim.log"; then
    status=1
fi
if [ $status -ne 0 ]; then
    echo "fourstate_netlist: FAIL, see $output" >&2
else
    echo "fourstate_netlist: PASS"
fi
exit $status
