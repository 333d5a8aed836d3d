# Modes: func, mbist, shift, and flow for the implementation flow, with the test pins live

if {![info exists drb_mode] || $drb_mode ni {func mbist shift flow}} {
  error "constraints: set drb_mode to func, mbist, shift or flow"
}
set test_clocks [expr {$drb_mode eq "shift"}]

# Every query below must find something, or the netlist has changed under the constraints
proc must_find {objects what} {
  if {[llength $objects] == 0} {
    error "constraints: no $what found"
  }
  return $objects
}

# Core clock
if {$test_clocks} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 7.407 [get_ports clk_core]
}

# Link and host clocks, all asynchronous to the core and to each other
if {!$test_clocks} {
  create_clock -name clk_tx_ref -period 10.0 [get_ports clk_tx_ref]
  create_clock -name rxa_clk -period 10.0 [get_ports rxa_clk]
  create_clock -name rxb_clk -period 10.0 [get_ports rxb_clk]
  create_clock -name hin_clk -period 20.0 [get_ports hin_clk]
  create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
}

# Forwarded clocks, generated on their output ports
if {!$test_clocks} {
  create_generated_clock -name txa_clk -source [get_ports clk_tx_ref] -master_clock clk_tx_ref \
    -divide_by 1 [get_ports txa_clk]
  create_generated_clock -name txb_clk -source [get_ports clk_tx_ref] -master_clock clk_tx_ref \
    -divide_by 1 [get_ports txb_clk]
  create_generated_clock -name hout_clk -source [get_ports clk_tx_ref] -master_clock clk_tx_ref \
    -divide_by 2 [get_ports hout_clk]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
set test_muxes [must_find [get_cells -filter "ref_name == sg13g2_mux2_2" u_core/u_clocks/*/u_cell] \
  "test clock mux"]
if {$drb_mode eq "flow"} {
  # The flow holds only the test clock muxes on their functional clocks, and leaves the
  # test_mode net live so that repair_design buffers it.
  set_case_analysis 0 [get_pins -of_objects $test_muxes -filter "name == S"]
} else {
  # Scan test is off in every functional mode and on throughout shift.
  set_case_analysis $test_clocks [get_ports test_mode]
}
if {$drb_mode in {func mbist}} {
  # Scan enable is low in both functional modes.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$drb_mode eq "shift"} {
  # Scan enable is high throughout shift.
  set_case_analysis 1 [get_ports scan_en]
}

# MBIST moves port A of both host queues onto clk_core and switches every macro to its
# BIST port. The queue port-A clock muxes are the drb_clock_mux cells of the host port.
set queue_muxes [must_find [get_cells -filter "ref_name == sg13g2_mux2_2" \
  {u_core/u_host/*hin*/u_cell u_core/u_host/*hout*/u_cell}] "queue port-A clock mux"]
