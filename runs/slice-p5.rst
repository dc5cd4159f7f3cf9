slice-p5: timing repair on the legal placement
==============================================

Detailed placement now runs first, then ``repair_timing -setup`` with a
0.05 ns margin, then detailed placement again for the changed cells. The
repair found 129 failing endpoints and fixed them with one resized gate, the
driver of the peak list's select tree::

    0* | ... | -0.249 | ... | 129 | u_scan_datapath.u_detector.u_list.entry_curvature\[47\]$_DFFE_PN0P_/D
    final | ... | 0.105 | ... | 0 | u_scan_datapath.u_detector.result_peaks\[21\]$_DFFE_PN0P_/D
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT

The second legalisation moved no cell more than 2.9 um. The worst paths at
the slow corner, with scan flops, 5% OCV and 220 ps of uncertainty, are all
in the detector:

=======================================================  ============  =======
endpoint                                                 arrival (ns)  slack
=======================================================  ============  =======
``u_detector.g_divider[0].u_divider.remainder[22]``      6.59          0.107
``u_detector.result_peaks[21]``                          6.57          0.16
``u_detector.u_list.entry_slope[28]``                    6.56          0.18
=======================================================  ============  =======

The divider path starts at ``remainder[1]`` and runs through the 30-bit
subtraction, the restoring select and the shift into ``remainder``. Setup at
global route reads up to 0.6 ns worse than here, so these paths are the first
to watch.

=========================  ==========  ==========
figure                     slice-p4    slice-p5
=========================  ==========  ==========
WNS, slow corner (ns)      -0.234      +0.107
TNS (ns)                   -3.724      0.000
hold, fast corner (ns)     -0.400      -0.400
overflow at global route   0           0
cell area (um²)            382,851     382,863
=========================  ==========  ==========

Hold is reported with ideal clocks and the flow SDC, before any hold repair.
With the functional SDC its worst misses are bank inputs (``A_DIN``, ``A_ADDR``
by up to 0.16 ns), as the clocking notes expect from the macro's hold time. Not run:
clock tree, hold repair, routing.
