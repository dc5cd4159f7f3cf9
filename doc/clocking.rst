Balaka-HPU clocking and resets
==============================

Balaka-HPU has three kinds of clock. core_clk comes from the sensor PLL at
137 MHz and enters on the north edge between the line buffers, about 70%
along it from the west. It clocks the top's
registers and both line buffers, and it feeds four stop gates, one over each
slice, each of which is the root of its slice's tree. tdc_clk0 to tdc_clk3
enter at the south edge, each under its slice, and clock only that slice's
event FIFO write side. ring_clk enters at the north edge and
clocks the ring node alone. The three kinds are asynchronous, and each
crossing is a two-stage synchroniser, the event FIFO or the ring handshake
(Balaka-HPU specification, Clocks and resets).

Figures are for the slow corner (1.08 V, 125 °C, maximum RC) unless marked.
They come from the kit's Liberty tables and the platform's clock-wire RC, and
they stay estimates until the clock tree report and placed timing give the
measured values.

=============  ========  ==================  ========================  ====================
clock          period    enters              insertion target          skew target
=============  ========  ==================  ========================  ====================
core_clk       7.30 ns   north, east part    at most 5.1 ns to every   0.8 ns over the
                                             flop and SRAM clock pin   block, 0.6 ns
                                                                       within a slice
tdc_clkN       8.00 ns   south, under        at most 2.7 ns            0.5 ns
                         slice N
ring_clk       50 ns     north, west part    none                      none
shift, all     40 ns     all six pins        as in func                as in func
=============  ========  ==================  ========================  ====================

Each clock carries 0.22 ns of setup and 0.05 ns of hold uncertainty, and
timing uses 5% OCV derates, early and late.

Logic per stage
---------------

A register stage gets the period less the uncertainty and the capture
register's setup. The rest covers the launch register's clock-to-Q and the
logic, both of which take the 5% late derate.

==========================================================  =========
item                                                        ns
==========================================================  =========
period                                                      7.30
setup uncertainty                                           −0.22
setup of sg13g2_sdfrbpq_1 (moderate slews)                  −0.33
left for clock-to-Q and logic, derated                      6.75
the same before the derate (÷ 1.05)                         6.43
clock-to-Q of sg13g2_sdfrbpq_1 at about 30 fF               −0.46
logic per stage                                             5.97
==========================================================  =========

Synthesis therefore targets 6.0 ns of logic a stage. Launch and capture
registers whose clocks part 1 ns before the leaves lose another 0.1 ns to the
derate on the two branches, so placed timing will show about 5.9 ns on the
most widely separated pairs.

core_clk tree
-------------

We split the insertion along the longest path, the one to slice 0.

===================================  ========  ==================================
segment                              estimate  basis
===================================  ========  ==================================
top trunk, pin to slice 0's gate     1.8 ns    2.3 mm of repeated wire (below)
stop gate, sg13g2_slgcp_1            0.3 ns    0.26 to 0.32 ns into 23 to 30 fF
slice tree, pin to registers         1.5 ns    five levels at a fanout of 8 for
                                               about 1,900 registers, and up to
                                               1 mm of wire to the banks
total                                3.6 ns    3.8 ns with the late derate
===================================  ========  ==================================

This leaves 1.3 ns of the 5.1 ns cap after the derate.

The core_clk pin sits between the line buffers at about x = 2,190 um. Slice
0's clock pin is over its logic strip at about x = 180 um and 340 um below the
north edge, so the trunk runs about 2.0 mm west and 0.34 mm south. With the
platform's clock-wire figures (2.49 Ω/um, 0.145 fF/um), a sg13g2_buf_16 every
400 um drives 58 fF of wire and a 16 fF input. That stage takes about 0.17 ns
in the buffer and 0.03 ns in the wire, so 2.3 mm takes about 1.2 ns. The pin
buffer and two branch levels add about 0.35 ns, and the derate brings the
trunk to about 1.6 ns, inside the 1.8 ns budget. At a 200 um spacing the same
wire takes about 2.0 ns, so we place the trunk repeaters by script and leave
only the branches to the tree builder. The gates of slices 1 to 3 are 0.5 to
1.6 mm from the pin and are padded to the same arrival.

The slice tree has about 1,900 registers. The kit's fanout limit of 8 also
binds clock nets, so the leaves are clusters of 8 and the tree has four
levels of buffers under the input buffer at the pin.

