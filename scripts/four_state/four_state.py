#!/usr/bin/env python3
"""Four-state reset and idle simulation of barasat_jpe in Icarus."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "gate_sim"))
from gate_sim import ROOT, CheckError, cell_models, netlist_of, ram_models, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the SystemVerilog sources")
    source.add_argument("--design", help="database (.odb) or netlist (.v) of the top")
    parser.add_argument("--block", action="append", default=[], help="database or netlist of a hardened block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    timeout = arguments.timeout

    # sources
    # Icarus 13 rejects a variable bit select of an unpacked array element inside
    # always_comb (run_scheduler, rank_reorder), so the RTL goes through Yosys first.
    if arguments.rtl:
        if not os.path.isdir(arguments.rtl):
            raise CheckError(f"missing RTL folder {arguments.rtl}")
        netlist = os.path.join(work, "barasat_jpe_elaborated.v")
        env = dict(os.environ, PROJECT_ROOT=ROOT, RTL_DIR=os.path.abspath(arguments.rtl),
                   NETLIST=netlist, TMPDIR="/tmp")
        seconds = run(["yosys", "-q", "-c", os.path.join(HERE, "elaborate.tcl")],
                      os.path.join(work, "elaborate.log"), timeout, env)
        print(f"RTL elaborated in {seconds:.0f} s")
        sources = [netlist, os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.v"), *ram_models()]
    else:
        design = netlist_of(arguments.design, work, timeout)
        blocks = [netlist_of(block, work, timeout) for block in arguments.block]
        models, _ = cell_models(work, timeout)
        sources = [design, *blocks, *models, *ram_models()]

    # simulation
    executable = os.path.join(work, "four_state.vvp")
    seconds = run(["iverilog", "-g2012", "-o", executable, "-s", "four_state_tb",
                   os.path.join(HERE, "four_state_tb.sv"), *sources],
                  os.path.join(work, "compile.log"), timeout)
    print(f"simulation compiled in {seconds:.0f} s")

    log = os.path.join(work, "simulation.log")
    failure = None
    try:
        seconds = run(["vvp", "-n", executable], log, timeout)
        print(f"simulation ran in {seconds:.0f} s")
    except CheckError as error:
        failure = error
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    shown = [line for line in lines
             if " is unknown" in line or line.startswith(("four-state", "ID ", "IRQ", "FATAL"))]
    print("\n".join(shown[:60]))
    if len(shown) > 60:
        print(f"... {len(shown) - 60} more lines in {log}")
    if failure:
        raise failure

    # A clean run prints its summary, the pass line and the $finish note, nothing else.
    patterns = [r"four-state: \d+ core and \d+ reg cycles, 0 unknown output samples, 0 failed accesses",
                r"four-state: pass", r".*four_state_tb\.sv:\d+: \$finish called at \d+ \(1ps\)"]
    clean = all(re.fullmatch(pattern, line) for pattern, line in zip(patterns, lines))
    if len(lines) != len(patterns) or not clean:
        raise CheckError(f"unexpected simulation output in {log}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"four-state check failed: {error}")
        sys.exit(1)
    print("four-state check passed")
