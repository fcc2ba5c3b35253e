source flow/open_design.tcl

# TAPS AND END CAPS
# The halo cuts the rows around every macro, which keeps cells out of it.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db $build/2_4_tapcell.odb
