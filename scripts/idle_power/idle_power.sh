#!/bin/bash
# usage: scripts/idle_power/idle_power.sh DATABASE.odb [WORK_FOLDER]
# Runs from the project's root. IDLE_POWER_IDLE_ACTIVITY and IDLE_POWER_LOAD_ACTIVITY, when set, replace the
# simulated activity of a window with a given VCD file.
set -u
database=${1:?usage: scripts/idle_power/idle_power.sh DATABASE.odb [WORK_FOLDER]}
work=${2:-build/own/idle_power}
here=scripts/idle_power
bench=${IDLE_POWER_BENCH:-tb}
# The core clock's period and the functional SDC: the speed grade's are 0.908 ns and speed/func.sdc.
period_ns=${IDLE_POWER_PERIOD_NS:-1.0}
export IDLE_POWER_SDC=${IDLE_POWER_SDC:-constraints/func.sdc}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit_pct=15
threads=4

fail() {
    echo "idle_power: $*"
    echo "idle_power: FAIL"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/*.power

# NETLIST FROM THE DATABASE
# The flow may rewrite its results during the run, so the netlist and the power come from one copy.
cp "$database" "$work/design.odb" || fail "cannot copy $database"
spef=${database%.odb}.spef
rm -f "$work/design.spef"
if [ -f "$spef" ]; then
    cp "$spef" "$work/design.spef" || fail "cannot copy $spef"
fi
echo "idle_power: database $database$([ -f "$spef" ] && echo " with $spef")"
IDLE_POWER_DATABASE=$work/design.odb IDLE_POWER_WORK=$work openroad -no_init -threads $threads -exit $here/netlist.tcl \
    >"$work/netlist.log" 2>&1 || fail "writing the netlist failed, see $work/netlist.log"
grep "^idle_power:" "$work/netlist.log"

# CELL MODELS
# The kit ships Verilog for RVT alone. The other flavours have the same functions, so their models are the RVT
# files with the cell names changed.
mkdir -p "$work/cells"
rm -f "$work"/cells/*.v
models=("$work/sequential_cells.v")
for flavour in $(sed -n 's/^[A-Za-z0-9]*_ASAP7_75t_\([A-Z]*\) .*/\1/p' "$work/masters.txt" | sort -u); do
    for group in AO INVBUF OA SIMPLE; do
        source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
        [ -n "$source_file" ] || fail "no $group model in $kit"
        model="$work/cells/${group}_${flavour}.v"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_file" >"$model"
        models+=("$model")
    done
done
echo "idle_power: cell models from $kit (AO, INVBUF, OA, SIMPLE, renamed for each flavour) and $work/sequential_cells.v"

# GATE-LEVEL BENCH
sources=($here/trace.vlt $bench/vertex_codec.sv $bench/vertex_compactor_tb.sv $here/activity_window.sv "$work/netlist.v"
         sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v "${models[@]}")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "no source $file"
done
binary="$work/obj/gate_bench"
flags=(--binary --timing --timescale 1ns/1ps --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style
       -Wno-SPECIFYIGN --top-module activity_window)
{ echo "${flags[*]}"; cat "${sources[@]}"; } | sha256sum >"$work/sources.sha256.new"
if [ -x "$binary" ] && cmp -s "$work/sources.sha256.new" "$work/sources.sha256"; then
    echo "idle_power: gate-level bench up to date"
else
    rm -rf "$work/obj" "$work/sources.sha256"
    verilator "${flags[@]}" -j $threads -Mdir "$work/obj" -o gate_bench "${sources[@]}" >"$work/verilator.log" 2>&1 \
        || fail "Verilator failed, see $work/verilator.log"
    mv "$work/sources.sha256.new" "$work/sources.sha256"
fi
echo "idle_power: bench $bench/vertex_compactor_tb.sv on $work/netlist.v with sim/fakeregfile_64x64.v and" \
    "sim/fakeregfile_128x64.v, scan_en and scan_mode held at 0 by the bench"

# WORKLOAD RUN
"$binary" +test=workload +period_ns=$period_ns >"$work/workload.log" 2>&1
grep -q "^BENCH PASS" "$work/workload.log" && ! grep -q "^BENCH FAIL" "$work/workload.log" \
    || fail "the workload run does not pass on the netlist, see $work/workload.log"
figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log" | tail -1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
for value in "$idle_start" "$idle_end" "$load_start" "$load_end"; do
    [ -n "$value" ] || fail "the workload run prints no window figures, see $work/workload.log"
done
echo "idle_power: workload run passed, idle window $idle_start to $idle_end ns, load window $load_start to $load_end ns"

# ACTIVITY AND POWER OF EACH WINDOW
power() {
    local window=$1 from=$2 to=$3 given=$4
    awk -v from="$from" -v to="$to" 'BEGIN { exit !(to > from) }' || fail "the $window window is empty ($from to $to ns)"
    local activity="$work/$window.vcd"
    if [ -n "$given" ]; then
        activity=$given
    else
        rm -f "$activity"
        "$binary" +test=workload +period_ns=$period_ns +window_from_ns=$from +window_to_ns=$to +window_file=$activity \
            >"$work/$window.log" 2>&1
        grep -q "^WINDOW" "$work/$window.log" || fail "the $window window run ended early, see $work/$window.log"
    fi
    [ -s "$activity" ] || fail "no activity file $activity"

    # The dump must span the window, or the activity is spread over the wrong time.
    local unit first last
    unit=$(sed -n 's/^\$timescale *1\([pn]s\) *\$end/\1/p;/enddefinitions/q' "$activity")
    first=$(sed -n '/enddefinitions/,$ {s/^#\([0-9]*\)$/\1/p}' "$activity" | head -1)
    last=$(tail -c 1000000 "$activity" | sed -n 's/^#\([0-9]*\)$/\1/p' | tail -1)
    awk -v unit="$unit" -v first="$first" -v last="$last" -v window=$(awk -v from=$from -v to=$to 'BEGIN { print to - from }') \
        'BEGIN { scale = unit == "ps" ? 0.001 : unit == "ns" ? 1 : 0
                 exit !(scale > 0 && first != "" && last != "" && (last - first) * scale >= 0.98 * window) }' \
        || fail "the $window window is empty: $activity spans ${first:-no time} to ${last:-no time} ${unit:-(no unit)}," \
            "the window $from to $to ns"
    IDLE_POWER_DATABASE=$work/design.odb IDLE_POWER_ACTIVITY=$activity IDLE_POWER_WINDOW=$window \
        IDLE_POWER_FROM_NS=$from IDLE_POWER_TO_NS=$to IDLE_POWER_RESULT="$work/$window.power" \
        openroad -no_init -threads $threads -exit $here/power.tcl >"$work/$window.power.log" 2>&1 \
        || { grep "^idle_power:" "$work/$window.power.log"; fail "power of the $window window failed, see $work/$window.power.log"; }
    grep "^idle_power:" "$work/$window.power.log"
}
power idle "$idle_start" "$idle_end" "${IDLE_POWER_IDLE_ACTIVITY:-}"
power load "$load_start" "$load_end" "${IDLE_POWER_LOAD_ACTIVITY:-}"

# RATIO
idle_mw=$(sed -n 's/^standard_cell_mw //p' "$work/idle.power")
load_mw=$(sed -n 's/^standard_cell_mw //p' "$work/load.power")
awk -v idle="$idle_mw" -v load="$load_mw" -v limit=$limit_pct 'BEGIN {
    if (idle == "" || load <= 0) {
        print "idle_power: no power figure for a window"
        print "idle_power: FAIL"
        exit 1
    }
    ratio = 100.0 * idle / load
    printf "idle_power: standard cells %.3f mW idle, %.3f mW under load, ratio %.1f%% (at most %d%%)\n", idle, load, ratio, limit
    printf "idle_power: %s\n", ratio <= limit ? "PASS" : "FAIL"
    exit ratio > limit
}'
