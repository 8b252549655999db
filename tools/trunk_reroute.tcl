# ============================================================================
# trunk_reroute.tcl   Trunk nets that detailed routing took off their layers
# ============================================================================

# Sourced by flow/LEVEL/eco.tcl through run_hook (TRUNK_REROUTE_HOOK, set
# in tools/tools.mk), once the ECO's rounds are routed and filled.
# set_net_routing holds the trunk nets to their layers only as far as the
# router can, and an ECO's detailed route around new cells may leave a
# short jog of a trunk net below them (0.1 um of M4 on one partition net,
# with laypnr's warning DRT-9860). report_net_routing -violators lists such
# nets. Their wires, and those of the signal nets with trunk-layer wire
# within 1.5 um of the jogs, are destroyed, and the trunk nets are routed
# again as detailed_route's -first_nets, ahead of the others. Routed again
# alone, with its neighbours in place, the partition net took the same jog
# three times, since an ECO buffer's net held its track. This is tried up
# to three times, and a net still off its layers stops the stage, since
# the project's clock-trunk check would fail the layout. The hook runs
# inside a procedure, so the flow's settings are read as globals.

set reroute_dir [file join $::build_dir reports]
file mkdir $reroute_dir
set reroute_report [file join $reroute_dir eco_trunk_routing.txt]
set reroute_drc [file join $reroute_dir eco_trunk_drc.rpt]

# Names of the nets that report_net_routing -violators lists. Its table
# starts with a header line beginning "net" and ends with the count line
# "N of M nets miss."; any other line is a net whose first field is its name.
proc trunk_routing_violators {report} {
  report_net_routing -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set names {}
  set counted -1
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "net *" $line] || [string match "generated-by:*" $line]} {
      continue
    }
    if {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> missing total]} {
      set counted $missing
      continue
    }
    lappend names [lindex $line 0]
  }
  if {$counted < 0} {
    error "trunk reroute: no count line in $report"
  }
  if {$counted != [llength $names]} {
    error "trunk reroute: $report counts $counted misses but lists [llength $names] nets"
  }
  return $names
}

# Pieces of a violator's wire on layers outside its range, each as
# {xmin ymin xmax ymax} in database units. Vias are left out: a via from a
# trunk layer down to a pin is its way in.
proc trunk_off_layer_boxes {net allowed} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {[lsearch -exact $allowed $layer] < 0} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc boxes_meet {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Signal nets with wire on the trunk layers within reach of the boxes: the
# wires that hold the tracks a violator left.
proc trunk_blockers {block boxes allowed reach} {
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }]
  set names {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rect [$wire getBBox]
    set wire_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {[lsearch -exact [lmap window $windows {boxes_meet $window $wire_box}] 1] < 0} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
      if {[$shape isVia] || [lsearch -exact $allowed [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      set piece [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach window $windows {
        if {[boxes_meet $window $piece]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend names [$net getName]
    }
  }
  return $names
}

set block [ord::get_db_block]
set trunk_range [dict get $::clock_trunk_layers $::design]
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set allowed_layers [lrange $routing_layers [lsearch -exact $routing_layers [lindex $trunk_range 0]] \
                      [lsearch -exact $routing_layers [lindex $trunk_range end]]]
set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]

set violators [trunk_routing_violators $reroute_report]
if {[llength $violators] > 0} {
  remove_fillers
}
set rerouted [llength $violators]
for {set attempt 1} {[llength $violators] > 0 && $attempt <= 3} {incr attempt} {
  set boxes {}
  foreach name $violators {
    lappend boxes {*}[trunk_off_layer_boxes [$block findNet $name] $allowed_layers]
  }
  set blockers [trunk_blockers $block $boxes $allowed_layers $reach]
  puts "trunk reroute: attempt $attempt, [llength $violators] nets off their layers\
    ([join $violators { }]), [llength $blockers] signal nets beside them routed again"
  global_route -start_incremental
  foreach name [concat $violators $blockers] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -first_nets $violators -output_drc $reroute_drc -verbose 1
  require_clean_route $reroute_drc
  set violators [trunk_routing_violators $reroute_report]
}
if {[llength $violators] > 0} {
  error "trunk reroute: [llength $violators] nets still off their layers: [join $violators { }]"
}
if {$rerouted > 0} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  check_supplies on
  check_antennas
}
puts "trunk reroute: every trunk net on its layers"
