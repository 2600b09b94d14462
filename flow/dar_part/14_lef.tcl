set previous_stage 13_final
source flow/dar_part/load.tcl

# ABSTRACT
# The supply pins are the TopMetal1 straps, which the top's grid joins.
file mkdir $results_dir/views
write_abstract_lef -bloat_occupied_layers $results_dir/views/dar_part.lef

set handle [open $results_dir/views/dar_part.lef]
set lef_text [read $handle]
close $handle
foreach net {VDD VSS} {
    if {![regexp "PIN $net\\M.*?USE (POWER|GROUND).*?LAYER TopMetal1 .*?END $net" $lef_text]} {
        error "lef: no TopMetal1 pin of $net in the abstract"
    }
}
