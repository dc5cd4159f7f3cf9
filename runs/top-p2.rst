top-p2: fences for the units that carry the records
====================================================

Run top-p1 left the top with 19,702 global-route overflows, most of them in the
middle of the strip, and the merger placed in two clusters. This run keeps
each unit in one place and measures the strip's tracks against what crosses
it. It was made on the RTL with the gated ring clock, with the slice's views
written by ``make top-abstract`` from the routed slice
(``build/hpu_slice/8_route.odb`` and its SPEF).

Cause
-----

The slice's abstract blocks Metal1 to TopMetal1 over the whole slice, so every
net of the top runs in the 342.72 um strip, the three channels or the south
margin. Counting the nets whose pins lie on both sides of a vertical cut
through the strip gave, for the placement of attempt a below::

    cut x (um)   600   1000   1400   1800   2000   2240   2500   2800   3200   3600
    nets         481    493    626    675    966   1130   1501   1070    911    640

A cut under a line buffer offers about 1,160 horizontal tracks (Metal3 and
Metal5 below the buffer, Metal5 alone over it) at the adjustments finally
used, and one through the gap between the buffers about 1,300. The placer had
split the merger between the gap and slice 3, and left the output unit's
logic over slice 2, so the records and the merger's zone flags crossed the
middle of the strip twice.

Two tool traps came up on the way:

- The global placer does not take fences. With EXCLUSIVE regions it counted
  the core's row-free area (channels and keep-out, 210,586 um2) as fixed
  inside every fence, reached utilisations of -13% to -58% and stopped with
  GPL-0305.
- The kit's Liberty allows 2.51 ns of slew. A ``sg13g2_nand3_1`` in receiver 3
  drove 168 fF of wire across the strip at 2.27 ns, and repair left it. Repair
  now works to 0.75 ns and buffers every wire over 800 um. It also strung the
  load enables of a control's configuration registers as chains of seven
  ``sg13g2_buf_1`` (then ``buf_2``), 2.9 ns in all, so every signal net past
  the fanout limit of 8 gets a balanced tree before repair, and ``buf_1`` is
  left out.

Fix
---

Each receiver with its slice's control, the merger and the register file is
held in a fence. Gates join a unit when all their loads lie in it. The placer
runs without the fences, the members are spread over their fence in their
placed order (between the 2nd and 98th percentile of their spread), the other
cells are placed again around them, and the legaliser settles them with the
fences in force. The fences are then lifted. The merger takes the whole width
between the fences of receivers 1 and 2 up to the line buffers (34% full). The
output unit is left to the placer, which puts it in the gap and under
``u_line_buffer1``. The global router keeps 0.2 of Metal2, 0.15 of Metal3 and
0.05 above, in placement and routing alike.

=======  ===========================================  ================================================
attempt  change                                       result
=======  ===========================================  ================================================
a        merger fenced by name, others as top-p1      WNS -1.095 ns on the nand3 above, TNS -11.659,
                                                      hold -0.359, 12,931 cells, 269,830 um2; probe
                                                      stopped at round 13 of 20
b        fences EXCLUSIVE during global placement     GPL-0305
c        every unit fenced, unnamed gates by          8,784 repair buffers at 400 um; the legaliser
         majority of neighbours, members spread by    searched for over ten minutes with the fences
         rank, slew 0.75 ns, wires 400 um             in force and was stopped
d        as c, fences lifted after the first          WNS -4.560, TNS -684.7, 17,406 cells: the rank
         legalisation, wires 800 um                   spread scattered each logic cone over its fence
e        spread in placed order                       DPL-0017 (a stray member squeezed the rest into
                                                      a corner); with the percentile spread WNS -5.149:
                                                      the majority rule split cones between receiver
                                                      3's fence and the merger's
f        gates join by their loads, output unit       WNS -0.072, TNS -0.314, hold -0.477, 14,640
         fenced above the merger                      cells; 261,466 overflows after 20 rounds at 0.4,
                                                      0.3, 0.1; 15,938 after 10 rounds at 0.2, 0.15,
                                                      0.05, at x 1,600 to 2,400 um
g        no output fence, merger up to the line       WNS 0.000, hold -0.463, 14,559 cells; 11,688
         buffers, adjustments 0.2, 0.15, 0.05         overflows after 10 rounds, at x 2,200 to 2,800
                                                      um; the flow's own probe of 20 rounds diverged
                                                      to 150,264
top-p2   balanced trees on nets past fanout 8         see below
=======  ===========================================  ================================================

Results
-------

The placement of top-p2 (stage ``3_place``), slow corner with ideal clocks::

    wns max -0.035
    tns max -0.035
    worst slack min -0.479
    top cells 14447, cell area 306102 um2, macro area 4831196 um2
    utilisation 19.5% of the core that the slices, line buffers and keep-out leave free

