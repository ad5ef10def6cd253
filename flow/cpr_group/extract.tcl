# Extraction rewrites the routed wires in memory and drops the router's
# patches, so it runs in a session of its own and the ECO reads its SPEF.
source flow/cpr_group/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
read_db $build_dir/$stage.odb
extract_to $build_dir/$stage.spef
