# Worst setup and hold margins of each interface at its pins, for the results page. One
# corner and one mode a session, on the final database with the parasitics that sign-off
# extracted. Called with DRB_CORNER (slow, typ or fast), DRB_MODE (func or shift) and
# DRB_SPEF.

source flow/settings.tcl

set corner $::env(DRB_CORNER)
read_db build/drb_chip/final.odb
foreach lib [set ${corner}_libs] { read_liberty $lib }
source flow/setup.tcl

set drb_mode $::env(DRB_MODE)
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]
read_spef $::env(DRB_SPEF)

# Worst slack over the paths from or to some ports
proc worst {direction ports check} {
  set worst {}
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $check \
      -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} { error "port margins: no $check path $direction $ports" }
  return $worst
}

if {$drb_mode eq "func"} {
  set interfaces {
    "ring receive"  from {rxa_ctl rxa_data[*] rxb_ctl rxb_data[*]}
    "ring transmit" to   {txa_ctl txa_data[*] txb_ctl txb_data[*]}
    "host in"       from {hin_valid hin_data[*]}
    "host out"      to   {hout_valid hout_data[*]}
    "SPI in"        from {spi_mosi spi_cs_n}
    "SPI out"       to   {spi_miso}
  }
} else {
  set interfaces {
    "scan in"  from {hin_data[*]}
    "scan out" to   {hout_data[*]}
  }
}

set report [open build/drb_chip/port_margins_${drb_mode}_$corner.txt w]
foreach {name direction ports} $interfaces {
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $drb_mode $corner $name \
    [worst $direction $ports max] [worst $direction $ports min]]
}
close $report
puts [exec cat build/drb_chip/port_margins_${drb_mode}_$corner.txt]
