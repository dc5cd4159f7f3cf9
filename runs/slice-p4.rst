slice-p4: outline from the revised RTL
======================================

The RTL was revised while the floorplan was being built. Its synthesis
(``TAPS`` = 6) gave 21,583 cells with the synthesis buffers and 3,144 flops,
against 23,510 and 3,278 before. Placed in the outline of slice-p2 (run
slice-p3), the floorplan check reported::

    MISS utilisation 47.1% (380026 um2 of cells over 806341 um2 free), band 48 to 56%

We shrank the outline along the top's 3.5:1 line (w = 0.875 h + 275 um) to
1,154.88 x 1,005.48 um, with a strip of 419.52 um::

    PASS utilisation 52.4% (382851 um2 of cells over 730136 um2 free), band 48 to 56%
    PASS region strip           57.1% of 412383 um2, 15094 cells (at most 65%)
    PASS region lane0_channel   57.0% of 61722 um2, 2069 cells (at most 65%)
    PASS region lane1_channel   57.3% of 61722 um2, 2214 cells (at most 65%)
    PASS region north_margin    56.1% of 137224 um2, 5119 cells (at most 65%)

Setup then failed by 0.234 ns after legalisation, although
``repair_timing`` had found no violation on the global placement::

    [INFO RSZ-0098] No setup violations found
    worst slack max -0.234
    tns max -3.724

The worst path runs from ``u_scan_datapath.u_detector.edge_region`` through
the peak list's compare tree and a select buffer tree of fanout 8 to
``u_list.entry_curvature[47]``. Legalisation moved those buffers by up to
161 um. Slice-p5 repairs setup again on the legal placement.

=========================  ==========  ==========  ==========
figure                     slice-p2    slice-p3    slice-p4
=========================  ==========  ==========  ==========
outline (um)               1,187.52 x  1,187.52 x  1,154.88 x
                           1,043.28    1,043.28    1,005.48
utilisation                50.4%       47.1%       52.4%
WNS, slow corner (ns)      -0.011      +0.015      -0.234
overflow at global route   0           0           0
=========================  ==========  ==========  ==========
