# Buffering and sizing after global placement

# The resizer's stock repair_design stays. On run two_lanes' global placement
# it left high-fan-out selects as chains of buffers, but fan-out trees built
# ahead of it (a limit of 40 or 64 loads, with or without resizing) gave a
# worse placed setup at SS (-372 to -606 ps against -351 ps), so the worst
# selects get register copies in the RTL instead.

# Timing-driven global placement buffers each high-fan-out net along one
# Steiner tree and keeps the result, so a select with a few hundred loads
# reaches this step as a chain of buffers. flow/hooks/resize.tcl rebuilds
# such nets as trees under a fan-out limit before detailed placement; the
# Makefile sets it as PRE_RESIZE_TCL with TREES=1 (run trees).
