source flow/lib/database.tcl

# ROUTED PARASITICS
# Extraction drops the router's patches from the session's database, so it runs in a session of
# its own that writes only the SPEF.
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source flow/lib/spef.tcl
write_spef_undated $build_dir/$stage.spef
