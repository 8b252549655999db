# ============================================================================
# cts.tcl   Top clock trees and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place_detail {slow fast}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The partition clock pins get a branch of their own below, so the tree
# builder sees only the top's registers.
set block [ord::get_db_block]
set partition_pins {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  lappend partition_pins $iterm
}

set sram_clocks [detach_macro_clocks]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span
hang_macro_clocks $sram_clocks

# ----------------------------------------------------------------------------
# Partition clock branch
# ----------------------------------------------------------------------------

# The four partition clock pins stand in a row on the partitions' north
# edges. An H-shaped branch on the strip's south edge feeds them from a
# buffer at the clock port: a root buffer midway along the row and a
# buffer midway between each pair. Every pin sees the same buffers and
# lengths of wire, so the four partitions are clocked together at every
# corner.
set ::clock_tree_built 1
set dbu [$block getDbUnitsPerMicron]
set clock_rule [$block findNonDefaultRule $clock_wire_rule]

proc pin_arrival {pin_name {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  set arrival 0.0
  foreach {- early late_value} [regexp -all -inline {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text] {
    set arrival [expr {max($arrival, ($early + $late_value) / 2)}]
  }
  return $arrival
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc place_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  if {$::clock_rule ne "NULL"} {
    $output setNonDefaultRule $::clock_rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x * $dbu) - $width / 2}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

set pin_x {}
set pin_y 0.0
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {max($pin_y, [$box yMax] / double($dbu))}]
}
set pin_x [lsort -real $pin_x]
set branch_y [expr {$pin_y + $partition_branch_rise}]
set root_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]

set clock_port_net [[$block findBTerm clk] getNet]
set tree_root_iterm ""
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root_iterm $iterm
  }
}
if {$tree_root_iterm eq ""} {
  error "the clock port drives no tree root"
}

# A buffer at the port takes the branch's long wire off the port itself,
# whose driver gave 110 ps edges into 80 um of it.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set drop_net [place_clock_buffer partition_clkbuf_port $partition_root_buffer $clock_port_net \
  $port_x [expr {$port_y - $partition_port_drop}]]
set root_net [place_clock_buffer partition_clkbuf_root $partition_root_buffer $drop_net \
  $root_x $branch_y]

# A repeater midway along each arm halves the root's wire. Unbuffered, its
# 157 um arms gave 109 ps edges at the pair buffers at SS.
foreach pair {0 1} {
  set left  [lindex $pin_x [expr {2 * $pair}]]
  set right [lindex $pin_x [expr {2 * $pair + 1}]]
  set pair_x [expr {($left + $right) / 2}]
  set arm_net [place_clock_buffer partition_clkbuf_arm_$pair $partition_pair_buffer $root_net \
    [expr {($root_x + $pair_x) / 2}] $branch_y]
  set pair_net [place_clock_buffer partition_clkbuf_pair_$pair $partition_pair_buffer $arm_net \
    $pair_x $branch_y]
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($x - $left) < 1.0 || abs($x - $right) < 1.0} {
      $iterm connect $pair_net
    }
  }
}

# ----------------------------------------------------------------------------
# core_clk delay cells
# ----------------------------------------------------------------------------

# The partitions' registers come the branch plus the partition's insertion
# after the port, later than the top's own tree. Delay cells in series
# before the top's tree root bring the top's registers to the same mean at
# SS, where the MAC inputs into the partitions are timed against the top's
# mean. The cell nearest the aim is kept at each step, and the cells are
# then swapped one by one between the long and the short buffer where that
# comes nearer. The cells stand apart, so that each net between them is a
# trunk wire.
#
# The aim is core_delay_aim later at the partitions, because in run TR20 the
# branch's arrival estimated here was 7.6 ps above the routed one. The
# branch's wire and the partition's tree scale less from SS to FF than the
# top's cells do, so at FF the partitions' registers come later than the
# top's.
proc core_offsets {} {
  set offsets {}
  foreach {scene insertion} [list slow $::partition_insertion fast $::partition_insertion_fast] {
    set pins [lmap name $::partitions {pin_arrival $name/clk $scene}]
    lappend offsets [expr {[mean_of $pins] + $insertion - [mean_clock_arrival core_clk $scene]}]
  }
  return $offsets
}

proc aim_gap {offsets} {
  expr {abs([lindex $offsets 0] - $::core_delay_aim)}
}

proc report_offsets {offsets} {
  puts [format "core_clk: partition registers later than the top's by %.1f ps at SS, %.1f at FF" {*}$offsets]
}

