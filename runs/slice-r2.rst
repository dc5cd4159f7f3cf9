slice-r2: reset trees, bank taps, shift hold and a post-route ECO
=================================================================

This run takes the slice, on the RTL with the tdc_clk gate and the direct
release of the tdc_clk flops, from synthesis to a final database. The clock
tree stage of slice-r1 is split into three stages with their own databases:
``cts.tcl`` (``7_1_cts.odb``, clock trees and bank taps), ``reset_tree.tcl``
(``7_2_reset.odb``) and ``cts_repair.tcl`` (``7_cts.odb``, timing repair with
the SDC read again). ``route.tcl`` now places the filler before detailed
routing (``8_route.odb``), and ``eco.tcl`` with ``eco_extract.tcl`` repairs
the routed slice on extracted parasitics (``9_final.odb``, ``.def`` and the
three corners' SPEF, and ``9_final.gds`` from ``make slice-gds``).

Reset trees
-----------

In slice-r1 the reset nets were the buffer trees of placement's
``repair_design``: 324 ``sg13g2_buf_1`` under the core_clk synchroniser, in
chains up to ten deep, with RESET_B pins from four to ten buffers from the
root. The tree builder takes only clock pins as sinks, so ``reset_tree.tcl``
removes those buffers and builds each tree itself by halving the pins along
the longer side of their box the same number of times on every branch, with
a buffer on every third level of splits (doc/clocking, Slice trees as
built). The new RTL releases the tdc_clk flops straight from rst_n, so the
second tree starts at the rst_n port's buffer::

    u_core_reset_sync: root core_rst_n, 1927 sinks, 0 other pins, 319 buffers removed
    rst_n: root net2158, 72 sinks, 1 other pins, 12 buffers removed
    u_core_reset_sync: 1927 sinks, 294 buffers, buffers at split depths 0 2 5 8
    rst_n: 72 sinks, 20 buffers, buffers at split depths 0 1 4

Placement parasitics put the core_clk tree's release at 3.76 to 4.10 ns
after the clock edge at the slow corner, and the final layout at 3.56 to
4.11 ns (1.33 to 1.58 ns at the fast corner). Recovery slack was +4.28 ns
(slow) and removal +0.77 ns (fast) after the trees. Sign-off's slack check
passes recovery and removal in both modes and at every corner.

Clock skew
----------

Slice-r1 tapped each bank's buffer into the tree net with the right arrival,
with the buffer at the bank. Three of the four banks took upper nets of the
tree, and their long stubs moved the registers below those nets about 0.1 ns
later. After extraction the lane 1 banks came out 0.16 ns earlier and lane
0's registers later, for 0.667 ns of skew. The buffer now sits at the tap
net's pin nearest the bank and drives the long wire itself, a net with eight
loads is never tapped, and the pick is repeated until the bank lies within
-30 to +100 ps of the target::

    pass 2: u_bank_ports.g_set\[1\].g_lane\[0\].u_bank.u_sram from clknet_2_1_1_core_clk, 982 um, feed 1.033, pins 1.373343 1.373032, target 1.373
    pass 3: u_bank_ports.g_set\[0\].g_lane\[0\].u_bank.u_sram from clknet_3_1_0_core_clk, 694 um, feed 1.167, pins 1.422837 1.422519, target 1.365
    tree core_clk slow: 2699 sinks, insertion 1.373 to 1.865 ns, mean 1.736 ns, skew 0.492 ns

The placement estimate reads those long bank wires slower than extraction,
so the routed banks came out up to 0.22 ns early again (skew 0.701 ns at
route). The ECO stage moves the input of each bank buffer that is more than
30 ps early to a later tree net within 60 um of it::

    eco round 0: bank_clock_buffer_10 0.219 ns early against 1.369, from clknet_2_1_1_core_clk to clknet_3_3_0_core_clk

Lane 0's set 1 bank found no later net close enough in the last rounds, so
the final skew is 0.609 ns.

Shift hold
----------

Sign-off's shift mode times tdc_clk and core_clk as related, and slice-r1
missed hold there by 0.41 ns on the paths into the core_clk synchronisers,
which the flow SDC left unchecked like function does. The flow SDC now lifts
that hold exception in both directions, so every repair stage fixes them.

Global route
------------

On the new RTL the first route stopped with congestion that 50 extra
iterations did not remove::

    Metal2           63704         36990           58.07%             0 /  1 / 76
    Metal4          161901         30498           18.84%             0 /  1 / 142
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat over lane 1's B bank, where Metal4 has no capacity, on two
pin nets between the lane 1 channel and the north margin, for example
``_26462_/Y`` at (769, 638) driving ``_28610_/B`` at (804, 812). Such a net
has to run round the column through the strip. Moving the cells alone does
not help: sending every cell wired to two bands to the strip's edge (375
cells) gave 584 overflows at the channels' mouths and -1.36 ns at placement,
and was dropped. With adjustments of 0.4, 0.3 and 0.1 in place of 0.65, 0.5
and 0.15, the same placement routed with no overflow in 14 s. The
incremental route after repair then ended congested, which the detailed
router refuses (DRT-0352), so the slice is routed globally again after the
repair. Antenna repair stopped on the reset trees' dont_touch nets
(ODB-0373), and now lifts the mark while it runs.

The repair at global route resized 182 cells and added 148 buffers, and the
detailed router converged in eight iterations to no violation. Detailed
routing now takes about 20 minutes on 6 threads, against 14 in slice-r1.

