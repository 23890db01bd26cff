#!/usr/bin/env bash
# Four-state simulation after reset

set -u -o pipefail

work=${FOUR_STATE_DIR:-build/checks/four_state}
time_limit=${FOUR_STATE_TIME_LIMIT:-300}
simulator=${FOUR_STATE_SIM:-}
layout=${LAYOUT_DIR:-build/tynset}
netlist=${FOUR_STATE_NETLIST:-$layout/views/tynset_chip.v}
[ -f "$netlist" ] || [ -n "${FOUR_STATE_NETLIST:-}" ] || netlist=$layout/7_place.v
fault=0

usage() {
    echo "usage: $0 [--netlist FILE] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  FOUR_STATE_SIM holds the simulator's command, as tools/tools.mk sets it for make four-state"
    echo "  --netlist     the layout's netlist, run after the RTL (else FOUR_STATE_NETLIST, else the"
    echo "                final netlist in LAYOUT_DIR, else the placed one)"
    echo "  --time-limit  for each of the two simulations"
    echo "  --fault       leaves the reset out, which must fail"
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

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
bench=$(dirname "$0")/../tests/four_state/four_state_tb.sv
models=$(dirname "$0")/../tests/scan
chip=rtl/tynset_chip.sv

passed=0
failed=0

give_up() {
    echo "four_state: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Check the inputs
[ -n "$simulator" ] || give_up "no simulator command in FOUR_STATE_SIM (run make four-state)"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || give_up "design.json gives no files"
sram_files="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
model_files="$sram_files
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v"
for file in $rtl_files $model_files "$bench" "$chip" "$netlist" "$stdcell_lib" "$pad_lib" \
            "$models/sim_netlist.py" "$models/sg13g2_slgcp_1.v"; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work/netlist"

# Check that the bench watches every output and clock gate
# A pin or gate added to the RTL would otherwise go unchecked.
watched=$(grep -o '"[^"]*"' "$bench" | tr -d '"')
expected=$(awk '
    /^[ \t]*output/ {
        line = $0
        gsub(/[,;]/, "", line)
        count = split(line, words, /[ \t]+/)
        name = words[count]
        if (match(line, /\[[0-9]+:0\]/)) {
            top = substr(line, RSTART + 1, RLENGTH - 4) + 0
            for (bit = 0; bit <= top; bit++) print name "[" bit "]"
        } else {
            print name
        }
    }' "$chip")
gates=$(grep -h -o "tynset_clock_gate[ \t]*u_[A-Za-z0-9_]*" rtl/*.sv | awk '{ print $2 ".enable" }')
[ -n "$expected" ] || give_up "no output found in $chip"
[ -n "$gates" ] || give_up "no clock gate found in rtl/"
missing=""
for name in $expected $gates; do
    grep -q -x -F "$name" <<< "$watched" || missing="$missing $name"
done
[ -z "$missing" ] || give_up "the bench does not watch$missing"
echo "four_state: $(wc -w <<< "$expected") outputs and $(wc -w <<< "$gates") clock gate enables watched"

# Simulate one bench and count its verdicts
simulate() {
    local label=$1 files=$2 log=$3 status
    echo "four_state: simulating the $label from an all-X start"
    timeout "$time_limit" $simulator "$files" ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1
    status=$?
    grep "^four_state:" "$log" | grep -v "bench done"
    [ $status -eq 124 ] && give_up "the $label simulation took more than $time_limit s"
    [ $status -eq 0 ] || give_up "the $label simulation stopped with status $status, see $log"
    grep -q "^four_state: bench done" "$log" || give_up "the $label bench did not finish, see $log"
    local run_passed run_failed
    run_passed=$(grep -c "^four_state: PASS" "$log")
    run_failed=$(grep -c "^four_state: FAIL" "$log")
    [ $((run_passed + run_failed)) -gt 0 ] || give_up "the $label bench gave no verdict"
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
}

plusargs=()
if [ $fault -eq 1 ]; then
    echo "four_state: fault planted, no reset is applied"
    plusargs=(+no_reset)
fi

# Write the RTL file list
{
    echo "+define+FUNCTIONAL"
    for file in $model_files $rtl_files "$bench"; do
        echo "$file"
    done
} > "$work/files.f"

# Simulate the RTL
start=$SECONDS
simulate RTL "$work/files.f" "$work/sim.log"
echo "four_state: RTL ran in $((SECONDS - start)) s"

# Make the cell models from Liberty
echo "four_state: netlist $netlist"
case $netlist in
    */7_place.v) echo "four_state: note, this is the placed netlist, without the clock tree and routing repairs" ;;
esac
cells=$work/netlist/cells
if [ ! -s "$cells/stdcells.v" ] || [ "$cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "four_state: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $cells/stdcells.v" \
        > "$work/netlist/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/netlist/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $cells/pads.v" \
        >> "$work/netlist/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/netlist/cells.log"
fi

# Copy the netlist
python3 "$models/sim_netlist.py" "$netlist" "$work/netlist/netlist.v" | sed "s/^sim_netlist:/four_state:/" \
    || give_up "netlist copy"

# List the clock gates
# Every sg13g2_slgcp_1 is watched at GATE and SCE. The four side gates
# are the u_core.u_gate_*.u_cell instances, and the rest come from
# synthesis on register banks.
awk '
    $1 == "sg13g2_slgcp_1" {
        name = $2
        if (name ~ /^\\/) name = substr(name, 2)
        print name
    }' "$work/netlist/netlist.v" > "$work/netlist/clock_gates.txt"
gate_count=$(wc -l < "$work/netlist/clock_gates.txt")
side_count=$(sed "s/__sim$//" "$work/netlist/clock_gates.txt" | grep -c -E "^u_core\.u_gate_(core|afe)_[ab]\.u_cell$")
register_count=$((gate_count - side_count))
echo "four_state: $gate_count clock gates in the netlist, $side_count side gates and $register_count register-level gates"
[ "$register_count" -gt 0 ] || give_up "the netlist has no register-level clock gate"
{
    echo "// Generated by scripts/four_state.sh from $netlist"
    echo
    echo "localparam int CLOCK_GATES = $gate_count;"
    echo "localparam int GATE_PINS = $((2 * gate_count));"
    echo "string gate_names [GATE_PINS] = '{"
    sed "s/__sim$//" "$work/netlist/clock_gates.txt" | awk '{ printf "%s  \"%s GATE\", \"%s SCE\"", (NR > 1 ? ",\n" : ""), $0, $0 } END { print "" }'
    echo "};"
    echo "wire [GATE_PINS-1:0] gate_pins = {"
    tac "$work/netlist/clock_gates.txt" | awk '{ printf "%s  dut.\\%s .SCE, dut.\\%s .GATE", (NR > 1 ? ",\n" : ""), $0, $0 } END { print "" }'
    echo "};"
} > "$work/netlist/clock_gates.svh"

# Write the netlist file list
{
    echo "+define+FUNCTIONAL"
    echo "+define+NETLIST"
    echo "+incdir+$work/netlist"
    for file in $sram_files "$cells/stdcells.v" "$cells/pads.v" "$models/sg13g2_slgcp_1.v" \
                "$work/netlist/netlist.v" "$bench"; do
        echo "$file"
    done
} > "$work/netlist/files.f"

# Simulate the netlist
start=$SECONDS
simulate netlist "$work/netlist/files.f" "$work/netlist/sim.log"
echo "four_state: netlist ran in $((SECONDS - start)) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
