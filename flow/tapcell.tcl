source flow/plan.tcl

# Rows are cut at the macro halos, so the halos hold no cell and no tap.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo \
  -halo_width_y $halo
