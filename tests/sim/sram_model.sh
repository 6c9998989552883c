#!/bin/bash
# usage: tests/sim/sram_model.sh (SRAM_MODEL names another copy of the 64 x 64 model to test)
work=build/tests/sram_model
model=${SRAM_MODEL:-sim/fakeregfile_64x64.v}
status=0
rm -rf "$work"
mkdir -p "$work"

# Icarus and Verilator, the bench's simulator
iverilog -g2012 -o "$work/icarus" tests/sim/sram_model_tb.sv "$model" || exit 1
verilator --binary --timing -Wno-fatal --top-module sram_model_tb -Mdir "$work/verilator" -o bench \
    tests/sim/sram_model_tb.sv "$model" >"$work/verilator.log" 2>&1 || { tail "$work/verilator.log"; exit 1; }

for simulator in icarus verilator; do
    for period in 1.0 0.908 0.85; do
        log=$work/${simulator}_$period.log
        if [ $simulator = icarus ]; then
            vvp -n "$work/icarus" +period_ns=$period >"$log" 2>&1
        else
            "$work/verilator/bench" +period_ns=$period >"$log" 2>&1
        fi
        if grep -q "^SRAM MODEL PASS" "$log" && ! grep -q "FAIL" "$log"; then
            echo "ok   $simulator, period $period ns"
        else
            echo "FAIL $simulator, period $period ns, see $log"
            grep -m3 FAIL "$log"
            status=1
        fi
    done
done
exit $status
