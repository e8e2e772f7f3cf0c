# Parasitics of the routed block for the timing views
source flow/settings.tcl
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)

read_db $database
file mkdir $views_dir

# The kit's rules hold one RC corner, so the SS and FF files carry the same
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules \
  -corner_cnt 1 -max_res 50 -coupling_threshold 0.1 -cc_model 12 -context_depth 5
write_spef $views_dir/${design_name}_ss.spef
file copy -force $views_dir/${design_name}_ss.spef $views_dir/${design_name}_ff.spef
