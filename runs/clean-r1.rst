clean-r1: the first clean rebuild, at commit bdc354b
====================================================

``make signoff`` on an empty build folder, in a clone of commit bdc354b, with
the machine's 15 cores: the slice's flow at 6 threads, the top's at 8, the
slice's sign-off at 4 (``-j 4``), the top's at 8, the own checks at 3, under
an inner ``make -j 4``. It built both levels to GDS, signed the slice off,
and ran every own check. The top's sign-off was stopped after 13 minutes,
with every check but drc passed, when the rebuild had shown an ECO round
that ended worse than the one before; the fix is in commit 9fd6a43, and run
clean-r2 rebuilds from an empty folder with it.

Stages
------

``build/stage_times.txt``, printed by ``make stage-times`` (UTC, minutes):

==========================  ========  ========  =======
stage                       start     end       minutes
==========================  ========  ========  =======
slice synthesis             09:18:28  09:18:51  0.4
top synthesis               09:18:28  09:18:39  0.2
slice floorplan to          09:18:51  09:22:15  3.4
clock and reset trees
slice routing               09:22:16  09:42:31  20.2
slice ECO (2 rounds)        09:42:31  09:54:44  12.2
slice GDS                   09:54:44  09:54:57  0.2
slice own checks            09:54:59  09:57:23  2.4
slice sign-off              09:54:59  10:14:20  19.4
top slice views             09:54:44  09:55:17  0.6
top floorplan to tree       09:55:17  09:59:15  4.0
top routing                 09:59:15  10:29:06  29.9
top ECO (4 rounds)          10:29:06  11:06:43  37.6
top GDS                     11:06:43  11:07:01  0.3
top own checks              11:07:05  11:25:29  18.4
top sign-off                11:07:05  stopped
==========================  ========  ========  =======

From the empty folder to the top's GDS took 109 minutes, and to the end of
the top's own checks 127. The slice's sign-off and own checks ran beside the
top's flow, and the top's own checks beside its sign-off. The top's
sign-off at top-r1f took 16,122 s in drc, whose latch-up part runs flat on
one thread; every other check ended within 13 minutes here. The whole run
is therefore about 109 minutes of flow and 4.5 hours of the top's drc,
about 6.3 hours, bound by the chain slice routing, slice ECO, top routing,
top ECO (100 minutes together) and the latch-up part of the top's drc.

Repeatability
-------------