The top's registers, the record receivers and the port registers included,
are balanced to the slices' registers at about 3.6 ns. A higher figure would
eat into the block skew, because the bank clocks already run early (below)
and the 128-bit record buses cross between slice and top registers.

=============================  ===================
sinks                          arrival
=============================  ===================
slice registers                3.6 ± 0.1 ns
top registers                  3.6 ± 0.1 ns
bank clock pins                3.2 ns (0.4 ns early)
=============================  ===================

This gives 0.5 ns of skew within a slice and over the block, against 0.6 ns
and 0.8 ns. We run the banks 0.4 ns early rather than the full 0.5 ns, since
0.5 ns would leave the slice's registers only 0.1 ns of spread.

Top tree as built
-----------------

The top's clock stage (``flow/hpu_top/cts.tcl``) builds the core_clk tree in
three parts and balances them at the slow corner against the slice's own
insertion, which ``make top-abstract`` measures on the routed slice from its
clock pin to its registers.

- Trunk. Each stop gate has its own chain of six ``sg13g2_buf_16`` from the
  core_clk pin, down through the gap between the line buffers and along the
  strip 175 um above the slices. Each gate sits just above its slice's clock
  pin. The near gates get ``sg13g2_buf_4`` pads in front of them until all
  four arrive within one pad of each other.
- Register tree. The top's registers hang from their own root next to the pin
  and are built by the tree builder. Pads in front of that root bring their
  mean arrival to the middle of the slices' spread, the gates' output plus the
  middle of the slice's insertion. The slice's insertion leans late (0.90 to
  1.62 ns with a mean of 1.43 ns), and balancing to its mean put the block's
  skew at 0.89 ns.
- Line buffers. Each line buffer's clock pin gets a buffer of its own, fed
  from the tree net that arrives about 0.4 ns before the registers' mean, for
  the macro's input hold and its read path.

ring_clk gets a tree of its own below its pin and below the ring clock gate.
The reset synchroniser's output of the top's core_clk domain and the rst_n
pin's net, which resets the ring node, get balanced trees of ``sg13g2_buf_4``
at a fanout of 8, built like clock trees (three and two levels).

Figures of run top-p2 after timing repair, slow corner, placement parasitics,
with the top's registers still balanced to the slices' mean:

==============================  ====================  =========================
sinks                           arrival (ns)          note
==============================  ====================  =========================
stop gates' CLK                 1.34 to 1.40          1 to 4 pads a gate
slices' clock pins              2.00 to 2.06
slice registers                 2.90 to 3.68          pin plus 0.90 to 1.62
top registers (2,128)           3.42 to 3.78          mean 3.49, 7 pads at root
line buffer clock pins          3.03 and 3.04         0.45 ns early
block                           2.90 to 3.78          skew 0.89 ns
ring_clk registers (61)         1.09 to 1.23
==============================  ====================  =========================

The largest insertion, 3.78 ns, is well inside the 5.1 ns cap. The block's
skew misses the 0.8 ns limit, because the slice's own spread from its pin is
already 0.72 ns and the top's registers sat at its late end. Centring them in
that spread, as the flow now does, should bring the block to about 0.78 ns.
These figures rest on the slice's timing views and on placement parasitics,
so they stay estimates until the top is routed and extracted.

Routed and extracted (run top-r1), core_clk's block arrives over 3.35 to
4.43 ns at the slow corner, a skew of 1.09 ns. The stop gates, balanced on
placement estimates, arrive 0.35 ns apart once their trunks are routed, so
they need balancing again on the extracted wires. The ring node's tree was
1.1 ns (fast) to 2.5 ns (slow) ahead of the top's registers, which shift mode,
with all clocks in phase, turned into hold misses between the two domains.
The ECO puts a chain of ``sg13g2_buf_4`` pads (20 in run top-r1) in front of
the ring clock's tree, which brings the ring node's mean arrival to within
0.03 ns of the top registers' mean.

The ECO (``flow/hpu_top/eco.tcl``) now balances core_clk on the extracted
wires in every round (run top-r1f):

- A ``sg13g2_buf_16`` drives each slice's clock pin from its stop gate (see
  Stop gates below). Without it the gate's 0.83 to 0.92 ns edge made the
  slice's own tree about 0.2 ns slower than its timing view says.
- Pads in front of each gate until the four slice pins are within half a
  pad (about 0.13 ns) of the latest.
