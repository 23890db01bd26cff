#!/usr/bin/env bash
# Memory BIST on the netlist

set -u -o pipefail

layout=${LAYOUT_DIR:-build/tynset}
netlist=${GATE_BIST_NETLIST:-$layout/views/tynset_chip.v}
[ -f "$netlist" ] || [ -n "${GATE_BIST_NETLIST:-}" ] || netlist=$layout/7_place.v
work=${GATE_BIST_DIR:-build/checks/gate_bist}
time_limit=${GATE_BIST_TIME_LIMIT:-900}
threads=${THREADS:-4}
fault=0

usage() {
    echo "usage: $0 [--netlist FILE] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  --fault  ties one port B output bit of side A's u_coef0 low, which must fail side A"
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
bench_dir=$(dirname "$0")/../tests/gate_bist
models=$(dirname "$0")/../tests/scan

passed=0
failed=0

# Stop with every side not yet passed counted as failed
give_up() {
    echo "$passed passed, $((2 - passed)) failed"
    echo "gate_bist: FAIL $1"
    exit 1
}

# Check the inputs
echo "gate_bist: netlist $netlist"
case $netlist in
    */7_place.v) echo "gate_bist: note, this is the placed netlist, without the clock tree and routing repairs" ;;
esac
for file in "$netlist" "$stdcell_lib" "$pad_lib" "$bench_dir/gate_bist_tb.sv" "$models/sim_netlist.py" \
            "$models/sg13g2_slgcp_1.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work"

# Plant the fault
# The capture flop of port B's output bit 0 of side A's u_coef0 is fed a
# constant 0, so every r1 through port B reads a wrong word.
ties=()
if [ $fault -eq 1 ]; then
    echo "gate_bist: fault planted, D of u_core.u_side_a.u_coef0.bist_read_data[0] tied low"
    ties=(--tie 'u_core.u_side_a.u_coef0.bist_read_data[0]*' D 0)
fi

# Make the cell models from Liberty
if [ ! -s "$work/cells/stdcells.v" ] || [ "$work/cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "gate_bist: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $work/cells/stdcells.v" \
        > "$work/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $work/cells/pads.v" \
        >> "$work/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/cells.log"
fi

# Copy the netlist
python3 "$models/sim_netlist.py" "$netlist" "$work/netlist.v" "${ties[@]}" | sed "s/^sim_netlist:/gate_bist:/" \
    || give_up "netlist copy"

# Build the bench
echo "gate_bist: building in $work/obj with $threads threads"
start=$SECONDS
rm -rf "$work/obj"
timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
    --top-module gate_bist_tb -o gate_bist --Mdir "$work/obj" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$work/cells/stdcells.v" "$work/cells/pads.v" "$models/sg13g2_slgcp_1.v" \
    "$work/netlist.v" "$bench_dir/gate_bist_tb.sv" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the build failed, see $work/build.log"
echo "gate_bist: built in $((SECONDS - start)) s"

# Run both sides
echo "gate_bist: running March C- on side A, then side B"
start=$SECONDS
timeout "$time_limit" stdbuf -oL "$work/obj/gate_bist" +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
    | tee "$work/run.log" | grep --line-buffered "^gate_bist:"
status=${PIPESTATUS[0]}
echo "gate_bist: ran in $((SECONDS - start)) s"
[ $status -eq 124 ] && give_up "the run took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/run.log"
grep -q "^gate_bist: FAIL watchdog" "$work/run.log" && give_up "the bench's watchdog ended the run"
grep -q "^gate_bist: bench done" "$work/run.log" || give_up "the bench stopped before its end, see $work/run.log"

# Count the verdicts
failed_sides=()
for side in A B; do
    if grep -q "^gate_bist: PASS side $side," "$work/run.log"; then
        passed=$((passed + 1))
    elif grep -q "^gate_bist: FAIL side $side " "$work/run.log"; then
        failed=$((failed + 1))
        failed_sides+=("$side")
    else
        echo "gate_bist: no verdict for side $side"
        failed=$((failed + 1))
        failed_sides+=("$side")
    fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    [ $failed -eq 2 ] && which="sides A and B" || which="side ${failed_sides[0]}"
    echo "gate_bist: FAIL on $which of $netlist"
    exit 1
fi
echo "gate_bist: PASS sides A and B of $netlist, March C- finds no fault in the six SRAMs"
