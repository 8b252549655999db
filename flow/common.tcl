# ============================================================================
# common.tcl   Layout procedures shared by both levels
# ============================================================================

set repo_dir     [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]

set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file exists $path]} {
    error "missing input file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_lef [file join $::platform_dir lef $ram.lef]
  }
}

# One corner a session, SS unless a view of another corner is written.
# Repair after the tree loads the slow and fast corners together.
set corner [setting CORNER slow]
set corner_libs [dict get {slow SS fast FF typical TT} $corner]

proc kit_liberty_files {corner} {
  set libs [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${libs}_nldm_*.lib*]]
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    lappend files [file join $::lib_dir $ram.lib]
  }
  foreach pattern $::extra_liberty {
    lappend files [require_file [format $pattern [string tolower $libs]]]
  }
  return $files
}

proc read_kit_liberty {{corners {}}} {
  if {[llength $corners] == 0} {
    foreach file [kit_liberty_files $::corner] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# The timer only warns where an SDC command matches nothing, and such a
# line then constrains nothing. The read is logged and any of those
# warnings stops the stage.
proc read_constraints {} {
  set ::grade_role $::corner
  set report_dir [file join $::build_dir reports]
  file mkdir $report_dir
  set log [file join $report_dir constraints_[file rootname [file tail $::sdc_file]].log]
  tee -file $log [list read_sdc [require_file $::sdc_file]]
  tee -append -file $log [list source [require_file $::grade_file]]
  set handle [open $log]
  set misses [regexp -all -inline -line \
    {^\[WARNING STA-\d+\].*(?:not found|does nothing|matches nothing|no match).*$} [read $handle]]
  close $handle
  if {[llength $misses] > 0} {
    error "[llength $misses] SDC objects in $::sdc_file match nothing:\n[join $misses \n]"
  }
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::dont_use_cells
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # Clock wires are estimated on the lower trunk layer, where the tree's
  # long nets are routed, instead of the platform's mean of all layers.
  set trunk_layers [dict get $::clock_trunk_layers $::design]
  set ::clock_layers [join $trunk_layers -]
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
}

# Stages from the clock tree on read the SDC with the tree built, so that
# the port budgets count from the mean clock arrival.
set tree_stages {cts route_global route_detail eco final}

proc load_stage {stage {corners {}}} {
  read_db [require_file [file join $::build_dir $stage.odb]]
  read_kit_liberty $corners
  if {$stage in $::tree_stages} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The SDC again once the tree and its parasitics stand
proc refresh_constraints {parasitics} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
}

proc save_stage {stage} {
  write_db  [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# A hook that the flow needs stops the stage where it is not set.
proc run_hook {name {need optional}} {
  set script [setting $name ""]
  if {$script ne ""} {
    source [require_file $script]
  } elseif {$need eq "required"} {
    error "the hook $name is not set"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage {parasitics placement}} {
  set report_dir [file join $::build_dir reports]
  file mkdir $report_dir
  set report [file join $report_dir $stage.rpt]

  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  report_tns                                          >  $report
  report_wns                                          >> $report
  report_worst_slack -max                             >> $report
  report_worst_slack -min                             >> $report
  report_design_area                                  >> $report
  report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1              >> $report
  report_check_types -max_slew -max_capacitance \
    -max_fanout -violators                           >> $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock \
    -no_clock -loops -generated_clocks               >> $report
  require_constrained
  set summary [area_summary]
  set handle [open $report a]
  puts $handle $summary
  close $handle
  puts $summary
  puts "report written to $report"
}

proc area_summary {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  set vt_count {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
      }
    }
  }
  return [join [list \
    [format "core area      %10.1f um2" $core_area] \
    [format "cell area      %10.1f um2" $cells] \
    [format "macro area     %10.1f um2" $macros] \
    [format "utilization    %10.1f %%" [expr {100.0 * ($cells + $macros) / $core_area}]] \
    [format "cells          %10d" $count] \
    [format "SLVT share     %10.1f %%" [expr {100.0 * [dict get $vt_count SL] / max($count, 1)}]] \
    [format "LVT share      %10.1f %%" [expr {100.0 * [dict get $vt_count L] / max($count, 1)}]]] "\n"]
}

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Endpoints without a required time and registers without a clock. Scan
# inputs that nothing drives yet are left out ahead of the stitching.
proc require_constrained {} {
  set log [file join $::build_dir reports check_setup_[file rootname [file tail $::sdc_file]].log]
  tee -file $log [list check_setup -verbose -unconstrained_endpoints -no_clock]
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle

  set kind ""
  set free {}
  set unstitched 0
  set unloaded 0
  set listed 0
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoint|unclocked register/latch pin)} $line -> count kind]} {
      incr listed $count
      continue
    }
    if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
      set kind ""
      continue
    }
    # An input that drives nothing ends no path. The timer lists such ports
    # once input delays count from a reference pin of the built tree.
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr unloaded
      continue
    }
    if {[regexp {/(SE|SI)$} $name]} {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    lappend free "$kind $name"
  }
  if {[llength $free] + $unstitched + $unloaded != $listed} {
    error "check_setup listed [expr {[llength $free] + $unstitched + $unloaded}] of $listed pins it counted, see $log"
  }
  if {[llength $free] > 0} {
    error "constraints of $::sdc_file leave [llength $free] pins free:\n[join [lrange $free 0 19] \n]"
  }
  puts "constraints: every endpoint constrained under [file tail $::sdc_file], $unstitched scan pins not yet stitched, $unloaded inputs without a load"
}

