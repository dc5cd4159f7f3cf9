# Balaka-HPU

Balaka-HPU is the histogram and peak-extraction processor of a 64 x 48-zone
flash SPAD depth sensor. Four TDC groups send their events to four identical
slices, which build one 256-bin histogram per zone and pass, find the three
strongest returns of every zone and hand one 128-bit record per zone to the
top. The top merges the records into raster order through two line buffers
and streams them to the CSI-2 packetizer. It is built in IHP SG13G2 for a
137 MHz core clock, as a hardened slice (`hpu_slice`, four two-port SRAMs)
placed four times under the top (`hpu_top`, two single-port line buffers).

![Placed slice, run slice-p5](runs/slice-p5.png)

*The placed slice (run slice-p5): the bank column on the east side in two
facing pairs, the logic strip on the west.*

**Status: not signed off.** Both levels are synthesised and placed, and the
slice has a first clock tree and routing (run slice-r1), which still miss
setup, one bank's input hold and the slice's skew. The top has no clock tree
or routing yet, and no full sign-off run has been made at either level.

## Targets and measured results

Figures name the commit whose files produced them and the run that measured
them. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 220 ps of
setup uncertainty, scan flops in place and ideal clocks, unless noted.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core_clk period | 7.30 ns | 7.30 ns in every run | | |
| slice setup WNS after placement | >= -0.365 ns (5% of the period) | +0.107 ns, TNS 0 | slice-p5 | fbc379f |
| top setup WNS after placement | >= -0.365 ns | -0.222 ns, TNS -1.126 ns | top-p1 | dfc9529 |
| slice logic cells (synthesis, TAPS 6) | 17,000 planned, 34,000 ceiling | 19,975 (21,583 with buffers, ties and banks) | slice-synth | f95a81f |
| top logic cells (synthesis, slices apart) | 13,000 planned, 26,000 ceiling | 9,621 | top-p1 | dfc9529 |
| slice utilisation after placement | 52% at start, no region above 65% | 52.4%, densest region 57.3% | slice-p5 | fbc379f |
| slice global-route overflow | 0 | 0 | slice-p5 | fbc379f |
| scan of a closed pass | at most 1,100 cycles | 1,056 cycles | slice bench test=workload | 0a49fac |
| mutants caught, slice bench | 85% of 30, 70% of 20 control | 93.3%, 95% | slice bench mutants | 0a49fac |
| mutants caught, top bench | 85% of 30, 70% of 20 control | 96.7%, 90% | top bench mutants | 0a49fac |
| slice setup WNS after routing, nominal RC | >= 0 | -0.284 ns, TNS -11.569 ns | slice-r1 | 6e8f6ce |
| slice hold after routing, fast corner | >= 0 | -0.119 ns at bank A0 A_DIN | slice-r1 | 6e8f6ce |
| core_clk insertion and skew inside the slice | 1.5 ns planned, skew 0.6 ns | 1.264 to 1.931 ns, skew 0.667 ns (slow corner) | slice-r1 | 6e8f6ce |
| core_clk insertion over the block, skew | 5.1 ns, 0.8 ns | top tree not built yet | | |
| tdc_clk insertion, skew | 2.7 ns, 0.5 ns | 0.588 to 0.724 ns, skew 0.136 ns (slow corner, inside the slice) | slice-r1 | 6e8f6ce |
| reset release after chip reset | 6 core_clk cycles | core_clk 3 to 4 edges by design; ring_clk and stopped tdc_clk miss (see specification, Resets) | | |
| static IR drop | 1.0% slice, 2.0% top | not run | | |
| DRC, LVS | clean | not run | | |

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
| `scripts/` | the project's own checks (floorplan) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed tools and nothing else: `signoff` (the
project's sign-off, which judges every level), OpenROAD and
OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with its built-in
slang front end, Verilator, KLayout and Python 3 with pytest. `.ci/run`
installs what is missing from Debian's and Python's package registries.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-tests, checks that the committed cases equal the
generator's output, runs `signoff run --only lock,design,bench,mutants` on
both levels, takes the slice through synthesis, floorplan, scan replacement,
power grid and placement with its CI checks (SDC read strictly, no
unconstrained endpoint, legal banks, connected supplies, the floorplan check
and `signoff run --early`), and synthesises the top for its own early run.

Single stages: `make slice-synth`, `slice-floorplan`, `slice-place`,
`slice-check`, `slice-scan`, `slice-cts`, `slice-route`, `slice-gds`, and `make top-abstract`, `top-synth`, `top-floorplan`,
`top-place`. Results land in `build/`, and a stage reruns only when the
content of its inputs changes.
