# Roseroot-DRB chip: clock-domain crossings
#
# Names are the registers of the placed netlist. Where synthesis merged a Gray pointer's
# top bit into the binary count's, or named a register by the net it drives, we list the
# name it ended up with.

# Test modes first. In shift every domain runs from clk_core and resets come straight
# from rst_n past the synchronizers.

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "shift mode: test_mode takes every domain reset straight from rst_n past its synchronizer (the SPI shift logic too, in place of spi_cs_n), and rst_n stays high while scan_en shifts"

# Chip reset and domain holds

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.domain_reset", "u_core.mbist_active"]
to = ["u_core.u_clocks.u_rst_*.stage1", "u_core.u_clocks.u_rst_*.stage2"]
reason = "rst_n is the asynchronous chip reset, and RESET (domain_reset) and the MBIST run (mbist_active) hold a domain in reset from clk_core; each reaches its domain only through the clear of that domain's two-flop reset synchronizer, which asserts at once and releases on that domain's clock"

[[crossing]]
scheme = "reset"
modes = ["mbist"]
from = ["rst_n", "u_core.domain_reset", "u_core.mbist_active"]
to = ["u_core.u_clocks.u_rst_*.stage1", "u_core.u_clocks.u_rst_*.stage2"]
reason = "as in func: test_mode is 0 during MBIST, so rst_n, RESET and mbist_active reach each domain only through the clear of its reset synchronizer"

# SPI chip select

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_slave.bit_count", "u_core.u_regs.u_slave.shift_in", "u_core.u_regs.u_slave.command_read",
      "u_core.u_regs.u_slave.command_addr", "u_core.u_regs.u_slave.shift_out", "spi_miso_c2p"]
reason = "spi_cs_n high clears the SPI shift logic directly, as the specification asks, because spi_sck stops between transfers. In mode 0 spi_sck is low while spi_cs_n changes, and its first rising edge comes half a period (50 ns) after spi_cs_n falls; the SDC times spi_cs_n against spi_sck, so recovery and removal are checked there. The toggles and the words they qualify are reset by rst_n only"

# Receive FIFOs, rxa_clk (west) and rxb_clk (east) to clk_core

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_rx_port.u_fifo.u_wr_gray_sync.d", "u_core.u_east.u_rx_port.u_fifo.u_wr_gray_sync.d"]
to = ["u_core.u_west.u_rx_port.u_fifo.u_wr_gray_sync.stage1", "u_core.u_east.u_rx_port.u_fifo.u_wr_gray_sync.stage1"]
reason = "receive FIFO write pointer in Gray code (wr_gray, named by the net it drives), published after the storage write"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_rx_port.u_fifo.rd_gray", "u_core.u_west.u_rx_port.u_fifo.rd_bin[5]",
        "u_core.u_east.u_rx_port.u_fifo.rd_gray", "u_core.u_east.u_rx_port.u_fifo.rd_bin[5]"]
to = ["u_core.u_west.u_rx_port.u_fifo.u_rd_gray_sync.stage1", "u_core.u_east.u_rx_port.u_fifo.u_rd_gray_sync.stage1"]
reason = "receive FIFO read pointer in Gray code back to the write side; synthesis merged the Gray pointer's top bit with rd_bin[5], which is the same value"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_west.u_rx_port.u_fifo.storage", "u_core.u_east.u_rx_port.u_fifo.storage"]
gated_by = ["u_core.u_west.u_rx_port.u_fifo.u_wr_gray_sync", "u_core.u_east.u_rx_port.u_fifo.u_wr_gray_sync"]
reason = "receive FIFO words, read by clk_core only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_rx_port.rx_toggle", "u_core.u_east.u_rx_port.rx_toggle"]
to = ["u_core.u_west.u_rx_port.u_toggle_sync.stage1", "u_core.u_east.u_rx_port.u_toggle_sync.stage1"]
reason = "activity toggle of the receive clock, one bit; the core watches it change for loss of activity"

# Transmit FIFOs and link state, clk_core to clk_tx_ref and back

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.u_fifo.u_wr_gray_sync.d", "u_core.u_east.u_tx_port.u_fifo.u_wr_gray_sync.d"]
to = ["u_core.u_west.u_tx_port.u_fifo.u_wr_gray_sync.stage1", "u_core.u_east.u_tx_port.u_fifo.u_wr_gray_sync.stage1"]
reason = "transmit FIFO write pointer in Gray code (wr_gray, named by the net it drives), published after the storage write"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.answer_pending", "u_core.u_east.u_tx_port.answer_pending"]
to = ["u_core.u_west.u_tx_port.u_answer_newer_sync.stage1", "u_core.u_east.u_tx_port.u_answer_newer_sync.stage1"]
reason = "one level bit: a newer RESTART answer waits on the core side. The transmit side reads it only to drop an older answer at the head of its FIFO, and a sample one link cycle late only moves the drop by that cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.u_fifo.rd_gray", "u_core.u_west.u_tx_port.u_fifo.rd_bin[3]",
        "u_core.u_east.u_tx_port.u_fifo.rd_gray", "u_core.u_east.u_tx_port.u_fifo.rd_bin[3]"]
