Runs
====

Setup is at the slow corner and hold at the fast corner, both with ideal
clocks until a run reaches the clock tree. A routed run's figures are
extracted, from slice-r2 on with sign-off's maximum and minimum RC.
Overflow is that of a global route with the detailed router's layer
adjustments. DRC counts the detailed router's markers in slice-r1 and the
kit's KLayout deck from slice-r2 on (the router's count there is also 0).
Area is the standard-cell area.

=========  ===================  ========  =========  ========  ========  =====  ===========
run        stage reached        WNS (ns)  TNS (ns)   hold      overflow  DRC    area (um²)
                                                     (ns)
=========  ===================  ========  =========  ========  ========  =====  ===========
slice-p1   detailed placement   -2.427    -350.259   -0.190    939       n/a    420,859
slice-p2   detailed placement   -0.011    -0.015     -0.150    0         n/a    406,578
slice-p3   detailed placement   +0.015    0.000      -0.124    0         n/a    380,026
slice-p4   detailed placement   -0.234    -3.724     -0.400    0         n/a    382,851
slice-p5   detailed placement   +0.107    0.000      -0.400    0         n/a    382,863
slice-r1   clock tree           +0.037    0.000      +0.080    n/a       n/a    403,122
slice-r1   detailed route       -0.284    -11.569    -0.119    0         0      405,408
slice-r2   clock and reset      +0.071    0.000      +0.080    n/a       n/a    407,425
           trees
slice-r2   detailed route,      -0.758    -97.461    +0.030    0         463    411,564
           ECO
slice-r3   detailed placement   +0.094    0.000      +0.003    0         n/a    383,668
slice-r3   global route,        +0.083    0.000      +0.082    0         n/a    n/a
           repair
slice-r3   detailed route,      +0.004    0.000      +0.033    0         0      411,650
           ECO
slice-u1a  detailed placement   +0.126    0.000      n/a       0         n/a    383,163
slice-u1b  detailed placement   +0.162    0.000      n/a       0         n/a    383,029
slice-u1c  detailed placement   +0.083    0.000      n/a       0         n/a    382,708
slice-u1a  detailed route,      +0.180    0.000      +0.020    0         0      412,353
           changed ECO
eco-f1     slice-r3's route,    +0.063    0.000      +0.049    0         n/a    n/a
           changed ECO
top-p1     detailed placement   -0.222    -1.126     -0.522    not read  n/a    272,494
top-p2     detailed placement   -0.035    -0.035     -0.479    14,623    n/a    306,102
top-p2     clock tree           +0.045    0.000      -0.258    n/a       n/a    354,898
top-p3     detailed placement   -0.119    -0.121     -0.323    0         n/a    293,251
top-p3     clock tree           -0.076    -0.093     -0.389    n/a       n/a    348,062
top-p3     global route,        -0.138    -0.138     -0.900    0         n/a    n/a
           repair
top-r1     detailed placement   0.000     0.000      n/a       0         n/a    295,526
top-r1     clock tree           +0.055    0.000      +0.031    n/a       n/a    315,864
top-r1     global route,        +0.017    0.000      +0.031    0         n/a    n/a
           repair
top-r1b    routed, ECO round 1  -0.129    -0.350     -0.005    0         0 (LU  332,949
                                                                         open)
top-r1c    routed, ECO round 2  +0.124    0.000      +0.055    0         n/a    333,418
top-r1e    routed, ECO round 2  +0.124    0.000      +0.055    0         see    333,418
                                                                         text
top-r1f    routed, ECO round 4  +0.212    0.000      +0.040    0         0      336,996
clean-r1   slice, routed, ECO   +0.063    0.000      +0.035    0         0      411,740
           round 2
clean-r1   top, routed, ECO     +0.221    0.000      +0.045    0         not    n/a
           round 4                                                       ended
clean-r3   slice, routed, ECO   +0.063    0.000      +0.035    0         0      411,740
           round 2
clean-r3   top, routed, ECO     +0.124    0.000      +0.024    0         0      335,818
           round 2
clean-r4   slice, routed, ECO   +0.063    0.000      +0.035    0         0      411,740
           round 2
repair-r1  slice, clock and     +0.050    0.000      +0.075    n/a       n/a    n/a
           reset trees
repair-r1  slice, routed, ECO   +0.192    0.000      +0.042    0         0      416,920
           round 2
repair-r1  top, routed, ECO     +0.072    0.000      +0.058    0         0      331,930
           round 2
repair-r2  slice, clock and     -0.045    -0.257     +0.081    n/a       n/a    n/a
           reset trees
repair-r2  slice, routed, ECO   +0.177    0.000      +0.031    0         0      417,856
           round 1
repair-r2  top, routed, ECO     +0.123    0.000      +0.034    0         0      325,157
           round 2
=========  ===================  ========  =========  ========  ========  =====  ===========

slice-u1a to slice-u1c are placement probes of larger slice outlines
against the routed utilisation miss, made in a build of their own; their
placed hold was read another way than the table's, and is in their run
record (slice-u1). slice-u1a was then routed there with a changed ECO
stage, and signed off. Its outline is not taken, since it starts off the
specification's 52%; its ECO changes are in the flow from commit bdc354b.
eco-f1 is the slice's changed ECO stage run on slice-r3's routed database in
a build of its own (run record eco-f1, with the top ECO's legalisation
fix). top-r1e is sign-off on top-r1c's database, every check but drc, with
drc run apart. top-r1f repeats the ECO with core_clk balanced in every
round. In both, sign-off stopped the DRC deck's latch-up part at its
180-minute time-out, and every other part found no marker. A full
sign-off of top-r1f at 8 times the base time-outs then found drc clean in
every part, the latch-up part included. clean-r1 and clean-r3 are rebuilds
from an empty build folder at one commit (bdc354b and 60583d3); clean-r2,
at 9fd6a43, was ended by a restart of its machine before the top was
routed. clean-r3 is the build of release 1.0. clean-r4 ran ``make
signoff``'s own recipe from an empty folder at a076529 (the same design and
flow files); its databases and GDS are those of clean-r3 (the slice's routed
database equal in layout, not in bytes), and its top has no row, since the
session's landing ended its top sign-off in the DRC deck's latch-up part.

repair-r1 is the first build of the RTL frozen at d6355ae, after the repairs
of the event FIFO and the merger (run record repair-r1). Its tree row is read
on placement parasitics after the rebuffer chains were removed; the top's DRC
is the release run's, without the kit's extra rules.

repair-r2 is the build of the RTL frozen at 7da9df8, whose event FIFO decides
from registers only (run record repair-r2). Its tree row is read on placement
parasitics; the top's DRC is the release run's, without the kit's extra
rules.
