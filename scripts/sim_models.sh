#!/bin/sh
# Writes run-time simulation models of the kit macros and cells that the RTL
# instantiates, for the project's own simulations. The fakeram models are the
# kit's, with the OR of old and new data on a write replaced by a plain write,
# and without their specify blocks, which Icarus cannot parse.
set -eu
out=${1:-build/sim_models}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"
for ram in fakeram_256x128 fakeram7_256x32; do
  sed -E -e 's/<= *\(wd_in\) *\| *\(mem\[addr_in\]\) *;/<= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v" > "$out/$ram.v"
  grep -q '<= wd_in;' "$out/$ram.v"
done
cat > "$out/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
cat > "$out/TIEHIx1_ASAP7_75t_L.v" <<'MODEL'
module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule
MODEL
cat > "$out/TIELOx1_ASAP7_75t_L.v" <<'MODEL'
module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule
MODEL