# Long or short cell, one step at a time
lassign [inst_centre [$tree_root_iterm getInst]] tree_x tree_y
set feed_net $clock_port_net
set delay_cells {}
estimate_parasitics -placement
set offsets [core_offsets]
for {set step 0} {$step < $core_delay_limit} {incr step} {
  report_offsets $offsets
  $tree_root_iterm disconnect
  set cell_net [place_clock_buffer core_clk_delay_$step $core_delay_cell $feed_net \
    [expr {$tree_x / double($dbu)}] [expr {$tree_y / double($dbu) - ($step + 1) * $core_delay_spacing}]]
  $tree_root_iterm connect $cell_net
  set inst [$block findInst core_clk_delay_$step]
  set best {}
  foreach master [list $core_delay_cell $core_delay_fine_cell] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [core_offsets]
    if {[aim_gap $trial] < [aim_gap $offsets]
        && ($best eq "" || [aim_gap $trial] < [aim_gap [lindex $best 1]])} {
      set best [list $master $trial]
    }
  }
  if {$best eq ""} {
    # No cell comes nearer the aim, so this one goes again
    $tree_root_iterm disconnect
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $cell_net
    $tree_root_iterm connect $feed_net
    estimate_parasitics -placement
    break
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  set feed_net $cell_net
  set offsets [lindex $best 1]
  lappend delay_cells $inst
}

# Each cell swapped where the other buffer comes nearer
foreach inst $delay_cells {
  set kept [[$inst getMaster] getName]
  set other [expr {$kept eq $core_delay_cell ? $core_delay_fine_cell : $core_delay_cell}]
  $inst swapMaster [[ord::get_db] findMaster $other]
  estimate_parasitics -placement
  set trial [core_offsets]
  if {[aim_gap $trial] < [aim_gap $offsets]} {
    set offsets $trial
  } else {
    $inst swapMaster [[ord::get_db] findMaster $kept]
  }
}

estimate_parasitics -placement
set offsets [core_offsets]
report_offsets $offsets
set core_delay_cells [llength $delay_cells]
puts "core_clk: $core_delay_cells delay cells before the tree root"
set arrivals [lmap name $partitions {pin_arrival $name/clk}]
puts [format "partition clock: pins at %s ps, spread %.1f" \
  [join [lmap value $arrivals {format %.1f $value}] " / "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# ----------------------------------------------------------------------------
# axil_clk against core_clk
# ----------------------------------------------------------------------------

# The axil_clk tree is short, so delay cells are put in series at its root
# until its registers' mean arrival is that of core_clk's registers plus
# the mean of its source latency. Long delay cells take the bulk and short
# ones the rest, so that the chain stays short. They stand in a column
# running south from the root, several microns apart, so that each net
# between them is a trunk wire on the trunk layers. Along the row at the
# die's north edge the legalizer packed them side by side, which left nets
# without a wire.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set axil_port_net [[$block findBTerm axil_clk] getNet]
set root_loads [lmap iterm [$axil_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [inst_centre [[lindex $root_loads 0] getInst]] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set delay_net $axil_port_net
set delay_cells 0
for {set step 0} {$step < $axil_delay_limit} {incr step} {
  set axil_mean [mean_clock_arrival axil_clk slow]
  set missing [expr {$core_mean + $axil_source_offset - $axil_mean}]
  puts [format "axil_clk: core_clk mean %.1f, axil_clk mean %.1f, %.1f ps short" $core_mean $axil_mean $missing]
  if {$missing < $axil_fine_step / 2} {
    break
  }
  set master [expr {$missing > 1.5 * $axil_coarse_step ? $axil_coarse_cell : $axil_fine_cell}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] axil_clk_delay_$step]
  set output [odb::dbNet_create $block axil_clk_delayed_$step]
  $output setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $delay_net
  [$cell findITerm Y] connect $output
  $cell setLocation $root_x [expr {$root_y - int(($step + 1) * $axil_delay_spacing * $dbu)}]
  $cell setPlacementStatus PLACED
  set delay_net $output
  incr delay_cells
  estimate_parasitics -placement
}
puts "axil_clk: $delay_cells delay cells at the root"
global_connect

# ----------------------------------------------------------------------------
# Trunk cells clear of the M6 straps
# ----------------------------------------------------------------------------

# In run TR23 the drivers of the two longest trunk misses stood under an M6
# strap pair, and the router joined them by 10 um and more of M4 along the
# strap's edge. Every cell on a trunk net is kept a row clear of the
# straps of the lower trunk layer, so that its pins reach that layer
# straight up, at this and every later legalization.
legalize_clear_of_straps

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
legalize_clear_of_straps
check_placement -verbose
check_supplies on

report_stage cts
report_clock_skew -digits 1 > [file join $build_dir reports cts_skew.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > [file join $build_dir reports cts_hold.rpt]
save_stage cts
