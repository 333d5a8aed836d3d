# Hold in shift mode
# In shift every domain runs on clk_core, but through its own tree behind its own mux, and
# the kit's scan flops keep their data-pin checks with the scan enable high. So the paths
# into synchronizers and FIFO pointers from other domains, which are asynchronous in the
# functional modes, have hold to meet in shift. The flow's own mode keeps the muxes on
# their functional clocks, so these paths are repaired here with the shift constraints.

source flow/settings.tcl

read_db build/drb_chip/5_2_cts_trim.odb
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
source flow/setup.tcl

set drb_mode shift
set ::clock_tree_built 1
read_sdc constraints/drb_chip.sdc

# Functional bounds on the crossings
# Seen from shift, a crossing is a clk_core path with 40 ns of setup room, and the repair
# puts its delay cells where the most endpoints share them. On the transmit FIFO's read
# data that was the mux tree ahead of the CRC, which the functional modes bound at one
# core period: run 29 left the east CRC 4.6 ns over that bound. So the registers of each
# domain are found by following its tree from its test mux (clk_core's from its pad), and
# the crossings between them keep their functional max_delay bounds in this session, which
# the repair then leaves room for. Clocks of their own on the mux outputs would be simpler,
# but with both corners loaded a generated clock's latency mixes them.
proc domain_registers {root_pin} {
  set registers {}
  set nets [get_nets -of_objects $root_pin]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      # A clock mux's A1 input is clk_core, which it passes only in a test mode: the test
      # muxes in shift, the host queues' port-A muxes in MBIST.
      if {[string match sg13g2_mux2* $master] && [get_property $pin lib_pin_name] eq "A1"} {
        continue
      }
      if {[dict exists $seen $name]} { continue }
      dict set seen $name 1
      if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        lappend registers $cell
      } elseif {[regexp {^(sg13g2_IOPad|RM_IHPSG13)} $master]} {
        continue
      } else {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne {}} { lappend nets $output_net }
        }
      }
    }
  }
  return $registers
}

set domain(clk_core) [domain_registers [get_pins u_pad_clk_core/p2c]]
foreach {mux functional} {u_mux_rxa rxa_clk u_mux_rxb rxb_clk u_mux_tx clk_tx_ref \
    u_mux_hin hin_clk u_mux_spi spi_sck} {
  set domain($functional) [domain_registers [get_pins u_core/u_clocks/$mux/u_cell/X]]
}
foreach name [lsort [array names domain]] {
  puts "shift hold: $name tree, [llength $domain($name)] registers"
}

foreach {from to bound} {
  clk_core   rxa_clk    7.407
  rxa_clk    clk_core   7.407
  clk_core   rxb_clk    7.407
  rxb_clk    clk_core   7.407
  clk_core   clk_tx_ref 7.407
  clk_tx_ref clk_core   7.407
  clk_core   hin_clk    7.407
  hin_clk    clk_core   7.407
  clk_core   spi_sck    7.407
  spi_sck    clk_core   7.407
  hin_clk    clk_tx_ref 10.0
} {
  set_max_delay $bound -ignore_clock_latency -from $domain($from) -to $domain($to)
}

# Within each domain the tree is the same in both modes, but shift gives the paths 40 ns.
# They keep their functional period here (half the period where both edges are used),
# or the repair puts delay cells where a crossing's endpoints share a path with the
# domain's own registers, such as the transmit FIFO's read pointer into the CRC.
foreach {name period} {clk_core 7.407 rxa_clk 10.0 rxb_clk 10.0 clk_tx_ref 10.0 \
    hin_clk 10.0 spi_sck 50.0} {
  set_max_delay $period -from $domain($name) -to $domain($name)
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

write_db build/drb_chip/5_cts.odb
