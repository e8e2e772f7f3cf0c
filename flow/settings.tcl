# Seille-HFB flow settings, read by every stage and by scripts/check_floorplan.tcl

set design_name seille_hfb
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
# A study may run with fewer threads. At the fixed count of 8, synthesis to
# scan stitching gave byte-identical databases in runs 12 and 15 and a third
# run, and global and detailed routing repeated their routes from one
# database. The clock-tree stage does not repeat exactly: two runs from one
# scan-stitched database gave the same cells, places and connections, but six
# clock cells mirrored the other way (run 15's record). From there on results
# spread: a second fresh build of commit f1641a3 at 8 threads, whose build
# was not kept, read 2.3 ps less setup, 0.3 ps less hold and 0.09 mm more
# wire than run 12 after routing (the README, "Repeatability").
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# Libraries
set vt_tags {L R SL}
proc kit_libs {corner} {
  set libs {}
  foreach vt $::vt_tags {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}
set slow_libs [kit_libs SS]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Synthesis
set synth_period_ps 1000
set synth_flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set target_utilization 0.56
set utilization_tolerance 0.005
# The core is sized for the routed block, from the synthesized cells (scan
# flops counted) grown as measured. Release 1.1 grew them 12.1% (run 17).
# With the hold margins, taps and scan-enable tree below, run 18 grew them
# 10.1% to global routing, which no later stage changes in area.
set cell_growth 0.101
set aspect_ratio 1.25
set die_margin 2.16
set site_name asap7sc7p5t
set min_core_width 134.0

# Macros and pins
set macro_halo 2.0
set channel_width 10.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
# Without endcaps the stock insertion leaves the short rows beside the
# macros to the stage's own gap fill, which puts a tap within 25 um of every
# site. Endcaps put a tap cell at both ends of each of 2,230 row segments,
# 130.1 um2 in release 1.1 (run 17).
set tap_endcaps 0

# Scan
set scan_skip_pattern {u_clock_switch.*}

# Placement and repair
set min_routing_layer M2
set max_routing_layer M7
# The placer's density target follows the utilization of the area that the
# macros leave free, so that the cells spread over all of it.
set place_density_addon 0.10
set setup_margin_ps 0
# After the tree and after global routing, repair aims past the limits: in
# run 05 the routed, extracted design read 31 ps worse in setup than the
# global-route estimate, and 1539 scan-hop pins that the estimate held under
# the slew limit came out over it.
set tree_setup_margin_ps 15
# Run 16 lost 8.3 ps of setup from global routing (+30.5 ps) to the
# extracted layout (+22.2 ps).
set route_setup_margin_ps 35
# Hold repair after the tree and after global routing. Releases 1.0 and 1.1
# kept 12 ps at both stages, and run 16 lost 4.5 ps of it to routing. At
# 9 ps the tree stage adds a fifth fewer hold buffers (run 18), and the ECO
# lifts what routing leaves under its 6 ps margin.
set tree_hold_margin_ps 9
set route_hold_margin_ps 9
# Timing-driven placement keeps the buffers and sizes of its virtual repairs
# while the overflow is below this figure (the placer's default of 1 keeps
# every one).
set place_keep_resize_below_overflow 1.0
# Registers placed at the flops that feed them (flow/global_place.tcl)
set pull_registers {}
# Master of every buffer in scan_en's tree after the placement repair, or
# empty to keep the repair's own
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set slew_margin_percent 30
set cap_margin_percent 10

# Clock tree
# Release 1.0 let the tree builder cluster the 7,114 flops of the core tree
# by its sink buffer's capacitance: 886 clusters of about 8 flops, each under
# a BUFx8, and 992 dummy loads to even the leaves. At TT on the workload that
# tree took 12.2 of the logic's 34.4 mW, 7.9 of it inside its buffers
# (run 13, the power breakdown). Clusters of up to 20 flops within 40 um,
# with no dummy loads, take 738 tree cells and 6.3 mW at the tree stage, and
# a lower insertion delay and skew (run 14, study tree_b). Run 15 routed
# clusters of 25 within 50 um (tree_d), which saved 0.3 mW more, but one
# leaf net's far flops saw 67.4 ps of clock slew at TT against the limit of
# 60; the routed wire to them, not the leaf buffer, set the slew.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
# Run 21's record: every leaf whose flops spanned less than 40 um (half
# perimeter) read at most 34.6 ps of clock slew at TT, and the 11 that spanned
# more read up to 59.6 ps, mostly in the wire. With a diameter of 40 um the
# spans reached 74.7 um, so the diameter is halved. Dense clusters still
# fill to 20 flops within it.
set cts_options {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 -dont_use_dummy_load -apply_ndr none}

# Clock routing
# Every clock net that drives no flop or macro pin (the clock ports' nets,
# the roots, the trunks and the macro branch) is routed on M6 and M7, whose
# resistance is 0.61 and 0.65 of M5's, with double spacing. The kit's width
# tables allow no width between the minimum and five times it on M4 to M7,
# so the rule keeps minimum width. Leaf nets stay signal nets: at under
# 40 um they read at most 34.6 ps, and the rule on M2 and M3 would take
# three tracks for each of their wires (run 21's record).
# The rule is given to the nets after global routing, for the detailed
# router only. The global router charged each net under it about 200 tracks
# of a gcell's 20, so that it overflowed 1,147 gcells and dropped the rule
# from the worst nets a round at a time (run 22's record).
set clock_layers M6-M7
set clock_rule_name clock_double_spacing
set clock_rule_spacing {M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.080 M9 0.080}
set clock_rule_width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.040 M9 0.040}
# Resistance (kohm/um) and capacitance (fF/um) of the rule's wires on the
# horizontal (M6) and vertical (M7) layer, for the tree, the macro branch
# and placement estimates, fitted by scripts/clock_rc.py to the extraction
# of the 210 ruled nets of study S5 (run 22's record). Double spacing takes
# M6 to half of the platform's 0.176 fF/um.
set clock_wire_rc {0.012582 0.083155 0.014795 0.160546}
# The clock ports' nets run from the left edge to the clock switch. Global
# routing treats them as leaf nets, since the clock gate's pin is a register
# clock, and in run 20 put clk_a on M6 and clk_b on M4. M4's capacity is
# taken out of the corridor between the ports and the switch, so both run
# on M6.
set clock_port_corridor_layers {M4}

