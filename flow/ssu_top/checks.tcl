# ============================================================================
# checks.tcl : ssu_top notch and constraint checks
# ============================================================================

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is the box {x0 y0 x1 y1} in database units. A shape that only
# touches its edge does not count.
proc inside_notch {notch x0 y0 x1 y1} {
  lassign $notch nx0 ny0 nx1 ny1
  return [expr {$x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1}]
}

proc box_inside_notch {notch box} {
  return [inside_notch $notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Instances, rows, pins, and supply and signal wires. The floorplan's own
# obstructions, which close the notch on every layer, are not drawn and do
# not count.
proc check_notch_empty {notch} {
  set block [ord::get_db_block]
  set found {}

  foreach inst [$block getInsts] {
    if {[box_inside_notch $notch [$inst getBBox]]} {
      lappend found "instance [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[box_inside_notch $notch [$row getBBox]]} {
      lappend found "row [$row getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[box_inside_notch $notch $box]} {
          lappend found "pin [$bterm getName]"
        }
      }
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[box_inside_notch $notch $wire]} {
          lappend found "supply wire of [$net getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[inside_notch $notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend found "wire of [$net getName]"
        break
      }
    }
  }

  if {[llength $found] > 0} {
    error "notch: [llength $found] shapes in the notch, such as [lrange $found 0 4]"
  }
  puts "notch: no shape in the notch"
}

# ----------------------------------------------------------------------------
# Constraints after the clock tree
# ----------------------------------------------------------------------------

# Once the port delays refer to a register clock pin, the timer lists the
# input ports that drive nothing (reg_addr[1:0], reg_wdata[31:16]) as
# unconstrained endpoints. They start no path, so they are dropped from
# that list. Every other finding stops the stage.
proc check_constraints_with_tree {report} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]

  set faults {}
  set unloaded {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
          ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend unloaded $name
      } else {
        lappend faults "unconstrained endpoint $name"
      }
      continue
    }
    set listing 0
    if {[regexp {^Warning: (.*)} $line -> fault]} {
      lappend faults $fault
    }
  }

  set out [open $report w]
  puts $out $text
  puts $out "Unloaded inputs left out: $unloaded"
  close $out
  if {[llength $faults] > 0} {
    error "constraints: check_setup found faults (see $report)\n[join $faults \n]"
  }
  puts "constraints: check_setup clean, [llength $unloaded] unloaded inputs left out"
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Pins of each signal net with their cells' masters and places, so that a
# repair's edits can be told from the nets they changed.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getOrigin]:[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The wires of every net whose pins differ from the signatures given, so
# that the router draws them again
proc remove_changed_wires {signatures} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name signature} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "eco: wires of $touched changed nets removed"
}
