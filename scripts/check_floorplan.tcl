# ============================================================================
# check_floorplan.tcl : floorplan, pin, scan and layer targets
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

foreach name {CHECK_LEVEL CHECK_STAGE CHECK_DB} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
set level    $::env(CHECK_LEVEL)
set stage    $::env(CHECK_STAGE)
set layout   $::env(CHECK_DB)
if {$level ni {ssu_channel ssu_top} || $stage ni {floorplan place route}} {
  puts "check_floorplan: unknown level '$level' or stage '$stage'"
  exit 2
}
if {![file exists $layout]} {
  puts "check_floorplan: $layout not found"
  exit 2
}
source $root/flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  kit_read_lefs $macro_lefs
  read_def $layout
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes of a routed wire with their routing levels, as {level xMin yMin xMax
# yMax}. A via's shape has no routing layer and gets level 0.
proc wire_boxes {wire} {
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
    lappend boxes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

# Area of the union of boxes, by sweeping the distinct x coordinates.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left  [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] \
               [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# The notch is the northeast corner of the die box.
set notch_box {}
if {[info exists notch_width]} {
  set notch_box [list [expr {[$die xMax] - round($notch_width * $dbu)}] \
                      [expr {[$die yMax] - round($notch_height * $dbu)}] \
                      [$die xMax] [$die yMax]]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
set halos {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
                      [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
}

# ----------------------------------------------------------------------------
# Utilization after halos
# ----------------------------------------------------------------------------

# Logic cells over the core less the macros and their halos. Taps and
# fillers do not count.
set core_box  [box_list $core]
set cell_area 0.0
foreach inst $cells {
  set type [[$inst getMaster] getType]
  if {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type] ||
      [string match ENDCAP* $type]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set clipped {}
foreach box $halos {
  lappend clipped [clip $box $core_box]
}
if {$notch_box ne ""} {
  lappend clipped [clip $notch_box $core_box]
}
set free [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) - [union_area $clipped]}]
set util [expr {100.0 * $cell_area / $free}]
set detail [format "%.1f%% (cells %.0f um2, free core %.0f um2)" $util \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($util - $util_target) <= $util_tolerance}] \
    "$detail, target $util_target +/- $util_tolerance"
} elseif {$stage eq "route"} {
  puts "NOTE utilization: $detail, not judged after routing, where the tree and repair have added cells"
} else {
  result utilization [expr {$util >= $util_target - $util_tolerance && $util <= $util_placed_max}] \
    "$detail, placed range [expr {$util_target - $util_tolerance}] to $util_placed_max"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside macro halos of $macro_halo um [lrange $intruders 0 4]"

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$stage ne "floorplan"} {
  result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
}

if {$notch_box ne ""} {
  set shapes {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_list [$inst getBBox]] $notch_box]} {
      lappend shapes "instance [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $notch_box]} {
      lappend shapes "row [$row getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [box_list $box] $notch_box]} {
          lappend shapes "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[overlaps [box_list $wire] $notch_box]} {
          lappend shapes "supply wire of [$net getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach box [wire_boxes $wire] {
        if {[overlaps [lrange $box 1 4] $notch_box]} {
          lappend shapes "wire of [$net getName]"
          break
        }
      }
    }
  }
  result notch [expr {[llength $shapes] == 0}] \
    "[llength $shapes] shapes in the notch of $notch_width x $notch_height um [lrange $shapes 0 4]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_edges {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

foreach {side patterns} [list north $pins_north south $pins_south west $pins_west east $pins_east] {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    incr count
    if {[pin_edges $bterm] ne $side} {
      lappend wrong "$name ([pin_edges $bterm])"
    }
  }
  if {[llength $patterns] > 0} {
    result pins_$side [expr {$count > 0 && [llength $wrong] == 0}] \
      "$count pins listed, [llength $wrong] elsewhere [lrange $wrong 0 4]"
  }
}

set stray {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set listed 0
  foreach pattern [concat $pins_north $pins_south $pins_west $pins_east] {
    if {[string match $pattern [$bterm getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend stray [$bterm getName]
  }
}
result pins_listed [expr {[llength $stray] == 0}] \
  "[llength $stray] signal pins on no side list [lrange $stray 0 4]"

# Egress pins of one layer stand at one pitch.
if {[info exists pin_order_file] && [file exists $pin_order_file]} {
  set faults {}
  set previous {}
  set in [open $pin_order_file]
  while {[gets $in line] >= 0} {
    lassign $line index name layer x
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    set box [$bterm getBBox]
    set actual [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {abs($actual - $x) > 0.0005} {
      lappend faults "$name at $actual, not $x"
    }
    if {[dict exists $previous $layer]} {
      set pitch [expr {$x - [dict get $previous $layer]}]
      if {abs($pitch - 2 * $south_pitch) > 0.0005} {
        lappend faults "$name $pitch from the last $layer pin"
      }
    }
    dict set previous $layer $x
  }
  close $in
  result pin_order [expr {[llength $faults] == 0}] \
    "[llength $faults] faults against [file tail $pin_order_file] [lrange $faults 0 4]"
}

# Each egress pin of the top stands right under its partition's pin, on the
# same layer.
if {[info exists partitions]} {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^eg(\d+)_(.*)$} [$bterm getName] -> channel pin]} {
      continue
    }
    incr count
    set inst ""
    foreach candidate $macros {
      if {[string match $partitions [$candidate getName]] &&
          [regexp "\\D${channel}\$" [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      lappend faults "[$bterm getName] has no partition"
      continue
    }
    set iterm [$inst findITerm "eg_$pin"]
    set upper [$iterm getBBox]
    set lower [$bterm getBBox]
    set upper_layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set upper_layer [[$box getTechLayer] getName]
      }
    }
    set lower_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$upper xMin] + [$upper xMax] != [$lower xMin] + [$lower xMax] || $upper_layer ne $lower_layer} {
      lappend faults "[$bterm getName] is not under [$inst getName]/eg_$pin"
    }
  }
  result pin_drop [expr {$count > 0 && [llength $faults] == 0}] \
    "$count egress pins, [llength $faults] not under their partition pins [lrange $faults 0 4]"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Each macro must stand in its listed orientation, and its signal pins must
