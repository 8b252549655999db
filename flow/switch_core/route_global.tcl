# ============================================================================
# route_global.tcl   Top global route, strip congestion and centre cut
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage cts {slow fast}

# The clock trunk nets keep to the trunk layers, vias and pin access aside.
# Global routing's layer range for clock nets does not bind the detailed
# router, which in run TR23 took 5 trunk nets onto M4 and M5 in part.
run_hook TRUNK_ROUTING_HOOK required

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The placement estimate misses much of the strip's long wires, which the
# routed layers show. Timing is repaired once more on a first global route,
# and only the nets that legalization then moves are routed again.
global_route -allow_congestion
refresh_constraints global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold buffers on long nets can push a slew over the limit again
repair_design -slew_margin $slew_margin
global_connect

# Legalization and incremental route
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set congestion_file [file join $report_dir congestion.rpt]
file delete -force $congestion_file
global_route -start_incremental
legalize_clear_of_straps
tee -file [file join $report_dir global_route.log] \
  [list global_route -end_incremental -verbose -allow_congestion -congestion_report_file $congestion_file]
check_placement -verbose
check_supplies on

# ----------------------------------------------------------------------------
# Overflow, whole die and strip
# ----------------------------------------------------------------------------

set handle [open [file join $report_dir global_route.log]]
set route_log [read $handle]
close $handle
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> max_h max_v total_overflow]} {
  error "no congestion table in the global route's report"
}

set partition_top 0.0
foreach name $partitions {
  set partition_top [expr {max($partition_top, [microns [[[[ord::get_db_block] findInst $name] getBBox] yMax]])}]
}
set strip_overflow 0
if {$total_overflow > 0} {
  if {![file exists $congestion_file]} {
    error "overflow of $total_overflow without a congestion report"
  }
  set handle [open $congestion_file]
  set markers 0
  set overflow ""
  while {[gets $handle line] >= 0} {
    regexp {overflow:\s*(\d+)} $line -> overflow
    if {[regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      incr markers
      if {$overflow ne "" && ($y1 + $y2) / 2 > $partition_top} {
        incr strip_overflow $overflow
      }
      set overflow ""
    }
  }
  close $handle
  if {$markers == 0} {
    error "congestion report holds no readable marker"
  }
}

# ----------------------------------------------------------------------------
# Centre cut
# ----------------------------------------------------------------------------

# Wires across the strip's centre line, counted from the global route's
# guides on the east-west layers, and nets whose pins lie on both sides.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]
set strip_y [expr {int($partition_top * $dbu)}]
set crossings {M2 0 M4 0 M6 0}
set routed_nets 0
set spanning_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set crosses 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {[dict exists $crossings $layer] && [$box xMin] < $cut_x && [$box xMax] > $cut_x
        && [$box yMin] >= $strip_y} {
      dict incr crossings $layer
      set crosses 1
    }
  }
  incr routed_nets $crosses

  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    if {$x < $cut_x} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] < $cut_x} { set west 1 } else { set east 1 }
  }
  if {$west && $east} {
    incr spanning_nets
  }
}

set strip_report [join [list \
  [format "total overflow            %8d tracks" $total_overflow] \
  [format "strip overflow            %8d tracks (above y %.2f um)" $strip_overflow $partition_top] \
  [format "centre cut x              %8.2f um" [microns $cut_x]] \
  [format "nets routed across cut    %8d" $routed_nets] \
  [format "guides across cut on M2   %8d" [dict get $crossings M2]] \
  [format "guides across cut on M4   %8d" [dict get $crossings M4]] \
  [format "guides across cut on M6   %8d" [dict get $crossings M6]] \
  [format "nets with pins both sides %8d" $spanning_nets]] "\n"]
set handle [open [file join $report_dir strip.rpt] w]
puts $handle $strip_report
close $handle
puts $strip_report

if {$total_overflow > 0} {
  error "global route overflows by $total_overflow, $strip_overflow of it in the strip"
}

report_stage route_global global_routing
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > [file join $report_dir route_global_hold.rpt]
save_stage route_global
