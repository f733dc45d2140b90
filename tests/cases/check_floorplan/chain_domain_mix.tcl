# ============================================================================
# chain_domain_mix.tcl : a reg_clk flop spliced into a clk chain
# ============================================================================
# level: ssu_top
# expect: scan_chain_16

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The last flop of chain 19 is on reg_clk. It is walked back to from the
# chain's scan output through the port buffer.
set net [[$block findBTerm {scan_out[19]}] getNet]
set foreign ""
while {$foreign eq ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[$inst findITerm SI] ne "NULL"} {
    set foreign $inst
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# The first flop of chain 16 takes it as its predecessor. It is found by
# walking forward from the chain's scan input through the buffers.
set victim  ""
set pending [list [[$block findBTerm {scan_in[16]}] getNet]]
while {$victim eq "" && [llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$load getMTerm] getName] eq "SI"} {
      set victim [$load getInst]
      break
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect [[$foreign findITerm QN] getNet]
write_db $::env(CASE_OUT)
