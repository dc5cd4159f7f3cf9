repair-r1: both levels after the RTL repairs of the event FIFO and the merger
=============================================================================

Both levels were built again from the RTL frozen at commit d6355ae, on a new
machine of the same kind (15 cores, 48 GiB) in a build folder that started
empty, by ``make top-gds`` at the pinned thread counts (slice 6, top 8). The
design, constraint and flow files are those of commit 79a16d1; the commits after it
up to 0cb76c9 change benches, documents and the record only. The RTL changed
for a defect report from simulation at the ports of both levels:

- the event FIFO writes an entry on the ``tdc_clk`` edge that samples it, so
  a ``tdc_clk`` that stops right after its last event or marker strands
  nothing, and it counts dropped events and markers in Gray counters that
  reach ``stat_lost`` through synchronisers instead of in FIFO entries;
- the slice reports each pass that it queues on a new output,
  ``stat_taken``, and the top's merger keeps each slice's taken passes in
  order and judges every record by its pass rather than by its row, so a
  record of an earlier instance of a band is dropped and a band no longer
  waits for a pass that a slice refused.

Tests of the repairs
--------------------

Each repair has a test that was run on the RTL of commit 5cd9851 and failed
there, and passes now:

======================  ==================================================
run, bench              on the RTL of 5cd9851
======================  ==================================================
``fifo_stop``, slice    ``tdc_clk`` stopped right after the edge that
                        samples the last entry: pass P's record one event
                        short (``p0 0c80000303`` where the events give
                        ``...0404``) and that event in pass Q's record;
                        with the marker on that edge, Q's record empty,
                        ``stat_lost 20, expected 0``, ``stat_discarded 1,
                        expected 0``
``fifo_stop``, slice    drops while a marker waits for the swap:
                        ``stat_lost 0 on core_clk edge 4 after the last
                        drop, expected 40`` (and 1,200 for the largest
                        overflow), ``stat_lost 15 while P2's marker waits``,
                        and 13 or 0 of the next pass's 25 entries written
                        where 15 fit
``stale_band``, top     slice 0 stopped over a frame: ``word 7297 (band 28,
                        row 57, column 0, half 1) got 0901b80000303000,
                        expected 8900000000000000``, and DROPPED and NODATA
                        wrong
``refused_pass``, top   passes refused by full queues: ``512 of 768 output
                        words after 3000 cycles`` (band 2 held), NODATA 0
                        where 80 are due
======================  ==================================================

The report's third symptom of the stale records, a band that closes one pass
early, did not show in the bench's run on the old RTL; the test fails there
on the stale records and the counters. The slice bench now also checks
``stat_taken`` against every ``pass_start`` at its ports, and the top
bench's ``refused_pass`` run overflows the event FIFOs of slices 2 and 3
(exact LOST2, LOST3 and records derived from the FIFO's rules); its
``resets`` run sends events over each reset release. One existing test
changed its stimulus: the slice bench's ``run_loaded`` starts its event
stream four ``tdc_clk`` edges after ``stat_ready``, since the port now
accepts entries two edges later after reset than before (its first event
had come on the first edge, and the ``tdc_reset`` probe then counted one
lost event more than it expected).

Stages
------

``make stage-times`` (UTC, minutes; the runs that were stopped are left
out):

==========================  ========  ========  =======
stage                       start     end       minutes
==========================  ========  ========  =======
slice synthesis             15:01:09  15:01:27  0.3
slice floorplan to place    15:01:27  15:02:50  1.4
slice trees (third start)   15:52:55  15:53:58  1.1
slice routing               15:53:58  16:11:23  17.4
slice ECO (2 rounds)        16:11:23  16:22:20  10.9
top views to tree           16:22:21  16:26:30  4.2
top routing                 16:26:30  16:48:52  22.4
top ECO (2 rounds)          16:48:52  17:06:42  17.8
slice sign-off, record      16:53:58  17:09:48  15.8
slice own checks            17:10:29  17:14:40  4.2
==========================  ========  ========  =======

Slice
-----

The first start routed the slice with a setup miss of 0.636 ns after
extraction, on paths from the peak detector's ``edge_region`` to the peak
list's slope registers. The setup repair after the clock tree had strung 40
``sg13g2_buf_1`` rebuffer cells in series, each with one load, between an
``o21ai`` and the single pin that it drives (4.5 ns), and the repair had
judged the path on placement parasitics. The cells were not there before the
repair (``7_1_cts.odb`` holds two rebuffer cells, none in series). The stages
now remove every run of four or more such cells after a setup repair and
repair again (``flow/scripts/trees.tcl``). After the tree that removed the 40
cells and left setup at +0.050 ns, hold +0.075 ns (placement parasitics).

The second start crashed in the route stage: ``remove_buffers`` segfaults
once global routing is loaded (``GlobalRouter::removeNet``). The route stage
keeps the plain repair since, and its chains (31 cells) are removed in the
first ECO round, which repairs before it routes. The ECO's rounds (each
extracted in a session of its own):

