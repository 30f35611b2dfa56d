# A database's DEF, for eco/rerouted_nets.py
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
