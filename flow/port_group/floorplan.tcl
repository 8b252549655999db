# ============================================================================
# floorplan.tcl   Port partition outline, lanes, SRAM columns and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_kit_liberty
read_verilog [require_file $netlist]
link_design $design
read_constraints

# The MAC transmit ready passes through logic in the cycle to the egress
# counts, whose adders would leave the views reading it too easy (run PR20:
# 4.4 ps on mac_tx_tready[1] at SS). Its full adders are rebuilt from gates.
split_port_adders mac_tx_tready*

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cells and the SRAMs at the target
# utilization. Its height follows from the top being 2:1, with side edges e,
# south and north edges a and b, channels c and strip s:
#   top width  = 2 e + 4 w + 3 c,   top height = a + h + s + b,   width = 2 height
#   so h = 2 w + 1.5 c + e - a - b - s. With the core margin m, u = w - 2 m
#   and v = h - 2 m = 2 u + k, where k = 2 m + 1.5 c + e - a - b - s, and u v = A.
set macro_area [instance_area fakeram_*]
set cell_area  [instance_area *ASAP7*]
set core_target [expr {($macro_area + $cell_area) / $target_utilization}]
set k [expr {2 * $core_margin + 1.5 * $top_channel + $top_side_edge - $top_south_edge \
  - $top_north_edge - $top_strip_height}]
set core_width [expr {(-$k + sqrt($k * $k + 8.0 * $core_target)) / 4.0}]

set die_width  [snap_up [expr {$core_width + 2 * $core_margin}] $x_grid]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: SRAM %.0f um2, cells %.0f um2, core %.0f um2 at %.0f%%, die %.3f x %.3f um" \
  $macro_area $cell_area $core_target [expr {100 * $target_utilization}] $die_width $die_height]

lassign $frozen_die die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "outline: die %.3f x %.3f um as frozen, core %.3f x %.3f um at %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Lanes and SRAM columns
# ----------------------------------------------------------------------------

# Each lane holds one column, west to east: input buffer at the south, then
# the high- and low-priority FIFOs. The column stands at the lane's west edge
# and is mirrored, so that its pins (west edge in R0) face the lane's logic.
set lane_width [expr {$core_width / $lanes}]
set columns {}
foreach inst [macros_of fakeram_*] {
  set name [$inst getName]
  if {![regexp $lane_pattern $name -> lane]} {
    error "no lane index in SRAM $name"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set slot 2
  } elseif {[regexp $input_buffer_pattern $name]} {
    set slot 0
  } else {
    set slot 1
  }
  dict lappend columns $lane [list $slot $inst]
}

# The SRAMs' M4 pins fall on the M4 tracks only where the macro's origin
# stands on the 0.048 um track pitch in y, so every column starts there.
# Both SRAM heights are whole multiples of the pitch. Abutted SRAMs left
# the wire to a pin at the upper one's foot too close to the lower one's
# obstruction, so a gap of whole tracks separates them.
set sram_gap 0.96
foreach lane [lsort -integer [dict keys $columns]] {
  set x [snap_down [expr {$core_margin + $lane * $lane_width}] 0.054]
  set y [snap_up $core_margin 0.048]
  set slots [lsort -integer -index 0 [dict get $columns $lane]]
  if {[llength $slots] != 3 || [lsearch -exact [lmap s $slots {lindex $s 0}] 2] < 0} {
    error "lane $lane holds [llength $slots] SRAMs, three expected"
  }
  foreach slot $slots {
    set inst [lindex $slot 1]
    set height [microns [[$inst getMaster] getHeight]]
    set width  [microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $sram_gap}]
  }
  puts [format "lane %d: column at x %.3f, top at %.3f um" $lane $x $y]
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Room for hold buffers along each pin edge. The blockage is soft, so that
# global placement leaves it free and later repair may fill it.
foreach inst [macros_of fakeram_*] {
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  create_blockage -region [list $x1 [microns [$box yMin]] \
    [expr {$x1 + $hold_keepout_width}] [microns [$box yMax]]] -soft
}

# ----------------------------------------------------------------------------
# MAC pins on the south edge
# ----------------------------------------------------------------------------

# Each local port's pins sit over its lane, in the order of the pin-order
# view, on tracks of the pin layer. The top places its die pins on the same
# tracks directly below.
set track_pitch 0.048
set track_offset 0.012
foreach lane {0 1 2 3} {
  set pins [lmap row [read_pin_order] {
    if {[dict get $row partition] != 0 || [dict get $row local_port] != $lane} continue
    dict get $row local_pin
  }]
  set pitch [snap_down [expr {0.9 * $lane_width / [llength $pins]}] $track_pitch]
  set span  [expr {$pitch * ([llength $pins] - 1)}]
  set first [expr {$core_margin + ($lane + 0.5) * $lane_width - $span / 2}]
  set first [expr {$track_offset + [snap_down [expr {$first - $track_offset}] $track_pitch]}]
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $mac_pin_layer \
      -location [list [expr {$first + $index * $pitch}] 0] -force_to_die_boundary
    incr index
  }
  puts [format "lane %d: %d MAC pins from x %.3f at %.3f um" $lane [llength $pins] $first $pitch]
}

# ----------------------------------------------------------------------------
# Top-facing pins on the north edge
# ----------------------------------------------------------------------------

set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [snap_down $centre 0.048] $die_height] \
  -force_to_die_boundary

set lane_pins {}
set global_pins {}
foreach bit [port_bits] {
  lassign $bit bterm bus index width
  set name [$bterm getName]
  if {[string match mac_* $name] || $name eq "clk" || [string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  if {[lsearch -exact $north_global_ports $bus] >= 0 || $width % $lanes != 0} {
    lappend global_pins $name
  } else {
    dict lappend lane_pins [expr {$index / ($width / $lanes)}] $name
  }
}
foreach lane [lsort -integer [dict keys $lane_pins]] {
  set x1 [expr {$core_margin + $lane * $lane_width + 0.5}]
  set x2 [expr {$core_margin + ($lane + 1) * $lane_width - 0.5}]
  set_io_pin_constraint -pin_names [dict get $lane_pins $lane] -region top:$x1-$x2
}
set_io_pin_constraint -pin_names $global_pins \
  -region top:[expr {$centre - 8}]-[expr {$centre + 8}]
place_pins -hor_layers M4 -ver_layers $north_pin_layers -corner_avoidance 2

# ----------------------------------------------------------------------------
# Power grid and layers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

run_hook FLOORPLAN_HOOK
check_macros
check_supplies on
puts [area_summary]
save_stage floorplan
