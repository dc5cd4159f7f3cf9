# Balaka-HPU

Balaka-HPU is the histogram and peak-extraction processor of a 64 x 48-zone
flash SPAD depth sensor. Four TDC groups send their events to four identical
slices, which build one 256-bin histogram per zone and pass, find the three
strongest returns of every zone and hand one 128-bit record per zone to the
top. The top merges the records into raster order through two line buffers
and streams them to the CSI-2 packetizer. It is built in IHP SG13G2 for a
137 MHz core clock, as a hardened slice (`hpu_slice`, four two-port SRAMs)
placed four times under the top (`hpu_top`, two single-port line buffers).

![Routed top, run clean-r2](runs/clean-r2-top.png)

*The routed top (run clean-r2): four slices along the south edge, the strip
with the receivers, merger and register file above them, and the two line
buffers at its east end, beside the fuse-bank keep-out. The slice's own
picture is in runs/ (clean-r2-slice.png).*

## Status

**Closed.**

- Both levels are built from an empty build folder at one commit by `make
  signoff` (run clean-r2, commit 9fd6a43), to GDS with no router violation.
- The slice is signed off from that build: SIGNOFF PASS hpu_slice.
- Every own check passes on that build, flat timing of the top with its four
  slices included.
- `signoff/pending` is empty. Region density is judged at placement against
  the 65% starting bound and reported after routing (Balaka-HPU
  specification, Physical targets).
- The flow repeats: the slice's databases from the floorplan to the routed
  database came out byte for byte equal in every rebuild (runs eco-f1,
  clean-r1).

**Open.**

