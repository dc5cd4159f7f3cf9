Balaka-HPU integration notes
============================

Balaka-HPU (``hpu_top``) is delivered as one hard block. It turns the events
of the sensor's four TDC groups into one 128-bit record per zone and streams
the records to the CSI-2 packetizer in raster order. Four hardened copies of
``hpu_slice`` sit in a row along its south edge, and two line buffers and the
top logic lie along its north edge. It holds about 81,000 placed cells and 18
SRAMs (an estimate).

The block is not signed off yet, and none of its views has been built. Every
figure on this page is a target from the requirements or an estimate from
the floorplan and the clocking notes (Balaka-HPU clocking and resets) until a
run record gives the measured value.

What the chip team receives
---------------------------

========================  ====================================================
view                      content
========================  ====================================================
GDS                       the block's layout, slices and SRAMs included
LEF                       outline, pins, obstructions and supply pins
Liberty                   slow corner (1.08 V, 125 °C) and fast corner
                          (1.32 V, −40 °C)
netlist                   final Verilog netlist of ``hpu_top`` and
                          ``hpu_slice``
SPEF                      one for each corner, maximum and minimum RC
SDC                       one for each mode, ``func`` and ``shift``
reset release report      each clock domain's release time, recovery and
                          removal at both corners
========================  ====================================================

Outline and pins
----------------

The outline follows from the slice's: 4,779.36 x 1,368.36 um (3.49:1) for a
slice of 1,154.88 x 1,005.48 um, with the four slices in a row 20.16 um above
the south edge and 39.84 um apart (Balaka-HPU top floorplan notes). A larger
slice grows the block in both directions.

==================  =================================================  ==================================
group               ports                                              edge
==================  =================================================  ==================================
core clock          ``core_clk``                                       north, between the line buffers,
                                                                       x = 3,241 to 3,391 um
output stream       ``out_data[63:0]``, ``out_valid``,                 north, between the line buffers
                    ``out_frame_start``, ``out_line_end``,
                    ``out_ready``
chip reset          ``rst_n``                                          north
pass control        ``pass_start``, ``pass_frame``                     north, west part
register ring       ``ring_clk``, ``ring_in``, ``ring_out``            north, west part
events, group N     ``tdc_clkN``, ``evN_valid[1:0]``,                  south, under slice N's logic strip
                    ``evN_zone[1:0]``, ``evN_bin[15:0]``,
                    ``evN_pass_end``
test                ``test_mode``, ``scan_en``, ``scan_in[19:0]``,     west
                    ``scan_out[19:0]``
==================  =================================================  ==================================

The east edge and the fuse-bank keep-out carry no pins. The meaning of each
port is in the Balaka-HPU interface, Top ports.

Clocks
------

==============  ===================  ==============================  ===================
clock           period               insertion                       skew
==============  ===================  ==============================  ===================
``core_clk``    7.30 ns (137 MHz)    at most 5.1 ns to every flop    0.8 ns over the
                                     and SRAM clock pin, about       block, 0.6 ns
                                     3.6 ns planned                  within a slice
``tdc_clkN``    8.00 ns (125 MHz),   at most 2.7 ns, about 1.5 ns    0.5 ns
                may stop             planned
``ring_clk``    50 ns (20 MHz)       no target                       no target
==============  ===================  ==============================  ===================

The three kinds of clock are asynchronous to each other. Each clock is timed
with 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% OCV.

The 5.1 ns cap keeps the block's core_clk insertion in balance with the TDC
array and the packetizer, which take core_clk from the same PLL. The stream's
budgets below count from the mean clock arrival at the block's port
registers, so the packetizer's registers must be clocked at that arrival,
about 3.6 ns at the slow corner. The clock tree report will give the measured
figure. A tdc_clk must stop and start in whole cycles, with no shortened
high or low phase.

Port budgets
------------

==============================  ============  ==============================  ========================
ports                           clock         budget                          counted from
==============================  ============  ==============================  ========================
``evN_*``                       tdc_clkN      inputs change 0.8 to 3.6 ns     the tdc_clkN pin
                                              after the edge
``out_data``, ``out_valid``,    core_clk      output delay 3.3 ns             mean arrival at the
``out_frame_start``,                                                          port registers
``out_line_end``
``out_ready``                   core_clk      input delay 3.6 ns              mean arrival
``pass_start``,                 core_clk      input delay 4.0 ns              mean arrival
``pass_frame``
``ring_in``                     ring_clk      input delay 20 ns               the ring_clk pin
``ring_out``                    ring_clk      output delay 20 ns              the ring_clk pin
``scan_in``, ``scan_out``       all, shift    10 ns each way                  mean arrival
``test_mode``, ``scan_en``      none          static                          none
``rst_n``                       none          asynchronous, low for at        none
                                              least 21.9 ns
==============================  ============  ==============================  ========================

Inputs are timed with a sg13g2_buf_4 driver, and outputs with a 20 fF load.
Minimum delays are 0 ns apart from the event inputs. Sign-off holds the port
registers within 300 ps of the mean arrival at both corners.

Reset
-----

``rst_n`` asserts asynchronously and must stay low for at least three
core_clk periods (21.9 ns). Each clock domain then releases through its
synchroniser, on an edge of its own clock. The requirement is that the last
flop is released within six core_clk cycles (43.8 ns) of ``rst_n`` rising.

