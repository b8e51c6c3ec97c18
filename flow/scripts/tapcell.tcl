source [file dirname [info script]]/open.tcl

# rows stop 1 um short of the sram pin edges, which keeps the pin escapes free of cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.08

write_db $::env(STAGE_OUT)
