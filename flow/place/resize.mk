# Buffering and sizing after global placement

# The resizer's stock repair_design stays. On run two_lanes' global placement
# it left high-fan-out selects as chains of buffers, but fan-out trees built
# ahead of it (a limit of 40 or 64 loads, with or without resizing) gave a
# worse placed setup at SS (-372 to -606 ps against -351 ps), so the worst
# selects get register copies in the RTL instead.

# Timing-driven global placement buffers each high-fan-out net along one
# Steiner tree and keeps the result, so a select with a few hundred loads
# reaches this step as a chain of buffers. A hook that rebuilt such nets as
# trees (run trees) was never used by a routed run and is no longer part of
# the flow, so the placement stays that of release 1.0.
