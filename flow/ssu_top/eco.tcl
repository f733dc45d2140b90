# ============================================================================
# eco.tcl : ssu_top ECO on the routed database
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/clocks.tcl
source $root/flow/ssu_top/checks.tcl

set out_dir $design_dir/eco
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::env(SSU_SDC_MODE) func
read_corner_views
read_db $design_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source_flow_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The route stage's own extraction, since extracting here would drop the
# router's patches from the database
foreach scene [dict keys $corner_scenes] {
  read_spef -corner $scene $design_dir/route/$design.spef
}
report_corner_slacks $out_dir/timing_before.rpt 1

# ----------------------------------------------------------------------------
# Hold buffers on the egress paths
# ----------------------------------------------------------------------------

# Hold repair ran before routing, against partition clocks that moved by up
# to 40 ps once the trees were routed, and left egress paths with 50 to
# 77 ps of hold slack at FF behind three or four buffers. Those buffers put
# the egress outputs up to 41 ps over their 600 ps budget at SS. Each path
# between a partition's egress pin and its die pin gives up hold buffers
# while the hold slack at its end stays above the margin.
set hold_keep 15.0

# Cells and nets of the one-load path from a pin, forward to a die output or
# back from a partition input, as {end cells}
proc egress_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  if {[$iterm getIoType] eq "OUTPUT"} {
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [list [get_ports [[lindex [$net getBTerms] 0] getName]] $cells]
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "INPUT"} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1} {
        return {}
      }
      set inst [[lindex $loads 0] getInst]
      lappend cells $inst
      set net "NULL"
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set net [$other getNet]
        }
      }
    }
    return {}
  }
  set end [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $end $cells]
    }
    if {[llength [$net getITerms]] != 2} {
      return {}
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"} {
        set net [$other getNet]
      }
    }
  }
  return {}
}

# Shortest delay of a buffer, input to output, in the scenes loaded
proc buffer_delay {inst} {
  set name [$inst getName]
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
  }
  return [tcl::mathfunc::min {*}$delays]
}