to = ["u_core.u_west.u_tx_port.u_fifo.u_rd_gray_sync.stage1", "u_core.u_east.u_tx_port.u_fifo.u_rd_gray_sync.stage1"]
reason = "transmit FIFO read pointer in Gray code back to clk_core; synthesis merged the Gray pointer's top bit with rd_bin[3], which is the same value"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_west.u_tx_port.u_fifo.storage", "u_core.u_east.u_tx_port.u_fifo.storage"]
gated_by = ["u_core.u_west.u_tx_port.u_fifo.u_wr_gray_sync", "u_core.u_east.u_tx_port.u_fifo.u_wr_gray_sync"]
reason = "transmit FIFO words, read by clk_tx_ref only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.count_gray", "u_core.u_east.u_tx_port.count_gray"]
to = ["u_core.u_west.u_tx_port.u_count_sync.stage1", "u_core.u_east.u_tx_port.u_count_sync.stage1"]
reason = "received heartbeat count in Gray code, sent on in the next heartbeat"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.backlog", "u_core.u_east.u_tx_port.backlog"]
to = ["u_core.u_west.u_tx_port.u_backlog_sync.stage1", "u_core.u_east.u_tx_port.u_backlog_sync.stage1"]
reason = "one-bit level: transit backlog above WATERMARK, compared in clk_core; it only picks whether the second trailing IDLE is dropped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.replay_more", "u_core.u_east.u_tx_port.replay_more"]
to = ["u_core.u_west.u_tx_port.u_replay_more_sync.stage1", "u_core.u_east.u_tx_port.u_replay_more_sync.stage1"]
reason = "one-bit level: the other side's replay still has frames to send; it only picks whether an added frame drops its second trailing IDLE"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.link_down_request", "u_core.u_east.u_tx_port.link_down_request"]
to = ["u_core.u_west.u_tx_port.u_link_down_sync.stage1", "u_core.u_east.u_tx_port.u_link_down_sync.stage1"]
reason = "one-bit level: send LINK_DOWN in place of the heartbeat while this side's receiver has failed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.tx_busy", "u_core.u_east.u_tx_port.tx_busy"]
to = ["u_core.u_west.u_tx_port.u_busy_sync.stage1", "u_core.u_east.u_tx_port.u_busy_sync.stage1"]
reason = "one-bit level: the transmitter is inside a frame, read by clk_core for its idle test"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_west.u_tx_port.link_down_toggle", "u_core.u_east.u_tx_port.link_down_toggle"]
to = ["u_core.u_west.u_tx_port.u_link_down_sent_sync.stage1", "u_core.u_east.u_tx_port.u_link_down_sent_sync.stage1"]
reason = "one-bit toggle: it flips in clk_tx_ref each time a LINK_DOWN heartbeat has gone out, and clk_core lets the receiver come up only after it has seen the change. Heartbeats are at least HB_PERIOD transmit cycles apart, so each value holds for many core cycles"

[[crossing]]
scheme = "static"
from = ["u_core.hb_period"]
to = ["u_core.u_west.u_tx_port.u_period_sync.stage1", "u_core.u_east.u_tx_port.u_period_sync.stage1"]
reason = "HB_PERIOD, a 16-bit configuration register in clk_core, taken into clk_tx_ref through a plain two-flop bus in each transmit port, which samples it on one edge in 16 (heartbeat timer a multiple of 16). Software may write it while heartbeats run. A sample taken during the write can hold a mix of old and new bits for up to 16 transmit clocks, and no longer than the next heartbeat it makes due, because the timer then restarts at 0 and the next edge samples again. One heartbeat gap may therefore take the mixed value, and a mix of 0 or 1 can add one heartbeat right after it, as the interface specification states at HB_PERIOD"

# Host queues: Gray pointers and event toggles

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hin_commit_gray"]
to = ["u_core.u_host.u_host_in_read.u_commit_sync.u_sync.stage1"]
reason = "host-in queue commit pointer in Gray code, hin_clk to clk_core: whole frames ready to read. It is loaded once per frame, when the last word is written, so it can change several bits at once and one sample can read past the new value. The core reads at most one word per sample, so that extra word lies inside the frame just committed and is already written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hin_fill_gray"]
to = ["u_core.u_host.u_host_out.u_fill_sync.u_sync.stage1"]
reason = "host-in queue fill pointer in Gray code, hin_clk to clk_tx_ref, for the credit byte"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hin_read_gray"]
to = ["u_core.u_host.u_host_in.u_read_sync.u_sync.stage1", "u_core.u_host.u_host_out.u_hin_read_sync.u_sync.stage1"]
reason = "host-in queue read pointer in Gray code, clk_core to hin_clk (free space) and to clk_tx_ref (credit byte)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hout_commit_gray"]
to = ["u_core.u_host.u_host_out.u_commit_sync.u_sync.stage1"]
reason = "host-out queue commit pointer in Gray code, clk_core to clk_tx_ref: whole frames ready to deliver. It is loaded once per frame, at the last word, so it can change several bits at once and one sample can read past the new value. The sender samples it on one transmit edge in four and reads at most one word per sample, so that extra word lies inside the frame just committed and is already written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hout_read_gray"]
to = ["u_core.u_host.u_host_out_write.u_read_sync.u_sync.stage1"]
reason = "host-out queue read pointer in Gray code, clk_tx_ref to clk_core: free space"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.hin_frame_toggle", "u_core.u_host.hin_drop_toggle"]
to = ["u_core.u_host.u_sync_hin_events.stage1"]
reason = "host-in event toggles (frame accepted, frame dropped), one change per event, hin_clk to clk_core for the counters and IRQ.hin_drop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clocks.u_rst_hin.stage2"]
to = ["u_core.u_host.u_host_out.u_hin_running_sync.stage1"]
reason = "host-in reset state as a level (the last stage of its reset synchronizer), into clk_tx_ref so that the credit byte reads 0 while the host-in domain is in reset"