# Every macro fixed, inside the core, on the manufacturing grid and, in x, on
# the site grid, and clear of other macros and of placement blockages.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set site  [expr {int(round(0.054 * [$block getDbUnitsPerMicron]))}]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches outside the core"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid || ($x - [$core xMin]) % $site} {
      lappend problems [format "%s at %.3f %.3f um is off the grid" $name [microns $x] [microns $y]]
    }
    foreach other $macros {
      if {$other ne $inst && [$other getName] > $name && [boxes_overlap $box [$other getBBox]]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach blockage [$block getBlockages] {
      if {[boxes_overlap $box [$blockage getBBox]]} {
        lappend problems "$name overlaps a placement blockage"
      }
    }
  }
  if {[llength $problems] > 0} {
    error "illegal macros:\n[join $problems \n]"
  }
  puts "macros: [llength $macros] fixed on the grid inside the core, none overlapping"
}

proc boxes_overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
             && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

# Every supply pin on VDD or VSS, as global_connect has left them. With grid
# on, the grid must also reach every placed instance, which holds only once
# the cells sit on rows.
proc check_supplies {{grid off}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] supply pins off VDD and VSS: [lrange $missing 0 9]"
  }
  if {$grid eq "on"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin on VDD or VSS[expr {$grid eq "on" ? ", grid connected" : ""}]"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc instance_area {pattern} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $total
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Bus bits of every port, as {bterm bus bit width}
proc port_bits {} {
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict incr widths $bus
    }
  }
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits [list $bterm $bus $bit [dict get $widths $bus]]
    } else {
      lappend bits [list $bterm $name 0 1]
    }
  }
  return $bits
}

proc read_pin_order {} {
  set rows {}
  set handle [open [require_file $::pin_order_file]]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line ","]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# SDFH flops have only QN. A Q flop gets an inverter ahead of D, so that QN
# keeps the old Q function. Every other flop keeps its pins.
proc swap_scan_flops {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set swapped 0
  set inverted 0
  set in_regions 0
  set refused {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      set q_pin QN
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      set drive 4
      set q_pin Q
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend refused "[$inst getName] ($master)"
      continue
    } else {
      continue
    }

    set name   [$inst getName]
    set d_net  [[$inst findITerm D] getNet]
    set ck_net [[$inst findITerm CLK] getNet]
    set q_net  [[$inst findITerm $q_pin] getNet]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst

    # The new flop takes the old one's placement region, which the
    # floorplan may have given it.
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$region ne "NULL"} {
      $region addInst $scan
      incr in_regions
    }
    [$scan findITerm CLK] connect $ck_net
    if {$q_net ne "NULL"} {
      [$scan findITerm QN] connect $q_net
    }
    if {$q_pin eq "Q"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
      set inverted_d [odb::dbNet_create $block ${name}_d_n]
      [$inverter findITerm A] connect $d_net
      [$inverter findITerm Y] connect $inverted_d
      [$scan findITerm D] connect $inverted_d
      incr inverted
    } else {
      [$scan findITerm D] connect $d_net
    }
    incr swapped
  }

  if {[llength $refused] > 0} {
    error "no scan equivalent for [llength $refused] flops: [lrange $refused 0 9]"
  }
  global_connect
  puts "scan swap: $swapped flops, $inverted of them with an inverter on D, $in_regions in placement regions"
  return $swapped
}

