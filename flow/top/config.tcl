# RUN
set thread_count 4
set design hqm
set partition_master hqm_port
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/hqm/synth.v"}]
set partition_lef [expr {[info exists ::env(PORT_LEF)] ? $::env(PORT_LEF) : "build/hqm_port/base/views/hqm_port.lef"}]
set partition_lib [expr {[info exists ::env(PORT_LIB)] ? $::env(PORT_LIB) : "build/hqm_port/base/views/hqm_port_slow.lib"}]
set sdc_file [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/hqm.func.sdc"}]
set results_dir [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/hqm"}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The two smallest buffers are kept out as well. Repeating the 1,100 um lanes,
# repair strung up to fifteen of them on one lane bit at about 2,100 ps/mm,
# against 335 ps/mm for well sized repeaters.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* BUFx2_ASAP7* BUFx3_ASAP7*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# FLOORPLAN
set aspect_ratio 6.0
set margin_x 4.968              ;# die edge to core, west and east (92 sites)
set margin_y 2.16               ;# die edge to core, south and north (8 rows)
set axi_width 30.0
set channel_width 10.0
set channel_max 12.0
set strip_min 45.0              ;# lanes and register bus need about 34 um of M4 and M6
set partition_grid_x 0.432      ;# common multiple of the site and the M1, M3, M4 and M5 pitches
set row_halo 1.08               ;# rows kept off the partitions
set egress_band 2.16            ;# core edge to partitions: four rows of egress port buffers and the halo

# PLACEMENT GUIDES
# Skid buffers sit in the north band of the strip under their pin group, taps and
# register-bus stages in the south band over their partition. The middle band is left
# to the allocator and the lanes' repeaters. The allocator gets no guide: held at the
# centre, its one-cycle credit loop from the end taps missed by 175 ps.
set guide_south 0.4             ;# share of the strip's height from its south edge
set guide_north 0.6
set guide_depth 8               ;# logic levels taken in ahead of the named registers
set ingress_pattern {g_ingress\[%d\].*}
set tap_pattern {u_xbar.g_tap\[%d\].*}
set regbus_pattern {u_regbus.g_stage\[%d\].*}
set axi_pattern {u_axi_slave.*}

# PINS
set pin_layer_hor M4
set pin_layer_ver M5
set ingress_gap 4.0             ;# between stream groups; clk, rst_n and scan_en use the centre gap
set centre_pins {clk rst_n scan_en}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
# Each M5 strap drops a via stack to every rail of its net, which takes an M4
# track. VDD and VSS straps alternate, each net every 21.6 um, so that a strap
# column costs the lanes the M4 tracks of one net's rails only. Each rail still
# meets a strap of its net within 10.8 um.
set strap5_width 0.12
set strap5_pitch 10.8
set strap5_offset 0.3
# 0.16 um, not 0.288, to leave the lanes about 45 more M6 tracks in the strip.
set strap6_width 0.16
set strap6_spacing 0.096
# Every 5.4 um, so that the M5 straps carry each rail's current at most 2.7 um.
# At 10.8 um the flow's own analysis, at a uniform activity, read 1.37% of drop
# in the strip, and 0.63% at 5.4 um.
set strap6_pitch 5.4
set strap6_offset 0.8               ;# the last pair 0.2 um under the core's north edge, over the ingress buffers
set strap7_width 0.544
set strap7_spacing 0.256
set strap7_pitch 10.816
set strap7_offset 2.0
set via_cut_pitch {0.08 0.08}   ;# V6 cuts 45 nm apart, as the deck asks
set partition_grid_halo 1.0

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25       ;# the kit's own share of each layer held back
set cut_step 5.7                ;# ten gcells between the strip's congestion cuts

# PLACEMENT
set place_density 0.35
set area_per_period 20
set setup_margin 80              ;# ps kept for the clock tree and the routes
set scan_chain_max 400
set scan_band 4.0                ;# width of the serpentine's columns
set top_scan_chains 24

# TIMING REPAIR
# Hold is repaired to this margin on the global routes, as in the partition,
# and to the routed repair's own margin on the extracted routes.
set hold_margin 10

# LANES
# BUFx6f LVT at the best spacing for M4 and M6 at SS (specification, "Strip");
# four bits in nine are meant for M6, and their columns sit half a spacing off
# the centre, so that no column takes both layers' repeaters.
set lane_launch_pattern {^g_ingress\[([0-9]+)\]\.u_ingress\.launch\[([0-9]+)\]}
set lane_bit_count 1112
set lane_repeater_cell BUFx6f_ASAP7_75t_L
set lane_spacing {M4 113.0 M6 153.0}
set lane_column_offset {M4 0.0 M6 0.5}
set lane_m6_period 9
set lane_m6_bits 4
set lane_edge 1.5                  ;# lane heights kept this far inside the strip

# STRIP NETS
set strip_net_layers M2-M3
set strip_edge_rows 4.0            ;# nets with a pin this close to the partitions stay free
