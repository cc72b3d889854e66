#!/usr/bin/env python3
"""Write flow/kit/rc.tcl from the kit's extraction rules and a routed partition."""

import argparse
import collections
import os
import re
import sys

import numpy

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech")
RULES = os.path.join(KIT, "librelane", "openrcx", "IHP_rcx_patterns.rules")
TECH_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

# rules layer number, name, preferred direction, track pitch across the wire (um), wire width (um)
LAYERS = [
    (1, "Metal1", "H", 0.42, 0.16),
    (2, "Metal2", "V", 0.48, 0.20),
    (3, "Metal3", "H", 0.42, 0.20),
    (4, "Metal4", "V", 0.48, 0.20),
    (5, "Metal5", "H", 0.42, 0.20),
    (6, "TopMetal1", "H", 0.42, 1.64),
]
SIGNAL_LAYERS = LAYERS[:5]
SIGNAL_AVERAGE = ["Metal2", "Metal3", "Metal4"]
CLOCK_AVERAGE = ["Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Sign-off times setup at the slow corner with the rules' capacitance raised
# 12% (max RC). The route stage repairs setup on the layer RC, so the layer
# capacitance carries that scale. The wire RC of placement and clock tree
# estimates stays nominal, because the stage margins were set on it.
MAX_RC_SCALE = 1.12

# Sampling step along a track (um) and the farthest neighbour looked for
# (tracks). The rules' tables end at about five tracks.
STEP = 0.24
NEIGHBOUR_TRACKS = 6


def read_tables(path):
    """Map a pattern title such as 'Metal 2 OVER 1 UNDER 3' to its rows."""
    tables = {}
    title = None
    rows = None
    width = 0.0
    with open(path) as rules:
        for line in rules:
            line = line.strip()
            if line.startswith("Metal "):
                title = line
            elif line.startswith("DIST count"):
                rows = []
                width = float(line.split()[-1])
            elif line == "END DIST":
                if title is not None and rows is not None:
                    tables[title] = (rows, width)
                rows = None
            elif rows is not None and line:
                rows.append([float(value) for value in line.split()])
    return tables


def interpolate(rows, spacing):
    """Coupling plus fringe of one edge at an edge spacing, linear between table rows."""
    rows = sorted(rows)
    if spacing <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            total_low = low[1] + low[2]
            total_high = high[1] + high[2]
            return total_low + share * (total_high - total_low)
    return rows[-1][1] + rows[-1][2]


def read_via_resistance(path):
    """Resistance of one cut of each cut layer of the technology LEF, in ohm."""
    resistance = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer is not None and len(words) >= 2 and words[0] == "RESISTANCE" and words[1] != "RPERSQ":
                resistance[layer] = float(words[1])
    return resistance


def read_def(path):
    """Wire rectangles (um) by layer name, signal and clock nets apart from the supply grid."""
    widths = {name: width for _, name, _, _, width in LAYERS}
    signal = collections.defaultdict(list)
    supply = collections.defaultdict(list)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(\s+\d+)?(?:\s+\+\s+SHAPE\s+\S+)?\s+(.*)$")
    patch = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    die = None
    section = None
    use = "SIGNAL"
    shapes = []

    def keep():
        target = signal if section == "NETS" and use in ("SIGNAL", "CLOCK") else supply
        for layer, rectangle in shapes:
            target[layer].append(rectangle)
        shapes.clear()

    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", text)]
                die = (values[2], values[3])
                continue
            if text.startswith("SPECIALNETS") or text.startswith("NETS"):
                section = text.split()[0]
                continue
            if text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                keep()
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                keep()
                use = "SIGNAL"
            found = re.search(r"\+ USE (\w+)", text)
            if found:
                use = found.group(1)
            found = wire.search(text)
            if not found or found.group(1) not in widths:
                continue
            layer = found.group(1)
            # Supply vias carry no width and are left out.
            if section == "SPECIALNETS" and not found.group(2):
                continue
            width = float(found.group(2)) / units if found.group(2) else widths[layer]
            points = point.findall(found.group(3))
            if not points:
                continue
            x0 = float(points[0][0]) / units
            y0 = float(points[0][1]) / units
            offsets = patch.search(found.group(3))
            if offsets:
                dx0, dy0, dx1, dy1 = (float(value) / units for value in offsets.groups())
                shapes.append((layer, (x0 + dx0, y0 + dy0, x0 + dx1, y0 + dy1)))
                continue
            if len(points) < 2:
                continue
            x1 = x0 if points[1][0] == "*" else float(points[1][0]) / units
            y1 = y0 if points[1][1] == "*" else float(points[1][1]) / units
            half = width / 2.0
            shapes.append((layer, (min(x0, x1) - half * (x0 == x1), min(y0, y1) - half * (y0 == y1),
                                   max(x0, x1) + half * (x0 == x1), max(y0, y1) + half * (y0 == y1))))
    if die is None:
        sys.exit(f"make_rc: no DIEAREA in {path}")
    return signal, supply, die


class Tracks:
    """Metal on one layer, by track and by step along the track: 0 none, 1 supply, 2 signal."""

    def __init__(self, direction, pitch, die):
        self.direction = direction
        self.pitch = pitch
        across, along = (die[1], die[0]) if direction == "H" else (die[0], die[1])
        self.cells = numpy.zeros((int(across / pitch) + 2, int(along / STEP) + 2), dtype=numpy.uint8)

    def index(self, x, y):
        across, along = (y, x) if self.direction == "H" else (x, y)
        tracks = numpy.clip(numpy.rint(across / self.pitch).astype(int), 0, self.cells.shape[0] - 1)
        steps = numpy.clip((along / STEP).astype(int), 0, self.cells.shape[1] - 1)
        return tracks, steps

    def paint(self, rectangles, value):
        for x0, y0, x1, y1 in rectangles:
            low, high, start, end = (y0, y1, x0, x1) if self.direction == "H" else (x0, x1, y0, y1)
            first = int(numpy.ceil(low / self.pitch - 1e-6))
            last = int(numpy.floor(high / self.pitch + 1e-6))
            if last < first:
                first = last = int(numpy.rint((low + high) / 2.0 / self.pitch))
            step_first = max(int(numpy.ceil(start / STEP)), 0)
            step_last = int(numpy.floor(end / STEP))
            if step_last < step_first:
                continue
            region = self.cells[max(first, 0):last + 1, step_first:step_last + 1]
            numpy.maximum(region, value, out=region)


def measure_context(path):
    """Wire length (um) of each signal layer's edges by the nearest metal below and above and
    by the distance to the neighbour beside the edge in tracks (0 for none in reach)."""
    signal, supply, die = read_def(path)
    tracks = {}
    for number, name, direction, pitch, _ in LAYERS:
        layer = Tracks(direction, pitch, die)
        layer.paint(supply.get(name, []), 1)
        layer.paint(signal.get(name, []), 2)
        tracks[number] = layer
    context = {}
    for number, name, direction, pitch, _ in SIGNAL_LAYERS:
        layer = tracks[number]
        track, step = numpy.nonzero(layer.cells == 2)
        across = track * pitch
        along = (step + 0.5) * STEP
        x, y = (along, across) if direction == "H" else (across, along)
        below = numpy.zeros(len(track), dtype=int)
        for lower in range(number - 1, 0, -1):
            covered = tracks[lower].cells[tracks[lower].index(x, y)] > 0
            below = numpy.where((below == 0) & covered, lower, below)
        above = numpy.zeros(len(track), dtype=int)
        for upper in range(len(LAYERS), number, -1):
            covered = tracks[upper].cells[tracks[upper].index(x, y)] > 0
            above = numpy.where(covered, upper, above)
        occupied = layer.cells > 0
        edges = collections.Counter()
        for side in (-1, 1):
            distance = numpy.zeros(len(track), dtype=int)
            for k in range(NEIGHBOUR_TRACKS, 0, -1):
                beside = numpy.clip(track + side * k, 0, layer.cells.shape[0] - 1)
                distance = numpy.where(occupied[beside, step], k, distance)
            keys, counts = numpy.unique(numpy.stack([below, above, distance]), axis=1, return_counts=True)
            for (lower, upper, k), count in zip(keys.T, counts):
                edges[(int(lower), int(upper), int(k))] += count * STEP
        context[name] = edges
    return context


def pattern_title(number, below, above, tables):
    """The rules' pattern for a wire with metal below and above (0 for none)."""
    candidates = []
    if below and above:
        candidates.append(f"Metal {number} OVER {below} UNDER {above}")
    if above:
        candidates.append(f"Metal {number} UNDER {above}")
    candidates.append(f"Metal {number} OVER {below}")
    for title in candidates:
        if title in tables:
            return title
    sys.exit(f"make_rc: no pattern for Metal {number} over {below} under {above}")


def read_lengths(path):
    """Per-layer lengths and extracted capacitance that scripts/rc_correlation.tcl printed."""
    lengths = {}
    line_format = re.compile(r"^rc_correlation: (\S+) lengths ([\d.]+) um detailed, ([\d.]+) um estimator wires, "
                             r"([\d.]+) um estimator pins, ([\d.]+) pF extracted at scale 1$")
    with open(path) as log:
        for line in log:
            found = line_format.match(line.strip())
            if found:
                lengths[found.group(1)] = tuple(float(value) for value in found.groups()[1:])
    for _, name, _, _, _ in SIGNAL_LAYERS:
        if name not in lengths:
            sys.exit(f"make_rc: no lengths of {name} in {path}")
    return lengths


def rescale_layer(path, layer, ratio, source):
    """Give one layer of an existing rc.tcl a new ratio of detailed to estimator length.

    The layer's capacitance is proportional to that ratio, so it is scaled by
    the new ratio over the one its comment states; every other line stays.
    """
    with open(path) as existing:
        lines = existing.read().split("\n")
    comment = re.compile(rf"^(# {layer}: .*length ratio )([\d.]+)$")
    setting = re.compile(rf"^(set_layer_rc -layer {layer} -resistance \S+ -capacitance )(\S+)$")
    old_ratio = None
    changed = 0
    for index, line in enumerate(lines):
        found = comment.match(line)
        if found:
            old_ratio = float(found.group(2))
            lines[index] = f"{found.group(1)}{ratio:.3f}"
            changed += 1
    if old_ratio is None:
        sys.exit(f"make_rc: no comment with the length ratio of {layer} in {path}")
    for index, line in enumerate(lines):
        found = setting.match(line)
        if found:
            lines[index] = f"{found.group(1)}{float(found.group(2)) * ratio / old_ratio:.5e}"
            changed += 1
    if changed != 2:
        sys.exit(f"make_rc: expected one comment and one set_layer_rc line of {layer} in {path}, found {changed}")
    header_end = next(index for index, line in enumerate(lines) if not line.startswith("#"))
    lines.insert(header_end, f"# {layer}'s length ratio then set to {ratio:.3f} from {source} "
                             f"(make_rc.py --rescale, from {old_ratio:.3f}).")
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--rescale":
        parser = argparse.ArgumentParser(description=rescale_layer.__doc__)
        parser.add_argument("--rescale", dest="path", required=True, help="rc.tcl to change in place")
        parser.add_argument("--layer", required=True)
        parser.add_argument("--length-ratio", type=float, required=True)
        parser.add_argument("--ratio-source", required=True, help="run whose lengths gave the ratio")
        arguments = parser.parse_args()
        rescale_layer(arguments.path, arguments.layer, arguments.length_ratio, arguments.ratio_source)
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", default=RULES)
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--def", dest="def_file", default="build/edge_channel/6_final.def",
                        help="routed partition whose wiring sets the context")
    parser.add_argument("--lengths", default="build/margins/edge_channel/rc_correlation.log",
                        help="log of scripts/rc_correlation.tcl on the same database")
    parser.add_argument("--source", default="build/edge_channel/6_final.odb",
                        help="database and commit named in the output")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "rc.tcl"))
    arguments = parser.parse_args()

    tables = read_tables(arguments.rules)
    context = measure_context(arguments.def_file)
    lengths = read_lengths(arguments.lengths)

    # Capacitance per micrometre from the rules in the measured context
    rules_value = {}
    resistance = {}
    for number, name, _, pitch, width in SIGNAL_LAYERS:
        edge_capacitance = 0.0
        edge_length = 0.0
        for (below, above, k), length in context[name].items():
            rows, _ = tables[pattern_title(number, below, above, tables)]
            spacing = k * pitch - width if k else float("inf")
            edge_capacitance += length * interpolate(rows, spacing)
            edge_length += length
        rules_value[name] = 2.0 * edge_capacitance / edge_length
        res_title = f"Metal {number} RESOVER 0"
        if res_title not in tables:
            sys.exit(f"make_rc: no table '{res_title}' in {arguments.rules}")
        resistance[name] = tables[res_title][0][0][3]

    # The tables leave out the vias' landing pads and the diagonal terms, so
    # the rules' values of all layers take one common factor from extraction.
    extracted_total = sum(lengths[name][3] for name in rules_value)
    rules_total = sum(rules_value[name] * lengths[name][0] for name in rules_value)
    common_factor = extracted_total / rules_total
    wire_value = {name: value * common_factor for name, value in rules_value.items()}

    # The estimator adds a wire from each pin to the centre of its routing
    # cell on the layer above the pin, and its global routes differ in length
    # from the detailed ones. Each layer's capacitance per micrometre takes the
    # ratio of detailed length to estimator length, so that the layer's total
    # in the estimate matches extraction.
    lines = [
        f"# Generated by flow/kit/make_rc.py from {os.path.basename(arguments.rules)} and "
        f"{os.path.basename(arguments.lef)}; do not edit.",
        f"# Wiring context and layer lengths measured on {arguments.source}.",
        f"# Layer capacitance: rules in that context, times {common_factor:.4f} for all layers (fitted to",
        "# extraction of that database), times the detailed over the estimator's length, times",
        f"# {MAX_RC_SCALE:g} for the slow corner's max RC.",
        "# Units: kohm/um and pF/um for wires, kohm for one cut.",
        "",
    ]
    for number, name, _, _, _ in SIGNAL_LAYERS:
        detailed, estimator_wires, estimator_pins, _ = lengths[name]
        length_ratio = detailed / (estimator_wires + estimator_pins)
        capacitance = wire_value[name] * length_ratio * MAX_RC_SCALE
        neighbour = sum(length for (_, _, k), length in context[name].items() if k == 1)
        edges = sum(context[name].values())
        lines.append(f"# {name}: {1000 * rules_value[name]:.4f} fF/um from the rules, neighbour one track away on "
                     f"{100 * neighbour / edges:.0f}% of edges, length ratio {length_ratio:.3f}")
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance[name]:.5e} -capacitance {capacitance:.5e}")

    lines.append("")
    via_ohms = read_via_resistance(arguments.lef)
    for via in VIAS:
        if via not in via_ohms:
            sys.exit(f"make_rc: no via {via} in {arguments.lef}")
        lines.append(f"set_layer_rc -via {via} -resistance {via_ohms[via] / 1000.0:.5e}")

    def average(table, names):
        return sum(table[name] for name in names) / len(names)

    lines.append("")
    lines.append(f"# Nominal values. Signal wires: mean of {', '.join(SIGNAL_AVERAGE)}. "
                 f"Clock wires: mean of {', '.join(CLOCK_AVERAGE)}.")
    lines.append(f"set_wire_rc -signal -resistance {average(resistance, SIGNAL_AVERAGE):.5e} "
                 f"-capacitance {average(wire_value, SIGNAL_AVERAGE):.5e}")
    lines.append(f"set_wire_rc -clock -resistance {average(resistance, CLOCK_AVERAGE):.5e} "
                 f"-capacitance {average(wire_value, CLOCK_AVERAGE):.5e}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
