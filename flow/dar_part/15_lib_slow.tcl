set view_corner slow
source flow/dar_part/timing_view.tcl
