#!/usr/bin/env bash
# Four-state simulation after reset

set -u -o pipefail

work=${FOUR_STATE_DIR:-build/checks/four_state}
time_limit=${FOUR_STATE_TIME_LIMIT:-300}
simulator=${FOUR_STATE_SIM:-}
fault=0

usage() {
    echo "usage: $0 [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  FOUR_STATE_SIM holds the simulator's command, as tools/tools.mk sets it for make four-state"
    echo "  --fault  leaves the reset out, which must fail"
}

while [ $# -gt 0 ]; do
    case $1 in
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bench=$(dirname "$0")/../tests/four_state/four_state_tb.sv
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
model_files="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v"
for file in $rtl_files $model_files "$bench" "$chip"; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work"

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

# Write the file list
{
    echo "+define+FUNCTIONAL"
    for file in $model_files $rtl_files "$bench"; do
        echo "$file"
    done
} > "$work/files.f"

# Simulate
plusargs=()
if [ $fault -eq 1 ]; then
    echo "four_state: fault planted, no reset is applied"
    plusargs=(+no_reset)
fi
echo "four_state: simulating from an all-X start"
timeout "$time_limit" $simulator "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep "^four_state:" "$work/sim.log" | grep -v "bench done"
[ $status -eq 124 ] && give_up "the simulation took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/sim.log"
grep -q "^four_state: bench done" "$work/sim.log" || give_up "the bench did not finish, see $work/sim.log"

# Count the verdicts
passed=$(grep -c "^four_state: PASS" "$work/sim.log")
failed=$(grep -c "^four_state: FAIL" "$work/sim.log")
[ $((passed + failed)) -gt 0 ] || give_up "the bench gave no verdict"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
