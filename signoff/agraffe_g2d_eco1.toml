# Agraffe-G2D sign-off of ECO 1 (STATUS.LAST_REJECT, ID revision 2) on release 1.1
include = ["signoff/agraffe_g2d.limits.toml", "signoff/agraffe_g2d.common.toml"]
name = "agraffe_g2d_eco1"

# The RTL and bench are the released ones with the patches of eco/ applied,
# which make writes under build/eco1.
design = "eco/design.json"

[files]
synth = "build/flow/results/asap7/agraffe_g2d/eco1_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/agraffe_g2d/eco1/6_final.odb"
gds = "build/flow/results/asap7/agraffe_g2d/eco1/6_final.gds"
