# Forwarded-port slack on a routed stage in one corner, for the trim in the first ECO round:
# setup at the slow corner, hold at the fast one. Called with DRB_STAGE and DRB_CORNER.
# Writes a line a port: its name and slack, then the last cell of its delay chain, a smaller
# cell for it and the slack with that cell, then the same for the cell before with both
# swapped. The last line is the mean delay of a fine cell.

source flow/settings.tcl

set stage $::env(DRB_STAGE)
set corner $::env(DRB_CORNER)
read_db build/drb_chip/$stage.odb
foreach lib [set ${corner}_libs] { read_liberty $lib }
source flow/setup.tcl

set drb_mode func
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
read_spef build/drb_chip/${stage}_$corner.spef

set block [ord::get_db_block]
set fine_master sg13g2_dlygate4sd1_1
set smaller [dict create sg13g2_dlygate4sd3_1 $fine_master $fine_master sg13g2_buf_1]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set ports [get_ports $forwarded_ports]

proc port_slack {port check} {
  set path [find_timing_paths -to $port -path_delay $check -group_path_count 1]
  return [get_property $path slack]
}

# Fine cell delay, from every fine cell on the ports' paths
set fine_delays {}
foreach path [find_timing_paths -to $ports -path_delay $check -group_path_count 100 -endpoint_path_count 1] {
  set input_arrival {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} { continue }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {[get_property $cell ref_name] eq $fine_master && $input_arrival ne {}} {
      lappend fine_delays [expr {[get_property $point arrival] - $input_arrival}]
    }
  }
}
if {[llength $fine_delays] == 0} { error "forward: no fine delay cell on any forwarded path" }

# Each port as it stands, with the chain's last cell one size smaller, and with its last two
set file [open build/drb_chip/${stage}_forward_$corner.txt w]
foreach port $ports {
  set name [get_full_name $port]
  set chain [string map {[ _ ] {}} $name]_delay
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${chain}_(\\d+)\$" [$inst getName] -> number]} { lappend numbers $number }
  }
  if {[llength $numbers] < 2} { error "forward: no delay chain for $name" }
  set line [list $name [format %.4f [port_slack $port $check]]]
  set swapped {}
  foreach number [lrange [lsort -integer -decreasing $numbers] 0 1] {
    set cell [get_cells ${chain}_$number]
    set master [get_property $cell ref_name]
    set swap [dict get $smaller $master]
    replace_cell $cell $swap
    lappend swapped $cell $master
    lappend line ${chain}_$number $swap [format %.4f [port_slack $port $check]]
  }
  foreach {cell master} $swapped { replace_cell $cell $master }
  puts $file $line
}
puts $file [format "fine %.4f" [expr {[tcl::mathop::+ {*}$fine_delays] / [llength $fine_delays]}]]
close $file