# Scan enable joins the flops only once they are placed, so that global
# placement does not buffer it. buffer_tree then builds its tree.
# Synthesis ties SE of the clock gates it infers low, which would hold
# their registers in shift, so every clock gate is moved onto scan enable
# and the tie cells left without a load are removed.
proc connect_scan_enable {scan_enable} {
  set block  [ord::get_db_block]
  set se_net [[$block findBTerm $scan_enable] getNet]
  set flops 0
  set gates 0
  set old_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      [$inst findITerm SE] connect $se_net
      incr flops
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm SE]
      set net [$iterm getNet]
      if {$net ne $se_net} {
        if {$net ne "NULL"} {
          $iterm disconnect
          lappend old_nets $net
        }
        $iterm connect $se_net
        incr gates
      }
    }
  }

  set ties 0
  foreach net [lsort -unique $old_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          incr ties
        }
      }
      odb::dbNet_destroy $net
    }
  }
  puts "scan enable: $flops flops, $gates clock gates moved off a constant, $ties tie cells removed"
}

# Port that the clock pin of a flop is fed from, through buffers and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops_of {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[clock_source [$inst findITerm CLK]] eq $clock_port} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order in bands of band_um in y, x ascending and descending in turn
proc serpentine {flops band_um} {
  set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split flops into count chains of equal length, in strips from west to east.
proc split_by_x {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set total [llength $sorted]
  set groups {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set group {}
    foreach item [lrange $sorted $first $last] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
  }
  return $groups
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A chain ending on the first stage of a synchronizer fails the crossing
# check, so such a flop is moved to the head of its chain.
proc keep_synchronizers_off_tail {flops patterns} {
  set tail [lindex $flops end]
  foreach pattern $patterns {
    if {[string match $pattern [$tail getName]]} {
      return [concat [list $tail] [lrange $flops 0 end-1]]
    }
  }
  return $flops
}

# Every SDFH stage inverts from SI to QN. An odd chain ends in an inverter and
# an even one in a buffer, so that every chain shifts without inversion.
proc stitch_chain {flops scan_in scan_out vt} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set previous [[$block findBTerm $scan_in] getNet]

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_qn"]
  }

  set old_net [[$block findBTerm $scan_out] getNet]
  detach_constant_driver $old_net

  set length [llength $flops]
  set cell [expr {$length % 2 ? "INVx2" : "BUFx2"}]
  set tail [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] \
    "scan_tail_[string map {[ _ ] {}} $scan_out]"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $old_net
  if {[llength [$old_net getITerms]] > 1} {
    error "$scan_out is driven by logic other than a tie cell"
  }
  return [list $scan_in $scan_out $length $cell]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Synthesis drives a scan output from a tie cell, often through a port
# buffer. That cone is removed before the chain takes the port.
proc detach_constant_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
  }
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$upstream getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$upstream getBTerms]] == 0} {
    detach_constant_driver $upstream
    odb::dbNet_destroy $upstream
  }
}

proc write_chain_list {chains file} {
  set handle [open $file w]
  puts $handle "# chain scan_in scan_out length tail_cell, then one flop a line"
  foreach chain $chains {
    lassign $chain summary flops
    puts $handle "chain [join $summary { }]"
    foreach inst $flops {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
}

# Buffer tree by recursive bisection of the loads' positions.
proc buffer_tree {net_name max_fanout master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root   [$block findNet $net_name]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }

  set level 0
  set buffers 0
  while {[llength $loads] > $max_fanout} {
    set clusters [bisect $loads $max_fanout]
    set next {}
    set index 0
    foreach cluster $clusters {
      # A net named as its driver stops the Verilog readers, so the two
      # names differ.
      set name "${net_name}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_out]
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      set cx [expr {$sum_x / [llength $cluster]}]
      set cy [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $cx $cy]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  global_connect
  puts "buffer tree on $net_name: $buffers buffers in $level levels, at most $max_fanout loads each"
}

proc bisect {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
                 [bisect [lrange $sorted $half end] $max_fanout]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off before the tree
# and each is hung on the nearest leaf of the register tree after it.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [macros_of fakeram_*] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend detached [list $iterm [$net getName]]
    }
  }
  puts "macro clocks: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]

  # Leaf nets, driven by a buffer of the tree and clocking a flop
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {clk|clock} [$net getName]]} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} {
          set driver [$iterm getInst]
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net [buffered_source $net] {*}[inst_centre $driver]]
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf net of the register tree for the SRAM clock pins"
  }

  set distances {}
  foreach item $detached {
    lassign $item iterm old_name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net source leaf_x leaf_y
      if {$source ne $old_name} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the register tree is fed from $old_name through buffers alone"
    }

    # A buffer of its own beside the SRAM, fed from the net above the leaf,
    # keeps the SRAM's wire and load off the leaf, whose flops' clock slew
    # it had pushed over the limit, and clocks the SRAM with the leaf.
    set leaf_driver ""
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf_driver [$candidate getInst]
      }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set sram [$iterm getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] \
      [$sram getName]_clock]
    set sram_net [odb::dbNet_create $block [$sram getName]_clock_out]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    set sram_box [$sram getBBox]
    set side [expr {2 * $x > [$sram_box xMin] + [$sram_box xMax] ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * int($::sram_clock_offset * [$block getDbUnitsPerMicron])}] $y
    $buffer setPlacementStatus PLACED
    lappend distances [microns $best_distance]
  }
  puts [format "macro clocks: %d SRAM clock buffers beside leaf buffers at most %.1f um away" \
    [llength $detached] [tcl::mathfunc::max 0 {*}$distances]]
}

