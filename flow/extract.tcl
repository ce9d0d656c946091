source [file join [file dirname [info script]] common.tcl]

# Parasitics of a routed stage from its DEF, as sign-off extracts them: the
# kit's via resistances, the first model of the kit's rules, no couplings
# kept apart.
read_technology
read_def $::env(EXTRACT_DEF)
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $::env(EXTRACT_SPEF)
exit
