# Balaka-HPU

Balaka-HPU is the histogram and peak-extraction processor of a 64 x 48-zone
flash SPAD depth sensor. Four TDC groups send their events to four identical
slices, which build one 256-bin histogram per zone and pass, find the three
strongest returns of every zone and hand one 128-bit record per zone to the
top. The top merges the records into raster order through two line buffers
and streams them to the CSI-2 packetizer. It is built in IHP SG13G2 for a
137 MHz core clock, as a hardened slice (`hpu_slice`, four two-port SRAMs)
placed four times under the top (`hpu_top`, two single-port line buffers).

![Routed top, run repair-r2](runs/repair-r2-top.png)

*The routed top (run repair-r2, commit 7da9df8): four slices along the south
edge, the strip with the receivers, merger and register file above them, and
the two line buffers at its east end, beside the fuse-bank keep-out. The
slice's own picture is runs/repair-r2-slice.png.*

## Status

**The design at commit 38fd66e is signed off at both levels** on the
layout of run repair-r2 (RTL frozen at 7da9df8): `make release`
(`signoff run --release`) gives **SIGNOFF PASS hpu_slice** and **SIGNOFF
PASS hpu_top**, the lock, the levels and the recorded figures compared.
Release 1.0 (commit c429ded, Balaka-HPU release 1.0 in `doc/`) holds an
earlier RTL (5cd9851) and its layout (run clean-r3); no release note has been
written for the repaired design.

**Closed.**

- The RTL defects found by simulation at the ports are repaired at their
  cause (see RTL freeze below), each with a test that fails on the RTL
  before its repair and passes now. The slice bench's `fifo_stop` run covers
  the event FIFO: entries sampled on the last `tdc_clk` edge before the clock
  stops, with and without a marker; drop counts outside the FIFO, in
  `stat_lost` on the fourth `core_clk` edge; and stall releases in which no
  entry may be dropped with five or more entries free. The top bench's
  `stale_band` (a slice stopped for more than a frame) and `refused_pass`
  (passes refused by full queues) runs cover the merger.
