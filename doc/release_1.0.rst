Balaka-HPU release 1.0
======================

Release 1.0 of Balaka-HPU is commit c429ded. Its design, constraints, flow
and sign-off configuration are those of commit 60583d3, at which run
clean-r3 built both levels from an empty build folder; c429ded adds the
figures that run's ``--record`` runs wrote to runs/signoff.csv and the
``make release`` target. The RTL is frozen at commit 5cd9851.

Verdicts
--------

``make release`` (``signoff run --release`` on each level, on clean-r3's
databases, in a clone of c429ded beside the locked limits):

- **SIGNOFF PASS hpu_slice**: 30 checks passed, the lock and the record
  among them (16 figures within 2%); frozen, rebuilt, levels and faults not
  applicable. 7.6 minutes.
- **SIGNOFF PASS hpu_top**: 31 checks passed, the lock, the levels (the
  slice's run) and the record (15 figures) among them; frozen, rebuilt and
  faults not applicable. 13.6 minutes.

A release run leaves out the kit's extra DRC rules on a design of over
10,000 cells, as both notes say, and neither checks density. The record runs
of clean-r3 ran the extra rules: the slice's whole run passed them
(SIGNOFF PASS hpu_slice with ``--record``), and so did the top's whole
run, made in a later session on the same databases: **SIGNOFF PASS
hpu_top** with ``--record``, 29 checks passed, drc in 16,874 s (run
record clean-r3).

Figures
-------

All from run clean-r3 (commit 60583d3). Timing is extracted, at the slow
corner (1.08 V, 125 °C) for setup and the fast corner (1.32 V, −40 °C) for
hold, at 7.30 ns (137 MHz).

=====================================  ===========================  ===========================
figure                                 hpu_slice                    hpu_top (four slices)
=====================================  ===========================  ===========================
setup WNS                              +0.063 ns                    +0.124 ns
hold WNS                               +0.035 ns                    +0.024 ns
flat timing of the top                 --                           func setup +0.063 ns, hold
                                                                    +0.024 ns; shift setup
                                                                    +0.669 ns, hold +0.049 ns
core_clk insertion, skew (slow)        1.368 to 1.856 ns, 0.487 ns  3.779 to 4.410 ns, 0.631 ns
tdc_clk insertion, skew (slow)         1.117 to 1.145 ns, 0.028 ns  1.127 to 1.155 ns, 0.028 ns
reset release (slow, bound 43.8 ns)    34.4 ns with metastability   40.7 ns with metastability
static IR drop                         0.071%                       0.116%
power, workload                        36.00 mW                     168.95 mW
cells                                  21,329 synthesised           10,409 synthesised, beside
                                                                    the four slices
die area (goal)                        1,161,209 um² (1,170,000)    6,539,885 um² (6,600,000)
coverage, lines and branches           99.7%, 98.5%                 99.1%, 97.6%
mutants caught, all and control        93.3%, 100%                  93.3%, 95.0%
=====================================  ===========================  ===========================

Every own check passed on the same databases (``make checks``): clock
trees, reset release, scan shift through all 20 chains, four-state runs,
region density and flat timing. ``make handoff`` wrote the views for chip
integration and its read check passed (Balaka-HPU integration notes). The
soak passed on the RTL and on the final netlists: 39,302 core_clk cycles, 200
stops and restarts (97 with tdc_clk running and no events, 103 with it
stopped), every output word equal to the model's and no event lost.

What it leaves open
-------------------

- Density: neither level's sign-off DRC checks it.
- No capture mode is timed. The scan capture procedure pulses core_clk and
  each tdc_clkN apart, and rests on reasoning (Balaka-HPU clocking and
  resets, Shift mode).
- The netlist soak is a zero-delay simulation with cell functions from the
  kit's Liberty; it covers function, not timing.
- Three surviving mutants of the top bench are judged equivalent by
  reasoning, not by proof (run record top-r1).
- The top's setup margin (+0.124 ns) is 0.088 ns below that of the earlier
  top-r1f, because the ECO now stops at its first clean round (run record
  clean-r3).

Rebuilding
----------

In a clone of c429ded with ``build`` empty, ``make signoff`` builds both
levels to GDS, signs them off with ``--record`` and runs the own checks;
``make release`` then gives the verdicts above, and ``make handoff`` the
views. The flow repeats at its pinned thread counts.
