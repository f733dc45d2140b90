# ============================================================================
# flat_timing.tcl : flat timing, clock offsets and partition budgets
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode              [setting FLAT_MODE func]
set corner            [setting FLAT_CORNER SS]
set top_netlist       [setting FLAT_TOP_NETLIST $root/build/ssu_top/final/ssu_top.v]
set top_spef          [setting FLAT_TOP_SPEF $root/build/ssu_top/final/ssu_top.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST $root/build/ssu_channel/final/ssu_channel.v]
set partition_spef    [setting FLAT_PARTITION_SPEF $root/build/ssu_channel/final/ssu_channel.spef]
set sdc_file          [setting FLAT_SDC $root/constraints/ssu_top.sdc]
set report_dir        [setting FLAT_REPORT_DIR $root/build/f4_checks/flat_timing]
set label             ${mode}_$corner
set partitions        {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# Any error ends the session with a FAIL line, so that a crash, a missing
# file or a bad constraint is never read as a pass.
proc give_up {message} {
  global label
  puts "FAIL flat_timing $label: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# Outside delay that the partition's constraints allow at each pin group,
# as max and min in ps from the mean clock arrival at its registers. They
# repeat constraints/ssu_channel.sdc. The test pins get half the period in
# func, and in shift every pin gets 40%, with the func hold budgets.
proc budgets {mode period} {
  set test [expr {($mode eq "shift" ? 0.4 : 0.5) * $period}]
  if {$mode eq "shift"} {
    return [list \
      element    input  {in_* rst_n cfg_starve_limit*}        $test   0 \
      egress_in  input  {eg_ready eg_pre*}                    $test -40 \
      free       output {free_*}                              $test -40 \
      egress_out output {eg_valid eg_data* eg_mask* eg_cmd*}  $test -10 \
      test_in    input  {test_mode scan_en scan_in*}          $test 0 \
      test_out   output {scan_out*}                           $test 0]
  }
  return [list \
    element    input  {in_* rst_n cfg_starve_limit*}          300   0 \
    egress_in  input  {eg_ready eg_pre*}                      600 -40 \
    free       output {free_*}                                300 -40 \
    egress_out output {eg_valid eg_data* eg_mask* eg_cmd*}    600 -10 \
    test_in    input  {test_mode scan_en scan_in*}          $test   0 \
    test_out   output {scan_out*}                           $test   0]
}

# Clock uncertainty of setup and hold, which the partition's own timing
# takes off before its output budgets
set setup_uncertainty 35.0
set hold_uncertainty  8.0

# Pins that may have no arrival or no required time, as patterns. The test
# enables are constants in both modes, and the reserved command bits are
# tied low. In shift mode the reset pin reaches the partitions past the
# synchronizers, under a bound without a hold check.
set untimed_allowed [list test_mode scan_en {eg_cmd\[2[6-9]\]} {eg_cmd\[3[0-9]\]}]
if {$mode eq "shift"} {
  lappend untimed_allowed rst_n
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$mode ni {func shift} || $corner ni {SS FF}} {
  give_up "unknown mode '$mode' or corner '$corner'"
}
if {$top_spef eq "none"} {
  set top_spef ""
}
foreach file [concat $top_netlist $partition_netlist $partition_spef $top_spef $sdc_file] {
  if {![file exists $file]} {
    give_up "$file not found"
  }
}
file mkdir $report_dir

# A session stopped half way must leave no report of an earlier one behind.
foreach suffix {"" _clock _setup _hold _boundary} {
  file delete $report_dir/$label$suffix.rpt
}

# Fill, decap and tap cells have no pins but would add a million instances
# to the session, so they are dropped from run-time copies of the netlists.
proc without_physical_cells {netlist copy} {
  set in  [open $netlist]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(FILLER|DECAP|TAPCELL)\S*\s+\S+\s*\(\);\s*$} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $copy
}

if {[catch {
  kit_read_libs $corner [list $kit_lib_dir/fakeregfile_128x64.lib]
  read_verilog [without_physical_cells $partition_netlist $report_dir/${label}_partition.v]
  read_verilog [without_physical_cells $top_netlist $report_dir/${label}_top.v]

  # A timer with a layout database needs the cell views and must keep the
  # partitions as modules, or their pins would vanish.
  if {[info commands ::ord::get_db] ne ""} {
    kit_read_lefs [list $kit_dir/lef/fakeregfile_128x64.lef]
    link_design -hier ssu_top
  } else {
    link_design ssu_top
  }
} message]} {
  give_up "design not linked: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each level's SPEF serves both
# corners.
if {[catch {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
} message]} {
  give_up "parasitics not read: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::env(SSU_SDC_MODE) $mode
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The register files have a typical view only, so they get the wider
  # derate that the partition's own constraints give them.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
} message]} {
  give_up "constraints not read: $message"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc note {text} {
  global results
  puts $text
  puts $results $text
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc worst {values side} {
  set kept {}
  foreach value $values {
    if {[timed $value]} {
      lappend kept $value
    }
  }
  if {![llength $kept]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$kept]
}

# Leaf pins and ports of the top net at a partition pin, and of the net
# inside the partition behind it
proc outer_pins {pin direction} {
  set net [get_nets -of_objects $pin]
  set pins {}
  foreach other [get_pins -of_objects $net] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] ne $direction} {
      lappend pins $other
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins $port
  }
  return $pins
}

