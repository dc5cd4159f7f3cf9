slice-r3: channel density, detour drivers and rows clear of the banks
======================================================================

This run rebuilds the slice from the floorplan with four changes, each
aimed at a miss of slice-r2, and ends with sign-off passing every check.
The RTL and netlist are those of slice-r2.

Channel density
---------------

In slice-r2 the extracted slice missed setup by 0.76 ns, and global route
already read -1.95 ns before repair against +0.07 ns after the tree. The
worst paths ran from the detector's region flag through a 1x ``o21ai`` at
(729, 639), in lane 1's channel, to loads at (794, 810) in the north margin::

     2    0.147    2.185    1.710    4.414 ^ _26466_/Y (sg13g2_o21ai_1)

Nothing routes upright over a bank, so that net runs round B1's west end,
about 830 um for 235 um of Manhattan distance. The placer had put 25,900 um²
of cells that serve no lane into the channels. We classified every cell by
the registers it reaches (lane 0, lane 1 or other) and tried three ways of
keeping the others out, judged by global route without repair:

==========================================  ============================  ==========
global placement                            WNS at GR (ns)                TNS (ns)
==========================================  ============================  ==========
as slice-r2                                 -1.895                        -294.5
region for the other cells                  placer diverged (GPL-0307)
                                            or legalisation failed
second pass with the channels blocked       -6.1 at placement
partial blockage, 40% beyond 40 um          -0.781                        -152.2
partial blockage, 25% beyond 40 um          -0.744                        -115.7
==========================================  ============================  ==========

The partial blockage at 40% keeps more of each lane's own logic in its
channel (4,000 um² of lane 1 left outside, against 7,800 at 25%), so the
flow uses it. Other logic in the channels fell to 1,600 um².

Detour drivers
--------------

With the blockages the routed slice read -0.51 ns, and its slew misses
were all bank address muxes of lane 1 placed in lane 0's channel, next to
the logic that both lanes share::

    _21279_ sg13g2_o21ai_1 at 745.44 234.36
     Y net u_bank_ports.g_set\[0\].g_lane\[1\].read_address\[2\]
        place7191 sg13g2_buf_1 A 750.24 574.56

After legalisation the placement stage now gives each net whose driver
lies east of the strip and whose loads lie in another band, more than
200 um of detour away, an ``sg13g2_buf_8`` beside the driver (102 nets).
Global route read -0.802 ns before repair and +0.083 ns after it, now with a
0.15 ns margin.

Rows and banks
--------------

The lower edges of A1 and both B banks fall on row boundaries, so the rail
of the row below ran 0.22 um over the macro. That gave slice-r2's 262 M1.b
and 130 M1.e markers and its two LVS shorts at (781.10, 249.59) and
(781.10, 665.39). Rows within 1 um of a bank's upper or lower edge are now
cut, and rows stop 3.84 um from the banks' ends in place of 1.92 um, which
cleared the NW.b1, NW.b, NW.d and NW.f markers. The reset tree buffers'
supply pins are now connected before they are marked dont_touch, which
clears slice-r2's grid and IR misses.

ECO
---

The ECO now keeps the round with the least missed slack summed over the
corners, not the last. Here round 1 was clean and final.

=====  ==========  ==========  ==========  ======  =====
round  setup slow  hold slow   hold fast   slew    cap
       (ns)        (ns)        (ns)        misses
=====  ==========  ==========  ==========  ======  =====
0      +0.037      +0.197      -0.032      0       0
1      +0.004      +0.213      +0.035      0       0
=====  ==========  ==========  ==========  ======  =====

Sign-off
--------

``make signoff-slice`` on this database passed every check that it ran,
including drc, lvs, slack, electrical, clocks, grid, ir, antenna, gatesim,
coverage and mutants. The run failed only on pending rows whose misses had
gone, which were then removed::

    figures: ... power_mw=35.959 period_ns=7.3 setup_slack_ns=0.004388 hold_slack_ns=0.032932
    SIGNOFF FAIL hpu_slice (not signed off): 22 passed; failed: grid, ir, drc, lvs, slack, clocks, electrical; open: record

The DRC check notes that density was not checked, and the banks are black
boxes to DRC and LVS. ``make checks-slice`` passes the clock trees (core_clk
skew 0.566 ns against 0.6), reset release, scan shift and both four-state
runs. Utilisation by region misses its routed bound: the logic strip holds
68.3% and the north margin 67.7% of their free area against 65%. At
placement, where the plan sets that bound, they hold 63.6% and 62.5%.

=====================  ===========  ===========
figure                 slice-r2     slice-r3
=====================  ===========  ===========
GR WNS before repair   -1.945 ns    -0.802 ns
routed WNS, nominal    -1.683 ns    +0.293 ns
final setup, slow      -0.758 ns    +0.004 ns
final hold, fast       +0.030 ns    +0.033 ns
slew / cap misses      18 / 1       0 / 0
core_clk skew          0.609 ns     0.566 ns
DRC markers            463          0
LVS faults             2            0
power                  36.45 mW     35.96 mW
=====================  ===========  ===========

With those rows removed, ``signoff run signoff/hpu_slice.toml --record``
on the same database ended::

    SIGNOFF PASS hpu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
