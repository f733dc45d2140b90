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
  return [list [split $index ,] [dict get $tables min] [dict get $tables max]]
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
  lassign $tables index min_table max_table
  set pin   [get_pins [$inst getName]/clk]
  set slew  [get_property $pin slew_max]
  set inner [expr {([table_lookup $index $min_table $slew] + [table_lookup $index $max_table $slew]) / 2.0}]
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
