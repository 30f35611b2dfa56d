# Buffering and sizing after global placement

# The resizer's stock repair_design stays. On run two_lanes' global placement
# it left high-fan-out selects as chains of buffers, but fan-out trees built
# ahead of it (a limit of 40 or 64 loads, with or without resizing) gave a
# worse placed setup at SS (-372 to -606 ps against -351 ps), so the worst
# selects get register copies in the RTL instead.
