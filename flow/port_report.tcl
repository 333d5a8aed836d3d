# Port timing of one database in one corner, in the functional mode. The forwarded clocks
# are judged with a single corner loaded, because with several a generated clock's latency
# mixes them. Called with DRB_STAGE (the database's stage name) and DRB_CORNER (slow or fast).

source flow/settings.tcl

set stage $::env(DRB_STAGE)
set corner $::env(DRB_CORNER)
if {$stage eq "final"} {
  read_db build/drb_chip/final.odb
} else {
  read_db [glob build/drb_chip/${stage}.odb]
}
foreach lib [set ${corner}_libs] { read_liberty $lib }
source flow/setup.tcl

set drb_mode func
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
if {[file exists build/drb_chip/${stage}_$corner.spef]} {
  read_spef build/drb_chip/${stage}_$corner.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open build/drb_chip/${stage}_ports_${corner}.rpt w]

# Forwarded clocks against their data
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach {clock ports} {
  txa_clk {txa_ctl txa_data[*]}
  txb_clk {txb_ctl txb_data[*]}
  hout_clk {hout_valid hout_data[*]}
} {
  set worst {}
  foreach path [find_timing_paths -to [get_ports $ports] -path_delay $check \
      -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  puts $report [format "%s %s: %s %s slack of the data at the pins %.3f ns" $stage $corner $clock \
    [expr {$check eq "max" ? "setup" : "hold"}] $worst]
}

# Clock arrival at the port registers, against the mean over all registers of their clock.
# Sign-off holds them within 3% of the period or 0.5 ns of that mean, with macros present.
foreach {clock inputs outputs} {
  clk_core {rst_n} {fault_irq wrap_west wrap_east}
  rxa_clk {rxa_ctl rxa_data[*]} {}
  rxb_clk {rxb_ctl rxb_data[*]} {}
  clk_tx_ref {} {txa_ctl txa_data[*] txb_ctl txb_data[*] hout_valid hout_data[*]}
  hin_clk {hin_valid hin_data[*]} {}
  spi_sck {spi_mosi spi_cs_n} {spi_miso}
} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  array unset latency
  foreach {edge pins} [list 0.0 [all_registers -rise_clock $clock -clock_pins] \
      $half [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      if {[get_full_name [get_property $pin clock_domains]] eq $clock} {
        set latency([get_full_name $pin]) [expr {[get_property $pin arrival_max_rise] - $edge}]
      }
    }
  }
  set total 0.0
  foreach {pin value} [array get latency] { set total [expr {$total + $value}] }
  set mean [expr {$total / [array size latency]}]

  set registers {}
  if {$inputs ne {}} {
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  if {$outputs ne {}} {
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  set farthest 0.0
  set farthest_pin {}
  set count 0
  foreach register [lsort -unique $registers] {
    foreach pin [array names latency [string map {[ \\[ ] \\]} $register]/*] {
      incr count
      if {abs($latency($pin) - $mean) > $farthest} {
        set farthest [expr {abs($latency($pin) - $mean)}]
        set farthest_pin $pin
      }
    }
  }
  set bar [expr {max(0.03 * 2.0 * $half, 0.5)}]
  puts $report [format "%s %s: %-10s %5d registers, mean arrival %.3f ns; %3d port registers, farthest %.3f ns from it (bar %.2f) at %s" \
    $stage $corner $clock [array size latency] $mean $count $farthest $bar $farthest_pin]
}
close $report
puts [exec cat build/drb_chip/${stage}_ports_${corner}.rpt]
