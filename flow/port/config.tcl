set_thread_count 8

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram7_256x32.lef]

set slow_libs {}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# The macros have a typical view only, which the constraints derate.
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# DESIGN
set design hqm_port
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/hqm_port"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$results/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/hqm_port.func.sdc"}]

# LAYERS
set min_layer M2
set max_layer M6
set clock_min_layer M4
set supply_pin_layer M6

# FLOORPLAN
set utilization 0.52
set row_height 0.270
set site_width 0.054

# The die of the top is a 6:1 rectangle holding eight partitions in a row
# under the strip, beside the AXI region and seven channels. Solving
# 8w + 110 = 6(h + 54) with w h = A gives the partition outline.
set top_aspect 6.0
set top_partitions 8
set top_extra_width [expr {30.0 + 7 * 10.0 + 10.0}]   ;# AXI region, channels, die margins
set top_extra_height [expr {50.0 + 4.0 + 2.16}]       ;# strip, die margins, egress buffer band

# The tree, hold repair and port buffers added 10% to the cell area of the
# first routed partition (52.6% placed, 54.6% routed). The core is sized for
# half of that growth, so that the placed and routed figures fall either side
# of the target.
set routed_growth 1.10

set core_margin 1.08                            ;# die edge to core, for pin access
set tap_share 0.0046                            ;# taps and endcaps over the core on this outline

# Scan flops replace plain ones after the floorplan, so the core is sized
# with every DFFHQN counted at the area of its SDFH twin.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# MACRO BAND
# Roles are found from the macro instances' hierarchical names.
set header_master fakeram_256x128
set descriptor_master fakeram7_256x32
set bank_pattern {bank_?\[?([01])}
set low_pattern {(^|[./_])low?([./_]|$)}
set high_pattern {(^|[./_])hi(gh)?([./_]|$)}

# Each channel takes the read data, write data, address and controls of two
# macros (2 x 267 pins). The widest cut is the north mouth, where 2 x 139
# input nets leave, and the south mouth with 2 x 128 read nets. M3 and M5
# give 48.6 vertical tracks per um, of which we count on 40% after the
# supply straps, the M4 pin access vias and the router's derating.
set channel_nets 278
set channel_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
set channel_track_use 0.40
set channel_width [expr {ceil($channel_nets / ($channel_tracks_per_um * $channel_track_use))}]

set north_share 0.55                            ;# share of the free height above the band
set macro_halo 1.08                             ;# rows kept off the macro edges
set band_grid 2.16                              ;# common multiple of rows and M4 tracks

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
set north_pins {
    rb_valid rb_write rb_addr rb_wdata rb_wstrb rb_resp_valid rb_rdata rb_resp
    xin_data[0:127]
    rst_n clk scan_en xin_valid xin_last xin_class xin_length xin_source xin_credit
    xin_data[128:255]}
set south_pins {
    eg_data[0:127]
    eg_valid eg_ready eg_last eg_class eg_length eg_source
    eg_data[128:255]}

# TAPS
set tap_distance 25

# POWER
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.5

# PLACEMENT
set place_density 0.60
set max_chain_length 400

# CORNERS
# Hold is repaired at the fast corner too. The macros have only their typical view, which serves both.
proc kit_libs {corner} {
    set libs {}
    foreach vt {R L SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    lappend libs $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeram7_256x32.lib
}
set fast_libs [kit_libs FF]
set typical_libs [kit_libs TT]

# CLOCK TREE
# M5 has about 19 ohm/um against the 51 that the platform assumes for clock wires.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set macro_clock_buffer BUFx8_ASAP7_75t_L

# TIMING REPAIR
set setup_margin 20
# Endpoints that the tree stage left within 10 ps of its margin lost at most
# 8.7 ps of hold at FF (3.9 ps at the 99th percentile) from the placement
# estimate to the extracted routes of port-signoff-3's layout, and sign-off
# read 0.2 ps under the flow there.
set hold_margin 10
# eg_ready comes from a top port through one port buffer, and the first top
# missed hold on it by 9.6 ps at FF, so its hold is repaired against an arrival
# this much earlier than its budget.
set eg_ready_hold_margin 25

# ROUTING
set route_layer_adjustment 0.25
set route_setup_margin 10
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
