# Parasitics of the final layout for the hand-off

source flow/settings.tcl
source flow/common.tcl

set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl

# The platform's extraction rules hold a single process model (DensityRate
# lists model 0 alone), so the kit gives no separate minimum and maximum RC,
# and sign-off times every corner on that one extraction too. We extract the
# model once and write it as the maximum, which make copies as the minimum.
# The typical timing models read it as well.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design_top}_max.spef
