Balaka-HPU integration notes
============================

Balaka-HPU (``hpu_top``) is delivered as one hard block. It turns the events
of the sensor's four TDC groups into one 128-bit record per zone and streams
the records to the CSI-2 packetizer in raster order. Four hardened copies of
``hpu_slice`` sit in a row along its south edge, and two line buffers and the
top logic lie along its north edge. It holds 18 SRAMs, four slices of 21,262
synthesised cells each and a top of 10,023 (run repair-r2).

Both levels were built from the design and flow files of commit 7da9df8
(run repair-r2), and ``make handoff`` builds the views below from that run's
final databases. ``signoff run --release`` passes on both levels at commit
38fd66e, which adds the recorded figures only. Release 1.0 (commit c429ded,
Balaka-HPU release 1.0) is the earlier RTL and its layout. Every measured
figure on this page names the run that made it. The others are targets from
the specification.

What the chip team receives
---------------------------

``make handoff`` writes these files to ``build/handoff/``.

=========================  ===================================================
file                       content
=========================  ===================================================
``hpu_top.gds``            the block's layout, with the slices and SRAMs in it
``hpu_top.lef``            abstract: outline, pins, obstructions and supply
                           pins
``hpu_top_slow.lib``,      timing views of the func mode at the slow corner
``hpu_top_fast.lib``       (1.08 V, 125 °C) and the fast corner (1.32 V,
                           −40 °C), written in one session per corner
``hpu_top.v``,             final netlists; ``hpu_top`` instantiates
``hpu_slice.v``            ``hpu_slice`` four times
``hpu_top_slow.spef``,     extracted parasitics of the top at each corner
``hpu_top_fast.spef``
``hpu_slice_slow.spef``,   extracted parasitics of the slice at each corner,
``hpu_slice_fast.spef``    one file for all four copies
``hpu_top_func.sdc``,      each mode's constraints as sign-off reads them
``hpu_top_shift.sdc``
``hpu_slice_slow.lib``,    the slice's own timing views and abstract, against
``hpu_slice_fast.lib``,    which the SDC files were written (each slice is a
``hpu_slice.lef``          cell there)
``hpu_top_resets_slow``    the reset release report of each corner: for each
``.txt``, ``hpu_top_``     domain, how it is released, the time from the
``resets_fast.txt``        release of ``rst_n`` to the last flop released
                           against 6 core_clk cycles, and the worst recovery
                           and removal slack
=========================  ===================================================

The Liberty views leave out the input drivers and set the clocks' source
latency to 0, so each arc counts from the block's clock pin, with the
block's own clock tree inside the arc. There is no Liberty view of shift.
VDD and VSS are pg_pins on the corner's voltage map (1.08 V slow, 1.32 V
fast).

``make handoff`` ends with a read check of the views in the installed tools
(``make handoff-check``). OpenROAD reads the LEF over the kit's technology
LEF with no warning; the macro must be a BLOCK of the GDS's outline, with
VDD and VSS on TopMetal2 and the same signal pins as the Liberty. OpenSTA
then reads, for each corner and mode, the Liberty, the netlist linked with
the slices as their Liberty cells, the block's SPEF and the mode's SDC; any
warning fails it, since a name that matches nothing drops its constraint,
and the netlist's ports must be the Liberty's pins. It was seen to fail on
the Liberty as the timer first wrote it (VDD and VSS as signal inputs), on
an SDC that names a missing port, and on a LEF without one scan input.

Read flat, with ``hpu_slice.v`` in place of the slice's Liberty, the SDC's
exceptions on each slice's ``rst_n`` pin name a hierarchical pin, and the
timer drops them with a warning (``'u_slice0/rst_n' is not a valid
endpoint``). The project's flat timing check restates them through the pin
(``scripts/timing_session.tcl``, flat exceptions): a maximum delay of
1.5 core_clk periods, the top's bound to the pin and the slice's bound from
it to its synchronisers added, and no hold check. It also restates the
slice's own tdc_clk to core_clk crossing bounds, which the top's SDC leaves
inside the slice's Liberty view. A flat chip-level analysis needs the same.

The SPEF files are the ECO's extraction of each level's final round: the
kit's nominal rules with sign-off's via resistances, and capacitance scaled
by 1.12 for the slow corner and by 0.88 for the fast corner.

The SDC files are written out by the timer after it has read the project's
constraints, with every name and delay resolved, so they need no script of
the project. ``test_mode`` and ``scan_en`` are held by case analysis, at 0 in
func and at 1 in shift.

The reset release reports are the project's own check (``make
check-reset-top``) on the final database, less the tool's banner.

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

