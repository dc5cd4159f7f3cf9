slice-u1: a larger slice outline for the routed utilisation
============================================================

The routed slice of run slice-r3 misses the 65% bound on region density in
two regions, the logic strip (68.3%) and the north margin (67.7%). This probe
looks for the smallest change to the slice's outline that brings every region
to about 60% at placement, so that the 4.2 to 4.4 points that the tree, the
reset tree and repair added in slice-r3 still leave it under 65% once routed.
It stops at placement, and the flow's settings in the repository are
unchanged: the runs used changed copies of the outline settings. The RTL, the
synthesised netlist and every other setting are those of slice-r3.

Cause
-----

The placed slice-r3 database, read by the utilisation check
(``make check-util-slice``), gives these lines::

    PASS logic strip           63.9% of    410145 um2,  16388 cells (at most 65%)
    PASS lane 0 channel        28.8% of     61694 um2,   1213 cells (at most 65%)
    PASS lane 1 channel        28.1% of     61694 um2,   1266 cells (at most 65%)
    PASS north margin          63.5% of    135181 um2,   5262 cells (at most 65%)
    whole level: 57.0% (383668 um2 of cells over 673659 um2 of rows)

The placer spreads the cells evenly over the room it has. The partial
blockages hold the lane channels near 40% beyond their first 40 um, so the
strip and the north margin share the rest at one density. Global placement
says so itself, since the placement density of 0.60 does not fit::

    [INFO GPL-0019] Utilization:                    65.365 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-0023] Placement target density:       0.6600

In slice-r3 the strip and the margin hold 347,900 um² of cells in
545,300 um² of rows.
At 59% they need about 590,000 um², some 45,000 to 50,000 um² more.

We looked at three ways to find that room.

- Moving a unit. Only registers keep their unit's name after flat
  synthesis. In slice-r3 the north margin holds 593 of the detector's 1,089
  registers and 240 of the record unit's, and the strip holds the event FIFO,
  pass control, the filter, the ambient estimator, the rest of the detector
  and most of the record unit. Both regions stand at the same density and
  touch each other, so a move between them lowers one and raises the other. The only spare room is
  in the lane channels, and run slice-r3 showed that logic which serves no
  lane costs time there, because its nets run round the banks. No unit was
  moved.
- A taller slice. Each added row gives 4,289 um² (1,586 in the strip,
  2,704 in the margin), since the bank column stays on the south edge.
- A wider strip. Each 0.48 um of strip width gives 472 um², all in the strip.

The top is (4w + 159.84) x (h + 360.16) um, the height rounded up to whole
rows (Balaka-HPU top floorplan notes, Outline). Keeping its 3.5:1 shape
needs w = 0.875 h + 275 um (Balaka-HPU floorplan, hpu_slice, Utilisation),
so a slice that grows in height must also grow in width.

Runs
----

Each run changes only the outline settings of the slice's flow and runs
``make slice-place SLICE_THREADS=4`` on the synthesised netlist of slice-r3.
Every outline stays on the 0.48 x 0.42 um track grid and the core height on
whole 3.78 um rows.

slice-u1a takes six rows and 20.16 um of strip, the 3.5:1 step that our
estimate put at 59%::

    -export DIE_AREA = 0 0 1154.88 1005.48
    -export CORE_AREA = 10.08 11.34 1144.80 994.14
    -export STRIP_WIDTH = 419.52
    +export DIE_AREA = 0 0 1175.04 1028.16
    +export CORE_AREA = 10.08 11.34 1164.96 1016.82
    +export STRIP_WIDTH = 439.68

It reached 59.3% and 58.8%. slice-u1b then tries the next smaller step on
the 3.5:1 line, five rows and 16.32 um (``DIE_AREA = 0 0 1171.20 1024.38``,
``CORE_AREA = 10.08 11.34 1161.12 1013.04``, ``STRIP_WIDTH = 435.84``),
to see whether less growth is enough. slice-u1c gives the room of slice-u1a
as height alone, eleven rows with the strip at 419.52 um
(``DIE_AREA = 0 0 1154.88 1047.06``, ``CORE_AREA = 10.08 11.34 1144.80 1035.72``),
to see whether the placer moves the strip's surplus into a taller north margin.

