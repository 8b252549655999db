# ============================================================================
# setup.tcl   Port partition design and flow settings
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design          port_group
set build_dir       [setting LAYOUT_DIR     $repo_dir/build/port_group]
set netlist         [setting NETLIST        $build_dir/synth.v]
set sdc_file        [setting SDC            $repo_dir/constraints/port_group.func.sdc]
set grade_file      [setting GRADE          $repo_dir/grade/long_life.tcl]
set pin_order_file  [setting PIN_ORDER      $repo_dir/views/mac_pin_order.csv]
set extra_liberty   {}

file mkdir $build_dir

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.53
# The outline was sized at RTL freeze and stays, so that a later netlist
# moves neither the top's floorplan nor its bumps. The derivation below
# still runs and reports the utilization at this outline.
set frozen_die          {149.472 225.180}
# The clock trunk starts at the clock port; no hardened block ends it.
set trunk_clock_ports   {clk}
set partition_masters   {}
set lanes               4
set core_margin         1.08
set x_grid              0.432
set row_height          0.27

# The die is 2:1 only at the top, so the partition's aspect follows from the
# top's strip (82.2 um for its centre-cut wires, rounded up), channels and
# edges (see the top's setup).
set top_strip_height    83.0
set top_channel         7.776
set top_side_edge       1.296
set top_south_edge      1.08
set top_north_edge      2.16

# An SRAM's lane is the first index in its instance name. The 256x128 is
# the low-priority FIFO, and the 256x64 named input_buffer is the input buffer.
set lane_pattern         {(\d+)}
set input_buffer_pattern {input_buffer}
set mac_ready_buffer     BUFx4f_ASAP7_75t_SL

set macro_halo          1.08
set hold_keepout_width  3.24

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set mac_pin_layer       M5
set north_pin_layers    {M3 M5}
set north_global_ports  {clk rst_n frame_rst_n cfg_run scan_en scan_in scan_out}

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------
set signal_layers       M2-M6
set supply_pin_layer    M6

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Latency costs the ports twice under the grade's derates, once at setup
# and once at hold, so the tree takes strong SLVT buffers and wide clusters.
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_buffers       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew      40
set clock_cluster_size  64
set clock_cluster_span  60
# An SRAM's clock pin loads 25 fF, on which a BUFx4 gave 85 ps against the
# grade's 60 ps clock transition. A BUFx12f loaded the leaf's parent net
# enough to cost the top-facing inputs 5 ps of setup.
set sram_clock_buffer   BUFx6f_ASAP7_75t_SL
set sram_clock_offset   2.5
set hold_margin         8
# Setup slack that the last repair on the routed layout aims for
set eco_setup_margin    3
# Slew in ps below which the ECO leaves a data net's driver, and its rounds
set eco_slew_target     115
# Clock transition in ps at the slow corner above which the ECO makes a
# clock net's driver stronger, 5 ps below the grade's 60 ps; the limit above
# which a net at its strongest driver gets a repeater; and the factor on a
# clock wire's share of the slew by which sign-off's extraction may exceed
# the flow's (repair_clock_slews in flow/common.tcl)
set clock_slew_target   55
set clock_slew_limit    60
set clock_wire_factor   1.3
set eco_rounds          3
# Percent of the 120 ps limit kept free, since sign-off extraction reads
# a few nets slower than the router's estimate
set slew_margin         10

# The platform bars the HB delay cells with the other small cells. Hold
# repair takes them, which needs far fewer cells than buffers.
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
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
set synchronizer_first_stages {}
set scan_tree_fanout    24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQN*}
