# Balaka-HPU

Balaka-HPU is the histogram and peak-extraction processor of a 64 x 48-zone
flash SPAD depth sensor. Four TDC groups send their events to four identical
slices, which build one 256-bin histogram per zone and pass, find the three
strongest returns of every zone and hand one 128-bit record per zone to the
top. The top merges the records into raster order through two line buffers
and streams them to the CSI-2 packetizer. It is built in IHP SG13G2 for a
137 MHz core clock, as a hardened slice (`hpu_slice`, four two-port SRAMs)
placed four times under the top (`hpu_top`, two single-port line buffers).

![Routed top, run clean-r3](runs/clean-r3-top.png)

*The routed top (run clean-r3, commit 60583d3): four slices along the south
edge, the strip with the receivers, merger and register file above them, and
the two line buffers at its east end, beside the fuse-bank keep-out. The
slice's own picture is runs/clean-r1-slice.png (its final database is the
same in runs clean-r1 and clean-r3).*

## Status

**Release 1.0 is commit c429ded** (Balaka-HPU release 1.0, in `doc/`):
`make release` (`signoff run --release`) gives **SIGNOFF PASS hpu_slice**
and **SIGNOFF PASS hpu_top**, the locked limits and the recorded figures
compared, on the databases of run clean-r3.

**Closed.**

- Both levels were built from an empty build folder at one commit by `make
  signoff` (run clean-r3, commit 60583d3, whose design and flow files
  c429ded keeps), to GDS with no router violation, in 72 minutes.
- Whole `signoff run --record` on that build: SIGNOFF PASS hpu_slice and
  SIGNOFF PASS hpu_top (29 checks passed; drc with the kit's extra
  rules, the latch-up part included, in 16,874 s). The top's run was
  started by hand with the make's command, after the make had stopped at a
  wrong `SIGNOFF_FLAGS` (run record clean-r3).
- `make signoff` with its own recipe, from an empty folder at commit
  a076529 (run clean-r4, the same design and flow files): both levels to
  GDS in 66 minutes, databases and GDS equal to clean-r3's (the slice's
  routed database in layout, not in bytes), SIGNOFF PASS hpu_slice and
  every own check passing; its top sign-off ran beside the run above on the
  same GDS content. From both runs, a whole `make signoff` takes about
  5 hours 47 minutes on this machine, bound by the top's latch-up DRC part
  (278 minutes on one thread).
- Every own check passes on that build (`make checks`), flat timing of the
  top with its four slices included. `make handoff` writes the views for
  chip integration, which read cleanly in OpenROAD and OpenSTA, and the soak
  passes on the RTL and on the final netlists.
- `signoff/pending` is empty. Region density is judged at placement against
  the 65% starting bound and reported after routing (Balaka-HPU
  specification, Physical targets).
- The flow repeats at its pinned thread counts: on a new machine, clean-r3
  gave the slice's figures of clean-r1 to the last digit and the top ECO's
  rounds of the fix's trial on clean-r1's routed top; the slice's databases
  came out byte for byte equal in earlier rebuilds (runs eco-f1, clean-r1).
  clean-r4 gave every database of clean-r3 byte for byte but the slice's
  routed ones, whose layout is equal (same DEF), and both GDS equal but for
  their dates (`make digests`).

**Open.**

- One `make signoff` run to its own end. Run clean-r4's make reached the
  top's sign-off in 66 minutes, and that run had passed every check but
  drc, and every part of the deck but the latch-up part, when landing ended
  it; clean-r3's make stopped at a wrong `SIGNOFF_FLAGS` and its sign-off
  steps were run by hand. The two runs together give the whole length
  (about 5 hours 47 minutes), not one measured end.

- Density is not checked by sign-off's DRC at either level, and a release
  run leaves out the kit's extra DRC rules on a design of this size (the
  record runs ran them).
- No capture mode is timed; the capture procedure rests on reasoning
  (Balaka-HPU integration notes, Shift mode).
- The netlist soak is a zero-delay simulation: function, not timing.

The RTL is frozen at commit 5cd9851 (see below).

## Targets and measured results

