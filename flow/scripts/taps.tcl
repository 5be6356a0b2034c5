source flow/scripts/load.tcl

# taps and end caps, the kit's 25 um tap distance
# The 4 um row cut above and below each SRAM is its placement keep-out, and 2 um at its sides.
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 2 \
  -halo_width_y 4

write_db $build/taps.odb
