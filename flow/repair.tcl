# rebuffers in series
# Rebuffering strings single buffers in series on a net that turns critical later. In run try_1 a chain of
# 50 of them added 6.5 ns to the fitter's accumulator path. A rebuffer that drives another or is driven by
# one belongs to a chain.
proc rebuffer_chains {block} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set in_chain 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set in_chain 1
      }
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      set in_chain 1
    }
    if {$in_chain} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}

# setup repair, then the chains taken out and a round without rebuffering
# remove_buffers with no name strips every buffer, so it runs only on a list.
proc repair_setup {block estimate} {
  repair_timing -setup -repair_tns 100
  set chained [rebuffer_chains $block]
  utl::info FLW 40 "[llength $chained] rebuffers in chains removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    {*}$estimate
    repair_timing -setup -repair_tns 100 -skip_buffering
  }
}
