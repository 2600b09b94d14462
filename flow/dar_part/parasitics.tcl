# PARASITICS BY CORNER
# The kit's extraction rules are nominal. Each corner reads the extracted
# file with its capacitance scaled by corner_cap_scale, as sign-off does.
proc read_corner_parasitics {spef corner scaled} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "parasitics: $spef has no capacitance unit of 1 pF"
    }
    set text [string map [list "*C_UNIT 1 PF" "*C_UNIT $::corner_cap_scale($corner) PF"] $text]
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    read_spef -corner $corner $scaled
}
