# ============================================================================
# place_detail.tcl   Top repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch

global_placement -timing_driven -incremental -density $place_density

# Every port gets a buffer of its own between the pin and its logic
buffer_ports -inputs -outputs -buffer_cell $mac_buffer_cell

# A MAC port's buffer stands in the band right below its partition pin, in
# a fence of its own, and nothing else is put on its two short nets.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $core_margin]
set band [odb::dbRegion_create $block mac_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band $margin $margin [expr {[[$block getDieArea] xMax] - $margin}] \
  [ord::microns_to_dbu [expr {$die_edge - $mac_band_gap}]]
set band_group [odb::dbGroup_create $band mac_band]
set mac_buffers 0
set placements {}
foreach bterm [$block getBTerms] {
  if {![string match mac_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "[$bterm getName] has no port buffer"
  }
  $band_group addInst $buffer
  set box [$bterm getBBox]
  lappend placements [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
  foreach iterm [$buffer getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
      $pin_net setDoNotTouch 1
    }
  }
  incr mac_buffers
}
puts "band: $mac_buffers MAC port buffers fenced"

# Each starts right above its die pin, in two alternate rows, so that the
# repairs below see the short nets that legalization will leave.
set rows [list [ord::microns_to_dbu [expr {$core_margin + 4 * $row_height}]] \
               [ord::microns_to_dbu [expr {$core_margin + 6 * $row_height}]]]
set index 0
foreach item [lsort -integer -index 0 $placements] {
  lassign $item x buffer
  set half_width [expr {[[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation [expr {$x - $half_width}] [lindex $rows [expr {$index % 2}]]
  $buffer setPlacementStatus PLACED
  incr index
}

estimate_parasitics -placement
repair_design

# Pin swaps and restructuring are left out, so that the netlist keeps the
# synthesized logic for the equivalence check.
repair_timing -setup -skip_pin_swap
global_connect
run_hook DETAIL_PLACE_HOOK
join_band_group
detailed_placement
check_placement -verbose
check_supplies on

report_stage place_detail
save_stage place_detail
