# ============================================================================
# setup.tcl   Top level design and flow settings
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design          switch_core
set build_dir       [setting LAYOUT_DIR     $repo_dir/build/switch_core]
set netlist         [setting NETLIST        $build_dir/synth.v]
set sdc_file        [setting SDC            $repo_dir/constraints/switch_core.func.sdc]
set grade_file      [setting GRADE          $repo_dir/grade/long_life.tcl]
set pin_order_file  [setting PIN_ORDER      $repo_dir/views/mac_pin_order.csv]
set partition_views [setting PARTITION_VIEWS $repo_dir/build/port_group/views]
set partition_lef   [file join $partition_views port_group.lef]
set extra_liberty   [list [file join $partition_views port_group_%s.lib]]

file mkdir $build_dir

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set partitions          {u_port_group0 u_port_group1 u_port_group2 u_port_group3}
set partition_masters   {port_group}
set trunk_clock_ports   {clk axil_clk}
set x_grid              0.432
set row_height          0.27
set core_margin         1.08
# The MAC ports' buffers stand in a band of rows between the die's south
# edge and the partitions. The same margin on the west and east edges keeps
# the outline at 2:1 without taking height from the strip.
set mac_band_height     4.32
set mac_band_gap        0.54
set die_edge            [expr {$core_margin + $mac_band_height}]
set mac_buffer_cell     BUFx2_ASAP7_75t_R
set mac_strap_clearance 0.3
set channel             7.776
set partition_halo      1.08

# Strip height from the wires that cross its centre cut east to west. Only
# M4 and M6 are counted, since M2 serves the cells. Their 20.8 + 15.6 tracks
# per um, of which 60% go to long wires, give 21.9 wires per um of height.
set centre_cut_wires    1800
set long_wire_tracks    21.9
set strip_minimum       [expr {$centre_cut_wires / $long_wire_tracks}]

set bank_gap            30.24
set bank_spacing        0.54
set macro_halo          1.08
set hold_keepout_width  3.24

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set mac_pin_layer       M5
set axil_pin_span       80
set control_pin_span    24

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------
set signal_layers       M2-M7
set bump_pitch          32.4
set bump_pad            16.0
# Feed points along each M9 strap under a pad, from the bump's centre
set bump_feed_offsets   {-6.0 -3.0 0.0 3.0 6.0}
# M7 power straps over the partitions, VDD and VSS in each pitch
set partition_m7_pitch  3.6

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree's spread under the derates costs every path that leaves it, so
# the buffers are SLVT, as in the partition.
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_buffers       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew      40
set clock_cluster_size  64
set clock_cluster_span  60
# An SRAM's clock pin loads 25 fF, on which a BUFx4 gave 85 ps against the
# grade's 60 ps clock transition.
set sram_clock_buffer   BUFx12f_ASAP7_75t_SL
set sram_clock_offset   2.5
set hold_margin         8
# Percent of the 120 ps limit kept free, since sign-off extraction read
# 48 long strip nets up to 156 ps where the router's estimate met 120. A
# repair on the extracted layout buffered such nets with weak cells and lost
# 50 ps of setup, so the margin is taken before routing.
set slew_margin         20
# Setup slack that the last repair on the routed layout aims for
set eco_setup_margin    3
# Setup slack that the MAC inputs into the partitions keep on the extracted
# layout, and the cells, least delay first, of which the ECO may put one
# ahead of the partition branch (flow/switch_core/eco.tcl)
set partition_branch_margin 5
set partition_branch_cells  {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Slew in ps below which the ECO leaves a data net's driver, and its rounds.
# The top's later rounds left the router unable to close the strip's south
# edge, so it takes one.
set eco_slew_target     115
# Clock transition in ps at the slow corner above which the ECO makes a
# clock net's driver stronger, 5 ps below the grade's 60 ps; the limit above
# which a net at its strongest driver gets a repeater; and the factor on a
# clock wire's share of the slew by which sign-off's extraction may exceed
# the flow's (repair_clock_slews in flow/common.tcl)
set clock_slew_target   55
set clock_slew_limit    60
set clock_wire_factor   1.3
set eco_rounds          1
# The partition's mean clock arrival at its registers, written with its
# slow and fast views
source [require_file [file join $partition_views port_group_insertion.tcl]]
source [require_file [file join $partition_views port_group_insertion_fast.tcl]]

# Partition clock branch, and delay cells that bring the top's registers
# and axil_clk's to the partitions' registers
set partition_branch_rise  6.0
set partition_port_drop    3.0
set partition_root_buffer  BUFx24_ASAP7_75t_SL
set partition_pair_buffer  BUFx24_ASAP7_75t_SL
set clock_wire_rule        CTS_NDR_0
set core_delay_cell        BUFx4_ASAP7_75t_SL
set core_delay_fine_cell   BUFx2_ASAP7_75t_SL
set core_delay_aim         5.0
set core_delay_limit       12
set core_delay_spacing     8.0

# axil_clk's source latency is 30 to 120 ps, 75 ps on the mean.
set axil_source_offset     75
# The coarse cell drives a trunk wire of about 8 um on M6 and M7. The RVT
# delay cell reached 60.3 ps at the next cell's input at SS (clock
# transition limit 60 ps); the LVT one has a fifth less output transition
# at that load and about 90 ps of delay there.
set axil_coarse_cell       HB4xp67_ASAP7_75t_L
set axil_coarse_step       90
set axil_fine_cell         BUFx4_ASAP7_75t_L
set axil_fine_step         25
set axil_delay_limit       12
set axil_delay_spacing     8.0

set hold_cells          {HB*xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Rows take the implant of the cells beside them, so fill comes in every
# threshold voltage.
set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                         FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable         scan_en
set scan_chains {
  clk      {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
  axil_clk {{scan_in[10] scan_out[10]}}
}
set synchronizer_first_stages {*reset_sync.stage*}
set scan_tree_fanout    24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.55
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQN*}
