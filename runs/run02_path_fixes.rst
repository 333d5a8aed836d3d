Run 2: path fixes and OUTSTANDING 16
====================================

With the fixes of run 1, ``OUTSTANDING`` at 16 and an 8-word transmit crossing FIFO, synthesis gave 79,881 cells
(88 pads and 7 macros among them) and 16,950 flip-flops, 1.621 mm2 before scan. The floorplan was kept at run 1's
2,225 um core, so this placement ran at 48% rather than 53%.

Placement, again with ``repair_design`` only::

    tns max -4.07
    wns max -0.46

Before: -2.72 ns and -914.5 ns. The worst path now starts at ``mbist_active``, the datapath hold that reaches every
unit, and runs 24 levels into the west history's ``replay_index``. Its largest stage is an ``a21oi_1`` left driving a
long net (1.17 ns), which sizing would repair. The remaining misses are within 0.13 ns, and the output ports on
``hout_clk`` show -0.19 ns only because the forwarded clocks are ideal before the tree.

Fix for run 3: ``repair_timing -setup`` joins the placement stage, and the core is sized again from run 2's area.
Not checked in this run: hold (no tree yet), the fast corner, routing.
