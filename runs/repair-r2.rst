repair-r2: both levels after the event FIFO's room test was moved onto registers
================================================================================

Both levels were built again from the RTL frozen at commit 7da9df8, on the
build folder of run repair-r1, by ``make slice-gds`` and then ``make
top-gds`` at the pinned thread counts (slice 6, top 8). Every stage from the
slice's synthesis on ran again, since the slice's RTL changed; the top's
synthesis result is the same (its RTL did not change). The design,
constraint and flow files are those of commit 7da9df8. The RTL changed for a
defect report from simulation at the slice's ports: the event FIFO's write
decision read room flags that were registered one ``tdc_clk`` edge ahead from
the synchronised read pointer, so that its free count was pessimistic by up
to four entries, and a stall released while events came on both lanes
dropped an entry with five entries free. The room test now combines
registers only (the write pointer, the synchronised read pointer and the
accepting flag), which makes the count pessimistic by at most three entries.
The FIFO loses two flops (the room flags), and the tdc_clk scan chain is 393
flops long, where it was 395.

Test of the repair
------------------

The slice bench's ``fifo_stop`` run ends with eleven stall releases (also
run alone as ``test=fifo_release``). P0's records are held, so P1's marker
waits in the head register and P2's burst, both lanes on every ``tdc_clk``
edge, fills the FIFO. The records are then released one ``core_clk`` cycle
later in each round, which sweeps the phase of the two clocks. The bench
keeps the edge times, reads each sampled entry's fate from ``stat_lost`` on
the fourth ``core_clk`` edge after it, replays the free count from the swap
edge that the specification gives, and fails a drop with five or more
entries free and a write with fewer than two.

The bench was built by Verilator with the FIFO of commit d6355ae in place of
the new one (every other RTL file is the same at both commits) and run with
``+test=fifo_stop``: BENCH FAIL, in rounds 0, 8 and 9 of eleven, for example
``entry sampled at 1165806.710 ns dropped with 5 entries free (4 read since
the swap at 1165784.450 ns)``. With the RTL of 7da9df8 the same run passes.
In every round the repaired FIFO dropped entries after the swap only with two
or three entries free (the bench prints each round's counts).

The bench change of this report adds the stall releases and nothing else;
no earlier stimulus changed.

Stages
------

``make stage-times`` (UTC, minutes):

==========================  ========  ========  =======
stage                       start     end       minutes
==========================  ========  ========  =======
slice synthesis             19:21:43  19:22:01  0.3
slice floorplan to place    19:22:01  19:23:47  1.8
slice scan and trees        19:23:47  19:25:01  1.2
slice routing               19:25:01  19:44:45  19.7
slice ECO (1 round)         19:44:45  19:51:45  7.0
top views to tree           19:52:16  19:56:31  4.3
top routing                 19:56:31  20:19:52  23.4
top ECO (2 rounds)          20:19:54  20:37:11  17.3
slice sign-off, record      19:52:37  20:08:53  16.3
slice own checks            20:14:29  20:16:32  2.1
==========================  ========  ========  =======

Slice
-----

After the tree, on placement parasitics: setup -0.045 ns (TNS -0.257 ns),
hold +0.081 ns; the tree stage removed 46 one-load rebuffer cells that stood
in runs of four or more and repaired again. Global routing had no overflow.
The ECO's first round removed the 175 chain cells that the route stage's
repair had strung and repaired again. The ECO's rounds (each extracted in a
session of its own):

=====  ==========  ==========  ==========  =========  ==========
round  setup slow  hold slow   hold fast   core_clk   slew, cap
       (ns)        (ns)        (ns)        skew (ns)  misses
=====  ==========  ==========  ==========  =========  ==========
0      +0.062      +0.153      +0.077      0.579      3
1      +0.177      +0.152      +0.077      0.520      0
=====  ==========  ==========  ==========  =========  ==========

Round 1 was clean and is the final database. Placed region densities stay
under the 65% starting bound (logic strip 64.2%, north margin 64.0%).

Sign-off (``signoff run signoff/hpu_slice.toml -j 4 --record``): **SIGNOFF
PASS hpu_slice**, 29 checks passed; frozen, rebuilt, levels, faults and
record not applicable. Its drc ran 862 rules of the kit's deck, the extra
rules among them, with no marker.

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.177 ns slow (``u_filter.filter_sum[1]`` to
                         ``u_detector.stream_step_right[23]``), +1.909 ns
                         typical, +2.544 ns fast
