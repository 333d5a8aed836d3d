# Post-route repair in one mode. Called with DRB_MODE, DRB_FROM and DRB_TO (stage names),
# and DRB_ROUTE, 1 to route the changed nets in detail or 0 to leave them to the next round.
# Mode flow repairs slew, capacitance, fanout, setup and hold against the flow's own
# constraints, mode mbist repairs setup in MBIST by sizing, and mode shift repairs hold
# against the shift constraints, as shift_hold.tcl does at the tree stage. flow.mk runs
# them in that order and ends with a second MBIST round. Nets that stay keep the
# parasitics that extract.tcl wrote for DRB_FROM, and nets that change are estimated from
# their placement.

source flow/settings.tcl

set mode $::env(DRB_MODE)
set source_stage $::env(DRB_FROM)
set target_stage $::env(DRB_TO)
set route $::env(DRB_ROUTE)
read_db build/drb_chip/$source_stage.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

set drb_mode $mode
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner build/drb_chip/${source_stage}_$corner.spef }

# Registers that launch forwarded ports
# Their clock pins keep the edge that forward_ports.tcl measured the ports' window with on
# DRB_FROM, so neither the slow-edge step nor useful skew touches them. In run 43 the
# slow-edge step gave hout_data_func[2] and [3] a clock buffer after that measurement, and
# hout_data[3] went from +0.148 ns of setup at the routed stage to -0.010 ns by sign-off.
# Paths from clk_core are left out: they are the scan-out paths, live here because the flow
# leaves test_mode free.
set forward_clock_pins {}
foreach path [find_timing_paths -to [get_ports $forwarded_ports] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 8 -unique_paths_to_endpoint] {
  set clock [get_property $path startpoint_clock]
  if {$clock in {{} NULL} || [get_full_name $clock] eq "clk_core"} { continue }
  set register [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $register] != 1 || [get_pins -quiet [get_full_name $register]/CLK] eq {}} { continue }
  set name [get_full_name $register]/CLK
  if {[lsearch -exact $forward_clock_pins $name] < 0} { lappend forward_clock_pins $name }
}
if {$mode eq "flow" && [llength $forward_clock_pins] == 0} {
  error "eco: no register launches a forwarded port"
}

# The forwarded ports are left to their trimmed delay chains, because with two corners
# loaded their generated clocks' latency mixes the corners.
if {$mode ne "shift"} {
  set_false_path -to [get_ports $forwarded_ports]
}

proc report_slack {step} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
      $::target_stage $step $corner \
      [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene max])}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene min])}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

report_slack extracted
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > build/drb_chip/${target_stage}_extracted_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > build/drb_chip/${target_stage}_extracted_hold.rpt

# Cells and nets as routed
set block [ord::get_db_block]
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

array set routed_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set routed_pins([$net getName]) [net_pins $net]
}

# Rebuffer chains go before a setup round starts, so that the round repairs the path again.
# The shift round repairs no setup and keeps them.
source flow/rebuffer_chains.tcl
if {$mode ne "shift"} {
  remove_rebuffer_chains $target_stage
}

# Parasitics of changed nets
# estimate_parasitics would replace the extracted parasitics of every net. Setting only the
# source keeps them, and the resizer estimates each net it changes from its placement. On
# the routed database the global routes of some nets no longer reach all their pins, and
# estimating from them stops the resizer (RSZ-0074).
global_route -start_incremental
est::set_parasitics_src placement

# Setup slack at the register inputs, by database names, which the rounds pass on
proc register_pin_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return [get_full_name $pin] }
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

array set setup_slack {}
if {[file exists build/drb_chip/${source_stage}_setup_slack.txt]} {
  set file [open build/drb_chip/${source_stage}_setup_slack.txt]
  while {[gets $file line] >= 0} {
    lassign [split $line] name slack
    set setup_slack($name) $slack
  }
  close $file
}

# insert_buffer legalizes each new cell on the placer's grid, which only a placement
# command builds; without it the tool stops on a floating-point exception.
check_placement