# Net that feeds this one through buffers alone. A leaf behind a clock
# gate has none, since the SRAMs must stay on the ungated clock.
proc buffered_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Cells that a repair put in the top's MAC buffer band join its fence, so
# that legalization keeps them beside the pins they serve. Where no band
# stands this does nothing.
proc join_band_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup mac_band]
  if {$group eq "NULL"} {
    return
  }
  set band_top [[lindex [[$group getRegion] getBoundaries] 0] yMax]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[[$inst getBBox] yMax] <= $band_top} {
      $group addInst $inst
      incr joined
    }
  }
  puts "band: $joined cells joined the MAC buffer fence"
}

# ----------------------------------------------------------------------------
# Full adders behind input ports
# ----------------------------------------------------------------------------

# The kit's full adder times its sum output from its own carry output, an
# arc from output to output. write_timing_model leaves paths through that
# arc out of a partition's views, which then read such inputs too easy.
# Each full adder in the combinational fan-out of the matching input ports
# is rebuilt from gates of the same threshold voltage: an XOR and an XNOR
# for the inverted sum, a majority gate and an inverter for the inverted
# carry. Returns the count rebuilt.
proc split_port_adders {port_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Combinational fan-out of the ports, up to registers, clock gates and
  # macros
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  if {[llength $pending] == 0} {
    error "no input port matches $port_pattern"
  }
  set seen [dict create]
  set adders {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
          || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match FAx1_* [$master getName]]} {
        lappend adders $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  foreach inst $adders {
    set name [$inst getName]
    if {![regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
      error "full adder $name has an unknown master"
    }
    set nets [dict create]
    foreach pin {A B CI CON SN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    foreach pin {A B CI} {
      if {[dict get $nets $pin] eq "NULL"} {
        error "full adder $name has no net on $pin"
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst

    if {[dict get $nets SN] ne "NULL"} {
      set half [odb::dbNet_create $block ${name}_half_sum]
      set xor [odb::dbInst_create $block [$db findMaster XOR2x1_ASAP7_75t_$flavor] ${name}_half]
      [$xor findITerm A] connect [dict get $nets A]
      [$xor findITerm B] connect [dict get $nets B]
      [$xor findITerm Y] connect $half
      set xnor [odb::dbInst_create $block [$db findMaster XNOR2x1_ASAP7_75t_$flavor] ${name}_sum]
      [$xnor findITerm A] connect $half
      [$xnor findITerm B] connect [dict get $nets CI]
      [$xnor findITerm Y] connect [dict get $nets SN]
    }
    if {[dict get $nets CON] ne "NULL"} {
      set carry [odb::dbNet_create $block ${name}_carry]
      set majority [odb::dbInst_create $block [$db findMaster MAJx2_ASAP7_75t_$flavor] ${name}_majority]
      [$majority findITerm A] connect [dict get $nets A]
      [$majority findITerm B] connect [dict get $nets B]
      [$majority findITerm C] connect [dict get $nets CI]
      [$majority findITerm Y] connect $carry
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_carry_n]
      [$inverter findITerm A] connect $carry
      [$inverter findITerm Y] connect [dict get $nets CON]
    }
  }
  puts "adders: [llength $adders] full adders behind $port_pattern rebuilt from gates"
  return [llength $adders]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# A clock net's sink is a buffer of the tree, a clock gate, a partition's
# clock pin or a leaf (a register or macro). A gate with more sinks than one
# cluster drives buffers of its own, so its output is followed like a
# buffer's.
proc trunk_sink_kind {iterm partition_masters} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
    return buffer
  }
  if {[regexp {^ICG} $master]} {
    return gate
  }
  if {$master in $partition_masters} {
    return partition
  }
  return leaf
}

# The trunk: every net from a clock port through the tree's buffers and
# clock gates whose sinks are buffers, gates or partition clock pins alone,
# as the clock-trunk report counts it. A net with leaves among its sinks is
# followed further but is not trunk.
proc clock_trunk_nets {clock_ports partition_masters} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port drives no net"
    }
    lappend pending [$bterm getNet]
  }
  set seen [dict create]
  set trunk {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sink_count 0
    set leaf_count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sink_count
      set kind [trunk_sink_kind $iterm $partition_masters]
      if {$kind eq "leaf"} {
        incr leaf_count
      } elseif {$kind in {buffer gate}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$sink_count > 0 && $leaf_count == 0} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Every cell with a pin on a trunk net: the drivers and the buffers that
# the trunk feeds, the leaf buffers among them
proc clock_trunk_cells {trunk_nets} {
  set cells [dict create]
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# Boxes {xMin yMin xMax yMax} of the supply straps on one layer
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "no supply straps on $layer_name"
  }
  return $boxes
}

