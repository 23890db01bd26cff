#!/usr/bin/env bash
# Idle power against the power virus

set -u -o pipefail

layout=${LAYOUT_DIR:-build/tynset}
def_file=${POWER_DEF:-}
spef_file=${POWER_SPEF:-}
netlist=${POWER_NETLIST:-}
work=${POWER_DIR:-build/checks/power}
time_limit=${POWER_TIME_LIMIT:-1200}
threads=${THREADS:-4}
openroad=${OPENROAD:-openroad}
limit_pct=15
fault=0

usage() {
    echo "usage: $0 [--def FILE] [--spef FILE] [--netlist FILE] [--dir DIR] [--time-limit SECONDS] [--fault]"
    echo "  without --def, the final layout is used where it exists, else the placed one"
    echo "  --fault  holds the side clock gates open in the simulation, which must fail"
}

while [ $# -gt 0 ]; do
    case $1 in
        --def) def_file=$2; shift 2 ;;
        --spef) spef_file=$2; shift 2 ;;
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
scripts=$(dirname "$0")
models=$scripts/../tests/scan
checks=3

passed=0
failed=0

give_up() {
    echo "power: FAIL $1"
    echo "$passed passed, $((checks - passed)) failed"
    exit 1
}

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "power: PASS $2"
        passed=$((passed + 1))
    else
        echo "power: FAIL $2"
        failed=$((failed + 1))
    fi
}

# Choose the database
# The final layout brings its netlist and extracted parasitics. Before it
# exists the placed layout stands in, with wires estimated from placement
# and no clock tree, so its figures are estimates.
if [ -z "$def_file" ]; then
    if [ -f "$layout/final.def" ]; then
        def_file=$layout/final.def
        netlist=${netlist:-$layout/views/tynset_chip.v}
        spef_file=${spef_file:-$layout/views/tynset_chip_typ.spef}
    else
        def_file=$layout/placed.def
        netlist=${netlist:-$layout/7_place.v}
    fi
fi
[ -n "$netlist" ] || give_up "no netlist given for $def_file"
echo "power: layout $def_file"
echo "power: netlist $netlist"
if [ -n "$spef_file" ]; then
    echo "power: parasitics $spef_file"
else
    echo "power: ESTIMATE, no parasitics given, so wires are estimated from the placement"
fi
for file in "$def_file" "$netlist" ${spef_file:+"$spef_file"} design.json "$stdcell_lib" "$pad_lib" \
            "$scripts/idle_power.tcl" "$models/sim_netlist.py" "$models/sg13g2_slgcp_1.v"; do
    [ -f "$file" ] || give_up "$file is missing"
done
mkdir -p "$work/inputs"

# Take a copy of the database
# A layout rebuilt while the check runs would otherwise mix two versions.
cp "$def_file" "$work/inputs/layout.def" || give_up "copy of $def_file"
cp "$netlist" "$work/inputs/netlist.v" || give_up "copy of $netlist"
if [ -n "$spef_file" ]; then
    cp "$spef_file" "$work/inputs/parasitics.spef" || give_up "copy of $spef_file"
    spef_copy=$work/inputs/parasitics.spef
else
    spef_copy=""
fi

# Read the design description
design_value() {
    python3 -c "import json; d = json.load(open('design.json')); v = $1; print(' '.join(v) if isinstance(v, list) else v)"
}
rtl_files=$(design_value 'd["files"]') || give_up "design.json gives no files"
bench_files=$(design_value 'd["bench"]["files"]') || give_up "design.json gives no bench"
bench_top=$(design_value 'd["bench"]["top"]') || give_up "design.json gives no bench top"
period=$(design_value 'd["clocks"][0]["period_ns"]') || give_up "design.json gives no clock"
for file in $rtl_files $bench_files; do
    [ -f "$file" ] || give_up "$file is missing"
done
sram_files="$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
sram_files="$sram_files $sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
declare -A window_start window_end pids power
verilator_options=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps -DFUNCTIONAL
                   --x-initial unique --x-assign unique -j "$threads" --top-module "$bench_top")
run_options=(+period_ns="$period" +verilator+rand+reset+2 +verilator+seed+1)

