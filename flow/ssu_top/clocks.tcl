# ============================================================================
# clocks.tcl : clock arrival at top registers and partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Arrival at one pin
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin in one scene, midway between early and late.
proc rise_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clocks: no rising clock arrival at [get_full_name $pin] in scene $scene"
}

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The rise tables of min_clock_tree_path and max_clock_tree_path on the clk
# pin of a timing view, as {index min max}.
proc view_insertion_tables {file} {
  set in [open $file r]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "clocks: $file has no clk pin"
  }
  set tables {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clocks: $file has no ${side}_clock_tree_path on clk"
    }
    dict set tables $side [split $values ,]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
    error "clocks: $file has no template $template"
  }

  # Mean insertion of the partition's registers, written beside the view
  set clock_file [file rootname $file]_clock.txt
  if {![file exists $clock_file]} {
    error "clocks: $clock_file not found"
  }
  set in [open $clock_file r]
  set text [read $in]
  close $in
  if {![regexp {register_mean\s+(-?[0-9.]+)} $text -> register_mean]} {
    error "clocks: $clock_file has no register_mean"
  }
  return [list [split $index ,] [dict get $tables min] [dict get $tables max] $register_mean]
}

proc table_lookup {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Top registers and partition offsets
# ----------------------------------------------------------------------------

# Clock pins of the top's own registers on clk, clock gates and macros aside
proc top_register_clock_pins {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    error "clocks: no top register on clk"
  }
  return $sinks
}

