"""Tool runs, netlists and cell models for the gate-level simulations."""

import glob
import os
import signal
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RAM_MODELS = os.path.join(ROOT, "tb", "models")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Runs a tool into its log and returns the seconds it took."""
    started = time.time()
    with open(log, "w") as handle:
        # The tool runs in its own session, so a time-out can stop its children as well.
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if process.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {process.returncode}, see {log}")
    return time.time() - started


def netlist_of(source, work, timeout):
    """Returns a Verilog netlist for a database (written with OpenROAD) or a netlist path."""
    if not os.path.isfile(source):
        raise CheckError(f"missing input {source}")
    if not source.endswith(".odb"):
        return os.path.abspath(source)
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(source))))
    netlist = os.path.join(work, f"{level}_{os.path.basename(source)[:-4]}.v")
    env = dict(os.environ, DATABASE=os.path.abspath(source), NETLIST=netlist)
    seconds = run(["openroad", "-no_init", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                  netlist + ".log", timeout, env)
    if not os.path.isfile(netlist):
        raise CheckError(f"OpenROAD wrote no netlist for {source}")
    print(f"{netlist} written from {source} in {seconds:.0f} s")
    return netlist


def cell_models(work, timeout):
    """Builds the cell models and returns (Verilog files, pin JSON)."""
    models = os.path.join(work, "cells")
    env = dict(os.environ, MODELS_DIR=models, SIMULATION_MODELS=RAM_MODELS, TMPDIR="/tmp")
    run(["yosys", "-q", "-c", os.path.join(HERE, "cell_models.tcl")],
        os.path.join(work, "cell_models.log"), timeout, env)
    files = [os.path.join(models, "liberty_cells.v"), os.path.join(models, "extra_cells.v")]
    return files, os.path.join(models, "cells.json")


def ram_models():
    models = sorted(glob.glob(os.path.join(RAM_MODELS, "fakeram*.v")))
    if not models:
        raise CheckError(f"no SRAM models in {RAM_MODELS}")
    return models