if {[llength $queue_muxes] != 2} {
  error "constraints: [llength $queue_muxes] queue port-A clock muxes, expected 2"
}
set bist_enables [must_find [get_pins -of_objects \
  [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_BIST_EN"] "macro BIST enable"]
if {$drb_mode eq "mbist"} {
  # Queue port A runs on clk_core while MBIST runs.
  set_case_analysis 1 [get_pins -of_objects $queue_muxes -filter "name == S"]
  # Every macro takes its BIST port while MBIST runs.
  set_case_analysis 1 $bist_enables
} elseif {!$test_clocks} {
  # Queue port A runs on its host clock outside MBIST.
  set_case_analysis 0 [get_pins -of_objects $queue_muxes -filter "name == S"]
}

# Board drivers and loads. The hand-off timing models are written without them
# (drb_board 0), so that their tables start at the pins.
if {![info exists drb_board] || $drb_board} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 10.0 [all_outputs]
}

if {!$test_clocks} {

  # Ring A receive, west, and ring B receive, east
  # A Roseroot neighbor sends its data 1.0 to 5.5 ns after its forwarded clock, as our own
  # transmit ports below do. We allow 0.5 ns of board skew between a link's clock and data
  # either way, so the data arrive 0.5 to 6.0 ns after the receive clock at our pins.
  set rxa_inputs [get_ports {rxa_ctl rxa_data[*]}]
  set_input_delay -clock rxa_clk -max 6.0 $rxa_inputs
  set_input_delay -clock rxa_clk -min 0.5 $rxa_inputs
  set rxb_inputs [get_ports {rxb_ctl rxb_data[*]}]
  set_input_delay -clock rxb_clk -max 6.0 $rxb_inputs
  set_input_delay -clock rxb_clk -min 0.5 $rxb_inputs

  # Ring transmit: 4.5 ns setup and 1.0 ns hold at the neighbor, against the forwarded clock
  set txa_outputs [get_ports {txa_ctl txa_data[*]}]
  set_output_delay -clock txa_clk -max 4.5 $txa_outputs
  set_output_delay -clock txa_clk -min -1.0 $txa_outputs
  set txb_outputs [get_ports {txb_ctl txb_data[*]}]
  set_output_delay -clock txb_clk -max 4.5 $txb_outputs
  set_output_delay -clock txb_clk -min -1.0 $txb_outputs

  # Host in: both edges of hin_clk
  set hin_inputs [get_ports {hin_valid hin_data[*]}]
  set_input_delay -clock hin_clk -max 4.0 $hin_inputs
  set_input_delay -clock hin_clk -min 1.0 $hin_inputs
  set_input_delay -clock hin_clk -clock_fall -add_delay -max 4.0 $hin_inputs
  set_input_delay -clock hin_clk -clock_fall -add_delay -min 1.0 $hin_inputs

  # Host out: both edges of the forwarded hout_clk
  set hout_outputs [get_ports {hout_valid hout_data[*]}]
  set_output_delay -clock hout_clk -max 4.5 $hout_outputs
  set_output_delay -clock hout_clk -min -1.0 $hout_outputs
  set_output_delay -clock hout_clk -clock_fall -add_delay -max 4.5 $hout_outputs
  set_output_delay -clock hout_clk -clock_fall -add_delay -min -1.0 $hout_outputs

  # SPI, mode 0, system-synchronous to spi_sck
  # The master changes spi_mosi and spi_cs_n on the falling edge of its clock and we sample
  # on the rising edge, so both inputs count from the falling edge of spi_sck, and 40 ns
  # leaves 10 ns before the sampling edge. spi_sck idles low, so for spi_cs_n that falling
  # edge is the master's own, half a period before the first rising edge of a transfer.
  set spi_inputs [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sck -clock_fall -max 40.0 $spi_inputs
  set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
  set_output_delay -clock spi_sck -max 40.0 [get_ports spi_miso]
  set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

  # Status outputs
  # fault_irq, wrap_west and wrap_east are levels that the board reads without a clock.
  # We bound them at one core period and drop their hold check.
  set status_outputs [get_ports {fault_irq wrap_west wrap_east}]
  set_max_delay 7.407 -ignore_clock_latency -to $status_outputs
  set_false_path -hold -to $status_outputs

  # Chip reset
  # rst_n is asynchronous and reaches each domain only through that domain's reset
  # synchronizer, which retimes its release. We bound it at one core period and drop removal.
  set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # Clock-domain crossings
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
    # Every crossing is a Gray-pointer FIFO, a two-flop synchronizer or a handshake. Only
    # the delay between the domains is bounded, to the faster clock's period.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Hold does not apply between asynchronous clocks.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

if {$test_clocks} {

  # Scan in and scan out, as the tester drives and strobes them against clk_core at its
  # pin in the 40 ns shift cycle: scan inputs change 8 to 14 ns after the rising edge, and
  # scan outputs are strobed at 35 ns, valid 1 ns before and held 1 ns after the strobe.
  # The tree is propagated, so both setup and hold are checked.
  set scan_inputs [get_ports {hin_data[*]}]
  set_input_delay -clock clk_core -max 14.0 $scan_inputs
  set_input_delay -clock clk_core -min 8.0 $scan_inputs
  set scan_outputs [get_ports {hout_data[*]}]
  set_output_delay -clock clk_core -max 6.0 $scan_outputs
  set_output_delay -clock clk_core -min 4.0 $scan_outputs

  # The other pins carry no chain data that the tester uses: it holds the inputs at fixed
  # levels and masks the outputs. They are only bounded, at a quarter of the shift period,
  # and have no hold check.
  set shift_inputs [get_ports {rxa_ctl rxa_data[*] rxb_ctl rxb_data[*] hin_valid \
    spi_cs_n spi_mosi rst_n}]
  set_max_delay 10.0 -ignore_clock_latency -from $shift_inputs
  set_false_path -hold -from $shift_inputs
  set shift_outputs [get_ports {txa_ctl txa_data[*] txb_ctl txb_data[*] hout_valid hout_clk \
    spi_miso fault_irq wrap_west wrap_east}]
  set_max_delay 10.0 -ignore_clock_latency -to $shift_outputs
  set_false_path -hold -to $shift_outputs
  # In shift the forwarded clock pins carry clk_core's own edge through the test clock
  # muxes and the transmit tree, and no chain data. The tester does not strobe them, so
  # they are only bounded, at half the shift period, so that the edge leaves within the
  # first half of its cycle. The balanced tree reaches those pads about 10.4 ns after the
  # clk_core pin (run 14).
  set_max_delay 20.0 -ignore_clock_latency -to [get_ports {txa_clk txb_clk}]
}

if {$drb_mode eq "flow"} {
  # The flow leaves scan_en and test_mode free, so that shift paths get hold repair and
  # both nets get buffered. They are static while any clock runs, so they are only bounded.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # Hold does not apply to a static pin.
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  # With test_mode live, the scan-out muxes join clk_core registers to hout_data. That
  # path only exists in shift, which bounds it at 10 ns.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hout_clk]
  # Shift mode has no hold check on the scan pins either.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hout_clk]
}
