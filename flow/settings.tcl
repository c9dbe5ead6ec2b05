# design and inputs
# a derivative (FLOW_VARIANT) builds in a folder of its own and reads its settings after these
set design csi_predictor
set variant ""
if {[info exists ::env(FLOW_VARIANT)]} { set variant $::env(FLOW_VARIANT) }
set build_dir [expr {$variant eq "" ? "build" : "build/${design}_$variant"}]
set netlist $build_dir/synth/csi_predictor.v
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set result_dir $build_dir/pnr
foreach {name variable} {NETLIST netlist FUNC_SDC func_sdc SHIFT_SDC shift_sdc PNR_DIR result_dir} {
  if {[info exists ::env($name)]} { set $variable $::env($name) }
}
set report_dir $result_dir/reports
file mkdir $result_dir $report_dir

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform_dir $::env(PLATFORM_DIR) }
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL R}
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set history_macro fakeram7_256x32
set state_macro fakeram7_256x256
set history_banks_expected 4
set state_banks_expected 2
set macro_lefs [list $platform_dir/lef/$history_macro.lef $platform_dir/lef/$state_macro.lef]
set macro_libs [list $lib_dir/$history_macro.lib $lib_dir/$state_macro.lib]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# corners
# the SRAM views are typical only, so every corner reads the same file
set corners {ss tt ff}
set corner_process {ss SS tt TT ff FF}
set corner_volts {ss 0.63 tt 0.70 ff 0.77}
set timing_corner ss
set power_corner tt
set vt_names {L LVT SL SLVT R RVT}
set lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
proc corner_libs {corner} {
  set process [dict get $::corner_process $corner]
  set files {}
  foreach tag $::vt_tags {
    foreach group $::lib_groups {
      lappend files $::lib_dir/asap7sc7p5t_[format $group [dict get $::vt_names $tag] $process]
    }
  }
  return [concat $files $::macro_libs]
}
proc read_corners {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# floorplan
set outline_file [file dirname [info script]]/outline.tcl
# a soft blockage over the rows between the history banks and the west state macro
set history_channel_blockage 1
set target_utilization 54.0
set utilization_tolerance 1.0
# repair, clock tree and hold buffers on top of the scan swap, as a share of the cell area; release 1.4 grew
# 8.0% from the scan netlist, and release 1.5, which removes buffers after routing, 4.4% to 5.4% in its
# development layouts, so its outline was derived for 5%
set growth_allowance 0.05
set core_margin 2.16
set macro_halo 5.0
set min_row_piece 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set min_signal_layer M2
set max_signal_layer M7
set pin_hor_layer M4
set pin_ver_layer M5
set clock_port core_clk
set reset_port core_rst_n
set west_ports {in_valid in_ready in_data* in_link* in_type*}
set east_ports {out_valid out_ready out_data* out_link* out_horizon*}
set south_ports {scan_en scan_in* scan_out*}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
# narrow history banks need several straps each to carry their current
set sram_m5_width 0.12
set sram_m5_spacing 0.072
set sram_m5_pitch 1.44
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.096
# one strap pair under each M9 pair, so the M6 straps carry their current at most 5.4 um
set m7_pitch 10.8
set mesh_width 1.6
# straps this wide need 1.0 um to their neighbours by the technology LEF's wide-metal rule
set mesh_spacing 1.0
set mesh_pitch 10.8
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
# ohm per um at minimum width, from the kit's extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set ir_limit_pct 3.0
# the even spread at the floorplan leaves out clustering and the cells that the later stages add,
# and sign-off takes M8 and M9 about 15% more resistive than the extraction rules, so it aims lower
set ir_floorplan_pct 2.0
# sign-off's power added to each macro on top of its own Liberty power
set macro_extra_mw [dict create $state_macro 4.0 $history_macro 1.5]
set feed_size 1.6
# Feed points from a file, in place of the pitch that the stage derives from its aim: for a configuration that
# takes another's slot and lands on its feed points (csi_predictor_fast); empty derives the pitch.
set feed_points_file ""
set activity 0.1

# placement
set place_density 0.55
set place_seed 1
# Timing-driven placement may keep the buffers and sizes of its own repair on placement estimates: in
# release 1.5's first layouts they added 235 um2 (3.2%) before the tree, which the tree's repair then sized
# again, so the placement leaves the netlist alone and timing is repaired once the tree stands.
set place_keep_repair 0
# sites kept free on each side of a clock gate in global placement
set clock_gate_padding 2
set scan_chains 8
set scan_balance_pct 5.0
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# clock gates that synthesis adds, whose scan enable joins scan_en
set inferred_gates {*clockgate$*}
# scan twin of each flop, pins SE and SI added; chains invert because SDFH has only QN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set clock_wire_layer M5
# spare cells for metal-only changes: per cluster a scan flop, a mux from NAND2s and an inverter,
# a compare from XNOR2 and NOR2, AOI and OAI, and a buffer, all tied low
# The fourth NAND2 came from release 1.2's fix, which needed five NAND functions in one cluster.
set spare_prefix spare_
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cells {SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XNOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_clusters 24
set spare_rounds 20

# clock and repair, shared by the stages after placement
# hold in scan shift is repaired at these corners besides the mission mode's
set shift_corners {ss ff}
set insertion_limit 350
set skew_limit 80
set port_register_limit 30
set clock_slew_limit 60
set clock_slew_corner tt
# hold repair's target in ps; at 5 the release 1.1 placement ended at +5.7 ps at FF in sign-off,
# below release 1.0's +7.5, and 8 ended at +8.6 in the flow at no cost in utilization
set hold_margin 8
# the platform bars every *xp* cell, which takes the hold buffers out too
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ports' setup is timed tighter than the budgets. The flow picks the budgets' reference register before it
# reads the parasitics and sign-off after, and on release 1.5's layout sign-off's pick arrived 1.4 ps later
# (out_ready +11.7 ps against +13.2 in the flow), so the product's ports get 3 ps. A margin of 5 ps, as the
# derivative's, added 19 um2 and took the cell area over its target (runs p3 and m3).
set port_budget_margin 3

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# smaller buffers below the root, where the gates leave light loads: in release 1.3 they cut the clock
# network's power by 0.13 mW for 19 ps more insertion delay at SS
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_slew 50
set clock_trunk_rule clock_trunk
set clock_trunk_layers M5:M7
# levels by which the clock gate of each macro that has one moves up the tree after it is built (flow/cts.tcl);
# 0 leaves the gates where the tree put them
set macro_gate_levels_up 0

# routing
set clock_trunk_range M5-M7
# at 0.25 the clock-gated netlist of release 1.3 left ten gcell edges in the MAC array one track over
# (each with free tracks), and at 0.20 detailed routing was clean
set routing_adjustment 0.20
set antenna_margin 10
set route_seed 1
set congestion_rounds 100

# finishing
# plain fill only, since decap cells put in after routing can break spacing to the wires, and one kind
# for each threshold, since fill takes the implant of its neighbours
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set extraction_rules $platform_dir/rcx_patterns.rules
# The router's own extraction gave release 1.4's nets 10.8% more capacitance at the median than sign-off's,
# and 5.7 ps less setup, so parasitics come from OpenROAD's extractor with the kit's rules, as sign-off's do.
set extractor {openroad -no_init -exit}
# ohm per cut, the platform's via resistances, which the technology LEF leaves out
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# ECO
set eco_rounds 2
# parasitics of each corner, such as sign-off's: a file name with %s for the corner, or one file for all
set eco_spef $result_dir/7_final.spef
if {[info exists ::env(ECO_SPEF)]} { set eco_spef $::env(ECO_SPEF) }

# power recovery after routing
set power_start $result_dir/8_eco
# parasitics of each corner, as for the ECO: a file name with %s for the corner, or one file for all
set power_spef $power_start.spef
if {[info exists ::env(POWER_SPEF)]} { set power_spef $::env(POWER_SPEF) }
# setup at SS that the stage must leave in both modes, and the slack that its changes keep, in ps;
# the difference is room for sign-off's own timing and for the new routes of resized cells
set power_setup_limit 10
set power_setup_margin 12
# hold at every corner that the stage must leave, where the start has more; the changes themselves keep
# the hold margin, and new routes of resized cells moved hold at FF by a few tenths of a ps
set power_hold_limit 5
# a cell changes only if its worst slack is this far over the margin, in ps
set power_vt_guard 5
set power_size_guard 8
# A smaller cell loads its drivers less, so their other paths get faster: a cell is downsized only where the
# drivers of its inputs have this much hold slack over the hold margin, in ps.
set power_size_hold_guard 5
# hold and repair buffers go only where setup has this much slack and hold this much over their floor, in ps,
# and where the net left behind spans at most so many um; the floor keeps 1 ps over the stage's hold limit
# for the new routes
set removable_buffers {hold* rebuffer*}
set power_remove_setup_guard 50
set power_remove_hold_floor 6
set power_remove_hold_guard 10
set power_remove_span 20
# a removed buffer goes back after routing where a load of its net has less hold than this over the limit, in ps
set power_restore_guard 1
set power_batch 500
set power_rounds 3
# thresholds from fast to slow, by the cell name's suffix
set power_vt_steps {SL L R}
# the layout handed over
set final_stage 9_power

if {$variant ne ""} {
  source [file dirname [info script]]/settings_$variant.tcl
}
