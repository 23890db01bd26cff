#!/usr/bin/env bash
# Every register cleared by rst_n alone, without a clock edge

set -u -o pipefail

root=$(dirname "$0")/..
work=${RESET_CLEAR_DIR:-build/checks/reset_clear}
time_limit=${RESET_CLEAR_TIME_LIMIT:-600}
simulator=${RESET_CLEAR_SIM:-}
fault=0
replacements=()

usage() {
    echo "usage: $0 [--replace FILE]... [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  RESET_CLEAR_SIM holds the simulator's command, as tools/tools.mk sets it for make reset-clear"
    echo "  --replace  takes FILE in place of the design.json file of the same name"
    echo "  --fault    takes the reset of side A's and B's symbol word sym_r0 out of a copy of tynset_afe_port.sv,"
    echo "             which must fail"
}

while [ $# -gt 0 ]; do
    case $1 in
        --replace) replacements+=("$2"); shift 2 ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
stdcell_lib=${STDCELL_LIB_SLOW:-$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
pad_lib=${PAD_LIB_SLOW:-$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
sram_libs=("$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib")
model_files=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
             "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
             "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
             "$kit/sg13g2_io/verilog/sg13g2_io.v")
bench=$root/tests/reset_clear/reset_clear_tb.sv
lister=$root/scripts/reset_clear.py

give_up() {
    echo "reset_clear: FAIL $1"
    exit 1
}

# Check the inputs
[ -n "$simulator" ] || give_up "no simulator command in RESET_CLEAR_SIM (run make reset-clear)"
rtl_files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
    rtl_files+=("$root/$file")
done
[ ${#rtl_files[@]} -gt 0 ] || give_up "design.json gives no files"
for file in "${rtl_files[@]}" "$stdcell_lib" "$pad_lib" "${sram_libs[@]}" "${model_files[@]}" "$bench" "$lister"; do
    [ -f "$file" ] || give_up "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# Plant the fault: the same change as a never-reset register of the RTL
if [ $fault -eq 1 ]; then
    port=$root/rtl/tynset_afe_port.sv
    grep -v -E "^ +sym_r0 <= 14'd0;$" "$port" > "$work/tynset_afe_port.sv"
    [ "$(diff "$port" "$work/tynset_afe_port.sv" | grep -c '^<')" -eq 1 ] \
        || give_up "the fault could not be planted: no single reset line of sym_r0 in $port"
    echo "reset_clear: fault planted, sym_r0 is no longer reset in $work/tynset_afe_port.sv"
    replacements+=("$work/tynset_afe_port.sv")
fi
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
    echo "reset_clear: $replacement in place of the design's $(basename "$replacement")"
done
echo "reset_clear: RTL, ${#rtl_files[@]} files"

# Flatten the RTL with the open synthesis tool and list its registers
libs=""
for lib in "$stdcell_lib" "$pad_lib" "${sram_libs[@]}"; do
    libs="$libs read_liberty -lib $lib;"
done
yosys -q -p "$libs read_slang --top tynset_chip --ignore-assertions ${rtl_files[*]}; proc; flatten; opt_clean;
             write_json $work/flat.json; pmuxtree; bwmuxmap; write_verilog -noattr $work/flat.v" > "$work/flatten.log" 2>&1 \
    || give_up "the RTL could not be flattened, see $work/flatten.log"
python3 "$lister" "$work/flat.json" --top tynset_chip --include "$work/reset_clear_checks.svh" \
    --list "$work/registers.txt" | tee "$work/registers.log"
listed=$?
[ -s "$work/reset_clear_checks.svh" ] || give_up "no register list was written"

# Simulate
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+$work"
    for file in "${model_files[@]}" "$work/flat.v" "$bench"; do
        echo "$file"
    done
} > "$work/files.f"
echo "reset_clear: simulating from an all-X start"
timeout "$time_limit" $simulator "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep "^reset_clear:" "$work/sim.log" | grep -v "bench done"
[ $status -eq 124 ] && give_up "the simulation took more than $time_limit s"
[ $status -eq 0 ] || give_up "the simulation stopped with status $status, see $work/sim.log"
grep -q "^reset_clear: bench done" "$work/sim.log" || give_up "the bench did not finish, see $work/sim.log"

# Count the verdicts
signals=$(wc -l < "$work/registers.txt")
known=$(sed -n 's/^reset_clear: \([0-9]*\) register signals known, .*/\1/p' "$work/sim.log")
unknown=$(grep -c "^reset_clear: FAIL" "$work/sim.log")
[ -n "$known" ] || give_up "the bench gave no count"
[ $((known + unknown)) -eq "$signals" ] || give_up "the bench judged $((known + unknown)) of $signals register signals"
[ $listed -eq 0 ] || give_up "registers without an asynchronous reset (above)"
[ "$unknown" -eq 0 ] || give_up "$unknown of $signals register signals unknown after the minimum rst_n"
echo "reset_clear: PASS all $signals register signals known after the minimum rst_n with the clocks stopped"