- Both levels were built again from the frozen RTL, to GDS with no router
  violation (run repair-r2). Whole `signoff run --record` on the slice:
  SIGNOFF PASS hpu_slice (29 checks, the kit's extra DRC rules included).
  The top's record run ran every check but drc, all passing; drc ran in the
  release run.
- Every own check passes (`make checks`), flat timing of the top with its
  four slices included. The soak passes on the RTL and on the final
  netlists, and `make handoff` writes views that read cleanly (run record
  repair-r2).
- The flow removes the series chains of one-load rebuffer cells that timing
  repair strings, after the clock tree and in the ECO (46 and 175 cells in
  run repair-r2). The layout of each level is a new run of the flow, whose
  ECO stages are part of it; no ECO script or metal patch exists outside
  the flow.
- `signoff/pending` is empty. Region density is judged at placement against
  the 65% starting bound and reported after routing (Balaka-HPU
  specification, Physical targets).

**Open.**

- The kit's extra DRC rules, the latch-up part among them (278 minutes on
  one thread for release 1.0's top), have not run on the top's layouts of
  runs repair-r1 and repair-r2: a release run leaves them out on a design of
  this size, and the top's record runs left drc to the release run. They
  passed on release 1.0's top, and the slice's whole record run of
  repair-r2 ran them on its slice and passed.
- No single `make signoff` invocation has been seen to its own end, on this
  design or the earlier one. Run repair-r2 built the layout with `make
  slice-gds` and `make top-gds` and ran the sign-off steps by hand with the
  make's commands.
- Mutants that survive: slice 10, 16, 24 and 90; top 21, 26 and 106. The
  run records (repair-r1, repair-r2, top-r1) give for each the reasoning
  that no legal input shows it, which is not a proof. Only slice 24 has been
  proved equivalent, in one mutation run of each of repair-r1 and
  repair-r2; its proof did not end in the record runs.
- The stall-release test reads each entry's fate from `stat_lost` on the
  fourth `core_clk` edge after its sample, which holds in simulation, where
  no synchroniser goes metastable, and it takes the read side's schedule
  after the swap from the specification (Pass control).
- Density is not checked by sign-off's DRC at either level.
- No capture mode is timed; the capture procedure rests on reasoning
  (Balaka-HPU integration notes, Shift mode).
- The netlist soak is a zero-delay simulation: function, not timing.

## Targets and measured results

Figures name the commit whose files produced them and the run that measured
them. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 220 ps of
setup uncertainty, and hold at the fast corner; routed figures are extracted
with sign-off's minimum and maximum RC.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk period | 7.30 ns | 7.30 ns in every run |  |  |
| slice setup WNS, routed, every mode and corner | >= 0 | +0.177 ns (slow, filter to the peak detector); typical +1.909 ns, fast +2.544 ns | repair-r2 | 7da9df8 |
| slice hold, routed, every mode and corner | >= 0 | +0.031 ns (shift, fast, stop_req to its input register); func +0.077 ns (fast) | repair-r2 | 7da9df8 |
| slice slew and capacitance | no miss | no miss (closest: a bank's A_BM[12] slew 0.545 of 0.595 ns, slow) | repair-r2 | 7da9df8 |
| core_clk insertion and skew inside the slice | skew 0.6 ns | 1.323 to 1.843 ns, skew 0.520 ns (slow); 0.544 to 0.811 ns, 0.266 ns (fast) | repair-r2, make checks-slice | 7da9df8 |
| tdc_clk insertion, skew | 2.7 ns, 0.5 ns | from the top's pins, each group: 1.413 to 1.525 ns, skew 0.111 ns (slow); 0.599 to 0.644 ns, 0.045 ns (fast) | repair-r2, make checks-top | 7da9df8 |
| slice reset release after its rst_n | 6 core_clk cycles (43.8 ns) | core_clk 27.3 ns, 34.6 ns with metastability (slow); tdc_clk 0.98 ns (gated, running or stopped); recovery +2.410 ns (slow), removal +0.596 ns (fast) | repair-r2, make checks-slice | 7da9df8 |
| slice router violations, antennas | 0 | 0, 0 | repair-r2 | 7da9df8 |
| slice DRC (KLayout deck), LVS | clean | clean with the kit's extra rules (record run, 862 rules), clean (banks are black boxes; sign-off did not check density) | repair-r2 | 7da9df8 |
| slice static IR drop | 1.0% | VSS 0.102% (1.23 mV), VDD 0.077% (0.923 mV), static, fed at its TopMetal1 pin shapes | repair-r2 | 7da9df8 |
| slice power, workload |  | 36.26 mW | repair-r2 | 7da9df8 |
| slice cells (synthesis, TAPS 6) | estimate 17,000; planned 21,300; ceiling 34,000 | 21,262; 417,856 um² placed | repair-r2 | 7da9df8 |
| top cells (synthesis, slices as black boxes) | estimate 13,000; planned 10,400 | 10,023; 325,157 um² placed | repair-r2 | 7da9df8 |
| die area (goal) | slice at most 1,170,000 um², top at most 6,600,000 um² | slice 1,154.88 x 1,005.48 um = 1,161,209 um²; top 4,779.36 x 1,368.36 um = 6,539,885 um² | repair-r2 | 7da9df8 |
| slice utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | placed: logic strip 64.2%, north margin 64.0%; routed: 69.0% and 69.3% | repair-r2, make checks-slice | 7da9df8 |
| core_clk insertion over the block, skew | 5.1 ns, 0.8 ns | 3.454 to 4.072 ns, skew 0.617 ns (slow); 1.437 to 1.834 ns, 0.397 ns (fast); mean at the port registers 3.697 ns (slow), 1.534 ns (fast) | repair-r2, make checks-top and sign-off | 7da9df8 |
| top setup WNS, routed, every mode and corner | >= 0 | +0.123 ns (slow, inside the register file's NODATA total) | repair-r2 | 7da9df8 |
| top hold, routed, every mode and corner | >= 0 | +0.034 ns (shift, fast, an event input into slice 2); func +0.052 ns (fast) | repair-r2 | 7da9df8 |
| top slew, capacitance, fanout | no miss | no miss (closest: line buffer 1 A_DOUT[55] at 63.3 of 64 fF, slow) | repair-r2 | 7da9df8 |
| top global-route overflow, router violations, antennas | 0, 0, 0 | 0, 0, 0 (sign-off's routing and antenna checks pass) | repair-r2 | 7da9df8 |
| top DRC (KLayout deck), LVS | clean | DRC clean in the release run (front end, back end and wells; the release leaves out the kit's extra rules, which have not run on this layout); sign-off did not check density; LVS clean (slices and line buffers are black boxes) | repair-r2 (release run) | 38fd66e |
| top static IR drop | 2.0% | VSS 0.103% (1.23 mV), VDD 0.091% (1.09 mV) from the TopMetal2 pins | repair-r2 | 7da9df8 |
| power, workload (top with four slices) |  | 169.76 mW | repair-r2 | 7da9df8 |
| top utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | placed: densest 30.6% (strip over slice 2); routed: 34.1% there | repair-r2, make checks-top | 7da9df8 |
| top reset release | 6 core_clk cycles (43.8 ns) | top core_clk 32.3 ns (39.6 ns with metastability), slices up to 33.0 ns (40.3 ns); ring_clk and tdc_clk pass | repair-r2, make checks-top | 7da9df8 |
| flat timing, top with four slices | no miss | func: setup +0.123 ns, hold +0.230 ns (slow), hold +0.052 ns (fast); shift: setup +0.628 ns, hold +0.230 ns (slow), hold +0.052 ns (fast), with the D pins of the scan flops whose SCE is held at 1 out of timing (capture pulses these clocks apart) | repair-r2, make check-flat-top | 7da9df8 |
| scan of a closed pass | at most 1,100 cycles | 1,055 cycles | repair-r2 (slice bench test=workload) | 7da9df8 |
| scan chains | 20 chains, each in one domain | slice: 928, 928, 928 (core_clk) and 393 (tdc_clk), all shift clean | repair-r2, make checks-slice | 7da9df8 |
| scan shift on the routed top | every chain | all 20 chains shift clean: each slice 928, 928, 928 and 393 flops, the top 708, 708, 707 (core_clk) and 61 (ring_clk) | repair-r2, make checks-top | 7da9df8 |
| soak | 200 stops and restarts in under 40,000 cycles, no event lost | RTL and final netlists (zero delay, cell functions from the Liberty): 39,300 cycles, 200 stops (97 with tdc_clk running and no events, 103 with it stopped), 512 words equal to the model, lost events 0, BENCH PASS | repair-r2, make soak and make soak-netlist | 7da9df8 |
| coverage, lines and branches | 90% | slice 100% and 99.2%; top 99.4% and 98.0% | repair-r2 (record runs) | 7da9df8 |
| mutants caught, slice bench | 85% of 30, 70% of 20 control | 90.0%, 95.0% (survivors 10, 16, 24, 90) | repair-r2 (record run) | 7da9df8 |
| mutants caught, top bench | 85% of 30, 70% of 20 control | 93.3%, 95.0% (survivors 21, 26 and 106) | repair-r2 (record run) | 7da9df8 |

## RTL freeze

The RTL is frozen at commit 7da9df8. The event FIFO writes an entry on the
`tdc_clk` edge that samples it, decides from registers only (its write
pointer, its synchronised copy of the read pointer and its accepting flag),
so that its free count is pessimistic by at most three entries, and counts
its drops outside the FIFO. The top's merger follows the passes that each
slice took, which the slice reports on its `stat_taken` output. After reset
the event port accepts entries from the third or fourth `tdc_clk` edge after
`stat_ready` rises (Balaka-HPU specification, Resets). Each change of the
RTL gives its reason, a report, a review or a failing test, in its commit
message; the last two freezes came from defect reports from simulation at
the ports.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, clocking, floorplan, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `slice/`, `top/` |
| `tb/` | self-checking testbenches of the slice and the top |
| `model/` | bit-exact Python reference model, its self-tests and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings for synthesis and the project's own Tcl stages |
| `scripts/` | the project's own checks: floorplan, clock trees, reset release, scan shift, four-state simulation, utilisation, flat timing |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed tools and nothing else: `signoff` (the
project's sign-off, which judges every level), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with its built-in
slang front end, Verilator, Icarus Verilog, OpenSTA, KLayout and Python 3 with
pytest. `.ci/run` installs what is missing from Debian's and Python's package
registries.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-tests, checks that the committed cases equal the
generator's output, runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels, takes the slice through synthesis, floorplan, scan replacement,
power grid and placement with its CI checks (SDC read strictly, no
unconstrained endpoint, legal banks, connected supplies, the floorplan check
and `signoff run --early`), and synthesises the top for its own early run.

`make signoff` builds both levels to GDS and runs `signoff run --record` on
each and the own checks (`make checks`). Independent parts run side by side
under an inner `make -j 4`: the top's synthesis beside the slice's flow, the
slice's sign-off and own checks beside the top's flow, and the top's own
checks beside its sign-off, which waits for the slice's whole run. Each stage
keeps its pinned thread count. `build/stage_times.txt` holds each stage's
start and end, and `make stage-times` prints their wall times. `make digests`
prints MD5 sums of the netlists and databases and each GDS's digest without
its dates, for comparing two builds. `make handoff` writes the views that chip
integration reads to `build/handoff/` from the final databases: GDS, LEF,
Liberty at the slow and fast corners, the netlists of the top and the slice,
their SPEF at each corner and the SDC of each mode, resolved (Balaka-HPU
integration notes, What the chip team receives), and checks that they read
cleanly in OpenROAD and OpenSTA. `make release` runs `signoff run --release`
on both levels against the figures in `runs/signoff.csv` (the command takes
`--record` and `--release` only in separate runs). `make soak` runs the top
bench's soak on the RTL, `make soak-netlist` on the final netlists with cell
models from the kit's Liberty (zero delay), and `make probes` both benches
with their internal clock gate monitors.
Single stages: `make slice-synth`, `slice-floorplan`, `slice-place`,
`slice-check`, `slice-scan`, `slice-cts`, `slice-route`, `slice-eco`,
`slice-gds`, and `make top-abstract`, `top-synth`, `top-floorplan`,
`top-place`, `top-cts`, `top-route`, `top-eco`, `top-gds`. Results land in `build/`,
and a stage reruns only when the content of its inputs changes.
