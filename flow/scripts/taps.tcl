# ---------------------------------------------------------------
# taps.tcl  well taps and row end caps
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)

# A tap every 25 um keeps each cell within 12.5 um of one, well inside
# the kit's 30 um. Rows were already cut around the macros.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(FLOW_MACRO_HALO) \
    -halo_width_y $::env(FLOW_MACRO_HALO)

write_db $::env(FLOW_OUTPUT)
