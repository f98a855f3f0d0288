# Treehopper-SQ scan chains

set block [ord::get_db_block]
set db [ord::get_db]

# Quote a string for JSON
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

# Drop the escapes that the database keeps in hierarchical names
proc plain_name {name} {
  string map {\\ {}} $name
}

# Find the centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Step back through the buffer or inverter that drives a net. Give its input
# net, its inversion and the cell, or an empty list for any other driver.
proc through_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return [list [[$inst findITerm A] getNet] 0 $inst] }
  if {[regexp {^(INV|CKINV)} $master]} { return [list [[$inst findITerm A] getNet] 1 $inst] }
  return {}
}

# Find the group gates. Groups 0 to 3 shift on phases 0 to 3, and the
# register-port tree shifts with group 3.
set gate_tree {}
set tree_phase {group0 0 group1 1 group2 2 group3 3 rp 3}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^u_test_ctrl\.g_group\\?\[([0-3])\\?\]\.} $name -> k]} {
    dict set gate_tree $name group$k
  } elseif {[string match u_test_ctrl.u_rp_gate.* $name]} {
    dict set gate_tree $name rp
  }
}
if {[dict size $gate_tree] != 5} {
  error "scan: found [dict size $gate_tree] of the 5 group gates"
}

# Follow a clock net up through functional gates and buffers to its group
# gate. An inverter or any other driver on the way is an error, because the
# shift order below assumes rising-edge flops under each group gate.
set net_tree {}
proc clock_tree_of {net} {
  set path {}
  set tree ""
  while {$net ne "NULL"} {
    set net_name [$net getName]
    if {[dict exists $::net_tree $net_name]} {
      set tree [dict get $::net_tree $net_name]
      break
    }
    lappend path $net_name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $::gate_tree [$inst getName]]} {
      set tree [dict get $::gate_tree [$inst getName]]
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach net_name $path { dict set ::net_tree $net_name $tree }
  return $tree
}

# Collect the scan flops by tree
set excluded {}
set tree_flops {group0 {} group1 {} group2 {} group3 {} rp {}}
set untraced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFL* $master]} {
    error "scan: $name is a falling-edge scan flop, which the shift order does not cover"
  }
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
    set listed 0
    foreach pattern $::scan_exclude {
      if {[string match $pattern $name]} { set listed 1 }
    }
    if {!$listed} { error "scan: $name ($master) is a flop or latch outside the scan swap" }
    lappend excluded $name
    continue
  }
  if {![string match SDFH* $master]} continue
  set si_net [[$inst findITerm SI] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  while {$si_net ne "NULL" && $si_net ne $qn_net} {
    set step [through_buffer $si_net]
    if {![llength $step]} {
      error "scan: $name has its scan input on [$si_net getName]; the chains are already stitched"
    }
    set si_net [lindex $step 0]
  }
  set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    lappend untraced $name
    continue
  }
  dict lappend tree_flops $tree $inst
}
if {[llength $untraced]} {
  error "scan: [llength $untraced] flops have no group gate on their clock, such as [lrange $untraced 0 4]"
}
set flop_count 0
dict for {tree flops} $tree_flops {
  incr flop_count [llength $flops]
}
puts "scan: $flop_count scan flops, [llength $excluded] flops left out ([lmap n $excluded { plain_name $n }])"
dict for {tree flops} $tree_flops {
  puts "scan: $tree (phase [dict get $tree_phase $tree]) [llength $flops] flops, [format %.2f [expr {100.0 * [llength $flops] / $flop_count}]]%"
}

# Order one tree's flops along horizontal bands, alternating direction. Of
# the four corners to start from, take the one nearest the end of the last
# tree, so that a chain that crosses trees has a short crossing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {flops from} {
  set places {}
  set x_low Inf
  set x_high -Inf
  set y_low Inf
  set y_high -Inf
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend places [list $inst $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, double($x_high - $x_low) * ($y_high - $y_low))}]
  set band [expr {max($::row_height, sqrt(2.0 * $area / max(1, [llength $flops])))}]
  set band_count [expr {int(($y_high - $y_low) / $band) + 1}]
  lassign $from from_x from_y
  set best {}
  set best_distance Inf
  foreach upward {1 0} {
    foreach rightward {1 0} {
      set keys {}
      foreach place $places {
        lassign $place inst x y
        set index [expr {int(($y - $y_low) / $band)}]
        if {!$upward} { set index [expr {$band_count - 1 - $index}] }
        set forward [expr {($index % 2 == 0) == $rightward}]
        lappend keys [list $index [expr {$forward ? $x : -$x}] $inst $x $y]
      }
      set keys [lsort -integer -index 0 [lsort -integer -index 1 $keys]]
      lassign [lindex $keys 0] - - - x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $keys
      }
    }
  }
  return [lmap key $best { lindex $key 2 }]
}

