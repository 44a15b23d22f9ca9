# Tracker layout settings

set design tracker
set build $::env(TRACKER_BUILD)
set reports $build/reports
file mkdir $reports

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Read the platform's technology and cell views, which sign-off reads too; the kit's own technology
# view names its top via rules differently, so a grid made with it cannot be read there.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corner_names {slow typ fast}
set cell_libs(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdfbbp_1}

# Lane abstract
set lane_views $::env(TRACKER_LANE_VIEWS)
set lane_lef $lane_views/lane.lef
foreach corner $corner_names { set lane_libs($corner) $lane_views/lane_$corner.lib }
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 9.6
set core_margin_y 7.56
set strip_width 250.0
set strip_gap 20.0
set lane_channel 20.0
set lane_orientation R0
set slice_width 110.0
set slice_margin 30.0
set slice_patterns {u_distributor?u_slice%d?* u_egress?u_slice%d?*}
set middle_width 110.0
set middle_gap 4.0
set middle_patterns {u_distributor?u_half%d?* u_egress?u_half%d?*}
set fence_density 0.5
set west_pin_span 360.0
set west_pin_layers {Metal3}
set tone_pin_length 1.0
# Rows above lane 0 and below lane 3 hold the tone ports' buffers. The rows within the lanes' halo
# are cut, so fifteen rows leave twelve.
set tone_port_rows 15
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
set rail_width 0.44
set strip_stripe_layer TopMetal1
set strip_stripe_width 2.2
set strip_stripe_pitch 75.6
set strip_stripe_offset 13.6
set die_stripe_layer TopMetal2
set die_stripe_width 2.2
# Cross each row of port buffers, at the north and the south edge, with a strap of either supply.
# The bands are 56.7 um tall. On the die of release 1.4, 6,206.76 um tall, a pitch of 75.0 um left
# the north band without a VDD strap, and the grid builder added a short one; from 74.25 to
# 74.45 um each band holds a strap of either supply.
set die_stripe_pitch 74.4
set die_stripe_offset 10.0
set lane_supply_layer TopMetal1

