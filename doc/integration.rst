Roseroot-DRB integration notes
==============================

Roseroot-DRB is delivered as one flat chip, ``drb_chip``, in IHP SG13G2. The die is 2,935 um square with 88 pads in an
88-lead QFN. The core runs from 1.2 V (``VDD``, ``VSS``) and the pad ring from 3.3 V (``IOVDD``, ``IOVSS``). The pin
functions, link symbols, registers and timing at the pins are in Roseroot-DRB interface, and the floorplan behind the
pad order is in Roseroot-DRB plan. These notes cover what the package, board and test teams need beyond that.

Pad order
---------

Roseroot-DRB pinout and bond table gives every pad with its lead, signal, direction, pad cell, supply, edge, position
and bond pad centre, and the corner cells. It is written from the final database by ``make pinout``, and the floorplan
check fails when a placed pad no longer matches it. Leads are numbered counter-clockwise seen from above, with lead 1
the northernmost pad of the west edge.

Each edge holds its ring's receive group and the other ring's transmit group, and the east edge mirrors the west
because the east half of the floorplan mirrors the west. The receive clock of each ring sits in the middle of its group,
next to the middle band of the core, and each transmit clock sits in the middle of its own group so that the data
routes on either side of it are about equal. The host clocks face the gap between the two host queues, where the host
signals enter the core. On the north edge ``clk_core`` lies next to the die centre, west of the sequence table, so that
it reaches the core directly, and the supply pads lie east of the control pins. In test mode ``hin_data[i]`` is
``scan_in[i]`` and ``hout_data[i]`` is ``scan_out[i]``.

Package and board
-----------------

Every output uses the 30 mA pad, which drives the 10 pF board load with edges of about 2.5 ns at the slow corner.
Every input expects edges faster than 3.5 ns at the pin, the input pad's slew limit, so a board load above 10 pF on a
net between two chips is not allowed. The timing at the pins is given in Roseroot-DRB interface, section Ring links
and section Host port. Those windows are at our pins, so trace skew between a clock and its data comes out of them,
and each port's data, control and clock traces should be matched in length. On a ring link between two Roseroot
chips the receive window is wider than the transmit window, and the difference is the trace skew that section Ring
links allows.

The SPI pins are system-synchronous to ``spi_sck`` at up to 10 MHz, in mode 0. ``spi_mosi`` and ``spi_cs_n`` change no
earlier than the falling edge of the master's clock and reach our pins at most 40 ns after it, which leaves 10 ns
before the rising edge that samples them. For ``spi_cs_n`` that edge is the master's own, which does not appear on
``spi_sck`` while it idles low (Roseroot-DRB interface, section SPI). ``spi_miso`` changes on the falling edge of
``spi_sck`` and has 40 ns of output delay, so the master samples it on the next rising edge.

Each edge has one ``VDD`` and one ``VSS`` core supply pad, and all eight are strapped to the core ring. The sign-off's
IR check feeds the core grid at all eight, so every one of them must be bonded and fed by the package.

Clocks and reset
----------------

==========================  ===============  ==========================================================
Clock                       Frequency        Requirement
==========================  ===============  ==========================================================
``clk_core``                135 MHz          25 MHz in scan shift, jitter within the 0.22 ns setup
                                             uncertainty
``clk_tx_ref``              100 MHz          only its rising edge is used, so its duty cycle does not
                                             matter
``rxa_clk``, ``rxb_clk``    100 MHz          forwarded by the neighbor with its data
``hin_clk``                 50 MHz           both edges carry data, and the constraints assume a 50%
                                             duty cycle
``spi_sck``                 up to 10 MHz     mode 0, stopped between transfers
==========================  ===============  ==========================================================

All five input clocks are asynchronous to each other. The offset between neighbors' ``clk_tx_ref`` that the ring
absorbs is given in Roseroot-DRB interface, section Transmit order.

``rst_n`` is active low and resets every domain at once without a clock. Each domain leaves reset two edges of its own
clock after ``rst_n`` rises, so a domain whose clock is absent stays in reset until the clock arrives, which is
harmless. After ``rst_n`` rises the sequence table is cleared in 256 core cycles. Each side sends LINK_DOWN in its
first heartbeat slot, 10.24 us after the release with the reset value of ``HB_PERIOD``, so that a neighbor that
stayed up learns of the reset, and comes up after the neighbor's next heartbeats, about 11 to 12 us after the release
when the neighbor also runs the reset value. The quiet time before the first receive clock edges is part of the
reset's fault. The registers are back at their reset values too, so each neighbor's ``HB_TIMEOUT`` must cover our
reset ``HB_PERIOD`` of 1024 until the host has written its own value again. SPI can be used at once, because
``spi_cs_n`` high resets the SPI shift logic directly. ``test_mode`` and ``scan_en`` must be tied low in operation.

Test
----

Scan runs with ``test_mode`` and ``scan_en`` at 1 and ``clk_core`` at 25 MHz. Every domain clock is taken from
``clk_core`` and every reset from ``rst_n``, so the other clock pins are ignored. The 8 chains are shifted in on
``hin_data[7:0]`` and out on ``hout_data[7:0]``, and capture cycles use ``scan_en`` at 0. Chain lengths are balanced to
within 5%. The chain order comes with the netlist.

The tester timing of shift is given against the rising edge of ``clk_core`` at its pin, in the 40 ns cycle:

==============================  =======================================================
Pins                            Tester timing
==============================  =======================================================
``hin_data[7:0]`` (scan in)     driven to change 8 to 14 ns after the rising edge
``hout_data[7:0]`` (scan out)   strobed at 35 ns, valid from 34 ns and held to 36 ns
other inputs                    held at fixed levels while shifting
other outputs                   masked
==============================  =======================================================

The SDC of the ``shift`` mode gives exactly these delays, with the clock tree propagated, so both setup and hold of
the scan pins are checked at both corners. The pins that carry no scan data are only bounded at 10 ns, and
``txa_clk`` and ``txb_clk``, which then carry ``clk_core``'s edge, at 20 ns.

MBIST runs over SPI at the functional 135 MHz clock.

#. Clear ``IRQ_MASK`` bit 4 if the interrupt is wanted, then write 1 to ``MBIST_CTRL``.
#. Wait for ``STATUS.mbist_done`` or for ``fault_irq``. A run takes at most 20,000 core cycles (about 150 us).
#. Read ``STATUS.mbist_pass``, then ``MBIST_RESULT`` for the fail flag of each macro and the cycle count, and
   ``MBIST_ADDR0`` to ``MBIST_ADDR6`` for the first failing address of a failed macro.
#. Write 1 to ``IRQ`` bit 4 to clear the interrupt.

Traffic stops during the run. Both receivers fail and both sides wrap, so the neighbors see this node wrapped, and the
links come up again after the run. The macro numbering is in Roseroot-DRB interface, section Registers.

Hand-off views
--------------

``make views`` builds these views from the final database into ``build/views``, and ``make signoff`` builds them after
the sign-off run. None of them is committed to the repository.

=====================================  ================================================================================
File                                   Content
=====================================  ================================================================================
``drb_chip.gds``                       the full die with pads, bond pads, seal ring and fill, the GDS that sign-off reads
``drb_chip.lef``                       abstract of ``drb_chip`` with pad pins and blockages
``drb_chip_slow.lib``,                 timing model of ``drb_chip`` in the ``func`` mode at the slow, typical and fast
``drb_chip_typ.lib``,                  corners, each written in a session of its own from the SDC without the board's
``drb_chip_fast.lib``                  drivers and loads
``drb_chip.v``, ``drb_chip_pg.v``      final netlist with pad cells, scan chains and hold buffers, without and with
                                       supply pins
``drb_chip_slow.spef``,                parasitics of the final layout, extracted as sign-off extracts them (the kit's
``drb_chip_typ.spef``,                 OpenRCX rules, the technology's cut resistances, capacitance scaled by 1.12,
``drb_chip_fast.spef``                 1.0 and 0.88)
``drb_chip_func.sdc``,                 constraints of the ``func``, ``mbist`` and ``shift`` modes with propagated
``drb_chip_mbist.sdc``,                clocks, as written by OpenSTA from ``constraints/drb_chip.sdc``
``drb_chip_shift.sdc``
=====================================  ================================================================================

The kit's SRAM Liberty exists at the slow, typical and fast corners, so the timing of the chip Liberty does not rest
on a typical-only macro view. The kit's fast SRAM view is characterized at -55 C, while the standard cells are timed at
-40 C, and we use that view at the fast corner.

Results and open items
----------------------

The results at every corner and mode (timing and port skew, interface margins, MBIST, scan, idle power and IR drop)
are in Roseroot-DRB results. The GDS and views of release 1.0.1 are those of run 24, which passed every check of the
sign-off and every own check (worst setup +0.071 ns, hold +0.007 ns).

The main branch after release 1.0.1 carries the protocol round of release 1.1: the frame count restart with RESTART
and RESTART_ACK (C5), the late resync copy dropped up to 16 numbers behind (second review, case 4), and the replay's
losses under load stated, counted in ``CNT_LOST_WEST`` and ``CNT_LOST_EAST`` and reported by ``IRQ.replay_lost``
(case 3). Its layout has not been through sign-off yet, so its GDS and views are not part of a hand-off. The host
software should know these limits of the round, which the interface specification states:

===========================  =======================================================================================
Item                         What the host sees
===========================  =======================================================================================
Lost replays                 A replay that falls 16 frames behind loses the oldest frames it has still to read. The
                             loss counters and ``IRQ.replay_lost`` give their number, not which frames they were,
                             so the hosts' end-to-end protocol must recover them.
Late resync copy             A copy of a resync frame that races frames still delivered directly (a side whose link
                             still works, a broadcast turned back past the nodes that copied it) can come after
                             ``E`` has moved more than 16 past it. It restarts the key's window, and the copy and
                             the frames after it are delivered again.
Transmit reset               Frames that ``RESET.tx`` cuts are lost without a count.
Source restarts              A source that restarts its numbering must start at a number other than that of its last
                             resync frame.
===========================  =======================================================================================

Not included
------------

* The package drawing. The die has 24 pads on three edges and 16 on the north edge against 22 leads a side, so the
  package house sets which leads near the south-west, south-east and north-east corners take a bond across the
  corner. The lead numbers follow the pads in ring order, so no bond wires cross.
* Board-level simulation models of the pads.
* ATPG patterns. The hand-off contains the scan chains and the shift simulation, not a pattern set.
* Software for the register file.
