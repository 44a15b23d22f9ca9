# Lane layout settings

set design lane
set build $::env(LANE_BUILD)
set reports $build/reports
file mkdir $reports

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Read the platform's technology and cell views, which sign-off reads too; the kit's own technology
# view names its top via rules differently, so a grid made with it cannot be read there.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set macro_lefs [lmap macro $macros { string cat $kit/sg13g2_sram/lef/$macro.lef }]
set corner_names {slow typ fast}
set cell_libs(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(typ)  typ_1p20V_25C
set macro_corner(fast) fast_1p32V_m55C
foreach corner $corner_names {
  set macro_libs($corner) [lmap macro $macros { string cat $kit/sg13g2_sram/lib/${macro}_$macro_corner($corner).lib }]
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdfbbp_1}

# Floorplan
set site CoreSite
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set target_utilization 0.52
# Height over width of the tracker die, whose stack sizes come from the tracker's own settings
set outline_aspect 3.0
set tracker_settings [file join [file dirname [info script]] .. tracker settings.tcl]
# Clock tree, hold and repair cells on top of the scan netlist: the routed lane of the folded RTL
# added 10.0% (8.3% before the area recovery), and the tone inputs' earliest budget of -0.2 ns adds
# hold cells on 269 pins.
set repair_allowance 0.10
# Spare modules on their grid take 3.0% of the scan netlist's area (162 modules on the outline of
# release 1.1, 27,042 um2 of 891,017).
set spare_allowance 0.031
set least_logic_width 120.0
set corridor_width 120.0
set macro_halo 6.0
set pin_channel 58.0
set pair_gap 14.0
set south_channel 26.0
set north_margin 6.0
# Share of the spare column height that goes between the pairs, and the rest opens above the diagonal memory
set spare_between_pairs 0.0
set tone_region_height 260.0
set tone_region_bottom 0.0
# Rows at the corridor's north end for the tone input buffers, so that a tone pin loads its
# driver with one buffer and not with the corridor wire
set tone_input_height 68.04
set tone_pin_pitch 0.48
# Tone pins reach three Metal3 tracks into the die, where the smallest pin crossed one. With one,
# detailed routing found too few ways into 269 pins of 0.48 um pitch at each edge and left
# about 200 faults there.
set tone_pin_width 0.2
set tone_pin_depth 1.26
set signal_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set west_pin_layers Metal3
set tone_pin_layers {Metal2 Metal4}

# Power grid
set rail_width 0.44
set strap_layer Metal5
# Straps lie between two rails, so that the via stacks from the rails to TopMetal1 stay free.
set strap_width 1.6
set strap_pitch 52.92
set strap_offset 12.8
set macro_strap_width 2.0
set macro_strap_pitch 24.0
set macro_strap_offset 6.0
set pin_stripe_layer TopMetal1
set pin_stripe_width 2.2
set pin_stripe_pitch 75.6
set pin_stripe_offset 13.6

# Scan
set scan_chains 4
set scan_swap {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_tie_cell {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1
set scan_row_height 30.0
set scan_hop_limit 150.0
set scan_hop_cell {sg13g2_buf_2 A X}

# Global placement
set place_density 0.85
# The seed check of make lane-seed-check places again with seeds 2 and 3.
set place_seed [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
# The reset synchroniser and its bypass stand this far inside the core's west edge, a cell a step
set reset_cell_inset 20.0
set reset_cell_step 12.0

# Detailed placement
set max_displacement 60
# A memory's read data capture flop farther than this from its pin is brought beside it
set capture_reach 40.0

# Spare cells
# One module holds two rows: the flop, the mux and a low tie below, the gates with the high tie in
# their middle and the other low tie above. At the row's end the high tie left three cells 101 um
# away. The flop's clock joins the tree as a sink.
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
# A module's farthest kind stands about 10 um from its centre, so grid points 85 um apart leave
# every cell a whole module within 100 um. Holes take a module where the reach has less than the
# margin left, which covers the legalizer's rounding of a cell's place.
set spare_pitch_x 170.0
set spare_pitch_y 85.0
set spare_search 110.0
set spare_reach 100.0
set spare_spacing 60.0
set spare_margin 4.0
# Each tie polarity counts as a kind of its own in the search for holes.
set spare_ties_apart 1

# Clock tree
set repair_corners {slow fast}
# Liberty's fanout limit of 8 binds the clock nets too.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Bound the skew, or the tree builder spends it on data paths and the port registers leave the mean arrival.
set clock_max_skew 0.15
# A gated clock of this many registers or fewer can be left without a tree, and gets one buffer.
set small_clock_sinks 10
set small_clock_buffer sg13g2_buf_2
# Each tone input buffer drives the corridor wire, about 1.45 mm and 340 fF at the slow corner with
# maximum RC, past the 300 fF limit of the smallest buffer.
set tone_input_buffer sg13g2_buf_4
# The SRAM inputs need about 1 ns of hold at the slow corner, and a margin under 0.1 ns left misses.
set hold_margin 0.1
set setup_margin 0.0

# Global routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30
# Sign-off extracts the slow corner with maximum RC, 1.12 times the nominal capacitance, where two
# buffers and a flop that repair had left within Liberty's 300 fF reached 302 to 318 fF. Repair on
# the global routes keeps this share of each limit in hand, in percent.
set routed_cap_margin 15

# Detailed routing
# Decap cells break rule M1.b, so the rows get fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600
set antenna_rounds 3
# The sign-off extraction at the slow corner with maximum RC finds the capture-to-product paths about
# 0.07 ns later than the router's own, so the repair on routed wires keeps 0.1 ns in hand.
set routed_setup_margin 0.1