hold                     +0.031 ns (shift, fast, ``stop_req`` to its input
                         register); func +0.077 ns (fast, accumulator to
                         bank write data), +0.152 ns slow (``ev_zone[0]``
                         to the FIFO's memory)
core_clk                 1.323 to 1.843 ns, skew 0.520 ns (slow); 0.544 to
                         0.811 ns, skew 0.266 ns (fast)
tdc_clk                  1.403 to 1.514 ns, skew 0.111 ns (slow)
port register skew       core_clk 0.096 ns, tdc_clk 0.064 ns (limit 0.5)
slew, capacitance        no miss; closest: a bank's ``A_BM[12]`` slew
                         0.545 of 0.595 ns (slow)
IR drop, static          VSS 0.102% (1.23 mV), VDD 0.077% (0.923 mV)
power, workload          36.26 mW
cells                    21,262 synthesised, 417,856 um² placed
die area                 1,161,209 um² (goal at most 1,170,000)
region density           placed: logic strip 64.2%, north margin 64.0%;
                         routed: 69.0% and 69.3% (reported)
reset release            core_clk 27.3 ns, 34.6 ns with metastability
                         (slow), against 43.8 ns
scan                     chains of 928, 928, 928 (core_clk) and 393
                         (tdc_clk) flops, all shift clean
scan of a closed pass    1,055 cycles (at most 1,100)
coverage                 lines 100%, branches 99.2%
mutants                  90.0% of 30, 95.0% of 20 control
=======================  =================================================

The mutants that survive are 10 (a stage of a drop-count synchroniser never
reset), 16 (the tdc_clk gate's enable synchroniser stuck at 1), 24 (the
ambient unit's ``first_bin`` never reset) and 90 (the core reset
synchroniser's bypass inverted for one drop-count synchroniser), the
survivors of repair-r1 (24 was numbered 25 there). The reasoning of run
record repair-r1 holds for them unchanged, and it is not a proof. A mutation
run of the same RTL and bench before the layout (``--only
lock,design,bench,coverage,mutants``) proved 24 equivalent; its proof did not
end in the record run, so it counts as a survivor.

``make checks-slice`` passed every check.

Top
---

The top's flow, ECO and RTL are unchanged; its synthesised netlist is the
same file as in repair-r1 (same MD5). It was placed and routed again against
the new slice's views. Its ECO's rounds:

=====  ==========  ==========  ==========  ===========  ==========
round  setup slow  hold slow   hold fast   block skew   slew, cap
       (ns)        (ns)        (ns)        (ns)         misses
=====  ==========  ==========  ==========  ===========  ==========
0      -1.029      -1.667      -0.703      0.965        14
1      -0.175      +0.215      +0.024      0.610        2
2      +0.079      +0.213      +0.034      0.626        0
=====  ==========  ==========  ==========  ===========  ==========

Round 2 was clean and is the final database. Sign-off's setup is higher
than the ECO's own report (+0.123 against +0.079 ns). Its worst path runs
inside the register file (``nodata_total[1]`` to ``nodata_total[7]``), where
repair-r1's ran from ``out_ready`` to the output register.

Sign-off (``signoff run signoff/hpu_top.toml -j 8 --record`` with every
check but drc): 29 checks passed, frozen, rebuilt, faults and record not
applicable, drc not run (**SIGNOFF PARTIAL**). drc ran in the release run
below, without the kit's extra rules.

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.123 ns slow (``u_register_file.nodata_total[1]``
                         to ``nodata_total[7]``), +1.478 ns typical, +2.192
                         ns fast
hold                     +0.034 ns (shift, fast, ``ev2_bin[2]`` into slice
                         2); func +0.052 ns fast (merger to line buffer 0
                         write data), +0.230 ns slow
output setup, hold       +0.430 ns slow (``scan_out[12]``), +0.158 ns fast
                         (``out_data[14]``)
recovery, removal        +1.433 ns (slow), +0.702 ns (fast)
core_clk port registers  mean arrival 3.697 ns slow, 2.300 ns typical,
                         1.534 ns fast; spread 0.159, 0.101, 0.067 ns
                         (limit 0.5)
slew, capacitance        no miss; closest: line buffer 1 ``A_DOUT[55]``
                         63.3 fF of 64
IR drop, static          VSS 0.103% (1.23 mV), VDD 0.091% (1.09 mV), from
                         the TopMetal2 pins
power, workload          169.76 mW (each slice counted at its 36.26 mW)
cells                    10,023 synthesised; 325,157 um² placed
die area                 6,539,885 um² (goal at most 6,600,000)
coverage                 lines 99.4%, branches 98.0%
mutants                  93.3% of 30, 95.0% of 20 control
=======================  =================================================

Top mutants that survive: 21, 26 and 106, those of repair-r1 under the same
numbers; run record repair-r1 gives the reasoning for each, which is not a
proof.

Own checks
----------

``make checks-slice`` and ``make checks-top`` passed every check: clock
trees (core_clk over the block 3.454 to 4.072 ns, skew 0.617 ns, slow, and
1.437 to 1.834 ns, skew 0.397 ns, fast; each slice's skew 0.520 ns slow;
tdc_clk 1.413 to 1.525 ns, skew 0.111 ns, slow; ring_clk 3.631 to 3.761 ns),
reset release (the top's core_clk released 32.3 ns after rst_n, 39.6 ns with
metastability, the slices' up to 33.0 ns and 40.3 ns, against 43.8 ns;
worst recovery +1.433 ns slow, removal +0.596 ns fast), scan shift through
all 20 chains (928, 928, 928 and 393 in each slice; 708, 708, 707 and 61 in
the top), four-state runs of the RTL and the netlists, region density
(placed: densest the strip over slice 2, 30.6%; routed 34.1%, reported),
and flat timing with the four slices' netlists: func setup +0.123 ns and
hold +0.230 ns (slow), hold +0.052 ns (fast); shift setup +0.628 ns (slow),
hold +0.052 ns (fast), with the D pins of all 14,892 scan flops whose SCE is
held at 1 out of timing.

Release runs
------------

``make -j 2 release`` in a clone of commit 38fd66e on the same build folder,
after the record runs' figures were committed: **SIGNOFF PASS hpu_slice**
(30 checks passed) and **SIGNOFF PASS hpu_top** (31 checks passed), the lock,
the levels and the recorded figures compared (16 and 15 items). The top's
drc ran 590 rules of the kit's deck with no marker, in 770 s; a release of
over 10,000 cells leaves out the kit's extra rules, so the latch-up part did
not run on this layout. Coverage and mutants equal the record runs'.

``make probes`` (both benches with their internal clock gate monitors, RTL)
passed: slice ``tdc_reset``, ``resets`` and ``freeze``, top ``resets``.

Soak
----

``make soak`` (the RTL) and ``make soak-netlist`` (the final netlists, as the
own checks write them, with cell models from the kit's Liberty: zero delay)
ran the top bench's soak case, built by Verilator, at 7.30 ns. Both printed
BENCH PASS and the same figures: 39,300 core_clk cycles from the reset
release to the last word, 200 stops and 200 restarts of the TDC groups (97
with tdc_clk running and no events, 103 with tdc_clk stopped), all 512
output words checked against the model's, DROPPED 0 and NODATA 108. The RTL
run also prints a count that reads inside the design (4 stops met a record on
offer), which the netlist build leaves out. The netlist run took 1,530 s.

Hand-off
--------

``make handoff`` wrote every view from the final databases and its read
check passed: the LEF over the kit's technology LEF, and for both corners and
both modes the Liberty, the netlist linked (314,855 cells), the SPEF with
every driver's load annotated and the SDC (10 clocks), with no warning and
205 netlist ports against 205 Liberty pins.

Not run
-------

- The kit's extra DRC rules on the top's new layout, the latch-up part
  among them (278 minutes on one thread on release 1.0's top); the top's
  record run left drc out and its release run leaves the extra rules out.
- ``make signoff`` as one invocation; the layout came from ``make
  slice-gds`` and ``make top-gds``, and the sign-off steps were run by hand
  with the make's commands.
- No ECO script or metal patch exists outside the flow: each level is a new
  run of the flow, whose ECO stage is part of it.

Digests
-------

``make digests`` on this build. The top's synthesised netlist equals
repair-r1's; every other file differs, as the slice's RTL changed.

==============================  ================================
file                            MD5, or digest without dates
==============================  ================================
``hpu_slice/1_synth.v``         d369c50b655903b1449d6d5bea95da13
``hpu_slice/5_place.odb``       44c2fc805ccdd1d8f2a5503b0ab60074
``hpu_slice/8_route.odb``       2ce54a67c79c7044a4d34ff234bda402
``hpu_slice/9_final.odb``       f3458ba386dcac5e4cc696887aac6b72
``hpu_top/1_2_yosys.v``         4fc48520239e81deb9c0fcb9eaefa5c8
``hpu_top/3_place.odb``         d4824884f083093a8144ab696307e38a
``hpu_top/5_route.odb``         41979bce8a257f0ffc0c9a3cd82535dc
``hpu_top/6_final.odb``         b13e83eb713bbe8dad708b77f46d52eb
``hpu_slice/9_final.gds``       895ad738859e0293fa23134c933b6ee9
``hpu_top/6_final.gds``         fae159ba2db4315a62b1513062cecf3a
==============================  ================================
