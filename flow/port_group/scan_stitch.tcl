# ============================================================================
# scan_stitch.tcl   Port partition chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place_global

# Chains per clock port, split west to east, serpentine in 10 um bands
set chains {}
dict for {clock_port ports} $scan_chains {
  set flops [scan_flops_of $clock_port]
  puts "scan: [llength $flops] flops on $clock_port"
  foreach group [split_by_x $flops [llength $ports]] port_pair $ports {
    set ordered [keep_synchronizers_off_tail [serpentine $group 10] $synchronizer_first_stages]
    lassign $port_pair scan_in scan_out
    lappend chains [list [stitch_chain $ordered $scan_in $scan_out R] $ordered]
  }
}
write_chain_list $chains [file join $build_dir scan_chains.txt]
foreach chain $chains {
  puts "scan chain: [lindex $chain 0]"
}

connect_scan_enable $scan_enable
buffer_tree $scan_enable $scan_tree_fanout BUFx4_ASAP7_75t_R

run_hook SCAN_STITCH_HOOK
check_supplies
save_stage scan_stitch