- Pads in front of the register tree's root until the middle of the top
  sinks' spread, the line buffers' clock pins included, is within half a pad
  of the middle of the slices' registers' spread. The top's spread is
  0.54 ns and leans early, so balancing its mean, as the tree stage does,
  left the block at 1.0 ns.
- The ring clock's pads again, after the top's registers have moved.

Routed and extracted after two rounds (run repair-r2), the block arrives
over 3.454 to 4.072 ns at the slow corner, a skew of 0.617 ns, and over
1.437 to 1.834 ns at the fast corner (0.397 ns). The balance only adds
delay, so each round moves the whole tree a little later; the insertion
stays well inside 5.1 ns.

Banks
-----

Each bank (RM_IHPSG13_2P_256x32_c2_bm_bist) is read on port B and written on
port A, and the accumulator's loop from the read register to port A is one
cycle by requirement.

Read. The Liberty gives DOUT 5.28 to 5.32 ns after the clock at 10 fF, for
clock slews of 0.01 to 0.11 ns (5.34 ns at 0.19 ns). The 5% derate makes that
5.54 to 5.59 ns.

=====================================================  ===============
item                                                   ns
=====================================================  ===============
period less uncertainty and read register setup        6.75
DOUT, derated                                          −5.54 to −5.59
left for the wire to the read register                 1.16 to 1.21
the same with the bank clock 0.4 ns early              1.56 to 1.61
=====================================================  ===============

The read register therefore sits at the macro's DOUT pins, with no logic
between.

Input hold. At the slow corner the macro's hold on DIN and BM is 0.88 to
1.07 ns and on ADDR 0.72 to 1.00 ns, for slews of 0.06 to 0.19 ns. At the fast
corner it falls to 0.32 to 0.42 ns, so the slow corner sets the hold cells.
A register's clock-to-Q is 0.3 to 0.4 ns at light load. With the bank clock
0.4 ns early, the 0.05 ns hold uncertainty and the derates on about 0.8 ns of
diverging clock path, the data needs 0.44 to 0.54 ns of delay at the pin for
the largest hold.
That is one sg13g2_dlygate4sd3_1 or two sg13g2_dlygate4sd1_1 cells. A bank
has 84 signal inputs that switch (74 on port A, 10 on port B), so a slice has
at most 336 hold cells, fewer where one net feeds several pins.

Write. The increment loop ends at port A, whose setup is negative (about
−0.6 ns or better on DIN and BM). The period less the uncertainty and the
0.4 ns early capture, plus that 0.6 ns, leaves 7.28 ns, or 6.93 ns before the
derate. Less 0.46 ns of clock-to-Q and about 0.55 ns of hold cells, the
compare, forwarding mux and saturating increment get about 5.9 ns.

Ports on core_clk
-----------------

The budgets of the output stream and pass control count from the mean clock
arrival at the port registers, about 3.6 ns, since the packetizer is balanced
to the same insertion. Sign-off holds the port registers within 300 ps of
that mean at both corners.

=========================  ==========  =======================================
ports                      budget      left inside the block
=========================  ==========  =======================================
out_* outputs              3.3 ns      7.30 − 0.22 − 3.3 = 3.78 ns for
                                       clock-to-Q and the path to the pin
out_ready                  3.6 ns      7.30 − 0.22 − 3.6 − 0.33 = 3.15 ns
pass_start, pass_frame     4.0 ns      7.30 − 0.22 − 4.0 − 0.33 = 2.75 ns
=========================  ==========  =======================================

A port register may sit up to 0.3 ns from the mean, which comes off these
figures. The out_* registers sit in the output unit between the line buffers,
next to their pins, and pass_start and pass_frame are registered at their
pins.

Event inputs
------------

The event inputs change 0.8 to 3.6 ns after the tdc_clk edge at the pins, so
they are stable from 3.6 ns to 8.8 ns (the next edge at 8.0 ns plus 0.8 ns).
Their budget counts from the clock pin, so the capture tree's insertion L does
not cancel. The FIFO writes the inputs on the edge that samples them, and only
the write decision gate and the fan-out of the write enable and data to the 16
entries, the pointers and the drop counters lie behind the pins. With d the
delay from the pin to such a flop and t_h its hold time:

- setup: 3.6 + d_max ≤ 8.0 + L − 0.22 − 0.33, so d_max ≤ 3.85 + L
- hold, at the fast corner: 0.8 + d_min ≥ L + t_h + 0.05, so
  d_min ≥ L − 0.75 + t_h, where t_h of sg13g2_sdfrbpq_1 lies between −0.1 and
  +0.1 ns