The utilisation check on each placed database gives::

    slice-u1a
    PASS logic strip           59.3% of    439932 um2,  16121 cells (at most 65%)
    PASS lane 0 channel        26.2% of     61694 um2,   1227 cells (at most 65%)
    PASS gap between pairs     12.3% of       473 um2,      4 cells (at most 65%)
    PASS lane 1 channel        26.4% of     61694 um2,   1242 cells (at most 65%)
    PASS north margin          58.8% of    151400 um2,   5478 cells (at most 65%)
    PASS beside the banks      11.6% of      4471 um2,     56 cells (at most 65%)
    whole level: 53.2% (383163 um2 of cells over 719665 um2 of rows)

    slice-u1b
    PASS logic strip           60.4% of    434424 um2,  16250 cells (at most 65%)
    PASS lane 0 channel        22.3% of     61694 um2,   1111 cells (at most 65%)
    PASS gap between pairs     40.7% of       473 um2,     12 cells (at most 65%)
    PASS lane 1 channel        26.7% of     61694 um2,   1240 cells (at most 65%)
    PASS north margin          60.4% of    148697 um2,   5450 cells (at most 65%)
    PASS beside the banks      12.9% of      4471 um2,     53 cells (at most 65%)
    whole level: 53.8% (383029 um2 of cells over 711453 um2 of rows)

    slice-u1c
    PASS logic strip           59.2% of    427592 um2,  15752 cells (at most 65%)
    PASS lane 0 channel        26.3% of     61694 um2,   1214 cells (at most 65%)
    PASS gap between pairs      6.5% of       473 um2,      2 cells (at most 65%)
    PASS lane 1 channel        26.7% of     61694 um2,   1190 cells (at most 65%)
    PASS north margin          58.4% of    164916 um2,   5905 cells (at most 65%)
    PASS beside the banks      12.4% of      4471 um2,     50 cells (at most 65%)
    whole level: 53.1% (382708 um2 of cells over 720840 um2 of rows)

The south margin has no room and holds no cells in every run. The floorplan
check, run on each placed database, passes all three, with whole-slice
utilisation of 49.4% (slice-u1a), 49.9% (slice-u1b) and 49.2% (slice-u1c)
against its band of 48 to 56%.

Global placement still raises its density target in every run, now by
less. In slice-u1a::

    [INFO GPL-0019] Utilization:                    60.724 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [INFO GPL-0023] Placement target density:       0.6100

slice-u1b reads 61.503% and 0.6200, and slice-u1c 60.614% and 0.6100.

Timing
------

The flow reports timing after the placement's setup repair, at the slow
corner with placement parasitics and ideal clocks. The table also gives the
first line of that repair, on the legal placement before it, and a global
route of each placed database with the flow's own layer adjustments and no
repair. That global route was run outside the flow and is not part of it.

=================================  ==========  ==========  ==========  ==========
figure                             slice-r3    slice-u1a   slice-u1b   slice-u1c
=================================  ==========  ==========  ==========  ==========
setup WNS before repair (ns)       -0.065      -0.421      no miss     -0.024
endpoints missing before repair    8           138         0           9
setup WNS after repair (ns)        +0.094      +0.126      +0.162      +0.083
setup TNS after repair (ns)        0           0           0           0
hold WNS, ideal clocks (ns)        -0.034      -0.105      -0.278      -0.124
global route WNS, no repair (ns)   -0.697      -0.634      -0.743      -0.626
global route TNS, no repair (ns)   -61.1       -121.4      -70.8       -120.9
endpoints missing at global route  247         356         325         360
congestion probe overflow          0           0           0           0
placed wire length (um)            1,259,517   1,277,726   1,270,245   1,279,562
=================================  ==========  ==========  ==========  ==========

The hold figures are the banks' write port inputs with ideal clocks, before
the banks' clock lead and hold repair, so they decide nothing here. The flow's
own lines for slice-u1a are::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.421 |      -13.9 |      -13.3 |    138 | u_scan_datapath.u_detector.u_list.entry_bin\[8\]$_DFFE_PN0P_/D
        final |       0 |       6 |        2 |      0 |     1 |    +0.0% |    0.115 |      -13.5 |        0.0 |      0 | u_scan_datapath.u_detector.u_list.entry_slope\[27\]$_DFFE_PN0P_/D
    worst slack max 0.126
    tns max 0.000