The slow corner is 1.08 V and 125 °C, the fast corner 1.32 V and −40 °C. The
measured figures come from the project's clock report (``make
check-clocks-top`` and ``make check-clocks-slice``) on the routed and
extracted databases.

==============  ===================  ===========================  ====================================
clock           period               target                       measured
==============  ===================  ===========================  ====================================
``core_clk``    7.30 ns (137 MHz)    insertion at most 5.1 ns to  3.454 to 4.072 ns, skew 0.617 ns
                                     every flop and SRAM clock    (slow), 1.437 to 1.834 ns, skew
                                     pin, skew 0.8 ns over the    0.397 ns (fast), 0.520 ns within
                                     block and 0.6 ns within a    each slice (slow), run repair-r2
                                     slice
``tdc_clkN``    8.00 ns (125 MHz),   insertion at most 2.7 ns,    1.413 to 1.525 ns, skew 0.111 ns
                may stop             skew 0.5 ns                  (slow), 0.599 to 0.644 ns, skew
                                                                  0.045 ns (fast), each group, run
                                                                  repair-r2
``ring_clk``    50 ns (20 MHz)       none                         3.631 to 3.761 ns (slow), 1.524 to
                                                                  1.587 ns (fast), run repair-r2
==============  ===================  ===========================  ====================================

The three kinds of clock are asynchronous to each other. Each clock is timed
with 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% OCV.

The 5.1 ns cap keeps the block's core_clk insertion in balance with the TDC
array and the packetizer, which take core_clk from the same PLL. The stream's
budgets below count from the mean clock arrival at the block's port
registers, so the packetizer's registers must be clocked at that arrival.
Sign-off's clock check reads that mean over the 94 core_clk port registers
as 3.697 ns (slow), 2.300 ns (typical) and 1.534 ns (fast), with every one of
them within 0.159, 0.101 and 0.067 ns of it (run repair-r2). The
func SDC counts the budgets from the clock pin of one register at core_clk's
mean arrival, the top's reset distribution register
(``-reference_pin [get_pins {u_core_reset.distribution$_DFF_PN0_/CLK}]`` in
``hpu_top_func.sdc``), and a timing report of that pin at each corner gives
the figure to match.

A tdc_clk must stop and start in whole cycles, with no shortened high or low
phase. It may stop right after the edge that samples the group's last event
or marker, because the slice writes every entry on the edge that samples it.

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
registers within 300 ps of the mean arrival at both corners, and its clock
check passed in run repair-r2.

Reset
-----

``rst_n`` asserts asynchronously and must stay low for at least three
core_clk periods (21.9 ns). The requirement is that the last flop is
released within six core_clk cycles (43.8 ns) of ``rst_n`` rising. The
reset release report of run repair-r2 passes every domain at both corners,
recovery and removal included. Its release times at the slow corner are
these.

====================  ==========================================  ===============
domain                released                                    six cycles
====================  ==========================================  ===============
core_clk, top         3rd edge, 4th with metastability, last      met
                      flop 32.3 ns (39.6 ns) after ``rst_n``
core_clk, slices      3rd edge, 4th with metastability, last      met
                      flop up to 33.0 ns (40.3 ns)
tdc_clkN, running     at the release, through the reset tree      met
or stopped            alone, behind the closed clock gate
ring_clk              at the release, through the reset tree      met
                      alone, behind the closed clock gate
====================  ==========================================  ===============

The core_clk domains release through a synchroniser of two stages and a
distribution register, on an edge of core_clk. The ring_clk and tdc_clk
flops are released straight from ``rst_n`` while their clock gate is closed,
and the report measures their release as the arrival of ``rst_n`` at their
reset pins. The gate's enable comes through a two-stage synchroniser that
the reset clears, so the gate opens on the third edge of the domain's clock
after the release at the earliest, or once a stopped clock runs (Balaka-HPU
specification, Resets). A stopped tdc_clk therefore does not hold its domain
in reset.

At chip level this means:

- A slice takes no events until it has cleared its banks. It raises
  ``stat_ready`` at most 270 core_clk cycles (1.97 us) after its core_clk
  reset is released (Balaka-HPU specification, Pass control). Passes started
  before then reach no slice, and their zones come out as no-data records.
- A TDC group's events are written only once its slice's tdc_clk gate is
  open, from the third tdc_clk edge after the release, or after the clock
  starts if it was stopped.
