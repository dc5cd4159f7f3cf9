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
by side against the north edge, in R0, so that their pins face south. The
149.76 um gap between them is centred on the middle of the width that the
keep-out leaves (x = 2,239.68 um), which puts ``u_line_buffer0`` at x =
1,380.32 um and ``u_line_buffer1`` at x = 2,314.56 um, both at y = 1,243.62 um
on a row boundary. The output unit and the stream pins use the gap, and the
merger sits under the buffers.

Receiver regions
~~~~~~~~~~~~~~~~

Each slice's record receiver and control, with its stop gate, is held in a
region over the slice's north pins. The region spans the pins' x range plus
10 um at each side and 151.2 um (40 rows) upwards from the slice's top edge.
Its members are the cells named ``u_receiverN.*`` and ``u_controlN.*``, and
every gate whose loads all lie in that group. With the current netlist each
region holds about 730 cells at 52% of its area.

The global placer does not take regions yet, so the flow places without them,
moves each region's members into its box in their placed order, places the
other cells again around them, and legalises with the regions in force.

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
not run over the slices.

The specification's static IR drop of 3% per rail is shared between the
levels, because their drops add: 1.0% for the slice from its TopMetal1 pins
down, and 2.0% for the top from its TopMetal2 pins to the slice pins and the
top's own cells.

Routing
~~~~~~~

Signals use Metal2 to TopMetal1, and TopMetal2 carries only the supply. Across
the strip only Metal3 and Metal5 run horizontally, and over the line buffers
only Metal5. About 1,000 nets cross the middle of the strip (the four 128-bit
record buses, the merger's zone maps, the line buffers' data and the
configuration), so the top keeps less reserve on the lower layers than the
slice does (0.4 on Metal2, 0.3 on Metal3, 0.1 above) and spreads its cells
over the strip with a placement density of 0.35.
