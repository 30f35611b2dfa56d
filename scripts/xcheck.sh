#!/bin/sh
# Four-state reset simulation in Icarus: fails when a control output is unknown after reset.
set -eu
out=${1:-build/xcheck}
rtl=${2:-rtl}
mkdir -p "$out"
sh scripts/sim_models.sh "$out/models"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "$rtl/g2d_pkg.sv" $(ls "$rtl"/*.sv | grep -v g2d_pkg.sv) \
  "$out"/models/*.v tests/xcheck/xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"
