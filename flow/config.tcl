# Layout settings for exu

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and run
set design_top exu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist_file [setting_from_env FLOW_NETLIST build/synth/exu.v]
set sdc_files [setting_from_env FLOW_SDC {constraints/exu_func.sdc constraints/exu_shift.sdc}]
set result_dir [setting_from_env FLOW_RESULTS build/flow]
set report_dir $result_dir/reports
set thread_count 4

# Setup: cells, corners and wires
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lef_pattern $platform_dir/lef/asap7sc7p5t_28_%s_1x_220121a.lef
set macro_name fakeregfile_64x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $platform_dir/lib/NLDM/$macro_name.lib
set cell_lib_patterns {
  asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib
}
set corners {slow SS fast FF}

# Cells that no step may add or size to. LVT is the base, flops included,
# and SLVT serves critical paths, so RVT is barred here and is left to
# leakage recovery after routing. The bar is set again in every stage,
# because the database does not keep it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# The platform gives M8 and M9 no resistance, which stops grid analysis.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}
set clock_wire_layer M5

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7
set route_adjustment 0.25

# Floorplan
set core_utilization 0.50
# Core width and height in um. The base keeps the core of its first release,
# sized from that netlist at 50% utilization, so that a later netlist takes
# the same place and pins in the parent; empty sizes the core from the netlist.
set core_size {164.43 82.62}
set core_aspect 2.0
set core_margin 2.16
set site_name asap7sc7p5t
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set macro_pairs {s0 s1 st m0 m1}
set macro_channel 10.0
set macro_halo {1.0 1.08}
set mouth_depth 8.1
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins, west to east on the north edge and south to north on the west edge
set north_pin_layer M5
set west_pin_layer M4
set north_pin_groups {br_* op0_* op_stall st_* ld_* op1_*}
set west_pin_groups {cfg_* {core_clk cfg_clk} {core_rst_n cfg_rst_n} scan_*}
set pin_corner_keepout 4.0

# Rounding ECO room, as shares of the core (west, east, south, north) above the macros, and spares
set eco_region {0.52 0.70 0.0 0.22}
set eco_max_density 45
set spare_cells {
  NAND2x2_ASAP7_75t_R 16
  NOR2x2_ASAP7_75t_R 16
  INVx2_ASAP7_75t_R 16
  XOR2x2_ASAP7_75t_R 12
  AO21x2_ASAP7_75t_R 12
  OA21x2_ASAP7_75t_R 8
  AND2x2_ASAP7_75t_R 8
  OR2x2_ASAP7_75t_R 8
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set lower_straps {M5 0.12 0.072 5.4 0.300 M6 0.288 0.096 5.4 0.513}
set bridge_straps {M7 0.544 0.128 10.8 2.0}
set macro_straps {M5 0.12 0.072 2.7 1.38}
# M8 and M9 carry no signals, so their straps stand every 10.8 um. Sign-off
# adds each macro's clock and pin energy from its Liberty to the 2.5 mW, and
# with straps every 21.6 um the macro row dropped 2.96% of the supply.
set upper_straps {M8 1.6 1.0 10.8 5.0 M9 1.6 1.0 10.8 5.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9

# Flops, clock gates and synchronizers
set flop_masters {DFF* SDF*}
set clock_gate_masters {ICG*}
set asynchronous_inputs {core_rst_n cfg_rst_n}
set first_stage_names {*sync.first_stage*}

# Scan
set scan_chains_core 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_out_buffer BUFx2_ASAP7_75t_L

# Placement
set place_density 0.62
set scan_enable_tile 8.0
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set tie_separation 0.5
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options [setting_from_env FLOW_CTS_OPTIONS {}]
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_lead 50.0
set macro_clock_levels 5
set port_register_patterns {op0_* op1_* op_stall ld_* st_* br_* scan_in* scan_out*}
set setup_margin 10
set hold_margin 10

# Routing and finish
set slew_margin 10
# Keep a few ps of hold in hand for the parent's flat timing, which read
# hold inside blocks 4 to 6 ps worse than the blocks' own
set route_hold_margin 5
set route_setup_margin 0
set route_end_iteration 64
set slvt_limit_pct 28

# Fill after routing takes no decap cells, whose M1 can break spacing to the wires.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# A speed grade's settings, which replace some of the above
foreach settings_file [setting_from_env FLOW_SETTINGS {}] {
  source $settings_file
}
