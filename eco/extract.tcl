# Extraction rewrites the routed wires in memory, so it runs in a session of
# its own after each round.
source eco/settings.tcl
read_db $build_dir/$::env(STAGE).odb
extract_to $build_dir/$::env(STAGE).spef