=====  ==========  ==========  ==========  =========  ==========
round  setup slow  hold slow   hold fast   core_clk   slew, cap
       (ns)        (ns)        (ns)        skew (ns)  misses
=====  ==========  ==========  ==========  =========  ==========
0      +0.179      +0.119      -0.082      0.741      3
1      +0.178      +0.130      +0.051      0.629      0
2      +0.192      +0.130      +0.051      0.501      0
=====  ==========  ==========  ==========  =========  ==========

Round 2 was clean and is the final database. Placed region densities stay
under the 65% starting bound (logic strip 64.3%, north margin 64.3%).

Sign-off (``signoff run signoff/hpu_slice.toml -j 4 --record``): **SIGNOFF
PASS hpu_slice**, 29 checks passed; frozen, rebuilt, levels, faults and
record not applicable.

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.192 ns slow (``u_edge.start_region`` to
                         ``u_edge.key_step[25]``), +1.704 ns typical,
                         +2.428 ns fast
hold                     +0.042 ns (shift, fast); func +0.051 ns (fast,
                         accumulator to bank write data), +0.130 ns slow
                         (``ev_valid[1]`` to the FIFO's memory)
core_clk                 1.387 to 1.889 ns, skew 0.501 ns (slow); 0.580 to
                         0.847 ns, skew 0.266 ns (fast)
tdc_clk                  1.318 to 1.376 ns, skew 0.058 ns (slow)
port register skew       core_clk 0.137 ns, tdc_clk 0.027 ns (limit 0.5)
slew, capacitance        no miss; closest: a bank's ``B_ADDR[3]`` slew
                         0.579 of 0.595 ns (slow)
IR drop, static          VSS 0.075% (0.895 mV), VDD 0.069% (0.828 mV)
power, workload          35.96 mW
cells                    21,347 synthesised, 416,920 um² placed
die area                 1,161,209 um² (goal at most 1,170,000)
region density           placed: logic strip 64.3%, north margin 64.3%;
                         routed: 68.8% and 69.1% (reported)
reset release            core_clk 27.5 ns, 34.8 ns with metastability
                         (slow), against 43.8 ns
scan                     chains of 928, 928, 928 (core_clk) and 395
                         (tdc_clk) flops, all shift clean
scan of a closed pass    1,055 cycles (at most 1,100)
coverage                 lines 100%, branches 99.2%
mutants                  90.0% of 30, 95.0% of 20 control
=======================  =================================================

The mutants that survive are 10 (a stage of a drop-count synchroniser never
reset), 16 (the tdc_clk gate's enable synchroniser stuck at 1), 25 (the
ambient unit's ``first_bin`` never reset) and 90 (the core reset
synchroniser's bypass inverted for one drop-count synchroniser). No legal
input shows 10, 16 or 90: the reset holds each synchroniser's first stage at
0 through the edges that load the unreset second stage, the write side's
flops only reload their reset values on the two ungated ``tdc_clk`` edges
before the bank clear ends, and no drop can be counted before the slice is
ready, so a release three edges early changes nothing. Mutant 25 was proved
equivalent in one mutation run on the same RTL, and its proof did not end in
this one, so it counts as a survivor. These are arguments, not proofs.

``make checks-slice`` passed every check.

Top
---

The top's flow and ECO are unchanged. Its ECO's rounds:

=====  ==========  ==========  ==========  ===========  ==========
round  setup slow  hold slow   hold fast   block skew   slew, cap
       (ns)        (ns)        (ns)        (ns)         misses
=====  ==========  ==========  ==========  ===========  ==========
0      -0.898      -1.810      -0.756      0.939        20
1      -0.052      +0.186      +0.007      0.726        1
2      +0.127      +0.232      +0.048      0.620        0
=====  ==========  ==========  ==========  ===========  ==========

Round 2 was clean and is the final database. Sign-off's setup is lower than
the ECO's own report (+0.072 against +0.127 ns), and its worst path now runs
from the ``out_ready`` port to the output register ``out_data[55]``, where
release 1.0's ran inside the merger (``write_address`` to
``zones_written``). The merger's record classification no longer compares
record rows, and its paths are off the worst list.

Sign-off (``signoff run signoff/hpu_top.toml -j 8 --record`` with every
check but drc): 29 checks passed, frozen, rebuilt, faults and record not
applicable, drc not run (**SIGNOFF PARTIAL**). drc ran in the release run
below, without the kit's extra rules.

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.072 ns slow (``out_ready`` to
                         ``u_output_unit.out_data[55]``), +1.443 ns typical,
                         +2.167 ns fast
hold                     +0.058 ns (shift, fast, ``ev1_bin[14]`` into slice
                         1); func +0.065 ns fast (merger to line buffer 0
                         write data), +0.270 ns slow
output setup, hold       +0.405 ns slow (``scan_out[15]``), +0.165 ns fast
                         (``out_data[16]``)
recovery, removal        +1.636 ns (slow), +0.627 ns (fast)
core_clk port registers  mean arrival 3.769 ns slow, 2.346 ns typical,
                         1.566 ns fast; spread 0.159, 0.097, 0.061 ns
                         (limit 0.5)
slew, capacitance        no miss; closest: line buffer 0 ``A_DOUT[12]``
                         63.5 fF of 64
IR drop, static          VSS 0.104% (1.25 mV), VDD 0.096% (1.15 mV), from
                         the TopMetal2 pins
power, workload          168.54 mW (each slice counted at its 35.96 mW)
cells                    10,023 synthesised; 331,930 um² placed
die area                 6,539,885 um² (goal at most 6,600,000)
=======================  =================================================

Release runs
------------

``make -j 2 release`` in a clone of commit 0cb76c9 on the same build folder,
after the record runs' figures were committed: **SIGNOFF PASS hpu_slice**
(30 checks passed) and **SIGNOFF PASS hpu_top** (31 checks passed), the lock,
the levels and the recorded figures compared (16 and 15 items). The top's
drc ran 590 rules of the kit's deck with no marker, in 658 s; a release of
over 10,000 cells leaves out the kit's extra rules, so the latch-up part did
not run on this layout. The top's bench in these runs includes the overflow
stretch of its ``refused_pass`` run, which was added after the top's record
run: coverage lines 99.4% and branches 98.0%, mutants 93.3% of 30 and 95.0%
of 20 control.

Top mutants that survive: 21 (a stop gate's test enable stuck at 1 at a
slice's ``tdc_clk`` gate) and 106 (the ring node's ``read_returned``
condition inverted), the survivors of run top-r1 under new numbers, and 26
(a bit of ``waiting_next[1]`` forced in the merger's branch that gives
buffer 1 to a new band). That branch is taken only with the first waiting
slot empty, and the second slot is only ever filled while the first is
valid, so the second is empty there too; every read of a waiting entry's
fields is qualified by its valid bit, and a slot that becomes valid gets
every field written. No legal input shows it. This is reasoning, not a
proof.

Own checks
----------

``make checks-slice`` and ``make checks-top`` passed every check: clock
trees (core_clk over the block 3.577 to 4.222 ns, skew 0.645 ns, slow, and
1.477 to 1.914 ns, skew 0.437 ns, fast; each slice's skew 0.501 ns slow;
tdc_clk 1.329 to 1.387 ns, skew 0.058 ns, slow; ring_clk 3.950 to 4.085 ns),
reset release (the top's core_clk released 32.2 ns after rst_n, 39.5 ns with
metastability, the slices' up to 33.6 ns and 40.9 ns, against 43.8 ns;
worst recovery +1.636 ns slow, removal +0.588 ns fast), scan shift through
all 20 chains (928, 928, 928 and 395 in each slice; 708, 708, 707 and 61 in
the top), four-state runs of the RTL and the netlists (``stat_taken`` among
the slice's control outputs), region density (placed: densest the strip
over slice 2, 30.4%; routed 35.0%, reported), and flat timing with the four
slices' netlists: func setup +0.072 ns and hold +0.198 ns (slow), hold
+0.051 ns (fast); shift setup +0.173 ns (slow), hold +0.051 ns (fast).

Soak
----

``make soak`` (the RTL) and ``make soak-netlist`` (the final netlists, as the
own checks write them, with cell models from the kit's Liberty: zero delay)
ran the top bench's soak case, built by Verilator, at 7.30 ns. Both printed
the same lines and BENCH PASS: 39,300 core_clk cycles from the reset release
to the last word (39,302 on release 1.0), 200 stops and 200 restarts of the
TDC groups (97 with tdc_clk running and no events, 103 with tdc_clk
stopped), all 512 output words equal to the model's, DROPPED 0 and NODATA
108 as the model gives, and each slice's LOST (0) and DISCARDED (6, 7, 7, 7)
equal to the model's.

Hand-off
--------

``make handoff`` wrote every view from the final databases and its read
check passed: the LEF over the kit's technology LEF, and for both corners and
both modes the Liberty, the netlist linked (313,461 cells), the SPEF with
every driver's load annotated and the SDC (10 clocks), with no warning and
205 netlist ports against 205 Liberty pins.

Not run
-------

- The kit's extra DRC rules on the top's new layout, the latch-up part
  among them (278 minutes on one thread on release 1.0's top); the top's
  record run left drc out and its release run leaves the extra rules out.
- ``make signoff`` as one invocation; the layout came from ``make top-gds``
  and the sign-off steps were run by hand with the make's commands.

Digests
-------

No earlier build of this RTL exists to compare with. For the next one,
``make digests`` on this build:

==============================  ================================
file                            MD5, or digest without dates
==============================  ================================
``hpu_slice/1_synth.v``         42473a434641ab644350789ed03ce738
``hpu_slice/5_place.odb``       d32a4f5d931ad05d6f5ce40a13382baa
``hpu_slice/8_route.odb``       3931f5473f055856941169ad2993a7f9
``hpu_slice/9_final.odb``       9ec511cadaf2985d34a5a0aee79b5f91
``hpu_top/1_2_yosys.v``         4fc48520239e81deb9c0fcb9eaefa5c8
``hpu_top/3_place.odb``         7d5c54106e913caa1cb6cf85da4bc963
``hpu_top/5_route.odb``         28fb276c4a768c0d85896c0bfaa52ff6
``hpu_top/6_final.odb``         3cff38ae1f56521105fe50ff0ae7ac3b
``hpu_slice/9_final.gds``       e1406de69dec9f5804bfb67446ac23fd
``hpu_top/6_final.gds``         7980447fc0c48ce4be4a6018aa74c842
==============================  ================================
