# After global routing: the routes for the congestion picture

# scripts/congestion_picture.py draws the usage of each gcell from these.
grt::write_segments $::env(RESULTS_DIR)/global_route.segments
