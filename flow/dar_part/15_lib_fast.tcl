set view_corner fast
source flow/dar_part/timing_view.tcl
