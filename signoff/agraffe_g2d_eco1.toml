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

# Start of the ECO: release 1.1's final database after its timing ECO. Only
# the register file's new and changed cones may differ.
[frozen]
start = "build/flow/results/asap7/agraffe_g2d/base_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed release 1.1: the new cells go into free sites and every start cell stays where it is; the except entries are the two LAST_REJECT flops, new sinks of cfg_clk, and the read-mux gates that the new cones of reg_rdata bits 0, 1, 5 and 6 replace"
except = [
  # New cfg_clk sinks: the LAST_REJECT flops, on the clock leaf of
  # u_regs.irq_pending[1] (the field runs ungated, so the tree gains no cell)
  "u_regs.last_reject[0]$_SDFFE_PP0P_",
  "u_regs.last_reject[1]$_SDFFE_PP0P_",
  # Removed: release 1.1's read-mux gates of reg_rdata[0] (ID bit 0)
  "_92928_", "_92929_", "_92930_", "_92931_", "_92932_", "_92933_", "_92934_", "_92935_", "_92936_",
  # Removed: those of reg_rdata[1] (ID bit 1)
  "_92920_", "_92921_", "_92922_", "_92923_", "_92924_", "_92925_", "_92926_", "_92927_",
  # Removed: the ID decode term that reg_rdata[0] and [1] shared
  "_92917_", "_92919_",
  # Removed: those of reg_rdata[5] (STATUS bit 5, LAST_REJECT[0])
  "_92885_", "_92887_", "_92888_", "_92889_",
  # Removed: those of reg_rdata[6] (STATUS bit 6, LAST_REJECT[1])
  "_92881_", "_92883_", "_92884_",
]

# Goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

# 1% of the block's nets
[[goal]]
figure = "nets_rerouted"
max = 640

# Release 1.1's worst setup at SS (+16.66 ps) and hold at FF (+7.93 ps), less 2 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.014657

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005934

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005934