With the derates the hold rule becomes 0.95 d_min ≥ 1.05 L − 0.75 + t_h.
Buffers at the fast corner take about 0.53 of their slow delay. A tdc tree at
the 2.7 ns cap would be about 1.4 ns at the fast corner and would need d_min
of about 0.85 ns, roughly 0.7 ns of hold delay on each of the 21 event inputs
of a slice. A tree of about 1.5 ns (0.8 ns fast) needs d_min of about 0.2 ns,
which the port buffer and a short wire nearly give. We therefore keep the tdc
trees short and place the FIFO's write side at the south end of the logic
strip, next to the pins.

tdc_clk trees
-------------

Each tdc_clkN runs from its south pin over about 20 um of top-level wire to
its slice's pin. Inside the slice it clocks about 400 registers: the FIFO's
16 entries of 21 bits, its write pointer and marker count, the accepting flag,
the drop counters (24 bits), the read pointer's synchroniser, the ready
flag's synchroniser and the clock gate's enable synchroniser. All but the
last sit behind the gate. At a fanout
of 8 that is three levels of buffers, about
0.6 ns, plus the input buffer and the wire to the FIFO, about 1.0 to 1.5 ns
in all. This is
well inside the 2.7 ns cap, and 0.5 ns of skew is easy to hold over so small
a tree.

Slice trees as built
--------------------

The flow builds the slice's trees in three stages, each with its own
database: the clock trees with the bank taps, the reset trees, and timing
repair with the SDC read again.

Bank taps. The tree builder would give the banks' clock pins a macro tree of
their own, so they leave core_clk before it runs. Afterwards each bank gets a
sg13g2_buf_8 of its own, placed at the pin of a core_clk tree net nearest the
bank. The trunk then carries no long stub, and the buffer drives the wire to
the bank's A_CLK and B_CLK itself (90 to 980 um). The tap is the net whose
arrival plus the buffer's delay is closest to the later of the registers'
mean less 0.40 ns and the latest register less 0.50 ns, and it is picked again
until the bank lies between 30 ps before and 100 ps after that target. A net
that already drives eight loads is never tapped. In slice-r1 the buffer sat
at the bank, and its long stub on a trunk net moved the registers below that
net 0.1 ns later.

Reset trees. The tree builder takes only clock pins as sinks, so the reset
trees are built by our own script. It removes the chains of sg13g2_buf_1 that
``repair_design`` made at placement, then splits the RESET_B pins in halves
along the longer side of their bounding box, the same number of times on
every branch, until no group holds more than eight. A buffer sits at the
centre of its pins on every third level of splits, so each drives up to
eight loads and every pin is the same number of buffers from the root:
sg13g2_buf_4 at the leaves, sg13g2_buf_8 above them, and a sg13g2_buf_16 at
the source for the trunk. The core_clk tree starts after the synchroniser's
test bypass. The tdc_clk flops are released straight from rst_n while their
gate is closed, so their tree starts at the rst_n port's buffer. The trees'
buffers and nets are marked dont_touch, so later repairs leave them alone;
antenna repair lifts the mark while it adds diodes.

Shift hold. The flow SDC also checks hold between tdc_clk and core_clk,
which function leaves unchecked. The tester clocks both in phase and
core_clk arrives after tdc_clk inside the slice, so without this the paths
into the core_clk synchronisers missed hold in shift by up to 0.41 ns
(slice-r1).

Figures of run repair-r2:

==========================  ===================  ===================
figure, slow corner         after the trees      final, extracted
==========================  ===================  ===================
core_clk, 2,784 registers   1.410 to 1.922 ns    1.323 to 1.843 ns
and 8 bank pins
core_clk bank clock pins    1.410 to 1.499 ns    1.323 to 1.506 ns
core_clk skew in the slice  0.512 ns             0.520 ns
tdc_clk, 393 registers      1.429 to 1.585 ns    1.403 to 1.514 ns
core_clk reset, 2,020       3.717 to 4.440 ns    3.507 to 4.450 ns
pins, 294 buffers
tdc_clk reset, 60 pins, 10  1.041 to 1.131 ns    0.915 to 0.983 ns
buffers
==========================  ===================  ===================