Figures name the commit whose files produced them and the run that measured
them. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 220 ps of
setup uncertainty, and hold at the fast corner; routed figures are extracted
with sign-off's minimum and maximum RC.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk period | 7.30 ns | 7.30 ns in every run |  |  |
| slice setup WNS, routed, every mode and corner | >= 0 | +0.063 ns (slow, into bank write data); typical +1.552 ns, fast +2.268 ns | clean-r3 | 60583d3 |
| slice hold, routed, every mode and corner | >= 0 | +0.035 ns (shift, fast); func +0.049 ns (fast) | clean-r3 | 60583d3 |
| slice slew and capacitance | no miss | no miss (closest: a bank's A_BM[7] slew 0.580 of 0.595 ns, slow) | clean-r3 | 60583d3 |
| core_clk insertion and skew inside the slice | skew 0.6 ns | 1.368 to 1.856 ns, skew 0.487 ns (slow); 0.581 to 0.834 ns, 0.253 ns (fast) | clean-r3, make checks-slice | 60583d3 |
| tdc_clk insertion, skew | 2.7 ns, 0.5 ns | from the top's pins, each group: 1.127 to 1.155 ns, skew 0.028 ns (slow); 0.481 to 0.497 ns, 0.016 ns (fast) | clean-r3, make checks-top | 60583d3 |
| slice reset release after its rst_n | 6 core_clk cycles (43.8 ns) | core_clk 27.1 ns, 34.4 ns with metastability (slow); tdc_clk 1.05 ns (gated, running or stopped); recovery +2.365 ns (slow), removal +0.574 ns (fast) | clean-r3, make checks-slice | 60583d3 |
| slice router violations, antennas | 0 | 0, 0 | clean-r3 | 60583d3 |
| slice DRC (KLayout deck), LVS | clean | clean, clean (banks are black boxes; sign-off did not check density) | clean-r3 | 60583d3 |
| slice static IR drop | 1.0% | VSS 0.071% (0.855 mV), VDD 0.067% (0.807 mV), static, fed at its TopMetal1 pin shapes | clean-r3 | 60583d3 |
| slice power, workload |  | 36.00 mW | clean-r3 | 60583d3 |
| slice cells (synthesis, TAPS 6) | estimate 17,000; planned 21,300; ceiling 34,000 | 21,329 in all (19,776 logic cells and 3,160 registers, counted in clean-r1 on the same netlist); 411,740 um² placed | clean-r3 | 60583d3 |
| top cells (synthesis, slices as black boxes) | estimate 13,000; planned 10,400 | 10,409; 335,818 um² placed | clean-r3 | 60583d3 |
| die area (goal) | slice at most 1,170,000 um², top at most 6,600,000 um² | slice 1,154.88 x 1,005.48 um = 1,161,209 um²; top 4,779.36 x 1,368.36 um = 6,539,885 um² | clean-r3 | 60583d3 |
| slice utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | placed: logic strip 63.9%, north margin 63.5%; routed: 68.3% and 67.7% | clean-r3, make checks-slice | 60583d3 |
| core_clk insertion over the block, skew | 5.1 ns, 0.8 ns | 3.779 to 4.410 ns, skew 0.631 ns (slow); 1.582 to 1.936 ns, 0.354 ns (fast); mean at the port registers 3.987 ns (slow), 1.658 ns (fast) | clean-r3, make checks-top and sign-off | 60583d3 |
| top setup WNS, routed, every mode and corner | >= 0 | +0.124 ns (slow, inside the merger) | clean-r3 | 60583d3 |
| top hold, routed, every mode and corner | >= 0 | +0.024 ns (fast, out_ready to out_valid) | clean-r3 | 60583d3 |
| top slew, capacitance, fanout | no miss | no miss (closest: line buffer 1 A_DOUT[57] at 63.96 of 64 fF, slow) | clean-r3 | 60583d3 |
| top global-route overflow, router violations, antennas | 0, 0, 0 | 0, 0, 0 (sign-off's routing and antenna checks pass) | clean-r3 | 60583d3 |
| top DRC (KLayout deck), LVS | clean | DRC clean in the release run (front end, back end and wells; the release leaves out the kit's extra rules); the whole record run passed every part of the deck with the kit's extra rules, the latch-up part included (16,874 s, run record clean-r3); sign-off did not check density; LVS clean (slices and line buffers are black boxes) | clean-r3 | 60583d3 |
| top static IR drop | 2.0% | VDD 0.116% (1.39 mV), VSS 0.111% (1.33 mV) from the TopMetal2 pins | clean-r3 | 60583d3 |
| power, workload (top with four slices) |  | 168.95 mW | clean-r3 | 60583d3 |
| top utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | placed: densest 32.5% (strip over slice 2); routed: 37.2% there, 24.0% overall | clean-r3, make checks-top | 60583d3 |
| top reset release | 6 core_clk cycles (43.8 ns) | top core_clk 32.3 ns (39.6 ns with metastability), slices up to 33.4 ns (40.7 ns); ring_clk and tdc_clk pass | clean-r3, make checks-top | 60583d3 |
| flat timing, top with four slices | no miss | func: setup +0.063 ns, hold +0.156 ns (slow), hold +0.024 ns (fast); shift: setup +0.669 ns, hold +0.230 ns (slow), hold +0.049 ns (fast), with the D pins of the scan flops whose SCE is held at 1 out of timing (without that, hold misses of -2.148 ns at 176 tdc_clk-to-core_clk D pins in top-r1f; capture pulses these clocks apart) | clean-r3, make check-flat-top | 60583d3 |
| scan of a closed pass | at most 1,100 cycles | 1,056 cycles | clean-r3 (slice bench test=workload) | 60583d3 |
| scan chains | 20 chains, each in one domain | slice: 897, 897, 897 (core_clk) and 469 (tdc_clk), all shift clean | clean-r3, make checks-slice | 60583d3 |
| scan shift on the routed top | every chain | all 20 chains shift clean: each slice 897, 897, 897 and 469 flops, the top 710, 710, 708 (core_clk) and 61 (ring_clk) | clean-r3, make checks-top | 60583d3 |
| soak | 200 stops and restarts in under 40,000 cycles, no event lost | RTL and final netlists (zero delay, cell functions from the Liberty): 39,302 cycles, 200 stops (97 with tdc_clk running and no events, 103 with it stopped), 512 words equal to the model, lost events 0, BENCH PASS | clean-r3, make soak and make soak-netlist | 60583d3 |
| coverage, lines and branches | 90% | slice 99.7% and 98.5%; top 99.1% and 97.6% | clean-r3 | 60583d3 |
| mutants caught, slice bench | 85% of 30, 70% of 20 control | 93.3%, 100% | clean-r3 | 60583d3 |
| mutants caught, top bench | 85% of 30, 70% of 20 control | 93.3%, 95.0% (survivors 5, 21 and 104 judged equivalent in run record top-r1) | clean-r3 | 60583d3 |

## RTL freeze

The RTL is frozen at commit d6355ae. It changed from the earlier freeze
(5cd9851) after a defect report from simulation at the ports of both levels:
the event FIFO now writes an entry on the `tdc_clk` edge that samples it and
counts its drops outside the FIFO, and the top's merger follows the passes
that each slice took, which the slice reports on its new `stat_taken` output.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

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
