top-p1: first placement of the top
==================================

The top was synthesised with the four slices as black boxes and placed on the
floorplan of the floorplan notes (die 4,779.36 um wide for the slice of run
slice-p5), reading the slice through the abstract and timing views written from
the placed slice. Synthesis gives 10,583 cells, of which 9,621 are logic
cells once the two line buffers, the four slices, 954 buffers and two tie cells
are left out, against the planned 13,000. The placed top holds 12,939 cells
(272,494 um2) at 17.3% of the core that the slices, line buffers and keep-out
leave free.

Placed timing at the slow corner, with scan flops, 5% OCV, 220 ps of
uncertainty and ideal clocks::

    wns max -0.222
    tns max -1.126
    worst slack min -0.522

The worst path runs from ``u_receiver3.accepting_delayed`` to the merger's
per-slice owed-pass counters (``u_merger.g_owed[3].g_slot[2].count[2]``). A
``nand3_1`` at the receiver drives the wire to the merger with a 2.1 ns slew
and takes 1.9 ns alone, so the next step is to size or register that term at
the receiver. An earlier placement on the same floorplan missed by 0.475 ns on
the load enable of the per-slice configuration registers, driven from the
soft reset through a chain of ``buf_1`` cells.

=========================  ===========
figure                     top-p1
=========================  ===========
WNS, slow corner (ns)      -0.222
TNS (ns)                   -1.126
hold, ideal clocks (ns)    -0.522
cells                      12,939
cell area (um2)            272,494
=========================  ===========

WNS is inside the 5% of the period (-0.365 ns). Hold is left to the repair
after the clock tree. The global route probe after placement had not finished
when this record was written, so its overflow is not read; the probe of the
earlier placement listed two tiles with one track of overflow each, at the
south edge under slice 2. Not run: clock tree, routing, the slice's views from a routed slice.