ECO
---

Each round extracts the routed slice in a session of its own with
sign-off's rules, via resistances and capacitance factors, then repairs slew,
capacitance, setup and hold at the three corners, locks every cell that kept
its master during legalisation, strips the wires of every net whose pins
changed or moved, and routes again. The flow's extraction reads the same
worst slack as sign-off (-0.758 against -0.75755 ns).

=====  ==========  ==========  ==========  ========  =====  ===============
round  setup slow  hold slow   hold fast   slew      cap    cells changed,
       (ns)        (ns)        (ns)        misses           nets rerouted
=====  ==========  ==========  ==========  ========  =====  ===============
0      -2.266      +0.147      +0.015      21        1      (route)
1      -0.589      +0.130      +0.039      19        1      86, 143
2      -0.156      +0.104      +0.029      15        1      17, 105
3      -0.758      +0.159      +0.030      18        1      7, 26
=====  ==========  ==========  ==========  ========  =====  ===============

Round 3's antenna repair and its second detailed route made the setup worse
again, and the stage keeps the last round, so the final database is round
3's. The worst path is the detector's region flag into the peak list::

       2.744    5.902 ^ _26270_/Y (sg13g2_o21ai_1)
    [WARNING RSZ-0075] makeBufferedNet failed for driver _26270_/Y

A 1x gate drives the region flag's long net (2.88 ns of slew), which the
resizer cannot buffer on the routed slice. It has to be split at placement.

Sign-off
--------

``signoff run signoff/hpu_slice.toml --only timing`` on ``9_final.odb``::

    fail setup/func/slow_1p08V_125C: -0.75755 ns (at least 0), u_scan_datapath.u_detector.edge_region$_DFF_PN0_/Q to u_scan_datapath.u_detector.u_list.entry_key[7]$_DFFE_PN0P_/D; 263 of 6655 endpoints miss, by 97.46 ns in all
    fail slew/func/slow_1p08V_125C: 18 pins over; worst u_bank_ports.g_set[0].g_lane[1].u_bank.u_sram/B_ADDR[4] 1.277 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place8017/X 311.3 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 201.93 ps (at most 150), u_scan_sequencer.sample_count[3]$_DFF_PN0_/CLK; 1 of 3160 pins over
    figures: period_ns=7.3 setup_slack_ns=-0.75755 hold_slack_ns=0.030483

Hold passes in both modes at every corner, shift included, and so do
recovery, removal, the port budgets and the exceptions. The complete run
(``signoff run signoff/hpu_slice.toml``) passes 21 checks, among them
crossings, routing, antenna, equiv, rtl, gatesim and power (36.45 mW), and
fails these besides timing::

    fail rule/M1.b: 262 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (958.40, 427.39) in hpu_slice ...
    fail rule/NW.b1: 62 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (428.80, 786.24) in hpu_slice ...
    fail macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 2 faults at the macro's edge: a wire touches its inner Metal1 at (781.10, 249.59), a wire touches its inner Metal1 at (781.10, 665.39)
    fail pins: 628 supply pins are on no net of their kind (global_connect ties cells that were added late): reset_tree_u_core_reset_sync_4_2_6/VDD, ...
    fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": rec_data[118], rec_data[119], rec_data[127]

DRC and LVS had not run on the slice before, so these markers may predate
this run. They sit at the banks' edges (the lower edge of A1 over the gap,
the rows' ends beside the column), and IR drop could not be counted for the
unconnected reset buffers. All misses stand in signoff/pending.

=========================  ==============  ==============
figure                     slice-r1        slice-r2
=========================  ==============  ==============
setup, func, slow (ns)     -0.775          -0.758
setup, func, typ / fast    n/a             +1.962 / +2.531
hold, func, worst (ns)     -0.112 (fast)   +0.030 (fast)
hold, shift, worst (ns)    -0.414 (slow)   passes
slew misses, slow          20              18
capacitance misses, slow   6               1
core_clk skew (ns)         0.667           0.609
tdc_clk skew (ns)          0.136           0.203
reset tree depth           4 to 10 buf_1   5, balanced
cell area (um²)            405,408         411,564
=========================  ==============  ==============

Cell area is the design area less the four banks' 385,070 um².

Open
----

- Setup misses by 0.758 ns at the slow corner (263 endpoints). The region
  flag's ``o21ai_1`` must get a buffer tree at placement, and the ECO stage
  should keep its best round rather than the last (round 2 read -0.156 ns).
- 18 slow-corner slew misses, nearly all bank address and enable pins of
  lane 1 (B_ADDR up to 1.28 ns against 0.60 ns), and one capacitance miss
  (311 fF against 300 fF). ``repair_design`` on the routed slice leaves them.
- Clock slew at ``u_scan_sequencer.sample_count[3]`` is 202 ps at the typical
  corner against 150 ps, and the core_clk skew is 0.609 ns against 0.6 ns.
- The reset tree buffers of this run have no supply connection (sign-off's
  grid check, 628 pins), since ``global_connect`` ran after they were marked
  dont_touch. ``reset_tree.tcl`` now connects them first; the flow has not been
  run again with that change.
- Three record outputs (rec_data[118], [119] and [127]) are constant in the
  netlist, which sign-off's structure check does not accept without an entry.
- DRC (M1.b, M1.e, NW.b, NW.b1, NW.d, NW.f) and LVS (a wire on the B banks'
  inner Metal1) at the banks' edges are not traced yet.