# Whether the span x0..x1, y0..y1, widened by margin in y, meets a strap
proc under_strap {x0 y0 x1 y1 margin boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 - $margin < $by1 && $y1 + $margin > $by0} {
      return 1
    }
  }
  return 0
}

# Rows by their origin's y, each as {xMin xMax orientation}
proc rows_by_y {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Spans {xMin xMax} of the fixed cells (taps and the like) by their row's y
proc fixed_cells_by_row {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Whether the span x0..x1 in the row at y meets one of the spans
proc row_taken {spans y x0 x1} {
  if {![dict exists $spans $y]} {
    return 0
  }
  foreach span [dict get $spans $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# A tree buffer under a strap of the lower trunk layer has no via stack up
# to that layer above its pins, and the detailed router then joins it by a
# run on the layers below. Each trunk cell that stands under such a strap,
# or within margin of it, goes to the nearest row clear of every strap, of
# the fixed cells and of the other trunk cells, keeping its x. All trunk
# cells are then held FIRM, so that legalization moves other cells out of
# their way. Returns the count moved.
proc clear_trunk_cells {cells layer_name margin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int(round($margin_um * $dbu))}]
  # A strap pitch either way holds a clear row wherever rows run
  set reach [expr {int(10.0 * $dbu)}]
  set boxes [strap_boxes $layer_name]
  set rows [rows_by_y]
  set row_ys [lsort -integer [dict keys $rows]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Cells clear where they stand are held first
  set blocked {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[under_strap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin $boxes]} {
      lappend blocked $inst
    } else {
      $inst setPlacementStatus FIRM
    }
  }
  puts "trunk cells: [llength $blocked] of [llength $cells] under $layer_name straps"
  set taken [fixed_cells_by_row]

  foreach inst $blocked {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    # Rows within the search reach, nearest first
    set y_now [$box yMin]
    set near {}
    foreach y $row_ys {
      if {abs($y - $y_now) <= $reach} {
        lappend near [list [expr {abs($y - $y_now)}] $y]
      }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $near] {
      set y [lindex $candidate 1]
      set y1 [expr {$y + $height}]
      if {[under_strap $x0 $y $x1 $y1 $margin $boxes]
          || [under_strap $x0 $y $x1 $y1 0 $macros]
          || [row_taken $taken $y $x0 $x1]} {
        continue
      }
      foreach span [dict get $rows $y] {
        lassign $span row_x0 row_x1 orient
        if {$row_x0 <= $x0 && $x1 <= $row_x1} {
          set best [list $y $orient]
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "trunk cell [$inst getName] has no free row clear of the $layer_name straps"
    }
    $inst setOrient [lindex $best 1]
    $inst setLocation $x0 [lindex $best 0]
    $inst setPlacementStatus FIRM
    dict lappend taken [lindex $best 0] [list $x0 $x1]
  }
  join_band_group
  detailed_placement

  set left 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[under_strap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin $boxes]} {
      incr left
    }
  }
  if {$left > 0} {
    error "$left trunk cells are under $layer_name straps after legalization"
  }
  return [llength $blocked]
}

# Legalization with the trunk cells kept clear of the lower trunk layer's
# straps. A repair may have resized a held cell, so the trunk cells are
# freed, the design legalized, and the cells then cleared and held again.
proc legalize_clear_of_straps {} {
  set trunk_nets [clock_trunk_nets $::trunk_clock_ports $::partition_masters]
  set cells [clock_trunk_cells $trunk_nets]
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  join_band_group
  detailed_placement
  set layer [lindex [dict get $::clock_trunk_layers $::design] 0]
  set moved [clear_trunk_cells $cells $layer $::row_height]
  puts "trunk cells: [llength $trunk_nets] trunk nets, [llength $cells] cells, $moved moved clear of $layer straps"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Total overflow from the congestion table of a logged global route
proc route_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> h v total]} {
    error "no congestion table in $log"
  }
  return $total
}

