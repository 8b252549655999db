# ============================================================================
# eco.tcl   Last timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route_detail {slow typical fast}
set report_dir [file join $build_dir reports]
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules

# ----------------------------------------------------------------------------
# Partition branch delay
# ----------------------------------------------------------------------------

# The MAC inputs into the partitions are timed from a register near the
# top's mean clock arrival to the partitions' registers, which the branch
# and the partition's own tree clock. The delay cells ahead of the top's
# tree root set that offset at the tree stage on placement estimates, and
# the routed tree then moves the top's mean by 10 ps or more from layout to
# layout (+1.1 ps of setup on those inputs in TR40, -9.9 ps in TR42 at
# sign-off, with the branch within 0.5 ps). Where those inputs fall short
# of their margin on the extracted layout, a buffer goes ahead of the
# branch's port buffer, so that the partitions are clocked later; it is
# the cell that leaves the most to spare over every margin that it moves.
# That delay also moves the paths that the partitions launch and the hold
# of the paths into them, which are judged with it.
proc worst_setup_ps {args} {
  set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no path [join $args { }]"
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

proc worst_hold_ps {args} {
  set ends [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco: no path [join $args { }]"
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# The branch's margins as {least_spare figures}: MAC inputs into the
# partitions against the branch margin, paths that the partitions launch
# against the ECO's setup margin, and hold into the partitions against the
# hold margin.
proc branch_margins {} {
  set partition_pins [get_pins -of_objects [get_cells $::partitions]]
  set mac_inputs [get_ports -filter "direction == input" mac_*]
  set inputs_setup [worst_setup_ps -from $mac_inputs -to $partition_pins]
  set launched_setup [worst_setup_ps -from $partition_pins]
  set into_hold [worst_hold_ps -to $partition_pins]
  set spare [tcl::mathfunc::min [expr {$inputs_setup - $::partition_branch_margin}] \
               [expr {$launched_setup - $::eco_setup_margin}] [expr {$into_hold - $::hold_margin}]]
  return [list $spare [format "MAC inputs into the partitions %.1f ps, launched by the partitions %.1f ps,\
    hold into the partitions %.1f ps" $inputs_setup $launched_setup $into_hold]]
}

proc delay_partition_branch {report_dir} {
  lassign [branch_margins] spare figures
  set handle [open [file join $report_dir eco_partition_branch.txt] w]
  puts $handle "no buffer: spare [format %.1f $spare] ps; $figures"
  set inputs_setup [worst_setup_ps -from [get_ports -filter "direction == input" mac_*] \
                      -to [get_pins -of_objects [get_cells $::partitions]]]
  if {$inputs_setup >= $::partition_branch_margin} {
    puts $handle "kept: no buffer, the MAC inputs meet the branch margin"
    close $handle
    puts "eco: partition branch left as it is ($figures)"
    return ""
  }
  set before [net_snapshot]
  remove_fillers
  global_route -start_incremental
  set block [ord::get_db_block]
  set port_buffer [$block findInst partition_clkbuf_port]
  if {$port_buffer eq "NULL"} {
    error "eco: no partition branch port buffer"
  }
  lassign [inst_centre $port_buffer] x y
  set buffer [insert_buffer -net [get_nets [[[$port_buffer findITerm A] getNet] getName]] \
    -load_pins [get_pins partition_clkbuf_port/A] \
    -buffer_cell [get_lib_cells */[lindex $::partition_branch_cells 0]] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name partition_clkbuf_delay -net_name partition_clk_delayed]
  set inst [$block findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  set best {}
  foreach master $::partition_branch_cells {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
    lassign [branch_margins] trial trial_figures
    puts $handle "$master: spare [format %.1f $trial] ps; $trial_figures"
    if {$best eq "" || $trial > [lindex $best 1]} {
      set best [list $master $trial $trial_figures]
    }
  }
  if {[lindex $best 1] <= $spare} {
    error "eco: no branch buffer leaves more to spare than none ($figures)"
  }
  lassign $best master trial trial_figures
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
  puts $handle "kept: $master"
  close $handle
  puts "eco: partition branch delayed by $master ($trial_figures)"
  detailed_placement
  run_hook TRUNK_ROUTING_HOOK required
  set touched [reroute_changed $before]
  puts "eco: $touched nets routed again for the partition branch"
  finish_eco_route $report_dir
  return $master
}

set branch_buffer [delay_partition_branch $report_dir]
if {$branch_buffer ne ""} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# ----------------------------------------------------------------------------
# Repair where the extracted layout misses
# ----------------------------------------------------------------------------

# The three corners share one session here, so the aging derate of the slow
# corner also reaches the others, which errs on the safe side for hold. The
# typical corner is among them because sign-off found hold misses there that
# the slow and fast corners did not show.
set setup_slack [worst_slack_of max]
set hold_slack  [worst_slack_of min]
set slew_misses [llength [slew_violators]]
set clock_misses [clock_repairs_due $clock_slew_target $clock_slew_limit]
puts "eco: extracted setup slack $setup_slack ps, hold slack $hold_slack ps, $slew_misses slew misses,\
  $clock_misses clock nets to mend"

# Drivers are strengthened below a target under the limit, so that nets
# near it stay under once their neighbours are routed again. Each round's
# new routes can bring a few misses of their own, so slews get more rounds.
# Clock nets are mended ahead of the timing repair in the same round, so
# that hold and setup are repaired on the changed clock; a later round
# that still finds a clock net above its target is a timing round again.
if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $clock_misses > 0} {
  set touched [eco_timing_round $eco_setup_margin $hold_margin [slew_violators $eco_slew_target] \
                 $clock_slew_target $clock_slew_limit]
  puts "eco: $touched nets routed again"
  finish_eco_route $report_dir
  for {set round 2} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set slew_misses [llength [slew_violators]]
    set clock_misses [clock_repairs_due $clock_slew_target $clock_slew_limit]
    puts "eco: round $round, $slew_misses slew misses, $clock_misses clock nets to mend"
    if {$slew_misses == 0 && $clock_misses == 0} {
      break
    }
    if {$clock_misses > 0} {
      set touched [eco_timing_round $eco_setup_margin $hold_margin [slew_violators $eco_slew_target] \
                     $clock_slew_target $clock_slew_limit]
    } else {
      set touched [eco_slew_round [slew_violators $eco_slew_target]]
    }
    puts "eco: $touched nets routed again"
    finish_eco_route $report_dir
  }
} else {
  puts "eco: nothing to repair"
}

# A clock trunk net that the rounds' routes took off the trunk layers is
# routed again, ahead of its neighbours, before the last checks.
run_hook TRUNK_REROUTE_HOOK required

# A slew miss that the rounds leave stops the stage, since the layout would
# fail sign-off's electrical check.
extract_parasitics -for_timing -ext_model_file $rules
set slew_left [slew_violators]
if {[llength $slew_left] > 0} {
  error "eco: [llength $slew_left] slew misses left after the ECO: [join [lrange $slew_left 0 9] {, }]"
}

# Clock nets still above the target are listed; the project's clock
# transition check on sign-off's extraction judges them against the limit.
set clock_left [clock_slew_misses $clock_slew_target]
set handle [open [file join $report_dir eco_clock_slew.txt] w]
puts $handle "clock nets above $clock_slew_target ps (estimate, slow corner): [llength $clock_left]"
foreach miss $clock_left {
  puts $handle [format "%.1f %s" {*}$miss]
}
close $handle
puts "eco: [llength $clock_left] clock nets above the clock target after the ECO"

save_stage eco
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_extracted none
