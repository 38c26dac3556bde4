# PATHS
set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set netlist $::env(NETLIST)
set sdc_files $::env(SDC_FILES)
set design_top sarod16_chip
file mkdir $pnr_dir

# SETUP
set threads $::env(THREADS)
set tech_lef $platform/lef/sg13g2_tech.lef
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}
set lef_files [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set lib_files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
  lappend lib_files $platform/lib/${master}_slow_1p08V_125C.lib
}
set fast_lib_files [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_lib_files $platform/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold}

# MODES AND CORNERS
# Every stage from the clock tree on times each mode at both corners.
set sdc_dir $::env(SDC_DIR)
set modes {func shift capture}
set corners {slow fast}

# PARASITICS BY CORNER
# Sign-off extracts the routed wires once with the kit's OpenRCX rules and
# times the slow corner on 1.12 and the fast corner on 0.88 times that
# capacitance, with resistance unscaled (the C_UNIT line of its parasitics,
# and its timing notes: maximum and minimum RC about 11% from nominal). From
# the clock tree on, the flow scales the platform's wire estimates and its
# own extraction by the same factors, each scene by its corner.
set corner_capacitance_scale {slow 1.12 fast 0.88}

# FLOORPLAN
set core_utilization 0.52
# Fixed at the 16-lane part's RTL freeze (see the plan's section on that
# part): 584 rows of 3.78 um, the height that the 52% rule gave for its
# frozen RTL. Empty to size the core from the netlist again.
set core_rows_frozen 584
set keepout_size 300.0
set ring_channel 40.0
set io_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set origin_grid 30.24            ;# common multiple of site width and row height
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set physical_only_cells [concat $io_fillers {sg13g2_Corner bondpad_70x70}]

# PADS
# Each side from its west or south end, as groups spread evenly over a share of the row.
set pads_west {
  {0.0 0.3333 {vdd_w vss_w iovdd_w iovss_w}}
  {0.3333 1.0 {adc_a_data_0 adc_a_data_1 adc_a_data_2 adc_a_data_3 adc_a_data_4 adc_a_data_5 adc_a_clk
               adc_a_data_6 adc_a_data_7 adc_a_data_8 adc_a_data_9 adc_a_data_10 adc_a_data_11}}
}
set pads_north {
  {0.0 0.6667 {adc_b_data_0 adc_b_data_1 adc_b_data_2 adc_b_data_3 adc_b_data_4 adc_b_data_5 adc_b_clk
               adc_b_data_6 adc_b_data_7 adc_b_data_8 adc_b_data_9 adc_b_data_10 adc_b_data_11}}
  {0.6667 1.0 {iovdd_n iovss_n}}
}
set pads_east {
  {0.0 1.0 {res_data_0 res_data_1 res_data_2 res_data_3 res_data_4 res_data_5 res_data_6 res_data_7
            res_valid res_clk spi_sck spi_cs_n spi_mosi spi_miso rst_n trigger freeze vdd_e vss_e}}
}
# The south side is split at the core_clk pad, which faces the gap between the macro columns.
set pads_south_west {phase_code_0 phase_code_1 phase_code_2 phase_code_3 phase_code_4 phase_code_5
                     phase_code_6 phase_code_7 phase_strobe phase_clk}
set pad_south_clock core_clk
set pads_south_east {scan_en test_mode vdd_s vss_s iovdd_s iovss_s}

# MACROS
# Core coordinates. Heights come from the LEF, and pins face the channel
# named. Column A hangs from the north strip: two correlator channels of
# eight lanes each, then the fit constants over the fitter channel. Column
# B keeps the 8-lane part's ring pairs and takes the results macro on top.
set column_a_x 200.0
set column_gap 70.0
set north_strip 250.0
set correlator_channel 400.0
set back_gap 20.0
set fitter_channel 280.0
set column_b_bottom 224.0
set ring_top 1708.0
set results_gap 20.0
set ring_pair_channel 60.0
set macro_halo 10.0

# POWER GRID
# The two rings are 10 um wide, so the kit's rule TM2.bR (TopMetal2 lines
# beside a line wider than 5.0 um, over a parallel run of more than 50 um,
# at least 5.0 um apart) sets their spacing; TopMetal1 has no such rule.
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set mesh_width 2.2
set mesh_pitch 75.6
set mesh_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set macro_strap_offset 4.0