# Routed wires on the router's checker, with the marker count
proc require_clean_route {report} {
  set count [detailed_route_drc_count $report]
  if {$count > 0} {
    error "$count routing violations left, see $report"
  }
  puts "routing: no violations"
}

proc detailed_route_drc_count {report} {
  if {![file exists $report]} {
    error "no routing violation report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Engineering change on the routed layout
# ----------------------------------------------------------------------------

# Each signal net's pins and their cells' places, so that the nets an ECO
# touches can be found and routed again
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc worst_slack_of {kind} {
  with_output_to_variable text [list report_worst_slack -$kind -digits 3]
  if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} {
    error "no worst $kind slack in: $text"
  }
  return $slack
}

# Data pins whose slew misses its limit on the extracted layout, or the
# tighter target given, read from the timer's report. Clock pins are left
# to the tree's own buffers.
proc slew_violators {{target ""}} {
  if {$target ne ""} {
    set_max_transition $target [current_design]
  }
  with_output_to_variable text {report_check_types -max_slew -violators}
  set count [sta::max_slew_violation_count]
  if {$target ne ""} {
    read_constraints
  }
  set pins {}
  set read 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    incr read
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "slew report names $pin, which the layout does not have"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend pins $pin
    }
  }
  if {$read == 0 && $count > 0} {
    error "$count slew misses, none read from the report"
  }
  return [lsort -unique $pins]
}

# Threshold voltage suffix of a kit cell
proc cell_flavor {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    error "$master_name is no kit cell"
  }
  return $flavor
}

# Makes the driver of each missing data net stronger. A buffer or inverter
# takes a strong drive of its own flavor, and another cell or a partition
# pin gets a strong buffer beside it. The routed detours of the strip's
# nets, not their drivers' place, set these slews, so a stronger driver
# mends them without the new stages that a repair by wire length adds.
set ::eco_port_buffers 0
proc strengthen_slew_drivers {pins} {
  set block [ord::get_db_block]
  set changed 0
  set drivers {}
  foreach pin $pins {
    regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]

    # An input port drives the long wire with the driver that the SDC
    # gives it, and timing repair can leave the port's buffer by a far
    # register. A strong buffer at the port takes the wire over; the port's
    # own wire to it stays kept.
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$port ne ""} {
      if {[$net getName] in $drivers} {
        continue
      }
      lappend drivers [$net getName]
      set box [$port getBBox]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      incr ::eco_port_buffers
      insert_buffer -net [get_nets [$net getName]] \
        -buffer_cell [get_lib_cells */BUFx4f_ASAP7_75t_SL] \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name eco_port_buffer_$::eco_port_buffers -net_name eco_port_net_$::eco_port_buffers
      $net setDoNotTouch $kept
      puts "eco: [$port getName] drives a slew miss at $pin, buffered at the port"
      incr changed
      continue
    }
    if {[$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_box [$iterm getBBox]
      }
    }
    if {$driver eq "" || [$driver getName] in $drivers} {
      continue
    }
    lappend drivers [$driver getName]
    set master_name [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock]} {
      set flavor SL
    } else {
      set flavor [cell_flavor $master_name]
    }
    if {[regexp {^BUFx} $master_name]} {
      set target BUFx12f_ASAP7_75t_$flavor
    } elseif {[regexp {^INVx} $master_name]} {
      set target INVx11_ASAP7_75t_$flavor
    } else {
      set target ""
    }
    if {$target eq $master_name && [$driver getName] eq $inst_name} {
      puts "eco: [$driver getName] ($master_name) is already strong, [$net getName] kept"
    } elseif {$target eq $master_name} {
      # A strong driver that still misses drives a long detour, which a
      # buffer halfway to the missing pin splits.
      set load [$block findInst $inst_name]
      lassign [inst_centre $driver] x1 y1
      lassign [inst_centre $load] x2 y2
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [get_lib_cells */$target] \
        -load_pins [get_pins $pin] \
        -location [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]]
      incr changed
    } elseif {$target ne ""} {
      replace_cell [get_cells [$driver getName]] [get_lib_cells */$target]
      incr changed
    } else {
      set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      insert_buffer -net [get_nets [$net getName]] \
        -buffer_cell [get_lib_cells */BUFx12f_ASAP7_75t_$flavor] \
        -location [list [microns $x] [microns $y]]
      incr changed
    }
  }
  return $changed
}

# Routes again only the nets whose pins changed or whose cells moved since
# the snapshot. Returns their number.
proc reroute_changed {before} {
  set after [net_snapshot]
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental -allow_congestion
  return $touched
}