# Sorted rising arrivals at the given pins in one scene
proc scene_arrivals {pins scene} {
  set times {}
  foreach pin $pins {
    lappend times [rise_arrival $pin $scene]
  }
  return [lsort -real $times]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival at a partition's clk pin, its slew, the insertion delay of its
# timing view at that slew, and their sum, as the latency at its registers
proc partition_clock {inst scene tables} {
  lassign $tables index min_table max_table register_mean
  set pin   [get_pins [$inst getName]/clk]
  set slew  [get_property $pin slew_max]
  set inner [expr {([table_lookup $index $min_table $slew] + [table_lookup $index $max_table $slew]) / 2.0}]
  set zero  [expr {([table_lookup $index $min_table 0.0] + [table_lookup $index $max_table 0.0]) / 2.0}]
  set inner [expr {$inner - $zero + $register_mean}]
  set at    [rise_arrival $pin $scene]
  return [list $at $slew $inner [expr {$at + $inner}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# For each scene, the spread of the top's own registers on clk and the
# latency inside each partition, counted as its clk pin arrival plus the
# insertion delay of its timing view at the pin's slew. Returns
# {scene {top_mean top_spread partition_offset}}, the offset being the
# largest distance of a partition's mean from the top's mean.
proc report_partition_clocks {file partitions views} {
  set sinks [top_register_clock_pins]
  set out [open $file w]
  set summary {}
  foreach scene [dict keys $views] {
    set tables [view_insertion_tables [dict get $views $scene]]
    set times [scene_arrivals $sinks $scene]
    set mean  [average $times]
    set low   [lindex $times 0]
    set high  [lindex $times end]

    puts $out [format "Scene %s" $scene]
    puts $out [format "  top registers  %6d  mean %7.1f  min %7.1f  max %7.1f  spread %6.1f ps" \
      [llength $times] $mean $low $high [expr {$high - $low}]]
    puts $out [format "  %-10s %8s %8s %10s %10s %9s" partition pin slew insertion registers offset]

    set worst 0.0
    foreach inst [find_block_instances $partitions] {
      lassign [partition_clock $inst $scene $tables] at slew inner latency
      set offset [expr {$latency - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      puts $out [format "  %-10s %8.1f %8.1f %10.1f %10.1f %+9.1f" \
        [$inst getName] $at $slew $inner $latency $offset]
    }
    dict set summary $scene [list $mean [expr {$high - $low}] $worst]
    puts [format "clocks: %s top registers mean %.1f ps, spread %.1f ps, partitions off by up to %+.1f ps" \
      $scene $mean [expr {$high - $low}] $worst]
  }
  close $out
  return $summary
}

# ----------------------------------------------------------------------------
# Balance on routed wires
# ----------------------------------------------------------------------------

# A delay buffer leaves by handing its loads to its input net.
proc drop_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set input_net  [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Offset of each partition's registers from the top's register mean, as the
# midpoint of its offsets at SS and FF, so that the partitions are centred
# between the corners.
proc partition_offsets {partitions views} {
  set offsets {}
  foreach scene {ss ff} {
    dict set means $scene [average [scene_arrivals [top_register_clock_pins] $scene]]
    dict set tables $scene [view_insertion_tables [dict get $views $scene]]
  }
  foreach inst [find_block_instances $partitions] {
    set sum 0.0
    foreach scene {ss ff} {
      set latency [lindex [partition_clock $inst $scene [dict get $tables $scene]] 3]
      set sum [expr {$sum + $latency - [dict get $means $scene]}]
    }
    dict set offsets [$inst getName] [expr {$sum / 2.0}]
  }
  return $offsets
}

# Each late partition gives up delay buffers ahead of its clk pin while its
# centred offset stays within the tolerance of the aim. Each early one gains
# buffers of the given cell beside its pin, one at a time, timed again with
# the given estimate after each, up to the limit. The delay buffers are then
# held, since timing repair resized them as data cells.
proc balance_partition_clocks {partitions views aim tolerance buffer limit estimate} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  foreach cell [get_cells -quiet ${partitions}_clock_delay*] {
    [$block findInst [get_full_name $cell]] setDoNotTouch 0
  }
  dict for {name offset} [partition_offsets $partitions $views] {
    set offset [expr {$offset - $aim}]
    set start  $offset
    set dropped 0
    set delays {}
    foreach cell [get_cells -quiet ${name}_clock_delay*] {
      set cell_name [get_full_name $cell]
      set delay 0.0
      foreach scene {ss ff} {
        set delay [expr {$delay + ([rise_arrival [get_pins $cell_name/Y] $scene] \
                                 - [rise_arrival [get_pins $cell_name/A] $scene]) / 2.0}]
      }
      lappend delays [list $cell_name $delay]
    }
    foreach item [lsort -real -index 1 $delays] {
      lassign $item cell delay
      if {$offset <= $tolerance || $offset - $delay < -$tolerance} {
        break
      }
      drop_clock_buffer $cell
      set offset [expr {$offset - $delay}]
      incr dropped
    }

    set added 0
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    while {$offset < -$tolerance && $added < $limit} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      {*}$estimate
      set offset [expr {[dict get [partition_offsets $name $views] $name] - $aim}]
      incr added
    }
    puts [format "clocks: %s %+.1f ps from the aim of %+.1f ps, %d delay buffers, %d dropped, %d added, now %+.1f ps" \
      $name $start $aim [llength $delays] $dropped $added $offset]
  }
  foreach cell [get_cells -quiet ${partitions}_clock_delay*] {
    set inst [$block findInst [get_full_name $cell]]
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Delay buffer sizing
# ----------------------------------------------------------------------------

# A delay buffer steps a partition's clock by about 30 ps at SS and 15 at
# FF, which leaves up to half a step either side of the aim. Each
# partition's last delay buffer then takes the size and threshold voltage
# that bring its worst offset of SS and FF nearest the top's mean.
proc size_partition_clocks {partitions views masters} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  foreach scene {ss ff} {
    dict set means $scene [average [scene_arrivals [top_register_clock_pins] $scene]]
    dict set tables $scene [view_insertion_tables [dict get $views $scene]]
  }
  foreach inst [find_block_instances $partitions] {
    set name  [$inst getName]
    set cells [lsort [lmap cell [get_cells -quiet ${name}_clock_delay*] {get_full_name $cell}]]
    if {[llength $cells] == 0} {
      puts "clocks: $name has no delay buffer to size"
      continue
    }
    set buffer [$block findInst [lindex $cells end]]
    $buffer setDoNotTouch 0
    set best_master ""
    set best_worst  1e9
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "clocks: no cell $master_name"
      }
      $buffer swapMaster $master
      set worst 0.0
      foreach scene {ss ff} {
        set latency [lindex [partition_clock $inst $scene [dict get $tables $scene]] 3]
        set offset  [expr {$latency - [dict get $means $scene]}]
        dict set offsets $scene $offset
        set worst [expr {max($worst, abs($offset))}]
      }
      if {$worst < $best_worst} {
        set best_worst  $worst
        set best_master $master_name
        set best_offsets $offsets
      }
    }
    $buffer swapMaster [$db findMaster $best_master]
    $buffer setDoNotTouch 1
    puts [format "clocks: %s delay buffer %s as %s, %+.1f ps at SS, %+.1f ps at FF" \
      $name [$buffer getName] $best_master [dict get $best_offsets ss] [dict get $best_offsets ff]]
  }
}