# Make the cell models from Liberty
if [ ! -s "$work/cells/stdcells.v" ] || [ "$work/cells/stdcells.v" -ot "$stdcell_lib" ]; then
    echo "power: cell models from $(basename "$stdcell_lib") and $(basename "$pad_lib")"
    mkdir -p "$work/cells"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $stdcell_lib; write_verilog -noattr $work/cells/stdcells.v" \
        > "$work/cells.log" 2>&1 || give_up "cell models from $stdcell_lib, see $work/cells.log"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $pad_lib; write_verilog -noattr $work/cells/pads.v" \
        >> "$work/cells.log" 2>&1 || give_up "cell models from $pad_lib, see $work/cells.log"
fi
cell_files="$work/cells/stdcells.v $work/cells/pads.v $models/sg13g2_slgcp_1.v"

# Find the windows on the RTL
# The idle run marks its idle stretch and the workload run the stretch in
# which both sides run the power virus, each with a pair of figures.
figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/rtl_$1.log"
}
echo "power: building the bench on the RTL"
rm -rf "$work/rtl"
timeout "$time_limit" verilator "${verilator_options[@]}" -o bench --Mdir "$work/rtl" \
    $sram_files $cell_files $rtl_files $bench_files > "$work/rtl_build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the RTL build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the bench does not build on the RTL, see $work/rtl_build.log"
for run in idle workload; do
    timeout "$time_limit" "$work/rtl/bench" +test=$run "${run_options[@]}" > "$work/rtl_$run.log" 2>&1
    [ $? -eq 124 ] && give_up "run $run took more than $time_limit s on the RTL"
    grep -q "^BENCH PASS" "$work/rtl_$run.log" || give_up "run $run fails on the RTL, see $work/rtl_$run.log"
    window_start[$run]=$(figure $run "${run}_start_ns")
    window_end[$run]=$(figure $run "${run}_end_ns")
    [ -n "${window_start[$run]}" ] || give_up "run $run prints no FIGURE ${run}_start_ns"
    [ -n "${window_end[$run]}" ] || give_up "run $run prints no FIGURE ${run}_end_ns"
    echo "power: run $run, window from ${window_start[$run]} ns to ${window_end[$run]} ns"
done

# Copy the netlist
ties=()
if [ $fault -eq 1 ]; then
    echo "power: fault planted, the side clock gates are held open"
    ties=(--tie "u_core.u_gate_*.u_cell" SCE 1)
fi
python3 "$models/sim_netlist.py" "$work/inputs/netlist.v" "$work/netlist.v" "${ties[@]}" || give_up "netlist copy"

# Build the bench on the netlist
# The activity is written as SAIF from the start of a window until the run
# is stopped at its end. The bench's own signals stay out of the trace.
cat > "$work/power_dump.sv" <<EOF
// Generated by scripts/idle_power.sh
\`timescale 1ns/1ps
module power_dump;
  real from_ns;
  real to_ns;
  string file;
  initial begin
    if (!\$value\$plusargs("power_from_ns=%f", from_ns)) \$fatal(1, "no +power_from_ns");
    if (!\$value\$plusargs("power_to_ns=%f", to_ns)) \$fatal(1, "no +power_to_ns");
    if (!\$value\$plusargs("power_saif=%s", file)) \$fatal(1, "no +power_saif");
    #(from_ns);
    \$dumpfile(file);
    \$dumpvars(0, $bench_top.dut);
    \$display("power: activity from %0.1f ns", \$realtime);
    #(to_ns - from_ns);
    \$display("power: activity to %0.1f ns", \$realtime);
    \$finish;
  end
endmodule
bind $bench_top power_dump u_power_dump();
EOF
printf '`verilator_config\ntracing_off -scope "%s" -levels 1\n' "$bench_top" > "$work/trace.vlt"
echo "power: building the bench on the netlist"
rm -rf "$work/gates"
timeout "$time_limit" verilator "${verilator_options[@]}" --trace-saif --trace-underscore -o bench --Mdir "$work/gates" \
    "$work/trace.vlt" $sram_files $cell_files "$work/netlist.v" $bench_files "$work/power_dump.sv" \
    > "$work/gates_build.log" 2>&1
status=$?
[ $status -eq 124 ] && give_up "the netlist build took more than $time_limit s"
[ $status -eq 0 ] || give_up "the bench does not build on the netlist, see $work/gates_build.log"

# Run both windows on the netlist
echo "power: running idle and workload on the netlist"
for run in idle workload; do
    timeout "$time_limit" "$work/gates/bench" +test=$run "${run_options[@]}" \
        +power_from_ns="${window_start[$run]}" +power_to_ns="${window_end[$run]}" +power_saif="$work/$run.saif" \
        > "$work/gates_$run.log" 2>&1 &
    pids[$run]=$!
