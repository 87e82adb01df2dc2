# ---------------------------------------------------------------
# extract.tcl  parasitics of a routed database, in a session of its own
# ---------------------------------------------------------------
# Run by vt_eco.tcl. extract_parasitics rewrites the wires of the
# database it reads (a database written after it had lost the line-end
# extensions at its vias: 36,444 V1 enclosure markers at sign-off), so
# the stage that writes a database extracts here and reads the SPEF.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl

read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)
rename_cells_apart [ord::get_db_block]
extract_to_spef $::env(FLOW_VT_SPEF)