# ROUTING
set signal_layers Metal2-TopMetal1
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# A cluster of the cells that small fixes use, at each quarter point of
# every macro channel and at each clear point of a grid over the rest of the
# core. The grid's origin, from the core's lower-left corner, puts every
# flip-flop of the placed design within spare_reach of a cluster. Each low
# tie drives at most spare_tie_fanout inputs.
set spare_mix {
  dff   sg13g2_sdfrbp_1      2
  nand  sg13g2_nand2_1       4
  nor   sg13g2_nor2_1        4
  aoi   sg13g2_a21oi_1       2
  oai   sg13g2_o21ai_1       2
  mux   sg13g2_mux2_1        2
  xor   sg13g2_xor2_1        1
  inv   sg13g2_inv_2         2
  buf   sg13g2_buf_4         1
  dly   sg13g2_dlygate4sd3_1 2
  tielo sg13g2_tielo         3
  tiehi sg13g2_tiehi         1
}
set spare_rows {
  {dff_0 nand_0 nand_1 nand_2 nand_3 nor_0 nor_1 nor_2 nor_3}
  {mux_1 xor_0 inv_0 inv_1 tielo_0 tielo_1 tielo_2 tiehi_0 buf_0 dly_0 dly_1}
  {dff_1 aoi_0 aoi_1 oai_0 oai_1 mux_0}
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 16
set spare_channels {
  correlator_0 {u_tpl0[./]u_sram} {u_tpl1[./]u_sram}
  correlator_1 {u_tpl2[./]u_sram} {u_tpl3[./]u_sram}
  fitter       {u_fit[./]u_sram}  south
  ring_low     {u_ring1[./]u_sram} {u_ring0[./]u_sram}
  ring_high    {u_ring3[./]u_sram} {u_ring2[./]u_sram}
}
set spare_grid_pitch 350.0
set spare_grid_origin {45.0 50.0}
set spare_reach 400.0
set spare_legalize_limit 20.0              ;# um a spare may move after placement

# PORT REGIONS
# The registers that launch res_ and phase_ stand beside their pads, within
# port_region_depth of the core edge.
set port_region_depth 40.0
set port_regions {
  {^pad_res_} east
  {^pad_phase_} south
}

# CLOCK TREE
# The trunk starts above the core clock pad and rises to the tap at
# clock_tap_y. Trunk and branch buffers stand at most clock_pitch apart.
# SRAM clock pins lead the core registers by a time per macro: the larger
# macros have the longer read access (5.24, 6.50 and 7.36 ns at the slow
# corner), and every macro needs about 1.1 ns of hold on its data inputs.
set core_clock_pad pad_core_clk
set clock_trunk_start 15.0
set clock_tap_y 1100.0
set clock_pitch 500.0
set clock_branch_cell sg13g2_buf_16
set clock_feed_cell sg13g2_buf_8
set clock_delay_cell sg13g2_buf_2
set clock_trunk_layers Metal4-Metal5
set clock_target_tolerance 0.05
set clock_delay_limit 24
set clock_delay_step 0.10                  ;# one clock_delay_cell at the slow corner
set clock_balance_percentile 60
set sram_clock_lead {
  RM_IHPSG13_1P_256x64_c2_bm_bist 0.20
  RM_IHPSG13_1P_512x64_c2_bm_bist 0.25
  RM_IHPSG13_1P_1024x64_c2_bm_bist 0.30
}

# Liberty's fanout limit of 8 binds the tree's leaves too. The tree
# builder spends skew on timing up to its bound: at 0.3 ns it clocked the
# template read registers 0.18 ns after the median register (run 16),
# which with the SRAM leads took the skew past 0.6 ns.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM INPUTS
# A buffer stands beside the SRAM inputs of every net whose driver is
# farther away than this, one for the pins of a net that lie close together.
set sram_buffer_cell sg13g2_buf_4
set sram_buffer_distance 300.0
set sram_buffer_group 100.0

# TIMING REPAIR
# Hold is repaired with 0.1 ns in hand. On this kit a margin of 0.03 ns has
# left nothing at sign-off, and hold into the SRAMs needed 0.1. Sign-off
# times the slow corner with 1.12 times the extracted capacitance, so load
# keeps 15% in hand. Slew keeps 25%: with 15%, detailed routing and
# sign-off's extraction took a 500 um net on an a22oi_1 from under the
# margin at global route to 2.58 ns against the cell limit of 2.51 ns
# (run 09).
set setup_margin 0.05
set hold_margin 0.1
set cap_margin 15
set slew_margin 25

# The routed ECO repairs hold up to this slack when a scene falls under it.
set eco_hold_floor 0.05

# GLOBAL AND DETAILED ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set route_time_limit 3600

# DECOUPLING
# Decap cells are placed before detailed routing, up to the charge that
# holds the core supply within 5% over one 10 ns cycle. Until this part's
# own workload has been measured at sign-off, its core power is taken as
# the 8-lane part's 9.1 mW scaled by synthesized logic area (741,707 over
# 568,809 um2), 11.9 mW. At 1.2 V and 100 MHz that switches 82 pF a cycle,
# and 82 pF x 1.2 V / 0.06 V is 1.64 nF.
set decap_target 1650.0                    ;# pF
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# FILLER CELLS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfbbp_1
}
set scan_enable_pad pad_scan_en
set test_mode_pad pad_test_mode
set scan_in_pads {pad_adc_a_data_0 pad_adc_a_data_1 pad_adc_a_data_2 pad_adc_a_data_3
                  pad_adc_a_data_4 pad_adc_a_data_5 pad_adc_a_data_6 pad_adc_a_data_7}
set scan_out_pads {pad_res_data_0 pad_res_data_1 pad_res_data_2 pad_res_data_3
                   pad_res_data_4 pad_res_data_5 pad_res_data_6 pad_res_data_7}
set lockup_master sg13g2_dllrq_1
set synchronizer_pattern {u_sync}
