clean-r3: the clean rebuild of release 1.0, at commit 60583d3
=============================================================

``make signoff`` on an empty build folder, in a clone of commit 60583d3, on
a new machine of the same kind (15 cores, 48 GiB): the slice's flow at 6
threads, the top's at 8, the own checks at 3, under an inner ``make -j 4``.
The flow's files at 60583d3 are those of commit 9fd6a43; the commits between
hold run records only.

Run clean-r2, the same rebuild at 9fd6a43, was ended by a restart of its
machine during the top's placement, after the slice had been built and
checked, and its build folder was lost with the machine. This run starts
again from an empty folder.

The make was given ``SIGNOFF_FLAGS="--record --release"``. The sign-off
command takes these two only in separate runs (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the slice's sign-off stopped at once and make did not start the top's.
The flow, the own checks and everything else ran as planned. The sign-off
runs were then started by hand, with the commands and thread counts of the
make's recipes and their stage times written by the same script:

1. the slice, ``signoff run signoff/hpu_slice.toml -j 4 --record``;
2. the top, ``--record`` with every check but drc (``--only``), since drc
   writes no figure and takes hours, so that the record could be committed
   (commit c429ded) and the release run started against it;
3. the top, a whole ``signoff run signoff/hpu_top.toml -j 8 --record``;
4. ``make release-slice`` and ``make release-top`` (``signoff run
   --release``, the top at ``-j 6``) in a clone of commit c429ded, on the
   same build folder, beside run 3.

Stages
------

``build/stage_times.txt``, printed by ``make stage-times`` (UTC, minutes):

==========================  ========  ========  =======
stage                       start     end       minutes
==========================  ========  ========  =======
slice synthesis             12:18:22  12:18:44  0.4
top synthesis               12:18:22  12:18:32  0.2
slice floorplan to          12:18:44  12:21:33  2.8
clock and reset trees
slice routing               12:21:33  12:38:03  16.5
slice ECO (2 rounds)        12:38:03  12:47:33  9.5
slice GDS                   12:47:33  12:47:46  0.2
slice own checks            12:47:48  12:49:40  1.9
top slice views             12:47:34  12:48:08  0.6
top floorplan to tree       12:48:08  12:51:17  3.2
top routing                 12:51:17  13:12:39  21.4
top ECO (3 rounds)          13:12:40  13:30:28  17.8
top GDS                     13:30:28  13:30:42  0.2
slice sign-off, record      13:08:08  13:22:36  14.5
top own checks              13:30:45  13:45:41  15.0
top sign-off, record        13:31:00  13:38:05  7.1
without drc
top sign-off, record        13:44:20  no end    
top sign-off, record,       18:21:47  23:03:07  281.3
made again
slice release               13:48:44  13:56:22  7.6
top release                 13:43:57  13:57:30  13.6
==========================  ========  ========  =======

From the empty folder to the top's GDS took 72 minutes, 37 fewer than run
clean-r1 on the earlier machine: every stage ran faster here (slice routing
16.5 against 20.2 minutes), and the top's ECO ended in 3 rounds rather than
5, with the fix of commit 9fd6a43. The slice's sign-off started 20 minutes
late, after the failed start was seen; started with the slice's GDS, as the
make's recipe does, it would have ended before the top's GDS.

The top's first whole record run (13:44:20) had no end: the session that
started it ended while its latch-up part was running. The next session
started the same command on the same build folder at 18:21:47; it ended at
23:03:07 with SIGNOFF PASS hpu_top, after 281.3 minutes, bound by the
latch-up part (278 minutes on one thread; every other check ended within 14
minutes). The whole ``make signoff`` is bound by one chain: slice routing
and ECO, top routing and ECO, and the top's drc. Run clean-r4 ran the make's
recipe at a076529 and reached the top's GDS in 66 minutes; with the top's
sign-off as long as here, the whole takes about 5 hours 47 minutes, within
the 6.5 hours asked of it.

Repeatability
-------------

The new machine had none of the earlier builds, so no database could be
compared byte for byte with run clean-r1's. Every figure that both runs
print is equal: the slice's ECO rounds (setup +0.037, -0.006 and +0.063 ns,
fast hold -0.032, +0.048 and +0.049 ns, skew 0.565, 0.487 and 0.487 ns), its
sign-off figures in runs/signoff.csv to the last digit (setup 0.062897 ns,
hold 0.035485 ns, 411,740 um², 36.00 mW), its own checks, and the top's ECO
rounds 0 to 2 with those that the fix gave on clean-r1's routed top. For the
next comparison, the MD5 sums of this build's databases:

