slice-r1: scan chains, clock trees and routing
==============================================

This run takes the placed slice of slice-p5 through three new stages:
``scan_stitch.tcl`` (``6_scan.odb``), ``cts.tcl`` (``7_cts.odb``) and
``route.tcl`` (``8_route.odb``, with ``8_route.def``, ``8_route.spef``, and
``8_route.gds`` and ``8_route.png`` from ``make slice-gds``). It routes with
no router violation, but setup, hold at the banks' inputs and the skew limit
miss after extraction.

Scan chains
-----------

The chains are stitched by location after placement. Each clock domain's
flops are ordered in a serpentine over bands of eight rows and cut into its
chains. A synchroniser goes into its chain as one unit, first stage ahead of
the second (and the distribution register of a reset synchroniser), so that
``stage1`` drives only its second stage's D and SCD. No synchroniser stage is
left out of the chains. ``scan_en`` reaches all 3,144 SCE pins through a
buffer tree from ``repair_design``, and each ``scan_out`` tie cell gives way
to a buffer from the chain's last flop.

=======  ========  ======  ===================================
chain    clock     flops   ports
=======  ========  ======  ===================================
0        core_clk  892     ``scan_in[0]``, ``scan_out[0]``
1        core_clk  891     ``scan_in[1]``, ``scan_out[1]``
2        core_clk  891     ``scan_in[2]``, ``scan_out[2]``
3        tdc_clk   470     ``scan_in[3]``, ``scan_out[3]``
=======  ========  ======  ===================================

The order is in ``build/hpu_slice/scan_chains.txt``, one header line per
chain followed by its flops from scan_in to scan_out.

Clock trees
-----------

The banks' clock pins leave core_clk before the tree is built, since the tree
builder would give them a macro tree of their own. Afterwards each bank gets
an ``sg13g2_buf_8`` next to its clock pins, fed from the tree net whose
arrival makes the pins about 0.4 ns early. The first pick put the lane 1
banks at 1.30 ns against registers up to 1.99 ns (0.69 ns of skew), because
the registers at the east end of lane 0's channel hang from a long leaf net::

     6    0.154    0.094    0.129    1.458 ^ clkbuf_6_43_0_core_clk/X (sg13g2_buf_8)
     8    0.036    0.059    0.341    1.799 ^ clkbuf_leaf_312_core_clk/X (sg13g2_buf_8)

The tap target is therefore the later of the mean less 0.40 ns and the latest
register less 0.50 ns. After the tree, the SDC is read again with
``::clock_tree_built`` set, and setup and hold are repaired at both corners
(6 resized, 2 buffers, 5 hold buffers). The arrivals, late at the slow corner
and early at the fast corner, with 5% OCV:

================================  ======================  =====================
sinks                             after the tree          routed, extracted
================================  ======================  =====================
core_clk, 2,674 flops and 8 bank  1.413 to 1.942 ns,      1.264 to 1.931 ns,
clock pins, slow                  skew 0.530 ns           skew 0.667 ns
core_clk, fast                    0.630 to 0.918 ns       0.504 to 0.814 ns
bank clock pins, slow             1.413 to 1.515 ns       1.264 to 1.605 ns
tdc_clk, 470 flops, slow          0.624 to 0.753 ns,      0.588 to 0.724 ns,
                                  skew 0.129 ns           skew 0.136 ns
tdc_clk, fast                     0.252 to 0.306 ns       0.234 to 0.289 ns
================================  ======================  =====================

The reset trees are the ``repair_design`` buffer trees from placement, timed
for recovery and removal. They meet both with margin (recovery +1.85 ns at
the slow corner, removal +0.42 ns at the fast corner after routing), but they
are chains of ``sg13g2_buf_1`` up to eight deep and are not balanced.

Global and detailed route
-------------------------

Global routing with adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
(Metal4 and Metal5) ends without overflow at 27.6% usage. Its parasitics cost
setup about 2.2 ns on the detector's peak list::

    3    0.182    2.716    2.136    5.853 ^ _26872_/Y (sg13g2_o21ai_1)
    worst slack max -2.196
    tns max -424.999

