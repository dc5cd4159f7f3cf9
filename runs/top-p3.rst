top-p3: what crosses the strip
==============================

Run top-p2 left the top's global route with 14,623 overflows after 10
rounds, at x 2,200 to 2,800 um. This run measures which nets make them, moves
the line buffers east of the merger and narrows the slice's TopMetal1
obstruction to its supply straps. It reads the slice's final database
(``build/hpu_slice/9_final.odb``) with its three extracted corners, through
``make top-abstract``, and every stage runs on 6 threads.

Cause
-----

The overflow report of top-p2's placement probe, summed in 200 um columns::

    x 1600-1800  strip    714  over slices     10
    x 2200-2400  strip   2524  over slices    488
    x 2400-2600  strip   4118  over slices   1484
    x 2600-2800  strip   3318  over slices   1492
    x 2800-3000  strip    112  over slices    361

Of the 14,623, 13,112 are horizontal. The 3,835 over the slices lie where the
capacity is zero. These are nets that the router sent across a slice because
the strip above it was full.

Each net was traced through its buffers and inverters to the units it joins,
and was counted at a vertical cut when it has pins on both sides of the cut.
Units come from register names, and an unnamed gate takes the unit of its
loads or, failing that, of its drivers. The busiest cut of top-p2, at x 2,400
um under ``u_line_buffer1``, carried 1,308 nets (the floorplan notes, Routing,
give the split). Of these, 337 were the merger's zone flags and drain
signals to the output unit. The placer had spread the output unit from x
2,227 to 3,466 um (10th to 90th percentile) under ``u_line_buffer1``, because
each buffer's data pins span its whole 784 um width. The flags then ran over
slice 2 beside the records of slices 2 and 3 (273 nets) and the
configuration and status buses (151). Clock and scan nets were 33.

The slice routes its signals on Metal2 to Metal5 (its routed nets hold no
TopMetal1 or TopVia1), and TopMetal1 carries only its 49 upright supply
straps. Its abstract still blocked TopMetal1 over the whole slice. TopMetal1
runs upright, so the tracks between the straps add no capacity across the
strip, and the top used 0.06% of its TopMetal1 resources in this run.

Fix
---

- The line buffers stand east of the merger. ``u_line_buffer0`` starts 20 um
  east of the merger's fence (x 2,456.48 um), and ``u_line_buffer1`` follows
  a 150.24 um gap (x 3,391.20 um). The stream pins and ``core_clk`` move with
  the gap, to x 3,241 to 3,391 um.
- With no buffer over it, the merger's fence reaches the core's top edge and
  is 22% full. The output unit stays with the placer.
- The slice's abstract blocks Metal1 to Metal5 over the whole slice and
  TopMetal1 only over its straps. The abstract stage stops when the slice's
  DEF shows a signal wire on TopMetal1 or above. It stopped as intended on a
  copy of the slice's DEF with one such wire added::

      Error: abstract.tcl, 94 slice signal on - probe ( PIN x ) + ROUTED TopMetal1 ( 10 10 ) ( 10 2000 ) ;

- With TopMetal1 free between the slice's straps, the core grid ran 62 of
  the top's TopMetal1 straps across the slices (61,489 um). The floorplan now
  holds the grid off the slices with a TopMetal1 obstruction over each slice
  that it removes once the grid is built. 3,556 TopMetal1 to TopMetal2 via
  arrays still join the slices' supply pins (3,596 on the views of top-p2).
- The slice's views come from its final database and its SPEF for each
  corner.
- The global router's adjustments stay at 0.2 on Metal2, 0.15 on Metal3 and
  0.05 above, in placement and routing alike. The overflow cleared without
  lowering them.

The slice's record pins lie 86 to 348 um from each slice's west edge. The
records of slices 2 and 3 must cross the middle of the strip wherever they
leave their slice, so no pin change was asked of the slice.

=======  ===========================================  ================================================
attempt  change                                       result
=======  ===========================================  ================================================
a        gap centred on the merger's west edge, so    34,258 overflows at x 1,200 to 2,600 um, WNS
         that ``u_line_buffer1`` stands over the      -0.237 ns: under the buffer the records reaching
         merger, output unit free                     the merger kept Metal3 only below y 1,243 um,
                                                      and the placer moved the ring node, pass
                                                      sequencer and reset logic east to x 2,900 um
b        line buffers as in top-p2, output unit       20,774 overflows at x 1,600 to 2,400 um, WNS
         fenced at the east end of the middle (53%    -0.297 ns: up to 541 of the merger's own nets
         full) beside the merger (52%)                crossed its cuts, and 290 zone flags still ran
                                                      to x 3,200 um through free gates that the placer
                                                      had left there
