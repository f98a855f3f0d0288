# Treehopper-SQ LEF abstract check

source [file join [file dirname [info script]] .. flow treehopper_sq settings.tcl]
set start [clock milliseconds]

# Targets of the specification's floorplan and pin map
set macro_name treehopper_sq
set target_keepout 25.0
set target_keepout_layers {M1 M2 M3 M4 M5}
set target_obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set target_edges {
  rn_* north cm_* north fl_* north
  ld_* west sa_* west sd_* west
  dc_* south clk south rst_n south
  rp_* east scan_* east test_* east
}
set target_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set supply_layer M9
set supply_uses {VDD POWER VSS GROUND}

set failures 0
proc report {name ok detail} {
  if {$ok} {
    puts "check_lef: PASS $name: $detail"
  } else {
    puts "check_lef: FAIL $name: $detail"
    incr ::failures
  }
}

# A few names of a list, for a report line
proc some {names} {
  if {[llength $names] == 0} { return none }
  set text [join [lrange $names 0 7] " "]
  if {[llength $names] > 8} { append text " and [expr {[llength $names] - 8}] more" }
  return $text
}

# Corners of a rectangle in nanometres, and of a shape with its layer
proc corners {box units} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value * 1000.0 / $units)} }
}
proc box_text {box units} {
  set layer [$box getTechLayer]
  list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] {*}[corners $box $units]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box amount} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

# Die edges that a pin shape touches
proc touched_edges {box width height} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} { lappend edges west }
  if {$x1 == $width} { lappend edges east }
  if {$y0 == 0} { lappend edges south }
  if {$y1 == $height} { lappend edges north }
  return $edges
}

# Pieces of the die that no obstruction covers, cut at the edges of the
# obstructions and of the boxes that may hold such pieces, so that every
# piece lies wholly inside or outside each of those boxes
proc open_pieces {width height obstructions allowed} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box [concat $obstructions $allowed] {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] { if {$x > 0 && $x < $width} { lappend xs $x } }
    foreach y [list $y0 $y1] { if {$y > 0 && $y < $height} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pieces {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $obstructions {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set covered 0
      foreach span $spans {
        if {[lindex $span 0] <= $bottom && [lindex $span 1] >= $top} { set covered 1; break }
      }
      if {!$covered} { lappend pieces [list $left $bottom $right $top] }
    }
  }
  return $pieces
}