==============================  ================================
file                            MD5
==============================  ================================
``hpu_slice/1_synth.v``         6487da477d0db349de86ca84f3daf387
``hpu_slice/5_place.odb``       e8875f09b2eb28d2a0fa44736abfa411
``hpu_slice/8_route.odb``       774618b215bece3f9a8f9b195284f78a
``hpu_slice/9_final.odb``       74855785647827851bd6a7201d4951ca
``hpu_slice/9_final.gds``       596802ea73d04bee823e19bb0198a702
``hpu_top/1_2_yosys.v``         ab4ca7ab2fa448f17bb3dcd3e82473b7
``hpu_top/3_place.odb``         dc2179f3eea9e5bdd7429e76f055fe74
``hpu_top/5_route.odb``         99f613aefe8262a04e7eefcedb68445a
``hpu_top/6_final.odb``         4498f330720b5e042c10c9eeb6295786
``hpu_top/6_final.gds``         5e60971c43eb18ad73a28b5bba28d496
==============================  ================================

The slice's layout picture is the same file as run clean-r1's
(runs/clean-r1-slice.png, equal MD5).

Slice
-----

Sign-off (``--record``): **SIGNOFF PASS hpu_slice**, 28 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable (the clone has no
locked copy beside it, the configuration freezes and plants nothing, the
slice has no hardened part, and ``--record`` writes the figures).

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.063 ns slow (bank write data,
                         ``u_bank_ports.g_set[1].g_lane[0].u_bank.u_sram/``
                         ``A_DIN[18]``), +1.552 ns typical, +2.268 ns fast
hold                     +0.035 ns (shift, fast); func +0.049 ns (fast)
core_clk                 1.368 to 1.856 ns, skew 0.487 ns (slow); 0.581 to
                         0.834 ns, skew 0.253 ns (fast)
tdc_clk                  1.117 to 1.145 ns, skew 0.028 ns (slow)
IR drop, static          0.071% (0.855 mV)
power, workload          36.00 mW
cells                    21,329 synthesised, 411,740 um² placed
die area                 1,161,209 um² (goal at most 1,170,000)
region density           placed: logic strip 63.9%, north margin 63.5%;
                         routed: 68.3% and 67.7% (reported)
reset release            core_clk 27.1 ns, 34.4 ns with metastability
                         (slow), against 43.8 ns
=======================  =================================================

Top
---

The ECO's rounds, each extracted in a session of its own:

=====  ==========  ==========  ==========  ===========  ==========
round  setup slow  hold slow   hold fast   block skew   slew, cap
       (ns)        (ns)        (ns)        (ns)         misses
=====  ==========  ==========  ==========  ===========  ==========
0      -0.969      -1.577      -0.732      0.959        43
1      -0.292      +0.238      -0.008      0.828        2
2      +0.124      +0.149      +0.019      0.639        0
=====  ==========  ==========  ==========  ===========  ==========

Round 0's edits touched 575 cells and 1,259 nets, round 1's 89 cells and 254
nets. The ring clock's pad chain grew to 20 pads in round 0 and 23 in round
1, each new pad beside the last. Round 2 was clean and became the final
database. Each round's figures equal those of the fix's trial on run
clean-r1's routed top. The margin is smaller than before the fix: sign-off's
setup is 0.088 ns below top-r1f's (+0.212 ns) and 0.097 ns below the reports
of clean-r1's round 4 (+0.221 ns), and fast hold 0.016 ns below top-r1f's
(+0.040 ns). The ECO stops at its first clean round, and the further rounds
of those runs, which balanced the clock again, had recovered setup on the
way. Both stay above zero.

