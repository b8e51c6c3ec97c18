# scan_en is held high for sign-off only. OpenSTA passes no edge through a clock gate whose test enable is held,
# so the flow leaves it free to time and repair the gated registers' shift paths.
set_case_analysis 1 [get_ports scan_en]

source constraints/tci_top.sdc
