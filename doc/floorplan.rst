Balaka-HPU floorplan
====================

hpu_slice
---------

The slice is a rectangle of 1,154.88 x 1,005.48 um. Its four banks stand in a
column on the east side, and a logic strip of 419.52 um runs along the west
side. Events enter at the south edge under the strip, and everything that
talks to the top leaves at the north edge over the strip. The flow that builds
it is in ``flow/hpu_slice/`` and the placement is checked by
``scripts/check_floorplan.tcl``.

Data flow and regions
~~~~~~~~~~~~~~~~~~~~~

We follow the data flow from south to north:

- The event FIFO sits at the south end of the strip, above the event pins.
- Lane 0's banks (A0 mirrored with its pins up, B0 above it with its pins down)
  stand on the south edge of the core and face each other across a 101.17 um
  channel. The channel holds lane 0's accumulator, the read registers, both
  banks' port muxes and the tie cells of the banks' test pins.
- Lane 1's pair sits 40.69 um higher in the same way.
- The scan datapath fills the middle of the strip and the margin above the
  column. The record unit and the port registers sit at the north end of the
  strip, under the north pins.

Nothing can be routed upright over a bank, because the macros block Metal1 to
Metal4 and Metal5 runs across. A cell between two banks therefore reaches the
rest of the slice only around the column. The first placement had the column
centred, with margins above and below it and cells between the pairs. Its
global route overflowed 939 times, 698 of them upright over the banks. With
the column on the south edge, the gap between the pairs kept free and one
margin at the north, the overflow is 0 (runs slice-p1 and slice-p2).

The placer and ``repair_design`` count no banks in their wire lengths, so
they leave some cells east of the strip on the far side of a bank from their
other pins, and logic that serves both lanes is wired across the column. Each
such net must run around the column through the strip. At placement global
route finds those detours, but once the clock trees, reset trees and hold
buffers fill the channels it left them over lane 1's banks, with 224 to 345
overflows in slice-r2's first routes. Global route now keeps less room in
reserve: adjustments of 0.4 (Metal2), 0.3 (Metal3) and 0.1 (Metal4 and
Metal5) in place of 0.65, 0.5 and 0.15 route the same placement without
overflow, with Metal4 at 9% usage. The placement stage also moves each cell
east of the strip whose other pins there all lie in one band beyond a bank
into that band, at the same x. The final placement had no such cell.

The detours also cost time. In slice-r2 the placer had filled the channels'
spare room with detector and FIFO logic (25,900 um² of cells that serve no
lane), and their nets to the strip and the north margin ran up to 800 um
around the banks. Global route then read -1.95 ns of setup before repair,
against +0.07 ns after the tree, and the extracted slice still missed by
0.76 ns after three ECO rounds. Global placement now sees a partial blockage
over each channel beyond its first 40 um, which lets it fill 40% of the
sites there. The lane's own accumulator, port muxes and read registers still
fit, while other logic stays in the strip and the north margin (1,600 um²
left in the channels). The blockages are removed after global placement,
because the detailed placer reads them as hard.

Logic that serves both lanes still sits in one channel and drives the
other. In the first route with the blockages a 1x gate in lane 0's channel
drove lane 1's bank address over a 700 um detour, with 3.3 ns of slew. After
legalisation each net whose driver lies east of the strip and whose loads
lie in another band, more than 200 um of detour away, gets an
``sg13g2_buf_8`` beside its driver (102 nets). Global route then read
-0.80 ns before repair, and the routed slice met setup with +0.29 ns before
the ECO (run slice-r3).

====================  ====================  ==========  ========  ==============
region                x (um)                y (um)      cells     density
====================  ====================  ==========  ========  ==============
logic strip           10.08 to 429.68       full core   15,094    57.1%
lane 0 channel        429.68 to 1,144.80    148.31 to   2,069     57.0%
                                            249.48
gap between pairs     429.68 to 1,144.80    386.45 to   0         kept free
                                            427.14
lane 1 channel        429.68 to 1,144.80    564.11 to   2,214     57.3%
                                            665.28
north margin          429.68 to 1,144.80    802.25 to   5,119     56.1%
                                            994.14
====================  ====================  ==========  ========  ==============

Densities are cell area over the region's free area, which leaves out the
banks and the keep-outs along their pin edges. No region may start above 65%.
That bound is read on the placed database, where it leaves room for the
clock and reset trees, hold cells and repair. After routing, each region's
density is a figure reported beside it, not a second bound (Balaka-HPU
specification, Physical targets): run slice-r3 (commit 0bb7b35) routed the
logic strip to 68.3% and the north margin to 67.7%, from 63.9% and 63.5% at
placement, with no routing violation and SIGNOFF PASS. ``make checks-slice``
judges the placed database and reports the routed one.

Sizes
~~~~~

The core starts 10.08 um from the west and east edges and 11.34 um from the
south and north edges, so that it sits on the 0.48 um site grid and the
3.78 um rows. The bank column is derived as follows.

