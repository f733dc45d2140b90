# ============================================================================
# stage.tcl : queries, checks and reports shared by stages
# ============================================================================

# ----------------------------------------------------------------------------
# Tool settings
# ----------------------------------------------------------------------------

# Settings that only the layout tool in use understands stand in a file of
# its own, named by FLOW_HOOK, which each stage sources once the design and
# constraints are read. Steps that only that tool offers stand in files
# named by other variables, which a stage sources at that step.
# Options that the router adds to every hold repair, set by its hook
set ::hold_repair_options {}

proc source_flow_hook {{variable FLOW_HOOK}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc get_port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc layer_min_width {name} {
  set tech  [ord::get_db_tech]
  set layer [$tech findLayer $name]
  return [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# An inclusive region: its members stay inside the box, and other cells may
# use it too. Members are given by a pattern of instance names or as a list.
proc add_region {name box members} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  if {[llength $members] == 1 && [string first * $members] >= 0} {
    set pattern $members
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    error "regions: no cell for region $name"
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts "regions: $name holds [llength $members] cells"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint whose object list matches nothing is only a warning to the
# timer, so every warning raised while the SDC is read stops the stage.
proc read_sdc_checked {file} {
  if {![file exists $file]} {
    error "constraints: $file not found"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file: $message"
  }
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    error "constraints: $file\n[join $faults \n]"
  }
}

proc check_constraints {report} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set out [open $report w]
  puts $out $text
  close $out
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> fault]} {
      lappend faults $fault
    }
  }
  if {[llength $faults] > 0} {
    error "constraints: check_setup found faults (see $report)\n[join $faults \n]"
  }
  puts "constraints: check_setup clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_block_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc check_macros_legal {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set macros [find_block_instances *]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies_connected {floorplanning} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected, grid checked"
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

proc report_setup {file paths} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set out [open $file w]
  puts $out [format "wns_ps  %.1f" $wns]
  puts $out [format "tns_ps  %.1f" $tns]
  close $out
  report_checks -path_delay max -group_path_count $paths -sort_by_slack -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $file
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
  return $wns
}

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

# Counts standard cells by Vt suffix and fails where SLVT exceeds the
# specification's share of the level's cells.
proc check_vt_mix {file slvt_max_pct} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*WELLTAP*} [$master getType]]
        || [string match {*SPACER*} [$master getType]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
  set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
  puts [format "cells: %d standard cells, SLVT %.1f%%" $total $share]
  if {$share > $slvt_max_pct} {
    error [format "cells: SLVT share %.1f%% exceeds %.1f%%" $share $slvt_max_pct]
  }
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# The router's report lists one 'violation type' line per marker. A missing
# report counts as a failure, since the route may not have run.
proc check_route_clean {report} {
  if {![file exists $report]} {
    error "routing: no violation report $report"
  }
  set count 0
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
      incr count
    }
  }
  close $in
  if {$count > 0} {
    error "routing: $count violations (see $report)"
  }
  puts "routing: no violations in $report"
}

# Every site of every row must be covered by a cell, because the DRC deck
# reads an empty site as a break in the implant and well layers.
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set open_rows 0
  set first ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered [$box xMin]
    set gap 0
    if {[dict exists $spans [$box yMin]]} {
      foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
          continue
        }
        if {$x0 > $covered} {
          set gap 1
        }
        set covered [expr {max($covered, $x1)}]
      }
    }
    if {$gap || $covered < [$box xMax]} {
      incr open_rows
      if {$first eq ""} {
        set first [$row getName]
      }
    }
  }
  if {$open_rows > 0} {
    error "fill: $open_rows rows have empty sites, the first $first"
  }
  puts "fill: every site of [llength [$block getRows]] rows is covered"
}