Reset figures are the release at the RESET_B pins after the clock edge at
the port. Recovery and removal are timed at both corners. The placement
estimate reads the banks' long clock wires slower than extraction, so the
routed banks came out up to 0.22 ns early, and the ECO stage moves each early
bank buffer's input to a later tree net within 60 um. One bank found no such
net, which leaves the skew 9 ps over the limit (run slice-r2).

ring_clk
--------

ring_clk clocks the ring node's frame decoder and its side of the
request/acknowledge handshake, a few dozen registers at the west end of the
top. ring_in and ring_out are timed against the ring_clk pin with 20 ns each
way, which leaves about 29 ns of the 50 ns period for each path.

Stop gates
----------

Each slice's core_clk passes through a stop gate, the hpu_clock_gate wrapper
around sg13g2_slgcp_1. Its latch is transparent while CLK is low, so GATE can
change only in the low phase and GCLK does not glitch. SCE is test_mode, which
opens the gates in shift. The gate sits over the slice's clock pin. Only the 1x
strength exists, and the pin with its wire and antenna diode loads it with
0.131 pF once routed, which gave 0.83 to 0.92 ns of slew at the slow corner.
The ECO therefore puts an ``sg13g2_buf_16`` between the gate and the pin
(``slice_clk_driver0`` to ``3``), so the slice's tree starts from a sharp
edge, as its own sign-off and timing views assume.

GATE comes from the slice control register in the top, whose clock arrives
at about 3.6 ns, while the gate's CLK arrives at about 1.8 ns. The gating
checks are then:

- setup: 3.6 + 0.46 + d ≤ 1.8 + 7.30 − 0.22 − 0.46, so the path from the
  register may take up to 4.4 ns, about 4 ns after the derates
- hold: the enable changes about 2 ns after the gate's edge, against a hold
  of at most 0.19 ns

Both pass with a wide margin, so the control register needs no early clock.

A closed gate holds GCLK low. A stop asserts no soft reset. The top raises
stop_req, closes the gate 8 cycles later, and the slice keeps all its state
until the gate opens again. The soft reset comes only from SLICE_RESET
(Balaka-HPU specification, Slice control and Stop).

Resets
------

rst_n resets the flops asynchronously, through each domain's reset tree.
Each core_clk domain has a synchroniser at its level, the hpu_reset_sync
wrapper, with two stages and a distribution register. The distribution
register drives a buffered reset tree that is built like a clock tree (fanout
8, balanced) and timed for recovery and removal at both corners. A slice's
rst_n port is the chip reset combined with the slice's soft reset, so a soft
reset asserts both of the slice's domains. The slice's core_clk side releases
through its synchroniser and the tdc_clk side directly, behind its closed
gate.

The domains are core_clk of the top, core_clk of each slice, tdc_clk of each
slice and ring_clk. Apart from synchroniser stages, a core_clk flop is
released on an edge of core_clk, and a tdc_clk or ring_clk flop at the
release, behind its closed gate. The distribution register goes high on the
third edge after rst_n rises, or the fourth if the first stage goes
metastable. Since rst_n can rise just after an edge, the worst case is three
(four) whole periods, plus the distribution register's clock-to-Q and its
tree, about 2 ns, plus the delay of rst_n to the synchroniser, up to
about 2 ns for a slice.

===================  =================  =====================  =============
domain               release edge       last flop after rst_n  six cycles
                                        rises (slow corner)    (43.8 ns)
===================  =================  =====================  =============
core_clk, top        3rd, 4th with      32.3 (39.6) ns         met
                     metastability
core_clk, slices     3rd (4th)          33.0 (40.3) ns at      met
                                        most (slice 3)
tdc_clkN, running    at the release,    4.435 ns at most       met
or stopped           gate closed        (tdc_clk3)
ring_clk             at the release,    1.373 ns               met
                     gate closed
===================  =================  =====================  =============

The figures are those of the reset release report on the routed top (run
repair-r2, ``make check-reset-top``). The tdc_clk and ring_clk flops are
released straight from rst_n while their clock gate is closed, and the gate
opens on the third edge of its clock after the release at the earliest
(Balaka-HPU specification, Resets), so no flop of these domains is released
on another clock's edge. A stopped tdc_clk leaves its domain released by the
tree alone, and the gate opens once the clock runs.

Recovery and removal. The distribution register is clocked near its domain's
mean arrival, so its sinks lead or lag it by at most about 0.3 ns.

- recovery, slow corner: clock-to-Q plus tree, about 2 ns, against
  7.30 − 0.22 − 0.45 (recovery of sg13g2_sdfrbpq_1) − 0.3 = 6.3 ns
