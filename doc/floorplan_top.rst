Balaka-HPU top floorplan notes
==============================

hpu_top
-------

The top is a row of four slices along the south edge with a strip of top
logic along the north edge. Events enter under each slice, records leave the
slices at their north edges, and everything the top does happens in the strip
between the slices and the north pins. The flow is in ``flow/hpu_top/`` and
reads the slice through the abstract and timing views that ``make
top-abstract`` writes from the slice's placed database.

Outline
~~~~~~~

The die follows from the slice's outline, which the floorplan reads from its
LEF. With the slice at w x h = 1,154.88 x 1,005.48 um:

- Width: four slices, three channels and a margin at each end,
  W = 4w + 3 x 39.84 + 2 x 20.16 = 4,779.36 um. The channels are 40 um
  rounded down to the 0.48 um track pitch, and the margins 20 um rounded up.
- Height: the south margin, one slice, the 40 um gap under the keep-out and the
  keep-out itself, h + 20.16 + 40 + 300 = 1,365.64 um, rounded up to whole
  3.78 um rows, H = 1,368.36 um.
- The outline is 3.49:1. The core is inset by 4.80 um at the sides and by one
  row at the top and bottom.

A slice that grows makes the die grow in both directions, and the strip above
the slices stays 342.72 um tall.

Slices and channels
~~~~~~~~~~~~~~~~~~~

Slice n is placed at x = 20.16 + n (w + 39.84), 20.16 um above the south edge,
in R0, in the order of the instance names ``u_slice0`` to ``u_slice3``, so that
each one sits under its TDC group's event pins. The three channels between the
slices carry placement blockages and no rows, so they stay plain. The south
margin keeps its rows for the input buffers of the event pins.

Keep-out
~~~~~~~~

The north-east corner from x = 4,479.36 um and y = 1,068.36 um is the fuse
bank's keep-out, 300 x 300 um. It carries a placement blockage, an obstruction
on every routing layer from Metal1 to TopMetal2, no rows and no pins. Its
lower edge is 42.72 um above slice 3.

Line buffers
~~~~~~~~~~~~

The two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um) stand side
by side against the north edge, in R0, so that their pins face south. They
stand east of the merger, whose fence ends 20 um west of receivers2, so that
no buffer covers it. ``u_line_buffer0`` starts 20 um east of the merger's
fence at x = 2,456.48 um, and ``u_line_buffer1`` follows a 150.24 um gap at
x = 3,391.20 um, both at y = 1,243.62 um on a row boundary.
``u_line_buffer1`` ends 303.68 um short of the keep-out. The output unit and
the stream pins use the gap.

A buffer blocks Metal1 to Metal4 over its area, so only Metal5 crosses it and
Metal3 runs in the strip below it. Over the merger, where the records of all
four slices converge, that left too few tracks. In the middle of the width
that the keep-out leaves, the buffers drew the output unit over slice 2 (see
run top-p3).

Fences
~~~~~~

Synthesis flattens the top, so only the registers and a few gates keep the
name of their unit. A gate joins a unit once every load of its outputs lies in
that unit, and gates between units stay free, so that the placer puts them
between the fences. Each receiver with its slice's control, the merger and the
register file is held in a fence.

==============  ===========================  ===========================================  =========
fence           members                      box                                          full
==============  ===========================  ===========================================  =========
receivers0..3   ``u_receiverN``,             slice N's north pins and 40 um at each       45%
                ``u_controlN`` with the      side, upwards from the slice's top edge
                stop gate
merger          ``u_merger``                 from 20 um east of receivers1 to 20 um       22%
                                             west of receivers2, from the slices' top
                                             edge to 10 um under the core's top edge
registers       ``u_register_file``          from 20 um east of receivers0 to 20 um       45%
                                             west of receivers1, upwards from the
                                             slices' top edge
==============  ===========================  ===========================================  =========

The output unit is left to the placer, which puts its flag logic at the east
end of the merger and the rest under the line buffers, between their read
pins and the stream pins. A fence of its own, above the merger or beside it,
packed the middle of the strip beyond what its tracks carry. The ring node,
the pass sequencer and the reset logic are also left to the placer.

