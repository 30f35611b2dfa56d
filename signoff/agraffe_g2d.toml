# Agraffe-G2D sign-off, flat block agraffe_g2d
include = ["signoff/agraffe_g2d.limits.toml", "signoff/agraffe_g2d.common.toml"]
design = "design.json"

# The flow variant whose results are judged (make VARIANT=...)
[vars]
variant = "base"

# The layout is the post-route ECO's, which make eco writes as variant
# ${variant}_eco. The braces keep the suffix out of the variable's name.
[files]
synth = "build/flow/results/asap7/agraffe_g2d/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/agraffe_g2d/${variant}_eco/6_final.odb"
gds = "build/flow/results/asap7/agraffe_g2d/${variant}_eco/6_final.gds"
