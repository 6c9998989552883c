#!/bin/bash
# usage: tests/sim/crossing_hold.sh [RTL_DIR [CORE_PERIOD_NS ...]]   (default rtl, at 1.0 and 0.908 ns)
set -uo pipefail

rtl=${1:-rtl}
rtl=${rtl%/}
shift $(($# > 0 ? 1 : 0))
periods=("$@")
if [ ${#periods[@]} -eq 0 ]; then
  periods=(1.0 0.908)
fi
bench=$(dirname "$0")/crossing_hold_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
work=build/tests/crossing_hold/$(echo "$rtl" | tr -c 'A-Za-z0-9_\n' '_')

# SOURCES
# The kit's clock gate is a UDP latch whose primitive lives in the INVBUF file.
sources=("$bench" "$rtl"/*.v sim/*.v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
missing=0
for file in "${sources[@]}" "$rtl/status_crossing.v" "$rtl/ahb_registers.v" "$rtl/core_control.v"; do
  if [ ! -f "$file" ]; then
    echo "crossing-hold: $file is missing"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "CROSSING FAIL: sources missing"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
if ! iverilog -g2012 -o "$work/crossing_hold.vvp" -s crossing_hold_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
  echo "CROSSING FAIL: the bench did not compile on $rtl (see $work/compile.log)"
  exit 1
fi

# SIMULATION
# One run per core period, side by side.
start=$SECONDS
for period in "${periods[@]}"; do
  vvp -n "$work/crossing_hold.vvp" +core_period_ns="$period" > "$work/clk_$period.log" 2>&1 &
done
wait

status=0
for period in "${periods[@]}"; do
  log=$work/clk_$period.log
  grep "^CROSSING" "$log" | head -n 24
  if [ "$(grep "^CROSSING" "$log" | tail -n 1)" != "CROSSING PASS" ]; then
    echo "crossing-hold FAIL on $rtl at clk $period ns (log $log)"
    status=1
  fi
done
echo "simulated in $((SECONDS - start)) s"
if [ "$status" -eq 0 ]; then
  echo "crossing-hold PASS on $rtl"
fi
exit $status