# face the middle of the die.
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach {pattern orient} $macro_orients {
  set matched 0
  set faults {}
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr matched
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
    if {$pins > 0 && $macro_pin_face} {
      set pin_x [expr {$sum_x / $pins - ([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {$sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
      set to_x  [expr {$die_x - ([$box xMin] + [$box xMax]) / 2.0}]
      set to_y  [expr {$die_y - ([$box yMin] + [$box yMax]) / 2.0}]
      if {$pin_x * $to_x + $pin_y * $to_y <= 0} {
        lappend faults "[$inst getName] pins face away from the die centre"
      }
    }
  }
  result macros_$orient [expr {$matched > 0 && [llength $faults] == 0}] \
    "$matched macros matching $pattern, [llength $faults] faults [lrange $faults 0 2]"
}

set unlisted {}
foreach inst $macros {
  set listed 0
  foreach {pattern orient} $macro_orients {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend unlisted [$inst getName]
  }
}
result macros_listed [expr {[llength $unlisted] == 0}] \
  "[llength $macros] macros, [llength $unlisted] without a listed orientation [lrange $unlisted 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Walks back through buffers and inverters from a net to the flop output or
# input port that drives it.
proc chain_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return [list port $driver]
    }
    set inst $driver
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return $driver
    }
    set inst $driver
    set next "NULL"
    if {[$inst findITerm CLK] ne "NULL"} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      foreach iterm [$inst getITerms] {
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

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_cells [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

if {$stage ne "floorplan"} {
  set on_chain 0
  set seen [dict create]
  foreach {chain domain} $scan_chain_domains {
    set faults {}
    set length 0
    set clocks {}
    set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
      result scan_chain_$chain 0 "no $scan_out_port\[$chain\] port or net"
      continue
    }
    set source [chain_source [$out_bterm getNet]]
    if {[lindex $source 0] eq "flop" &&
        [string match $sync_first_stage [[lindex $source 1] getName]]} {
      lappend faults "ends on synchronizer stage [[lindex $source 1] getName]"
    }
    while {[lindex $source 0] eq "flop"} {
      set inst [lindex $source 1]
      if {[dict exists $seen [$inst getName]]} {
        lappend faults "[$inst getName] is reached twice"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      lappend clocks [clock_port $inst]
      set source [chain_source [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "$scan_in_port\[$chain\]"]} {
      lassign $source kind start
      if {$kind eq "flop"} {
        set start "flop [$start getName]"
      } elseif {$kind eq "port"} {
        set start "port $start"
      } else {
        set start "no driver"
      }
      lappend faults "starts at $start, not at $scan_in_port\[$chain\]"
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [list $domain]} {
      lappend faults "clocked by {$clocks}, not $domain alone"
    }
    incr on_chain $length
    result scan_chain_$chain [expr {[llength $faults] == 0 && $length > 0}] \
      "$length flops on $domain [join $faults {, }]"
  }
  result scan_coverage [expr {$on_chain == [llength $scan_flops]}] \
    "$on_chain of [llength $scan_flops] scan flops on the chains"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The upper layer of the settings and of every signal pin and wire must lie
# within the specification's routing limit.
set limit_layer ""
set limits_file $root/signoff/$level.limits.toml
if {[file exists $limits_file]} {
  set in [open $limits_file]
  set text [read $in]
  close $in
  regexp {\n\s*top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
}
set limit [$tech findLayer $limit_layer]
if {$limit eq "NULL"} {
  result layers 0 "no routing top_layer in $limits_file"
} else {
  set limit_level [$limit getRoutingLevel]
  set top_setting [lindex [split $signal_layers -] end]
  set faults {}
  if {[[$tech findLayer $top_setting] getRoutingLevel] > $limit_level} {
    lappend faults "settings route signals up to $top_setting"
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $wire] {
      if {[lindex $box 0] > $limit_level} {
        lappend faults "wire of [$net getName] on level [lindex $box 0]"
        break
      }
    }
  }
  result layers [expr {[llength $faults] == 0}] \
    "signals up to $top_setting against $limit_layer, [llength $faults] faults [lrange $faults 0 4]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
