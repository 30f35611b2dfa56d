# Buffering and sizing after global placement

# Timing-driven global placement buffers each high-fan-out net along one
# Steiner tree and keeps the result, so a select with a few hundred loads
# reaches this step as a chain of buffers. The hook rebuilds such nets as
# trees under a fan-out limit before detailed placement.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/hooks/resize.tcl
