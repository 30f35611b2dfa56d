# The router's checker over the whole die of a database, in a session of its own

read_db $::env(CHECK_DB)
set die [[ord::get_db_block] getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(CHECK_REPORT)
