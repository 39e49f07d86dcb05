# design and kit
set design_top betony_pi
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set slow_libs $::env(LIB_SLOW)
set fast_libs [expr {[info exists ::env(LIB_FAST)] ? $::env(LIB_FAST) : {}}]
set func_sdc $::env(SDC_FUNC)
set site asap7sc7p5t
# no scan twin for DFFHQx4, scan flops and clock gates only where placed on purpose, and the
# kit's fractional sizes, which crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# floorplan
# the revised outline removes the eastern share of the die width and keeps everything west of its
# new edge where it is. The base core was sized from the frozen netlist so that the revised outline
# starts at its target utilization (auto sizing, run 13), and is fixed here since RTL freeze.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set base_core_width 341.712
set core_height 213.57
set aspect_ratio 1.6
set revised_utilization 0.64
set core_margin 2.16
set revised_cut 0.05
set macro_east_clearance 5.0
set macro_halo 1.08
# channels between facing pin edges of macros
set bank_channel 10.8
set expansion_channel 16.2
set expansion_lift 16.2
set expansion_gap 10.8
set metadata_channel 10.8
set narrow_channel 10.8
# rows kept free of macros along the west core edge and east of the expansion buffer in the
# revised outline
set west_strip 20.0
set egress_strip 10.8
set pin_edge_margin 4.0
set keepout_size 12.0
set utilization_range {base {0.55 0.61} revised {0.61 0.67}}
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
# M8 and M9 straps of 1 um and wider need 1 um to their neighbour. Signals stop at M7, so the two
# top layers carry a dense mesh: at a 21.6 um pitch they left 4.9% of drop on VDD.
set strap_m8 {width 1.6 spacing 1.04 pitch 5.4 offset 2.0}
set strap_m9 {width 1.6 spacing 1.04 pitch 5.4 offset 2.0}
# the rows are cut at macro_halo from each SRAM. With the SRAM grid's halo as wide, the core straps
# stopped on the last row's rail beside the macro and never reached it, so that rail had no via up
# over the whole macro edge (up to 75 um); a narrower halo lets the straps cross it.
set sram_grid_halo 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
# chain 15 holds every reg_clk flop, so no chain crosses between the clocks
set scan_chains 16
set register_chain 15
set asynchronous_ports {rst_n reg_rst_n}
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# placement
set place_density 0.62
set setup_margin 10

# clock tree
set hold_margin 0
# SLVT buffers give the tree about 430 ps of insertion where the library's default RVT picks gave
# about 620, and the derates on its branches scale with it
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# delay buffers at SRAM clock pins
set sram_clock_delay_cell BUFx2_ASAP7_75t_SL
set sram_clock_delay_limit 4
# the slow corner's cost of a hold buffer's fast delay, and the hold an SRAM input keeps in hand
set hold_delay_ratio 2.0
set sram_hold_reserve 20

# routing
# delay buffers at the clock pins of clock gates whose enables miss at global route
set gate_clock_delay_cell BUFx2_ASAP7_75t_SL
set gate_clock_delay_limit 3
# and at the clock pins of registers among the worst endpoints whose inputs still miss after the repair
set register_clock_delay_count 40
set register_clock_delay_limit 2
# room kept inside sign-off's bound on the clock arrival of registers on port paths, for the change from the
# global route's estimate to the extracted layout
set port_skew_reserve 8
# M1 carries the cells' pins, so signals are routed from M2 up
set signal_layers M2-M7
set clock_layers M4-M7
# the router's iterations are bounded so that the flow keeps to the time of a landing; a
# violation left at the end stands in signoff/pending with its count
set router_iterations 24
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}

# repair on the extracted layout
# the repair times the extraction taken before its own rerouting, which moved an SRAM input's hold
# by a few tenths of a ps (-0.12 ps at the final extraction of run 15), so it keeps 3 ps in hand
set eco_hold_margin 6
set eco_buffer_percent 5
# single-pin hold buffers after the repair: the cell, its cost at the slow corner as measured on run 55,
# and the setup slack that a pin keeps
set hold_buffer_cell BUFx2_ASAP7_75t_SL
set hold_buffer_slow_cost 40
set hold_setup_reserve 2
set hold_buffer_rounds 2
# the slack that the last flavour swaps aim for, setup and hold
set flavor_margin 3
