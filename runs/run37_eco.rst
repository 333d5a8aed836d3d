Runs 37 and 38: the ECO stage on run 36's routing
=================================================

Run 36 (ed622f0, runs/run34_closing.rst) routed clean, and sign-off's layout and timing checks on its final database
failed two items: shift-mode hold at the slow corner on the west transmit port's ``hb_base`` (-0.104 ns at three
endpoints) and the slew of one net at the slow corner (2.78 ns against 2.51 ns). Both come from the ECO stage, so
runs 37 and 38 are ``make signoff THREADS=12`` of a new ECO stage in a copy of run 36's build folder. Every stage up to
detailed routing has the same inputs as in run 36, so make kept run 36's databases up to ``7_route.odb`` and reran
the ECO stage and everything after it.

Run 37 (0f2c424)
----------------

The shift-mode paths into ``hb_base`` run from the transmit FIFO's storage, written on ``clk_core``, to registers on
the ``clk_tx_ref`` tree. In shift mode both trees hang on ``clk_core``, and the ``clk_tx_ref`` tree behind its mux
reaches ``hb_base[2]`` 3.65 ns after the storage register's clock at the slow corner (8.77 ns against 5.12 ns), while
the data path is 3.2 ns. The ECO stage's shift round gave each short endpoint delay cells on its own pin, as far as
the functional setup slack of that pin allowed, and that room was gone: in the functional mode the same pin is the end
of the FIFO read, bounded at 7.407 ns, with 0.065 ns left after the round. The first gates behind the storage
registers had 1.4 to 3.2 ns of setup slack (``_070476_/A_N`` 1.445 ns, ``_095721_/B1`` 3.180 ns), and each short path
passes its own one. The setup rounds now record the slack of every gate input that a register output drives, and the
shift round puts the delay of a path that its endpoint cannot take on that first gate.

The slew miss was a ``sg13g2_buf_1`` (``fanout56556``) that the flow round's ``repair_design`` added, which the same
round's detailed routing then loaded with 23 antenna diodes. The MBIST and shift rounds saw it over the limit, but
they sized only drivers of up to 100 fF. They now size a driver of more than 100 fF to drive 8 (it became
``sg13g2_buf_8``).

The shift round left one endpoint short by the flow's timing, and the stage ended at::

    7_eco: 1 shift-mode hold endpoints left short
      u_core\/u_west\/u_tx_port\/hb_base\[2\]$_DFFE_PN0P_/D -0.140
    7_eco func slow: setup WNS -0.140 ns TNS -0.355 ns at 9 endpoints, hold WNS -0.050 ns TNS -0.050 ns at 1 endpoints, 6 electrical misses (68 more at output pads)
    7_eco shift slow: setup WNS 0.000 ns TNS 0.000 ns at 0 endpoints, hold WNS -0.145 ns TNS -0.145 ns at 1 endpoints, 6 electrical misses (68 more at output pads)

The remaining path starts at ``storage[233]``, whose first gate was not short when the round chose its branches.
``signoff run --only lock,design,corners,parasitics,slack,electrical`` on its final database (``--out`` of its own)
gave::

    PASS  slack        60 of 60 items passed, 343 s
    FAIL  electrical   25 of 28 items passed, 340 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _084365_/A_N 2.608 ns (at most 2.507), _084364_/Y 2.606 ns (at most 2.507)
    figures: period_ns=7.407 setup_slack_ns=0.063477 hold_slack_ns=0.00875

So hold and setup pass in every mode and corner, and one other net breaks the slew limit: an ``sg13g2_o21ai_1``
driving 154 fF (the same net and load as in run 36, where its slew was under the limit). The kit has no larger
``o21ai``, so neither later round could size it, and only the flow round adds buffers. A slew or capacitance miss
whose driver has no larger cell now gets a buffer in every round (a389fa1).

============================  ==============  ==============  ================  ==========================
Final database                setup (ns)      hold (ns)       slew misses       by
============================  ==============  ==============  ================  ==========================
run 36 (ed622f0)              +0.063          -0.104          34 pins, 1 net    ``signoff --only``
run 37 (0f2c424)              +0.063          +0.009          2 pins, 1 net     ``signoff --only``
============================  ==============  ==============  ================  ==========================
