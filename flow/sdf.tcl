# Flop and latch delays of the final layout at the slow corner, for the Icarus runs of its netlist.
# Called with DRB_SDF, the file to write.

source flow/settings.tcl

read_db build/drb_chip/final.odb
foreach lib $slow_libs { read_liberty $lib }
source flow/setup.tcl
read_spef build/drb_chip/final_slow.spef

# Propagated clocks, so that each register sees its own clock slew
set drb_mode func
read_sdc constraints/drb_chip.sdc
set_propagated_clock [all_clocks]

# The netlist is flat, with the hierarchy in escaped names, so the divider is a dot
set sdf_file $::env(DRB_SDF)
write_sdf -divider . -no_timestamp $sdf_file.full

# Flops and latches only
# Icarus finds each SDF instance by a search of the whole flat netlist, so the full file would
# take hours to annotate. We keep the clock-to-output delays of the flops and latches and leave
# clock trees and logic at zero delay, which is enough to put every launch after every capture
# of the same edge. The SRAMs keep their models' own 1 ns read delay, because Icarus matches no
# SDF arc on a macro whose functional and BIST clock pins share a net.
set source [open $sdf_file.full]
set target [open $sdf_file.new w]
set state header
while {[gets $source line] >= 0} {
  if {$line eq " (CELL"} {
    set state pending
  } elseif {$state eq "pending"} {
    if {[regexp {^  \(CELLTYPE "sg13g2_(sdfrbpq|dllrq)_} $line]} {
      puts $target " (CELL"
      puts $target $line
      set state kept
    } else {
      set state dropped
    }
  } elseif {$state eq "dropped"} {
    if {$line eq " )"} { set state header }
  } elseif {$state eq "check"} {
    if {$line eq "  )"} { set state kept }
  } elseif {$state eq "kept" && $line eq "  (TIMINGCHECK"} {
    set state check
  } else {
    puts $target $line
    if {$line eq " )"} { set state header }
  }
}
close $source
close $target
file delete $sdf_file.full
file rename -force $sdf_file.new $sdf_file