done

# Check each run against the RTL
# Up to the window the bench must have seen the same events on the netlist
# as on the RTL, and no error before the run is stopped.
activity_ok=()
for run in idle workload; do
    wait "${pids[$run]}"
    status=$?
    log=$work/gates_$run.log
    from=${window_start[$run]}
    to=${window_end[$run]}
    problem=""
    if [ $status -eq 124 ]; then
        problem="the netlist run took more than $time_limit s"
    elif [ $status -ne 0 ]; then
        problem="the netlist run stopped with status $status, see $log"
    elif grep -q -E "Error|BENCH FAIL|Assertion failed" "$log"; then
        problem="the netlist run reports an error: $(grep -m1 -E "Error|BENCH FAIL|Assertion failed" "$log")"
    elif ! grep -q "^power: activity to" "$log"; then
        problem="the netlist run ended before its window did"
    elif ! diff <(sed -n '/^power: activity from/q;/^bench:/p' "$log") \
                <(awk -v from="$from" '/^bench: [0-9.]+ ns/ && $2 + 0 > from + 0 { exit } /^bench:/' "$work/rtl_$run.log") \
                > "$work/diff_$run.txt"; then
        problem="the netlist run differs from the RTL run before the window, see $work/diff_$run.txt"
    fi
    [ -z "$problem" ]
    verdict $? "run $run on the netlist gives the activity from $from ns to $to ns${problem:+: $problem}"
    [ -z "$problem" ] && activity_ok+=($run)
done
[ ${#activity_ok[@]} -eq 2 ] || give_up "no figure without the activity of both runs"

# Cut each activity file to its window
# The trace counts the time before the dump started as low, so that time is
# taken off the low time, and the duration becomes the window's. Renamed
# instances get their own names back.
for run in idle workload; do
    from=${window_start[$run]}
    to=${window_end[$run]}
    awk -v from_ps="$(echo "$from" | awk '{ printf "%d", $1 * 1000 }')" \
        -v length_ps="$(echo "$from $to" | awk '{ printf "%d", ($2 - $1) * 1000 }')" '
        /^\(DURATION / { print "(DURATION " length_ps ")"; next }
        /^ *\(INSTANCE .*__sim$/ { sub(/__sim$/, "") }
        match($0, /\(T0 [0-9]+\)/) {
            low = substr($0, RSTART + 4, RLENGTH - 5) - from_ps
            if (low < 0) { print "negative low time: " $0 > "/dev/stderr"; exit 1 }
            $0 = substr($0, 1, RSTART - 1) "(T0 " low ")" substr($0, RSTART + RLENGTH)
        }
        { print }' "$work/$run.saif" > "$work/${run}_window.saif" || give_up "the $run activity file could not be cut"
done

# Analyse power
for run in idle workload; do
    POWER_DEF=$work/inputs/layout.def POWER_SPEF=$spef_copy POWER_SAIF=$work/${run}_window.saif POWER_SCOPE="$bench_top/dut" \
        timeout "$time_limit" $openroad -exit -no_splash -threads "$threads" "$scripts/idle_power.tcl" \
        > "$work/power_$run.log" 2>&1 &
    pids[$run]=$!
done
for run in idle workload; do
    wait "${pids[$run]}"
    status=$?
    grep "^power:" "$work/power_$run.log" | grep -E "annotated|standard_cell|FAIL" | sed "s/^power:/power: $run,/"
    [ $status -eq 0 ] || give_up "power analysis of run $run failed, see $work/power_$run.log"
    power[$run]=$(awk '$1 == "power:" && $2 == "standard_cell_mw" { print $3 }' "$work/power_$run.log")
    [ -n "${power[$run]}" ] || give_up "power analysis of run $run gives no standard-cell figure"
done

# Compare
ratio=$(echo "${power[idle]} ${power[workload]}" | awk '{ if ($2 <= 0) print "none"; else printf "%.2f", 100 * $1 / $2 }')
[ "$ratio" != none ] || give_up "the workload shows no standard-cell power"
within=$(echo "$ratio $limit_pct" | awk '{ print ($1 <= $2) ? 0 : 1 }')
estimate=""
[ -z "$spef_copy" ] && estimate=", an estimate on the placed layout"
verdict "$within" "idle ${power[idle]} mW is $ratio% of the power virus's ${power[workload]} mW, against at most $limit_pct%$estimate"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