if {[catch {
  foreach variable {LEF_VIEW FINAL_ODB BUMPS} {
    if {![info exists ::env($variable)]} { error "$variable is not set" }
    if {![file readable $::env($variable)]} { error "cannot read $::env($variable)" }
  }

  # Read the abstract as an integrator does, with the technology LEF alone
  read_lef $tech_lef
  read_lef $::env(LEF_VIEW)
  puts "check_lef: read $tech_lef and $::env(LEF_VIEW)"
  set db [ord::get_db]
  set tech [$db getTech]
  set master [$db findMaster $macro_name]
  if {$master eq "NULL"} { error "no macro $macro_name in $::env(LEF_VIEW)" }
  set lef_units [$tech getDbUnitsPerMicron]

  # Take the layer rules while the technology LEF is loaded
  set rules {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set spacing [$layer getSpacing]
    set widest [expr {max($spacing, [$layer findV55Spacing 1000000000 1000000000])}]
    dict set rules [$layer getName] [lmap value [list $spacing $widest [$layer getPitch] [$layer getWidth]] { expr {round($value * 1000.0 / $lef_units)} }]
  }

  # Collect the macro's size, pins and obstructions
  set lef_class [$master getType]
  set lef_size [lmap value [list [$master getWidth] [$master getHeight]] { expr {round($value * 1000.0 / $lef_units)} }]
  set lef_pins {}
  foreach term [$master getMTerms] {
    set ports [lsort [lmap pin [$term getMPins] { lsort [lmap box [$pin getGeometry] { box_text $box $lef_units }] }]]
    dict set lef_pins [$term getName] [list [$term getIoType] [$term getSigType] $ports]
  }
  set lef_obstructions {}
  foreach box [$master getObstructions] {
    set shape [box_text $box $lef_units]
    dict lappend lef_obstructions [lindex $shape 0] [lrange $shape 1 end]
  }

  # Read the final database, which replaces the abstract in this session
  read_db $::env(FINAL_ODB)
  puts "check_lef: read $::env(FINAL_ODB)"
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [corners $die $units]
  lassign $die_box die_left die_bottom width height
  # Read the bump sites and pad size that sign-off feeds the grid from
  set file [open $::env(BUMPS)]
  set bump_text [read $file]
  close $file
  if {![regexp {each on a ([0-9.]+) um pad} $bump_text -> pad_size]} { error "no pad size in $::env(BUMPS)" }
  set half_pad [expr {round($pad_size * 500)}]
  set pads {}
  foreach {line net x y} [regexp -all -inline -line {^# (VDD|VSS) bump at ([0-9.]+), ([0-9.]+)$} $bump_text] {
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    dict lappend pads $net [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
  }
  if {[dict size $pads] == 0} { error "no bump sites in $::env(BUMPS)" }

  # Collect the design's pins. The supply pins of the abstract are the grid's
  # M9 pad pins cut to their pads, without pieces narrower than the M9 width.
  set all_pads [concat {*}[dict values $pads]]
  set supply_width [lindex [dict get $rules $supply_layer] 3]
  set dropped 0
  set design_pins {}
  foreach term [$block getBTerms] {
    set ports {}
    foreach pin [$term getBPins] {
      set port {}
      foreach box [$pin getBoxes] {
        set shape [box_text $box $units]
        if {[$term getName] ni [dict keys $supply_uses]} {
          lappend port $shape
          continue
        }
        lassign $shape layer x0 y0 x1 y1
        set pieces 0
        foreach pad $all_pads {
          lassign $pad px0 py0 px1 py1
          set piece [list $layer [expr {max($x0, $px0)}] [expr {max($y0, $py0)}] [expr {min($x1, $px1)}] [expr {min($y1, $py1)}]]
          if {[lindex $piece 3] - [lindex $piece 1] >= $supply_width && [lindex $piece 4] - [lindex $piece 2] >= $supply_width} {
            lappend port $piece
            incr pieces
          }
        }
        if {$pieces == 0} { incr dropped }
      }
      lappend ports [lsort $port]
    }
    dict set design_pins [$term getName] [list [$term getIoType] [$term getSigType] [lsort $ports]]
  }
  puts "check_lef: $dropped supply pin boxes of the design lie less than one M9 width under a pad"

  # Compare the size
  report class [expr {$lef_class eq "BLOCK"}] "macro $macro_name is CLASS $lef_class"
  set design_size [list [expr {$width - $die_left}] [expr {$height - $die_bottom}]]
  report size [expr {$lef_size eq $design_size && $die_left == 0 && $die_bottom == 0}] \
    "LEF [join $lef_size { x }] nm, design die [join $die_box { }] nm"

  # Compare the pins by name, direction, use and shapes
  set lef_names [lsort [dict keys $lef_pins]]
  set design_names [lsort [dict keys $design_pins]]
  set missing {}
  foreach name $design_names {
    if {![dict exists $lef_pins $name]} { lappend missing $name }
  }
  set extra {}
  foreach name $lef_names {
    if {![dict exists $design_pins $name]} { lappend extra $name }
  }
  report pin_names [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $lef_names] pins in the LEF, [llength $design_names] in the design; missing from the LEF: [some $missing]; not in the design: [some $extra]"
  set wrong {direction {} use {} shapes {}}
  foreach name $lef_names {
    if {![dict exists $design_pins $name]} continue
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_ports
    lassign [dict get $design_pins $name] direction use ports
    if {$lef_direction ne $direction} { dict lappend wrong direction "$name ($lef_direction, design $direction)" }
    if {$lef_use ne $use} { dict lappend wrong use "$name ($lef_use, design $use)" }
    if {$lef_ports ne $ports} { dict lappend wrong shapes $name }
  }
  dict for {item names} $wrong {
    report pin_$item [expr {[llength $names] == 0}] "[llength $names] pins differ from the design: [some $names]"
  }

  # Check the signal pins against the pin map
  set placement_counts {}
  set misplaced {}
  set unmapped {}
  set keepout_box [list [expr {$width - round($target_keepout * 1000)}] 0 $width [expr {round($target_keepout * 1000)}]]
  dict for {name pin} $lef_pins {
    lassign $pin direction use ports
    if {$use in {POWER GROUND}} continue
    set target ""
    foreach {pattern edge} $target_edges {
      if {[string match $pattern $name]} { set target $edge; break }
    }
    if {$target eq ""} {
      lappend unmapped $name
      continue
    }
    foreach port $ports {
      foreach shape $port {
        set layer [lindex $shape 0]
        set box [lrange $shape 1 end]
        set edges [touched_edges $box $width $height]
        dict incr placement_counts "[join $edges +] $layer"
        if {$edges ne $target || $layer ni [dict get $target_layers $target] || [overlaps $box $keepout_box]} {
          lappend misplaced "$name ($layer on [expr {$edges eq {} ? {no edge} : [join $edges +]}], map $target)"
        }
      }
    }
  }
  report pin_map [expr {[llength $unmapped] == 0}] "[llength $unmapped] signal pins match no edge of the pin map: [some $unmapped]"
  report pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pin shapes off their edge or layers, or in the keep-out: [some $misplaced]"
  foreach key [lsort [dict keys $placement_counts]] {
    puts "check_lef: signal pin shapes on $key: [dict get $placement_counts $key]"
  }

  # Check the supply pins: their use, M9 shapes inside their own pads, one
  # port a pad with two stripes or more, each on a stripe of the grid
  dict for {net use} $supply_uses {
    if {![dict exists $lef_pins $net]} {
      report supply_$net 0 "no pin $net in the LEF"
      continue
    }
    lassign [dict get $lef_pins $net] direction lef_use ports
    set net_pads [expr {[dict exists $pads $net] ? [dict get $pads $net] : {}}]
    set faults {}
    if {$direction ne "INOUT" || $lef_use ne $use} { lappend faults "$direction $lef_use, expected INOUT $use" }
    set served {}
    set stripes {}
    set design_net [$block findNet $net]
    if {$design_net ne "NULL"} {
      foreach wire [$design_net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} { lappend stripes [corners $box $units] }
        }
      }
    }
    foreach port $ports {
      set pad_index -1
      foreach shape $port {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $supply_layer} { lappend faults "shape on $layer" }
        set inside -1
        set index 0
        foreach pad $net_pads {
          lassign $pad px0 py0 px1 py1
          if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} { set inside $index }
          incr index
        }
        if {$inside < 0} { lappend faults "shape [lrange $shape 1 end] outside every $net pad" }
        if {$pad_index >= 0 && $inside != $pad_index} { lappend faults "one port over two pads" }
        set pad_index $inside
        set on_stripe 0
        foreach stripe $stripes {
          lassign $stripe sx0 sy0 sx1 sy1
          if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} { set on_stripe 1; break }
        }
        if {!$on_stripe} { lappend faults "shape [lrange $shape 1 end] on no $supply_layer stripe of $net" }
      }
      if {[llength $port] < 2} { lappend faults "a port of [llength $port] shape" }
      if {$pad_index >= 0} { lappend served $pad_index }
    }
    if {[llength [lsort -unique $served]] != [llength $net_pads] || [llength $served] != [llength $net_pads]} {
      lappend faults "[llength $ports] ports for [llength $net_pads] pads"
    }
    set shape_count [llength [concat {*}$ports]]
    report supply_$net [expr {[llength $faults] == 0 && [llength $net_pads] > 0}] \
      "[llength $ports] ports, $shape_count $supply_layer shapes, [llength $net_pads] pads of $pad_size um; faults: [some $faults]"
  }

  # Check the obstructions. The keep-out must stay open on M1 to M5, no
  # obstruction may come within a layer's spacing of a pin on it, and every
  # other part of the die must be covered, except near a pin.
  set pin_boxes {}
  dict for {name pin} $lef_pins {
    foreach port [lindex $pin 2] {
      foreach shape $port { dict lappend pin_boxes [lindex $shape 0] [lrange $shape 1 end] }
    }
  }
  set missing_layers {}
  foreach layer $target_obstruction_layers {
    if {![dict exists $lef_obstructions $layer]} { lappend missing_layers $layer }
  }
  report obstruction_layers [expr {[llength $missing_layers] == 0}] \
    "obstructions on [dict keys $lef_obstructions]; missing: [some $missing_layers]"
  dict for {layer boxes} $lef_obstructions {
    set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
    set outside 0
    set in_keepout 0
    set near_pin 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { incr outside }
      if {$layer in $target_keepout_layers && [overlaps $box $keepout_box]} { incr in_keepout }
      if {[dict exists $rules $layer]} {
        set spacing [lindex [dict get $rules $layer] 0]
        foreach pin $pins {
          if {[overlaps $box [grow $pin $spacing]]} { incr near_pin }
        }
      }
    }
    set detail "[llength $boxes] rectangles, $outside off the die, $near_pin within spacing of a pin"
    if {$layer in $target_keepout_layers} {
      append detail ", $in_keepout in the keep-out"
    }
    if {![dict exists $rules $layer]} {
      report obstructions_$layer [expr {$outside == 0 && $in_keepout == 0}] "$detail, not a routing layer"
      continue
    }

    # Find the open pieces of the layer. Each must lie in the keep-out, on
    # its layers, or within the widest spacing and one pitch of a pin.
    lassign [dict get $rules $layer] spacing widest pitch
    set allowed [lmap pin $pins { grow $pin [expr {$widest + $pitch}] }]
    if {$layer in $target_keepout_layers} { lappend allowed $keepout_box }
    set stray_area 0.0
    set stray_count 0
    foreach piece [open_pieces $width $height $boxes $allowed] {
      set held 0
      foreach box $allowed {
        lassign $box x0 y0 x1 y1
        lassign $piece px0 py0 px1 py1
        if {$px0 >= $x0 && $py0 >= $y0 && $px1 <= $x1 && $py1 <= $y1} { set held 1; break }
      }
      if {!$held} {
        incr stray_count
        set stray_area [expr {$stray_area + ($px1 - $px0) * ($py1 - $py0) / 1e6}]
      }
    }
    append detail ", [format %.3f $stray_area] um2 open away from pins and keep-out in $stray_count pieces"
    report obstructions_$layer [expr {$outside == 0 && $in_keepout == 0 && $near_pin == 0 && $stray_count == 0}] $detail
  }

  # Check that the design itself leaves the keep-out free of cells and of
  # M1 to M5 shapes, as the open obstructions promise
  set keepout_cells 0
  foreach inst [$block getInsts] {
    if {[overlaps [corners [$inst getBBox] $units] $keepout_box]} { incr keepout_cells }
  }
  set keepout_shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [corners [$wire getBBox] $units] $keepout_box]} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $target_keepout_layers && [overlaps [corners [$shape getBox] $units] $keepout_box]} {
          lappend keepout_shapes "[$net getName] $layer"
        }
      }
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in $target_keepout_layers && [overlaps [corners $box $units] $keepout_box]} {
          lappend keepout_shapes "[$net getName] $layer"
        }
      }
    }
  }
  report keepout_design [expr {$keepout_cells == 0 && [llength $keepout_shapes] == 0}] \
    "$keepout_cells cells and [llength $keepout_shapes] M1 to M5 shapes of the design in the keep-out [join $keepout_box { }] nm: [some [lsort -unique $keepout_shapes]]"
} message]} {
  puts "check_lef: FAIL run: $message"
  exit 1
}

puts "check_lef: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
if {$failures > 0} {
  puts "check_lef: FAIL, $failures checks failed"
  exit 1
}
puts "check_lef: PASS, the abstract matches the final design"
