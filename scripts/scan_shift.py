#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PERIOD_NS = 40
CHAINS = {"hpu_slice": 4, "hpu_top": 20}


class ChainError(Exception):
    pass


def next_stops(module, net, inverted):
    """Scan inputs, slice scan inputs and ports that a net reaches through buffers and inverters."""
    stops = []
    queue = [(net, inverted)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for alias in module.aliases.get(net, []):
            queue.append((alias, inverted))
        for instance, pin, bit in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if cell.startswith("sg13g2_sdf") and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif netlist.BUFFER.match(cell) and pin == "A":
                output = "Y" if "_inv_" in cell else "X"
                for driven in pins.get(output, []):
                    queue.append((driven, inverted ^ (output == "Y")))
            elif cell == "hpu_slice" and pin == "scan_in":
                stops.append(("slice", (instance, bit), inverted))
    return stops


def trace(modules, module, start, prefix=""):
    """The flops from the port start to its scan output, in shift order: (flops, inverted, end port)."""
    flops = []
    net = start
    inverted = False
    for _ in range(200000):
        stops = next_stops(module, net, inverted)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
            raise ChainError(f"{prefix}{net} after {len(flops)} flops reaches {found}")
        kind, name, inverted = stops[0]
        if kind == "port":
            return flops, inverted, name
        if kind == "flop":
            flops.append(prefix + name)
            net = module.instances[name][1]["Q"][0]
        else:
            instance, bit = name
            inner, inner_inverted, end = trace(modules, modules["hpu_slice"], f"scan_in[{bit}]", f"{instance}/")
            flops.extend(inner)
            inverted ^= inner_inverted
            out_bit = int(re.match(r"scan_out\[(\d+)\]", end)[1])
            net = module.instances[instance][1]["scan_out"][out_bit]
    raise ChainError(f"{prefix}{start} does not end")


def read_chain_file(path):
    """The chains listed by the flow: {index: (clock, count, flops)}."""
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = re.fullmatch(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if header:
            index = int(header[1])
            if int(header[3]) != index or int(header[4]) != index or index in chains:
                raise ChainError(f"{path}:{number}: chain header out of order: {line}")
            current = index
            chains[index] = (header[2], int(header[5]), [])
        elif current is not None and re.fullmatch(r"\S+", line):
            chains[current][2].append(line)
        else:
            raise ChainError(f"{path}:{number}: unparsed line: {line!r}")
    for index, (clock, count, flops) in chains.items():
        if count != len(flops):
            raise ChainError(f"{path}: chain {index} lists {len(flops)} flops under a header of {count}")
    return chains


def testbench(module, chains, cycles, folder):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{chains - 1}:0] scan_in = 0;", f"  wire [{chains - 1}:0] scan_out;",
             f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer listing;", ""]
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1"}.get(port, "'0")
            connections.append(f".{port}({'clock' if 'clk' in port else value})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += ["", "  initial begin", '    $readmemb("pattern.txt", pattern);', '    listing = $fopen("scan_out.txt");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];", f"      #{PERIOD_NS // 4} clock = 1'b1;",
              f"      #{PERIOD_NS // 2} $fdisplay(listing, \"%b\", scan_out);",
              f"      clock = 1'b0;", f"      #{PERIOD_NS // 4};", "    end", "    $fclose(listing);", "    $finish;",
              "  end", "endmodule", ""]
    open(os.path.join(folder, "scan_shift_tb.v"), "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=CHAINS, required=True)
    parser.add_argument("--slice", required=True, help="the slice's routed netlist")
    parser.add_argument("--top", help="the top's routed netlist")
    parser.add_argument("--chains", required=True, help="the slice's chain listing")
    parser.add_argument("--models", nargs="+", required=True, help="cell, clock gate and SRAM models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    misses = 0

    def result(ok, text):
        nonlocal misses
        print(f"{'PASS' if ok else 'MISS'} {text}")
        misses += not ok

    try:
        files = [arguments.slice] + ([arguments.top] if arguments.level == "hpu_top" else [])
        for path in files + arguments.models + [arguments.chains]:
            if not path or not os.path.exists(path):
                raise ChainError(f"no file {path} yet")
        outputs = netlist.cell_outputs(arguments.models)
        modules = netlist.read(arguments.slice, outputs)
        if "hpu_slice" not in modules:
            raise ChainError(f"{arguments.slice} holds no hpu_slice")
        outputs["hpu_slice"] = {port for port, (direction, _) in modules["hpu_slice"].ports.items()
                                if direction == "output"}
        if arguments.level == "hpu_top":
            modules.update(netlist.read(arguments.top, outputs))
        module = modules[arguments.level]
        count = CHAINS[arguments.level]
        if module.ports.get("scan_in", (None, 0))[1] != count or module.ports.get("scan_out", (None, 0))[1] != count:
            raise ChainError(f"{arguments.level} has no {count} scan inputs and outputs")

        # CHAINS IN THE NETLIST AND IN THE LISTING
        listed = read_chain_file(arguments.chains)
        result(sorted(listed) == [0, 1, 2, 3], f"the listing has chains {sorted(listed)}, 0 to 3 expected")
        traced = {}
        for index in range(count):
            flops, inverted, end = trace(modules, module, f"scan_in[{index}]")
            result(end == f"scan_out[{index}]" and flops,
                   f"chain {index}: {len(flops)} flops from scan_in[{index}] to {end}{', inverted' if inverted else ''}")
            traced[index] = (flops, inverted)
            slice_index = index if arguments.level == "hpu_slice" else index % 4 if index < 16 else None
            if slice_index is not None and slice_index in listed:
                names = [re.sub(r"^u_slice\d/", "", name) for name in flops]
                result(names == listed[slice_index][2],
                       f"chain {index}: the netlist's order matches the listing's chain {slice_index} "
                       f"({listed[slice_index][1]} flops)")

        # SHIFT
        longest = max(len(flops) for flops, _ in traced.values())
        cycles = 2 * longest + 32
        generator = random.Random(1)
        pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
        with open(os.path.join(arguments.out, "pattern.txt"), "w") as handle:
            for row in pattern:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
        testbench(module, count, cycles, arguments.out)
        compile_log = os.path.join(arguments.out, "compile.log")
        copies = [netlist.simulation_copy(path, arguments.out) for path in files]
        command = ["iverilog", "-g2012", "-o", os.path.join(arguments.out, "scan_shift.vvp"), "-s", "scan_shift_tb",
                   os.path.join(arguments.out, "scan_shift_tb.v"), *arguments.models, *copies]
        run = subprocess.run(command, capture_output=True, text=True)
        open(compile_log, "w").write(run.stdout + run.stderr)
        if run.returncode != 0:
            raise ChainError(f"iverilog failed, see {compile_log}:\n{(run.stdout + run.stderr)[-2000:]}")
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=arguments.out, capture_output=True, text=True)
        if run.returncode != 0:
            raise ChainError(f"vvp failed:\n{(run.stdout + run.stderr)[-2000:]}")
        samples = open(os.path.join(arguments.out, "scan_out.txt")).read().split()
        if len(samples) != cycles or any(len(sample) != count for sample in samples):
            raise ChainError(f"scan_out.txt holds {len(samples)} samples of {cycles}")

        # After rising edge k (sample k - 1) the last of L flops holds the bit shifted in at edge k - L + 1.
        # The flops start unknown, so the first known bit at the output measures the length.
        for index in range(count):
            length = len(traced[index][0])
            column = [sample[count - 1 - index] for sample in samples]
            known = next((position for position, bit in enumerate(column) if bit in "01"), None)
            measured = None if known is None else known + 1
            wrong = 0
            for position in range(length - 1, cycles):
                expected = pattern[position + 1 - length][index] ^ traced[index][1]
                wrong += column[position] != str(expected)
            result(measured == length and wrong == 0,
                   f"chain {index}: shifted length {measured} (netlist {length}), "
                   f"{cycles - length + 1} bits checked at scan_out[{index}], {wrong} wrong")
    except (ChainError, ValueError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)
    print(f"scan shift {arguments.level}: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
