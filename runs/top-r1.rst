top-r1: the first routed top
============================

This run takes the top from its floorplan through routing and a scripted ECO
to GDS, on slice views written from slice-r3's final database (``make
top-abstract``, one corner a session). The RTL and the top's netlist are
those of top-p3. Every top stage runs on 8 threads.

Receivers packed over the pin rows
----------------------------------

The trial top-p4 (not kept) routed the placement of top-p3 and stopped its
detailed router after 14 passes at 1,254 violations, most of them Metal2
shorts just above the slices' north pin rows. A density map in 40 um
squares of its database showed why: the squares over the pin rows held
100 to 116% of their area, and the cells there were the receivers' and
controls' own::

    97,27: u_receiver3 0.776  u_control3 0.242  clkbuf_leaf_136 0.015 ...
    67,27: u_receiver2 0.716  u_control2 0.318  wire12047 0.015 ...

The fences were sized for 45%, but placement spread their members in
proportion to their placed coordinates. The global placer, run without
fences, had spread each receiver well beyond its fence's height, and the
linear map squeezed it back into the fence at twice the density. The
tree stage then added 1,979 hold buffers, most of them over the same rows.

Fix
---

- Fenced members are spread by rank: cut by x into 10 um columns of equal
  cell area, then stacked by y in each column in proportion to their area.
  The densest square over the pin rows now holds 0.95 of its area, mostly
  repair buffers on the long record nets, and the receivers stand at their
  fence's 45%.
- Repair after the tree and at global route drops the stop gates' generated
  clocks. With both corners in one session their latency mixed the corners,
  and the tree stage fixed hold misses that do not exist at either corner.
  It now inserts 319 hold buffers, not 1,979.
- Filler goes in before detailed routing, and around each antenna round.

We also tried the global router's adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above on the new clock-tree database. The route ended with
congestion (GRT-0116), so the flow keeps 0.2, 0.15 and 0.05.

=====================================  ==================  ==================
stage                                  top-p4 (trial)      top-r1
=====================================  ==================  ==================
hold buffers after the tree            1,979               319
setup and hold after the tree (ns)     n/a                 +0.055, +0.031
global route overflow                  0                   0
setup and hold after global route      -0.085, +0.035      +0.017, +0.031
detailed route                         23,883 falling to   18,364 falling to 0
                                       1,254 in 14 passes  in 9 passes, and 0
                                       (stopped)           after 2 antenna
                                                           rounds (44 min)
=====================================  ==================  ==================

Sign-off of the routed top
--------------------------

A sign-off run on the routed database before the ECO (top-r1a) passed
antenna, power, parasitics, routing, clocks, constrained, exceptions, sdc,
corners, gatesim, ir, lvs and DRC, and left four classes of miss:

- Setup -1.214 ns at the slow corner, from ``u_receiver2.record[122]``
  through weak gates (a ``nand3_1`` driving 64 fF took 0.99 ns) to
  ``u_merger.step[2]``, with 0.51 ns of clock skew against it; 83 endpoints.
- Hold in shift mode, -1.670 ns (slow) and -0.765 ns (fast), from the ring
  node to the register file. The tester clocks ring_clk and core_clk in
  phase, and the ring node's short tree put its flops 2.5 ns (slow) ahead of
  the top's registers. The TDC lanes also missed shift hold at the slices'
  pins by up to 0.070 ns, since shift lets them change at their clock's mean
  arrival.
- 13 data outputs of ``u_line_buffer0`` loaded with up to 87 fF, against the
  macro's 64 fF.
- The ring clock gate's root buffer drove 16 branch buffers, against the
  fanout limit of 8.

The flow's own extraction after routing read -0.627 ns, with the kit's
nominal rules. The ECO's extraction, with sign-off's corner scaling, read
-1.214 ns and -1.670 ns, equal to sign-off's.

ECO
---

``make top-eco`` repeats extraction and a repair round up to three times and
keeps the best round, as the slice's ECO does. A round first makes the
structural fixes that repair cannot:

- a twin of any buffer that drives more than 8 clock loads, taking the
  eastern half;
- a buffer beside each macro output over its capacitance limit;
- a chain of pads in front of the ring clock's tree, long enough to bring the
  ring node's mean arrival to the top's registers'. 25 pads at 0.10 ns
  overshot by 0.667 ns, and 20 at the measured 0.127 ns left 0.032 ns.

Repair then runs with the shift mode's view of two things that the
functional constraints leave out: hold between ring_clk and core_clk, and
the TDC lanes changing at their clock's mean arrival. Nets that repair
changes are estimated from placement, and the rest keep their extracted
parasitics.

The first attempt repaired the shift hold with delay cells alone. Repair put
them on the ring node's access address, shared with the register file's
read path, which then missed its 7.3 ns bound by 1.353 ns. Its nets had
also been left without parasitics, so repair read +0.031 ns where the next
extraction read -0.753 ns. Both were fixed before the rounds below.

Hold here includes the shift mode's view described above.

==========  ===========  ==========  ==========  ===================
round       setup, slow  hold, slow  hold, fast  capacitance misses
            (ns)         (ns)        (ns)
==========  ===========  ==========  ==========  ===================
0 (route)   -1.214       -1.670      -0.747      13
1           -0.129       +0.119      -0.013      0
2           -0.152       +0.189      +0.028      1
3           -0.201       +0.190      +0.030      0
==========  ===========  ==========  ==========  ===================

Round 1 is kept. The repair rounds each read about +0.03 ns and then lost
0.15 to 0.2 ns at the merger's step register once rerouted, where a
``nor2_2`` drives 86 fF to the flop, and the launching receiver's clock
arrives 0.47 ns after the merger's. A fourth round crashed in pin swapping
(a segmentation fault in the global router's dirty-net callback, from
``SwapPinsMove``).

From round 1, one more round with a setup margin of 0.2 ns and without pin
swapping (run top-r1c) changed 78 cells, rerouted 246 nets and extracted
clean: setup +0.124 ns (slow), hold +0.029 ns (fast), no slew or
capacitance miss. The flow now repairs that way from its second round.

Sign-off after the ECO
----------------------

The full run on round 1 (top-r1b, commit 43c7e58) passed every check that
had ended but slack, including LVS, gate-level simulation of all 20 bench
runs, electrical, clocks, IR (0.09% on VDD, 0.11% on VSS) and mutants::

    fail setup/func/slow_1p08V_125C: -0.12918 ns, u_receiver3.record[122]$_DFFE_PN0P_/Q to u_merger.step[2]$_DFF_PN0_/D; 8 of 4952 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.005469 ns, ring_in to u_ring_node.in_frame$_DFF_PN0_/D; 3 of 4941 endpoints miss

Its other failures were pending rows whose misses had gone, since removed.
On round 2 (top-r1c, commit 0c73c18) sign-off's timing checks pass::

    figures: ... power_mw=168.56 period_ns=7.3 setup_slack_ns=0.12397 hold_slack_ns=0.055112
    SIGNOFF FAIL hpu_top (not signed off): 14 passed; failed: slack; not run: ... drc, lvs, ...

The one failure there is the pending slack row, which nothing failed under
any more, and which is now removed.

Mutants
-------

Two new top tests, ``restart`` and ``lockstep``, catch survivors 10 and 93
of sign-off's mutant run, which the top bench had let through (28 of 30
caught, 19 of 20 control). Each was shown to fail on its mutant, applied by
hand to a copy of the RTL. Three survivors are equivalent under the
specification:

- 5 sets a tag bit of the merger's second waiting entry on a path where
  that entry is never valid. Every reader checks the valid bit first, and a
  new entry overwrites every field.
- 21 holds slice 1's tdc clock gate test input high. The gate then passes
  the two tdc_clk edges after a reset release, while the write side still
  waits for the banks to clear and takes nothing. The early edges can be seen
  only inside the design: the internal probes of ``make probes`` catch them
  in the ``resets`` test.
