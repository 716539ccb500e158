# ============================================================================
# pfe_settings.tcl : layout settings of pfe by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set thread_count            8
set top_module              pfe
set site_name               asap7sc7p5t
set signal_layers           M2-M7
set clock_layers            M4-M7
set top_signal_layer        M7
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL* DHL*}
# The kit's delay cells, barred with the other xp cells but let in for hold
# repair alone: HB4xp67 gives about twice the delay of BUFx2 per um2.
set hold_delay_cells        {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set tech_lef                asap7_tech_1x_201209.lef
set cell_lefs               {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean of all layers, which is nearly three times as resistive.
set clock_wire_layer        M5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the RTL freeze, derived once from 54% utilization of the core
# less the keep-out, a width of 1.5 times the height and a keep-out of a
# fifth of the height (specification, section 9)
set core_size_x             229.662
set core_size_y             153.090
set keepout_size            30.51
set core_margin             2.16
set macro_halo_x            2.16
set macro_halo_y            1.08

# Macro groups: master, count and channel between the pin edges of a pair
set fifo_master             fakeregfile_64x64
set fifo_count              8
set fifo_channel            20.0
set fifo_row_gap            0.96
set context_master          fakeram_256x128
set context_count           2
set context_channel         14.0
set tag_master              fakeram_256x64
set tag_count               4
set tag_channel             10.0
set tag_pair_gap            4.32
set tag_east_offset         8.0
set east_logic_width        10.0
set clock_pin_clearance     4.0
set north_south_clearance   20.0

# Soft blockages keep global placement out of channels narrower than this
set soft_channel_width      16.0

# Pins: layers by edge and the gap between the two south clock pins
set horizontal_pin_layers   {M4 M6}
set vertical_pin_layers     {M5 M7}
set clock_pin_layer_south   M5
set clock_pin_layer_west    M6
set clock_pin_gap           1.0
set pin_corner_avoidance    2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25
set tap_reach               30.0
set rail_width              0.018
set m5_strap                {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set m6_strap                {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap                {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}

# V6 cuts under wide M6 and M7 straps need 45 nm spacing, which the
# default via array (34 nm) breaks.
set m6_m7_cut_pitch         {0.08 0.08}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count        16
set scan_flop_map           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master           DLLx1_ASAP7_75t_R
set scan_enable_port        scan_en
set scan_enable_buffer      BUFx4_ASAP7_75t_R
set scan_trunk_buffer       BUFx12f_ASAP7_75t_R
set scan_enable_fanout      24
set functional_clocks       {core_clk fab_clk mac_rx_clk}
set asynchronous_inputs     {core_rst_n fab_rst_n mac_rx_rst_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.62
set place_timing_driven     1
set place_repair_timing     1
set place_seed              1
set global_route_adjustment 0.25
set max_displacement        {40 8}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set image_width             1600
