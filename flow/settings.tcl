# Flow settings

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# libraries by corner
proc kit_libs {corner} {
  global lib_dir vt_tags vt_names
  set files {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set corners {ss ff}
set corner_libs [dict create ss [kit_libs SS] ff [kit_libs FF]]

# The SRAMs have a typical view only, which serves every corner.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/$name.lef }]
set rc_file $platform_dir/setRC.tcl
set tracks_file $platform_dir/openRoad/make_tracks.tcl

# cells kept out of the netlist
# DFFHQx4 and DFFLQx4 give Q, while every scan flop gives QN, so they could never be swapped.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4_*
  DFFLQx4_*
  DFF*_ASAP7_75t_SL
  DHL*
  DLL*
}
set clock_gate_cell ICGx2_ASAP7_75t_SL
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# Power recovery gives slack above this margin back to smaller and slower cells, after the clock
# tree and on the global routes. The margin covers what detailed routing and extraction took
# from the worst core_clk paths of 1.1 (about 20 ps).
set power_recovery_margin 30

# Set POWER_RECOVERY=0 for a trial layout without it, to measure what it gains.
set power_recovery [expr {[info exists ::env(POWER_RECOVERY)] ? $::env(POWER_RECOVERY) : 1}]

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# threads
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
} else {
  set threads 8
}

# constraints by mode
set mode_constraints {
  full constraints/rtb_full.sdc
  low constraints/rtb_low.sdc
  shift constraints/rtb_shift.sdc
}

# floorplan
# The outline is that of release 1.1, which was sized for 62% utilization at a 2:1 aspect from
# its synthesized areas. Release 1.2 replaces 1.1 in place, so its outline is fixed.
set core_sites 5115
set core_rows 506
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set edge_gap 3.0
set fifo_west_gap 12.0
set fifo_channel 10.0
set bank_channel 8.0
set east_reserve 36.0
set fence_density 0.55
set mux_region {8.0 4.32}

# instance groups
set staging_pattern *staging*
set descriptor_pattern *scheduler*
set stage1_pattern *passthrough*stage1*
set stage2_pattern *passthrough*stage2*
set clock_mux_pattern *clock_mux*
set sync_first_stage_pattern *first_stage*

# scan
set scan_chains {core_clk 6 nfi_clk 1 pclk 1}

# Spread the cells evenly over the core. With the fewer cells of the gated registers, a target
# of 62% packed them and left the channel between the staging rows to through wires, and the
# first global route ran 164 tracks over capacity beside the fourth staging column; evenly
# spread, it ran 5 over. PLACE_DENSITY sets another target for a trial layout.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : "uniform"}]

# The second placement pass makes room for wires where its own global routes are crowded, and
# aims the demand there at this share of the capacity. The crossbar between the staging rows is
# the most crowded part of the die, and the via stacks of the M5 straps there take horizontal
# tracks. The clock tree and the repair buffers come in after placement, so the aim leaves a
# fifth of the capacity for them (run r27).
set routability_target 0.8

# Clock wires are timed on M5, which has a third of the resistance that the platform assumes
# for clock nets.
set clock_wire_layer M5

# hold slack kept in hand after the tree and after global routing
set hold_margin 5