proc inner_pins {pin direction} {
  set pins {}
  foreach other [get_pins -of_objects [get_nets [get_full_name $pin]]] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
      lappend pins $other
    }
  }
  return $pins
}

proc pin_values {pins property} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      lappend values [get_property $pin ${property}_$edge]
    }
  }
  return $values
}

# Mean early and late clock arrival at a partition's registers. The
# partition's constraints put every budget on a register near the mean, and
# the timer takes its late arrival for input setup and output hold and its
# early one for the others. Clock gates and register files are left out.
proc clock_means {instance} {
  set early_total 0.0
  set late_total  0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    if {![regexp {^(SDFH|DFFH)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[timed $early] && [timed $late]} {
      set early_total [expr {$early_total + $early}]
      set late_total  [expr {$late_total + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clocked registers found in $instance"
  }
  return [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

# Rising clock arrival midway between early and late, as the flow's own
# balance reads it, or "" where the pin has none
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_of {cell_name} {
  if {[regexp {^([^/]+)/} $cell_name -> instance]} {
    return $instance
  }
  return top
}

# The clock table goes into the summary in func mode alone, and heads the
# path reports of both modes. Shift mode notes its clock faults there
# without counting them.
proc clock_note {text} {
  global clock_lines mode
  lappend clock_lines $text
  if {$mode eq "func"} {
    note $text
  }
}

proc clock_fault {text} {
  global faults label mode clock_faults
  if {$mode ne "func"} {
    lappend clock_faults "Not checked in shift mode: $text"
    return
  }
  puts "FAIL flat_timing $label: $text"
  lappend faults $text
  lappend clock_faults "FAIL $text"
}

# Head of a path report, the session's slack and the clock table
proc report_head {file} {
  global session_lines clock_lines clock_faults
  set out [open $file w]
  puts $out [join [concat $session_lines $clock_lines $clock_faults] "\n"]
  puts $out ""
  close $out
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set faults {}
set clock_lines {}
set clock_faults {}
set results [open $report_dir/$label.rpt w]
if {[catch {
  set setup_wns [ps [sta::worst_slack_cmd max]]
  set setup_tns [ps [sta::total_negative_slack_cmd max]]
  set hold_wns  [ps [sta::worst_slack_cmd min]]
  set hold_tns  [ps [sta::total_negative_slack_cmd min]]
  set session_lines [list \
    [format "%-8s %-4s setup WNS %8.1f ps  TNS %10.1f ps" $mode $corner $setup_wns $setup_tns] \
    [format "%-8s %-4s hold  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $hold_wns $hold_tns]]
  foreach line $session_lines {
    note $line
  }
  if {$setup_wns < 0 || $hold_wns < 0} {
    lappend faults [format "negative slack (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
  }

  # Every loaded net must carry parasitics from one of the SPEF files. The
  # extraction writes nothing for a net without loads, such as an unused
  # adder output, so such drivers are left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated ""
  set partial ""
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set section none
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
    } elseif {$section eq "none" && [regexp {^\s*(\S+)\s*$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -of_objects $driver]
        if {[llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
          incr unloaded
        }
      }
    }
  }
  if {$unannotated eq "" || $partial eq ""} {
    lappend faults "parasitic annotation report not read"
  } elseif {$top_spef ne "" && ($unannotated - $unloaded != 0 || $partial != 0)} {
    lappend faults "[expr {$unannotated - $unloaded}] loaded nets without parasitics and $partial with part of them"
  }
  note "parasitics: $unannotated drivers unannotated ($unloaded without loads), $partial partially"

  # --------------------------------------------------------------------------
  # Boundary pins
  # --------------------------------------------------------------------------

  set period [get_property [get_clocks clk] period]
  set budgets [budgets $mode $period]

  note ""
  note [format "%-8s %-11s %5s %9s %9s %9s %9s %9s %9s %6s" Instance Group Pins \
    "Out max" Budget "Out min" Budget "Setup" "Hold" Misses]

  set groups {}
  foreach instance $partitions {
    lassign [clock_means $instance] early_clock late_clock
    set boundary [dict create input {setup {} hold {}} output {setup {} hold {}}]
    set untimed 0
    foreach {group direction patterns budget_max budget_min} $budgets {
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
          }
        }
      }
      dict set groups $instance $group [dict create direction $direction pins $pins \
        budget_max $budget_max budget_min $budget_min outside_max - outside_min - setup - hold -]
      if {![llength $pins]} {
        lappend faults "$instance has no $group pins"
        continue
      }

      set outside_max {}
      set outside_min {}
      set misses 0
      set setup {}
      set hold {}
      foreach pin $pins {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        if {$direction eq "input"} {
          # Latest arrival at the loads inside, earliest at the driver
          # outside, so that the wire counts against either budget.
          set loads   [inner_pins $pin input]
          set drivers [outer_pins $pin input]
          set latest   [worst [pin_values $loads arrival_max] max]
          set earliest [worst [pin_values $drivers arrival_min] min]
          set pin_setup [worst [pin_values $loads slack_max] min]
          set pin_hold  [worst [pin_values $loads slack_min] min]
          set late  [expr {$latest eq "" ? "" : $latest - $late_clock}]
          set early [expr {$earliest eq "" ? "" : $earliest - $early_clock}]
        } else {
          # Required time at the driver inside for the loads outside, the
          # wire included for setup and left out for hold.
          set drivers [inner_pins $pin output]
          set loads   [outer_pins $pin output]
          if {[llength $drivers] != 1} {
            lappend faults "$instance/$name has [llength $drivers] drivers inside"
            continue
          }
          set required_max {}
          set required_min {}
          foreach load $loads {
            foreach edge {rise fall} {
              set arrival_driver [get_property [lindex $drivers 0] arrival_max_$edge]
              set slack_late     [get_property $load slack_max_$edge]
              if {[timed $arrival_driver] && [timed $slack_late]} {
                lappend required_max [expr {$arrival_driver + $slack_late}]
              }
              set arrival_load [get_property $load arrival_min_$edge]
              set slack_early  [get_property $load slack_min_$edge]
              if {[timed $arrival_load] && [timed $slack_early]} {
                lappend required_min [expr {$arrival_load - $slack_early}]
              }
            }
          }
          set required_late  [worst $required_max min]
          set required_early [worst $required_min max]
          set late  [expr {$required_late eq "" ? "" : \
                             $period + $early_clock - $setup_uncertainty - $required_late}]
          set early [expr {$required_early eq "" ? "" : $late_clock + $hold_uncertainty - $required_early}]
          set pin_setup [worst [pin_values $loads slack_max] min]
          set pin_hold  [worst [pin_values $loads slack_min] min]
        }

        if {$late eq "" || $early eq ""} {
          set allowed 0
          foreach pattern $untimed_allowed {
            if {[regexp "^$pattern\$" $name]} {
              set allowed 1
            }
          }
          if {!$allowed} {
            lappend faults "$instance/$name is not timed"
          }
          incr untimed
          continue
        }
        lappend outside_max $late
        lappend outside_min $early
        if {$pin_setup ne ""} { lappend setup $pin_setup }
        if {$pin_hold ne ""}  { lappend hold $pin_hold }
        if {$late > $budget_max} {
          lappend faults [format "%s/%s outside max %.1f ps over the budget %.1f" $instance $name $late $budget_max]
        }
        if {$early < $budget_min} {
          lappend faults [format "%s/%s outside min %.1f ps under the budget %.1f" $instance $name $early $budget_min]
        }
        if {$late > $budget_max || $early < $budget_min} {
          incr misses
        }
      }

      if {![llength $outside_max]} {
        note [format "%-8s %-11s %5d %9s %9.1f %9s %9.1f %9s %9s %6s" $instance $group [llength $pins] \
          - $budget_max - $budget_min - - -]
        continue
      }
      set group_setup [worst $setup min]
      set group_hold  [worst $hold min]
      dict set groups $instance $group outside_max [worst $outside_max max]
      dict set groups $instance $group outside_min [worst $outside_min min]
      if {$group_setup ne ""} { dict set groups $instance $group setup $group_setup }
      if {$group_hold ne ""}  { dict set groups $instance $group hold $group_hold }
      foreach check {setup hold} value [list $group_setup $group_hold] {
        dict set boundary $direction $check [concat [dict get $boundary $direction $check] $value]
      }
      note [format "%-8s %-11s %5d %9.1f %9.1f %9.1f %9.1f %9s %9s %6d" $instance $group [llength $pins] \
        [worst $outside_max max] $budget_max [worst $outside_min min] $budget_min \
        [expr {$group_setup eq "" ? "-" : [format %.1f $group_setup]}] \
        [expr {$group_hold eq "" ? "-" : [format %.1f $group_hold]}] $misses]
    }
    set summary {}
    foreach direction {input output} word {in out} {
      set worst_setup [worst [dict get $boundary $direction setup] min]
      set worst_hold  [worst [dict get $boundary $direction hold] min]
      lappend summary [format "%s setup %s hold %s" $word \
        [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] \
        [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}]]
    }
    note [format "%-8s boundary paths: %s ps, clock %.1f early %.1f late, %d pins untimed" $instance \
      [join $summary ", "] $early_clock $late_clock $untimed]
  }

  # --------------------------------------------------------------------------
  # Clock insertion and partition offsets
  # --------------------------------------------------------------------------

  # Offsets are checked in func mode, the mode that the top's tree was
  # balanced in. Shift mode runs the same tree at 100 MHz, so there the table
  # only heads the path reports.
  set offset_limit       30.0
  set limit_text         [expr {$mode eq "func" ? [format %.1f $offset_limit] : "-"}]
  set regfiles_each      3
  set regfile_clock_pins {rclk wclk}
  set levels             [concat top $partitions]

  # Register sinks by level
  foreach level $levels {
    dict set sinks $level {}
    dict set register_pins $level {}
  }
  set on_clk {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    dict set on_clk [get_full_name $pin] 1
  }
  set on_reg_clk {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock reg_clk] {
    dict set on_reg_clk [get_full_name $pin] 1
  }
  set unclocked {}
  set both {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    if {[dict exists $on_clk $name] && [dict exists $on_reg_clk $name]} {
      lappend both $name
      continue
    }
    if {[dict exists $on_reg_clk $name]} {
      continue
    }
    if {![dict exists $on_clk $name]} {
      lappend unclocked $name
      continue
    }
    set level [level_of [get_full_name [get_cells -of_objects $pin]]]
    if {$level ni $levels} {
      clock_fault "register clock pin $name lies in no known level"
      continue
    }
    dict lappend sinks $level $pin
    dict lappend register_pins $level $pin
  }
  if {[llength $unclocked]} {
    clock_fault "[llength $unclocked] registers reached by neither clock, such as [lindex $unclocked 0]"
  }
  if {[llength $both]} {
    clock_fault "[llength $both] registers reached by both clocks, such as [lindex $both 0]"
  }

  # Register file sinks
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    set cell_name [get_full_name $cell]
    set level [level_of $cell_name]
    if {$level ni $levels} {
      clock_fault "register file $cell_name lies in no known level"
      continue
    }
    foreach pin_name $regfile_clock_pins {
      set pin [get_pins -quiet $cell_name/$pin_name]
      if {$pin eq ""} {
        clock_fault "register file clock pin $cell_name/$pin_name not found"
        continue
      }
      dict lappend sinks $level $pin
    }
  }
  foreach instance $partitions {
    set expected [expr {$regfiles_each * [llength $regfile_clock_pins]}]
    set found [expr {[llength [dict get $sinks $instance]] - [llength [dict get $register_pins $instance]]}]
    if {$found != $expected} {
      clock_fault "$instance has $found register file clock pins, not $expected"
    }
  }

  # Arrivals
  clock_note ""
  clock_note "Clock insertion of clk in ps, midway between early and late, at register and register file pins"
  clock_note [format "%-8s %6s %8s %8s %8s %8s %8s %6s" Level Sinks Min Mean Max Skew Offset Limit]
  set whole {}
  set top_mean ""
  foreach level $levels {
    set times {}
    set missing {}
    foreach pin [dict get $sinks $level] {
      set time [mid_arrival $pin]
      if {$time eq ""} {
        lappend missing [get_full_name $pin]
      } else {
        lappend times $time
      }
    }
    set register_times {}
    foreach pin [dict get $register_pins $level] {
      set time [mid_arrival $pin]
      if {$time ne ""} {
        lappend register_times $time
      }
    }
    if {[llength $missing]} {
      clock_fault "$level has [llength $missing] clock pins without an arrival, such as [lindex $missing 0]"
    }
    if {![llength $register_times]} {
      clock_fault "$level has no register with a clock arrival"
      clock_note [format "%-8s %6d %8s %8s %8s %8s %8s %6s" $level [llength $times] - - - - - -]
      continue
    }
    set whole [concat $whole $times]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    if {$level eq "top"} {
      set top_mean $register_mean
      clock_note [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8s %6s" $level [llength $times] \
        $low $mean $high [expr {$high - $low}] - -]
      continue
    }
    if {$top_mean eq ""} {
      clock_note [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8s %6s" $level [llength $times] \
        $low $mean $high [expr {$high - $low}] - $limit_text]
      continue
    }
    set offset [expr {$register_mean - $top_mean}]
    clock_note [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f %6s" $level [llength $times] \
      $low $mean $high [expr {$high - $low}] $offset $limit_text]
    if {$mode eq "func" && abs($offset) > $offset_limit} {
      clock_fault [format "%s registers clocked %+.1f ps from the top's mean, over the %.0f ps limit" \
        $level $offset $offset_limit]
    }
  }
  if {[llength $whole]} {
    set low  [tcl::mathfunc::min {*}$whole]
    set high [tcl::mathfunc::max {*}$whole]
    clock_note [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8s %6s" whole [llength $whole] $low \
      [expr {[tcl::mathop::+ {*}$whole] / [llength $whole]}] $high [expr {$high - $low}] - -]
  }
  clock_note "Offsets compare the mean over registers alone with the top's register mean."
  if {$mode ne "func"} {
    clock_note "Offsets are checked in func mode only."
  }

  # --------------------------------------------------------------------------
  # Worst paths
  # --------------------------------------------------------------------------

  puts $results ""
  foreach fault $faults {
    puts $results $fault
  }
  close $results
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_dir/$label.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/$label.rpt

  # Clock table
  set out [open $report_dir/${label}_clock.rpt w]
  puts $out [join [concat [lrange $clock_lines 1 end] $clock_faults] "\n"]
  close $out

  # Worst paths of the whole design, clocks expanded
  set path_fields {slew cap fanout}
  foreach check {setup hold} delay {max min} {
    report_head $report_dir/${label}_$check.rpt
    report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
      -fields $path_fields -digits 1 >> $report_dir/${label}_$check.rpt
  }

  # --------------------------------------------------------------------------
  # Boundary paths
  # --------------------------------------------------------------------------

  # The worst setup and hold path through each pin group of each partition,
  # headed by the group's budget and the outside time measured above. The
  # boundary report is written last, so that a session which stops early
  # leaves it missing.
  set boundary_file $report_dir/${label}_boundary.rpt
  set partial_file  $boundary_file.part
  report_head $partial_file
  set rule [string repeat - 78]
  foreach instance $partitions {
    foreach {group direction patterns budget_max budget_min} $budgets {
      set record [dict get $groups $instance $group]
      set pins [dict get $record pins]
      foreach check {setup hold} delay {max min} bound {max min} {
        set budget  [dict get $record budget_$bound]
        set outside [dict get $record outside_$bound]
        set slack   [dict get $record $check]
        set margin  -
        if {$outside ne "-"} {
          set margin  [format %+.1f [expr {$bound eq "max" ? $budget - $outside : $outside - $budget}]]
          set outside [format %.1f $outside]
        }
        if {$slack ne "-"} {
          set slack [format %.1f $slack]
        }
        set out [open $partial_file a]
        puts $out $rule
        puts $out "$instance $group $check"
        puts $out [format "%d %s pins, budget %s %.1f ps, outside %s ps, margin %s ps, worst pin slack %s ps" \
          [llength $pins] $direction $bound $budget $outside $margin $slack]
        puts $out $rule
        if {![llength $pins]} {
          puts $out "No pins in this group."
          close $out
          continue
        }
        close $out
        report_checks -path_delay $delay -through $pins -format full_clock_expanded \
          -fields $path_fields -digits 1 >> $partial_file
      }
    }
  }
  file rename -force $partial_file $boundary_file

} message]} {
  give_up "analysis stopped: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$top_spef eq ""} {
  lappend faults "no parasitics for the top, so this is an estimate only"
}
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults]} {
  puts [format "FAIL flat_timing %s: %d faults, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [llength $faults] $setup_wns $hold_wns]
  exit 1
}
puts [format "PASS flat_timing %s: setup WNS %.1f ps, hold WNS %.1f ps, budgets met at all %d partitions" \
  $label $setup_wns $hold_wns [llength $partitions]]
exit 0