The worst setup path lies inside the merger: from ``write_address[3]``
through 20 cells, two of them repeaters on a long wire, to
``zones_written[11]``, 5.83 ns of data path. Its capture clock reaches the
flop 0.367 ns before the launch clock reaches its own (two branches of the
register tree, with 5% OCV on each), of which 0.187 ns comes back as
reconvergence pessimism (sign-off's setup report, slow corner).

Sign-off figures (the record run without drc, equal in the whole run):

=======================  =================================================
figure                   value
=======================  =================================================
setup, func              +0.124 ns slow,
                         ``u_merger.write_address[3]`` to
                         ``u_merger.zones_written[11]``; +1.491 ns typical
                         and +2.220 ns fast, ``out_ready`` to
                         ``u_output_unit.out_data[56]``
hold                     +0.024 ns fast, ``out_ready`` to
                         ``u_output_unit.out_valid``, in both modes;
                         +0.156 ns slow
output setup, hold       +0.603 ns slow (``scan_out[15]``), +0.173 ns fast
                         (``out_data[38]``)
recovery, removal        +1.966 ns, +1.785 ns (slow)
core_clk port registers  mean arrival 3.987 ns slow, 2.479 ns typical,
                         1.658 ns fast; spread 0.202, 0.161, 0.132 ns
                         (limit 0.5)
slew, capacitance        no miss; closest: line buffer 1 ``A_DOUT[57]``
                         63.96 fF of 64
IR drop, static          VDD 0.116% (1.39 mV), VSS 0.111% (1.33 mV), from
                         the TopMetal2 pins
power, workload          168.95 mW (each slice counted at its 36 mW)
cells                    10,409 synthesised; 335,818 um² placed
die area                 6,539,885 um² (goal at most 6,600,000)
coverage                 lines 99.1%, branches 97.6%
mutants                  93.3% of 30, 95.0% of 20 control (survivors 5,
                         21 and 104, as in run top-r1)
=======================  =================================================

The whole run of the top (``--record``, every check) started at 13:44 had no
verdict: the session that made it ended while drc was in the kit's latch-up
part (extra4), after every other check had passed and every other part of
the deck had ended with no marker (extra0 after 108 minutes). The same
command, ``signoff run signoff/hpu_top.toml -j 8 --record``, was started
again on the same build folder at 18:21:47, in the clone of this run checked
out at commit a076529 (its design, constraint, bench and sign-off files are
60583d3's), and gave **SIGNOFF PASS hpu_top**: 29 checks passed, drc with
the kit's extra rules in 16,874 s, the latch-up part ending last, after 278
minutes. Its figures in runs/signoff.csv equal those of the run without drc.
The release run (``make release-top``) passed every check, drc without the
extra rules among them: **SIGNOFF PASS hpu_top**, 31 checks passed, the
lock, the levels and the 15 recorded figures compared.

Own checks
----------

``make checks-slice`` and ``make checks-top`` passed every check: clock
trees (core_clk over the block 3.779 to 4.410 ns, skew 0.631 ns, slow, and
1.582 to 1.936 ns, skew 0.354 ns, fast; each slice's skew 0.487 ns slow;
tdc_clk 1.127 to 1.155 ns, skew 0.028 ns, slow; ring_clk 4.106 to 4.124 ns),
reset release (the top's core_clk released 32.3 ns after rst_n, 39.6 ns with
metastability, the slices' up to 33.4 ns and 40.7 ns, against 43.8 ns;
worst recovery +1.966 ns slow, removal +0.574 ns fast), scan shift through
all 20 chains (897, 897, 897 and 469 in each slice; 710, 710, 708 and 61 in
the top), four-state runs of the RTL and the netlists, region density
(placed: densest the strip over slice 2, 32.5%; routed 37.2%, reported), and
flat timing with the four slices' netlists: func setup +0.063 ns and hold
+0.156 ns (slow), hold +0.024 ns (fast); shift setup +0.669 ns (slow), hold
+0.049 ns (fast).

Hand-off
--------

``make handoff`` wrote every view from the final databases and its read
check passed: the LEF over the kit's technology LEF, and for both corners and
both modes the Liberty, the netlist linked (312,735 cells), the SPEF with
every driver's load annotated and the SDC (10 clocks), with no warning and
205 netlist ports against 205 Liberty pins. The reset reports of both
corners are in the hand-off.

Soak
----

``make soak`` (the RTL) and ``make soak-netlist`` (the final netlists) ran
the top bench's soak case, built by Verilator, at 7.30 ns. Both printed the
same lines and BENCH PASS:

- 39,302 core_clk cycles from the reset release to the last word, 200 stops
  and 200 restarts of the TDC groups at random points: 97 stops with the
  group's tdc_clk running and no events, 103 with tdc_clk stopped;
- all 512 output words equal to the model's, bit for bit; DROPPED 0 and
  NODATA 108 as the model gives; each slice's lost-event counter 0 and its
  discarded counter (6, 7, 7, 7) equal to the model's.

The netlist run reads the four slices and the top as the own checks write
them from the final databases (``hpu_slice.v``, ``hpu_top.v``), with cell
models written from the kit's Liberty (``scripts/cell_models.py``: each
cell's function, zero delay, no timing checks), the clock gate's model
(which that leaves out) and the kit's behavioural SRAM models. It is a
zero-delay simulation: it shows that the netlists, in functional mode, with
their clock gates and synchronisers, give the RTL's results under stops and
restarts. It does not cover timing, glitches, metastability or the SRAMs'
timing; sign-off's timing and crossings checks judge those, apart from
glitches, which nothing here simulates. It took 28 minutes (the simulation 1,076 s on one thread).

The first run of ``make soak-netlist`` stopped in Verilator, since the bench
imports a package that the netlists do not carry; the target now compiles
it with them (commit 83e14fa), and the run above is the second, with that
change applied to the clone.

``make probes`` (both benches on the RTL, with the monitors of the tdc_clk
and ring_clk gates) passed at the same commit: slice resets, slice freeze and
top resets, BENCH PASS each.

Antennas, stricter deck
-----------------------

The stricter antenna deck of the sign-off notes (the kit's antenna deck with
a diode on the driver's net not counted), run by KLayout from a copy outside
the repository, found no marker in this run's top GDS (17 minutes, the
slices and SRAMs in it) nor in the slice's GDS (5 minutes). As in run top-r1,
that deck is a reading, not a project check, and was not seen to fail on a
bad input here.

Noticed and left
----------------

- ``make handoff`` wrote the views twice: the slice's LEF is copied with its
  own date, older than the top's GDS, so the sub-make of the reset reports
  took the views for stale. Both writes come from the same databases. The
  rule now dates every view after writing it.
- The ECO's ring balance reads the round's extracted SPEF after it has moved
  the ring clock's chain, and the timer warns that the roots are no longer on
  the nets that the SPEF names (STA-1651); those nets are then estimated.
  The round that follows extracts them again, and the final round's figures
  come from a fresh extraction.