# Weak drivers on long wires
# The resizer judges nets that it doesn't change by their placement, where a routed detour
# looks short, so it passes over the slew and capacitance misses and the slow stages that
# extraction shows. Their drivers are sized up here, or get a buffer beside them where the
# library has no larger cell or the load is over 100 fF, while the extracted parasitics are
# still annotated.
# The first MBIST round routes nothing and leaves its changed nets to their placement
# estimate until the next extraction. In run 23 that round's two buffers on the fan-out of
# u_core/mbist_active took the worst setup from -0.028 to -0.201 ns once extracted, and a
# repeat of its last two rounds without them ended at -0.005 ns. So that round and the
# shift round add a buffer only for a slew or capacitance miss whose driver has no larger
# cell (run 37: an o21ai_1 on 154 fF at 2.61 ns, over the limit only after the flow round),
# and every later round sizes a driver of more than 100 fF up to drive 8, because the
# diodes of the flow round's routing can load a net that its repair had just buffered
# (run 36: a buf_1 from repair_design on 8 clock-gate enables and 23 diodes, 2.78 ns
# against 2.51 ns). The last MBIST round routes its own
# changes and buffers weak drivers other than buffers, since sizing alone cannot help a
# flip-flop (run 39: in_retire_count[0] of the west retransmit engine, an sdfrbpq_2 on 158 fF,
# started the one path that sign-off read 0.002 ns short). A buffer behind a buffer only
# adds its delay (run 40: two behind buf_8 drivers took the east reorder engine's
# header_slot from -0.13 to -0.25 ns by the flow's timing).
proc pin_driver {pin} {
  if {[get_property $pin direction] eq "output"} { return $pin }
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc clock_net {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return 0
}

set weak_drivers {}
set electrical_drivers {}
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators -scenes slow }
foreach line [split $electrical \n] {
  if {![string match *VIOLATED* $line]} { continue }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq {}} { continue }
  foreach driver [pin_driver $pin] {
    lappend weak_drivers $driver
    lappend electrical_drivers [get_full_name $driver]
  }
}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 500 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {} || $net eq "NULL"} { continue }
    set load [$net capacitance [sta::find_scene slow] max]
    if {$load > 60e-15} { lappend weak_drivers $pin }
  }
}

# Useful skew
# A register that misses setup behind deep logic can take its clock a little later when the
# paths it launches have room and its own input has hold to spare at the fast corner. In
# run 42 the west reorder engine's pick_slot and header_slot ended 0.22 ns short by sign-off,
# 45 gates behind slot_state, while the paths they launch had 0.98 ns or more and their
# inputs 0.30 ns of hold or more. The flow round gives each such register a delay cell of its
# own on its clock pin, ahead of its repairs, which then see the new clock. The registers are
# chosen here, before any cell changes, because a path found after a change can point at
# timing arcs that the change removed.
# A cell adds about 0.19 ns at the slow corner and 0.09 ns of hold at the fast one. One cell
# was not enough where the routed stage read 0.4 ns short or worse: in run 44, pick_slot[3]
# (-0.476 ns there) still missed by 0.003 ns at sign-off, and header_slot[0] to [3] and
# pick_slot[0] (-0.43 to -0.55 ns) were within 0.075 ns. Those take a second cell where the
# paths they launch and their hold have room for it too.
set skew_cell sg13g2_dlygate4sd1_1
set skew_output_room 0.6
set skew_hold_room 0.25
set skew_second_short -0.4
set skew_second_output_room 0.8
set skew_second_hold_room 0.3
set skew_pins {}
if {$mode eq "flow"} {
  # A slack query searches again and frees the paths found, so their endpoints are named first.
  set short_endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 200 \
      -endpoint_path_count 1] {
    lappend short_endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint_name $short_endpoints {
    set endpoint [get_pins $endpoint_name]
    set register [get_cells -quiet -of_objects $endpoint]
    if {[llength $register] != 1 || [get_property $endpoint direction] ne "input"} { continue }
    set name [get_full_name $register]
    set output [get_pins -quiet $name/Q]
    set clock [get_pins -quiet $name/CLK]
    if {$output eq {} || $clock eq {}} { continue }
    if {[lsearch -exact $forward_clock_pins [get_full_name $clock]] >= 0} { continue }
    set output_room [get_property $output slack_max]
    set hold_room [get_property $endpoint slack_min]
    if {$output_room < $skew_output_room || $hold_room < $skew_hold_room} { continue }
    lappend skew_pins [get_full_name $clock]
    if {[get_property $endpoint slack_max] < $skew_second_short && $output_room >= $skew_second_output_room && \
        $hold_room >= $skew_second_hold_room} {
      lappend skew_pins [get_full_name $clock]
    }
  }
}

