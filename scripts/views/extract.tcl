foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Read from the DEF and the kit's LEFs, as sign-off reads the layout, the
# cut resistances are those of the technology LEF whatever the flow set.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
