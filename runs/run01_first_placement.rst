Run 1: first synthesis and placement
====================================

The first full synthesis of the RTL, with ``OUTSTANDING`` at 32, gave 98,655 cells and 20,053 flip-flops, against the
plan's 31,000 cells and 10,500 flip-flops::

    Number of cells ...            98655
    20053  9.82E+05   sg13g2_dfrbpq_1
    Chip area for module '\drb_chip': 3597154.515700

Each transmit port held about 3,400 flip-flops (transit and add queues of 32 words, a 16-word clock-crossing FIFO),
each receive port 1,570, each reorder engine 1,500 and each retransmit engine 1,430. With scan flops the standard
cells took 1.960 mm2 beside 0.662 mm2 of macros, so a square core at 53% is 2,225 um on a side and the die 3,080 um.
The core, and no longer the 24 pads of an edge, sets the die.

Placement with ``repair_design`` only missed the core clock by far::

    wns max -2.72
    tns max -914.50

The worst paths were logic, not wires:

===========  ======  ===================================================  =======================================
Slack (ns)   Levels  Path                                                 Cause
===========  ======  ===================================================  =======================================
-2.72        51      reorder ``rel_q_seq`` to ``parked_count``             sequence compare, then a 32-slot ripple
-2.15        45      host-out ``read_binary`` to the retransmit state      serial Gray decode, free-space compare,
                                                                           delivery grant
-0.24        51      filter ``s2_match_old`` to the table write data       bypass select in the update stage
===========  ======  ===================================================  =======================================

Fix for run 2: the reorder engine registers its release match and picks slots with log-depth one-hot logic; the
host-out ready is a register fed by a registered binary pointer; the filter registers its bypass selects a stage
early. ``OUTSTANDING`` goes to 16, the smallest value the specification accepts, and the transmit crossing FIFO to 8
words, to come nearer the planned size.
