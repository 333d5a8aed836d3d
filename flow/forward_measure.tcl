# Forwarded-port slack and delay-chain delay in one corner: setup at the slow corner, hold
# at the fast one. Called with DRB_CORNER; reads the clock tree stage's first database.

source flow/settings.tcl

set corner $::env(DRB_CORNER)
read_db build/drb_chip/5_1_cts.odb
foreach lib [set ${corner}_libs] { read_liberty $lib }
source flow/setup.tcl

set drb_mode func
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# One line a port: name, slack, delay of its chain, cells in its chain
set check [expr {$corner eq "slow" ? "max" : "min"}]
set file [open build/drb_chip/5_forward_${corner}.txt w]
foreach path [find_timing_paths -to [get_ports $forwarded_ports] -path_delay $check \
    -group_path_count 100 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path endpoint]]
  set chain [string map {[ _ ] {}} $port]_delay_
  set first {}
  set last {}
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string match ${chain}* [get_full_name $pin]]} {
      if {[get_property $pin direction] eq "input"} {
        if {$first eq {}} { set first [get_property $point arrival] }
        incr cells
      } else {
        set last [get_property $point arrival]
      }
    }
  }
  puts $file [format "%s %.4f %.4f %d" $port [get_property $path slack] [expr {$last - $first}] $cells]
}
close $file
