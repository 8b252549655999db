# ============================================================================
# trunk_routing.tcl   Clock trunk nets held to the trunk layers
# ============================================================================

# Sourced by flow/LEVEL/route_global.tcl through run_hook
# (TRUNK_ROUTING_HOOK, set in tools/tools.mk). set_net_routing is laypnr's
# own: it gives the nets a layer range that global and detailed routing keep
# to, all but the ways into pins, and it is saved with the database, so the
# later stages keep it. The hook runs inside a procedure, so the flow's
# settings are read as globals.
set trunk_nets [clock_trunk_nets $::trunk_clock_ports $::partition_masters]
set trunk_range [join [dict get $::clock_trunk_layers $::design] -]
set_net_routing -layers $trunk_range [lmap net $trunk_nets {$net getName}]
puts "trunk routing: [llength $trunk_nets] nets held to $trunk_range"
