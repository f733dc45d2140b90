# ============================================================================
# timing.tcl : macro clock gates, clock tree and corner reports
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro clock pin is driven by a clock gate of its own. The tree builder
# would give the gates a tree of their own with a large offset from the
# registers, so each gate's clock input is taken off the clock before the tree
# is built and hung on the register tree afterwards. The gate's output stays
# on its macro pin. A macro clock pin without a gate of its own is an error.
proc detach_macro_gate_clocks {} {
  set detached {}
  foreach inst [find_block_instances *] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set gate [net_driver $net]
      if {$gate eq "" || ![string match {ICG*} [[$gate getMaster] getName]]} {
        error "clock: $pin_name is not driven by a clock gate"
      }
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        error "clock: the gate [$gate getName] of $pin_name drives $loads pins"
      }
      set clock_iterm [$gate findITerm CLK]
      set clock_net   [$clock_iterm getNet]
      if {$clock_net eq "NULL"} {
        error "clock: the gate [$gate getName] of $pin_name has no clock"
      }
      lappend detached [list [$gate getName] CLK [$inst getName] [[$iterm getMTerm] getName]]
      $clock_iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock gates detached"
  return $detached
}

# True where a clock net is reached from a clock port through buffers alone,
# so that a load hung on it sees the ungated clock in its own polarity.
proc plain_clock_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers that drive register clock pins on the plain tree, with their
# centres, as a list of {instance x y}.
proc plain_leaf_buffers {} {
  set seen {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match {BUF*} [[$driver getMaster] getName]] && [plain_clock_net $net]} {
        set box [$driver getBBox]
        lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $leaves
}

# Each macro clock gate is moved beside its macro pin and given the master
# named, since a macro clock pin loads a gate as much as dozens of registers.
# Its clock input is hung on the net that feeds the leaf buffer nearest to the
# gate, or on a net further up the tree for levels over 1. The gate stands in
# for the buffer that drove the macro pin alone, so the macro pin is clocked
# as early as a pin on its own buffer at that level, and it never shares a
# leaf net.
proc attach_macro_gate_clocks {detached master_name {levels 1}} {
  set block  [ord::get_db_block]
  set leaves [plain_leaf_buffers]
  if {[llength $leaves] == 0} {
    error "clock: no leaf buffer on the plain clock tree"
  }

  foreach item $detached {
    lassign $item gate_name pin_name macro_name macro_pin
    set gate  [$block findInst $gate_name]
    set iterm [$gate findITerm $pin_name]
    set box   [[[$block findInst $macro_name] findITerm $macro_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate swapMaster [[ord::get_db] findMaster $master_name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best_distance} {
        set nearest $buffer
        set best_distance $distance
      }
    }

    set branch [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set driver [net_driver $branch]
      if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      set branch [[$driver findITerm A] getNet]
    }
    $iterm connect $branch
    puts [format "clock: %s/%s (a %s for %s/%s) hung on %s beside %s" $gate_name $pin_name \
      $master_name $macro_name $macro_pin [$branch getName] [$nearest getName]]
  }
}

# ----------------------------------------------------------------------------
# Clock tree reports
# ----------------------------------------------------------------------------

# Skew and insertion delay of every clock at each scene, and the slowest
# edge at a register or macro clock pin over all scenes.
proc report_clock_tree {file} {
  sta::redirect_string_begin
  foreach scene [sta::scenes] {
    puts "Scene [$scene name]"
    report_clock_skew -scenes [$scene name] -digits 1
    report_clock_latency -scenes [$scene name] -digits 1
  }
  set text [sta::redirect_string_end]

  set worst_slew 0.0
  set worst_pin  ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
  append text [format "Slowest clock pin edge %.1f at %s\n" $worst_slew $worst_pin]

  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts -nonewline $text
  return $worst_slew
}

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------

# Setup and hold WNS and TNS of each scene, one line each in the log and in
# the file, followed by the worst paths. Returns {scene {setup hold}}.
proc report_corner_slacks {file paths} {
  set out [open $file w]
  set worst {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set figures {}
    foreach side {max min} check {setup hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend figures [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
      dict set worst $name $check $wns
    }
    set line "timing: $name [join $figures {; }]"
    puts $line
    puts $out $line
  }
  close $out
  foreach scene [sta::scenes] {
    foreach side {max min} {
      report_checks -path_delay $side -scenes [$scene name] -group_path_count $paths \
        -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
    }
  }
  return $worst
}
