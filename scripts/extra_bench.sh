#!/bin/sh
# Builds the extra bench (tests/extra) with Verilator on the RTL and runs one
# of its cases; fails unless the run ends with BENCH PASS and prints no BENCH
# FAIL. Usage: sh scripts/extra_bench.sh [OUT] [CASE]
set -eu
out=${1:-build/extra_bench}
name=${2:-far}
mkdir -p "$out"
sh scripts/sim_models.sh "$out/models"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --top-module agraffe_g2d_extra_tb -o bench \
  "$out"/models/*.v rtl/g2d_pkg.sv $(ls rtl/*.sv | grep -v g2d_pkg.sv) \
  tb/tb_stream_driver.sv tb/tb_stream_checker.sv tests/extra/agraffe_g2d_extra_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/bench" +case="$name" +period_ns=0.889 > "$out/$name.log" 2>&1 || true
grep -v '^- ' "$out/$name.log"
! grep -q 'BENCH FAIL' "$out/$name.log"
test "$(grep -v '^- ' "$out/$name.log" | tail -1)" = "BENCH PASS"
