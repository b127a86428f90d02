foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_liberty [lindex $::env(RC_LIBS) 0]
read_def $::env(RC_DEF)
source $::env(RC_LAYERS)

# One set of rules serves every corner, as in sign-off's extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
