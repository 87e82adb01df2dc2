# ---------------------------------------------------------------
# corners.tcl  slow and fast corners for the back-end stages
# ---------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(FLOW_LIBS_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $library
}