At global route the detector holds most of the missing endpoints. It has
228 of them and -54.2 ns in slice-r3, 323 and -112.4 ns in slice-u1a, 284 and
-59.7 ns in slice-u1b, and 333 and -115.1 ns in slice-u1c. In all four runs
they lie across the north part of the slice, between x = 113 and 1,148 um.
The half-perimeter length of the nets on its registers stays between 111,000
and 116,000 um in the four runs, and that of all nets grows by 1.5% at most
(slice-u1b), so the larger slice does not stretch the detector's nets. The spread of the
figures before repair, from no miss (slice-u1b) to 138 endpoints
(slice-u1a), is larger than any trend with size that the runs show, so we read the doubled TNS
of slice-u1a and slice-u1c as placement variation that one run each cannot
separate from the change. After the placement's repair every run meets
setup.

Outline
-------

=============  ====================  ==============  ==============================
run            slice (um)            top (um)        top shape and area
=============  ====================  ==============  ==============================
slice-r3       1,154.88 x 1,005.48   4,779.36 x      3.49:1, 6.540 mm²
                                     1,368.36
slice-u1a      1,175.04 x 1,028.16   4,860.00 x      3.49:1, 6.760 mm²
                                     1,391.04
slice-u1b      1,171.20 x 1,024.38   4,844.64 x      3.49:1, 6.721 mm²
                                     1,387.26
slice-u1c      1,154.88 x 1,047.06   4,779.36 x      3.39:1, 6.739 mm²
                                     1,409.94
width only     1,201.92 x 1,005.48   4,967.52 x      3.63:1, 6.797 mm²
(not run)                            1,368.36
=============  ====================  ==============  ==============================

The top's outlines are computed from its floorplan rule. The top was not
floorplanned with any of them.

Estimate once routed
--------------------

In slice-r3 routing added 18,000 um² of cells in the strip and 5,700 um² in
the north margin. The same areas would give, as estimates:

=============  ============  ============
run            logic strip   north margin
=============  ============  ============
slice-r3       68.3%         67.7%
               (measured)    (measured)
slice-u1a      63.4%         62.5%
slice-u1b      64.6%         64.2%
slice-u1c      63.4%         61.8%
=============  ============  ============

Recommendation
--------------

We would take the outline of slice-u1a, a slice of 1,175.04 x 1,028.16 um,
six rows taller, with the strip 20.16 um wider at 439.68 um. It is the
smallest step on the 3.5:1 line that holds every region under 60% at
placement (59.3% and 58.8%). The next smaller step, slice-u1b, reaches 60.4%
in both regions, and its estimate once routed leaves less than one point
below 65%. slice-u1c meets the bound just as well with about the same slice
area and a top 0.3% smaller, but it makes the top 3.39:1, and the outline is
specified at about 3.5:1. Width alone (not run) would make the top 3.63:1
and its area the largest of all. The top grows by 80.64 um in width and
22.68 um in height, to 4,860.00 x 1,391.04 um.

The change alters the outline figures of the specification and the
floorplan notes. It takes the same remedy as the design review's finding on
the strip's density (Design review, finding 7), a larger slice, since the
other remedy there, moving units into the bank channels, has already taken
the lane logic and costs time for any other logic (run slice-r3). Before it
lands, the slice should be taken through its trees, routing and ECO on this
outline, since slice-r3 signed off with only +0.004 ns of setup and the
global route of slice-u1a reads twice the TNS of slice-r3's, and the top has
to be rebuilt on the new slice.

Not run and open points
-----------------------

- The trees, routing, ECO, sign-off and the own checks on any of these
  outlines. The routed figures above are estimates.
- The top on the larger slice. Its core_clk trunk grows with its width, and
  the slice's own tree reaches 22.68 um further, against a slice skew of
  0.566 ns under the 0.6 ns limit in slice-r3.
- A repeat of any run, so the variation of placement was not measured. The
  figures before repair and at global route differ between runs by more than
  the change explains.
- The width-only outline, a wider channel mouth and a higher channel density.
  A channel mouth of 100 um in place of 40 um would add only about 7,000 um²,
  and more density in the channels brings back the logic that slice-r3 took
  out of them.
