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
