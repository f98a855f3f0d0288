# Treehopper-SQ flow settings

# Kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# Threshold flavours, which synthesis and repair mix by cost. RVT must stay in
# the list because the clock wrappers instantiate RVT cells.
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap name $macro_names { file join $lef_dir $name.lef }]

# Slow corner, SS 0.63 V 100 C. The macro views come last because the first
# library sets the time and capacitance units.
set slow_libs {}
foreach vt $vt_flavours {
  set tag [dict get $vt_names $vt]
  lappend slow_libs \
    [file join $lib_dir asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz] \
    [file join $lib_dir asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib] \
    [file join $lib_dir asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz]
}
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# Fast corner, FF, for hold from the clock tree on
set fast_libs {}
foreach vt $vt_flavours {
  set tag [dict get $vt_names $vt]
  lappend fast_libs \
    [file join $lib_dir asap7sc7p5t_AO_${tag}_FF_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_INVBUF_${tag}_FF_nldm_220122.lib.gz] \
    [file join $lib_dir asap7sc7p5t_OA_${tag}_FF_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib] \
    [file join $lib_dir asap7sc7p5t_SIMPLE_${tag}_FF_nldm_211120.lib.gz]
}

# Cells kept out of synthesis and repair. The small-drive cells are barred to
# ease congestion, as the kit's own flow does. Flops without a scan twin,
# asynchronous flops and latches are barred so that every register can take
# an SDFH or SDFL at the scan swap. Scan flops come only from that swap.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF*
}

# Synthesis
set synth_effort medium

# Scan swap: each plain flop and its scan twin, pin for pin on D, CLK and QN
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# The shift phase counter runs on the raw test clock and stays out of the chains
set scan_exclude {u_test_ctrl.shift_phase*}

# Floorplan. The outline is frozen at the size that 62% utilization at
# 1.4:1 gave at RTL freeze, so that a later netlist no longer moves the die.
set die_width 200.718
set die_height 143.370
set core_margin_rows 5
set site asap7sc7p5t
set macro_halo 1.08
set edge_channel 20.0
set inner_channel 12.0
set data_row_gap 6.0

# Leave a gap between stacked data macros. Abutted on the M4 pitch, the
# macros' own M4 rails stood 32 nm apart and broke M4 spacing.
set data_stack_gap 0.288
set pin_corner_avoidance 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_pitch 25.0
set tap_row_min 1.0
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4 M5}
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid, as {layer width spacing pitch offset} from the core edge.
# M8 and M9 carry a mesh of alternating VDD and VSS stripes at the widest
# width (2.0 um, the M8 limit) and the wide-metal spacing of 1.0 um, so that
# every 16 um bump pad lands on two or three stripes of its own rail.
set rail_width 0.018
set straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 2.156 5.4 1.0
  M8 2.0 1.0 6.0 0.5
  M9 2.0 1.0 6.0 0.5
}

# Straps over the macros, which draw 0.8 to 4.4 mW each on 8.36 um widths
# that the core straps cross only once or twice
set macro_straps {
  M5 0.12 0.072 1.08 0.3
  M6 0.288 0.096 2.16 0.513
  M7 0.544 0.128 2.7 1.0
}
set bump_pitch 50.0
set bump_pad 16.0

# Centre of the lower left bump site. The block is placed at this offset to
# the chip's bump grid, where four columns and three rows of whole pads lie
# on the die with equal margins.
set bump_origin {25.4 21.7}

# Worst offset, which fits only three columns and two rows of whole pads.
# Its IR run shows what a block placed off the offset costs.
set worst_bump_origin {57.9 35.5}

# Placement
set place_density 0.70

# Cells padded by one site on each side in placement and legalization.
# Routed abutted, their M2 pin access broke end-of-line rules: on the first
# 1.3 netlist 159 of the router's 391 violations lay on OA332x1 cells and
# one OA222x2 in four had one. Padding OA331x1, OA22x2 and AND5x1 as well
# (2 to 3% of them had one) lengthened the wires by 7%.
set padded_cells {OA332x1 OA222x2}
set cell_padding 1
set thread_count 8

# Clock tree. LVT buffers cut the insertion delay of clk from 401-417 ps
# (the tree builder's own RVT choice) to 337-353 ps at the slow corner, and
# so the part of each path that the 5% derates act on. The skew limit keeps
# the port registers within 30 ps of the mean arrival that the port budgets
# count from. Without a limit the tree builder spends skew on timing.
set clock_buffers {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30

# Slew that the clock tree aims at on register clock pins, in ps. Where rows
# have room the tree builder aims at 33 ps and sizes its leaves to that; on
# the netlist with the SSIT's reset-gated writes it then built 1,638 leaf
# buffers, against 1,034 on the netlist before, from placements that differ
# only by chance. At 48 ps it built 877 leaves with a clk latency of 344 to
# 362 ps on the same placement, within the clock-pin slew limits.
set clock_tree_slew 48

# Clock nets route on M4 to M7. The kit's clock wire value of 51 ohm/um lies
# far above M5's 19, which made stock trees too deep.
set clock_wire_layer M5

# Timing repair, in ps. The clock stage and routing repair hold to 2 ps,
# since hold moved by 1.0 to 2.2 ps from the global routes to the extracted
# wires, and routing repairs again what the clock stage leaves. The ECO
# repairs on extracted wires to 3 ps, since sign-off read hold 0.8 to 1.5 ps
# below the flow's own extracted timing. The macros' 50 ps input hold is in
# their views.
set setup_margin 0
set hold_margins {cts 2.0 route 2.0 eco 3.0}

# Hold uncertainty at the macros' clock pins while the ECO repairs hold, in
# ps: the specification's 10 ps and 5 more. Sign-off's extraction gives about
# 13% less wire capacitance than the flow's, and on the long wires to the
# macros' pins it read hold 4.5 ps below the flow (the store-data address
# pins of one layout: +4.0 ps in the flow, -0.5 ps at sign-off).
set macro_hold_uncertainty 15.0

# The kit's hold buffers give twice the delay of a plain buffer of the same
# area. The dont_use list bars them with the small drives, and hold repair
# alone takes them.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Port buffer of an input that misses hold after the clock tree, where its
# setup slack at the slow corner exceeds the given ps and its slew stays
# under the given ps
set port_hold_buffer HB4xp67_ASAP7_75t_R
set port_hold_setup_slack 100.0
set port_hold_slew 150.0

# Slew margin of the routed ECO, in percent. On extracted wires one hold
# buffer's net came 4 ps over the 320 ps limit that the estimates had met.
set eco_slew_margin 10

# Clock-pin slew limit of the routed ECO at the slow corner, in ps, and the
# clock buffers that it sizes up through
set clock_slew_limit 66.0
set eco_clock_buffers {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}

# Routing. Global routing keeps a quarter of each layer's tracks free for
# the detailed router, as the kit's own flow does. Setup may miss by no more
# than the given ps at global route for detailed routing to start.
set route_adjustment 0.25
set route_max_setup_miss 20
set route_threads $thread_count
# Each threshold flavour needs fillers of its own implant
set fill_cells {}
foreach vt $vt_flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# GDS merge. The register-file macros have no layout in the kit, so they
# stay as their LEF abstracts and are allowed to have no GDS.
set cell_gds [lmap vt $vt_flavours { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty {^fakeregfile_}

# Physical cells left out of the netlist
set physical_cells {TAPCELL_* DECAP* FILLER*}
