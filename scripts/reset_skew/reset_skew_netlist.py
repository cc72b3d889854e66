#!/usr/bin/env python3
"""Gate netlist with one delay tap for every register input that sees a reset.

Reads a flat Yosys JSON netlist of generic gates and writes it back as
Verilog in which each register input (flop D or clear, clock gate enable,
macro pin) reaches every asynchronous net of its cone through a tap of its
own. Gates between such a net and more than one register are copied per
register, so no two registers share the arrival time of a reset.
"""

import argparse
import json
import re
import sys

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "~{A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "~({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "~({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
    "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "$_AOI4_": "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}

FLOPS = {
    "$_DFF_P_": ("reset_skew_flop", ["C", "D"]),
    "$_DFF_PN0_": ("reset_skew_flop_clear", ["C", "R", "D"]),
    "$_DFF_PN1_": ("reset_skew_flop_set", ["C", "R", "D"]),
}

CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}

# Tap classes, as the bench reads them
PORT = 1
SYNCHRONIZER_CLEAR = 2
RETIMED = 3
CLEARED = 4


def fail(message):
    print(f"reset_skew_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json_file")
    parser.add_argument("top")
    parser.add_argument("verilog_file")
    parser.add_argument("taps_file")
    parser.add_argument("codes_file")
    parser.add_argument("--net", action="append", default=[], required=True,
                        help="asynchronous reset net, by its flat name")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=REGEX: registers, by output name, whose taps form a named group")
    args = parser.parse_args()

    with open(args.json_file) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top} in {args.json_file}")
    module = design["modules"][args.top]
    cells = module["cells"]

    # Readable name of every bit, public names first
    bit_names = {}
    bit_aliases = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                alias = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                bit_names.setdefault(bit, alias)
                bit_aliases.setdefault(bit, []).append(alias)

    port_bits = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if port["direction"] == "input" and isinstance(bit, int):
                port_bits[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

    def net(bit):
        if isinstance(bit, str):
            return CONSTANTS[bit]
        return port_bits.get(bit, f"n{bit}")

    # Drivers
    driver = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in GATES:
            driver[cell["connections"]["Y"][0]] = name
        elif kind.startswith("$") and kind not in FLOPS:
            fail(f"cell {name} of type {kind} has no model here")
        elif kind not in FLOPS and "port_directions" not in cell:
            fail(f"cell {name} of type {kind} has no port directions")

    # Asynchronous nets
    named = {}
    for name in args.net:
        if name not in module["netnames"]:
            fail(f"no net {name} in the netlist")
        for bit in module["netnames"][name]["bits"]:
            if isinstance(bit, int):
                named[bit] = name

    flop_of_output = {}
    for name, cell in cells.items():
        if cell["type"] in FLOPS:
            flop_of_output[cell["connections"]["Q"][0]] = name

    def cone_sources(bit, sources, seen):
        if bit in seen or isinstance(bit, str):
            return
        seen.add(bit)
        if bit in named:
            sources.add(bit)
            return
        if bit in driver:
            cell = cells[driver[bit]]
            for port, bits in cell["connections"].items():
                if port != "Y":
                    cone_sources(bits[0], sources, seen)

    # A flop whose clear or set sees a named net is a cleared register. A
    # named net that such a flop drives is a synchronizer's output.
    cleared = {}
    synchronizer_flops = set()
    for name, cell in cells.items():
        if cell["type"] in ("$_DFF_PN0_", "$_DFF_PN1_"):
            sources = set()
            cone_sources(cell["connections"]["R"][0], sources, set())
            if sources:
                q = cell["connections"]["Q"][0]
                if q in named:
                    synchronizer_flops.add(name)
                else:
                    cleared[q] = name

    # A named net must be an input of the unit or a synchronizer's output, or
    # the bench's arrival windows would not describe it.
    source_class = {}
    for bit in named:
        if bit in flop_of_output and flop_of_output[bit] in synchronizer_flops:
            source_class[bit] = RETIMED
        elif bit in port_bits:
            source_class[bit] = PORT
        else:
            fail(f"net {named[bit]} is neither an input nor the output of a reset synchronizer")
    for bit in cleared:
        source_class[bit] = CLEARED

    # Bits whose cone holds an asynchronous net
    dependent = {}

    def depends(bit):
        if isinstance(bit, str):
            return False
        if bit in source_class:
            return True
        if bit in dependent:
            return dependent[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in dependent:
                stack.pop()
                continue
            inputs = [bits[0] for port, bits in cells[driver[top]]["connections"].items() if port != "Y"] \
                if top in driver else []
            pending = [b for b in inputs if isinstance(b, int) and b not in source_class and b not in dependent]
            if pending:
                stack.extend(pending)
                continue
            dependent[top] = any(isinstance(b, int) and (b in source_class or dependent[b]) for b in inputs)
            stack.pop()
        return dependent[bit]

    groups = []
    for spec in args.group:
        label, _, pattern = spec.partition("=")
        groups.append((label, re.compile(pattern)))
    group_codes = {label: number + 1 for number, (label, pattern) in enumerate(groups)}
    sinks = {name: 0 for name in args.net}

    taps = []
    copies = []
    tap_lines = []

    def endpoint_input(cell_name, port, index, bit):
        """Net that one register input reads, with its own taps and gate copies."""
        if not depends(bit):
            return net(bit)
        endpoint = f"{cell_name}.{port}" + (f"[{index}]" if len(cells[cell_name]["connections"][port]) > 1 else "")
        local_taps = {}
        local_copies = {}

        def tap(source):
            if source not in local_taps:
                number = len(taps)
                kind = source_class[source]
                cell = cells[cell_name]
                group = ""
                if kind == PORT and cell_name in synchronizer_flops and port == "R":
                    kind = SYNCHRONIZER_CLEAR
                aliases = bit_aliases.get(cell["connections"]["Q"][0], []) if cell["type"] in FLOPS else [cell_name]
                for label, pattern in groups:
                    if any(pattern.search(alias) for alias in aliases):
                        group = label
                        break
                taps.append((number, kind, group, net(source)))
                if source in named:
                    sinks[named[source]] += 1
                local_taps[source] = f"tap{number}"
                register = bit_names.get(cells[cell_name]["connections"]["Q"][0], cell_name) \
                    if cells[cell_name]["type"] in FLOPS else cell_name
                tap_lines.append("\t".join([str(number), str(kind), group or "-", bit_names.get(source, str(source)),
                                             register, endpoint]))
            return local_taps[source]

        def copy(b):
            if isinstance(b, str) or not depends(b):
                return net(b)
            if b in source_class:
                return tap(b)
            if b not in local_copies:
                cell = cells[driver[b]]
                slot = len(copies)
                wire = f"c{slot}"
                local_copies[b] = wire
                copies.append(None)
                operands = {port: copy(bits[0]) for port, bits in cell["connections"].items() if port != "Y"}
                copies[slot] = f"  assign {wire} = {GATES[cell['type']].format(**operands)};"
            return local_copies[b]

        return copy(bit)

    # Netlist
    body = []
    wires = set()
    for name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GATES:
            operands = {port: net(bits[0]) for port, bits in connections.items() if port != "Y"}
            body.append(f"  assign {net(connections['Y'][0])} = {GATES[kind].format(**operands)};")
            wires.add(connections["Y"][0])
        elif kind in FLOPS:
            model, inputs = FLOPS[kind]
            pins = [f".{port}({endpoint_input(name, port, 0, connections[port][0])})" for port in inputs]
            pins.append(f".Q({net(connections['Q'][0])})")
            wires.add(connections["Q"][0])
            body.append(f"  {model} r{len(body)} ({', '.join(pins)});")
        else:
            pins = []
            for port, bits in sorted(connections.items()):
                direction = cell["port_directions"][port]
                if direction == "input":
                    parts = [endpoint_input(name, port, index, bit) for index, bit in enumerate(bits)]
                else:
                    parts = [net(bit) for bit in bits]
                    wires.update(bit for bit in bits if isinstance(bit, int))
                pins.append(f".{port}({{{', '.join(reversed(parts))}}})")
            instance = re.sub(r"\W", "_", name)
            body.append(f"  {kind} {instance} ({', '.join(pins)});")

    lines = ["`timescale 1ps/1ps", f"module {args.top} ("]
    lines.append(",\n".join(f"  {name}" for name in module["ports"]))
    lines.append(");")
    for name, port in module["ports"].items():
        width = len(port["bits"])
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {port['direction']} {range_text}{name};")
    for bit in sorted(wires):
        if bit not in port_bits:
            lines.append(f"  wire n{bit};")
    for number in range(len(copies)):
        lines.append(f"  wire c{number};")
    for number, kind, group, source in taps:
        lines.append(f"  wire tap{number};")
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                target = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                lines.append(f"  assign {target} = {net(bit)};")
    lines.extend(body)
    lines.extend(copies)
    for number, kind, group, source in taps:
        lines.append(f"  reset_skew_tap #(.INDEX({number})) t{number} (.A({source}), .Y(tap{number}));")
    lines.append("endmodule")
    with open(args.verilog_file, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")
    with open(args.taps_file, "w") as handle:
        handle.write("\n".join(tap_lines))
        handle.write("\n")
    with open(args.codes_file, "w") as handle:
        for number, kind, group, source in taps:
            handle.write(f"{kind:x}{group_codes.get(group, 0):x}\n")

    # Summary
    names = {PORT: "port", SYNCHRONIZER_CLEAR: "synchronizer", RETIMED: "retimed", CLEARED: "cleared register"}
    counts = ", ".join(f"{sum(1 for tap in taps if tap[1] == kind)} {label}" for kind, label in names.items())
    print(f"{len(taps)} taps ({counts}), {len(copies)} gate copies")
    for name, count in sinks.items():
        print(f"{name}: {count} sinks")
    for label, pattern in groups:
        print(f"group {label}: {sum(1 for tap in taps if tap[2] == label)} taps")
    missing = [name for name, count in sinks.items() if count == 0]
    if missing:
        fail(f"no sink of {', '.join(missing)}")


if __name__ == "__main__":
    main()
