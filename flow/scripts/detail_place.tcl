source [file dirname [info script]]/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
