Runs
====

Setup is at the slow corner and hold at the fast corner, both with ideal
clocks until a run reaches the clock tree. A routed run's figures are
extracted. Overflow is that of a global route
with the detailed router's layer adjustments. Area is the standard-cell area.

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
top-p1     detailed placement   -0.222    -1.126     -0.522    not read  n/a    272,494
=========  ===================  ========  =========  ========  ========  =====  ===========
