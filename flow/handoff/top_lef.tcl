source flow/dar_top/settings.tcl

read_db $results_dir/9_final.odb
set block [ord::get_db_block]

# ABSTRACT
file mkdir $results_dir/views
set lef_file $results_dir/views/dar_top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# PIN COUNT
# Every port of the die must come out as a pin of the abstract.
set handle [open $lef_file]
set lef_text [read $handle]
close $handle
set lef_pins [regexp -all -line {^\s*PIN\s} $lef_text]
set ports [llength [$block getBTerms]]
if {$lef_pins != $ports} {
    error "abstract: $lef_pins pins in $lef_file for $ports ports of [$block getName]"
}
puts "abstract: $lef_pins pins"
