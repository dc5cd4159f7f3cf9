slice-p2: bank column on the south edge
=======================================

The column of banks was moved to the south edge of the core, the 40 um gap
between the pairs became a placement blockage, and the Metal5 straps over the
banks were spread to one every 12 um. ``repair_timing -setup`` was added after
``repair_design``. The slice was 1,187.52 x 1,043.28 um, sized for 52% with
the cell area of slice-p1.

The global route probe now ends clean::

    Metal2   70192   37092   52.84%   0 /  0 /  0
    Metal5  226389   19230    8.49%   0 /  0 /  0
    Total   605145  133070   21.99%   0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:20

against 939 overflows and 4 minutes 17 seconds in slice-p1. Timing repair
found 93 failing endpoints and ended at -0.011 ns after legalisation.

=========================  ==========  ==========
figure                     slice-p1    slice-p2
=========================  ==========  ==========
overflow at global route   939         0
WNS, slow corner (ns)      -2.427      -0.011
hold, fast corner (ns)     -0.190      -0.150
utilisation                56.4%       50.4%
=========================  ==========  ==========

Hold is reported with ideal clocks and is left to the repair after the clock
tree. Not checked: detailed routing, and the placement with the final RTL.