# Start at the scan pins
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set box [$bterm getBBox]
  incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr pin_count
}
if {$pin_count != 16} { error "scan: found $pin_count scan_in pins, expected 16" }
set from [list [expr {$pin_x / 16}] [expr {$pin_y / 16}]]

# Join the trees from the latest shift phase to the earliest, so that every
# crossing runs from a tree that shifts later to one that shifts earlier
set sequence {}
set sequence_tree {}
foreach tree {rp group3 group2 group1 group0} {
  set ordered [serpentine [dict get $tree_flops $tree] $from]
  if {![llength $ordered]} continue
  lappend sequence {*}$ordered
  lappend sequence_tree {*}[lrepeat [llength $ordered] $tree]
  set from [inst_centre [lindex $ordered end]]
}

# Cut the sequence into sixteen chains whose lengths differ by one at most
set chain_count 16
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set segments {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$base + ($c < $longer ? 1 : 0)}]
  set end [expr {$start + $length - 1}]
  lappend segments [list [lrange $sequence $start $end] [lrange $sequence_tree $start $end]]
  set start [expr {$end + 1}]
}

# Keep a synchronizer's first stage off the end of a chain, where it would
# drive scan_out as well as its second stage. Swap it with the nearest flop
# of the same tree before it.
set sync_first_stage {*_sync.meta*}
set fixed {}
foreach segment $segments {
  lassign $segment flops trees
  set tail [expr {[llength $flops] - 1}]
  if {[string match $sync_first_stage [[lindex $flops $tail] getName]]} {
    set swap -1
    for {set k [expr {$tail - 1}]} {$k >= 0} {incr k -1} {
      if {[lindex $trees $k] ne [lindex $trees $tail]} break
      if {![string match $sync_first_stage [[lindex $flops $k] getName]]} {
        set swap $k
        break
      }
    }
    if {$swap < 0} { error "scan: no flop to swap with the chain tail [[lindex $flops $tail] getName]" }
    set moved [lindex $flops $swap]
    lset flops $swap [lindex $flops $tail]
    lset flops $tail $moved
    puts "scan: moved [plain_name [[lindex $flops $swap] getName]] off the end of a chain"
  }
  lappend fixed [list $flops $trees]
}
set segments $fixed

# Give the ports to the chains in order of height, so that chains near the
# top of the block take the pins near the top of the east edge
set port_heights {}
for {set i 0} {$i < $chain_count} {incr i} {
  set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
  lappend port_heights [list $i [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set segment_heights {}
set index 0
foreach segment $segments {
  set flops [lindex $segment 0]
  set head_y [lindex [inst_centre [lindex $flops 0]] 1]
  set tail_y [lindex [inst_centre [lindex $flops end]] 1]
  lappend segment_heights [list $index [expr {($head_y + $tail_y) / 2}]]
  incr index
}
set chain_of_segment {}
foreach port [lsort -integer -index 1 $port_heights] segment [lsort -integer -index 1 $segment_heights] {
  dict set chain_of_segment [lindex $segment 0] [lindex $port 0]
}

# Get the net on a port, and make one if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tie cell that drives nothing any more
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} return
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# Remove the buffers that a scan input held to its own flop
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set step [through_buffer $net]
    if {![llength $step]} return
    lassign $step input_net - inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Stitch each chain: scan_in to the head, each QN to the next SI, and a
# lockup latch wherever the clock tree changes. The latch is transparent while
# the upstream clock is low, so it holds the upstream value through that
# tree's own shift edge.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chains {}
set latch_count 0
set index 0
foreach segment $segments {
  lassign $segment flops trees
  set chain [dict get $chain_of_segment $index]
  incr index
  set net [port_net "scan_in\[$chain\]"]
  set latches {}
  set crossed [list [lindex $trees 0]]
  set previous ""
  foreach inst $flops tree $trees {
    if {$previous ne "" && $tree ne [lindex $crossed end]} {
      lassign [inst_centre $inst] x y
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_[llength $latches]]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_[llength $latches]_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend latches [list [$latch getName] [llength $crossed] [lindex $crossed end]]
      lappend crossed $tree
      set net $latch_net
      incr latch_count
    }
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $net
    remove_idle_buffers $old_net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # Drive scan_out from the tail, through the port buffer if there is one
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_idle_tie $old_net
  } else {
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
      }
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  dict set chains $chain [list $flops $trees $latches $crossed]
}
puts "scan: $chain_count chains stitched with $latch_count lockup latches"

# Check that every scan enable comes from scan_en through buffers or
# inverter pairs only, and connect any that is left open
set enable_net [port_net scan_en]
set enable_parity [list [$enable_net getName] 0]
set open_enables 0
dict for {tree flops} $tree_flops {
  foreach inst $flops {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL"} {
      $se connect $enable_net
      incr open_enables
      continue
    }
    set path {}
    while {![dict exists $enable_parity [$net getName]]} {
      set step [through_buffer $net]
      if {![llength $step]} {
        error "scan: the scan enable of [$inst getName] is on [$net getName], which scan_en does not drive"
      }
      lappend path [list [$net getName] [lindex $step 1]]
      set net [lindex $step 0]
    }
    set parity [dict get $enable_parity [$net getName]]
    foreach step [lreverse $path] {
      lassign $step name inverts
      set parity [expr {$parity ^ $inverts}]
      dict set enable_parity $name $parity
    }
    if {$parity} { error "scan: the scan enable of [$inst getName] is inverted from scan_en" }
  }
}
puts "scan: every scan enable is on scan_en ($open_enables connected here)"

