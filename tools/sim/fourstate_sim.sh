#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 OUTPUT_DIR [RTL_FILE...]" >&2
    exit 2
fi
output=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
if [ $# -gt 0 ]; then
    sources=("$@")
else
    sources=("$root"/rtl/*.v)
fi
mkdir -p "$output"

# the kit's sequential models cover the reset synchronizer and clock gate cells
models=("$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/${SRAM_MODEL:-tb/models/fakeram_256x64.v}")
for file in "${models[@]}" "${sources[@]}" "$root/model/seed_table.hex" "$root/tests/fourstate/fourstate_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "fourstate_sim: missing $file" >&2
        exit 2
    fi
done

{
    for file in "${models[@]}"; do
        echo "-v $(realpath "$file")"
    done
    for file in "${sources[@]}"; do
        realpath "$file"
    done
    echo "$root/tests/fourstate/fourstate_tb.sv"
} > "$output/files.f"

status=0
timeout 1800 poppy sim -f "$output/files.f" --top fourstate_tb --threads "${SIM_THREADS:-2}" \
    +seed_table="$root/model/seed_table.hex" > "$output/fourstate_sim.log" 2>&1 || status=1
grep -iE "four-state|error|fatal" "$output/fourstate_sim.log" | head -20
if ! grep -q "four-state PASS" "$output/fourstate_sim.log"; then
    status=1
fi
if [ $status -ne 0 ]; then
    echo "fourstate_sim: FAIL, see $output" >&2
else
    echo "fourstate_sim: PASS"
fi
exit $status
