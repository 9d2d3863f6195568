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
sram_view=$platform/verilog/${SRAM_MASTER:-fakeram_256x64}.v
mkdir -p "$output"

for file in "$netlist" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$sram_view"; do
    if [ ! -f "$file" ]; then
        echo "scan_sim: missing $file" >&2
        exit 2
    fi
done

: > "$output/files.f"
cell_models "$models" "$output"
echo "-v $sram_view" >> "$output/files.f"
echo "$netlist" >> "$output/files.f"
echo "$root/tests/scan/scan_tb.sv" >> "$output/files.f"

status=0
python3 "$root/tests/scan/chains.py" "$netlist" "$models" --plusargs "$output/chains.args" \
    | tee "$output/chains.txt" || status=1

timeout 1800 poppy sim -f "$output/files.f" --top scan_tb -nospecify --threads "${SIM_THREADS:-2}" \
    $(cat "$output/chains.args") > "$output/scan_sim.log" 2>&1 || status=1
grep -iE "^chain|scan shift|error|fatal" "$output/scan_sim.log" | head -40
if ! grep -q "scan shift PASS" "$output/scan_sim.log"; then
    status=1
fi
if [ $status -ne 0 ]; then
    echo "scan_sim: FAIL, see $output" >&2
else
    echo "scan_sim: PASS"
fi
exit $status
