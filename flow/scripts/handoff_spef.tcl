# Parasitics of a routed level at one corner
foreach lef $::env(KSE_LEFS) {
  read_lef $lef
}
read_def $::env(KSE_DEF)

# The kit has one set of extraction rules, so every corner takes its model 0.
define_process_corner -ext_model_index 0 $::env(KSE_CORNER)
extract_parasitics -ext_model_file $::env(KSE_RC_RULES)
write_spef $::env(KSE_SPEF)
