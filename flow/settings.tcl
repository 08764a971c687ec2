# HOMUX flow settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x16_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $io_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef]

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# Synthesis
set design_top homux
set synth_period_ps 8573
# Pads are only ever instantiated, so they must never serve ABC as buffers
set synth_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# 25 pads of 80 um a side, 180 um corners, 70 um bond pads and 70 um seal ring. The pad ring
# alone needs 2,700 um, but the placed cells and macros filled 56.9% of the 1,990 um core there,
# so the die grows to 2,800 um to bring them under 52% of a 2,090 um core.
set die_size 2800.0
set io_length 180.0
set io_offset 140.0
# Least filler between two pads; a longer row spreads them further
set pad_gap 2.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70
# Port pins sit on the pad pins below the top metals, which carry only the grid
set port_pin_layer Metal5
# The core ring sits in the 35 um between the pad row and the rows
set core_margin 35.0
set site CoreSite
# Macro keep-out; the channels below each macro row keep 70 um of rows
set macro_halo 10.0

# Scan
set scan_max_length 400
set scan_max_chains 32
# Chains per clock domain, in order of their add_data and line_data bits. The shift mode
# constraints time each scan port against the clock of its chain.
set scan_chains {add_clk 8 core_clk 23 tx_clk 1}

# Power grid
set ring_width 10.0
set ring_spacing 3.0
set ring_core_offset 4.0
set strap_width 5.0
set strap_pitch 75.6
set strap_offset 13.6
# One strap joins each core supply pad to its own ring side. At 20 um it carries 105 mA within
# the derated TopMetal1 limit, four times a pad's 25 mA.
set pad_strap_width 20.0
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 4.0

# Placement
set place_density 0.60
# Reach of the soft blockages at each end of a channel between macro rows
set channel_mouth 120.0
# BIST fan-out to the SRAMs: a buffer per macro row, and one per four pins of a macro. Global
# route puts an antenna diode on each SRAM input, so four pins make eight loads, the kit's
# fanout limit.
set sram_row_buffer sg13g2_buf_8
set sram_macro_buffer sg13g2_buf_4
set sram_macro_pins 4
# Rows kept free below each macro's keep-out for the diodes of its inputs
set sram_diode_rows 2
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# Each repeater level of the upper tree costs about 0.14 ns at the slow corner. At 200 um apart
# they gave the add and core trees 3.33 and 3.29 ns of insertion at the tree stage; 600 um gave
# 3.01 and 3.11 on the same placement.
set cts_buffer_distance 600
# Groups of add input registers on leaf buffers of their own short branch. Groups of eight
# spanned 640 um of the pad row, and the farthest clock pin slewed at 320 ps. Groups of four
# gave the branch root ten leaf buffers against the fanout limit of 8; five give it eight.
set add_branch_group 5
set add_branch_buffer sg13g2_buf_8
set add_branch_root sg13g2_buf_16
# A clock gate whose farthest load lies beyond this reach gets a buffer at its output
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_buffer sg13g2_buf_8
set clock_gate_reach 150.0
# A clock sink beyond this reach of its driver goes, with up to 7 neighbours within the group
# size, onto a buffer of its own
set clock_split_buffer sg13g2_buf_8
set clock_split_reach 100.0
set clock_split_group 100.0
set trunk_rule clock_trunk
set trunk_clocks {core_clk add_clk tx_clk}
# The add and transmit trunks end at a root buffer on the pad's inner edge. The core pad drives
# its short trunk well enough, and a root buffer there added 0.23 ns to the core tree. With the
# line branch's root on the transmit pad's net beside the tree's root, the router joined their
# pins with 2.1 um of default-width wire (r43).
set trunk_root_clocks {add_clk tx_clk}
# Longest default-width segment left on a trunk at a pin; the rest of a longer taper is drawn at
# the rule's width (flow/trunk_tapers.py)
set trunk_taper_keep 1.5

# Timing repair
# Design repair holds every net to this slew at the slow corner, well inside the cells' limits.
# Routed detours around the SRAMs took weak drivers of long nets past 2 ns, and four post-route
# rounds were needed to mend them.
set flow_max_slew 1.0
set setup_margin 0.05
set hold_margin 0.05
# Extra setup margin at global route, where the wires are still estimates
set grt_setup_margin 0.1
set repair_utilization 60

# The kit's extraction rules are nominal. Each corner takes this share of the extracted
# capacitance, the spread of the kit's other rule sets.
set rc_corner_scale {slow 1.12 fast 0.88}

# Post-route repair: a driver on a failing path that slews slower than this gets a buffer
# beside it for its loads beyond the reach
set eco_weak_slew 1.0
set eco_far_load 100.0
set eco_far_buffer sg13g2_buf_8
# Slow loads of long nets, grouped in squares of this size, get a buffer at slews past these
# The SRAMs' inputs allow 0.6 ns at the slow corner
set eco_macro_slew 0.5
set eco_cell_slew 2.0
# A driver on a path within the setup margin that slews past this gets a stronger size
set eco_path_slew 0.4
# A clock net whose register or SRAM clock pins slew past this at the typical corner gets a
# stronger driver, with margin below the 150 ps limit
set clock_pin_slew 0.130
set eco_group_size 400.0
# A hold buffer is taken out only where the fast corner keeps this much beyond the hold margin
set hold_buffer_pattern sg13g2_dlygate*
set hold_buffer_reserve 0.05
# A round from this one on repairs only hold, so that no later buffer speeds a path past its
# hold repair
set eco_hold_round 4

# Routing
# Over the SRAMs a global-routing cell keeps only a track or two on Metal4 and Metal5, which
# any derating rounds down to none, so those two layers are not derated
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.0 Metal5 0.0}
set antenna_diode sg13g2_antennanp
set route_iterations 64
# Plain fill only, because the decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