# Macro branch (flow/cts.tcl): the window of the macros' lead over the flop
# mean at SS, judged with the clock wires above. The tree stage tunes the
# leads into it on placement estimates; the first ECO session
# (flow/eco_lead.tcl) reads them on the routed, extracted database and trims
# any macro outside it by threshold-voltage swaps on its own branch's
# buffers (run 23's estimate missed the north snapshot macros by 8 ps).
# The skew at SS is the flops' spread above their mean (21.4 ps in release
# 1.1) plus the largest lead, so a window of 32 to 42 ps keeps it near
# 64 ps, under the 70 ps that releases 1.2 and 1.3 aim at.
set macro_lead_low_ps 32
set macro_lead_high_ps 42

# Release targets of the routed tree, checked by flow/report_clocks.tcl:
# clock-pin slew at TT, and insertion delay, skew and the two functional
# modes' difference in mean flop arrival at SS. The ECO upsizes a leaf
# driver whose clock pins see more than the leaf limit at TT.
set clock_slew_target_ps 50
set clock_insertion_target_ps 330.6
set clock_skew_target_ps 70
set clock_mode_difference_ps 3
set leaf_slew_limit_ps 45

# A study may change settings from a file of its own (FLOW_STUDY_SETTINGS),
# in a build folder of its own; make and the release run read none.
if {[info exists ::env(FLOW_STUDY_SETTINGS)] && $::env(FLOW_STUDY_SETTINGS) ne ""} {
  source $::env(FLOW_STUDY_SETTINGS)
}
