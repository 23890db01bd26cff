#!/usr/bin/env bash
# Clock skew at the slow, typical and fast corners, and the scan_en tree

set -u -o pipefail

layout=${LAYOUT_DIR:-build/tynset}
def_file=${SKEW_DEF:-$layout/final.def}
work=${SKEW_WORK:-build/checks/clock_skew}
time_limit=${SKEW_TIME_LIMIT:-900}
threads=${THREADS:-4}
openroad=${OPENROAD:-openroad}
corners="slow typ fast"
scan_en_corners="slow fast"
fault=0
gate_fault=0

usage() {
    echo "usage: $0 [--def FILE] [--dir DIR] [--time-limit SECONDS] [--gate-fault] [--fault]"
    echo "  --fault       slows one leaf buffer of side A's core subtree by 0.3 ns, which must fail"
    echo "  --gate-fault  with --fault, slows side A's largest register-level gate in the core"
    echo "                subtree by 0.25 ns instead"
    echo "The scan_en tree is reported at the slow and fast corners in scan capture."
}

while [ $# -gt 0 ]; do
    case $1 in
        --def) def_file=$2; shift 2 ;;
        --dir) work=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        --gate-fault) gate_fault=1; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done
[ $fault -eq 1 ] && [ $gate_fault -eq 1 ] && fault=gate

give_up() {
    echo "clock_skew: FAIL $1"
    exit 1
}

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
script=$(dirname "$0")/clock_skew.tcl
for file in "$def_file" "$script"; do
    [ -f "$file" ] || give_up "$file is missing"
done
command -v "$openroad" > /dev/null || give_up "$openroad is not installed"
mkdir -p "$work" || give_up "cannot make $work"
echo "clock_skew: layout $def_file"

# Measure each corner
misses=()
for corner in $corners; do
    log=$work/$corner.log
    echo "clock_skew: extracting and timing the $corner corner"
    rm -f "$work/register_gates_$corner.rpt" "$work/sinks_$corner.rpt" "$work/tynset_chip_$corner.spef" \
        "$work/scan_en_$corner.rpt"
    SKEW_CORNER=$corner SKEW_DEF=$def_file SKEW_DIR=$work SKEW_FAULT=$fault THREADS=$threads \
        timeout "$time_limit" "$openroad" -exit -no_splash -threads "$threads" "$script" > "$log" 2>&1
    status=$?
    grep "^clock_skew:" "$log" | grep -v -E "^clock_skew: ($corner MISS|FAIL) "
    [ $status -eq 124 ] && give_up "the $corner run took more than $time_limit s, see $log"
    reason=$(grep -m1 "^clock_skew: FAIL " "$log" | sed "s/^clock_skew: FAIL //")
    [ -n "$reason" ] && give_up "$corner corner: $reason"
    summary=$(grep -E "^clock_skew: $corner corner, [0-9]+ of [0-9]+ limits missed$" "$log")
    [ -n "$summary" ] || give_up "the $corner run stopped with status $status before its verdict, see $log"
    missed=$(echo "$summary" | awk '{ print $4 }')
    if [ "$missed" -eq 0 ] && [ $status -ne 0 ]; then
        give_up "the $corner run missed nothing but stopped with status $status, see $log"
    fi
    if [ "$missed" -gt 0 ] && [ $status -eq 0 ]; then
        give_up "the $corner run missed $missed limits but stopped with status 0, see $log"
    fi
    [ -f "$work/register_gates_$corner.rpt" ] || give_up "the $corner run wrote no register-level gate report, see $log"
    [ -f "$work/sinks_$corner.rpt" ] || give_up "the $corner run wrote no sink list, see $log"
    listed=$(grep -c "^clock_skew: $corner MISS " "$log")
    [ "$listed" -eq "$missed" ] || give_up "the $corner run counts $missed misses but lists $listed, see $log"
    while IFS= read -r line; do
        misses+=("${line#clock_skew: }")
    done < <(grep "^clock_skew: $corner MISS " "$log" | sed "s/ MISS / /")

    # Report the scan_en tree
    # It reads the parasitics that the corner's run wrote.
    case " $scan_en_corners " in
        *" $corner "*) ;;
        *) continue ;;
    esac
    log=$work/scan_en_$corner.log
    echo "clock_skew: timing the scan_en tree in capture at the $corner corner"
    SKEW_SECTION=scan_en SKEW_CORNER=$corner SKEW_DEF=$def_file SKEW_DIR=$work THREADS=$threads \
        timeout "$time_limit" "$openroad" -exit -no_splash -threads "$threads" "$script" > "$log" 2>&1
    status=$?
    grep "^clock_skew:" "$log" | grep -v "^clock_skew: FAIL "
    [ $status -eq 124 ] && give_up "the $corner scan_en run took more than $time_limit s, see $log"
    reason=$(grep -m1 "^clock_skew: FAIL " "$log" | sed "s/^clock_skew: FAIL //")
    [ -n "$reason" ] && give_up "$corner scan_en: $reason"
    grep -q "^clock_skew: $corner scan_en report in " "$log" && [ $status -eq 0 ] ||
        give_up "the $corner scan_en run stopped with status $status before its report, see $log"
    [ -s "$work/scan_en_$corner.rpt" ] || give_up "the $corner scan_en run wrote no report, see $log"
done

# Give the verdict
if [ ${#misses[@]} -eq 0 ]; then
    echo "clock_skew: PASS at the slow, typical and fast corners"
    exit 0
fi
for miss in "${misses[@]}"; do
    echo "clock_skew: missed at $miss"
done
summary=$(printf '%s; ' "${misses[@]:0:3}")
summary=${summary%; }
[ ${#misses[@]} -gt 3 ] && summary="$summary; and $((${#misses[@]} - 3)) more"
echo "clock_skew: FAIL ${#misses[@]} limits missed: $summary"
exit 1
