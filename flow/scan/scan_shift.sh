#!/bin/sh
# Shifts a pattern through every scan chain of a database's netlist (Icarus) and fails on a broken chain
set -eu

database=$1
chains=$2
out=${3:-build/scan}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/models"

# Netlist
if [ "${database##*.}" = "v" ]; then
  cp "$database" "$out/netlist.v"
else
  echo "read_db $database" > "$out/write_netlist.tcl"
  echo "write_verilog $out/netlist.v" >> "$out/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
fi

# Cell models
# The kit ships RVT models only, so the LVT and SLVT cells get renamed copies,
# and empty.v stands for the tap cells.
# Flop outputs get 50 ps, because with zero delays a flop behind a longer
# clock buffer chain would take its neighbour's new value. The ICG and RAM
# models come from scripts/sim_models.sh, whose tie cells the kit's models
# already hold.
sh scripts/sim_models.sh "$out/models"
rm -f "$out"/models/TIEHIx1_ASAP7_75t_L.v "$out"/models/TIELOx1_ASAP7_75t_L.v
for flavour in L R SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    name=$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #0.05 (\1, int_fwire_\2);/' "$file" |
      awk -v skip="ICGx1_ASAP7_75t_L" '
        $1 == "module" && index($2, skip) == 1 { dropping = 1 }
        !dropping { print }
        dropping && $1 == "endmodule" { dropping = 0 }' > "$out/models/$name"
  done
done

# Chains
# Every scan flop must be in the table, and the table must list eight chains.
flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_(L|R|SL) ' "$out/netlist.v" || true)
listed=$(awk 'NR > 1' "$chains" | wc -l)
if [ "$flops" -ne "$listed" ] || [ "$flops" -eq 0 ]; then
  echo "SCAN FAIL the netlist has $flops scan flops and the chain table lists $listed"
  exit 1
fi
lengths=$(awk 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains")

# Shift
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  flow/scan/scan_shift_tb.sv "$out/netlist.v" "$out"/models/*.v > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "SCAN FAIL the netlist did not compile"
  exit 1
}
vvp -n "$out/scan_shift.vvp" $lengths > "$out/shift.log" 2>&1 || true
grep '^SCAN ' "$out/shift.log"
grep -q '^SCAN PASS' "$out/shift.log" && ! grep -q '^SCAN FAIL' "$out/shift.log"
