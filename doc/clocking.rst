Balaka-HPU clocking and resets
==============================

Balaka-HPU has three kinds of clock. core_clk comes from the sensor PLL at
137 MHz and enters at the middle of the north edge. It clocks the top's
registers and both line buffers, and it feeds four stop gates, one over each
slice, each of which is the root of its slice's tree. tdc_clk0 to tdc_clk3
enter at the south edge, each under its slice, and clock only that slice's
event capture and FIFO write side. ring_clk enters at the north edge and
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
core_clk       7.30 ns   north, middle       at most 5.1 ns to every   0.8 ns over the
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
not cancel. With d the delay from the pin to the capture register and t_h its
hold time:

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
trees short and place the capture registers at the south end of the logic
strip, next to the pins.

tdc_clk trees
-------------

Each tdc_clkN runs from its south pin over about 20 um of top-level wire to
its slice's pin. Inside the slice it clocks about 400 registers: the 21
capture registers, the FIFO's 16 entries of 21 bits, its write pointer, the
read pointer's synchroniser, the ready flag's synchroniser and the domain's
reset synchroniser. At a fanout of 8 that is three levels of buffers, about
0.6 ns, plus the input buffer and the wire to the FIFO, about 1.0 to 1.5 ns
in all. This is
well inside the 2.7 ns cap, and 0.5 ns of skew is easy to hold over so small
a tree.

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
opens the gates in shift. The gate sits over the slice's clock pin and drives
the pin and the slice's root buffer, about 25 to 30 fF, since only the 1x
strength exists.

GATE comes from the slice control register in the top, whose clock arrives
at about 3.6 ns, while the gate's CLK arrives at about 1.8 ns. The gating
checks are then:

- setup: 3.6 + 0.46 + d ≤ 1.8 + 7.30 − 0.22 − 0.46, so the path from the
  register may take up to 4.4 ns, about 4 ns after the derates
- hold: the enable changes about 2 ns after the gate's edge, against a hold
  of at most 0.19 ns

Both pass with a wide margin, so the control register needs no early clock.

A closed gate holds GCLK low. The top closes the gate and asserts the soft
reset together, and after a restart it opens the gate and holds the soft
reset for 16 more cycles, so the slice is clocked in reset before it leaves
it (Balaka-HPU specification, Slice control).

Resets
------

rst_n resets the flops asynchronously, through each domain's synchroniser
and reset tree. Each clock domain has a synchroniser at its level, the
hpu_reset_sync wrapper, with two stages and a distribution register. The distribution register drives a buffered
reset tree that is built like a clock tree (fanout 8, balanced) and timed for
recovery and removal at both corners. A slice's rst_n port is the chip reset
combined with the slice's soft reset, so a soft reset asserts both of the
slice's domains and each releases through its synchroniser.

The domains are core_clk of the top, core_clk of each slice, tdc_clk of each
slice and ring_clk. A flop is released only on an edge of its own clock. The
distribution register goes high on the third edge after rst_n rises, or the
fourth if the first stage goes metastable. Since rst_n can rise just after an
edge, the worst case is three (four) whole periods, plus the distribution
register's clock-to-Q and its tree, about 2 ns, plus the delay of rst_n to
the synchroniser, up to about 2 ns for a slice.

===================  =================  =====================  =============
domain               release edge       worst case after       six cycles
                                        rst_n rises            (43.8 ns)
===================  =================  =====================  =============
core_clk, top        3rd, 4th with      21.9 (29.2) ns, about  met
                     metastability      31 ns with the tree
core_clk, slice      3rd (4th)          about 33 ns with the   met
                                        tree and rst_n path
tdc_clkN, running    3rd (4th)          24.0 (32.0) ns, about  met
                                        36 ns in all
tdc_clkN, stopped    4th after the      none until the clock   not met
                     clock starts       starts
ring_clk             3rd (4th)          150 (200) ns           not met
===================  =================  =====================  =============

The last two cannot meet the bound without releasing a flop on another
clock's edge, which would not be safe. They stand with their figures in the
specification, the reset release report and the pending list.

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

scan_in and scan_out are on the west edge, with 10 ns each way in the 40 ns
period. The farthest chain starts in slice 3, about 4 mm from its pin, which
takes about 2.5 ns of buffered wire against about 29 ns available.

Not yet measured
----------------

All figures here are estimates. The first clock tree's insertion and skew
report, placed timing at the slow corner with scan flops, OCV and
uncertainty, and the reset release report at both corners will replace them,
and the runs' records will carry the measured values.
