source [file dirname [info script]]/top_open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# both supply nets in one piece, now that every cell sits on a row
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