# ----------------------------------------------------------------------------
# Clock transition on the routed layout
# ----------------------------------------------------------------------------
# No stage before the ECO holds a clock net to the grade's 60 ps: the tree
# builder and repair_design size clock buffers from placement estimates, and
# the trunk rule then keeps long nets on the trunk layers. So the ECO judges
# every clock net on the extracted layout.
#
# The flow's extraction reads the wire's share of a long clock net's slew
# lower than sign-off's. On PR31's clock nets the wire's share at the far
# pin (the root of the difference of the squares of the pin's and the
# driver's slews) read up to 1.46 times larger at sign-off, on the long
# nets below clock gates that climb to the trunk layers, while the
# drivers' own slews agreed within 3 ps. A load pin is therefore judged by
# its driver's slew and its wire share scaled by clock_wire_factor.
proc clock_pin_estimate {driver_slew pin_slew} {
  set wire [expr {sqrt(max(0.0, $pin_slew * $pin_slew - $driver_slew * $driver_slew))}]
  set wire [expr {$wire * $::clock_wire_factor}]
  return [expr {sqrt($driver_slew * $driver_slew + $wire * $wire)}]
}

proc sta_slew {object} {
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $object]"
  }
  return $slew
}

# A clock net's worst estimate, its driving instance ("" for a port) and
# the names of its load pins whose estimate exceeds the target
proc clock_net_state {net target} {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "clock net [$net getName] is unknown to the timer"
  }
  set driver ""
  set driver_slew 0.0
  set loads {}
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      regexp {^(.+)/[^/]+$} [get_full_name $pin] -> inst_name
      set driver [[ord::get_db_block] findInst $inst_name]
      set driver_slew [sta_slew $pin]
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    if {[get_property $port direction] eq "input"} {
      set driver_slew [sta_slew $port]
    }
  }
  set worst $driver_slew
  set far {}
  foreach pin $loads {
    set estimate [clock_pin_estimate $driver_slew [sta_slew $pin]]
    set worst [expr {max($worst, $estimate)}]
    if {$estimate > $target} {
      lappend far [get_full_name $pin]
    }
  }
  return [list $worst $driver $far]
}

# The clock nets whose estimate exceeds the target, worst first, each as
# {estimate net_name}
proc clock_slew_misses {target} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst [lindex [clock_net_state $net $target] 0]
    if {$worst > $target} {
      lappend misses [list $worst [$net getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $misses]
}

# The clock nets that the repair would still change: above the target with
# a driver that can be made stronger, or above the limit
proc clock_repairs_due {target limit} {
  set block [ord::get_db_block]
  set due 0
  foreach miss [clock_slew_misses $target] {
    lassign $miss estimate net_name
    lassign [clock_net_state [$block findNet $net_name] $target] estimate driver
    if {$driver eq ""} {
      continue
    }
    set into_partition 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::partition_masters} {
        set into_partition 1
      }
    }
    if {$into_partition} {
      continue
    }
    if {$estimate > $limit || [stronger_clock_driver [[$driver getMaster] getName]] ne ""} {
      incr due
    }
  }
  return $due
}

# The next stronger clock driver of the same kind and flavor, or "" at the
# strongest: tree buffers climb the tree's own list, clock gates their
# drive strengths.
proc stronger_clock_driver {master_name} {
  if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    if {$drive >= 5} {
      return ""
    }
    return ICGx[expr {$drive + 1}]_ASAP7_75t_$flavor
  }
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return ""
  }
  foreach candidate $::clock_buffers {
    regexp {^BUFx(\d+)f?_ASAP7_75t_} $candidate -> candidate_drive
    if {$candidate_drive > $drive} {
      regsub {_ASAP7_75t_\w+$} $candidate _ASAP7_75t_$flavor stronger
      return $stronger
    }
  }
  return ""
}