# Host queues' port A and its MBIST compare. Port A runs on hin_clk (host-in queue) and
# clk_tx_ref (host-out queue) in func, and on clk_core through the queue clock muxes in mbist.

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_host.hin_a_q", "u_core.u_host.hout_a_q"]
to = ["u_core.u_host.u_mbist_hin.fail", "u_core.u_host.u_mbist_hin.fail_port",
      "u_core.u_host.u_mbist_hout.fail", "u_core.u_host.u_mbist_hout.fail_port", "u_core.mb_fail_addr"]
reason = "MBIST compare of port A read data: the fail registers load only on a mismatch with exp2_valid, which is 0 outside a run. During a run the queue clock mux puts port A on clk_core, so no hin_clk or clk_tx_ref data is ever taken"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_host.hin_a_men", "u_core.u_host.hin_a_addr", "u_core.u_host.hin_a_din"]
to = ["u_core.u_host.u_hin_queue.u_macro.A_MEN", "u_core.u_host.u_hin_queue.u_macro.A_WEN",
      "u_core.u_host.u_hin_queue.u_macro.A_ADDR", "u_core.u_host.u_hin_queue.u_macro.A_DIN"]
reason = "during MBIST the host-in queue takes port A from its BIST inputs (A_BIST_EN is 1), so these functional inputs are ignored, and the hin_clk registers driving them are held in reset by mbist_active"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_host.hout_a_men", "u_core.u_host.hout_a_addr"]
to = ["u_core.u_host.u_hout_queue.u_macro.A_MEN", "u_core.u_host.u_hout_queue.u_macro.A_REN",
      "u_core.u_host.u_hout_queue.u_macro.A_ADDR"]
reason = "during MBIST the host-out queue takes port A from its BIST inputs (A_BIST_EN is 1), so these functional inputs are ignored, and the clk_tx_ref registers driving them are held in reset by mbist_active"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_host.hout_a_q"]
to = ["u_core.u_host.u_host_out.*", "u_core.hout_data_func"]
reason = "during MBIST port A read data come on clk_core for the compare, while the host-out logic in clk_tx_ref that also reads them is held in reset by mbist_active and takes nothing"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_host.hin_b_bist_en"]
reason = "the MBIST enable, one register for both queues since the two-port macros share one march controller, also opens the clock gate of each queue's port A read register, which sits on hin_clk or clk_tx_ref in func. It is 0 outside a run and rises only after the queue clock mux has moved port A to clk_core, so in func it never changes"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_host.hout_a_men"]
to = ["u_core.u_host.u_hout_queue.a_read"]
reason = "during MBIST port A of the host-out queue runs on clk_core, and the clk_tx_ref register that marks a functional read is held in reset by mbist_active, so the flop that opens the read register's gate takes a constant 0"

# SPI register access, spi_sck to clk_core and back

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_slave.write_toggle", "u_core.u_regs.read_toggle"]
to = ["u_core.u_regs.u_sync_toggle.stage1"]
reason = "SPI write and read request toggles, one change per transfer, into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_slave.write_addr", "u_core.u_regs.u_slave.write_data"]
gated_by = ["u_core.u_regs.u_sync_toggle"]
reason = "SPI write address and data, held in spi_sck until the next transfer, taken by clk_core only on the write request from the synchronized write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.read_addr"]
to = ["u_core.u_regs.read_hold"]
gated_by = ["u_core.u_regs.u_sync_toggle"]
reason = "SPI read address, held in spi_sck until the next transfer, selects the register that read_hold takes only on the read request from the synchronized read toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.read_hold"]
to = ["u_core.u_regs.u_slave.shift_out", "spi_miso_c2p"]
reason = "SPI read answer: clk_core loads read_hold 2 to 10 core cycles (at most 74 ns) after the last address bit, and spi_sck takes it into shift_out at the end of the turnaround byte, about 800 ns later at 10 MHz. It changes again only on the next read request, which needs a new transfer. spi_miso_c2p is shift_out's top bit, named by the pad net"
