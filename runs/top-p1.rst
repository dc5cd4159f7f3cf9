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
and takes 1.9 ns alone, and ten gates follow it.

The global route probe ended with 19,702 overflows after its 50 rounds, which
took 52 minutes::

    Metal2          267294         93357           34.93%             1 /  4 / 2790
    Metal3          362262        199907           55.18%             8 /  1 / 14442
    Metal5          504214        193911           38.46%            14 /  1 / 2036
    Total          1588640        581831           36.62%            25 / 13 / 19702

Most of it lies under slice 2: about a hundred nets of the strip went round
slice 2 through the channels and the south margin, because the strip over it
was full. The merger had been placed in two clusters, one west of
``u_line_buffer0`` and one over slices 2 and 3, so its own nets crossed the
middle of the strip as well.

How the placement got here
--------------------------

The global placer does not take regions: it counted every other cell as
fixed inside each region, reached a negative utilisation and stopped with
GPL-0305. The attempts below, on this floorplan, led to the flow of top-p1.

=======  ==============================================  ==========================================
attempt  change                                          result
=======  ==============================================  ==========================================
a        regions hold the units' registers, lifted for   WNS -0.010 ns, but the registers' gates
         the placer, members moved in afterwards         stayed where the placer had put them,
                                                         with nets of 0.26 to 0.31 pF
b        a second global placement around the moved      GPL-0305 after 14 and after 6 minutes
         members, held fixed
c        every gate whose loads all lie in one unit      WNS -2.739 ns: the timing-driven placer's
         joins it, regions raised from 113.4 to 151.2    buffers stayed at the members' old places
         um (69% to 52% full)
d        all buffers removed after the move, then        WNS -0.197 ns, 40,578 overflows with the
         repair_design afresh                            slice's adjustments (0.65, 0.5, 0.15)
e        Metal5 straps over the line buffers every 36    2 overflows, WNS -0.475 ns on the load
         um instead of 12, adjustments 0.4, 0.3 and      enable of a slice's configuration
         0.1 read by the placer too, density 0.35        registers, buffered as a chain of buf_1
top-p1   an incremental placement around the moved       WNS -0.222 ns, 19,702 overflows, with the
         members, repair_design -buffer_gain 4.0, on     larger merger of that RTL
         the RTL with the owed-pass counters
=======  ==============================================  ==========================================

=========================  ===========  ===========  ===========
figure                     attempt d    attempt e    top-p1
=========================  ===========  ===========  ===========
WNS, slow corner (ns)      -0.197       -0.475       -0.222
TNS (ns)                   -0.287       -0.535       -1.126
hold, ideal clocks (ns)    -0.105       -0.406       -0.522
overflow                   40,578       2            19,702
cell area (um2)            240,753      241,743      272,494
=========================  ===========  ===========  ===========

WNS is inside the 5% of the period (-0.365 ns). Hold is left to the repair
after the clock tree. The SDC of this run looked for the stop gates in the
fan-in of each slice's clock pin, which OpenSTA did not trace back from the
clock pin of the slice's timing view, so the four slice clocks were missing
and the early sign-off failed on them. Later runs take the gate from its control unit. Not run: clock
tree, routing, the slice's views from a routed slice.