The global placer does not take the fences (it counts the core's row-free
area inside every fence as fixed and stops with GPL-0305), so the flow places
without them, spreads each fence's members over its box in their placed order,
removes the placer's buffers, places the other cells again around the members
and legalises with the fences in force. The fences are then lifted, because
the repair and clock buffers join none of them (see run top-p2).

The members are spread evenly: cut by x into columns 10 um wide of equal cell
area, and stacked by y in each column in proportion to their area, so that
every part of a fence holds its members at the fence's density. Until run
top-p4 they were spread in proportion to their placed coordinates, which kept
the placer's clusters: the receivers and controls filled 40 um squares over
the slices' pin rows to 100%, and the detailed router stalled there at over a
thousand Metal2 violations after 14 passes. Spread evenly, the densest such
square holds 0.95 of its area, most of it repair buffers on the long record
nets, and the receivers stand at 45% (run top-r1, placement).

Pins
~~~~

==========================================  =====  ================================================
pins                                        edge   place
==========================================  =====  ================================================
``evN_*``, ``tdc_clkN``                     south  each straight under the slice pin it drives,
                                                   on Metal2
``out_*``, ``core_clk``, ``rst_n``          north  the gap between the line buffers, in the order
                                                   of the buffers' data pins, 1.92 um apart, on
                                                   Metal2
``pass_*``, ``ring_*``                      north  from x = 29.76 um at the west end, 9.60 um
                                                   apart, on Metal2
``test_mode``, ``scan_en``, ``scan_*``      west   up the strip, each chain's input beside its
                                                   output, on Metal3
==========================================  =====  ================================================

No pin lies on the east edge or on the keep-out.

Power grid
~~~~~~~~~~

==================  ==============================================================
layer               use
==================  ==============================================================
Metal1              0.44 um rails on every row of the top's cells
TopMetal1           2.2 um straps every 75.6 um over the top's cells and the line
                    buffers, joined to the rails
TopMetal2           5.0 um straps every 50.4 um across the whole block, which are
                    the block's supply pins
Metal5              2.0 um straps every 36 um across each line buffer, joined to
                    its Metal4 supply pins and to the TopMetal1 straps
==================  ==============================================================

Each slice brings its grid up to TopMetal1 pins, and a macro grid joins them to
the TopMetal2 straps that cross the slice. The TopMetal1 straps of the top do
not run over the slices. The slice's abstract leaves TopMetal1 free between
the slice's straps, so the floorplan holds the grid off the slices with a
TopMetal1 obstruction that it removes once the grid is built.

The specification's static IR drop of 3% per rail is shared between the
levels, because their drops add: 1.0% for the slice from its TopMetal1 pins
down, and 2.0% for the top from its TopMetal2 pins to the slice pins and the
top's own cells.

Routing
~~~~~~~

Signals use Metal2 to TopMetal1, and TopMetal2 carries only the supply. The
slice's abstract blocks Metal1 to Metal5 over the whole slice, and TopMetal1
only over the slice's 49 upright supply straps, since the slice routes its
signals on Metal2 to Metal5. TopMetal1 runs upright, so the tracks between
the straps add nothing across the strip, and every horizontal top net runs
in the strip or the south margin on Metal3 and Metal5.

With the global router's reserve of 0.2 on Metal2, 0.15 on Metal3 and 0.05
above, a vertical cut through the strip offers about 1,300 horizontal tracks
where no line buffer stands and about 1,160 under one. The nets across a cut
are:

========================================  ==============  ==============
nets                                      top-p2, x 2400  top-p3, x 2200
========================================  ==============  ==============
record buses, receivers to merger         273             141
zone flags and drain, merger to output    337             237
line buffer data and address              122             36
configuration, status and pass start      151             151
merger's and output unit's own nets       249             185
stream, output unit to pins               43              0
clock and scan                            33              31
other                                     100             84
all                                       1,308           865
========================================  ==============  ==============

Each column is the busiest cut of its placement. That of top-p2 lies under
``u_line_buffer1``, and that of top-p3 in the merger, where no buffer stands,
and it takes two thirds of the tracks there. Any placement must carry the records of two slices and the
configuration and status buses across the middle of the strip, about 420
nets, so the outline leaves room for the rest.
