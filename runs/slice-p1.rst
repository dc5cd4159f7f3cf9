slice-p1: first placement of the slice
======================================

The first synthesis of the slice (``TAPS`` = 8) went through the whole flow to
detailed placement. The slice was 1,163.04 x 1,013.04 um, the bank column was
centred on the east side with about 100 um of margin above and below it, and
the Metal5 straps over the banks alternated every 6 um. There was no timing
repair after global placement.

Timing
------

The worst paths were long in the RTL and in the placement::

    u_scan_datapath.u_detector.g_divider[0].u_divider.divisor_held[0] -> remainder[14]
      45 cells, 9.013 ns arrival, -2.427 slack (VIOLATED)
    u_pass_control.ready -> stat_discarded[1]
      _21084_ (sg13g2_nor2_1) 1.921 ns, then a 16-bit ripple increment, -2.282 slack

267 of the failing endpoints were in ``u_pass_control``, behind the one
``nor2_1`` whose net crossed the strip with a 1.9 ns slew. The divider step
(a 30-bit subtraction, the restoring select and the shift into
``remainder``) was the RTL's own long path, and it was reported to its
author.

Routing
-------

A global route of this placement, with the adjustments that the detailed
router will get (0.65 on Metal2, 0.5 on Metal3, 0.15 above), ended with
overflow::

    Metal2   65569   36400   55.51%   0 /  2 / 206
    Metal4  166142   30401   18.30%   0 /  1 / 527
    Total   562358  155907   27.72%   9 /  3 / 939

Of the 939, 698 were upright over the banks, where Metal2 and Metal4 are
blocked and Metal5 runs across. The placer had put cells below, between and
above the pairs, and their nets to the channels had no way but over a bank.

Fix
---

In slice-p2 the column stands on the south edge of the core, the gap between
the pairs is a placement blockage, the spare height is one margin under the
north pins, and the bank straps alternate every 12 um. Setup is repaired
after global placement.

=========================  ==========  ==========
figure                     slice-p1    slice-p2
=========================  ==========  ==========
WNS, slow corner (ns)      -2.427      -0.011
TNS (ns)                   -350.259    -0.015
overflow at global route   939         0
cells placed               28,133      26,386
cell area (um²)            420,859     406,578
=========================  ==========  ==========

The RTL changed between the two runs (``TAPS`` went from 8 to 6, among other
changes), so the timing figures do not measure the floorplan alone. The
routing figures do.
