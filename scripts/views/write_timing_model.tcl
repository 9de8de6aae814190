foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
source $::env(VIEWS_SESSION_TCL)
read_spef $::env(VIEWS_SPEF)

# the mode's constraints on the built tree, without driving cells, so that
# no port arc holds the delay of a driver that the chip does not have
set ::clock_tree_built 1
cd $::env(VIEWS_ROOT)
source $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIBERTY)