top-p3   line buffers east of the merger, merger up   no overflow
         to the core's top edge, output unit free
=======  ===========================================  ================================================

Results
-------

The placement of top-p3 (stage ``3_place``), slow corner with ideal clocks::

    wns max -0.119
    tns max -0.121
    worst slack min -0.323
    top cells 14001, cell area 293251 um2, macro area 4831196 um2
    utilisation 18.7% of the core that the slices, line buffers and keep-out leave free

and its probe of 10 rounds::

    Metal2          348244         47865           13.74%             0 /  0 /  0
    Metal3          439503        165817           37.73%             0 /  0 /  0
    Metal4          409112         19887            4.86%             0 /  0 /  0
    Metal5          521157        133185           25.56%             0 /  0 /  0
    TopMetal1          65180            42            0.06%             0 /  0 /  0
    Total          1783196        366796           20.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3011824 um

The busiest cut now lies at x 2,200 um in the merger, with 865 nets against
about 1,300 tracks. Across x 2,500 um, where top-p2 carried 1,124, it carries
609. The worst setup path runs from slice 3 to ``scan_out[12]``, against
the scan ports' 2.92 ns budget in func.

The clock stage (``4_cts``, placement parasitics, after repair)::

    tree slice 0: gate CLK 1.727 ns, slice pin 2.454 ns, registers 3.534 to 4.143 ns
    tree slice 3: gate CLK 1.677 ns, slice pin 2.405 ns, registers 3.485 to 4.094 ns
    tree top registers: 2128 sinks, 3.665 to 4.196 ns, mean 3.836 ns, skew 0.531 ns
    tree block: insertion 3.443 to 4.196 ns, skew 0.753 ns
    worst slack max -0.076
    worst slack min -0.389

The setup miss is ``scan_out[12]`` against its 2.92 ns port budget in func,
and a slice's scan input misses by 0.018 ns. The hold misses are the slices'
scan inputs again (-0.389 ns at ``u_slice0/scan_in[2]``).

The figures above are those of the final flow. A first pass, in which the
top's TopMetal1 straps still crossed the slices, gave the same placement and
tree to the last digit, and went on to the route stage. Its global route of
the clock-tree database, with 1,092 slice antenna diodes and the tree's 521
clock nets, also ended without overflow::

    Metal3          439504        171137           38.94%             0 /  0 /  0
    Metal5          521159        147428           28.29%             0 /  0 /  0
    Total          1782849        407778           22.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3371896 um

and after repair at global route (global-route parasitics)::

    worst slack max -0.138
    tns max -0.138
    worst slack min -0.900
    tns min -7.759

Both misses are scan paths, ``scan_out[12]`` for setup and the slices' scan
inputs for hold, which the hold repair left. The detailed router was stopped
in its third round, 20 minutes in, far from clean::

    [INFO DRT-0199]   Number of violations = 24635.
    [INFO DRT-0199]   Number of violations = 12522.
    [INFO DRT-0199]   Number of violations = 12560.

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5
    Metal Spacing     1940      0     60      0    203    117
    Short             5298      2   1951      1    882   2064

The second round's violations are listed above. They were not traced, and
that pass's route database is not kept.

=========================  ===========  ===========  ===========  ===========
figure                     top-p2       top-p2 tree  top-p3       top-p3 tree
=========================  ===========  ===========  ===========  ===========
WNS, slow corner (ns)      -0.035       +0.045       -0.119       -0.076
TNS (ns)                   -0.035       0.000        -0.121       -0.093
hold (ns)                  -0.479       -0.258       -0.323       -0.389
overflow                   14,623       n/a          0            n/a
busiest cut (nets)         1,308        n/a          865          n/a
block clock skew (ns)      n/a          0.888        n/a          0.753
cells                      14,447       17,073       14,001       16,937
cell area (um2)            306,102      354,898      293,251      348,062
=========================  ===========  ===========  ===========  ===========

Open
----

- ``core_clk`` and the stream now enter at x 3,241 to 3,391 um, about 70% of
  the way along the north edge, not at its middle. The clocking notes still
  place the clock pin in the middle.
- Hold at the slices' scan inputs and the setup miss at ``scan_out[12]``
  are left.
- Detailed routing leaves over 12,000 violations after three rounds, most of
  them Metal2 shorts. Where they lie (slice pins, diodes, the merger) is not
  known yet.
- Not run: antenna check, fill, GDS, extraction and sign-off of the top, and
  the route stage of the final flow.