# Report the chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chains $chain] flops trees latches crossed
  puts "scan: chain $chain length [llength $flops] trees [join $crossed { -> }]"
}

# Write the chain description. Each flop's parity is the number of
# inversions, modulo 2, from scan_in to the bit that the flop holds, because
# every SDFH stage drives the next from QN.
set chain_file [file join $::out_dir scan_chains.json]
set out [open $chain_file w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"shift_edges\": \[\[\"group0\"\], \[\"group1\"\], \[\"group2\"\], \[\"group3\", \"rp\"\]\],"
puts $out "  \"parity\": \"a flop holds the bit shifted in at scan_in XOR its parity, and scan_out shows the bit shifted in length shifts earlier XOR the chain's inversion\","
puts $out "  \"flops\": $flop_count,"
set entries {}
foreach tree {group0 group1 group2 group3 rp} {
  set gate [lindex [dict keys [dict filter $gate_tree value $tree]] 0]
  lappend entries "    [json_string $tree]: \{\"gate\": [json_string [plain_name $gate]], \"phase\": [dict get $tree_phase $tree], \"flops\": [llength [dict get $tree_flops $tree]]\}"
}
puts $out "  \"trees\": \{\n[join $entries ",\n"]\n  \},"
puts $out "  \"excluded\": \[[join [lmap name $excluded { json_string [plain_name $name] }] {, }]\],"
puts $out "  \"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chains $chain] flops trees latches crossed
  set length [llength $flops]
  puts $out "    \{"
  puts $out "      \"chain\": $chain,"
  puts $out "      \"scan_in\": \"scan_in\[$chain\]\","
  puts $out "      \"scan_out\": \"scan_out\[$chain\]\","
  puts $out "      \"length\": $length,"
  puts $out "      \"inversion\": [expr {$length % 2}],"
  puts $out "      \"trees\": \[[join [lmap tree $crossed { json_string $tree }] {, }]\],"
  set entries {}
  foreach latch $latches {
    lassign $latch name position tree
    set feeds [lsearch -exact $trees [lindex $crossed $position]]
    lappend entries "        \{\"name\": [json_string $name], \"before\": $feeds, \"clock_tree\": [json_string $tree]\}"
  }
  if {[llength $entries]} {
    puts $out "      \"lockup_latches\": \[\n[join $entries ",\n"]\n      \],"
  } else {
    puts $out "      \"lockup_latches\": \[\],"
  }
  set entries {}
  set position 0
  foreach inst $flops tree $trees {
    lappend entries "        \{\"name\": [json_string [plain_name [$inst getName]]], \"tree\": [json_string $tree], \"parity\": [expr {$position % 2}]\}"
    incr position
  }
  puts $out "      \"cells\": \[\n[join $entries ",\n"]\n      \]"
  puts $out "    \}[expr {$chain < $chain_count - 1 ? {,} : {}}]"
}
puts $out "  \]"
puts $out "\}"
close $out
puts "scan: wrote $chain_file"

# Write the stitched netlist for the shift simulation
write_verilog [file join $::out_dir scan.v]
puts "scan: wrote [file join $::out_dir scan.v]"