- 104 loads the register file's read data one ring cycle later. The data is
  held until the next access, and at 50 ns and 7.3 ns the late load still
  falls inside the frame's turnaround bits.

Own checks
----------

On the kept round (``make checks-top``, commit 43c7e58):

- Reset release, scan shift through all 20 chains, the four-state runs of
  the RTL and the netlist, and utilisation by region pass. The strip holds at
  most 37.9% over slice 2, and the whole level 23.8%. The top's core_clk
  flops are released 32.2 ns after rst_n (39.5 ns with metastability), the
  slices' 31.8 to 33.5 ns, against 43.8 ns.
- Clock trees miss at the slow corner: core_clk arrives over 3.347 to
  4.433 ns, a block skew of 1.086 ns against 0.8 (0 misses at the fast
  corner). Each slice keeps its own 0.566 ns, but the stop gates, balanced on
  placement estimates at the tree stage, now arrive 0.35 ns apart (slice 0
  first, slice 2 last), and the top's registers start 0.17 ns before slice 0.
  The gates need rebalancing on the routed parasitics, as the ring clock now
  is: pads worth 0.35, 0.18 and 0.13 ns in front of the gates of slices 0, 1
  and 3, and about 0.5 ns in front of the top's register tree, would put the
  block within the slices' own 0.57 ns.
- Flat timing of the top with its four slices repeats sign-off's functional
  misses (setup -0.129 ns, hold -0.005 ns), and in shift mode finds hold
  misses inside every slice that sign-off, reading the slice's timing view,
  cannot see: -2.037 ns (slow) and -0.869 ns (fast), from tdc_clk to core_clk
  flops of the event FIFO. The tester clocks both in phase, and at the top
  core_clk reaches the slice's flops 2.4 to 3.3 ns after tdc_clk, through the
  trunk and stop gate, where the slice alone saw 0.2 to 0.7 ns. Either each tdc_clk gets
  the trunk's delay at the top, or the shift constraints limit the
  cross-domain hold to what shift captures.

A trial on round 2 (top-r1d, not in the flow) balanced the gates on the
slices' extracted pin arrivals, with 3, 2, 0 and 1 pads in front of the
gates of slices 0 to 3, and put 3 pads in front of the top's register tree
to bring its mean to the middle of the slices' spread. It extracted clean
(setup +0.117 ns, hold +0.046 ns) and brought the slices' earliest flops
within 0.10 ns of each other (3.868 to 3.971 ns), but the block still spread
over 3.536 to 4.537 ns, a skew of 1.001 ns. The top's registers spread
0.538 ns, mostly below their mean, so the tree must be balanced on their
earliest arrival, which needs to reach about 3.74 ns, rather than on their
mean.

On round 2 (commit 0c73c18) the same checks give the same results, except
that flat timing of the functional mode now passes at both corners, in line
with sign-off's timing on that round; the block skew reads 1.087 ns and the
shift hold -2.038 ns.

Netlist soak and antennas
-------------------------

The top bench's soak on the routed netlists of both levels (Verilator, cell
models without delays) ran the same 39,302 cycles as on the RTL, with 200
stops and restarts, and passed. The stricter antenna deck of the sign-off
notes (the kit's deck with diodes on the driver's net not counted) found no
marker in the top's GDS of round 1 nor in slice-r3's GDS. That deck is not
a project check and was not seen to fail on a bad input here.

Not run
-------

- The full sign-off run on the kept database of the current flow (round 2,
  top-r1c). Its timing, electrical, clock, parasitic, antenna, routing,
  power, IR and constraint checks pass (``signoff run --only``, verdict
  PARTIAL). DRC, LVS, gate-level simulation, grid, mutants and the rest ran
  on round 1 in top-r1b.
- DRC of the top in full: in top-r1b every part of the KLayout deck that
  ended found no marker (front and back end, wells and five of the six extra
  parts, the longest after 115 minutes), but the latch-up part (LU.c) was
  still running after two hours when this record was written. The trial
  top-r1a, on the routed database before the ECO, was stopped after 100
  minutes, also with no marker in the parts that had ended.