set surplus {}
set paths 0
foreach partition [find_block_instances $partitions] {
  foreach iterm [$partition getITerms] {
    if {![regexp {^eg_(valid|data|mask|cmd|ready|pre)} [[$iterm getMTerm] getName]] ||
        [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [egress_path $iterm]
    if {$path eq ""} {
      continue
    }
    lassign $path end cells
    set slack [get_property $end slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set spare [expr {$slack - $hold_keep}]
    foreach cell $cells {
      if {![string match hold* [$cell getName]]} {
        continue
      }
      set delay [buffer_delay $cell]
      if {$delay <= $spare} {
        lappend surplus [$cell getName]
        set spare [expr {$spare - $delay}]
      }
    }
    incr paths
  }
}
puts "eco: [llength $surplus] surplus hold buffers on $paths egress paths"

# ----------------------------------------------------------------------------
# Hold buffers elsewhere
# ----------------------------------------------------------------------------

# Hold repair ran on estimated wires and clocks, and left most buffered ends
# 20 to 40 ps above the margin at FF once routed. Every chain of hold
# buffers on a one-load path into a register, a partition or a port gives up
# buffers in the same way, while the hold slack at that end stays above the
# margin. Chains into logic are kept, since two of them can lie on one path
# and would each count the same slack.
proc hold_chain {head} {
  set cells [list $head]
  set net [[$head findITerm Y] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} {
        lappend loads $other
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      if {[llength $loads] > 0} {
        return {}
      }
      return [list [get_ports [[lindex [$net getBTerms] 0] getName]] $cells]
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match hold* [$inst getName]]} {
      if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        return {}
      }
      return [list [get_pins [$inst getName]/[[$load getMTerm] getName]] $cells]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

set taken [dict create]
foreach name $surplus {
  dict set taken $name 1
}
set chains 0
set chain_surplus 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $taken $name]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver [net_driver $input_net]
  if {$driver ne "" && [string match hold* [$driver getName]]} {
    continue
  }
  set chain [hold_chain $inst]
  if {$chain eq ""} {
    continue
  }
  lassign $chain end cells
  set slack [get_property $end slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set spare [expr {$slack - $hold_keep}]
  foreach cell $cells {
    if {[dict exists $taken [$cell getName]]} {
      continue
    }
    set delay [buffer_delay $cell]
    if {$delay <= $spare} {
      lappend surplus [$cell getName]
      dict set taken [$cell getName] 1
      set spare [expr {$spare - $delay}]
      incr chain_surplus
    }
  }
  incr chains
}
puts "eco: $chain_surplus surplus hold buffers on $chains other chains"

# ----------------------------------------------------------------------------
# Free return paths
# ----------------------------------------------------------------------------

# Repair strung twelve buffers along an 80 um detour between u_chan6's
# free_valid and its transport register, 396 ps against the budget of 300.
# The buffers between each free return pin and its register are removed,
# and the register and its reset gate move above the pin.
set detour {}
set seated {}
foreach partition [find_block_instances $partitions] {
  set row_y [expr {[[$partition getBBox] yMax] + round(2 * $partition_halo * $dbu)}]
  foreach iterm [$partition getITerms] {
    if {![string match free_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set buffers {}
    set others {}
    set net [$iterm getNet]
    set register ""
    while {$net ne "NULL" && $register eq ""} {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "INPUT"} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set register $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend buffers $inst
      } else {
        lappend others $inst
      }
      set net "NULL"
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set net [$other getNet]
        }
      }
    }
    if {$register eq "" || [llength $buffers] == 0 || [llength $others] > 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach buffer $buffers {
      lappend detour [$buffer getName]
    }
    foreach cell [concat $others $register] {
      lappend seated [list $cell $x $row_y]
    }
  }
}
puts "eco: [llength $detour] buffers on free return paths, [llength $seated] cells moved to their pins"

# ----------------------------------------------------------------------------
# Input ports without a buffer
# ----------------------------------------------------------------------------

# The test multiplexers are held dont_touch from the floorplan on, and
# buffer_ports then left rst_n, which drives the reset bypass directly,
# without a port buffer. Every input whose pin reaches a cell other than a
# buffer gets one beside the pin, with the multiplexers released for it.
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  lappend unbuffered $bterm
}
puts "eco: [llength $unbuffered] input ports without a buffer: [lmap bterm $unbuffered {$bterm getName}]"

# ----------------------------------------------------------------------------
# Removal and routing
# ----------------------------------------------------------------------------

# An empty list would make remove_buffers strip every buffer of the design.
set removed [concat $surplus $detour]
if {[llength $removed] == 0} {
  error "eco: no buffer to remove"
}

set signatures [net_signatures]
remove_fillers
global_route -start_incremental
remove_buffers {*}$removed

# The route stage sized the delay buffers ahead of the partitions' clk pins
# before their own wires were routed, and those wires put up to 27 ps more
# into a partition's clock. They are sized again on the route's extraction.
size_partition_clocks $partitions $partition_views $clock_delay_masters
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set held {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name [$bterm getName]_input -net_name [$bterm getName]_input
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
foreach item $seated {
  lassign $item cell x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion.rpt
remove_changed_wires $signatures

detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -spread_off_track
check_route_clean $out_dir/drc.rpt

set fillers {}
foreach vt $kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_rows_filled

detailed_route -check_only -output_drc $out_dir/drc_filled.rpt
check_route_clean $out_dir/drc_filled.rpt

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set notch [list [expr {[$die xMax] - round($notch_width * $dbu)}] \
                [expr {[$die yMax] - round($notch_height * $dbu)}] [$die xMax] [$die yMax]]
check_notch_empty $notch
check_supplies_connected 0
report_design_area
write_db $out_dir/$design.odb

# Written after the database, since extraction drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach scene [dict keys $corner_scenes] {
  read_spef -corner $scene $out_dir/$design.spef
}
report_corner_slacks $out_dir/timing.rpt 10
foreach check {max min} {
  if {[sta::worst_slack_cmd $check] < 0} {
    error "eco: negative $check slack after the ECO"
  }
}
