#!/bin/bash
# usage: tests/sim/sram_model.sh (SRAM_MODEL names another copy of the 64 x 64 model to test)
work=build/tests/sram_model
status=0
mkdir -p "$work"
iverilog -g2012 -o "$work/bench" tests/sim/sram_model_tb.sv ${SRAM_MODEL:-sim/fakeregfile_64x64.v} || exit 1
for period in 1.0 0.908 0.85; do
    vvp -n "$work/bench" +period_ns=$period >"$work/run_$period.log" 2>&1
    if grep -q "^SRAM MODEL PASS" "$work/run_$period.log" && ! grep -q "FAIL" "$work/run_$period.log"; then
        echo "ok   period $period ns"
    else
        echo "FAIL period $period ns, see $work/run_$period.log"
        grep -m3 FAIL "$work/run_$period.log"
        status=1
    fi
done
exit $status
