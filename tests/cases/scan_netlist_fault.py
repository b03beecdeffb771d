#!/usr/bin/env python3
"""Copies a scan-stitched netlist with one planted scan fault."""

import argparse
import re

FLOP = re.compile(r"^ SDFH\w+ (\S+) +\((.*?)\);\n", re.M | re.S)


def pin_net(body, pin):
    return re.search(r"\." + pin + r"\(([^)]*)\)", body).group(1)


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["enable-tied-low", "flop-skipped"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", type=int, default=100, help="index of the scan flop in file order")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
flops = list(FLOP.finditer(text))
target = flops[arguments.flop]

# The target flop captures D while shifting.
if arguments.fault == "enable-tied-low":
    edited = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", target.group(0))
    text = text[:target.start()] + edited + text[target.end():]
    print(f"SE of {target.group(1)} tied low")

# The flop after the target takes the target's own scan input, so the target drops out.
else:
    output = pin_net(target.group(2), "QN")
    following = next((flop for flop in flops if pin_net(flop.group(2), "SI") == output), None)
    if following is None:
        raise SystemExit(f"no scan flop follows {target.group(1)}")
    edited = following.group(0).replace(f".SI({output})", f".SI({pin_net(target.group(2), 'SI')})")
    text = text[:following.start()] + edited + text[following.end():]
    print(f"{following.group(1)} bypasses {target.group(1)}")

open(arguments.output, "w").write(text)
