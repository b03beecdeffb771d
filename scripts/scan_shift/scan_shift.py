#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "gate_sim"))
from chains import trace_all  # noqa: E402
from gate_sim import CheckError, cell_models, netlist_of, ram_models, run  # noqa: E402
from netlist import Library, NetlistError, read_netlist  # noqa: E402


def polarity(inverting):
    return "inverting" if inverting else "non-inverting"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database (.odb) or netlist (.v) of the level")
    parser.add_argument("--block", action="append", default=[], help="database or netlist of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="clock port driven with the shift clock")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    timeout = arguments.timeout

    # netlists and cell models
    design = netlist_of(arguments.design, work, timeout)
    blocks = [netlist_of(block, work, timeout) for block in arguments.block]
    models, pins = cell_models(work, timeout)

    # chains
    started = time.time()
    library = Library(pins)
    for block in blocks:
        for module in read_netlist(block).values():
            library.add_block(module)
    modules = read_netlist(design)
    if len(modules) != 1:
        raise CheckError(f"{design} holds {len(modules)} modules, expected one")
    top = next(iter(modules.values()))
    chains, problems, off_chain = trace_all(top, library)
    print(f"chains traced in {time.time() - started:.0f} s")

    report = [f"{top.name}: {len(chains)} chains"]
    for index, chain in enumerate(chains):
        report.append(f"chain {index}: {chain.source} to {chain.output}, length {chain.length}, "
                      f"{polarity(chain.inverting)}, {chain.describe()}")
    for name in off_chain:
        report.append(f"off the chains: {name}")
    for problem in problems:
        report.append(f"error: {problem}")
    with open(os.path.join(work, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        for index, chain in enumerate(chains):
            handle.write(f"\nchain {index}\n")
            handle.write("".join(f"  {name}\n" for name in chain.flops))
    print("\n".join(report))
    if problems:
        raise CheckError(f"{len(problems)} stitching problems")

    # testbench headers
    lengths = [chain.length for chain in chains]
    inverting = [int(chain.inverting) for chain in chains]
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTING [CHAINS] = '{{{', '.join(map(str, inverting))}}};\n")

    connections = []
    for name in top.port_order:
        direction, _ = top.ports[name]
        if name in arguments.clock:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_en":
            connections.append(f".{name}(scan_enable)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    for clock in arguments.clock:
        if clock not in top.ports:
            raise CheckError(f"{top.name} has no clock port {clock}")
    with open(os.path.join(work, "scan_dut.svh"), "w") as handle:
        handle.write(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    # simulation
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--Mdir", objects, "-o", "scan_shift", "-I" + work,
               os.path.join(HERE, "scan_shift_tb.sv"), design, *blocks, *models, *ram_models()]
    seconds = run(command, os.path.join(work, "build.log"), timeout)
    print(f"simulation built in {seconds:.0f} s")

    log = os.path.join(work, "simulation.log")
    failure = None
    try:
        seconds = run([os.path.join(objects, "scan_shift")], log, timeout)
        print(f"simulation ran in {seconds:.0f} s")
    except CheckError as error:
        failure = error
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    print("\n".join(line for line in lines if not line.startswith("- ")) or "no simulation output")
    if failure:
        raise failure

    # result lines
    # Anything the testbench or Verilator would not print on a clean run fails the check.
    expected = []
    for index, chain in enumerate(chains):
        expected.append(re.escape(f"chain {index}: length {chain.length}, {polarity(chain.inverting)}, ")
                        + r"\d+ bits compared, pass")
    expected.append(re.escape(f"scan shift: {len(chains)} chains pass"))
    results = [line for line in lines if not line.startswith("- ")]
    if len(results) != len(expected):
        raise CheckError(f"{len(results)} result lines in {log}, expected {len(expected)}")
    for line, pattern in zip(results, expected):
        if not re.fullmatch(pattern, line):
            raise CheckError(f"unexpected line in {log}: {line}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, NetlistError) as error:
        print(f"scan shift check failed: {error}")
        sys.exit(1)
    print("scan shift check passed")