====================  ====================================  ===============
domain                released                              six cycles
====================  ====================================  ===============
core_clk, top and     3rd edge, 4th with metastability,     met
slices                about 33 ns at most
tdc_clkN, running     3rd edge, 4th with metastability,     met
                      about 36 ns at most
tdc_clkN, stopped     4th edge after the clock starts       not met
ring_clk              3rd edge, up to 150 ns (200 ns with   not met
                      metastability)
====================  ====================================  ===============

The two misses are accepted, because a flop released on another clock's
edge would not be safe. They stand in the reset release report and the
pending list with their figures. At chip level they mean:

- A slice ignores events until it has cleared its banks, 256 core_clk cycles
  after its release. Passes started in the first 1.9 us or so after
  ``rst_n`` rises reach no slice, and their zones come out as no-data
  records.
- A group whose tdc_clk is stopped at the release delivers no events until
  four of its edges after the clock starts.
- The ring node may leave reset up to 200 ns after ``rst_n`` rises, so the
  configuration master should send its first frame no earlier.

After reset the taps, ambient window and threshold are zero, and records
carry no peaks until the configuration has been written and committed.

Pass protocol
-------------

The sensor's sequencer must respect these rules (Balaka-HPU specification,
Pass control and Pass sequencer):

- ``pass_start`` pulses are at least 1,150 core_clk cycles (8.40 us) apart.
- The markers of one group on ``evN_pass_end`` are at least 8.40 us apart,
  which is 1,050 tdc_clk cycles.
- The ``pass_start`` of pass p comes before its marker reaches any
  ``evN_pass_end`` pin.
- No more than two passes are started and not yet closed by a marker.
- ``pass_frame`` goes high with the ``pass_start`` of pass 0 of a frame. A
  frame is 192 passes.
- Events in the same tdc_clk cycle as a marker belong to the pass that the
  marker closes.

A closer marker stalls the slice's event FIFO, and events that then find it
full are dropped and counted in the slice's LOST register.

Output stream
-------------

Each record leaves as two 64-bit words, bits 63:0 first. Words come in raster
order one band at a time, where a band is two zone rows, 128 zones and 256
words: row 2b from column 0 to 63, then row 2b+1. ``out_frame_start`` marks
the first word of band 0 and ``out_line_end`` the last word of each row. A
word stays on ``out_data`` with its marks until ``out_valid`` and
``out_ready`` are high together. A band always holds 128 zones, and a zone
whose pass was lost or whose slice was stopped comes out as a no-data record
(bit 127 set). The record layout is in the Balaka-HPU specification, Record
format.

A band is offered once every 8 passes, at least 9,200 cycles apart, and takes
256 cycles while ``out_ready`` stays high. The packetizer should take each
band well within those 8 passes. A band still draining when the next one
closes holds records in the top, the slices then stall, and events are lost.

Register ring
-------------

Balaka-HPU is node 1 of the configuration ring. The node delays ``ring_in`` by
one ring_clk cycle onto ``ring_out`` and decodes 36-bit frames, sent first
bit first, with at least two idle (low) bits between frames. A frame holds a
start bit, a write bit, the node number (4 bits), the register address (6
bits), 8 turnaround bits and 16 data bits (Balaka-HPU specification, Register
ring). An access with its idle bits takes 38 bits, 1.9 us at 20 MHz. The
registers are listed in the Balaka-HPU interface, Registers. Writes go to
shadow registers and take effect from the first pass start after a write to
``COMMIT``.

Shift mode
----------

In shift all six clock pins carry 25 MHz in phase, and ``test_mode`` and
``scan_en`` are 1. ``test_mode`` opens the stop gates, holds the soft resets
inactive and bypasses the reset synchronisers, so all resets follow the
``rst_n`` pin, which must stay high while the chains shift. Each of the 20
chains stays inside one clock domain.

==================================  =========================================
scan_in and scan_out bits           chains
==================================  =========================================
4i to 4i+2                          core_clk of slice i
4i+3                                tdc_clk of slice i
16 to 19                            top, three core_clk and one ring_clk
==================================  =========================================

In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Power and IR drop
-----------------

Static IR drop is held to 3% of the supply on each rail in all, 1.0% inside
each slice and 2.0% in the top. The slices' grid is on Metal5 and TopMetal1,
and the top joins their TopMetal1 pins from TopMetal2. The block's supply
pins are on TopMetal2, and the analysis feeds each rail there, so the drop
in the chip's grid up to those pins is not part of the 3%. Signals inside the
block route up to TopMetal1, and TopMetal2 carries only the supply grid.

Fuse-bank keep-out
------------------

A 300 um square at the north-east corner is kept free for the fuse bank
(defect map and TDC trim), which sits there next to its programming pads. The
block places no cells, wires or pins inside it on any layer, and the square
ends 40 um above slice 3. Since the block surrounds it on the west and south,
the fuse bank's connections must leave through the north or east side of the
square.

Not yet available
-----------------

- The views listed above and the reset release report. None has been built.
- Sign-off of the slice and the top. The block is not signed off, and the
  netlist soak has not run.
- Measured clock insertion and skew from a routed and extracted top. The
  placed top with its clock tree gives core_clk insertions of 2.90 to 3.78 ns
  at the slow corner and a mean of 3.49 ns at the top's registers, which the
  packetizer should match (Balaka-HPU clocking and resets, Top tree as built).
- How the LEF describes the keep-out. Pin positions and layers are in the
  top floorplan notes.
- Scan chain lengths, power and IR-drop figures.