The long net behind that ``o21ai_1`` had looked short at placement.
``repair_design`` and ``repair_timing`` with incremental routing buffered it
and 20 other slew misses, resized 124 cells and added 48 hold buffers, which
left -0.061 ns. Antenna repair then added 10 jumpers, and the detailed router
converged in five iterations::

    [INFO DRT-0199]   Number of violations = 5973.
    [INFO DRT-0199]   Number of violations = 1233.
    [INFO DRT-0199]   Number of violations = 921.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` found nothing after routing, and 77,158 filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2`` only) were placed. Global route took
about 6 minutes with its repair, and detailed route 14 minutes on 6 threads.

=========================  ============  ============  ============  ============
figure                     slice-p5      after tree    global route  routed,
                                                       after repair  extracted
=========================  ============  ============  ============  ============
WNS setup, slow (ns)       +0.107        +0.037        -0.061        -0.284
TNS setup (ns)             0.000         0.000         -0.325        -11.569
WNS setup, fast (ns)       n/a           +2.976        n/a           +3.098
hold, slow (ns)            n/a           +0.132        n/a           -0.197
hold, fast (ns)            -0.400        +0.080        +0.076        -0.119
overflow                   0             n/a           0             0
router violations          n/a           n/a           n/a           0
cell area (um²)            382,863       403,122       n/a           405,408
=========================  ============  ============  ============  ============

Slice-p5's hold figure has ideal clocks. The figures after the tree and at
global route use placement and global-route parasitics. "Hold, fast" at
global route is the worst over both corners.

Open problems
-------------

- Setup misses by 0.284 ns after extraction. The worst path runs from
  ``u_detector.edge_region`` through its buffer tree (four buffers) and the
  peak list's compare logic to ``u_list.entry_key[59]``.
- Hold misses at ``u_bank_ports.g_set[0].g_lane[0].u_bank.u_sram/A_DIN[31]``
  (-0.197 ns slow, -0.119 ns fast). Lane 0's bank taps came out 0.1 ns later
  once routed, which the hold repair at global route did not see.
- Extracted skew is 0.667 ns against 0.6 ns, with the lane 1 banks at
  1.26 ns. The taps are chosen on placement parasitics.
- 18 pins miss Liberty's slew limit after routing, among them bank address
  pins (0.86 ns against 0.60 ns) and a net of ``u_scan_sequencer`` with 3.5 ns.
- All three want a post-route repair round on the extracted parasitics, with
  incremental routing, which is not scripted yet. The reset trees want a
  balanced build.
- Not run: DRC and LVS on the GDS, and the shift simulation through the
  chains.

Sign-off timing
---------------

``signoff run signoff/hpu_slice.toml --only timing`` on ``8_route.odb`` fails
on slack and electrical, and passes corners, clocks, constrained, exceptions,
parasitics and sdc::

    fail setup/func/slow_1p08V_125C: -0.77477 ns (at least 0), u_scan_sequencer.stream_position[0]$_DFFE_PN0P_/Q to u_scan_sequencer.sample_count[2]$_DFF_PN0_/D; 229 of 6622 endpoints miss, by 85.15 ns in all
    fail hold/func/fast_1p32V_m40C: -0.11202 ns (at least 0), g_lane[0].u_accumulator.last_word[31]$_DFF_P_/Q to u_bank_ports.g_set[0].g_lane[0].u_bank.u_sram/A_DIN[31]; 37 of 6604 endpoints miss, by 1.098 ns in all
    fail hold/shift/slow_1p08V_125C: -0.4096 ns (at least 0), u_event_fifo.markers_written_gray[2]$_DFFE_PN0P_/Q to u_event_fifo.g_marker_count_sync[2].u_sync.stage1$_DFF_PN0_/D; 14 of 6620 endpoints miss, by 4.246 ns in all
    fail slew/func/slow_1p08V_125C: 20 pins over; worst u_scan_sequencer.read_enable[1]$_DFF_PN0_/D 3.885 ns (at most 2.507)

Sign-off's slow corner uses the maximum RC (capacitance times 1.12), so its
setup reads 0.49 ns worse than the flow's nominal extraction. The shift-mode
hold misses are tdc_clk to core_clk paths into synchroniser first stages,
which the flow SDC never times for hold (false path in func), while the shift
SDC times the two clocks as related. With core_clk about 1 ns later than
tdc_clk, these D paths miss hold although the flops take SCD in shift.
