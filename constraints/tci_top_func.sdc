# scan_en is held low for sign-off only. The flow leaves it free, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

source constraints/tci_top.sdc
