# Roseroot-DRB chip: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # TopMetal1 and TopMetal2 carry power only

[decks]
density = true                     # the chip is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_tx_ref", "rxa_clk", "rxb_clk", "txa_clk", "txb_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hin_clk", "hout_clk*"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# Ports, against the clock at the pin

[[timing.port]]
name = ["rxa_data", "rxa_ctl", "rxb_data", "rxb_ctl"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["txa_data", "txa_ctl", "txb_data", "txb_ctl"]
modes = ["func", "mbist"]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["hin_data", "hin_valid"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["hout_data", "hout_valid"]
modes = ["func", "mbist"]
output_ns = [-1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000                    # 10 pF board load

# Throughput: every input at line rate, nothing lost

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_switch_load_pct"

# Outline at RTL freeze: 53% of standard cells and macros gives a 2,078.7 um square core, and the
# core with its pad ring gives a 2,935 um square die, larger than 24 pads per edge need

[[goal]]
figure = "die_area_um2"
max = 8614300                      # 2,935 um square
