# ----------------------------------------------------------------------------
# settings.tcl  Flow settings of douala_peq, by stage
# ----------------------------------------------------------------------------
# Lengths are in um. Each value is a plain "set NAME VALUE" line, so that the
# floorplan check can read it too.

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set design                 douala_peq
set platform_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master            RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master          RM_IHPSG13_2P_256x32_c2_bm_bist
set slow_corner            slow_1p08V_125C
set fast_corner            fast_1p32V_m40C
set sram_fast_corner       fast_1p32V_m55C
set dont_use_cells         {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd*}
set signal_layers          Metal1-Metal5
# Sign-off extracts once with the kit's rules and scales capacitance by
# corner, and the flow's routed timing does the same.
set extraction_cap_scales  {slow_1p08V_125C 1.12 typ_1p20V_25C 1.00 fast_1p32V_m40C 0.88}
set site                   CoreSite

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_keep_modules     {peq_lane peq_post_mac}
set synth_dont_use         {sg13g2_IOPad* sg13g2_Filler* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The west leg's width is set by the bank array, and the height by 52%
# utilization of the L for the lane count of the netlist. The notch takes a
# third of the width and half the height.
set target_utilization     52.0
set utilization_tolerance  2.0
set die_width              3045.6
set outline_heights        {1 2010.96 2 2238.48}
set core_margin_x          4.8
set core_margin_y          3.78

# Bank array in the west leg, at the die's edge that bank_array_edge names,
# and bank_array_y from it.
set macro_halo             20.0
set bank_array_x           20.0
set post_channel_width     300.0
set bank_channel_height    100.0
set bank_pair_gap          40.0
set bank_array_y           20.0
set bank_array_edge        south

# Lane slots by lane count. One lane takes the south leg, which leaves the
# upper west leg to the register port, sequencer and BIST and keeps the
# symbol path away from the inner corner.
set lane_slots             {1 {south} 2 {west south}}

# Regions
set lane_patterns          {{gen_lane?0?.*} {gen_lane?1?.*}}
# A band outside the lane region, between it and its buffer's halo, holds the
# read ports' capture flops and their selects, which no pattern can name.
set capture_band_height    40.0
set mac_patterns           {*u_post.u_mac.*}
set mac_region_density     0.45
set mac_band_clearance     60.0
set input_buffer_patterns  {}
set input_buffer_density   0.50
set input_buffer_gap       10.0
set band_lane_offset       0.0
set lane_region_width      760.0
set lane_region_density    0.62

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3
set pin_pitch              2.4
set pin_width              0.20
set pin_depth              1.0
set west_pins              {clk rst_n reg_clk reg_rst_n reg_* scan_* test_mode}
set south_pins             {coef_*}
set notch_pins             {sym_*}
set notch_pin_reach        200.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.44
set macro_strap_width      2.0
set macro_strap_pitch      30.0
set tm1_strap_width        10.0
set tm1_strap_pitch        90.0
set tm2_strap_width        10.0
set tm2_strap_spacing      10.0
set tm2_pairs_per_leg      8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count       8
set scan_core_chains       7
set scan_register_clock    reg_clk
set scan_core_clock        clk
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out
set scan_flop_map          {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_band_height       60.0
# Both synchronizer wrappers name their flops stage_q, so the path in front
# of it is the synchronizer.
set sync_instance_patterns {{^(.*)\.stage_q\[}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density          0.70
set place_overflow         0.10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Kind, master and count of each cell of a cluster. Every cluster also holds
# one low and one high tie cell of its own.
set spare_cluster          {flop sg13g2_sdfrbp_1 1 nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 1 a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 buf sg13g2_buf_4 1}
set spare_tie_low          sg13g2_tielo
set spare_tie_high         sg13g2_tiehi
# Largest distance from a logic cell to a whole cluster, a smaller one for
# the control units, and the clusters that every control cell must have
# within the larger distance.
set spare_reach            200.0
set spare_control_reach    120.0
set spare_control_count    3
set spare_control_units    {capture sequencer {register port} {memory BIST}}
# Sites are planned to cover every point of the standard-cell area, since
# placement, the tree and repair still move cells. The control units' area
# is taken as the points near their placed cells. The margin allows for the
# cluster's own extent and the moves of detailed placement.
set spare_margin           30.0
set spare_control_spread   60.0
set spare_bin              10.0
set spare_site_step        10.0
set spare_clearance        2.0
set spare_wrapper          {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stop at 8 sinks. The slew aim is given for the slow corner.
set cts_cluster_size       8
# The one and two drive cells left leaf clusters of eight over 150 ps at
# typical, so the tree starts at drive four.
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_max_slew           0.150
# A bound on the tree's skew, with the tree builder's reserve for routing, or
# none. With one lane a bound of 0.15 or 0.25 ns gave more skew on the routed
# tree, so douala_peq gives none.
set cts_max_skew           {}
set capture_delay_cell     sg13g2_buf_4
set clock_port_buffer      sg13g2_buf_16
set capture_delay_rounds   6
set capture_balance_bound  0.32
set register_offset_bound  0.30
# Targets of the finished tree by corner, in ns: offset of the registers
# other than the bank capture flops from the clock's mean register arrival,
# skew among those flops, and transition at every pin of the clock network,
# as the block specification derives them in its section on the clock tree.
set clock_offset_targets   {slow_1p08V_125C 0.40 typ_1p20V_25C 0.40 fast_1p32V_m40C 0.40}
set capture_skew_targets   {slow_1p08V_125C 0.60 typ_1p20V_25C 0.40 fast_1p32V_m40C 0.30}
set clock_slew_targets     {slow_1p08V_125C 0.30 typ_1p20V_25C 0.20 fast_1p32V_m40C 0.20}
set setup_margin           0.05
# Hold into the SRAMs needs a wider margin than the flops.
set hold_margin            0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing starts only above these slacks at global route
set route_setup_floor      -0.10
set route_hold_floor       -0.05

# Capacity is taken off the lower layers, where pin access crowds Metal2.
set layer_adjustments      {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode          sg13g2_antennanp
set antenna_margin         10
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Margins on the Liberty slew and capacitance limits for the routed round
set eco_slew_margin        10
# Sign-off's transition limit at register clock pins at the typical corner,
# and the slow corner's slowdown of a routed clock net's edges against
# typical, 1.22 on the worst leaf of douala_peq, where wire delay dominates
set register_clock_slew    0.150
set slow_slew_ratio        1.2
set eco_cap_margin         10
# The round estimates its new data nets before they are routed. A scan
# enable branch that the router led round the bank array came out 0.83 ns at
# the slow corner against the 0.80 ns limit after a repair to 10% margin, so
# data nets are repaired to a wider one.
set eco_data_slew_margin   25
set clock_midpoint_buffer  sg13g2_buf_8
# Slow clock loads within this Manhattan distance of one another, in um,
# share a midpoint buffer, and loads further apart get one each.
set clock_group_radius     150
# The routed round repairs setup to a margin of its own. Extraction of the
# routed wires took 0.06 to 0.4 ns from the global route's setup slack, and
# the round is the last place to win it back.
set eco_setup_margin       0.30
# Sign-off found 18 ps of hold at the fast corner on the routed database, so
# the routed round repairs hold with a smaller margin than the clock tree's.
set eco_hold_margin        0.05

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
# A block other than douala_peq gives its own values in a file of its own,
# which the build names and which overrides the values above.
if {[info exists ::env(BLOCK_SETTINGS)] && $::env(BLOCK_SETTINGS) ne {}} {
  source $::env(BLOCK_SETTINGS)
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Utilization of the L at placement, held by the floorplan check. The
# outline is kept from release 1.2, and release 1.3's tap words and gates
# raise the starting utilization above the 52% that sized it (specification
# section 7).
set placed_utilization     54.5
set placed_tolerance       0.5
