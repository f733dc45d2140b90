# ============================================================================
# sdc_compare.tcl : project SDC against hand-off SDC on the final layout
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "FAIL sdc_compare: $message"
  exit 1
}

set handoff_dir [setting HANDOFF_DIR $root/build/handoff]
set compare_dir [setting COMPARE_DIR $handoff_dir/compare]
set sdc_dir     [setting COMPARE_SDC_DIR $handoff_dir]
set level       [setting COMPARE_LEVEL]
set mode        [setting COMPARE_MODE]
set corner      [setting COMPARE_CORNER]
set kind        [setting COMPARE_KIND]
set tolerance   0.1
file mkdir $compare_dir

# Port groups of each level, one for each budget of its constraints
set scan_clk     {}
set scan_out_clk {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_clk scan_in\[$chain\]
  lappend scan_out_clk scan_out\[$chain\]
}
set port_groups [dict create \
  ssu_top [list \
    ingress_in       input  {ing*_valid ing*_addr[*] ing*_data[*] ing*_be[*]} \
    ingress_out      output {ing*_credit} \
    egress_in        input  {eg*_ready eg*_pre[*]} \
    egress_out       output {eg*_valid eg*_data[*] eg*_mask[*] eg*_cmd[*]} \
    register_in      input  {reg_req reg_we reg_addr[*] reg_wdata[*]} \
    register_out     output {reg_ack reg_rdata[*]} \
    test_enables     input  {test_mode scan_en} \
    scan_in_clk      input  $scan_clk \
    scan_out_clk     output $scan_out_clk \
    scan_in_reg_clk  input  {scan_in[19]} \
    scan_out_reg_clk output {scan_out[19]} \
    resets           input  {rst_n reg_rst_n}] \
  ssu_channel [list \
    element_in       input  {in_valid in_bank[*] in_row[*] in_col[*] in_slot[*] in_be[*] in_data[*]
                             rst_n cfg_starve_limit[*]} \
    egress_in        input  {eg_ready eg_pre[*]} \
    free_out         output {free_valid free_bank[*]} \
    egress_out       output {eg_valid eg_data[*] eg_mask[*] eg_cmd[*]} \
    test_in          input  {test_mode scan_en scan_in[*]} \
    test_out         output {scan_out[*]}]]