- removal, fast corner: clock-to-Q plus tree, about 0.17 + 0.8 ns, against
  0.03 (removal) + 0.05 + 0.3 = 0.38 ns

The tdc_clk trees are smaller and have 8.0 ns, and the ring_clk tree has
50 ns. The banks have no reset pin, so their early clocks do not enter these
checks.

Minimum lengths. Assertion reaches the flops through the distribution
register's clear and its tree in about 3 ns. The specification's minimum of
three core_clk periods for rst_n (21.9 ns) covers that, and covers one low
phase of core_clk, in which the stop gates' latches take the open state that
reset gives their enables. The top holds a soft reset for at least 16 core_clk
cycles.

Shift mode
----------

In shift all six clock pins carry 25 MHz in phase. test_mode opens the stop
gates through SCE, forces each soft reset inactive where it joins rst_n, and
switches each reset tree from its distribution register to the rst_n pin, so
all resets follow that pin alone. scan_en selects the scan inputs.

The 20 chains each stay inside one clock domain: three core_clk chains and one
tdc_clk chain in each slice, and three core_clk chains and one ring_clk chain
in the top. The insertions of core_clk (about 3.6 ns), tdc_clk (about 1.5 ns)
and ring_clk differ by up to about 3 ns, which a shift path between domains
could not meet for hold at 25 MHz without lockup latches. With one domain a
chain, none is needed.

Flat timing of the top with its four slices (``make check-flat-top``) times
shift with all clocks in phase. At the top, core_clk reaches the slices'
flops 1.9 to 2.7 ns after tdc_clk (slow corner, run repair-r2), through the
trunk, the stop gate and the slice's tree, where the slice alone sees them
about 0.5 ns apart. Every path from a tdc_clk flop to a core_clk flop
inside a slice (the event FIFO and the marker synchronisers) therefore
misses hold when the D pin is timed: -2.148 ns at the slow corner and
-1.029 ns at the fast one, at 176 D pins (run top-r1f, before the exception
below). Sign-off of the top reads the slice's timing view, which holds no
internal path, so only the flat check sees these paths.

The kit's scan flops store ``(SCE*SCD)+(SCE'*D)``, so with SCE at 1 a flop takes
its scan input and its D pin captures nothing. The kit's Liberty gives the
setup and hold arcs of D no condition on SCE, so case analysis on scan_en
does not remove them. The flat check's shift session therefore takes the D
pins out of timing (``set_false_path -to``), which stands in for the missing
condition, and only at flops whose SCE pin the timer holds at constant 1
under the mode's case analysis in that session; any other scan flop keeps
its D pin timed, and a session that finds no such flop fails. On the run
repair-r2 databases it reaches all 14,892 scan flops and leaves none timed,
and shift then passes at both corners (hold +0.230 ns slow, +0.052 ns fast).
The scan shift simulation (``make check-scan-top``) shows the same behaviour: all
20 chains shift clean, every flop taking SCD.

A capture pulse is not shift. With scan_en at 0 a core_clk flop inside a
slice would take its tdc_clk neighbour's new value if both clocks pulsed
together, so the test procedure pulses the TDC clocks and core_clk in
separate capture cycles (see the integration notes, Shift mode). core_clk and
ring_clk may capture together: shift at the top times their paths with D
pins included and passes. Delaying tdc_clk at the top until it meets core_clk
inside the slices, up to 2.7 ns later (run repair-r2), would break
tdc_clk's 2.7 ns insertion limit, and
feeding each slice's tdc_clk pin from its gated core clock in test mode
would need an RTL change past the freeze. No capture-mode timing is run: the
plan's modes are func and shift, and the capture procedure rests on the
argument above, not on a timed mode.

scan_in and scan_out are on the west edge, with 10 ns each way in the 40 ns
period. The farthest chain starts in slice 3, about 4 mm from its pin, which
takes about 2.5 ns of buffered wire against about 29 ns available.

Own checks
----------

Sign-off judges timing, the trees' slew and the port registers, but not the
insertion and skew targets, the reset release, the scan chains or the
regions of the floorplan. We check those with short scripts in ``scripts/``
on the routed databases. ``make checks`` runs them all and goes on past a
failure, and ``make signoff`` runs them too. Each check writes its log under
``build/checks`` and fails on a miss and on anything it cannot read: a
missing database or file, a warning while the netlist, parasitics or
constraints are read, an unparsed line or an empty group.

