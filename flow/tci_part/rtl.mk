PART_RTL := tci_pkg.sv tci_clock_gate.sv tci_grid_sram.sv tci_cost.sv tci_bank.sv tci_part.sv
