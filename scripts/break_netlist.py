#!/usr/bin/env python3
"""Copy a netlist with one deliberate fault, for the failure runs of the gate-level checks."""

import argparse
import re
import sys

from trace_scan_chains import NetlistError, load, trace


def instance_span(text, cell, instance):
    match = re.search(r"(?m)^\s*" + re.escape(cell) + r"\s+" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {instance} not found in the text")
    end = re.compile(r"\)\s*;").search(text, match.end())
    if not end:
        raise NetlistError(f"instance {instance} has no end")
    return match.start(), end.end()


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def reconnect(text, design, instance, pin, net):
    cell, pins = design.instances[instance]
    start, end = instance_span(text, cell, instance)
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(pins[pin]) + r"\s*\)")
    block, count = pattern.subn(lambda match: f".{pin}({net_text(net)})", text[start:end])
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} found {count} times")
    return text[:start] + block + text[end:]


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--chains", type=int, required=True)
    arguments.add_argument("--out", required=True)
    faults = arguments.add_mutually_exclusive_group(required=True)
    faults.add_argument("--swap-scan", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                        help="swap the scan inputs of a flop in each of two chains")
    faults.add_argument("--tie-reset", metavar="PORT", help="tie high the reset of the flop behind an output")
    options = arguments.parse_args()

    try:
        design = load(options.netlist, options.top, options.models)
        with open(options.netlist) as handle:
            text = handle.read()

        if options.swap_scan:
            problems, chains, _, _ = trace(design, options.chains)
            if problems:
                raise NetlistError(f"the netlist is broken already: {problems[0]}")
            first, second = (chains[index]["members"] for index in options.swap_scan)

            # Different positions, so both chains also change length
            flops = (first[len(first) // 2], second[len(second) // 3])
            inputs = [design.scan_input(flop) for flop in flops]
            nets = [design.instances[instance][1][pin] for instance, pin in inputs]
            text = reconnect(text, design, *inputs[0], nets[1])
            text = reconnect(text, design, *inputs[1], nets[0])
            print(f"swapped the scan inputs of {flops[0]} (chain {options.swap_scan[0]}) "
                  f"and {flops[1]} (chain {options.swap_scan[1]})")
        else:
            kind, flop, _ = design.source(options.tie_reset)
            if kind != "flop":
                raise NetlistError(f"{options.tie_reset} is not driven by a scan flop but by {kind} {flop}")
            text = reconnect(text, design, flop, "RESET_B", "1'b1")
            print(f"tied RESET_B of {flop}, which drives {options.tie_reset}, high")
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"FAIL {error}")

    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
