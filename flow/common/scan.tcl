# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Replaces every plain flop by its scan twin under the same instance name, so
# that register names still match the RTL. SE goes to the scan enable port
# and SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  global kit_scan_map
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set twins [dict values $kit_scan_map]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $kit_scan_map $master_name]} {
      if {[string match {DFF*} $master_name] || [string match {SDF*} $master_name]} {
        if {$master_name ni $twins} {
          error "[$inst getName]: flop $master_name has no scan twin"
        }
      }
      continue
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $kit_scan_map $master_name]]
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set next [$clock_pin getNet]
    } else {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one stripe of flops as a U: down the west half and back up the
# east half, in bands that alternate direction, so the chain starts and ends
# near the north edge where the scan ports are.
proc order_stripe {flops band} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set half   [expr {[llength $points] / 2}]
  set west   [lrange $points 0 [expr {$half - 1}]]
  set east   [lrange $points $half end]

  set order {}
  foreach {side descending} [list $west 1 $east 0] {
    set bands {}
    foreach point $side {
      dict lappend bands [expr {int([lindex $point 2] / $band)}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# chain_domains is a list of chain index and clock port pairs. The flops of
# each clock port are shared out among its chains in stripes from west to
# east.
proc stitch_scan_chains {chain_domains scan_in scan_out sync_first_stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    dict lappend domains [clock_source_port $inst] $inst
  }

  set chain_ports {}
  foreach {chain port} $chain_domains {
    dict lappend chain_ports $port $chain
  }
  foreach port [dict keys $domains] {
    if {![dict exists $chain_ports $port]} {
      set count [llength [dict get $domains $port]]
      error "scan: $count scan flops on clock '$port', which has no chain"
    }
  }

  set lengths {}
  dict for {port chains} $chain_ports {
    if {![dict exists $domains $port]} {
      error "scan: no scan flops on clock $port"
    }
    set flops [dict get $domains $port]
    set sorted {}
    foreach inst $flops {
      lappend sorted [list $inst [lindex [inst_center $inst] 0]]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set count  [llength $sorted]
    set stripes [llength $chains]

    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * $count / $stripes}]
      set last  [expr {($stripe + 1) * $count / $stripes - 1}]
      set members {}
      foreach item [lrange $sorted $first $last] {
        lappend members [lindex $item 0]
      }
      set order [order_stripe $members [expr {2 * $dbu}]]

      # A chain must not end on the first stage of a synchronizer.
      set end [expr {[llength $order] - 1}]
      while {$end >= 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
        incr end -1
      }
      if {$end < 0} {
        error "scan: chain [lindex $chains $stripe] holds only synchronizer first stages"
      }
      set tail  [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $tail

      set chain [lindex $chains $stripe]
      connect_chain $block $order "$scan_in\[$chain\]" "$scan_out\[$chain\]"
      dict set lengths $chain [llength $order]
    }
  }
  dict for {chain length} $lengths {
    puts "scan: chain $chain holds $length flops"
  }
  return $lengths
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The synthesized scan outputs are tied low through a buffer or a tie cell.
# Those drivers are removed and the port moves onto the last flop's output.
proc connect_chain {block order in_name out_name} {
  set previous [port_net $block $in_name]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  set bterm   [$block findBTerm $out_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  $bterm connect $previous
}

# Deletes the drivers of a net that is left without loads, and then theirs.
proc remove_dead_drivers {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|TIE|HB)} $master_name]} {
        error "scan: [$inst getName] ($master_name) drives a scan output"
      }
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
          $iterm disconnect
          lappend pending $input_net
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------

# Scan input pins, and the given output port, reached from a net through
# buffers and inverter pairs. Returns the pins and the cells passed.
proc chain_loads {net out_name} {
  set pins    {}
  set buffers {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name && !$inverted} {
        lappend pins $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan: [$inst getName] takes its scan input inverted"
        }
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return [list $pins $buffers]
}

# Flops of one chain in their present order, from the first scan input pin
proc chain_flops {block in_name out_name} {
  set net   [port_net $block $in_name]
  set flops {}
  while 1 {
    lassign [chain_loads $net $out_name] pins buffers
    if {[llength $pins] != 1} {
      error "scan: chain $in_name branches or breaks after [llength $flops] flops"
    }
    set pin [lindex $pins 0]
    if {[string match {*dbBTerm*} $pin]} {
      return $flops
    }
    set inst [$pin getInst]
    if {$inst in $flops} {
      error "scan: chain $in_name loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Orders flops so that each clock leaf net is passed once: the nearest
# unvisited leaf next, and its flops nearest first.
proc order_by_leaf {flops start} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst [inst_center $inst]]
  }
  set here  $start
  set order {}
  while {[dict size $groups] > 0} {
    set best_leaf ""
    set best_distance 0
    dict for {leaf members} $groups {
      foreach member $members {
        set d [distance $here [lindex $member 1]]
        if {$best_leaf eq "" || $d < $best_distance} {
          set best_leaf $leaf
          set best_distance $d
        }
      }
    }
    set members [dict get $groups $best_leaf]
    dict unset groups $best_leaf
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $members {
        set d [distance $here [lindex $member 1]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order [lindex $member 0]
      set here [lindex $member 1]
    }
  }
  return $order
}

# Deletes buffers left without loads, and then those ahead of them.
proc remove_dead_buffers {nets} {
  set pending $nets
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach inst $drivers {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        lappend pending $input
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The chains are stitched from a placement without timing, and the flops
# then move. Once the tree is built, each chain is ordered again by clock
# leaf, so that a hop shares the clock path up to the leaf and needs no hold
# buffer. The flops of each chain, its ends and its scan ports stay.
proc reorder_scan_chains {chains scan_in scan_out sync_first_stage} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after  0
  foreach chain $chains {
    set in_name  "$scan_in\[$chain\]"
    set out_name "$scan_out\[$chain\]"
    set flops [chain_flops $block $in_name $out_name]
    set first [lindex $flops 0]
    set last  [lindex $flops end]

    set previous_leaf ""
    foreach inst $flops {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $leaf
    }

    set order [order_by_leaf $flops [inst_center $first]]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
      incr end -1
    }
    set tail  [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $tail

    # Entry net and the pin that leads to the scan output
    set entry_net [[$first findITerm SI] getNet]
    set exit_pins {}
    foreach iterm [[[$last findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lassign [chain_loads [[[$iterm getInst] findITerm Y] getNet] $out_name] reached
        if {[llength $reached] == 1 && [string match {*dbBTerm*} [lindex $reached 0]]} {
          lappend exit_pins $iterm
        }
      }
    }
    foreach bterm [[[$last findITerm QN] getNet] getBTerms] {
      if {[$bterm getName] eq $out_name} {
        lappend exit_pins $bterm
      }
    }
    if {[llength $exit_pins] != 1} {
      error "scan: chain $chain leaves its last flop on [llength $exit_pins] paths"
    }
    set exit_pin [lindex $exit_pins 0]

    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $exit_pin disconnect

    set net $entry_net
    set previous_leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_after
      }
      set previous_leaf $leaf
    }
    $exit_pin connect $net
    remove_dead_buffers [lsort -unique $old_nets]
  }
  puts "scan: chains ordered by clock leaf, $crossings_before leaf changes before and $crossings_after after"
}
