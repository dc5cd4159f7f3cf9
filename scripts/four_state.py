#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CORE_PERIOD = 7.30
TDC_PERIOD = 8.00
TDC_PHASE = 2.71
RING_PERIOD = 50.0
RESET_CYCLES = 10
RUN_CYCLES = 500    # the slices clear their banks in 256 cycles after the release

SLICE_CONTROLS = ["rec_valid", "stat_ready", "stat_idle", "stat_taken", "stat_lost", "stat_discarded"]
SLICE_INPUTS = ["rst_n", "pass_start", "stop_req", "rec_ready"]
CONTROLS = {
    "hpu_slice": SLICE_CONTROLS,
    "hpu_top": ["out_valid", "out_frame_start", "out_line_end", "ring_out"]
    + [f"u_slice{slice}.{name}" for slice in range(4) for name in SLICE_INPUTS + SLICE_CONTROLS],
}
DATA = {"hpu_slice": ["rec_data"], "hpu_top": ["out_data"]}


class SimulationError(Exception):
    pass


def elaborate(level, sources, liberty, out):
    """The RTL as plain Verilog. Icarus cannot read the RTL's structure patterns, so Yosys's slang front end
    elaborates it first, with every module kept and no mapping to cells."""
    path = os.path.join(out, f"{level}_rtl.v")
    script = "\n".join([*(f"read_liberty -lib -ignore_miss_func {lib}" for lib in liberty),
                        f"read_slang {' '.join(sources)} --top {level} --keep-hierarchy",
                        f"hierarchy -top {level}", "proc", "bwmuxmap", "opt_clean",
                        f"write_verilog -noattr {path}"])
    open(os.path.join(out, "elaborate.ys"), "w").write(script + "\n")
    run = subprocess.run(["yosys", "-q", "-s", os.path.join(out, "elaborate.ys")], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(path):
        raise SimulationError(f"yosys could not elaborate the RTL:\n{(run.stdout + run.stderr)[-2000:]}")
    return path


def testbench(level, ports, out):
    clocks = {"core_clk": (CORE_PERIOD, 0.0), "ring_clk": (RING_PERIOD, 1.3)}
    for port in ports:
        if port.startswith("tdc_clk"):
            clocks[port] = (TDC_PERIOD, TDC_PHASE)
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            value = {"out_ready": "1", "rec_ready": "1"}.get(port, "0")
            lines.append(f"  reg {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    for clock, (period, phase) in clocks.items():
        if clock in ports:
            lines.append(f"  initial begin #{phase}; forever #{period / 2:.3f} {clock} = ~{clock}; end")

    watched = CONTROLS[level] + DATA[level]
    lines += ["  integer listing;", "  integer samples = 0;"]
    for index, name in enumerate(watched):
        lines += [f"  integer unknown_{index} = 0;", f"  realtime first_{index} = 0;"]
    lines += ["  initial begin", f"    #({RESET_CYCLES} * {CORE_PERIOD}) rst_n = 1'b1;",
              f"    #({RUN_CYCLES} * {CORE_PERIOD});", '    listing = $fopen("four_state.txt");',
              '    $fdisplay(listing, "samples %0d", samples);']
    for index, name in enumerate(watched):
        kind = "control" if name in CONTROLS[level] else "data"
        lines.append(f'    $fdisplay(listing, "{kind} {name} %0d %0.2f %h", unknown_{index}, first_{index}, dut.{name});')
    lines += ["    $fclose(listing);", "    $finish;", "  end", ""]

    # Sampled at each falling edge of core_clk from the third cycle of reset on.
    lines += ["  always @(negedge core_clk) begin", f"    if ($realtime > 3 * {CORE_PERIOD}) begin",
              "      samples = samples + 1;"]
    for index, name in enumerate(watched):
        lines += [f"      if (^dut.{name} === 1'bx) begin", f"        if (unknown_{index} == 0) first_{index} = $realtime;",
                  f"        unknown_{index} = unknown_{index} + 1;", "      end"]
    lines += ["    end", "  end", "endmodule", ""]
    open(os.path.join(out, "four_state_tb.v"), "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=CONTROLS, required=True)
    parser.add_argument("--rtl", nargs="+", help="RTL sources, elaborated before simulation")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of the cells that the RTL instantiates")
    parser.add_argument("--netlists", nargs="+", help="netlists, the level's own last")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    misses = 0

    try:
        if bool(arguments.rtl) == bool(arguments.netlists):
            raise SimulationError("give either --rtl or --netlists")
        for path in (arguments.rtl or []) + (arguments.netlists or []) + arguments.models + arguments.liberty:
            if not os.path.exists(path):
                raise SimulationError(f"no file {path} yet")
        if arguments.rtl:
            design = [elaborate(arguments.level, arguments.rtl, arguments.liberty, arguments.out)]
            kind = "RTL"
        else:
            design = [netlist.simulation_copy(path, arguments.out) for path in arguments.netlists]
            kind = "netlist"
        ports = netlist.module_ports(design[-1], arguments.level)
        testbench(arguments.level, ports, arguments.out)

        command = ["iverilog", "-g2012", "-o", os.path.join(arguments.out, "four_state.vvp"), "-s", "four_state_tb",
                   os.path.join(arguments.out, "four_state_tb.v"), *arguments.models, *design]
        run = subprocess.run(command, capture_output=True, text=True)
        open(os.path.join(arguments.out, "compile.log"), "w").write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise SimulationError(f"iverilog failed:\n{(run.stdout + run.stderr)[-2000:]}")
        listing = os.path.join(arguments.out, "four_state.txt")
        if os.path.exists(listing):
            os.remove(listing)
        run = subprocess.run(["vvp", "-n", "four_state.vvp"], cwd=arguments.out, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(listing):
            raise SimulationError(f"vvp failed:\n{(run.stdout + run.stderr)[-2000:]}")

        lines = open(listing).read().splitlines()
        match = re.fullmatch(r"samples (\d+)", lines[0]) if lines else None
        if not match or int(match[1]) < RUN_CYCLES:
            raise SimulationError(f"{listing}: too few samples")
        print(f"four-state simulation, {arguments.level} {kind}: reset for {RESET_CYCLES} core_clk cycles, "
              f"{RUN_CYCLES} after the release, {match[1]} samples")
        seen = set()
        for line in lines[1:]:
            found = re.fullmatch(r"(control|data) (\S+) (\d+) ([\d.]+) (\w+)", line)
            if not found:
                raise SimulationError(f"{listing}: unparsed line {line!r}")
            role, name, unknown, first, final = found[1], found[2], int(found[3]), float(found[4]), found[5]
            seen.add(name)
            text = f"{name}: {'never unknown' if unknown == 0 else f'unknown in {unknown} samples from {first:.2f} ns'}"
            text += f", {final} at the end"
            if role == "control":
                print(f"{'PASS' if unknown == 0 else 'MISS'} {text}")
                misses += unknown > 0
            else:
                print(f"     {text} (data, not judged)")
        if seen != set(CONTROLS[arguments.level] + DATA[arguments.level]):
            raise SimulationError(f"{listing} lacks {sorted(set(CONTROLS[arguments.level]) - seen)}")
    except (SimulationError, ValueError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
    print(f"four-state {arguments.level} {kind}: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
