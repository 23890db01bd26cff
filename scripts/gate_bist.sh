#!/usr/bin/env bash
# Memory BIST on the netlist and the RTL

set -u -o pipefail

root=$(dirname "$0")/..
layout=${LAYOUT_DIR:-build/tynset}
netlist=${GATE_BIST_NETLIST:-$layout/views/tynset_chip.v}
[ -f "$netlist" ] || [ -n "${GATE_BIST_NETLIST:-}" ] || netlist=$layout/7_place.v
work=${GATE_BIST_DIR:-build/checks/gate_bist}
time_limit=${GATE_BIST_TIME_LIMIT:-900}
threads=${THREADS:-4}
fault=0
faults=0
rtl=0
replacements=()

usage() {
    echo "usage: $0 [--netlist FILE | --rtl [--replace FILE]...] [--faults] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  --rtl      runs the files of design.json instead of a netlist"
    echo "  --replace  takes FILE in place of the design.json file of the same name (with --rtl)"
    echo "  --faults   holds one read bit of each SRAM port at a wrong value in turn, and expects"
    echo "             exactly that SRAM's fail bit each time"
    echo "  --fault    plants a fault that the check must fail on: without --faults, ties one port B"
    echo "             output bit of side A's u_coef0 low (netlist only), and with --faults, holds"
    echo "             a bit of side A's u_coef1 in the case that expects u_coef0"
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --rtl) rtl=1; shift ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --faults) faults=1; shift ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done
if { [ $rtl -eq 1 ] && [ $fault -eq 1 ] && [ $faults -eq 0 ]; } || { [ $rtl -eq 0 ] && [ ${#replacements[@]} -gt 0 ]; }; then
    usage
    exit 2
fi

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
bench_dir=$root/tests/gate_bist
models=$root/tests/scan
sram_files=("$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v")

passed=0
failed=0
planned=$([ $faults -eq 1 ] && echo 28 || echo 2)

# Stop with every run not yet passed counted as failed
give_up() {
    echo "$passed passed, $((planned - passed)) failed"
    echo "gate_bist: FAIL $1"
    exit 1
}

# Check the inputs
if [ $rtl -eq 1 ]; then
    target=RTL
    rtl_files=()
    for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
        rtl_files+=("$root/$file")
    done
    [ ${#rtl_files[@]} -gt 0 ] || give_up "design.json gives no files"
    for replacement in ${replacements[@]+"${replacements[@]}"}; do
        [ -f "$replacement" ] || give_up "$replacement is missing"
        found=0
        for index in "${!rtl_files[@]}"; do
            if [ "$(basename "${rtl_files[$index]}")" = "$(basename "$replacement")" ]; then
                rtl_files[$index]=$replacement
                found=1
            fi
        done
        [ $found -eq 1 ] || give_up "design.json has no file named $(basename "$replacement")"
        echo "gate_bist: $replacement in place of the design's $(basename "$replacement")"
    done
    echo "gate_bist: RTL, ${#rtl_files[@]} files of design.json"
    design_files=("${rtl_files[@]}")
else
    target=$netlist
    echo "gate_bist: netlist $netlist"
    case $netlist in
        */7_place.v) echo "gate_bist: note, this is the placed netlist, without the clock tree and routing repairs" ;;
    esac
    design_files=("$work/netlist.v")
fi
for file in ${rtl_files[@]+"${rtl_files[@]}"} ${netlist:+"$netlist"} "$stdcell_lib" "$pad_lib" "$bench_dir/gate_bist_tb.sv" \
            "$models/sim_netlist.py" "$models/sg13g2_slgcp_1.v" "${sram_files[@]}"; do
    [ $rtl -eq 1 ] && [ "$file" = "$netlist" ] && continue
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work"

# Plant the fault
# The capture flop of port B's output bit 0 of side A's u_coef0 is fed a
# constant 0, so every r1 through port B reads a wrong word.
ties=()
if [ $fault -eq 1 ] && [ $faults -eq 0 ]; then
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
if [ $rtl -eq 0 ]; then
    python3 "$models/sim_netlist.py" "$netlist" "$work/netlist.v" "${ties[@]}" | sed "s/^sim_netlist:/gate_bist:/" \
        || give_up "netlist copy"
fi

# Write the held read bits
# Case k holds bit (7k + 3) mod width of one read port's DOUT pin at 0 or
# 1, so that the cases spread over the words. The pin is reached by its
# hierarchical name, which in the netlist is an escaped instance name.
sram_path() {
    if [ $rtl -eq 1 ]; then
        echo "dut.u_core.u_side_$1.$2.u_sram"
    else
        echo "dut.\\u_core.u_side_$1.$2.u_sram "
    fi
}
faults_file=$work/sram_faults.svh
cases=0
side_list=""
sram_list=""
port_list=""
bit_list=""
value_list=""
{
    echo "// Generated by scripts/gate_bist.sh for $target"
    echo
    echo "localparam int FAULT_CASES = 24;"
    echo
    hold_lines=()
    for side in 0 1; do
        side_letter=$([ $side -eq 0 ] && echo a || echo b)
        for sram in 0 1 2; do
            sram_name=$(echo u_coef0 u_coef1 u_hist | cut -d' ' -f$((sram + 1)))
            width=$([ $sram -eq 2 ] && echo 16 || echo 32)
            if [ $rtl -eq 0 ] && ! grep -q -F " \\u_core.u_side_$side_letter.$sram_name.u_sram " "$work/netlist.v"; then
                echo "missing u_core.u_side_$side_letter.$sram_name.u_sram" >&2
            fi
            for port in 0 1; do
                port_letter=$([ $port -eq 0 ] && echo A || echo B)
                for value in 0 1; do
                    bit=$(((7 * cases + 3) % width))
                    path=$(sram_path $side_letter $sram_name)
                    if [ $fault -eq 1 ] && [ $cases -eq 0 ]; then
                        path=$(sram_path $side_letter u_coef1)
                    fi
                    pin="$path.${port_letter}_DOUT[$bit]"
                    side_list+="$side, "
                    sram_list+="$sram, "
                    port_list+="$port, "
                    bit_list+="$bit, "
                    value_list+="$value, "
                    hold_lines+=("      $cases: if (hold) force $pin = 1'b$value; else release $pin;")
                    cases=$((cases + 1))
                done
            done
        done
    done
    echo "localparam int fault_side [FAULT_CASES] = '{${side_list%, }};"
    echo "localparam int fault_sram [FAULT_CASES] = '{${sram_list%, }};"
    echo "localparam int fault_port [FAULT_CASES] = '{${port_list%, }};"
    echo "localparam int fault_bit [FAULT_CASES] = '{${bit_list%, }};"
    echo "localparam int fault_value [FAULT_CASES] = '{${value_list%, }};"
    echo
    echo "task automatic hold_bit(int index, bit hold);"
    echo "    case (index)"
    printf '%s\n' "${hold_lines[@]}"
    echo "      default: ;"
    echo "    endcase"
    echo "endtask"
} > "$faults_file" 2> "$work/sram_faults.err"
[ -s "$work/sram_faults.err" ] && give_up "the netlist has no SRAM instance $(head -1 "$work/sram_faults.err" | cut -d' ' -f2)"
if [ $faults -eq 1 ]; then
    echo "gate_bist: $cases held read bits written to $faults_file"
    [ $fault -eq 1 ] && echo "gate_bist: fault planted, case 0 holds a bit of side A's u_coef1 while it expects u_coef0 to fail"
fi

# Build the bench
echo "gate_bist: building in $work/obj with $threads threads"
start=$SECONDS
rm -rf "$work/obj"
timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
    --top-module gate_bist_tb -o gate_bist --Mdir "$work/obj" -I"$work" \
    "${sram_files[@]}" "$work/cells/stdcells.v" "$work/cells/pads.v" "$models/sg13g2_slgcp_1.v" \
    "${design_files[@]}" "$bench_dir/gate_bist_tb.sv" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the build failed, see $work/build.log"
echo "gate_bist: built in $((SECONDS - start)) s"

# Run the bench
if [ $faults -eq 1 ]; then
    echo "gate_bist: running March C- on both sides, then with each held read bit"
    run_options=(+sram_faults)
else
    echo "gate_bist: running March C- on side A, then side B"
    run_options=()
fi
start=$SECONDS
timeout "$time_limit" stdbuf -oL "$work/obj/gate_bist" ${run_options[@]+"${run_options[@]}"} \
    +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$work/run.log" | grep --line-buffered "^gate_bist:"
status=${PIPESTATUS[0]}
echo "gate_bist: ran in $((SECONDS - start)) s"
[ $status -eq 124 ] && give_up "the run took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/run.log"
grep -q "^gate_bist: FAIL watchdog" "$work/run.log" && give_up "the bench's watchdog ended the run"
grep -q "^gate_bist: FAIL ring" "$work/run.log" && give_up "the ring does not answer"
grep -q "^gate_bist: bench done" "$work/run.log" || give_up "the bench stopped before its end, see $work/run.log"

# Count the verdicts
bench_plan=$(sed -n 's/^gate_bist: plan \([0-9]*\) BIST runs$/\1/p' "$work/run.log")
[ "$bench_plan" = "$planned" ] || give_up "the bench plans ${bench_plan:-no} BIST runs, where $planned are due"
passed=$(grep -c -E "^gate_bist: PASS (side|case) " "$work/run.log")
failed=$(grep -c -E "^gate_bist: FAIL (side|case) " "$work/run.log")
verdicts=$((passed + failed))
[ $verdicts -eq "$planned" ] || give_up "$verdicts verdicts for $planned BIST runs"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "gate_bist: FAIL $failed of $planned BIST runs on $target"
    exit 1
fi
if [ $faults -eq 1 ]; then
    echo "gate_bist: PASS $target, each of the $cases held read bits sets exactly its own SRAM's fail bit, and the clean runs pass"
else
    echo "gate_bist: PASS sides A and B of $target, March C- finds no fault in the six SRAMs"
fi
