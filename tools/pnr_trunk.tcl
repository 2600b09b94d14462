# TRUNK LAYERS
# The clock trunk's arms keep to the upper layers, Metal5 along the spine
# and TopMetal1 for drops. The database does not keep the setting, so each
# session that routes from scratch sets it again.
set channel [open $::env(TRUNK_NETS)]
set trunk_net_names [split [string trim [read $channel]] \n]
close $channel
if {![llength $trunk_net_names]} {
    error "trunk layers: $::env(TRUNK_NETS) names no net"
}
set_net_routing -layers Metal5-TopMetal1 [get_nets $trunk_net_names]
