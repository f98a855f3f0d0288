# Treehopper-SQ LEF abstract

set lef_path [file join $view_dir $design.lef]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Write the macro with its pins. The writer obstructs the whole die on every
# layer in use, pins and keep-out included, so only its layer list is kept.
write_abstract_lef -bloat_occupied_layers $lef_path
set file [open $lef_path]
set text [read $file]
close $file
if {[regexp -all {\n  OBS\n} $text] != 1 || ![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
  error "flow: no single OBS section in the written abstract"
}
set layer_names [lmap {keyword name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]] { set name }]
puts "flow: abstract layers in use: $layer_names"

# Find the keep-out from the block's own routing obstructions
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_union [lsort -unique [concat {*}[dict values $keepout]]]
puts "flow: keep-out [join $keepout_union {, }] on [dict keys $keepout]"

# Lay out the bump pads on the bump grid from its origin, as the power
# grid stage does
set half_pad [expr {round($bump_pad * $units / 2)}]
set pads {}
lassign $bump_origin first_x first_y
set die_right [expr {double([$die xMax]) / $units}]
set die_top [expr {double([$die yMax]) / $units}]
for {set x $first_x} {$x + $bump_pad / 2 <= $die_right} {set x [expr {$x + $bump_pitch}]} {
  for {set y $first_y} {$y + $bump_pad / 2 <= $die_top} {set y [expr {$y + $bump_pitch}]} {
    set center_x [expr {round($x * $units)}]
    set center_y [expr {round($y * $units)}]
    lappend pads [list [expr {$center_x - $half_pad}] [expr {$center_y - $half_pad}] \
      [expr {$center_x + $half_pad}] [expr {$center_y + $half_pad}]]
  }
}

# Cut the supply pins to their pads. The grid's pad pins hold every M9
# stripe that touches a pad, and the outer stripe of some pads lies up to
# 2 um beyond the pad, where no bump can land. A piece narrower than the
# M9 width is dropped.
set supply_ports {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    set port {}
    foreach box [$pin getBoxes] {
      set min_width [[$box getTechLayer] getWidth]
      foreach pad $pads {
        lassign $pad pad_left pad_bottom pad_right pad_top
        set left [expr {max([$box xMin], $pad_left)}]
        set bottom [expr {max([$box yMin], $pad_bottom)}]
        set right [expr {min([$box xMax], $pad_right)}]
        set top [expr {min([$box yMax], $pad_top)}]
        if {$right - $left >= $min_width && $top - $bottom >= $min_width} {
          lappend port [list [[$box getTechLayer] getName] $left $bottom $right $top]
        }
      }
    }
    if {[llength $port] == 0} { error "flow: a $net pin with no shape under a bump pad" }
    dict lappend supply_ports $net $port
  }
}

# Write the supply pins in place of the writer's
foreach {net use} {VDD POWER VSS GROUND} {
  set pin_text "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach port [dict get $supply_ports $net] {
    append pin_text "    PORT\n      LAYER [lindex $port 0 0] ;\n"
    foreach shape $port {
      append pin_text [format "        RECT %.3f %.3f %.3f %.3f ;\n" \
        {*}[lmap value [lrange $shape 1 end] { expr {double($value) / $units} }]]
    }
    append pin_text "    END\n"
  }
  append pin_text "  END $net\n"
  if {![regexp -indices -line "^  PIN $net\n(.*\n)*?  END $net\n" $text section]} {
    error "flow: no pin $net in the written abstract"
  }
  set text [string replace $text {*}$section $pin_text]
}

# Collect the pin shapes of every layer, grown by the layer's widest
# spacing. A wire of the parent that reaches a pin then stays clear of the
# obstructions beside it.
proc pin_hole {layer_name left bottom right top} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing 1000000000 1000000000])}]
  list [expr {$left - $clearance}] [expr {$bottom - $clearance}] [expr {$right + $clearance}] [expr {$top + $clearance}]
}
set holes {}
foreach term [$block getBTerms] {
  if {[$term getName] in {VDD VSS}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend holes [[$box getTechLayer] getName] \
        [pin_hole [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {net ports} $supply_ports {
  foreach shape [concat {*}$ports] {
    dict lappend holes [lindex $shape 0] [pin_hole {*}$shape]
  }
}

# Cover an area less its holes with rectangles, cut in slabs across x.
# Neighbouring slabs with the same open span join into one rectangle.
proc open_rectangles {area holes} {
  lassign $area left bottom right top
  set cuts {}
  set edges [list $left $right]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend cuts [list $x0 $y0 $x1 $y1]
    lappend edges $x0 $x1
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set open {}
  foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$x0 <= $slab_left && $x1 >= $slab_right} { lappend spans [list $y0 $y1] }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} { lappend free [list $y $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} { lappend free [list $y $top] }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $slab_left}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rectangles [list $start {*}[lindex $span 0] $slab_left [lindex $span 1]] }
    }
    set open $next
  }
  dict for {span start} $open { lappend rectangles [list $start [lindex $span 0] $right [lindex $span 1]] }
  return $rectangles
}

# Cut in slabs across y as well, by swapping the axes, and keep the cut with
# fewer rectangles. Pins along the north and south edges cut a layer into
# far fewer pieces across y.
proc swap_axes {boxes} {
  lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }
}
proc cover {area holes} {
  set across_x [open_rectangles $area $holes]
  set across_y [swap_axes [open_rectangles [lindex [swap_axes [list $area]] 0] [swap_axes $holes]]]
  expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}
}

# Obstruct each layer in use, less the keep-out on its layers and less the
# pin clearances. The wells and implants follow the cells, so the keep-out
# stays open on them too. Slivers narrower than the layer's width between
# two pins are left out.
set section_text "\n  OBS\n"
set total 0
foreach name $layer_names {
  set layer [$tech findLayer $name]
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  if {[dict exists $keepout $name]} {
    lappend layer_holes {*}[dict get $keepout $name]
  } elseif {[$layer getType] in {IMPLANT MASTERSLICE}} {
    lappend layer_holes {*}$keepout_union
  }
  set min_width [$layer getWidth]
  set slivers 0
  append section_text "    LAYER $name ;\n"
  foreach rectangle [cover $die_box $layer_holes] {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 - $x0 < $min_width || $y1 - $y0 < $min_width} {
      incr slivers
      continue
    }
    append section_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      {*}[lmap value $rectangle { expr {double($value) / $units} }]]
    incr total
  }
  if {$slivers > 0} { puts "flow: abstract $name: $slivers slivers left open" }
}
append section_text "  END\n"

regexp -indices {\n  OBS\n.*?\n  END\n} $text section
set text [string replace $text {*}$section $section_text]
set file [open $lef_path w]
puts -nonewline $file $text
close $file
puts "flow: abstract obstructions: $total rectangles on [llength $layer_names] layers"