- Both synthesised netlists are equal byte for byte to those of the earlier
  build folder (top-r1f's), and the slice's databases from the floorplan to
  the routed ``8_route.odb`` are too, with one exception:
  ``8_1_global_route.odb`` differs in 460 bytes, while the DEF and the route
  guides written from both are equal and the routed database that follows
  is equal. The difference holds no placement, connection or guide.
- The slice's final database is equal byte for byte to the one that run
  eco-f1 built from slice-r3's routed database.

Slice
-----

The ECO ran the rounds of run eco-f1 again (setup +0.063 ns and hold
+0.049 ns after round 2, skew 0.487 ns). Sign-off (``--record``): **SIGNOFF
PASS hpu_slice**, 28 checks passed; lock, frozen, rebuilt, levels, faults
and record not applicable (the clone has no locked copy beside it, the
configuration freezes and plants nothing, the slice has no hardened part,
and ``--record`` writes the figures rather than comparing them).

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.063 ns slow (bank write data,
                         ``u_bank_ports.g_set[1].g_lane[0].u_bank.u_sram/``
                         ``A_DIN[18]``), +1.552 ns typical, +2.268 ns fast
hold                     +0.035 ns (shift, fast); func +0.049 ns (fast)
core_clk                 1.368 to 1.856 ns, skew 0.487 ns (slow); 0.581 to
                         0.834 ns, skew 0.253 ns (fast)
IR drop, static          0.071% (0.855 mV)
power, workload          36.00 mW
cells                    21,329 synthesised, 25,832 placed, 411,740 um²
die area                 1,161,209 um² (goal at most 1,170,000)
region density           placed: logic strip 63.9%, north margin 63.5%;
                         routed: 68.3% and 67.7% (reported)
=======================  =================================================

Top
---

The ECO's rounds, each extracted in a session of its own:

=====  ==========  ==========  ==========  ===========  ==========
round  setup slow  hold slow   hold fast   block skew   slew, cap
       (ns)        (ns)        (ns)        (ns)         misses
=====  ==========  ==========  ==========  ===========  ==========
0      -0.969      -1.577      -0.732      0.959        43
1      -0.190      +0.244      -0.003      0.797        4
2      -0.029      +0.174      +0.003      0.653        0
3      +0.243      -0.291      -0.180      0.625        0
4      +0.231      +0.242      +0.039      0.631        0
=====  ==========  ==========  ==========  ===========  ==========

Round 4 was clean and became the final database. Round 3 ended worse than
round 2: hold -0.291 ns (slow) at
``u_ring_node.u_acknowledge_sync.stage1$_DFF_PN0_/D``, the ring node's
synchroniser of an acknowledge from the core_clk side, timed in the ECO as
if the clocks were related, as shift has them. The round's own hold repair,
on its estimate, had found nothing below +0.022 ns and ended at +0.045 ns.

Cause. The ring clock's pad chain feeds the ring tree's two roots,
``delaybuf_0_`` at x = 241 um and ``clkbuf_0_ring_clk`` at x = 1,153 um. The
chain put each new pad at whichever root came first on the net, and that
order changed between rounds. Read from the round databases:

- round 2: pads 0 to 19 near x = 240 um, pads 20 and 21 at x = 1,153 um;
- round 3: pad 20 still at x = 1,153 um, pad 21 taken off and added again at
  x = 230 um, so the chain crossed the block and came back (1,014 and
  1,029 um steps);
- round 4: the chain cut to 18 pads and grown to 21, with pads 18 to 20 at
  x = 1,153 um.

The placement estimate of those crossings missed the extracted delay by
about 0.4 ns, so the ring clock arrived later than the round had balanced
for, and the synchroniser's hold went negative. The ring balance then cut
the chain from 22 pads to 18 and grew it to 21 in round 3's ECO, and round 4
came back clean.

Fix (commit 9fd6a43): a new pad goes on the free site nearest the chain's
last pad; only a chain without pads starts at its first pin. Run on this
rebuild's routed top in a build of its own (``make top-eco``, 8 threads),
the ECO with the fix ended clean in round 2, two rounds earlier:

=====  ==========  ==========  ==========  ===========  ==========
round  setup slow  hold slow   hold fast   block skew   slew, cap
       (ns)        (ns)        (ns)        (ns)         misses
=====  ==========  ==========  ==========  ===========  ==========
0      -0.969      -1.577      -0.732      0.959        43
1      -0.292      +0.238      -0.008      0.828        2
2      +0.124      +0.149      +0.019      0.639        0
=====  ==========  ==========  ==========  ===========  ==========

The ring chain grew to 23 pads in round 1's ECO and kept them in round 2's.
Run clean-r2 is the rebuild from an empty folder with the fix.

Sign-off was started on round 4 and stopped after 13 minutes. By then 26
checks had passed (design, size, structure, equiv, crossings, antenna,
bench, placement, coverage, parasitics, electrical, slack, corners, clocks,
constrained, exceptions, sdc, grid, gatesim, power, routing, macros, ir,
rtl, lvs and mutants), and drc had not ended. The timing reports read setup
+0.221 ns (func, slow, ``u_output_unit.out_data[56]`` from ``out_ready``)
and hold +0.045 ns (fast); static IR drop 0.12% (VDD) and 0.11% (VSS). These
are the stopped run's reports, not a verdict.

Own checks
----------

``make checks-slice`` and ``make checks-top`` passed every check: clock
trees (core_clk over the block 3.924 to 4.574 ns, skew 0.650 ns, slow, and
1.631 to 2.059 ns, skew 0.428 ns, fast; each slice's skew 0.487 ns slow;
tdc_clk 1.127 to 1.155 ns, skew 0.028 ns, slow; ring_clk 4.147 to 4.198 ns),
reset release (the top's core_clk released 32.4 ns after rst_n, 39.7 ns with
metastability, the slices' up to 33.5 ns and 40.8 ns, against 43.8 ns), scan
shift through all 20 chains (897, 897, 897 and 469 in each slice; 710, 710,
708 and 61 in the top), four-state runs of the RTL and the netlists, region
density (judged at placement, reported after routing), and flat timing:
func setup +0.063 ns and hold +0.238 ns (slow), hold +0.035 ns (fast);
shift setup +0.667 ns (slow), hold +0.049 ns (fast).
