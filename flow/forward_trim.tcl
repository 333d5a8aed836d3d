# Delay chains of the forwarded ports trimmed to the middle of their window
# Each chain gets the delay that leaves the same slack for fast-corner hold and slow-corner
# setup, from both corners' measurements of its port and its own cells. Whole steps are
# sg13g2_dlygate4sd3_1 cells, as the chain was built, and the rest is made up with
# sg13g2_dlygate4sd1_1 cells, which Liberty gives about 0.4 of that delay in both corners.
# The slacks are first moved by what routing and extraction did to them on an earlier run.

source flow/settings.tcl

read_db build/drb_chip/5_1_cts.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set fine_step 0.4

foreach corner {slow fast} {
  set file [open build/drb_chip/5_forward_${corner}.txt]
  while {[gets $file line] >= 0} {
    lassign $line port slack delay cells
    set measured($port,$corner) [list $slack [expr {$delay / $cells}] $cells]
  }
  close $file
}

foreach name [array names measured *,slow] {
  set port [lindex [split $name ,] 0]
  lassign $measured($port,slow) setup slow_step cells
  lassign $measured($port,fast) hold fast_step
  set hold [expr {$hold + [dict get $forward_route_shift hold]}]
  set setup [expr {$setup + [dict get $forward_route_shift setup]}]
  set steps [expr {int(floor(($setup - $hold) / ($slow_step + $fast_step)))}]
  set best {}
  foreach candidate [list [expr {$steps - 1}] $steps [expr {$steps + 1}]] {
    foreach fine {0 1 2} {
      if {$cells + $candidate < 1} { continue }
      set added [expr {$candidate + $fine * $fine_step}]
      set margin [expr {min($hold + $added * $fast_step, $setup - $added * $slow_step)}]
      if {$best eq {} || $margin > $best} {
        set best $margin
        set change $candidate
        set chosen_fine $fine
      }
    }
  }
  set fine $chosen_fine
  set added [expr {$change + $fine * $fine_step}]
  puts [format "forward: %-14s hold %6.3f setup %6.3f after routing, %+d and %d fine cells, then %6.3f and %6.3f ns" \
    $port $hold $setup $change $fine [expr {$hold + $added * $fast_step}] [expr {$setup - $added * $slow_step}]]

  # The chain's last cell drives the pad driver or the scan-out mux
  set chain [string map {[ _ ] {}} $port]_delay
  set tail [$block findInst ${chain}_[expr {$cells - 1}]]
  set location [$tail getLocation]
  set tail_net [[$tail findITerm X] getNet]
  foreach iterm [$tail_net getITerms] {
    if {![$iterm isOutputSignal]} { set load $iterm }
  }
  for {set index [expr {$cells - 1}]} {$index >= $cells + $change} {incr index -1} {
    set inst [$block findInst ${chain}_$index]
    set tail_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    $load connect $tail_net
  }
  set index $cells
  foreach master [concat [lrepeat [expr {max($change, 0)}] $delay_master] [lrepeat $fine $fine_master]] {
    set inst [odb::dbInst_create $block $master ${chain}_$index]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${chain}_${index}_net]
    $load disconnect
    [$inst findITerm A] connect $tail_net
    [$inst findITerm X] connect $net
    $load connect $net
    set tail_net $net
    incr index
  }
}

detailed_placement
check_placement -verbose
write_db build/drb_chip/5_2_cts_trim.odb
