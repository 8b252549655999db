# ============================================================================
# cts.tcl   Top clock trees and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place_detail {slow fast}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set sram_clocks [detach_macro_clocks]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span
hang_macro_clocks $sram_clocks

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The tree builder hung the partitions deep in the tree, so their own
# registers came about 140 ps after the top's. Each partition clock pin is
# moved to the tree net near it whose arrival, plus the partition's own
# insertion delay, comes closest to the mean arrival at the top's
# registers.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set block [ord::get_db_block]

proc pin_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin_name]
  set arrival 0.0
  foreach {- early late_value} [regexp -all -inline {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text] {
    set arrival [expr {max($arrival, ($early + $late_value) / 2)}]
  }
  return $arrival
}

foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target [expr {$core_mean - $partition_insertion}]
  set best ""
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      lassign [inst_centre [$candidate getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[microns $distance] > $partition_clock_reach} {
        continue
      }
      set arrival [pin_arrival "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no clock net within $partition_clock_reach um of $name"
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "partition clock: %s on %s, arrival %.1f ps for %.1f, %.1f um away" \
    $name [$best getName] $best_arrival $target [microns $best_distance]]
}

# A leaf buffer whose only loads were partition clock pins now drives
# nothing, so it goes, and so does a parent left without loads.
set removed_buffers 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$loads == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed_buffers
  }
}
puts "partition clock: $removed_buffers clock buffers left without loads removed"

# ----------------------------------------------------------------------------
# axil_clk against core_clk
# ----------------------------------------------------------------------------

# The axil_clk tree is short, so delay cells are put in series at its root
# until its registers' mean arrival is that of core_clk's registers plus
# the mean of its source latency. They stand a few microns apart, so that
# each net between them is a trunk wire on the trunk layers.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set axil_port_net [[$block findBTerm axil_clk] getNet]
set root_loads [lmap iterm [$axil_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [inst_centre [[lindex $root_loads 0] getInst]] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set direction [expr {$root_x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1}]
set delay_net $axil_port_net
set delay_cells 0
for {set step 0} {$step < $axil_delay_limit} {incr step} {
  set axil_mean [mean_clock_arrival axil_clk slow]
  set missing [expr {$core_mean + $axil_source_offset - $axil_mean}]
  puts [format "axil_clk: core_clk mean %.1f, axil_clk mean %.1f, %.1f ps short" $core_mean $axil_mean $missing]
  if {$missing < $axil_delay_step / 2} {
    break
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $axil_delay_cell] axil_clk_delay_$step]
  set output [odb::dbNet_create $block axil_clk_delayed_$step]
  $output setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $delay_net
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {$root_x + $direction * int(($step + 1) * $axil_delay_spacing * $dbu)}] $root_y
  $cell setPlacementStatus PLACED
  set delay_net $output
  incr delay_cells
  estimate_parasitics -placement
}
puts "axil_clk: $delay_cells delay cells at the root"
global_connect
join_band_group
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

refresh_constraints placement
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold buffers on long nets can push a slew over the limit again
repair_design -slew_margin $slew_margin
global_connect
join_band_group
detailed_placement
check_placement -verbose
check_supplies on

report_stage cts
report_clock_skew -digits 1 > [file join $build_dir reports cts_skew.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > [file join $build_dir reports cts_hold.rpt]
save_stage cts
