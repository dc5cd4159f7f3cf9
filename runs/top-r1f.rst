top-r1f: core_clk balanced on the routed top
============================================

This run repeats the top's ECO stage (``make top-eco``, commit eede272) from
the routed database of top-r1, with the core clock balanced on extracted
arrivals in every round, and streams the result to GDS (``make top-gds``).
The RTL, netlists, floorplan, tree and route are those of top-r1. Every
stage runs on 8 threads.

Sign-off on the previous final round (top-r1e)
----------------------------------------------

Before this change, sign-off ran on ECO round 2 of commit 0c73c18 (the
database of top-r1c) with every check but drc (``signoff run --only
function,logic,layout,lvs,timing,project --record``): all 28 checks that ran
passed, and the run wrote the top's first figures to runs/signoff.csv
(setup +0.124 ns, hold +0.055 ns, 168.56 mW). A run of drc alone on its GDS
(``--only drc``) is described under "DRC" below.

Why the block skew was missed
-----------------------------

The own clock report missed core_clk's block skew: 1.087 ns against 0.8 ns
at the slow corner (top-r1c). A trial ECO round on top-r1c (not kept) padded
the stop gates and the top's register tree on the extracted arrivals, and its
own estimate gave 0.738 ns, but the clock report on its database read
0.942 ns. The slices' registers came out 0.2 ns later in the flat report
than the slice pin's arrival plus the slice's insertion from its timing view.
The cause was the stop gate: ``sg13g2_slgcp_1``, the kit's only clock gate
with a test enable and of drive 1, drove the slice's clock pin, 0.131 pF
with the wire and its antenna diode, alone::

     2    0.131    0.825    0.660    9.672 ^ u_control0.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                   0.825    0.008    9.680 ^ u_slice0/core_clk (hpu_slice)

0.83 to 0.92 ns of slew at the four pins (slow corner), where the slice
measures its own insertion (1.084 to 1.650 ns) from a sharp edge.

Fix
---

- Each ECO round puts an ``sg13g2_buf_16`` (``slice_clk_driver0`` to ``3``)
  between the gate and the slice's pin, once; the gate then drives only that
  buffer.
- Each round sets the pad chains that the tree stage built, from the
  extracted arrivals: pads in front of each stop gate until the slice pins
  are within half a pad of the latest, then pads in front of the register
  tree's root until the middle of the top sinks' spread (registers and line
  buffer clock pins) is within half a pad of the middle of the slices'
  registers' spread. The tree stage had balanced the register tree's mean,
  which lies low in its spread. Two passes, the second with the measured
  pad delay (0.128 to 0.130 ns).
- The ring clock's pad chain is set again after that in every round, so the
  ring node's registers follow the top's registers (shift mode).
- The extraction reports the block skew as the clock report counts it; a
  round over 0.76 ns stays open, and the excess over 0.8 ns adds to the
  round's missed slack, by which the flow picks the final round.
- Four rounds in place of three: round 3's repair pushed one line buffer
  output (``u_line_buffer0.u_sram/A_DOUT[15]``) just over its 64 fF, and
  its buffer comes in the round after the extraction that finds it.

Rounds, extracted (slow setup and hold, fast hold; block skew at the slow
corner as the extraction counts it):

=====  =========  =========  =========  ==========  ====================
round  setup      hold slow  hold fast  block skew  pads: gates 0-3,
       (ns)       (ns)       (ns)       (ns)        register root, ring
=====  =========  =========  =========  ==========  ====================
0      -1.214     -1.670     -0.747     0.894       tree stage's
1      -0.369     +0.119     -0.021     0.900       4/6/7/8, 5, 20
2      +0.012     +0.106     -0.044     0.673       6/8/9/9, 8, 22
3      +0.203     +0.196     +0.021     0.711       7/8/10/9, 9, 21
4      +0.202     +0.197     +0.047     0.659       7/9/10/10, 10, 22
=====  =========  =========  =========  ==========  ====================

Round 4 is clean and is the final database. Its estimate within the round
and its extraction now agree: on round 3 the extraction read 0.711 ns and
the clock report 0.713 ns.

Sign-off of the final round
---------------------------

``signoff run signoff/hpu_top.toml --only
function,logic,layout,lvs,timing,project --record`` on round 4 (commit
eede272): all 28 checks that ran pass, among them slack (setup +0.212 ns,
hold +0.040 ns), clocks, electrical, equivalence, rtl, LVS, gate-level
simulation (20 runs), power (168.83 mW), IR, antenna and mutants. Verdict
PARTIAL, since drc ran apart (below). The figures are in runs/signoff.csv.

Own checks
----------

``make checks-top`` on round 4:

- Clock trees pass at both corners. core_clk's block arrives over 3.881 to
  4.544 ns at the slow corner, a skew of 0.663 ns against 0.8 ns
  (insertion against 5.1 ns), and over 1.626 to 2.014 ns at the fast
  corner (0.388 ns). Each slice keeps its own 0.566 ns (slow).