- The record of slice-r3 gives the placed regions as 63.6% and 62.5%. Those
  come from the floorplan check, which counts the region's whole area less
  the blockages (412,383 and 137,224 um²). The utilisation check counts row
  area (410,145 and 135,181 um²) and reads the same database as 63.9% and
  63.5%. The two checks hold the same bound to different areas.
- The placement density of 0.60 is never used. Global placement raises it
  in every run (0.66 in slice-r3, 0.61 to 0.62 here), so region density
  follows the room that the outline gives.
- The utilisation check, read on the global placement database, counts the
  cells that still overlap the banks there as outside every region and fails
  (59 cells in slice-r3, 43 to 71 in these runs). It is meant for the legal placement, where every run passes.
- The detector spreads over nearly the whole width of the slice's north part
  and holds most of the missing endpoints at global route in every run,
  whatever the outline.

slice-u1a routed (separate build)
---------------------------------

The outline of slice-u1a was then taken through the whole slice flow
(``make slice-gds``, 6 threads) in a build of its own, from the same
synthesised netlist, with only the three outline settings changed. The
repository's settings and the signed-off slice (slice-r3) are unchanged.

- Utilisation by region, routed (``make check-util-slice``): logic strip
  63.5% of 439,932 um², north margin 62.7% of 151,400 um², every other
  region under 31%, whole level 57.2%. Both regions that slice-r3 misses
  now pass, within 0.2 points of the estimate above.
- Timing, extracted, ECO round 0 (the final round): setup +0.088 ns (slow),
  hold +0.028 ns (fast). Global route read -0.047 ns after its repair, where
  slice-r3 read +0.083 ns.
- Sign-off (``signoff run signoff/hpu_slice.toml``, every check, 4 cores):
  slack, corners, routing, antenna, grid, IR, LVS, equivalence and the bench
  pass, and electrical fails on two bank pins::

      fail slew/func/slow_1p08V_125C: 3 pins over; worst u_bank_ports.g_set[1].g_lane[0].u_bank.u_sram/A_ADDR[7] 0.7486 ns (at most 0.5952), u_bank_ports.g_set[1].g_lane[0].u_bank.u_sram/A_ADDR[5] 0.637 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_ports.g_set[0].g_lane[1].u_bank.u_sram/B_DOUT[31] 91.91 fF (at most 64)

- The own clock report misses core_clk's skew within the slice: 0.749 ns
  against 0.6 ns at the slow corner (1.113 to 1.862 ns), the earliest sink
  being bank A1's B_CLK. The banks' clock pins arrive 0.13 to 0.25 ns
  earlier than the tree stage's target (1.362 ns).

Causes found:

- Each address pin over its slew is driven by an ``sg13g2_o21ai_1`` 50 to
  70 um away in lane 0's channel (for A_ADDR[7], ``_26118_`` at (872.64,
  223.02) for a pin at (828.06, 249.48)). The kit has no stronger
  ``o21ai``, and the ECO's ``repair_design`` reports the three violations
  but leaves these nets as they are in every round.
- The ECO moved the early bank clock buffers to later tree nets in round 0
  (the skew fell to 0.625 ns in rounds 1 to 3), but found no later net
  within its 60 um for the rest. Its score ranks rounds by missed slack and
  by slew and capacitance misses only, so the tie went to round 0, whose
  skew is 0.749 ns. The top's ECO already counts the block skew in its
  score; the slice's does not.
- The tree stage's bank taps do not settle: its third pass moved bank A1
  from a tap 0.117 ns late to one 0.119 ns early.

slice-u1a with a changed ECO (separate build)
---------------------------------------------

The slice's ECO stage was then changed in the same separate build, and the
stage run again from the routed database each time (``make slice-gds``, 6
threads). The repository's ECO is unchanged; the changes are these.

- The extraction scores the core_clk skew (registers and bank clock pins,
  slow corner, as the clock report counts it): a round over the
  specification's 0.6 ns stays open, and the excess counts as missed slack,
  as the top's ECO already does for its block skew.
- A bank clock buffer that is over 30 ps early and finds no later tree net
  within 60 um gets pads (``sg13g2_buf_4``, 0.10 ns each) in front of it,
  as the top's stop gates do.
- A bank pin that ``report_check_types`` lists over its slew or capacitance
  limit gets a ``sg13g2_buf_4`` of its own, placed just beyond the bank's
  pin keep-out: between the driver and an input pin, or between an output
  pin and its loads.
