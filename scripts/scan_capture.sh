#!/usr/bin/env bash
# Scan capture simulation

set -u -o pipefail

netlist=${SCAN_CAPTURE_NETLIST:-build/tynset/views/tynset_chip.v}
chain_file=${SCAN_CAPTURE_CHAINS:-build/tynset/scan_chains.txt}
work=${SCAN_CAPTURE_DIR:-build/checks/scan_capture}
time_limit=${SCAN_CAPTURE_TIME_LIMIT:-900}
threads=${THREADS:-4}
random_patterns=64
seed=1
fault=0
fault_kind=flop

usage() {
    echo "usage: $0 [--netlist FILE] [--chains FILE] [--dir DIR] [--time-limit SECONDS] [--patterns N] [--seed N]"
    echo "          [--fault-kind flop|gate|order|clock] [--fault]"
    echo "  --patterns    random loads, besides the all-zeros and all-ones loads (64)"
    echo "  --time-limit  for the whole run, build included (900)"
    echo "  --fault       plants the fault that --fault-kind names, which must fail:"
    echo "                flop   the scan enable of a flop of chain 0 tied high (the default)"
    echo "                gate   the test enable of the largest register-level gate tied high"
    echo "                order  two flops of chain 1 swapped in the expected order"
    echo "                clock  clk_ring left without its capture pulse"
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --chains) chain_file=$2; shift 2 ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --patterns) random_patterns=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --fault-kind) fault_kind=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done
case $fault_kind in
    flop|gate|order|clock) ;;
    *) usage; exit 2 ;;
esac

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
root=$(dirname "$0")/..
bench_dir=$root/tests/scan_capture
models=$root/tests/scan
sram_files=("$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v")
patterns=$((random_patterns + 2))
deadline=$((SECONDS + time_limit))

# Stop with every pattern counted as failed
give_up() {
    echo "scan_capture: FAIL $1"
    echo "0 passed, $patterns failed"
    exit 1
}

# Set the time left before the deadline
time_left() {
    left=$((deadline - SECONDS))
    [ $left -gt 0 ] || give_up "the run took more than $time_limit s"
}

# Check the inputs
echo "scan_capture: netlist $netlist"
echo "scan_capture: chains $chain_file"
[[ $random_patterns =~ ^[0-9]+$ ]] && [ "$random_patterns" -ge 1 ] || give_up "--patterns takes a positive count"
[[ $seed =~ ^[0-9]+$ ]] || give_up "--seed takes a number"
for file in "$netlist" "$chain_file" "$stdcell_lib" "$pad_lib" "$bench_dir/scan_capture_tb.sv" \
            "$bench_dir/capture_points.py" "$models/sim_netlist.py" "$models/sg13g2_slgcp_1.v" "${sram_files[@]}"; do
    [ -f "$file" ] || give_up "$file is missing"
done
if [ "$netlist" -ot "$chain_file" ]; then
    echo "scan_capture: note, the netlist is older than the chain listing"
fi
mkdir -p "$work" || give_up "cannot make $work"

# Make the cell models from Liberty
# The kit's own Verilog models of this library do not build in Verilator.
if [ ! -s "$work/cells/stdcells.v" ] || [ "$work/cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "scan_capture: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $work/cells/stdcells.v" \
        > "$work/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $work/cells/pads.v" \
        >> "$work/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/cells.log"
fi

# Trace the capture points
swap=()
[ $fault -eq 1 ] && [ "$fault_kind" = order ] && swap=(--swap)
python3 "$bench_dir/capture_points.py" "$netlist" "$chain_file" \
    --models "$work/cells/stdcells.v" "$work/cells/pads.v" "$models/sg13g2_slgcp_1.v" "${sram_files[@]:1}" \
    --include "$work/capture_points.svh" --faults "$work/fault_picks.txt" --gates "$work/gates.txt" "${swap[@]}" \
    > "$work/points.log" 2>&1
status=$?
grep "^capture_points:" "$work/points.log" | head -40
[ $status -eq 0 ] || give_up "the capture points could not be traced, see $work/points.log"

# Plant the fault
ties=()
plusargs=()
if [ $fault -eq 1 ]; then
    case $fault_kind in
        flop)
            victim=$(awk '$1 == "flop" { print $2 }' "$work/fault_picks.txt")
            [ -n "$victim" ] || give_up "no flop picked for the fault"
            echo "scan_capture: fault planted, SCE of $victim tied high"
            ties=(--tie "$victim" SCE 1) ;;
        gate)
            victim=$(awk '$1 == "gate" { print $2 }' "$work/fault_picks.txt")
            [ -n "$victim" ] || give_up "no gate picked for the fault"
            echo "scan_capture: fault planted, SCE of $victim tied high"
            ties=(--tie "$victim" SCE 1) ;;
        order)
            echo "scan_capture: fault planted, $(awk '$1 == "swap" { print $2 " and " $3 }' "$work/fault_picks.txt") swapped in the expected order" ;;
        clock)
            echo "scan_capture: fault planted, clk_ring gets no capture pulse"
            plusargs=(+quiet_clock=clk_ring) ;;
    esac
fi

# Copy the netlist
python3 "$models/sim_netlist.py" "$netlist" "$work/netlist.v" "${ties[@]}" || give_up "netlist copy"

# Build the bench
echo "scan_capture: building in $work/obj"
rm -rf "$work/obj"
time_left
started=$SECONDS
timeout "$left" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
    --top-module scan_capture_tb -o scan_capture --Mdir "$work/obj" -I"$work" \
    "${sram_files[@]}" "$work/cells/stdcells.v" "$work/cells/pads.v" "$models/sg13g2_slgcp_1.v" \
    "$work/netlist.v" "$bench_dir/scan_capture_tb.sv" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the build failed, see $work/build.log"
echo "scan_capture: built in $((SECONDS - started)) s"

# Run the patterns
echo "scan_capture: running $patterns patterns"
time_left
started=$SECONDS
timeout "$left" "$work/obj/scan_capture" +patterns="$random_patterns" +seed="$seed" \
    +report="$work/capture.rpt" "${plusargs[@]}" +verilator+rand+reset+2 > "$work/capture.log" 2>&1
status=$?
grep "^scan_capture:" "$work/capture.log"
[ $status -eq 124 ] && give_up "the patterns took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/capture.log"
echo "scan_capture: patterns run in $((SECONDS - started)) s"

# Count the verdicts
summaries=$(grep -c "^scan_capture: pattern [0-9]* " "$work/capture.log")
[ "$summaries" -eq $patterns ] || give_up "$summaries of $patterns patterns were judged"
failed=$(grep "^scan_capture: pattern [0-9]* " "$work/capture.log" | grep -c -v ", 0 mismatches$")
if grep -q "^scan_capture: FAIL " "$work/capture.log"; then
    grep -q "^scan_capture: PASS " "$work/capture.log" && give_up "the bench gives both PASS and FAIL"
    [ "$failed" -eq 0 ] && failed=$patterns
elif ! grep -q "^scan_capture: PASS " "$work/capture.log"; then
    give_up "the bench gives no verdict"
fi
echo "$((patterns - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