proc figures_file {level mode corner kind} {
  global compare_dir
  return $compare_dir/${level}_${mode}_${corner}_$kind.txt
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# ============================================================================
# Timing with one SDC
# ============================================================================

if {$kind ne ""} {
  if {$level ni {ssu_top ssu_channel} || $mode ni {func shift} || $corner ni {SS FF} ||
      $kind ni {project handoff}} {
    give_up "unknown level '$level', mode '$mode', corner '$corner' or SDC '$kind'"
  }
  set label "$level $mode $corner $kind"
  source $root/flow/$level/settings.tcl

  # --------------------------------------------------------------------------
  # Design
  # --------------------------------------------------------------------------

  # The final DEF is read rather than the layout database, which keeps the
  # layout tool's own timing settings (tools/pnr_hook.tcl). Their crosstalk
  # estimate places a port's data by the clock that its delay counts from,
  # and read a delay on a reference register up to 45 ps apart from the same
  # delay as a plain value. Clock arrivals are the same in both readings.
  set view [dict get {SS slow FF fast} $corner]
  if {$level eq "ssu_top"} {
    set libraries [list $kit_lib_dir/fakeregfile_128x64.lib $partition_dir/ssu_channel_$view.lib]
  } else {
    set libraries $macro_libs
  }
  set def  $design_dir/final/$design.def
  set spef $design_dir/final/$design.spef
  if {$kind eq "handoff"} {
    set sdc_file $sdc_dir/${level}_$mode.sdc
  }
  foreach file [concat $def $spef $libraries $macro_lefs $sdc_file] {
    if {![file exists $file]} {
      give_up "$label: $file not found"
    }
  }

  kit_read_libs $corner $libraries
  kit_read_lefs $macro_lefs
  read_def $def
  set ::clock_tree_built 1
  if {$kind eq "project"} {
    set ::env(SSU_SDC_MODE) $mode
  } else {
    set ::SSU_CORNER $corner
  }
  if {[catch {read_sdc_checked $sdc_file} message]} {
    give_up "$label: $message"
  }
  read_spef $spef

  # An output delay on a reference register earns CRPR credit for the clock
  # path that the register shares with the launching one, which no register
  # outside the block can give. Both timings are compared without CRPR, and
  # the credit is written down on its own.
  set ::sta_crpr_enabled 0

  # Worst slack and the sum of the negative ones, in ps, as one figure line
  proc figure {key slacks} {
    set worst ""
    set total 0.0
    foreach slack $slacks {
      if {![timed $slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$worst eq ""} {
      return [list {*}$key none none]
    }
    return [list {*}$key [format %.3f $worst] [format %.3f $total]]
  }

  set out [open [figures_file $level $mode $corner $kind] w]
  puts $out "# Generated by scripts/sdc_compare.tcl, $label, [file tail $sdc_file]"

  # --------------------------------------------------------------------------
  # Path groups
  # --------------------------------------------------------------------------

  # One path to each endpoint
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach side {max min} check {setup hold} {
      set slacks {}
      foreach end [find_timing_paths -path_group [list $group] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        lappend slacks [get_property $end slack]
      }
      puts $out [figure [list path [string map {" " _} $group] $check] $slacks]
    }
  }

  # --------------------------------------------------------------------------
  # Port groups
  # --------------------------------------------------------------------------

  # A port's slack is that of its worst path, from an input or to an output.
  set grouped {}
  set outputs {}
  foreach {group direction patterns} [dict get $port_groups $level] {
    set ports {}
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
        dict incr grouped [get_full_name $port]
      }
    }
    if {![llength $ports]} {
      give_up "$label: no $direction ports in $group"
    }
    if {$direction eq "output"} {
      dict set outputs $group $ports
    }
    foreach side {max min} check {setup hold} {
      set slacks {}
      foreach port $ports {
        lappend slacks [get_property $port slack_$side]
      }
      puts $out [figure [list ports $group $check] $slacks]
    }
  }

  # Every port that is no clock belongs to exactly one group.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} {
      continue
    }
    if {![dict exists $grouped $name]} {
      give_up "$label: port $name is in no port group"
    }
    if {[dict get $grouped $name] > 1} {
      give_up "$label: port $name is in [dict get $grouped $name] port groups"
    }
  }

  # --------------------------------------------------------------------------
  # Outputs with CRPR
  # --------------------------------------------------------------------------

  set ::sta_crpr_enabled 1
  dict for {group ports} $outputs {
    foreach side {max min} check {setup hold} {
      set slacks {}
      foreach port $ports {
        lappend slacks [get_property $port slack_$side]
      }
      puts $out [figure [list credit $group $check] $slacks]
    }
  }

  close $out
  puts "sdc_compare: $label timed"
  exit 0
}

# ============================================================================
# Comparison
# ============================================================================

set levels  [setting COMPARE_LEVELS {ssu_top ssu_channel}]
set modes   [setting COMPARE_MODES {func shift}]
set corners [setting COMPARE_CORNERS {SS FF}]

proc read_figures {file} {
  if {![file exists $file]} {
    give_up "$file not found"
  }
  set figures {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      give_up "$file: line not understood: $line"
    }
    lassign $line type group check worst total
    dict set figures [list $type $group $check] [list $worst $total]
  }
  close $in
  if {![dict size $figures]} {
    give_up "$file holds no figures"
  }
  return $figures
}