# Mends the clock nets above the target: a driver is made stronger step by
# step while the net's estimate, on its extracted wire, stays above the
# target. A net whose strongest driver still leaves it above the grade's
# limit gets a repeater halfway to its far pins, whose wire the next
# extraction judges; below the limit the estimate's margin is left to
# stand, since a repeater adds its delay to every register below it.
# Clock nets into a partition feed the balanced partition branch and are
# reported, not changed. Returns the number of changes.
set ::clock_repeaters 0
proc repair_clock_slews {target limit} {
  set block [ord::get_db_block]
  set changes 0
  foreach miss [clock_slew_misses $target] {
    lassign $miss estimate net_name
    set net [$block findNet $net_name]
    lassign [clock_net_state $net $target] estimate driver far
    set into_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::partition_masters} {
        set into_partition 1
      }
    }
    if {$driver eq "" || $into_partition} {
      puts [format "eco: clock net %s at %.1f ps is left to the branch's own sizing" $net_name $estimate]
      continue
    }
    set inst $driver
    set from [[$inst getMaster] getName]
    while {$estimate > $target} {
      set stronger [stronger_clock_driver [[$inst getMaster] getName]]
      if {$stronger eq ""} {
        break
      }
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$stronger]
      incr changes
      lassign [clock_net_state $net $target] estimate driver far
    }
    set to [[$inst getMaster] getName]
    puts [format "eco: clock net %s driver %s %s -> %s, estimate %.1f ps" \
            $net_name [$inst getName] $from $to $estimate]
    if {$estimate <= $limit} {
      continue
    }
    set far [lindex [clock_net_state $net $limit] 2]
    # A few far pins lie in different directions from the driver, each
    # gets its own repeater; many, such as a leaf cluster, share one.
    lassign [inst_centre $inst] x1 y1
    if {[llength $far] <= 4} {
      set groups [lmap pin_name $far {list $pin_name}]
    } else {
      set groups [list $far]
    }
    foreach group $groups {
      set x2 0.0
      set y2 0.0
      foreach pin_name $group {
        regexp {^(.+)/[^/]+$} $pin_name -> load_name
        lassign [inst_centre [$block findInst $load_name]] x y
        set x2 [expr {$x2 + double($x) / [llength $group]}]
        set y2 [expr {$y2 + double($y) / [llength $group]}]
      }
      incr ::clock_repeaters
      set repeater [insert_buffer -net [get_nets $net_name] -load_pins [get_pins $group] \
        -buffer_cell [get_lib_cells */[lindex $::clock_buffers end-1]] \
        -location [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]] \
        -buffer_name eco_clock_repeater_$::clock_repeaters \
        -net_name eco_clock_net_$::clock_repeaters]
      set repeater_inst [$block findInst [get_full_name $repeater]]
      if {$repeater_inst eq "NULL"} {
        error "eco: the repeater on $net_name is not in the layout"
      }
      foreach iterm [$repeater_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      puts "eco: clock net $net_name: repeater [$repeater_inst getName] for [llength $group] far pins"
      incr changes
    }
  }
  return $changes
}

# Repairs setup and hold on the extracted routed layout, then routes again
# only the nets whose pins changed or whose cells moved. Returns the number
# of nets routed again.
proc eco_timing_round {setup_margin hold_margin slew_pins clock_target clock_limit} {
  set before [net_snapshot]
  remove_fillers
  global_route -start_incremental
  set clock_changes [repair_clock_slews $clock_target $clock_limit]
  puts "eco: $clock_changes clock drivers strengthened or repeated"
  drop_spare_hold_buffers $setup_margin $hold_margin
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  unset_dont_use $::hold_cells
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  set_dont_use $::hold_cells
  set strengthened [strengthen_slew_drivers $slew_pins]
  puts "eco: $strengthened drivers strengthened for slew"
  join_band_group
  detailed_placement
  run_hook TRUNK_ROUTING_HOOK required
  return [reroute_changed $before]
}

# Hold buffers are sized at the tree stage from placement estimates, and
# on the extracted layout some are no longer needed. Those on paths short
# of the setup margin whose endpoint keeps more than the hold margin are
# taken out, and the hold repair that follows puts back what the extracted
# layout needs.
proc drop_spare_hold_buffers {setup_margin hold_margin} {
  set spare {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                      -group_path_count 2000 -endpoint_path_count 1] {
    set endpoint [$path_end pin]
    if {[get_property $endpoint slack_min] <= $hold_margin} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match hold* $name] && [lsearch -exact $spare $name] < 0} {
        lappend spare $name
      }
    }
  }
  puts "eco: [llength $spare] hold buffers on paths short of the setup margin taken out"
  if {[llength $spare] > 0} {
    remove_buffers {*}$spare
  }
}

# A round on slews alone, for the misses that the new routes of a timing
# round bring
proc eco_slew_round {slew_pins} {
  set before [net_snapshot]
  remove_fillers
  global_route -start_incremental
  set strengthened [strengthen_slew_drivers $slew_pins]
  puts "eco: $strengthened drivers strengthened for slew"
  join_band_group
  detailed_placement
  return [reroute_changed $before]
}

# Detailed routing of an ECO's changed nets, then fill and checks. A call
# that stops with violations left is continued from its wires.
proc finish_eco_route {report_dir} {
  set drc_report [file join $report_dir eco_drc.rpt]
  for {set pass 1} {$pass <= 4} {incr pass} {
    detailed_route -output_drc $drc_report -verbose 1
    if {[detailed_route_drc_count $drc_report] == 0} {
      break
    }
  }
  require_clean_route $drc_report
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  check_supplies on
  check_antennas
}