set sized 0
set buffered 0
set seen {}
foreach pin $weak_drivers {
  set name [get_full_name $pin]
  if {[lsearch -exact $seen $name] >= 0} { continue }
  lappend seen $name
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} { continue }
  set master [get_property $cell ref_name]
  set net [get_nets -of_objects $pin]
  if {[string match sg13g2_IOPad* $master] || [clock_net $net]} { continue }
  set load [$net capacitance [sta::find_scene slow] max]
  set larger {}
  if {[regexp {^(sg13g2_\w+)_([124])$} $master -> base drive]} {
    if {$load <= 100e-15} {
      set sizes {2 4}
    } elseif {$mode ne "flow"} {
      set sizes {8 4 2}
    } else {
      set sizes {}
    }
    foreach size $sizes {
      if {$size > $drive && [get_lib_cells -quiet */${base}_$size] ne {}} {
        set larger ${base}_$size
        break
      }
    }
  }
  if {$larger ne {}} {
    replace_cell $cell $larger
    incr sized
  } elseif {$mode eq "flow" || ($mode eq "mbist" && $route && ![string match sg13g2_buf_* $master]) || \
      [lsearch -exact $electrical_drivers $name] >= 0} {
    # New cells and nets get names of their own: insert_buffer numbers both from one counter,
    # and a Verilog module can't give a wire and an instance the same name.
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive -net_name eco_drive_net
    incr buffered
  }
}
puts "$target_stage: [llength $seen] weak drivers, $sized sized up, $buffered buffered"

