# Agraffe-G2D revision trial: ID revision 3 by a metal-only change of the routed block
include = ["signoff/agraffe_g2d.limits.toml", "signoff/agraffe_g2d.common.toml"]
name = "agraffe_g2d_rev03"

# The RTL and bench are the release's with the patches of eco/rev03 applied,
# which make patch-sources writes under build/eco/rev03.
design = "eco/rev03/design.json"

[vars]
variant = "rev03"
start = "build/flow/results/asap7/agraffe_g2d/base_eco/6_final.odb"

[files]
synth = "build/flow/results/asap7/agraffe_g2d/${variant}_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/agraffe_g2d/$variant/6_final.odb"
gds = "build/flow/results/asap7/agraffe_g2d/$variant/6_final.gds"

# Start of the trial: the release's final database after its timing ECO
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only change: revision bit 0 moves from the TIELO of its tie pair to the TIEHI beside it, so every cell and all fill stay where they are and only the bit's net is routed again"

# Goals of the trial
[[goal]]
figure = "cells_added"
max = 0

# The bit's net and the open net of the TIEHI, which goes, and two for
# neighbours that a checker round may free
[[goal]]
figure = "nets_rerouted"
max = 4
