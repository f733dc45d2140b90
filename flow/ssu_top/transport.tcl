# ============================================================================
# transport.tcl : transport registers at the partition inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# For each partition input driven by a transport register, through buffers
# and inverters on nets of one load, the list {pin register cells}, the
# cells running from the pin back to the register.
proc transport_chains {partitions registers} {
  set chains {}
  foreach partition [find_block_instances $partitions] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set cells {}
      set register ""
      while {$register eq ""} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
          break
        }
        if {[string match $registers [$driver getName]] &&
            [string match SDF* [[$driver getMaster] getName]]} {
          lappend cells $driver
          set register $driver
          break
        }
        if {[llength [$net getITerms]] != 2 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          break
        }
        lappend cells $driver
        set inputs {}
        foreach other [$driver getITerms] {
          if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [$other getNet]
          }
        }
        if {[llength $inputs] != 1} {
          break
        }
        set net [lindex $inputs 0]
      }
      if {$register ne ""} {
        lappend chains [list $iterm $register $cells]
      }
    }
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The inverters and buffers of a chain join no group, so the legalizer keeps
# them out of the transport region, and they stood 25 um north of their
# register and pin. They join the register's group before each legalization.
proc join_transport_chains {partitions registers} {
  set joined 0
  foreach chain [transport_chains $partitions $registers] {
    lassign $chain iterm register cells
    set group [$register getGroup]
    if {$group eq "NULL"} {
      continue
    }
    foreach cell $cells {
      if {[$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr joined
      }
    }
  }
  puts "transport: $joined buffers and inverters joined their registers' regions"
}

# Cells of the synthesized netlist whose every load is a transport register
# or a cell of its region, such as the reset gate of a free-return register,
# join that region too. Registers, clock gates and the test multiplexers stay
# where they are. Run after repair, the same rule drew whole repeater chains
# from the crossbar into the region and cost 800 ps, so it runs once, on the
# floorplan.
proc join_transport_fanin {pattern} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isDoNotTouch] ||
          [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        continue
      }
      set groups {}
      set outputs 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        incr outputs
        if {[llength [$net getBTerms]] > 0} {
          lappend groups ""
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set group [[$other getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
      }
      set groups [lsort -unique $groups]
      if {$outputs == 1 && [llength $groups] == 1 && [string match $pattern [lindex $groups 0]]} {
        [$block findGroup [lindex $groups 0]] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "transport: $joined cells joined the regions of the registers that they feed"
}