- Reset release passes at both corners (the top's core_clk flops released
  32.4 ns after rst_n, 39.7 ns with metastability, the slices' up to
  33.7 ns and 41.0 ns, against 43.8 ns); scan shift passes through all 20
  chains; the four-state runs of the RTL and the netlist pass; utilisation
  by region passes (densest 37.9%, 24.1% overall).
- The top bench's soak on the final netlists of both levels (``make soak``
  with the netlists and cell models from Liberty, no delays) ran 39,302
  cycles with 200 stops and restarts and passed (BENCH PASS, 20 minutes).

DRC
---

``signoff run signoff/hpu_top.toml --only drc`` on the final GDS (4 cores,
patience 3): the KLayout parts front, back, wells and extra1, extra2, extra3
and extra5 ended within 35 minutes, and extra0 after 143 minutes; none wrote
a marker. extra4, which holds the latch-up rules (LU.c), runs flat on one
thread, and sign-off stopped it at its time-out of 180 minutes, so the drc
check has no verdict and the pending row hpu_top:drc stays. The same run on
top-r1e's GDS (round 2 of the earlier flow) ended the same way: every other
part clean (extra0 after 151 minutes), extra4 stopped at 180 minutes
(``OPEN drc, 2 of 3 items passed``). The top's configuration now sets
patience 8, which allows the deck 8 hours.

A full sign-off at patience 8 (``signoff run signoff/hpu_top.toml -j 8
--record``, every check, started at commit bd5644e on the same databases)
then passed the 28 other checks again and ended drc after
16,122 s with every part clean, the latch-up part included. Its only
failing item was the pending row itself::

    FAIL  drc          3 of 4 items passed, 16122 s
            fail pending/*: nothing fails under the pending row hpu_top:drc: remove the row
            note: density was not checked
    SIGNOFF FAIL hpu_top (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, goals, faults, record

The row is removed. A full run takes about 4.5 hours at this patience, and
none has been made since, so the top has no PASS verdict yet.

Flat timing
-----------

Flat timing of the top with its four slices (each level read with its own
extracted parasitics) passes the functional mode at both corners: setup
+0.005 ns at the slow corner, hold +0.035 ns at the fast one. The worst
setup path is the slice's own, into a bank's write data (A_DIN[27]) in each
slice, as in the slice's sign-off (+0.004 ns, slice-r3); the top's own worst
is +0.212 ns, as sign-off reads it.

Shift mode misses hold inside every slice: -2.148 ns (slow) and -1.029 ns
(fast), against -2.038 ns and -0.869 ns on top-r1c. The check now counts its
misses by endpoint pin: 176 at each corner, every one a D pin of a core_clk
flop fed from a tdc_clk flop (event FIFO, marker synchronisers). In shift
scan_en deselects those D pins, but the timing arcs carry no condition on
it; a capture pulse with both clocks in phase would meet the same race. The
clocking notes (Shift mode) give the two ways to settle it. The balance made
it 0.11 ns worse at the slow corner, since the slices' registers now arrive
later.

Flat shift timing, D pins deselected (commit d51a1e6)
-----------------------------------------------------

``make check-flat-top`` again on the same databases, after the shift session
took out of timing the D pins of scan flops whose SCE the timer holds at
constant 1 (clocking notes, Shift mode). The log's own lines::

    shift: D pins not timed at 14829 scan flops whose SCE is at constant 1; D pins timed at 0 scan flops whose SCE is not
    PASS setup WNS   0.566 ns, TNS     0.000 ns
    PASS hold  WNS   0.197 ns, TNS     0.000 ns
    flat timing hpu_top slow shift: 0 misses

and at the fast corner setup +4.656 ns, hold +0.035 ns, 0 misses. The
functional mode is unchanged (setup +0.005 ns slow, hold +0.035 ns fast).
On a copy of the shift SDC that holds SCE at 1 at every scan flop but slice
0's, in place of the case on scan_en, slice 0's 3,160 flops keep D timed
and the slow session misses hold by -2.095 ns at 44 D pins, so the check
still finds such paths wherever SCE is not held. check-flat-top is off the
pending list. A capture pulse on core_clk and tdc_clkN together would still
race; the integration notes' test procedure pulses them apart, and no
capture mode is timed.

Weaknesses
----------

- The balance only adds delay: every round pads the early gates up to the
  latest, so core_clk's insertion rose from 4.43 ns (top-r1c) to 4.54 ns,
  still inside 5.1 ns.
- The pads step in about 0.13 ns, so the four slice pins stay up to about
  0.1 ns apart; an estimate within a round differs from the next
  extraction by up to 0.15 ns on the new pads' wires, which the later rounds
  correct.
- Flat shift timing passes only with the D pins of scan flops out of timing
  (above); capture with core_clk and tdc_clkN pulsed together is unsafe and
  is excluded by the test procedure, not by the design.
- The slice's own setup margin, 4 to 5 ps at the slow corner on its bank
  write data, is unchanged at the top.
