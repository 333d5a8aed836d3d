# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on a side path, which extraction
# then shows far too slow (run 11's first round: 31 in a row from u_core/duplicate, -1.06 ns).
# In run 34 the tree stage's repair left chains of up to 52, and global route's repair then
# stalled at -1.50 ns on u_core/u_west/own_fault behind one of 14. On its trimmed tree,
# taking out the chains of four or more moved setup from -1.40 to -0.71 ns, and a repair
# after that reached -0.57 ns with TNS -1.5 ns against -61 ns. So the tree stage's setup
# repair is followed by this, and by a second repair that takes up the paths again, and the
# ECO stage does it before each setup round. Global route's repair runs inside an incremental
# route, where removing buffers broke the router's edge counts in run 35 (GRT-0229, usage
# 65535), so its chains wait for the ECO stage.
proc single_rebuffer_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return NULL
}

proc remove_rebuffer_chains {stage} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { continue }
    set chain [list [$inst getName]]
    set next [single_rebuffer_load $inst]
    while {$next ne "NULL"} {
      lappend chain [$next getName]
      set next [single_rebuffer_load $next]
    }
    if {[llength $chain] >= 4} { lappend chained {*}$chain }
  }
  if {[llength $chained] > 0} { remove_buffers {*}$chained }
  puts "$stage: [llength $chained] buffers of rebuffer chains removed"
}