- The ring node's gate opens on the third ring_clk edge after the release at
  the earliest. The configuration master must send no frame until 5 ring_clk
  cycles (250 ns) after ``rst_n`` rises (Balaka-HPU specification, Register
  ring).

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
A slice whose pass queue is then full discards the next passes, and their
zones come out as no-data. A band comes out once every slice has handed over
the passes that it took, with no further pass start, so the last band of a
capture is never held.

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
``scan_en`` are 1. ``test_mode`` opens the stop gates and the ring_clk and
tdc_clk gates, holds the soft resets inactive and bypasses the reset
synchronisers, so all resets follow the ``rst_n`` pin, which must stay high
while the chains shift. Each of the 20 chains stays inside one clock domain.
The chain lengths were measured by the scan shift check, in which all 20
chains shift clean (make check-scan-top, run repair-r2; the slice's chains
also in make check-scan-slice).

==========================  ================================  =============
scan_in and scan_out bits   chain                             flops
==========================  ================================  =============
4i, 4i+1, 4i+2              core_clk of slice i               928 each
4i+3                        tdc_clk of slice i                393
16, 17, 18                  core_clk of the top               708, 708, 707
19                          ring_clk of the top               61
==========================  ================================  =============

While ``scan_en`` is 1, every scan flop takes its scan input. For capture
``scan_en`` goes to 0, and the tester must pulse the TDC clocks
(``tdc_clk0`` to ``tdc_clk3``) and ``core_clk`` in separate capture cycles.
At the top core_clk reaches the slices' flops 1.9 to 2.7 ns after tdc_clkN
(slow corner, run repair-r2), so a core_clk flop inside a slice that is fed
from a tdc_clk flop would take the new value if both clocks pulsed together.
``core_clk`` and ``ring_clk`` may pulse together, because shift timing at
the top, D pins included, passes between them. No capture mode is timed. The
block's modes are func and shift, and the capture procedure rests on the
reasoning in Balaka-HPU clocking and resets, Shift mode.

A flat shift analysis at chip level must allow for the kit's Liberty, which
gives the setup and hold arcs of a scan flop's D pin no condition on SCE. The
D pins of scan flops whose SCE is at constant 1 must be taken out of timing,
as the project's flat check does (Balaka-HPU clocking and resets, Shift
mode). Without that the analysis reported hold misses of -2.148 ns (slow) and
-1.029 ns (fast) at 176 D pins inside the slices (run top-r1f). With it, flat
shift timing passes with hold +0.230 ns (slow) and +0.052 ns (fast) (run
repair-r2). A flat
analysis also needs each slice's own exceptions against the top's clocks
(Balaka-HPU clocking and resets, Netlists and parasitics).

In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Power and IR drop
-----------------

Static IR drop is held to 3% of the supply on each rail in all, 1.0% inside
each slice and 2.0% in the top. The slices' grid is on Metal5 and TopMetal1,
and the top joins their TopMetal1 pins from TopMetal2. The block's supply
pins are on TopMetal2, and the analysis feeds each rail there, so the drop
in the chip's grid up to those pins is not part of the 3%. Signals inside the
block route up to TopMetal1, and TopMetal2 carries only the supply grid.

The figures below are sign-off's, with the power for the testbench's
workload.

=====================================  ==========================  ==========
figure                                 measured                    run
=====================================  ==========================  ==========
power, top with its four slices        169.76 mW                   repair-r2
power, one slice                       36.26 mW                    repair-r2
static IR drop in the top, from the    0.091% VDD, 0.103% VSS      repair-r2
TopMetal2 pins
static IR drop in the slice            0.077% VDD, 0.102% VSS      repair-r2
=====================================  ==========================  ==========

Fuse-bank keep-out
------------------

A 300 um square at the north-east corner is kept free for the fuse bank
(defect map and TDC trim), which sits there next to its programming pads. The
block places no cells, wires or pins inside it on any layer, and the square
ends 40 um above slice 3. Since the block surrounds it on the west and south,
the fuse bank's connections must leave through the north or east side of the
square.

The LEF leaves the square open: on each layer from Metal1 to TopMetal2 the
obstruction covers the outline less the square, and no pin shape lies in it
(``make handoff`` stops otherwise).

Known limits
------------

- Density. Sign-off's DRC did not check it at either level.
- The kit's extra DRC rules, the latch-up part included, ran on the slice in
  its record run of repair-r2 and passed. They have not run on the top's
  layout of repair-r2. Its record run left out DRC, and its release run
  passed DRC without the extra rules, which a release leaves out at this
  size.
- Timing of a capture cycle. No capture mode is timed (see Shift mode).
- The Liberty views cover the func mode only; shift is given by its SDC.
- The soak on the final netlists is a zero-delay simulation with cell
  functions from the kit's Liberty: it covers function, not timing.