if {$mode eq "flow"} {

  # Slow clock edges
  # Some registers hang on long branch nets of the tree, where extraction gives an edge
  # slower than the tree stage's estimate saw. Each gets a buffer of its own beside it, as
  # at the tree stage. Such an edge is mostly its wire's RC, which changes little between
  # corners (run 7's worst pin: 0.30 ns at the slow corner, 0.248 ns at sign-off's typical
  # one against 150 ps), so the limit here is 0.15 ns at the slow corner.
  # The pins are listed before any buffer goes in, because a net that insert_buffer changes
  # loses its extracted parasitics and its other pins then read a fast edge (run 9 left 6
  # pins at 288 ps so, behind the one pin of their net that got a buffer).
  set routed_clock_slew_limit 0.15
  set slow_clock_pins {}
  set kept_clock_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $routed_clock_slew_limit} { continue }
    if {[lsearch -exact $forward_clock_pins [get_full_name $pin]] >= 0} {
      incr kept_clock_pins
      continue
    }
    lappend slow_clock_pins $pin
  }
  foreach pin $slow_clock_pins {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -buffer_name eco_clock \
      -net_name eco_clock_net
  }
  set clock_buffers [llength $slow_clock_pins]
  puts "$target_stage: $clock_buffers clock pins with slow edges get a buffer of their own,\
    $kept_clock_pins launching forwarded ports keep theirs"

  # Useful skew, on the registers chosen before the changes
  foreach name $skew_pins {
    insert_buffer -buffer_cell $skew_cell -load_pins [list [get_pins $name]] -buffer_name eco_skew \
      -net_name eco_skew_net
  }
  puts "$target_stage: [llength [lsort -unique $skew_pins]] registers short of setup take their clock through\
    [llength $skew_pins] $skew_cell cells"


  # Forwarded ports
  # Each delay chain moves towards the middle of the window that forward_ports.tcl measured
  # on the routed stage, one corner a session: its last one or two cells one size smaller,
  # fine cells added at its end, or both.
  foreach corner {slow fast} {
    set file [open build/drb_chip/${source_stage}_forward_$corner.txt]
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] eq "fine"} {
        set fine_delay($corner) [lindex $line 1]
      } else {
        set forward($corner,[lindex $line 0]) [lrange $line 1 end]
      }
    }
    close $file
  }
  set trimmed 0
  foreach name [lsort [array names forward slow,*]] {
    set port [string range $name 5 end]
    lassign $forward(slow,$port) setup last last_swap last_setup before before_swap before_setup
    lassign $forward(fast,$port) hold - - last_hold - - before_hold
    set best [expr {min($hold, $setup)}]
    set choice {0 0}
    foreach {swapped base_hold base_setup} [list 0 $hold $setup 1 $last_hold $last_setup 2 $before_hold $before_setup] {
      for {set cells 0} {$cells <= 2} {incr cells} {
        set margin [expr {min($base_hold + $cells * $fine_delay(fast), $base_setup - $cells * $fine_delay(slow))}]
        if {$margin > $best + 0.01} {
          set best $margin
          set choice [list $swapped $cells]
        }
      }
    }
    lassign $choice swapped cells
    if {$swapped == 0 && $cells == 0} { continue }
    puts [format "%s: %-14s hold %6.3f setup %6.3f ns, %d cells one size smaller, %d fine cells added, then %6.3f ns" \
      $target_stage $port $hold $setup $swapped $cells $best]
    incr trimmed

    if {$swapped >= 1} { replace_cell [get_cells $last] $last_swap }
    if {$swapped == 2} { replace_cell [get_cells $before] $before_swap }
    set tail_cell [get_cells $last]
    for {set added 0} {$added < $cells} {incr added} {
      set output [get_nets -of_objects [get_pins -of_objects $tail_cell -filter "direction == output"]]
      set load [get_pins -of_objects $output -filter "direction == input"]
      set tail_cell [get_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $load \
        -buffer_name ${last}_fine -net_name ${last}_fine_net]]
    }
  }
  puts "$target_stage: $trimmed forwarded ports trimmed"

  # Electrical, setup and hold
  # On extracted parasitics the limits hold as they stand, without the margins that the
  # global-route stage keeps for its estimates.
  # No buffer comes out here either: in run 31 the 14th removal stopped the incremental
  # router (GRT-0703), as in run 11's MBIST round.
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

} elseif {$mode eq "mbist"} {

  # Setup in MBIST
  # The flow's own mode keeps the host queues' port A on the host clocks and the macros on
  # their functional ports, so it times some MBIST paths only as crossings. In MBIST they
  # are clk_core paths with the tree's skew.
  # Buffer removal inside repair stops the incremental router on a routed stage (GRT-0703 in
  # run 11), and the buffers that this round added in run 11 formed a chain of 18 rebuffer
  # cells, which extraction then read at -0.82 ns. This round therefore only sizes cells and
  # swaps pins.
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose

} else {

  # Shift-mode hold at the endpoints
  # The shift paths that miss hold are crossings between trees, which the functional modes
  # bound by a max_delay, and repair_timing delays the part of a path that other endpoints
  # share, where the functional bound then fails. So each endpoint gets delay cells on its
  # own pin instead, up to eight, and only as far as its setup slack from the rounds before
  # allows. Where a delay cell would overrun that slack, the steps go on with the smaller
  # buf_1, because a few of these registers have a quarter to half a nanosecond of room and
  # one delay cell takes about 0.25 ns of it at the slow corner.
  # The endpoints are taken at both corners. The capture tree's extra latency in shift
  # grows with the corner's delays, so the slow corner is short where the fast one is met.

  proc worst_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }

  # Delay cells on one load pin while its hold slack is short, kept within its setup room
  proc delay_pin {pin room} {
    set start [worst_arrival $pin]
    set cell sg13g2_dlygate4sd1_1
    for {set cells 0} {$cells < 8 && [get_property $pin slack_min] < $::hold_margin} {incr cells} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold \
        -net_name eco_hold_net]
      if {[worst_arrival $pin] - $start > $room} {
        remove_buffers $buffer
        if {$cell eq "sg13g2_buf_1"} { break }
        set cell sg13g2_buf_1
      }
    }
  }

  proc setup_room {name} {
    if {![info exists ::setup_slack($name)]} { return 0.0 }
    return [expr {$::setup_slack($name) - $::setup_margin}]
  }

  # Path ends don't outlive an edit of the netlist, so the endpoints are taken first.
  set hold_pins {}
  foreach path [find_timing_paths -path_delay min -scenes {slow fast} -slack_max $hold_margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend hold_pins [get_property $path endpoint]
  }
  foreach pin $hold_pins {
    delay_pin $pin [setup_room [register_pin_name $pin]]
  }

  # Where the endpoint's own setup room runs out, each short path gets its delay on its
  # first gate after the launching register instead, which only that register's paths pass
  # and where the setup rounds recorded their slack. In run 36 the west transmit port's
  # hb_base[2] had 0.065 ns of setup left and missed shift hold by 0.104 ns at the slow
  # corner, while the first gates behind its FIFO storage had 1.4 to 3.2 ns.
  set missed {}
  foreach pin $hold_pins {
    if {[get_property $pin slack_min] >= $hold_margin} { continue }
    array unset branch_pins
    foreach path [find_timing_paths -path_delay min -scenes {slow fast} -to $pin -slack_max $hold_margin \
        -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      if {[catch {get_full_name [get_cells -of_objects [get_property $path startpoint]]} launch]} {
        set launch {}
      }
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "input"} { continue }
        if {[catch {get_full_name [get_cells -of_objects $point_pin]} cell] || $cell eq $launch} {
          continue
        }
        if {[get_full_name $point_pin] ne [get_full_name $pin]} {
          set branch_pins([get_full_name $point_pin]) $point_pin
        }
        break
      }
    }
    foreach name [lsort [array names branch_pins]] {
      delay_pin $branch_pins($name) [setup_room [register_pin_name $branch_pins($name)]]
    }
    if {[get_property $pin slack_min] < $hold_margin} {
      lappend missed [format "%s %.3f" [register_pin_name $pin] [get_property $pin slack_min]]
    }
  }
  puts "$target_stage: [llength $missed] shift-mode hold endpoints left short"
  foreach line $missed { puts "  $line" }
}

