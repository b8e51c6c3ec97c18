source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# Fillers only, in each flavour's implant. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