- The first sign-off of the result failed its clocks check on two register
  clock pins with 235 ps of slew at the typical corner (limit 150 ps), such
  as ``u_bank_ports.read_register[14]``, which the tree builder had left on
  a level-6 tree net that spans 460 um. Moving such pins to the nearest leaf
  then put two leaves at fanout 9 (limit 8), so the ECO now gives each
  register clock pin on a trunk net a leaf buffer of its own
  (``sg13g2_buf_8``, the tree's leaf master). It found 10 such pins.

With all four, the extracted rounds read (slow setup and hold, fast hold,
core_clk skew within the slice):

=====  =========  =========  =========  =====================  ==========
round  setup      hold slow  hold fast  slew / capacitance     skew (ns)
       (ns)       (ns)       (ns)       misses
=====  =========  =========  =========  =====================  ==========
0      +0.088     +0.205     +0.028     3 / 2                  0.749
1      +0.180     +0.223     +0.050     0 / 1                  0.655
2      +0.180     +0.118     +0.020     0 / 0                  0.545
=====  =========  =========  =========  =====================  ==========

Round 2 is clean and is the final database of this build.

On that database, sign-off (``signoff run signoff/hpu_slice.toml``, every
check, 4 cores) passes 28 checks, electrical, clocks, slack, DRC, LVS, IR,
gate-level simulation and mutants among them, with setup +0.180 ns, hold
+0.020 ns and 36.33 mW. It fails only its record check, because the run was
not recorded and its figures differ from those of slice-r3 in
runs/signoff.csv::

    fail core_area_um2: 1.1612e+06, recorded as 1.1152e+06 (within 2.23e+04)
    fail setup_slack_ns: 0.17963, recorded as 0.004388 (within 0.146)
    SIGNOFF FAIL hpu_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

(The lock check had nothing to compare in that build, since the build sat
outside the project's usual place.) The own checks (``make checks-slice``)
pass: core_clk 1.369 to 1.914 ns with a skew of 0.545 ns (slow) and
0.276 ns (fast), tdc_clk skew 0.023 ns, the reset release (27.0 ns, 34.3 ns
with metastability), the scan shift through the four chains, the
four-state runs of the RTL and the netlist, and utilisation by region
(logic strip 63.5%, north margin 62.7%, whole level 57.3%).

In the same separate build, the top was taken through its floorplan,
placement, tree and routing on this slice (``make top-gds``, 8 threads). The
die follows at 4,860.00 x 1,391.04 um (3.49:1). Global route has no
overflow and reads setup +0.007 ns and hold +0.035 ns after its repair
(top-r1: +0.017 ns and +0.031 ns); detailed routing ends with no violation.
The first extraction (ECO round 0) reads setup -1.386 ns, hold -1.951 ns
(slow) and -0.822 ns (fast) and a block skew of 1.095 ns, against -1.214,
-1.670, -0.747 and 0.894 ns for round 0 of top-r1f, which the ECO's rounds
then closed. Rounds 1 and 2 read setup -0.260 and +0.105 ns at the slow
corner, with hold -0.094 ns (slow) and -0.037 ns (fast) and a block skew of
0.701 ns after round 2. Round 3 then stopped in its legalisation::

    ring_clk_pad_22 (sg13g2_buf_4) overlaps delaybuf_0_ (sg13g2_buf_16)
    [ERROR DPL-0033] detailed placement checks failed.

A pad that the ring clock's chain added lay over a buffer that the ECO had
locked, since it kept its master, and the legaliser does not move a locked
cell. The top's ECO in the repository has the same step; it did not meet
this case on top-r1f. No sign-off has run on this top.

The outline and the ECO changes above are not in the repository's flow, so
the slice that ``make`` builds is still slice-r3's, and the top's sign-off
stands on it (run top-r1f).

Outcome
-------

The larger outline is not taken: it starts at 49.4%, off the
specification's starting utilisation of 52%, and the 65% bound on each
region is a starting bound, read at placement, which slice-r3's outline
meets (Balaka-HPU specification, Physical targets). This record stays as
the probe that it was. The four changes to the slice's ECO and the fix for
the legalisation stop above are in the flow from commit bdc354b (run record
eco-f1).
