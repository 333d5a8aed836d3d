# Lighter buffers on the free part of each clock tree
# The tree builder puts sg13g2_buf_16 at every level. Above the clock gates those buffers
# switch in every cycle whether the logic works or not: in run 11's idle run the free
# trees of clk_core and clk_tx (271 buffers) took 7.5 of the 13.6 mW of standard-cell
# power, and so set the idle-to-load ratio. Each buffer between a tree's root and its clock
# gates or registers, the first one of the tree excepted, gets the smallest size whose
# load it drives with a sharp edge: sg13g2_buf_4 for a net of up to tree_size_small_pins
# pins and tree_size_small_um of half perimeter, else sg13g2_buf_8. Buffers below a clock
# gate keep their size, since they switch only while their logic works. The clock-edge
# step after the tree still gives any register pin with a slow edge its own buffer.

set tree_size_block [ord::get_db_block]
set tree_size_small [[ord::get_db] findMaster sg13g2_buf_4]
set tree_size_medium [[ord::get_db] findMaster sg13g2_buf_8]

proc tree_size_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Tree buffers below a root net, down to the clock gates and registers
proc tree_size_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set tree_size_count(small) 0
set tree_size_count(medium) 0
set tree_size_count(kept) 0
foreach net [$tree_size_block getNets] {
  # Tree roots: nets that feed a tree buffer and are driven by a pad or a flow root buffer
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![string match sg13g2_IOPadIn $driver_master] && ![string match *_root [$driver_inst getName]]} {
    continue
  }
  foreach buffer [tree_size_buffers $net] {
    # the tree's first buffer drives its trunk
    if {[[[$buffer findITerm A] getNet] getId] == [$net getId]} {
      incr tree_size_count(kept)
      continue
    }
    set output [[$buffer findITerm X] getNet]
    set pins [expr {[llength [$output getITerms]] - 1}]
    if {$pins <= $tree_size_small_pins && [tree_size_half_perimeter $output] <= $tree_size_small_um} {
      $buffer swapMaster $tree_size_small
      incr tree_size_count(small)
    } else {
      $buffer swapMaster $tree_size_medium
      incr tree_size_count(medium)
    }
  }
}
puts "tree size: $tree_size_count(small) free tree buffers to sg13g2_buf_4,\
  $tree_size_count(medium) to sg13g2_buf_8, $tree_size_count(kept) tree roots kept"
detailed_placement
