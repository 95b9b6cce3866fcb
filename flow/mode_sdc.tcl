source $::env(FLOW_VARIABLES)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# The mode's constraints as the sign-off reads them behind the built tree, written out with every port
# delay resolved to its reference register, so that the chip reads them without the sign-off's helper.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_OUTPUT_SDC)