# Scan
set scan_chains 8
set lane_scan_chains 4
set clock_gate_cell sg13g2_slgcp_1
set scan_swap {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set synchronizer_pattern {*reset_sync*}
set scan_row 20.0

# Global placement
set place_density 0.85
set place_seed 1
set reset_cell_inset 20.0
set reset_cell_step 12.0

# Detailed placement
set max_displacement 60
set setup_margin 0.0
set repair_passes 20
# The strip's reset reaches about 200 flops and the tie of the flops without a reset about 4,400,
# both along the whole 6.3 mm strip. Repair alone buffers such a net as one chain through its
# sinks, 7 ns long, which misses the shift mode's reset bound of one period from rst_n. A spine of
# strong buffers, one for each band of this height, feeds a buffer in each band instead.
set reset_band_height 400.0
set reset_spine_buffer sg13g2_buf_16
set reset_band_buffer sg13g2_buf_8
set reset_bypass_cell sg13g2_mux2_2
set tie_high_cell sg13g2_tiehi

# Spare cells
# The modules hold the lane's cells, but the high tie stands in the middle of the gate row and a low
# tie at the end of the flop row, because at the row's end the high tie left a port buffer 101 um
# away. The grid is narrower and its rows farther apart than the lane's, to fit the 250 um strip,
# which took 179 modules for the cells of the placed strip against 203 on the lane's grid.
set spare_layout {
  {
    {flop sg13g2_sdfrbpq_1 {D low1 SCD low1 SCE low1 RESET_B high CLK clock}}
    {mux sg13g2_mux2_1 {A0 low1 A1 low1 S low1}}
    {low1 sg13g2_tielo {L_LO low1}}
  }
  {
    {low0 sg13g2_tielo {L_LO low0}}
    {nor0 sg13g2_nor2_1 {A low0 B low0}}
    {nand0 sg13g2_nand2_1 {A high B high}}
    {inv0 sg13g2_inv_1 {A low0}}
    {high sg13g2_tiehi {L_HI high}}
    {xor sg13g2_xor2_1 {A low1 B low1}}
    {buf sg13g2_buf_2 {A low0}}
    {inv1 sg13g2_inv_1 {A low0}}
    {nand1 sg13g2_nand2_1 {A high B high}}
    {nor1 sg13g2_nor2_1 {A low0 B low0}}
  }
}
set spare_pitch_x 130.0
set spare_pitch_y 105.0
set spare_search 110.0
set spare_reach 100.0
set spare_spacing 60.0
set spare_margin 4.0
set spare_halo 0.0
set revision_ties *u_revision.g_bit*

# Modules near the event counters' low bits hold eight multiplexers, so that a fix of seven of these
# bits, as in release 1.3, leaves each module at least one. A fixed register has a module centre
# within 85 um, the grid's reach, with every multiplexer of it within 13 um of that centre, so it
# takes none farther than 98 um and only modules within 111 um of it can lose one. The distance is
# judged at the grid point, with room for modules that stand off theirs.
set spare_counter_registers {^u_config\.(commit|reject|malformed)_count\[[0-2]\]}
set spare_counter_distance 130.0
set spare_counter_layout {
  {
    {low2 sg13g2_tielo {L_LO low2}}
    {mux1 sg13g2_mux2_1 {A0 low2 A1 low2 S low2}}
    {mux2 sg13g2_mux2_1 {A0 low2 A1 low2 S low2}}
    {mux3 sg13g2_mux2_1 {A0 low3 A1 low3 S low3}}
    {mux4 sg13g2_mux2_1 {A0 low3 A1 low3 S low3}}
    {low3 sg13g2_tielo {L_LO low3}}
  }
  {
    {flop sg13g2_sdfrbpq_1 {D low1 SCD low1 SCE low1 RESET_B high CLK clock}}
    {mux sg13g2_mux2_1 {A0 low1 A1 low1 S low1}}
    {low1 sg13g2_tielo {L_LO low1}}
  }
  {
    {low0 sg13g2_tielo {L_LO low0}}
    {nor0 sg13g2_nor2_1 {A low0 B low0}}
    {nand0 sg13g2_nand2_1 {A high B high}}
    {inv0 sg13g2_inv_1 {A low0}}
    {high sg13g2_tiehi {L_HI high}}
    {xor sg13g2_xor2_1 {A low1 B low1}}
    {buf sg13g2_buf_2 {A low0}}
    {inv1 sg13g2_inv_1 {A low0}}
    {nand1 sg13g2_nand2_1 {A high B high}}
    {nor1 sg13g2_nor2_1 {A low0 B low0}}
  }
  {
    {low4 sg13g2_tielo {L_LO low4}}
    {mux5 sg13g2_mux2_1 {A0 low4 A1 low4 S low4}}
    {mux6 sg13g2_mux2_1 {A0 low4 A1 low4 S low4}}
    {mux7 sg13g2_mux2_1 {A0 low5 A1 low5 S low5}}
    {low5 sg13g2_tielo {L_LO low5}}
  }
}

# Judge holes with each tie polarity as a kind, as the check's reach after a fix does.
set spare_ties_apart 1

# Clock tree
set repair_corners {slow fast}
# Liberty's fanout limit of 8 binds the clock nets too.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.15
# Largest gap between the strip registers' mean arrival and the lane registers' mean arrival.
set lane_balance_limit 0.1
set insertion_limit 5.1
# The lane's view gives its mean insertion, and its latest register stands up to 0.15 ns later at the slow corner.
set lane_late_allowance 0.2
set hold_margin 0.1
set tree_setup_margin 0.0

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
# Diodes go on rows within this distance of a lane pin, and pins with no row so near get none.
# The strip's edge stands 20 um west of the lane pins.
set diode_reach 30.0

# Detailed routing
# Decap cells break rule M1.b, so the rows get fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600
set antenna_rounds 3
