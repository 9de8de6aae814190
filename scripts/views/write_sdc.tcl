foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
source $::env(VIEWS_SESSION_TCL)
read_spef $::env(VIEWS_SPEF)

# Every port budget is written against the register that is nearest the
# clock's mean arrival in this layout, so the file needs neither the helper
# that picks that register nor the project's folders.
set ::clock_tree_built 1
cd $::env(VIEWS_ROOT)
source $::env(VIEWS_SDC)

write_sdc -digits 6 $::env(VIEWS_OUT)
