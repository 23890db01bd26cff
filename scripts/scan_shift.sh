#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

netlist=${SCAN_NETLIST:-build/tynset/7_place.v}
chain_file=${SCAN_CHAINS:-build/tynset/scan_chains.txt}
work=${SCAN_DIR:-build/checks/scan}
time_limit=${SCAN_TIME_LIMIT:-600}
threads=${THREADS:-4}
fault=0

usage() {
    echo "usage: $0 [--netlist FILE] [--chains FILE] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  --fault  ties the scan enable of the middle flop of chain 0 low, which must fail"
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --chains) chain_file=$2; shift 2 ;;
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
bench_dir=$(dirname "$0")/../tests/scan
chains=2

passed=0
failed=0

# Stop with every chain counted as failed
give_up() {
    echo "scan: FAIL $1"
    echo "$passed passed, $((chains - passed)) failed"
    exit 1
}

# Check the inputs
echo "scan: netlist $netlist"
echo "scan: chains $chain_file"
for file in "$netlist" "$chain_file" "$stdcell_lib" "$pad_lib" "$bench_dir/scan_shift_tb.sv" \
            "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || give_up "$file is missing"
done
if [ "$netlist" -ot "$chain_file" ]; then
    echo "scan: note, the netlist is older than the chain listing"
fi
mkdir -p "$work"

# Read the chain listing
# Each line is "chain position instance domain". Lockup latches pass data
# within the cycle, so only flops count towards a chain's length.
lengths=$(awk -v chains=$chains '
    /^#/ || NF == 0 { next }
    NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $4 !~ /^clk_(afe|core|ring)$/ {
        printf "unparsed line %d: %s\n", NR, $0; bad = 1; exit 1
    }
    $1 >= chains { printf "line %d names chain %d of %d\n", NR, $1, chains; bad = 1; exit 1 }
    $2 != next_position[$1] { printf "line %d: position %d out of order\n", NR, $2; bad = 1; exit 1 }
    {
        next_position[$1]++
        if ($3 !~ /^scan_lockup_/) flops[$1]++
    }
    END {
        if (bad) exit 1
        for (chain = 0; chain < chains; chain++) {
            if (flops[chain] == 0) { printf "chain %d is empty\n", chain; exit 1 }
            printf "%d ", flops[chain]
        }
    }' "$chain_file") || give_up "$chain_file: $lengths"
read -r length0 length1 <<< "$lengths"
echo "scan: chain 0 has $length0 flops, chain 1 has $length1"

# Plant the fault
ties=()
if [ $fault -eq 1 ]; then
    victim=$(awk -v middle=$((length0 / 2)) '$1 == 0 && $3 !~ /^scan_lockup_/ { if (count++ == middle) { print $3; exit } }' "$chain_file")
    [ -n "$victim" ] || give_up "no flop found for the fault"
    echo "scan: fault planted, SCE of $victim tied low"
    ties=(--tie "$victim" SCE 0)
fi

# Make the cell models from Liberty
# The kit's own Verilog models of this library do not build in Verilator.
if [ ! -s "$work/cells/stdcells.v" ] || [ "$work/cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "scan: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $work/cells/stdcells.v" \
        > "$work/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $work/cells/pads.v" \
        >> "$work/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/cells.log"
fi

# Copy the netlist
python3 "$bench_dir/sim_netlist.py" "$netlist" "$work/netlist.v" "${ties[@]}" || give_up "netlist copy"

# Build the bench
echo "scan: building in $work/obj"
rm -rf "$work/obj"
timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
    --top-module scan_shift_tb -o scan_shift --Mdir "$work/obj" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$work/cells/stdcells.v" "$work/cells/pads.v" "$bench_dir/sg13g2_slgcp_1.v" \
    "$work/netlist.v" "$bench_dir/scan_shift_tb.sv" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the build failed, see $work/build.log"

# Shift
echo "scan: shifting"
timeout "$time_limit" "$work/obj/scan_shift" +chain0="$length0" +chain1="$length1" +verilator+rand+reset+2 \
    > "$work/shift.log" 2>&1
status=$?
grep "^scan:" "$work/shift.log" | grep -v " of .* cycles$"
[ $status -eq 124 ] && give_up "the shift took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/shift.log"

# Count the verdicts
for chain in 0 1; do
    if grep -q "^scan: PASS chain $chain," "$work/shift.log"; then
        passed=$((passed + 1))
    elif grep -q "^scan: FAIL chain $chain," "$work/shift.log"; then
        failed=$((failed + 1))
    else
        echo "scan: FAIL chain $chain has no verdict"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
