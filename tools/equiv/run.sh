#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 PLACED_DB OUTPUT_DIR DIGITS_PER_PASS" >&2
    exit 2
fi
database=$1
digits=$3
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL:-900}
fault=${EQUIV_FAULT:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
# EQUIV_SOURCE_DIR: a patched copy whose rtl/ and constraints the reference and the
# synthesis stages are read from, as the copy's own synthesis reads them
source_dir=$(cd "${EQUIV_SOURCE_DIR:-$root}" && pwd)
libraries=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

fail() {
    echo "equiv: FAIL, $*" >&2
    exit 1
}

for command in gatesyn laypnr eqcheck python3 timeout; do
    command -v "$command" >/dev/null || fail "$command is not on PATH"
done
[ -f "$database" ] || fail "no placed database $database"
database=$(realpath "$database")

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with every input one level below
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/synth" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in" "$work/synth"
cd "$source_dir"

# libraries as synthesis reads them
library_list=()
for vt in L R SL; do
    for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
                 SEQ_${vt}VT_SS_nldm_220123.lib; do
        library_list+=("$libraries/asap7sc7p5t_$group")
    done
done
# the seed SRAM views that make names (SRAM_VIEWS)
for view in ${SRAM_VIEWS:-fakeram_256x64}; do
    library_list+=("$libraries/$view.lib")
done
for library in "${library_list[@]}"; do
    [ -f "$library" ] || fail "missing library $library"
done

# reference
reference_options=(--top ddsu -G "DIGITS_PER_PASS=$digits" -o "$work/in/ref.v" --findings "$work/ref_findings.txt")
for library in "${library_list[@]}"; do
    reference_options+=(--lib "$library")
done
timeout 600 gatesyn ref "${reference_options[@]}" --remove-port scan_out --remove-port ring_scan_out \
    $(ls rtl/*.v | sort) > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"
grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " "$work/ref_findings.txt" \
    | sed 's/^/equiv: reference finding: /' || true

# stages as hints
timeout 600 gatesyn "$root/tools/equiv/stages.tcl" "$work/synth" "$digits" "$work/in/stages" > "$work/stages.log" 2>&1 \
    || fail "synthesis with stages failed, see $work/stages.log"
if [ -n "${EQUIV_SYNTH_NETLIST:-}" ] && ! cmp -s <(tail -n +2 "$EQUIV_SYNTH_NETLIST") <(tail -n +2 "$work/synth/ddsu.v"); then
    echo "equiv: the RTL no longer synthesizes to the flow's netlist, so the hints fit less and the RTL may be newer than the placement"
fi

# placed netlist and its copy
timeout 600 env EQUIV_DB="$database" EQUIV_NETLIST="$work/in/placed.v" laypnr -exit "$root/tools/equiv/netlist.tcl" \
    > "$work/netlist.log" 2>&1 || fail "netlist not written, see $work/netlist.log"
python3 "$root/tools/equiv/netlist_copy.py" "$work/in/placed.v" "$work/in/net.v" \
    --drop-output scan_out --drop-output ring_scan_out ${fault:+--fault} \
    ${EQUIV_FAULT_INSTANCE:+--fault-instance "$EQUIV_FAULT_INSTANCE"} \
    | sed 's/^/equiv: /' || fail "netlist copy not written"

# job
quoted=$(printf "'%s', " "${library_list[@]}")
sed -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$root/tools/equiv/job.yaml" > "$work/job.yaml"

# only exit 0 passes, and a real fault can end as 2 (no answer)
cd "$work"
start=$(date +%s)
set +e
timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -E "Verdict|Found difference|suspect" run.log | sed 's/^.*\] //' | head -12 || true
case $status in
    0) echo "equiv: PASS" ;;
    1) fail "the netlist differs from the RTL, see $work/run.log" ;;
    2) fail "no answer within the budget, see $work/run.log" ;;
    124) fail "timed out after $((wall + 300)) s" ;;
    *) fail "eqcheck refused the inputs or could not run (exit $status), see $work/run.log" ;;
esac