set report [open $compare_dir/sdc_compare.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc row {level mode corner type group check values result} {
  set cells {}
  foreach value $values {
    if {$value eq "none"} {
      lappend cells [format %9s -]
    } else {
      lappend cells [format %9.2f $value]
    }
  }
  return [format "%-12s %-5s %-3s %-6s %-17s %-5s %s  %s" $level $mode $corner $type $group $check \
    [join $cells " "] $result]
}

set faults {}
set compared 0
set credits {}
puts $report "# Generated by scripts/sdc_compare.tcl"
note "Worst slack (WNS) and total negative slack (TNS) in ps, without CRPR"
note [format "%-12s %-5s %-3s %-6s %-17s %-5s %9s %9s %9s %9s  %s" Level Mode Cor Kind Group Check \
  "WNS SDC" "WNS hand" "TNS SDC" "TNS hand" Result]
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set project [read_figures [figures_file $level $mode $corner project]]
      set handoff [read_figures [figures_file $level $mode $corner handoff]]
      set keys [dict keys $project]
      foreach key [dict keys $handoff] {
        if {![dict exists $project $key]} {
          lappend keys $key
        }
      }
      foreach key $keys {
        lassign $key type group check
        set name "$level $mode $corner $type $group $check"
        if {![dict exists $project $key] || ![dict exists $handoff $key]} {
          set side [expr {[dict exists $project $key] ? "hand-off" : "project"}]
          lappend faults "$name: no such figure in the $side SDC's timing"
          note [row $level $mode $corner $type $group $check {none none none none} missing]
          continue
        }
        lassign [dict get $project $key] wns_project tns_project
        lassign [dict get $handoff $key] wns_handoff tns_handoff
        set values [list $wns_project $wns_handoff $tns_project $tns_handoff]
        if {$type eq "credit"} {
          lappend credits [list $level $mode $corner $group $check $wns_project $wns_handoff]
          continue
        }
        if {$wns_project eq "none" && $wns_handoff eq "none"} {
          set result "no paths in either"
        } elseif {$wns_project eq "none" || $wns_handoff eq "none"} {
          set result missing
          lappend faults "$name: timed with one SDC only"
        } else {
          incr compared
          set wns_difference [expr {$wns_handoff - $wns_project}]
          set tns_difference [expr {$tns_handoff - $tns_project}]
          if {abs($wns_difference) > $tolerance || abs($tns_difference) > $tolerance} {
            set result [format "differs, WNS %+.2f TNS %+.2f" $wns_difference $tns_difference]
            lappend faults "$name: $result"
          } else {
            set result same
          }
        }
        note [row $level $mode $corner $type $group $check $values $result]
      }
    }
  }
}

# CRPR credit, written down and not compared
note ""
note "Worst output slack in ps with CRPR, whose credit at outputs only the project SDC gives"
note [format "%-12s %-5s %-3s %-17s %-5s %9s %9s %9s" Level Mode Cor Group Check "WNS SDC" "WNS hand" Credit]
foreach credit $credits {
  lassign $credit level mode corner group check wns_project wns_handoff
  if {$wns_project eq "none" || $wns_handoff eq "none"} {
    note [format "%-12s %-5s %-3s %-17s %-5s %9s %9s %9s" $level $mode $corner $group $check - - -]
    continue
  }
  note [format "%-12s %-5s %-3s %-17s %-5s %9.2f %9.2f %9.2f" $level $mode $corner $group $check \
    $wns_project $wns_handoff [expr {$wns_project - $wns_handoff}]]
}
close $report

foreach fault [lrange $faults 0 29] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts "FAIL sdc_compare: [llength $faults] figures differ by over $tolerance ps or are missing,\
    $compared compared"
  exit 1
}
if {$compared == 0} {
  puts "FAIL sdc_compare: no figure compared"
  exit 1
}
puts "PASS sdc_compare: $compared figures within $tolerance ps over [join $levels {, }], modes\
  [join $modes {, }] and corners [join $corners {, }]"
exit 0
