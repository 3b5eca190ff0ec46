# Abstract and timing view of a level

source $::env(FLOW_DIR)/common.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
file mkdir $folder

# Load one corner alone, since a session with several gives every view the
# slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::build/$stage.odb
set_wire_estimate

# take the extracted wires of a routed stage, else estimate them; behind
# the tree the port budgets count from the mean clock arrival
if {[file exists $::build/$stage.spef]} {
  read_spef $::build/$stage.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# Time from constraints without the driving cells, which the view would
# otherwise count into every arc.
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $folder/$::env(DESIGN_TOP)_$corner.lib
stage_log "wrote the $corner timing view of $stage"

# rectangles that tile a rectilinear outline, one band between each pair of corner heights
proc outline_rects {points} {
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set rects {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] x0 y0
      lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rects [list $left $bottom $right $top]
    }
  }
  return $rects
}

# The level's own supply shapes beyond its outline, by layer: the via stacks where the straps
# meet the rails on the die's edge stand up to 23 nm outside it.
proc overhangs {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edges [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set found [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach part [$via getBoxes] {
            lappend shapes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        } else {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lassign $edges left bottom right top
          set pieces {}
          if {$y0 < $bottom} { lappend pieces [list $x0 $y0 $x1 [expr {min($y1, $bottom)}]] }
          if {$y1 > $top} { lappend pieces [list $x0 [expr {max($y0, $top)}] $x1 $y1] }
          if {$x0 < $left} { lappend pieces [list $x0 $y0 [expr {min($x1, $left)}] $y1] }
          if {$x1 > $right} { lappend pieces [list [expr {max($x0, $right)}] $y0 $x1 $y1] }
          foreach piece $pieces {
            dict lappend found [$layer getName] $piece
          }
        }
      }
    }
  }
  dict for {name pieces} $found {
    dict set found $name [lsort -unique $pieces]
  }
  return $found
}

if {$corner eq "SS"} {
  set lef $folder/$::env(DESIGN_TOP).lef
  write_abstract_lef -bloat_occupied_layers $lef
  stage_log "wrote the abstract"

  # A level whose pins stand on an edge across its supply straps keeps its obstructions to its
  # outline and to its own shapes beyond it, since the bounding box of those shapes would cover
  # the outer face of every pin.
  if {[info exists ::abstract_exact_edges] && $::abstract_exact_edges} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outside [overhangs]
    set file [open $lef]
    set text [read $file]
    close $file
    set layer ""
    set cut 0
    set lines {}
    foreach line [split $text "\n"] {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
          && $x0 <= double([$die xMin]) / $dbu && $y0 <= double([$die yMin]) / $dbu
          && $x1 >= double([$die xMax]) / $dbu && $y1 >= double([$die yMax]) / $dbu} {
        set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        if {[dict exists $outside $layer]} {
          lappend rects {*}[dict get $outside $layer]
        }
        foreach rect $rects {
          lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
        }
        incr cut
      } else {
        lappend lines $line
      }
    }
    if {$cut == 0} {
      error "no obstruction of the abstract covers the die"
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    set pieces 0
    dict for {name list} $outside {
      incr pieces [llength $list]
    }
    stage_log "cut $cut obstructions of the abstract to the outline, with $pieces shapes beyond it"
  }

  # The abstract obstructs the bounding box on every layer. Where the die is not a rectangle
  # (the top's L), cut each of those obstructions down to the die's outline, so that the
  # notch stays free for the chip. The kit's technology has no OVERLAP layer to carry it.
  set block [ord::get_db_block]
  set rects [outline_rects [[$block getDieAreaPolygon] getPoints]]
  if {[llength $rects] > 1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set replacement ""
    foreach rect $rects {
      append replacement [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
    set file [open $lef]
    set text [read $file]
    close $file
    set cut 0
    set lines {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]
          && $x0 <= 0.001 && $y0 <= 0.001 && $x1 >= $width - 0.001 && $y1 >= $height - 0.001} {
        lappend lines [string trimright $replacement "\n"]
        incr cut
      } else {
        lappend lines $line
      }
    }
    if {$cut == 0} {
      error "no obstruction of the abstract covers the die's bounding box"
    }
    set file [open $lef w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    stage_log "cut $cut obstructions of the abstract to the die's outline"
  }
}
