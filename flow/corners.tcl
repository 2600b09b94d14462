# RC CORNERS
# Sign-off extracts each layout at nominal and scales the capacitance for the
# slow and fast corners, with wire and via resistance left nominal. Both
# levels' flows, views, hand-off SPEF and the flat timing use these factors.
array set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