=============================  ============  ======================================
item                           size (um)     derivation
=============================  ============  ======================================
bank                           702.83 x      the macro's LEF
                               136.97
column height                  790.91        4 banks, 2 channels and the gap, each
                                             bank's lower edge on a row boundary
channel                        101.17        at least 100, rounded up to whole rows
gap between pairs              40.69         at least 40, rounded up to whole rows
north margin                   191.89        core height 982.80 less the column
strip width                    419.52        core width 1,134.72 less the bank and
                                             a 12.29 um east margin, on the site
                                             grid
=============================  ============  ======================================

Utilisation
~~~~~~~~~~~

We measure utilisation as the standard-cell area of the placed scan netlist
over the core area that the banks leave free.

- The first cut assumed 287,000 um² of cells. The first synthesis gave about
  3,200 flops instead of 1,900, and the placed scan netlist reached
  420,900 um², which is 76% of the first cut's free 553,900 um².
- The current RTL (``TAPS`` = 6) synthesises to 19,900 cells without the
  synthesis buffers. Scan replacement turns its 3,144 flops into
  ``sg13g2_sdfrbpq_1`` (63.5 um² each, 199,700 um² in all). Tie cells
  (2,050, 14,900 um²) and port, timing-driven and repair buffers (2,482,
  22,000 um²) bring the placed netlist to 24,507 cells and 382,860 um².
- The core is 1,134.72 x 982.80 = 1,115,200 um². The banks take 385,070 um²,
  which leaves 730,140 um² free, so the slice starts at 52.4%.
- The floorplan check accepts 48 to 56%. The tree, hold repair and later
  timing repair add 15 to 20% of area, so 56% ends near 65% at routing, and
  below 48% the outline would be larger than the logic needs. The densest
  regions start higher than the whole (63.9% and 63.5% in run slice-r3)
  and route above 65%, which the bound allows, since it is a starting bound.
- A larger outline (run slice-u1, 1,175.04 x 1,028.16 um) starts at 49.4%,
  off the specification's 52%, and is not taken; it stays recorded as the
  probe that it was.

The outline keeps the top's 3.5:1 shape. With a slice of w x h, the top is
(4w + 160) x (h + 360) um, so the slice must satisfy w = 0.875 h + 275 um.
The slice height of 1,005.48 um gives the width of 1,154.88 um and a top of
about 4,780 x 1,365 um.

Keep-outs
~~~~~~~~~

- Along each bank's pin edge, two rows (7.56 um) are kept free of cells. The
  190 used pins and the tied test pins of each edge sit on Metal2 at about
  1.9 um pitch, and the band lets the router reach them on Metal2 and Metal3
  without detours.
- Rows stop 3.84 um (eight sites) short of the banks' west and east ends.
  At 1.92 um the filler's N-well came within 1.8 um of the banks' own
  (NW.b1, 62 markers in slice-r2).
- Rows that come within 1 um of a bank's upper or lower edge are cut. The
  lower edges of A1 and both B banks fall on row boundaries, and the rail of
  the row below ran over the macro's Metal1 there (M1.b and M1.e markers and
  two LVS shorts in slice-r2).
- The gap between the pairs is a placement blockage and serves as a routing
  channel.

Pins
~~~~

All signal pins are on Metal4 at a pitch of 0.96 um (two tracks), and their
groups are 4.80 um apart. The north row spans 261 um and the south row
20 um, each centred over the strip.

=======  ===========================================================  ======
edge     pins, west to east                                           count
=======  ===========================================================  ======
north    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``;       253
         ``pass_start``, ``pass_index``, ``stop_req``; ``cfg_*``;
         ``core_clk``, ``rst_n``; ``stat_*``; ``rec_ready``,
         ``rec_valid``, ``rec_data``
south    ``ev_bin[7:0]``, ``ev_zone[0]``, ``ev_valid[0]``,             22
         ``tdc_clk``, ``ev_pass_end``, ``ev_valid[1]``,
         ``ev_zone[1]``, ``ev_bin[15:8]``
=======  ===========================================================  ======

Routing grid and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5. The kit's tracks miss the cell grid, so
Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y.

- Metal1 rails (0.44 um) follow the rows.
- Upright TopMetal1 straps, 2.2 um wide at a 50.4 um pitch, join the rails
  through stacked vias. They are the slice's supply pins, which the top
  reaches from TopMetal2.
- Each bank's VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over its
  whole height. Flat Metal5 straps, 2.0 um wide, cross them with VDD and VSS
  alternating every 12 um, and meet the TopMetal1 straps above. The first
  placement had them every 6 um, which took a third of Metal5 over the banks.
  With an estimated bank current of a few mA, the drop along a strap between
  two TopMetal1 straps stays below 0.1 mV, so the wider pitch costs nothing.
- Both array supplies join VDD, so the slice has one supply and one ground.
