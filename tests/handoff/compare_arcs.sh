#!/bin/bash
# Shows scripts/handoff/compare_arcs.py reporting a changed arc and failing on models that it cannot compare.
here=tests/handoff/arcs
work=build/handoff/tests/compare_arcs
status=0
rm -rf "$work"
mkdir -p "$work"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries="$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
for file in $libraries; do
    [ -f "$file" ] || { echo "FAIL compare_arcs: no $file"; exit 1; }
done

model() {
    ARCS_LIBRARIES="$libraries" ARCS_HERE=$here ARCS_WORK=$work ARCS_INVERTER=$1 ARCS_MODEL=$work/$2 \
        sta -no_init -exit $here/model.tcl >"$work/$2.log" 2>&1 && [ -s "$work/$2" ] \
        || { echo "FAIL compare_arcs: no model $2, see $work/$2.log"; exit 1; }
}
model INVx1_ASAP7_75t_R reference.lib
model INVx2_ASAP7_75t_R resized.lib

# expect CASE CANDIDATE CODE [PATTERN]: the exit code, and a line of the report that the case must print
expect() {
    python3 scripts/handoff/compare_arcs.py "$work/reference.lib" "$work/$2" >"$work/$1.log" 2>&1
    code=$?
    if [ $code -ne "$3" ]; then
        echo "FAIL $1: exit $code, expected $3, see $work/$1.log"
        status=1
    elif [ -n "$4" ] && ! grep -Eq "$4" "$work/$1.log"; then
        echo "FAIL $1: no line matching '$4' in $work/$1.log"
        status=1
    else
        echo "ok   $1: exit $code"
    fi
}

expect same reference.lib 0 '^a +setup +1 .* \+0\.0000$'
# A larger inverter ahead of the first flop changes a_in's setup and hold and nothing else.
expect resized resized.lib 0 '^a +setup +1 .* [-+][0-9]+\.[0-9]*[1-9][0-9]*$'
expect resized_other resized.lib 0 '^b +setup +1 .* \+0\.0000$'

# A pin missing from the candidate
awk '/pin\("r_out"\)/ {skip = 1; depth = 0} skip { n = gsub(/{/, "{"); m = gsub(/}/, "}"); depth += n - m;
     if (depth <= 0 && (n || m)) { skip = 0 }; next } {print}' "$work/reference.lib" >"$work/missing.lib"
expect missing missing.lib 1 'only in'

# A file cut short
head -c 2000 "$work/reference.lib" >"$work/short.lib"
expect short short.lib 1 'compare_arcs:'

# A model with no arcs against the clock
grep -v 'timing_type : \(setup\|hold\)_rising\|timing_type : rising_edge' "$work/reference.lib" \
    | sed 's/timing() {/timing() { timing_type : combinational;/' >"$work/no_arcs.lib"
expect no_arcs no_arcs.lib 1 'compare_arcs:'

# A value that is not a number
sed 's/values("\([0-9]\)/values("x\1/' "$work/reference.lib" >"$work/garbled.lib"
expect garbled garbled.lib 1 'not a number'
exit $status
