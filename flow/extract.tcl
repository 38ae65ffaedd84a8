set corners {slow}
source flow/load.tcl
read_db $::env(INPUT)
set output_dir $::env(VIEWS)
file mkdir $output_dir

# parasitics by corner
# The kit's extraction rules are nominal. The slow and fast corners scale capacitance by the spread of its other
# rule sets, 12% either way, and keep resistance nominal, as the sign-off's extraction does. On route_4 both gave
# equal resistance and capacitance on every net compared. Each adjust_rc scales the extracted values, not the
# previous adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $output_dir/$::env(TOP)_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $output_dir/$::env(TOP)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $output_dir/$::env(TOP)_fast.spef