- The top's sign-off verdict on that build. Its drc part takes about 4.5
  hours on one thread (the kit's latch-up rules), so the whole `make
  signoff` takes about 6.3 hours, more than the session that built it had
  left; the top's run was stopped before drc ended. Every other check of the
  top passed on the first clean rebuild (run clean-r1), and an earlier top
  (run top-r1f) passed drc in full. Until that run ends, the top is not
  signed off.
- Release 1.0 (`signoff run --release` on both levels at one commit).

The RTL is frozen at commit 5cd9851 (see below).

## Targets and measured results

Figures name the commit whose files produced them and the run that measured
them. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 220 ps of
setup uncertainty, and hold at the fast corner; routed figures are extracted
with sign-off's minimum and maximum RC.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk period | 7.30 ns | 7.30 ns in every run | | |
| slice setup WNS, routed, every mode and corner | >= 0 | +0.063 ns (slow, into bank write data); typical +1.552 ns, fast +2.268 ns | clean-r1 | bdc354b |
| slice hold, routed, every mode and corner | >= 0 | +0.035 ns (shift, fast); func +0.049 ns (fast) | clean-r1 | bdc354b |
| slice slew and capacitance | no miss | no miss | clean-r1 | bdc354b |
| core_clk insertion and skew inside the slice | skew 0.6 ns | 1.368 to 1.856 ns, skew 0.487 ns (slow); 0.581 to 0.834 ns, 0.253 ns (fast) | clean-r1, make checks-slice | bdc354b |
| tdc_clk insertion, skew | 2.7 ns, 0.5 ns | from the top's pins, each group: 1.127 to 1.154 ns, skew 0.027 ns (slow); 0.481 to 0.497 ns, 0.016 ns (fast) | top-r1f, make checks-top | eede272 |
| slice reset release after its rst_n | 6 core_clk cycles (43.8 ns) | core_clk 27.1 ns, 34.4 ns with metastability (slow); tdc_clk 1.05 ns (gated, running or stopped); recovery +2.365 ns (slow), removal +0.574 ns (fast) | clean-r1, make checks-slice | bdc354b |
| slice router violations, antennas | 0 | 0, 0 | clean-r1 | bdc354b |
| slice DRC (KLayout deck), LVS | clean | clean, clean (banks are black boxes; sign-off did not check density) | clean-r1 | bdc354b |
| slice static IR drop | 1.0% | 0.071% (0.855 mV), static, fed at its 26 VDD and 23 VSS pin shapes on TopMetal1 | clean-r1 | bdc354b |
| slice power, workload | | 36.00 mW | clean-r1 | bdc354b |
| slice cells (synthesis, TAPS 6) | estimate 17,000; planned 21,300; ceiling 34,000 | 19,776 logic cells, 21,329 in all, 3,160 registers; 25,832 placed, 411,740 um² | clean-r1 | bdc354b |
| top cells (synthesis, slices as black boxes) | estimate 13,000; planned 10,400 | 10,409 | top-r1f | eede272 |
| die area (goal) | slice at most 1,170,000 um², top at most 6,600,000 um² | slice 1,154.88 x 1,005.48 um = 1,161,209 um²; top 4,779.36 x 1,368.36 um = 6,539,885 um² | slice-r3, top-r1f | 0bb7b35, eede272 |
| slice utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | placed: logic strip 63.9%, north margin 63.5%; routed: 68.3% and 67.7% | clean-r1, make checks-slice | bdc354b |
| core_clk insertion over the block, skew | 5.1 ns, 0.8 ns | 3.881 to 4.544 ns, skew 0.663 ns (slow); 1.626 to 2.014 ns, 0.388 ns (fast) | top-r1f, make checks-top | eede272 |
| top setup WNS, routed, every mode and corner | >= 0 | +0.212 ns (slow) | top-r1f | eede272 |
| top hold, routed, every mode and corner | >= 0 | +0.040 ns | top-r1f | eede272 |
| top slew, capacitance, fanout | no miss | no miss (13 line buffer outputs over 64 fF and a clock root with fanout 16 before the ECO) | top-r1f | eede272 |
| top global-route overflow, router violations, antennas | 0, 0, 0 | 0, 0, 0 (sign-off's antenna check passes) | top-r1 | 532f407 |
| top DRC (KLayout deck), LVS | clean | DRC clean in every part, the latch-up part included (full run at patience 8, drc 16,122 s; at patience 3 the latch-up part timed out at 180 minutes); sign-off did not check density; LVS clean (slices and line buffers are black boxes) | top-r1f | eede272 |
| top static IR drop | 2.0% | 0.09% VDD, 0.11% VSS from the TopMetal2 pins | top-r1f | eede272 |
| power, workload (top with four slices) | | 168.83 mW | top-r1f | eede272 |
| top utilisation by region | placed: none above 65% (starting bound); routed: reported, not judged | routed: densest region 37.9% (strip over slice 2), 24.1% overall | top-r1f, make checks-top | eede272 |
| top reset release | 6 core_clk cycles (43.8 ns) | top core_clk 32.4 ns (39.7 ns with metastability), slices up to 33.7 ns (41.0 ns); ring_clk and tdc_clk pass | top-r1f, make checks-top | eede272 |
| flat timing, top with four slices | no miss | func: setup +0.005 ns (slow), hold +0.035 ns (fast); shift: setup +0.566 ns, hold +0.197 ns (slow), hold +0.035 ns (fast), with the D pins of the 14,829 scan flops whose SCE is held at 1 out of timing (without that, hold -2.148 ns at 176 tdc_clk-to-core_clk D pins; capture pulses these clocks apart) | top-r1f, make check-flat-top | eede272 (databases), d51a1e6 (check) |
| scan of a closed pass | at most 1,100 cycles | 1,056 cycles | slice bench test=workload | af72bea |
| scan chains | 20 chains, each in one domain | slice: 897, 897, 897 (core_clk) and 469 (tdc_clk), all shift clean | clean-r1, make checks-slice | bdc354b |
| scan shift on the routed top | every chain | all 20 chains shift clean: each slice 897, 897, 897 and 469 flops, the top 710, 710, 708 (core_clk) and 61 (ring_clk) | top-r1f, make checks-top | eede272 |
| soak | 200 stops and restarts in under 40,000 cycles, no event lost | RTL: 39,302 cycles, 200 stops, LOST 0, records equal to the model; routed netlists of top-r1f (eede272, no delays): 39,302 cycles, 200 stops, BENCH PASS | make soak | af72bea (RTL), eede272 (netlists) |
| coverage, lines and branches | 90% | slice 99.7% and 98.5% (clean-r1, bdc354b); top 99.1% and 97.6% (top-r1f, eede272) | sign-off | |
| mutants caught, slice bench | 85% of 30, 70% of 20 control | 93.3%, 100% | clean-r1 | bdc354b |
| mutants caught, top bench | 85% of 30, 70% of 20 control | 93.3%, 95.0% (survivors 5, 21 and 104 judged equivalent in run record top-r1) | top-r1f | eede272 |

## RTL freeze

The RTL is frozen at commit 5cd9851, after the changes that the first full
pass and the second review of the architecture called for. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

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
start and end, and `make stage-times` prints their wall times. `make handoff` writes the views that chip
integration reads to `build/handoff/` from the final databases: GDS, LEF,
Liberty at the slow and fast corners, the netlists of the top and the slice,
their SPEF at each corner and the SDC of each mode, resolved (Balaka-HPU
integration notes, What the chip team receives). `make soak` runs the top bench's soak and
`make probes` both benches with their internal clock gate monitors.
Single stages: `make slice-synth`, `slice-floorplan`, `slice-place`,
`slice-check`, `slice-scan`, `slice-cts`, `slice-route`, `slice-eco`,
`slice-gds`, and `make top-abstract`, `top-synth`, `top-floorplan`,
`top-place`, `top-cts`, `top-route`, `top-eco`, `top-gds`. Results land in `build/`,
and a stage reruns only when the content of its inputs changes.