# The least setup slack of each register input and of each gate input behind a register
# output over the setup rounds, for the shift round
if {$mode ne "shift"} {
  set register_loads [get_pins -of_objects [get_nets -of_objects [all_registers -output_pins]] \
    -filter "direction == input"]
  foreach pin [concat [all_registers -data_pins] $register_loads] {
    set name [register_pin_name $pin]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && \
        (![info exists setup_slack($name)] || $slack < $setup_slack($name))} {
      set setup_slack($name) $slack
    }
  }
  set file [open build/drb_chip/${target_stage}_setup_slack.txt w]
  foreach {name slack} [array get setup_slack] { puts $file "$name $slack" }
  close $file
}
report_slack repaired

# Changed cells
set added 0
set resized 0
set changed_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed_master($name)]} {
    incr added
    lappend changed_cells $inst
  } elseif {$routed_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept_cells $inst
  }
}
set removed [expr {[array size routed_master] + $added - [llength [$block getInsts]]}]
puts "$target_stage: $added cells added, $resized resized, $removed removed"

# Legalization
# Only new and resized cells may move, so the cells around them are locked for the placer.
foreach inst $kept_cells { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept_cells { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of changed nets
# A net loses its wires where a cell on it is new, resized or moved, or where its pins
# changed, so that the detailed router routes it afresh along its new guides.
set changed_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend changed_nets $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$target_stage: [llength $changed_nets] nets to route again"

global_route -end_incremental -congestion_report_file build/drb_chip/${target_stage}_congestion.rpt
global_connect

# Detailed routing
# Each detailed_route takes about half an hour with four threads however small the change,
# a quarter of an hour of it in pin access, so a round may leave its changed nets to the
# next one. Their wires are gone, and the next round's extraction leaves them without
# parasitics.
if {!$route} {
  check_placement -verbose
  write_db build/drb_chip/$target_stage.odb
  exit
}

detailed_route -output_drc build/drb_chip/${target_stage}_drc.rpt -verbose 1

# Antennas that detailed routing left
# Each round of diodes reruns the router's first passes, so we stop after three.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc build/drb_chip/${target_stage}_drc.rpt -verbose 1
}
check_antennas -report_file build/drb_chip/${target_stage}_antennas.rpt
check_placement -verbose

report_utilization_figures $target_stage
write_db build/drb_chip/$target_stage.odb
