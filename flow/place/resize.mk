# Buffering and sizing after global placement
