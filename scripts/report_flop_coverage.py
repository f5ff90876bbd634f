#!/usr/bin/env python3
"""Scan-chain and clock-gate coverage of the flops of a routed netlist, by unit, with a reason for each flop left out."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_scan_chains as netlist  # noqa: E402

FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
UNIT = re.compile(r"^(gen_[^./]*[./][^./]+|[^./]+)[./]")
SPARE_UNIT = "spare cells"
# Register kind that synthesis appends to a flop's name: DFF loads every cycle, DFFE holds through a mux in front of D
KIND = re.compile(r"\$_(DFFE?)_([PN])([PN][01])?(P)?_$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    match = UNIT.match(plain(name))
    return match.group(1) if match else "(top)"


def setting(path, name):
    """A value set in the layout settings, braced or bare"""
    with open(path) as handle:
        match = re.search(rf"^set {name} (?:\{{(.*)\}}|(\S+))\s*$", handle.read(), re.M)
    if not match:
        raise netlist.NetlistError(f"{path}: no setting {name}")
    return match.group(1) if match.group(1) is not None else match.group(2)


def wrap(parts, width, indent):
    lines = []
    line = indent
    for part in parts:
        text = part if line == indent else f", {part}"
        if len(line) + len(text) > width and line != indent:
            lines.append(line + ",")
            line = indent + part
        else:
            line += text
    lines.append(line)
    return lines


def clock_source(design, net):
    """Nearest clock gate or port behind a clock pin, through buffers and inverters"""
    for _ in range(256):
        if net not in design.driver:
            return ("undriven", net)
        kind, name, pin = design.driver[net]
        if kind == "port":
            return ("port", name)
        if kind == "alias":
            net = name
            continue
        cell, pins = design.instances[name]
        if netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            net = pins["A"]
        elif netlist.CLOCK_GATE.match(cell):
            return ("gate", name)
        else:
            return ("cell", f"{name} ({cell})")
    return ("loop", net)


def data_tied(design, flop):
    kind, name, _ = design.buffered(design.instances[flop][1].get("D"))
    return kind in ("constant", "none") or (kind == "cell" and bool(TIE.match(design.instances[name][0])))


def scan_reason(flop, clock, synchronizer, chain_clocks, spare_enable):
    if plain(flop) == spare_enable:
        return "enable register of the spare flops' clock gate, a plain flop added on the routed layout, data tied low"
    if synchronizer.search(plain(flop)):
        return "synchronizer stage kept off the chains"
    if clock[0] == "port" and clock[1] not in chain_clocks:
        return f"clock {clock[1]} has no chain"
    return None


def gate_reason(flop, clock, synchronizer, gated_clocks, spare, spare_enable):
    name = plain(flop)
    if clock[0] != "port":
        return None
    if name == spare_enable:
        return "enable register of the spare flops' clock gate, loads its tied data in every cycle"
    # An unused spare flop belongs behind the spare clock gate, which passes the clock in shift alone
    if spare == "unused":
        return None
    if spare == "used":
        return "spare flop in use by a fix, on the free-running clock"
    if synchronizer.search(name):
        return "synchronizer stage, clocked every cycle"
    if clock[1] not in gated_clocks:
        return f"{clock[1]} domain, which has no clock gate"
    kind = KIND.search(name)
    if not kind:
        return None
    if kind.group(1) == "DFF":
        return "no enable, loads every cycle on the free-running clock"
    if kind.group(3):
        return "register with asynchronous reset, enable kept as a hold mux on D"
    return "enable kept as a hold mux on D"


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--models", nargs="+", required=True)
    arguments.add_argument("--settings", required=True, help="layout settings, which also name the spare cells")
    arguments.add_argument("--report", required=True)
    arguments.add_argument("--list", required=True, help="every flop left out, with its reason")
    options = arguments.parse_args()

    try:
        synchronizer = re.compile(setting(options.settings, "synchronizer_pattern"))
        chain_clocks = setting(options.settings, "scan_clocks").split()[0::2]
        scan_enable = setting(options.settings, "scan_enable")
        spare = re.compile(setting(options.settings, "spare_pattern"))
        spare_enable = setting(options.settings, "spare_enable_name")
        design = netlist.load(options.netlist, options.top, options.models)
    except (netlist.NetlistError, OSError, ValueError, re.error) as error:
        sys.exit(f"FAIL {error}")
    chain_count = sum(1 for port in design.ports if port.startswith("scan_in["))

    flops = sorted(name for name, (cell, pins) in design.instances.items() if FLOP.match(cell))
    latches = sorted(name for name, (cell, pins) in design.instances.items() if netlist.LOCKUP_LATCH.match(cell))
    gates = sorted(name for name, (cell, pins) in design.instances.items() if netlist.CLOCK_GATE.match(cell))
    problems = []
    if not flops:
        problems.append("no flops in the netlist")
    if not chain_count:
        problems.append("no scan_in ports")

    # Chains, and the flops on them whose scan enable is the scan_en tree
    on_chain = set()
    if chain_count:
        chain_problems, chains, _, _ = netlist.trace(design, chain_count)
        for problem in chain_problems:
            if "in no chain from a scan input" not in problem:
                problems.append(f"chains: {problem}")
        for chain in chains:
            for flop in chain["members"]:
                if netlist.SCAN_FLOP.match(design.instances[flop][0]):
                    enable = design.source(design.instances[flop][1].get("SCE", ""))
                    if enable[:2] == ("port", scan_enable) and enable[2] % 2 == 0:
                        on_chain.add(flop)
                    continue
                mux, _ = design.scan_mux(flop)
                if mux and design.buffered(design.instances[mux][1].get("S"))[:2] == ("port", scan_enable):
                    on_chain.add(flop)

    # Spare flops are clocked and on the chains from the start, and unused while their data stays tied
    spares = {flop for flop in flops if spare.search(plain(flop))}
    unused = {flop for flop in spares if data_tied(design, flop)}

    # Clock of every flop
    clocks = {flop: clock_source(design, design.instances[flop][1].get("CLK", "")) for flop in flops}
    gated_clocks = set()
    for gate in gates:
        source = clock_source(design, design.instances[gate][1].get("CLK", ""))
        if source[0] == "port":
            gated_clocks.add(source[1])

    units = collections.defaultdict(lambda: [0, 0, 0])
    domains = collections.defaultdict(lambda: [0, 0, 0])
    off_chain = collections.defaultdict(collections.Counter)
    ungated = collections.defaultdict(collections.Counter)
    listing = []
    for flop in flops:
        unit = SPARE_UNIT if flop in spares else unit_of(flop)
        spare_state = ("unused" if flop in unused else "used") if flop in spares else None
        clock = clocks[flop]
        domain = design.clock(design.instances[flop][1].get("CLK", "")) or "(none)"
        counts = (units[unit], domains[domain])
        for row in counts:
            row[0] += 1
        if flop in on_chain:
            for row in counts:
                row[1] += 1
        else:
            reason = scan_reason(flop, clock, synchronizer, chain_clocks, spare_enable)
            cell, pins = design.instances[flop]
            spare_text = f"{spare_state} spare, " if spare_state else ""
            if reason is None and netlist.SCAN_FLOP.match(cell):
                enable = design.source(pins.get("SCE", ""))
                reason = f"unexplained ({spare_text}scan enable from {enable[0]} {enable[1]})"
            elif reason is None and flop in spares:
                mux, why = design.scan_mux(flop)
                why = why or f"behind scan mux {mux} but on no chain"
                reason = f"unexplained ({spare_text}a {cell}, {why})"
            elif reason is None:
                reason = f"unexplained (a {cell}, with no scan input)"
            if reason.startswith("unexplained"):
                problems.append(f"{plain(flop)}: off the chains, {reason}")
            off_chain[reason][unit] += 1
            listing.append(("scan", plain(flop), unit, reason))
        if clock[0] == "gate":
            for row in counts:
                row[2] += 1
        else:
            reason = gate_reason(flop, clock, synchronizer, gated_clocks, spare_state, spare_enable)
            if reason is None:
                spare_text = f"{spare_state} spare, " if spare_state else ""
                reason = f"unexplained ({spare_text}clock from {clock[0]} {plain(clock[1])})"
                problems.append(f"{plain(flop)}: not behind a clock gate, {reason}")
            ungated[reason][unit] += 1
            listing.append(("gate", plain(flop), unit, reason))

    def unit_key(unit):
        if unit == SPARE_UNIT:
            return (2, 0, unit)
        match = re.match(r"gen_lane\[(\d+)\]", unit)
        return (1, int(match.group(1)), unit) if match else (0, 0, unit)

    def spread(counter):
        """Units and counts, the lanes taken together where all of them have the same count"""
        lanes = {unit: count for unit, count in counter.items() if unit.startswith("gen_lane[")}
        parts = [f"{unit} {count}" for unit, count in sorted(counter.items(), key=lambda item: unit_key(item[0]))
                 if unit not in lanes]
        if len(lanes) == 16 and len(set(lanes.values())) == 1:
            parts.append(f"gen_lane[0..15].u_lane {next(iter(lanes.values()))} each")
        else:
            parts += [f"{unit} {count}" for unit, count in sorted(lanes.items(), key=lambda item: unit_key(item[0]))]
        return parts

    def percent(part, whole):
        return f"{100.0 * part / whole:.1f}" if whole else "-"

    lines = [f"Flop coverage of {options.netlist}: {len(flops)} flops, {len(latches)} lockup latches, "
             f"{len(gates)} clock gates, {chain_count} scan chains",
             "On a chain: reached from a scan_in port along the scan data pins (SCD), with SCE on the scan_en tree,",
             "or for a plain flop along A1 of a mux2 on its D, with S on the scan_en tree.",
             "Behind a gate: the clock pin traces back through buffers and inverters to a clock gate's GCLK.",
             "",
             f"{'unit':<22} {'flops':>7} {'on chain':>9} {'%':>6} {'gated':>7} {'%':>6}"]

    def row(name, counts):
        count, chained, gated = counts
        return (f"{name:<22} {count:>7} {chained:>9} {percent(chained, count):>6} {gated:>7} "
                f"{percent(gated, count):>6}")

    functional = [0, 0, 0]
    for unit in sorted(units, key=unit_key):
        if unit == SPARE_UNIT:
            lines.append(row("functional", functional))
        else:
            functional = [total + count for total, count in zip(functional, units[unit])]
        lines.append(row(unit, units[unit]))
    lines.append(row("all", [sum(counts[column] for counts in units.values()) for column in range(3)]))

    used = sorted(plain(flop) for flop in spares - unused)
    lines.append(f"Spare flops: {len(spares)}, {len(spares & on_chain)} of them on the chains; in use (D not tied): "
                 f"{len(used)}" + (f" ({', '.join(used)})" if used else ""))

    lines.append("")
    lines.append(f"{'clock':<22} {'flops':>7} {'on chain':>9} {'%':>6} {'gated':>7} {'%':>6}")
    for domain in sorted(domains):
        count, chained, gated = domains[domain]
        lines.append(f"{domain:<22} {count:>7} {chained:>9} {percent(chained, count):>6} {gated:>7} "
                     f"{percent(gated, count):>6}")

    for title, groups in (("Off the scan chains", off_chain), ("Not behind a clock gate", ungated)):
        lines.append("")
        lines.append(f"{title}: {sum(sum(counter.values()) for counter in groups.values())} flops")
        if not groups:
            lines.append("  none")
        for reason, counter in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
            lines.append(f"  {sum(counter.values()):>6}  {reason}")
            lines.extend(wrap(spread(counter), 110, "          "))

    for problem in problems:
        lines.append(f"FAIL {problem}")
    text = "\n".join(lines) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    with open(options.list, "w") as handle:
        handle.write(f"# Generated by scripts/report_flop_coverage.py from {options.netlist}\n")
        handle.write("# check, flop, unit, reason\n")
        for row in listing:
            handle.write("\t".join(row) + "\n")
    sys.stdout.write(text)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
