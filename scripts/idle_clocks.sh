#!/usr/bin/env bash
# Side clocks stop while the side is inactive

set -u -o pipefail

root=$(dirname "$0")/..
layout=${LAYOUT_DIR:-build/tynset}
netlist=${IDLE_CLOCKS_NETLIST:-$layout/views/tynset_chip.v}
[ -f "$netlist" ] || [ -n "${IDLE_CLOCKS_NETLIST:-}" ] || netlist=$layout/7_place.v
work=${IDLE_CLOCKS_DIR:-build/checks/idle_clocks}
time_limit=${IDLE_CLOCKS_TIME_LIMIT:-900}
threads=${THREADS:-4}
fault=0
rtl=0
replacements=()

usage() {
    echo "usage: $0 [--netlist FILE | --rtl [--replace FILE]...] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  --rtl      runs the files of design.json instead of a netlist"
    echo "  --replace  takes FILE in place of the design.json file of the same name (with --rtl)"
    echo "  --fault    forces the enable of side A's core clock gate high, which must fail"
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --rtl) rtl=1; shift ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done
if [ $rtl -eq 0 ] && [ ${#replacements[@]} -gt 0 ]; then
    usage
    exit 2
fi

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
bench=$root/tests/idle_clocks/idle_clocks_tb.sv
models=$root/tests/scan
sram_files=("$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
            "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v")

# Five windows with a verdict for the ring and each side
planned=15
passed=0
failed=0

give_up() {
    echo "$passed passed, $((planned - passed)) failed"
    echo "idle_clocks: FAIL $1"
    exit 1
}

# Check the inputs
rtl_files=()
defines=()
if [ $rtl -eq 1 ]; then
    target=RTL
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
        echo "idle_clocks: $replacement in place of the design's $(basename "$replacement")"
    done
    echo "idle_clocks: RTL, ${#rtl_files[@]} files of design.json"
    design_files=("${rtl_files[@]}")
    inputs=("${rtl_files[@]}")
else
    target=$netlist
    echo "idle_clocks: netlist $netlist"
    case $netlist in
        */7_place.v) echo "idle_clocks: note, this is the placed netlist, without the clock tree and routing repairs" ;;
    esac
    design_files=("$work/netlist.v")
    defines=(-DNETLIST)
    inputs=("$netlist")
fi
for file in "${inputs[@]}" "$stdcell_lib" "$pad_lib" "$bench" "$models/sim_netlist.py" "$models/sg13g2_slgcp_1.v" \
            "${sram_files[@]}"; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work"

# Make the cell models from Liberty
if [ ! -s "$work/cells/stdcells.v" ] || [ "$work/cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "idle_clocks: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $work/cells/stdcells.v" \
        > "$work/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $work/cells/pads.v" \
        >> "$work/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/cells.log"
fi

# Copy the netlist and find the four clock gates
# The bench reaches each gate's GCLK pin by its instance name.
if [ $rtl -eq 0 ]; then
    python3 "$models/sim_netlist.py" "$netlist" "$work/netlist.v" | sed "s/^sim_netlist:/idle_clocks:/" \
        || give_up "netlist copy"
    for gate in core_a afe_a core_b afe_b; do
        grep -q -F "sg13g2_slgcp_1 \\u_core.u_gate_$gate.u_cell " "$work/netlist.v" \
            || give_up "the netlist has no clock gate cell u_core.u_gate_$gate.u_cell"
    done
    echo "idle_clocks: clock gate cells u_core.u_gate_{core,afe}_{a,b}.u_cell found"
fi

# Build the bench
echo "idle_clocks: building in $work/obj with $threads threads"
start=$SECONDS
rm -rf "$work/obj"
timeout "$time_limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --timescale 1ns/1ps -DFUNCTIONAL ${defines[@]+"${defines[@]}"} --x-initial unique --x-assign unique -j "$threads" \
    --top-module idle_clocks_tb -o idle_clocks --Mdir "$work/obj" \
    "${sram_files[@]}" "$work/cells/stdcells.v" "$work/cells/pads.v" "$models/sg13g2_slgcp_1.v" \
    "${design_files[@]}" "$bench" > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the build failed, see $work/build.log"
echo "idle_clocks: built in $((SECONDS - start)) s"

# Run the bench
# The bench reports the planted fault when it forces the enable.
run_options=()
[ $fault -eq 1 ] && run_options=(+hold_gate_open)
echo "idle_clocks: running five windows of 50 symbols: both sides inactive, both active, each alone, both inactive"
start=$SECONDS
timeout "$time_limit" stdbuf -oL "$work/obj/idle_clocks" ${run_options[@]+"${run_options[@]}"} \
    +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$work/run.log" | grep --line-buffered "^idle_clocks:"
status=${PIPESTATUS[0]}
echo "idle_clocks: ran in $((SECONDS - start)) s"
[ $status -eq 124 ] && give_up "the run took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/run.log"
grep -q "^idle_clocks: FAIL watchdog" "$work/run.log" && give_up "the bench's watchdog ended the run"
grep -q -E "^idle_clocks: FAIL (ring,|READY)" "$work/run.log" && give_up "the bench stopped: $(grep -m1 -E "^idle_clocks: FAIL (ring,|READY)" "$work/run.log")"
grep -q "^idle_clocks: bench done" "$work/run.log" || give_up "the bench stopped before its end, see $work/run.log"

# Count the verdicts
bench_plan=$(sed -n 's/^idle_clocks: plan \([0-9]*\) verdicts$/\1/p' "$work/run.log")
[ "$bench_plan" = "$planned" ] || give_up "the bench plans ${bench_plan:-no} verdicts, where $planned are due"
passed=$(grep -c -E "^idle_clocks: PASS (side|ring) " "$work/run.log")
failed=$(grep -c -E "^idle_clocks: FAIL (side|ring) " "$work/run.log")
verdicts=$((passed + failed))
[ $verdicts -eq $planned ] || give_up "$verdicts verdicts for $planned"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "idle_clocks: FAIL $failed of $planned verdicts on $target"
    exit 1
fi
echo "idle_clocks: PASS $target, each side's gated clocks stop while it is inactive and run while it is active"
