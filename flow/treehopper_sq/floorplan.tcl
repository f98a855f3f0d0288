# Treehopper-SQ floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
read_views
read_verilog [file normalize $::env(FLOW_NETLIST)]
link_design $design
read_sdc $flow_sdc
source [file join $platform_dir setRC.tcl]

# Find the site and its size
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tech [$db getTech]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {double([$site_master getWidth]) / $units}]
set row_height [expr {double([$site_master getHeight]) / $units}]

# Sum the cell and macro areas. Each flop counts at the area of its scan
# twin, because the swap below runs before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Fit the core inside the frozen die, with five rows on each side and
# the same margin in sites at 1.4:1 across
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [snap [expr {$margin_y * $die_width / $die_height}] $site_width]
set core_width [snap [expr {$die_width - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
puts "floorplan: cells [format %.1f $cell_area] um2 ($flop_count flops at scan size), macros [format %.1f $macro_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_width / $die_height}]]"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# Make the rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Find the macros by master, in the order of their names
set data_macros {}
set ssit_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend data_macros [$inst getName] }
    fakeregfile_128x64 { lappend ssit_macros [$inst getName] }
  }
}
set data_macros [lsort -dictionary $data_macros]
set ssit_macros [lsort -dictionary $ssit_macros]
puts "floorplan: [llength $data_macros] data macros, [llength $ssit_macros] SSIT macros"

# Place the SSIT banks in a row along the north edge. Banks 2k and 2k+1
# stand back to back, R0 then MY, so that each pair has its pins on its
# outer edges, and the channels between pairs serve two pin edges each.
set ssit_master [$db findMaster fakeregfile_128x64]
set ssit_width [expr {double([$ssit_master getWidth]) / $units}]
set ssit_height [expr {double([$ssit_master getHeight]) / $units}]
set pair_count [expr {[llength $ssit_macros] / 2}]
set ssit_channel [expr {($core_width - 2 * $pair_count * $ssit_width) / ($pair_count + 1)}]

# Round the row down onto the M4 track grid of the macro pins, where the
# macro placer puts them, so that the row stays inside the core
set pin_pitch [expr {double([[$tech findLayer M4] getPitch]) / $units}]
set ssit_y [expr {floor(($core_top - $ssit_height) / $pin_pitch) * $pin_pitch}]
puts "floorplan: SSIT row at y [format %.3f $ssit_y], channels [format %.3f $ssit_channel] um"
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [snap_pin_edge [expr {$core_left + ($pair + 1) * $ssit_channel + 2 * $pair * $ssit_width}]]
  place_macro -macro_name [lindex $ssit_macros [expr {2 * $pair}]] -location [list $x $ssit_y] -orientation R0
  place_macro -macro_name [lindex $ssit_macros [expr {2 * $pair + 1}]] -location [list [expr {$x + $ssit_width}] $ssit_y] -orientation MY
}

# Place the data macros in two columns on the west side. Pair p (the even
# and odd halves that load pipe p reads) takes row p, with the even macro in
# the outer column. Both columns are R0, so their pins face west, into the
# edge channel and into the channel between the columns.
set data_master [$db findMaster fakeregfile_64x64]
set data_width [expr {double([$data_master getWidth]) / $units}]
set data_height [expr {double([$data_master getHeight]) / $units}]
set row_count [expr {[llength $data_macros] / 2}]
set data_step [expr {ceil(($data_height + $data_stack_gap) / $pin_pitch) * $pin_pitch}]
set column_height [expr {($row_count - 1) * $data_step + $data_height}]
set data_top [expr {$ssit_y - $data_row_gap}]
set data_bottom [snap [expr {$core_bottom + ($data_top - $core_bottom - $column_height) / 2}] $pin_pitch]
set outer_x [snap_pin_edge [expr {$core_left + $edge_channel}]]
set inner_x [snap_pin_edge [expr {$outer_x + $data_width + $inner_channel}]]
puts "floorplan: data columns at x [format %.3f $outer_x] and [format %.3f $inner_x], y [format %.3f $data_bottom] to [format %.3f [expr {$data_bottom + $column_height}]]"
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {$data_bottom + ($row_count - 1 - $row) * $data_step}]
  place_macro -macro_name [lindex $data_macros [expr {2 * $row}]] -location [list $outer_x $y] -orientation R0
  place_macro -macro_name [lindex $data_macros [expr {2 * $row + 1}]] -location [list $inner_x $y] -orientation R0
}
# Fix the macros
foreach name [concat $ssit_macros $data_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the southeast corner of the die free for the droop and thermal
# monitor. Trim the rows short of it, so that neither cells nor rails enter,
# and block M1 to M5, which the lower grid layers then avoid too.
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
puts "floorplan: keep-out [lmap v $keepout { format %.3f $v }]"
set keepout_left [expr {round([lindex $keepout 0] * $units)}]
set keepout_top [expr {round([lindex $keepout 3] * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} continue
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_left - $row_x) / [$site_master getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $row_x $row_y $orient HORIZONTAL $sites [$site_master getWidth]
  }
}
create_blockage -region [list [lindex $keepout 0] [lindex $keepout 1] [expr {min($core_right, [lindex $keepout 2])}] [expr {max($core_bottom, [lindex $keepout 3])}]]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap v $keepout { expr {round($v * $units)} }]
}

# Place taps in every row, from end to end at the tap pitch. The stock tap
# command leaves rows under 14 um beside a macro without taps, so the short
# rows in the channels are covered here too. A row piece too short for a tap
# at each end is removed and blocked.
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set tap_step [expr {round($tap_pitch * $units / [$site_master getWidth]) * [$site_master getWidth]}]
set tap_count 0
set blocked_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  if {$row_right - $row_left < round($tap_row_min * $units)} {
    create_blockage -region [list [expr {double($row_left) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double($row_right) / $units}] [expr {double([$box yMax]) / $units}]]
    odb::dbRow_destroy $row
    incr blocked_rows
    continue
  }
  set places {}
  for {set x $row_left} {$x + $tap_width < $row_right} {incr x $tap_step} { lappend places $x }
  lappend places [expr {$row_right - $tap_width}]
  foreach x [lsort -integer -unique $places] {
    set tap [odb::dbInst_create $block $tap_master TAP_[incr tap_count]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "floorplan: $tap_count taps, $blocked_rows row pieces blocked"

# Place the pins of each interface on the edge that faces its units, clear
# of the keep-out. The core clock and reset take the south edge, which has
# the fewest pins.
set edges {
  top    {rn_* cm_* fl_*}
  left   {ld_* sa_* sd_*}
  bottom {dc_* clk rst_n}
  right  {rp_* scan_* test_*}
}
set layers {top {M5 M7} bottom {M5 M7} left {M4 M6} right {M4 M6}}
foreach {edge patterns} $edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set tracks 0
  foreach layer [dict get $layers $edge] {
    set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $units}]
    set tracks [expr {$tracks + int($length / $pitch / 2)}]
  }
  puts "floorplan: $edge edge [llength $names] pins, [format %.1f $length] um, $tracks places at two tracks on [dict get $layers $edge]"
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $pin_corner_avoidance \
  -exclude right:0-[expr {$keepout_size + 1}] \
  -exclude bottom:[expr {$die_width - $keepout_size - 1}]-$die_width

# Swap every flop for its scan twin in place, with the same name and nets.
# The scan enable joins scan_en, and each scan input takes the flop's own
# output until the chains are stitched by location after global placement.
# The clock gates keep their test enables as the RTL wires them.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "floorplan: no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

save_stage floorplan
