# ------------------------------------------------------------------------------
# clock_gate_cleanup.tcl : bypass inferred clock gates whose enable is tied high
# ------------------------------------------------------------------------------

# Yosys's clockgate can leave a gate whose enable later folds to a constant 1.
# OpenSTA passes no edge through an ICG with ENA held at 1, so its registers
# would be untimed. Such a gate passes its clock unchanged, so its loads are
# moved to the gate's clock net and the gate is removed.

set block [ord::get_db_block]
set bypassed 0

foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if { $enable_net eq "NULL" } {
    continue
  }
  set tied_high 0
  foreach iterm [$enable_net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]] } {
      set tied_high 1
    }
  }
  if { !$tied_high } {
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  incr bypassed
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if { ![string match TIEHI* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm H] getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

utl::report "Clock gates with the enable tied high, bypassed: $bypassed"