===========================  =====================================================
target                       what it checks
===========================  =====================================================
``check-clocks-slice``,      core_clk and tdc_clk insertion and skew, both corners
``check-clocks-top``
``check-reset-slice``,       recovery, removal and release time of every reset
``check-reset-top``          domain, both corners
``check-scan-slice``,        a shift through every chain of the routed netlist
``check-scan-top``
``check-fourstate-slice``,   no unknown control output after reset, on the RTL
``check-fourstate-top``      and on the netlist
``check-util-slice``,        cell density of each region
``check-util-top``
``check-flat-top``           the top with its four slices, both corners, func and
                             shift
===========================  =====================================================

The slice checks read ``build/hpu_slice/9_final.odb`` and the top checks
``build/hpu_top/6_final.odb`` (``CHECK_SLICE_DB`` and ``CHECK_TOP_DB``). They
never start the flow, and a database that does not exist yet fails the
check with that message.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``write_views.tcl`` writes each level's netlist and extracts its parasitics
with the platform's rules, which are nominal. The kit's minimum and maximum
rule sets lie about 12% either side in capacitance, so the slow corner's
parasitics have their capacitance scaled by 1.12 and the fast corner's by
0.88. A database without routed nets is refused. The timing checks load one
corner and one mode in each OpenSTA session, with the mode's SDC, propagated
clocks, the 5% derates and recovery, removal and gating checks enabled.
Every driver that has a load must have parasitics, which leaves out only
open outputs such as the unused bank ports.

At the top the slices are read as netlists, each copy with its own
parasitics (``read_spef -path``). The top's SDC times a slice as a cell, so
the slice's own exceptions are added for each copy against the top's clocks:
half a core_clk period between tdc_clkN and the slice's gated core_clk in
both directions, and 7.30 + 3.65 ns through each slice's rst_n pin, where the
bounds of the two levels add. The top's exceptions to that pin, which is no
endpoint in a flat session, are the only warnings accepted while the SDC is
read.

Clock trees
~~~~~~~~~~~

``clock_report.tcl`` takes every register clock pin and every bank and line
buffer clock pin. The insertion of a sink is the late arrival of the rising
edge, derates included, from the edge at the clock's port, and the skew of a
group is the spread of those arrivals. We compute both from the sinks,
because report_clock_skew can read several times the true spread. The
groups and their limits are these.

=========================  ==============  ===========
group                      insertion       skew
=========================  ==============  ===========
core_clk, the whole block  5.1 ns          0.8 ns
core_clk, each slice       5.1 ns          0.6 ns
core_clk, top registers    reported        reported
tdc_clkN                   2.7 ns          0.5 ns
ring_clk                   reported        reported
=========================  ==============  ===========

Each stop gate's output counts as core_clk. A sink with no clock, or with
both core_clk and another clock, is a miss. At the slice level the insertion
counts from the slice's pin, so only the skew limits are a full check there.

Reset release
~~~~~~~~~~~~~

``reset_report.tcl`` takes every asynchronous reset pin that is not held
inactive, groups the pins by the clock of their flop, and gives the worst
recovery and removal slack of each domain. Every reset pin needs a timed
release. The source of each release is the start of the worst recovery path
to the pin.

- A source register whose D input goes back through registers to a constant
  is a synchroniser of k stages. Its domain is released on edge k after
  rst_n, or k + 1 with metastability. The last flop of the domain is then
  released at most (k + 1) periods after rst_n, plus the delay of rst_n to
  the first stage and the arrival of the distribution tree after the edge.
- A flop released straight from rst_n, other than a synchroniser stage, must
  sit behind a clock gate whose enable comes through at least two registers
  that the reset clears. Its release time is the arrival of rst_n at its
  pin, and recovery and removal hold by construction. The registers of the
  enable are counted as stages.
- Any other source is a miss.

Each release is held to six core_clk cycles (43.8 ns). A tdc_clk domain
released through a synchroniser also gets a miss for the case of a stopped
clock, since it stays in reset until its clock runs. A gated tdc_clk domain
is released by the tree alone whether its clock runs or not, and passes that
case. The report reads both structures, so it serves the routed databases of
either RTL.

Scan shift
~~~~~~~~~~

