set view_corner typ
source flow/dar_part/timing_view.tcl
