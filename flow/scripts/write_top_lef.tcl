# The top's LEF abstract for the chip's floorplan: outline, pins and the layers that the top occupies, from the
# final database.
read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
set file [open $::env(LEF_OUT)]
set pins [regexp -all -line {^\s*PIN } [read $file]]
close $file
if {!$pins} {
  error "$::env(LEF_OUT) has no pins"
}
puts "tci_top abstract: $pins pins written to $::env(LEF_OUT)"