and its probe of 10 rounds::

    Metal3          443225        180408           40.70%             9 /  1 / 6231
    Metal5          524772        184365           35.13%            12 /  1 / 6874
    Total          1800267        481097           26.72%            24 / 17 / 14623

Nets across the strip at its busiest cut, x = 2,500 um under
``u_line_buffer1``, fell from 1,501 in attempt a to 1,124, and across the gap
between the line buffers from 1,130 to 867.

The clock stage (``4_cts``, placement parasitics, after repair)::

    slice insertion, slow: 0.899 to 1.619 ns, mean 1.430 ns
    tree slice 0: gate CLK 1.347 ns, slice pin 2.003 ns, registers 2.902 to 3.622 ns
    tree slice 2: gate CLK 1.396 ns, slice pin 2.060 ns, registers 2.959 to 3.679 ns
    tree top registers: 2128 sinks, 3.418 to 3.784 ns, mean 3.487 ns, skew 0.366 ns
    tree line buffers: 3.032590 3.036492
    tree block: insertion 2.897 to 3.784 ns, skew 0.888 ns
    tree ring_clk: 61 sinks, 1.085 to 1.231 ns
    worst slack max 0.045
    worst slack min -0.258

The block's skew misses the 0.8 ns limit by 88 ps. The slice's insertion
from its pin spreads over 0.72 ns and leans late, and the top's registers were
balanced to its mean, so they sit at the late end of it. The clock stage now
centres them in the slices' spread instead, which should take about one pad
(0.13 ns) off them and bring the block to about 0.78 ns. That run was started
and stopped when the slice's database changed again, so it is not measured.

The hold misses left are the scan inputs of the slices, fed straight from the
``scan_in`` pins, which the hold repair did not take. The routing stage's
global route was stopped at round 15 of 50, because the first clock stage
named its new nets after their buffers, which the netlist readers refuse
(signoff's yosys: "Cannot add cell \chip_reset_tree_0_0 because a signal with
the same name was already created"). Nets are now named ``<buffer>_out``, and
placement and the clock stage were run again on the slice's new views; the
figures here are from that run.

=========================  ===========  ===========  ===========  ===========
figure                     top-p1       attempt f    top-p2       top-p2 tree
=========================  ===========  ===========  ===========  ===========
WNS, slow corner (ns)      -0.222       -0.072       -0.035       +0.045
TNS (ns)                   -1.126       -0.314       -0.035       0.000
hold (ns)                  -0.522       -0.477       -0.479       -0.258
overflow                   19,702       15,938       14,623       n/a
cells                      12,939       14,640       14,447       17,073
cell area (um2)            272,494      287,862      306,102      354,898
=========================  ===========  ===========  ===========  ===========

The overflow of top-p1 is that of 50 rounds at 0.4, 0.3 and 0.1, the others
of 10 rounds at 0.2, 0.15 and 0.05. With 20 rounds the probe diverged on
every placement of this run (150,264 to 261,466), while 10 rounds on the same
database ended near 12,000, so the probe now stops at 10.

Sign-off
--------

``signoff run signoff/hpu_top.toml -D stage=4_cts_signoff`` on a copy of the
clock-tree database ended with SIGNOFF FAIL. lock, size, placement, design,
structure, crossings (with the new [[crossing]] entries), equiv, grid,
coverage, bench, rtl and mutants passed. Every check that needs extracted
wires or a GDS stopped for want of them, the slice's abstract no longer
matched the one in the database, and gatesim failed all 16 runs from seeds 2
and 3, on the synthesised netlist as on the final one::

    ERROR 1728148.0 ns [workload] register 0x15 reads 0x67c9, expected 0x0000 (mask 0xffff)

Each miss stands in signoff/pending with its figure.

Open
----

- The strip still overflows, at x 2,200 to 2,800 um, where the records of
  slices 2 and 3, the output unit under ``u_line_buffer1`` and the fence of
  receiver 2 meet. Detailed routing was not started.
- The slice was rerouted three times during this run. The figures rest on the
  views of its routed database before the last of them, and the next
  ``make top-cts`` rebuilds the top from placement on the new views. The
  slice's insertion from its pin (0.90 to 1.62 ns) spans 0.72 ns, more than
  the 0.6 ns allowed within a slice, so the block's skew has almost no room
  left.
- Hold at the slices' scan inputs (-0.258 ns at the fast corner) is left.
- The gate-level runs read register 0x15 (and 0x13) wrong from some random
  start states, on the synthesised netlist too, so the cause lies before the
  layout.
- Not run: detailed routing, antenna check, fill, GDS and the extracted
  timing of the top.
