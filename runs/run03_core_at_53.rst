Run 3: core sized at 53% and setup repair at placement
======================================================

The RTL of this run carries the reset and scan fixes and is the candidate for RTL freeze. Synthesis gave 80,374 cells
(88 pads and 7 macros among them) and 17,009 flip-flops. With scan flops the standard cells take 1.628 mm2 beside
0.662 mm2 of macros, so the square core at 53% is 2,078.7 um on a side and the die 2,935 um::

    floorplan: standard cells 1628132 um2, macros 661522 um2, core 4321992 um2, utilization 53.0%

On the smaller die the west and east signal pads no longer fit above the middle band's centre, so the ring groups now
end at the upper corner and the receive group sits just below the band's centre.

Placement now repairs setup at the slow corner after ``repair_design``::

    worst slack max -2.574        (after repair_design)
    [INFO RSZ-0094] Found 957 endpoints with setup violations.
    worst slack max -0.21         (after repair_timing)
    tns max -0.66

The -2.57 ns came from weak drivers left on long nets. The -0.21 ns that remains is on ``hout_data``, timed against
``hout_clk`` while the forwarded clocks are still ideal. The worst ``clk_core`` path is -0.027 ns, from the filter's
update stage (``s2_match_new``) to the verdict registers, 21 levels. Utilization after placement is 55.5%.

Not checked in this run: hold (no tree yet), the fast corner, routing. ``scripts/check_floorplan.tcl`` passes on it.