``scan_shift.py`` traces each chain in the routed netlist from scan_in to
scan_out, through buffers and inverters and, at the top, through each
slice's chain. At the slice it compares the order with the flow's chain
listing (``build/hpu_slice/scan_chains.txt``). Icarus then shifts a random
pattern of twice the longest chain plus 32 bits through all chains at once,
with all clock pins at 25 MHz in phase, test_mode and scan_en at 1 and rst_n
high. The flops start unknown, so the first known bit at scan_out measures
each chain's length, and every later bit must equal the bit shifted in that
many edges before.

The cell models come from the kit's Liberty through Yosys
(``cell_models.py``), with the testbench's model of the clock gate and the
kit's SRAM models. Every register output is given 50 ps of delay, because
the clock trees have none in simulation and a register behind a deeper
branch would otherwise take its neighbour's new value.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``four_state.py`` runs Icarus with all clocks running, rst_n low for ten
core_clk cycles and then high for 500, every data input low and the ready
inputs high. From the third cycle of reset on, each control output is
sampled at every falling edge of core_clk and must never be unknown:
rec_valid and stat_* of the slice, and out_valid, out_frame_start,
out_line_end and ring_out of the top, with rst_n, pass_start, stop_req,
rec_ready, rec_valid and stat_* at each slice's boundary. The data outputs
are reported and not judged. Icarus cannot read the RTL's structure
patterns, so the RTL run uses the Verilog that Yosys's slang front end
elaborates from it, with the hierarchy kept and no mapping to cells.

Utilization by region
~~~~~~~~~~~~~~~~~~~~~

``utilization.tcl`` counts each placed cell, filler aside, in the first
region that holds its centre, and divides the cells' area by the area of the
rows in the region less the hard placement blockages. On the placed
database (``UTIL_JUDGE=1``) every region must start at 65% or less; on the
final database (``UTIL_JUDGE=0``) each region's density is printed as a
figure and not judged, since the bound is a starting bound (Balaka-HPU
specification, Physical targets). On both, every cell must be placed and lie
in a region, and a region without rows must hold no cells. The slice's
regions are those of the floorplan (logic strip, the two lane channels, the
gap between the pairs, the north margin and the strip beside the banks). The
top's fences are lifted after placement, so its strip is judged in four
columns, one over each slice, with the channels, the south margin and the
margins beside the row of slices.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` gives the worst and total negative slack for setup and
hold of the top with its four slices, in each corner and mode, with the
worst endpoints and paths, and counts the hold misses by endpoint pin. A
negative worst slack is a miss. In shift, the D pins of scan flops whose SCE
is at constant 1 are not timed (see Shift mode above), and the log gives how
many flops that reaches and how many keep D timed.

Bad inputs
~~~~~~~~~~

Each check was seen to fail once on a copy of the slice's routed netlist, on
a database that does not suit it, or on a changed copy of a constraint file.

================  ==========================================  ====================================
check             bad input                                   result
================  ==========================================  ====================================
clocks            one tdc_clk branch buffer swapped for a     tdc_clk skew 0.879 ns, miss
                  delay cell
reset             five buffers of the core_clk reset tree     recovery slack −1.504 ns, miss
                  swapped for delay cells
scan              one flop's scan input taken from the flop   chain 0 stops after 100 flops, error
                  after next
scan              one flop's scan enable tied low             chain 0 has 468 wrong bits, miss
four-state        the driver of stat_ready disconnected       stat_ready unknown in every sample
utilization       the floorplan database, cells not placed    19,776 cells not placed, miss
utilization       the routed slice of run slice-r3, judged    logic strip 68.3%, north margin
                  against the starting bound (UTIL_JUDGE=1)   67.7%, 2 misses
utilization       UTIL_JUDGE not set                          error
flat timing       the parasitics of another netlist           warnings while reading, error
flat timing       one routed net left out of the parasitics   "drivers with loads have no
                                                              parasitics", error
flat timing,      a copy of the top's shift SDC that holds    slice 0's 3,160 flops keep D
shift             SCE at 1 at every scan flop but slice 0's,  timed; hold -2.095 ns at 44 D
                  in place of the case on scan_en (slow)      pins, miss
all top checks    no routed top database yet                  "no database", error
================  ==========================================  ====================================

Measured and estimated figures
------------------------------

The trees and the reset release are measured on the routed slice and top
of run repair-r2: see Slice trees as built, the routed balance above, and
the tables of this section. The figures in the planning paragraphs
(insertions "about", wire delays) are the estimates that the floorplan was
cut from, and are kept as such.
