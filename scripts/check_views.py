#!/usr/bin/env python3
"""Consistency of the hand-off views of sra_aligner with each other and with the routed database."""

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys

DESIGN = "sra_aligner"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SETUP_PORTS = ("res_data[0]", "res_data[23]", "res_index[2]", "res_valid", "ref_data[0]", "ref_valid")
OUTPUT_PORTS = ("canc_data[0]", "canc_data[23]", "canc_valid", "cfg_rdata[0]", "cfg_ack")
TIMING_TOLERANCE = 5.0
OUTPUT_LOAD = 11.52
SESSION_TIMEOUT = 1800


class Unreadable(Exception):
    pass


def view(views, suffix):
    path = os.path.join(views, DESIGN + suffix)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is missing or empty")
    return path


def read(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def expand(name):
    """Expand a bus range such as cfg_addr[7:0] into its bits."""
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


# OpenROAD sessions
# The result of a session is kept in the work directory under the hash of its
# inputs, so the self-test times the netlist once for all damaged copies.
def session(args, task, environment, inputs):
    script = os.path.join(args.repo, "scripts", "check_views.tcl")
    key = hashlib.sha256(read(script).encode())
    for path in inputs:
        real = os.path.realpath(path)
        status = os.stat(real)
        key.update(f"{real} {status.st_size} {status.st_mtime_ns}\n".encode())
    for name in sorted(environment):
        key.update(f"{name}={environment[name]}\n".encode())
    out_file = os.path.join(args.work, f"{task}_{key.hexdigest()[:16]}.txt")
    if os.path.isfile(out_file):
        return read(out_file).splitlines()
    log_file = os.path.join(args.work, f"{task}.log")
    env = dict(os.environ, CHECK_VIEWS_TASK=task, CHECK_VIEWS_OUT=out_file,
               CHECK_VIEWS_THREADS=str(args.threads), **environment)
    with open(log_file, "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"openroad {task} session timed out, see {log_file}")
    if result.returncode != 0 or not os.path.isfile(out_file):
        raise Unreadable(f"openroad {task} session failed (exit {result.returncode}), see {log_file}")
    return read(out_file).splitlines()


def database(args):
    lines = session(args, "database", {"CHECK_VIEWS_ODB": args.odb,
                                       "CHECK_VIEWS_FLOW_DIR": os.path.join(args.repo, "flow")},
                    [args.odb, os.path.join(args.repo, "flow", "skew_schedule.tcl")])
    facts = {"ports": {}, "supplies": set(), "boxes": {}, "schedule": []}
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            facts["die"] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "port":
            facts["ports"][fields[1]] = fields[2]
            if fields[3] in ("power", "ground"):
                facts["supplies"].add(fields[1])
        elif fields[0] == "box":
            facts["boxes"].setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
        elif fields[0] == "schedule":
            group, offset, reason = line.split(" ", 3)[1:]
            facts["schedule"].append((group, offset, reason))
        else:
            raise Unreadable(f"database session line not understood: {line}")
    if "die" not in facts or not facts["ports"] or not facts["schedule"]:
        raise Unreadable("database session gave no die, ports or skew schedule")
    return facts


# view readers, each giving {port: direction}
def lef_ports(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    ports, shapes, obstructions = {}, {}, {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        ports[name] = direction.group(1).lower()
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s+LAYER (\S+) ;", line)
            rect_match = re.match(r"\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                shapes.setdefault(name, []).append((layer, *map(float, rect_match.groups())))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            layer_match = re.match(r"\s+LAYER (\S+) ;", line)
            rect_match = re.match(r"\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match:
                obstructions.setdefault(layer, []).append(tuple(map(float, rect_match.groups())))
    if text.count("\n  PIN ") != len(ports):
        raise Unreadable(f"{path}: {text.count(chr(10) + '  PIN ')} PIN statements, {len(ports)} read")
    return ports, shapes, obstructions, (float(size.group(1)), float(size.group(2)))


def verilog_ports(path):
    ports = {}
    with open(path) as stream:
        header = ""
        for line in stream:
            header += line
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\S+\s+\\?\S+\s*\($", line):
                break
    if f"module {DESIGN}" not in header:
        raise Unreadable(f"{path} has no module {DESIGN}")
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", header, re.M):
        direction, high, low, name = match.groups()
        for bit in expand(f"{name}[{high}:{low}]" if high is not None else name):
            ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path}: no port declarations found")
    return ports


def liberty_pins(path):
    """{pin: (direction, [(related pin, timing type, {table: [values]})])}, supply pins as inout"""
    text = read(path)
    pins = {name: ("inout", []) for name in re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)', text)}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise Unreadable(f"{path}: pin {match.group(1)} has no direction")
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing.group(1))
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
            tables = {}
            for table in re.finditer(r"(\w+)\s*\([^)]*\)\s*\{([^}]*?)values\s*\(([^)]*)\)", timing.group(1)):
                index = re.search(r"index_1\s*\(([^)]*)\)", table.group(2))
                tables[table.group(1)] = (
                    [float(value) for value in re.findall(r"[-0-9.eE+]+", index.group(1))] if index else [],
                    [float(value) for value in re.findall(r"[-0-9.eE+]+", table.group(3))])
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[match.group(1)] = (direction.group(1), arcs)
    if not pins:
        raise Unreadable(f"{path}: no pins found")
    return pins


def at_load(table, load, what):
    """Value of a one-dimensional load table at load, read between its own index points"""
    index, values = table
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{what}: table has {len(index)} load points for {len(values)} values")
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= load <= high:
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise Unreadable(f"{what}: load {load} fF outside the table's {index[0]} to {index[-1]} fF")


def sdc_ports(path):
    text = read(path)
    named = set()
    for match in re.finditer(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        named.update((match.group(1) or match.group(2)).split())
    clocks = set()
    for match in re.finditer(r"^create_clock\b.*?get_ports\s+\{([^}]*)\}", text, re.M):
        clocks.update(match.group(1).split())
    delays = {"input": set(), "output": set()}
    for match in re.finditer(r"^set_(input|output)_delay\b.*?get_ports\s+\{([^}]*)\}\]\s*$", text, re.M):
        delays[match.group(1)].update(match.group(2).split())
    if not named:
        raise Unreadable(f"{path} names no port")
    return text, named, clocks, delays


def spef_ports(path):
    names, ports, section = {}, {}, None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or (section == "ports" and line.startswith("*") and not
                                               re.match(r"\*\S+\s+[IOB]\b", line)):
                break
            elif section == "map" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                key, direction = line.split()[:2]
                name = names.get(key, key).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[direction]
    if not ports:
        raise Unreadable(f"{path}: no *PORTS section read")
    return ports


def gds_labels(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        raise Unreadable(f"{path} has no cell {DESIGN}")
    labels = {}
    for layer_index in layout.layer_indexes():
        for shape in top.shapes(layer_index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((text.x * layout.dbu, text.y * layout.dbu))
    return labels


def pin_table(path):
    """{port: (edge, {layers})} from the pin table of the integration notes."""
    text = read(path)
    table = re.search(r"\n( *)\* - port\n\1  - edge\n\1  - layers?\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not table:
        raise Unreadable(f"{path} has no table with the columns port, edge and layer")
    rows = re.findall(r"\* - (.*?)\n\s+- (.*?)\n\s+- (.*?)(?=\n\s*\*|\n\s*$|\Z)", table.group(2), re.S)
    if not rows:
        raise Unreadable(f"{path}: the pin table has no rows")
    sides = {}
    for ports, edge, layers in rows:
        names = re.findall(r"``([^`]+)``", ports)
        layer_names = set(re.findall(r"\bM\d+\b", layers))
        if not names or not layer_names or edge.strip() not in ("west", "east", "north", "south", "area"):
            raise Unreadable(f"{path}: pin table row not understood: {ports!r} {edge!r} {layers!r}")
        for name in names:
            for bit in expand(name):
                if bit in sides:
                    raise Unreadable(f"{path}: port {bit} stands twice in the pin table")
                sides[bit] = (edge.strip(), layer_names)
    return sides


def edge_of(box, die, tolerance=0.0005):
    x1, y1, x2, y2 = box
    if abs(x1 - die[0]) <= tolerance:
        return "west"
    if abs(x2 - die[2]) <= tolerance:
        return "east"
    if abs(y1 - die[1]) <= tolerance:
        return "south"
    if abs(y2 - die[3]) <= tolerance:
        return "north"
    return "area"


# checks
class Checks:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def report(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        self.lines.append(line)
        print(line, flush=True)
        if not passed:
            self.failures += 1

    def run(self, name, function, *arguments):
        try:
            passed, detail = function(*arguments)
        except Unreadable as error:
            passed, detail = False, f"unreadable, {error}"
        except Exception as error:
            passed, detail = False, f"could not run, {type(error).__name__}: {error}"
        self.report(name, passed, detail)


def differences(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    parts = []
    for label, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            parts.append(f"{label} {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    return parts


def check_port_sets(args, facts):
    signals = {name: direction for name, direction in facts["ports"].items() if name not in facts["supplies"]}
    views = args.views
    found = {}
    found["LEF"] = (lef_ports(view(views, ".lef"))[0], facts["ports"])
    found["Verilog"] = (verilog_ports(view(views, ".v")), signals)
    found["LVS netlist"] = (verilog_ports(view(views, "_lvs.v")), facts["ports"])
    for corner in CORNERS:
        pins = liberty_pins(view(views, f"_{corner}.lib"))
        found[f"Liberty {corner}"] = ({name: pin[0] for name, pin in pins.items()}, facts["ports"])
        found[f"SPEF {corner}"] = (spef_ports(view(views, f"_{corner}.spef")), signals)
    with open(view(views, "_pins.csv")) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "port" not in rows[0] or "direction" not in rows[0]:
        raise Unreadable("pin order file has no port and direction columns")
    found["pin order"] = ({row["port"]: row["direction"] for row in rows}, facts["ports"])
    bad = []
    for label, (ports, reference) in found.items():
        parts = differences(reference, ports)
        if parts:
            bad.append(f"{label}: {', '.join(parts)}")
    if bad:
        return False, "; ".join(bad)
    return True, (f"{len(signals)} signal and {len(facts['supplies'])} supply ports alike in the database, "
                  f"{', '.join(found)}")


def check_gds_labels(args, facts, gds_path):
    labels = gds_labels(gds_path)
    bad = []
    for name in sorted(facts["ports"]):
        if name not in labels:
            bad.append(f"{name} unlabelled")
            continue
        boxes = facts["boxes"].get(name, [])
        for x, y in labels[name]:
            if not any(x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001
                       for _, x1, y1, x2, y2 in boxes):
                bad.append(f"{name} label at ({x:.3f}, {y:.3f}) off its pin")
    extra = sorted(set(labels) - set(facts["ports"]))
    if extra:
        bad.append(f"labels of no port: {' '.join(extra[:6])}")
    if bad:
        return False, "; ".join(bad[:8])
    return True, f"{len(facts['ports'])} ports labelled on their pins in the top cell"


def check_constraints(args, facts, mode):
    text, named, clocks, delays = sdc_ports(view(args.views, f"_{mode}.sdc"))
    bad = []
    unknown = sorted(named - set(facts["ports"]))
    if unknown:
        bad.append(f"names unknown ports {' '.join(unknown[:6])}")
    for direction in ("input", "output"):
        ports = {name for name, kind in facts["ports"].items()
                 if kind == direction and name not in facts["supplies"] and name not in clocks}
        undelayed = sorted(ports - delays[direction])
        if undelayed:
            bad.append(f"no {direction} delay on {' '.join(undelayed[:6])}")
    for group, offset, reason in facts["schedule"]:
        if not re.search(rf"^# {re.escape(group)}: {re.escape(offset)} ps at pin .*\(\d+ pins\)$", text, re.M) \
                or f"#   {reason}" not in text:
            bad.append(f"skew schedule row {group} not quoted")
    if bad:
        return False, "; ".join(bad)
    return True, (f"{len(named)} ports named, all exist; {len(delays['input'])} input and {len(delays['output'])} "
                  f"output delays cover every port but the clocks {' '.join(sorted(clocks))}; "
                  f"{len(facts['schedule'])} schedule rows quoted")


def check_sides(args, facts):
    sides = pin_table(os.path.join(args.repo, "doc", "integration.rst"))
    _, shapes, _, size = lef_ports(view(args.views, ".lef"))
    lef_die = (0.0, 0.0, size[0], size[1])
    with open(view(args.views, "_pins.csv")) as stream:
        rows = list(csv.DictReader(stream))
    csv_shapes = {}
    for row in rows:
        csv_shapes.setdefault(row["port"], []).append(row["layer"])
    bad = []
    for label in differences({name: 0 for name in facts["ports"]}, {name: 0 for name in sides}):
        bad.append(f"pin table against database: {label}")
    for name in sorted(set(facts["ports"]) & set(sides)):
        edge, layers = sides[name]
        for source, boxes, die in (("LEF", shapes.get(name, []), lef_die),
                                   ("database", facts["boxes"].get(name, []), facts["die"])):
            if not boxes:
                bad.append(f"{name} has no shape in the {source}")
                continue
            got_edges = {edge_of(box[1:], die) for box in boxes}
            got_layers = {box[0] for box in boxes}
            if got_edges != {edge}:
                bad.append(f"{name} on {'/'.join(sorted(got_edges))} in the {source}, table says {edge}")
            # The supply pins of the database are on the top layer alone, and the
            # LEF adds the stripes of the layers below it.
            if source == "LEF" and got_layers != layers or not got_layers <= layers:
                bad.append(f"{name} on {'/'.join(sorted(got_layers))} in the {source}, table says "
                           f"{'/'.join(sorted(layers))}")
        if not set(csv_shapes.get(name, [])) <= layers or name not in csv_shapes:
            bad.append(f"{name} on {'/'.join(sorted(set(csv_shapes.get(name, []))))} in the pin order file")
    if bad:
        return False, "; ".join(bad[:8]) + (f" (and {len(bad) - 8} more)" if len(bad) > 8 else "")
    edges = sorted({edge for edge, _ in sides.values()})
    return True, f"{len(sides)} ports on the edge and layers of the pin table in the LEF and database ({', '.join(edges)})"


def check_lef_geometry(args, facts):
    _, shapes, obstructions, size = lef_ports(view(args.views, ".lef"))
    die = facts["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    bad = []
    if abs(size[0] - die_size[0]) > 0.0005 or abs(size[1] - die_size[1]) > 0.0005:
        bad.append(f"SIZE {size[0]} BY {size[1]}, die {die_size[0]:.3f} x {die_size[1]:.3f}")
    for name in sorted(facts["ports"]):
        if name in facts["supplies"]:
            continue
        database = sorted((layer, round(x1 - die[0], 3), round(y1 - die[1], 3), round(x2 - die[0], 3),
                           round(y2 - die[1], 3)) for layer, x1, y1, x2, y2 in facts["boxes"].get(name, []))
        lef = sorted((layer, round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3))
                     for layer, x1, y1, x2, y2 in shapes.get(name, []))
        if database != lef:
            bad.append(f"{name} shapes differ from the database")
    for name in sorted(facts["supplies"]):
        top_layers = {box[0] for box in facts["boxes"].get(name, [])}
        database = sorted(box for box in facts["boxes"].get(name, []))
        lef = sorted(shape for shape in shapes.get(name, []) if shape[0] in top_layers)
        if [tuple(round(value, 3) for value in box[1:]) for box in database] != \
                [tuple(round(value, 3) for value in box[1:]) for box in lef]:
            bad.append(f"{name} shapes on {'/'.join(sorted(top_layers))} differ from the database")
    # Every routing layer up to the top signal layer of the flow settings is
    # obstructed over the whole die, and no other layer.
    settings = re.search(r"^set max_routing_layer M(\d+)\s*$", read(os.path.join(args.repo, "flow", "settings.tcl")), re.M)
    if not settings:
        raise Unreadable("flow/settings.tcl sets no max_routing_layer")
    expected = [f"M{level}" for level in range(1, int(settings.group(1)) + 1)]
    full = (0.0, 0.0, round(size[0], 3), round(size[1], 3))
    covered = [layer for layer in expected
               if any(tuple(round(value, 3) for value in rect) == full for rect in obstructions.get(layer, []))]
    if covered != expected or set(obstructions) != set(expected):
        bad.append(f"obstructions over the die on {' '.join(covered) or 'no layer'}, obstructions on "
                   f"{' '.join(sorted(obstructions)) or 'no layer'}, expected {expected[0]} to {expected[-1]}")
    if bad:
        return False, "; ".join(bad[:8])
    return True, (f"SIZE {size[0]:.3f} x {size[1]:.3f} um equals the die; signal and supply pin shapes as in the "
                  f"database; the die obstructed on {expected[0]} to {expected[-1]} alone")


def check_timing(args, facts):
    views = args.views
    pins = {corner: liberty_pins(view(views, f"_{corner}.lib")) for corner in CORNERS}
    load = OUTPUT_LOAD

    def clock_of(name, kind):
        if name not in pins["ss"]:
            raise Unreadable(f"SS Liberty has no pin {name}")
        for related, timing_type, tables in pins["ss"][name][1]:
            if timing_type == kind:
                return related
        raise Unreadable(f"SS Liberty has no {kind} arc on {name}")

    inputs = [(name, clock_of(name, "setup_rising")) for name in SETUP_PORTS]
    outputs = [(name, clock_of(name, "rising_edge")) for name in OUTPUT_PORTS]
    environment = {
        "CHECK_VIEWS_NETLIST": view(views, ".v"), "CHECK_VIEWS_SPEF": view(views, "_ss.spef"),
        "CHECK_VIEWS_SDC": view(views, "_func.sdc"), "CHECK_VIEWS_DESIGN": DESIGN,
        "CHECK_VIEWS_INPUTS": " ".join(f"{{{name}}} {clock}" for name, clock in inputs),
        "CHECK_VIEWS_OUTPUTS": " ".join(f"{{{name}}} {clock}" for name, clock in outputs),
        "CHECK_VIEWS_LOAD": str(load),
    }
    lines = session(args, "timing", environment,
                    [view(views, ".v"), view(views, "_ss.spef"), view(views, "_func.sdc")])
    measured = {}
    for line in lines:
        kind, name, clock, value = line.split()
        if value == "none":
            raise Unreadable(f"no timed path for {kind} of {name}")
        measured[(kind, name)] = float(value)

    bad, worst, rows = [], 0.0, []
    for name, clock in inputs:
        model = max(max(tables.get("rise_constraint", ([], []))[1] + tables.get("fall_constraint", ([], []))[1])
                    for related, timing_type, tables in pins["ss"][name][1] if timing_type == "setup_rising")
        own = measured[("setup", name)]
        rows.append((f"setup {name}/{clock}", model, own))
    for name, clock in outputs:
        model = max(max(at_load(tables["cell_rise"], load, name), at_load(tables["cell_fall"], load, name))
                    for related, timing_type, tables in pins["ss"][name][1] if timing_type == "rising_edge")
        own = measured[("output", name)]
        rows.append((f"clock-to-output {name}/{clock}", model, own))
        # The corners must order as their names say.
        by_corner = [max(max(at_load(tables["cell_rise"], load, name), at_load(tables["cell_fall"], load, name))
                         for related, timing_type, tables in pins[corner][name][1]
                         if timing_type == "rising_edge") for corner in CORNERS]
        if not by_corner[0] > by_corner[1] > by_corner[2]:
            bad.append(f"{name} clock-to-output SS/TT/FF {'/'.join(f'{value:.1f}' for value in by_corner)} "
                       "not in corner order")
    for label, model, own in rows:
        print(f"  {label}: Liberty SS {model:.1f} ps, netlist and SPEF {own:.1f} ps", flush=True)
        worst = max(worst, abs(model - own))
        if abs(model - own) > TIMING_TOLERANCE:
            bad.append(f"{label} Liberty {model:.1f} ps, own timing {own:.1f} ps")
    if bad:
        return False, "; ".join(bad)
    return True, (f"{len(rows)} port arcs of the SS Liberty within {worst:.1f} ps of the netlist on its SPEF "
                  f"(limit {TIMING_TOLERANCE:.0f} ps, load {load} fF); TT and FF faster in order")


def check_scan_order(args, facts):
    path = view(args.views, "_scan_order.txt")
    instances = set()
    with open(view(args.views, ".v")) as stream:
        for line in stream:
            match = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    chains, bad, flops, lengths = 0, [], 0, {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 4 and fields[3].isdigit():
            chains += 1
            chain = fields[1]
            lengths[chain] = [int(fields[3]), 0]
        elif fields[0] in ("scan_in", "scan_out") and len(fields) == 2:
            if facts["ports"].get(fields[1]) != ("input" if fields[0] == "scan_in" else "output"):
                bad.append(f"line {number}: {fields[1]} is no {fields[0]} port")
        elif fields[0] == "flop" and len(fields) == 3 and chains:
            flops += 1
            lengths[chain][1] += 1
            if fields[1] not in instances:
                bad.append(f"line {number}: flop {fields[1]} not in the netlist")
        else:
            raise Unreadable(f"{path} line {number} not understood: {line}")
    if not chains:
        raise Unreadable(f"{path} has no chain")
    for chain, (stated, counted) in lengths.items():
        if stated != counted:
            bad.append(f"chain {chain} states {stated} flops and lists {counted}")
    if bad:
        return False, "; ".join(bad[:6]) + (f" (and {len(bad) - 6} more)" if len(bad) > 6 else "")
    return True, f"{chains} chains, {flops} flops, every flop and scan port in the netlist"


def run_checks(args):
    checks = Checks()
    try:
        facts = database(args)
    except Unreadable as error:
        checks.report("database", False, f"unreadable, {error}")
        return checks
    checks.run("port sets", check_port_sets, args, facts)
    checks.run("GDS labels", check_gds_labels, args, facts, os.path.join(args.views, DESIGN + ".gds"))
    for mode in MODES:
        checks.run(f"SDC {mode}", check_constraints, args, facts, mode)
    checks.run("pin sides and layers", check_sides, args, facts)
    checks.run("LEF size and shapes", check_lef_geometry, args, facts)
    checks.run("scan order", check_scan_order, args, facts)
    checks.run("Liberty timing", check_timing, args, facts)
    return checks


# self-test
# Each case damages or removes one view in a copy of the views directory,
# whose other files are links to the originals, and the named check must fail
# on it.
def damage_lef_pin(text):
    return re.sub(r"^  PIN res_valid\n.*?^  END res_valid\n", "", text, count=1, flags=re.M | re.S)


def damage_lef_side(text):
    size = re.search(r"SIZE\s+(\S+)\s+BY", text).group(1)
    return re.sub(r"(^  PIN core_rst_n\n.*?RECT\s+)0\s+(\S+)\s+(\S+)\s",
                  lambda match: f"{match.group(1)}{float(size) - float(match.group(3)):.3f} {match.group(2)} {size} ",
                  text, count=1, flags=re.M | re.S)


def damage_liberty_port(text):
    return text.replace('pin("canc_valid")', 'pin("canc_ready")', 1)


def damage_sdc_delay(text):
    return re.sub(r"^set_input_delay .*\{res_index\[1\]\}\]\n", "", text, flags=re.M)


SELFTEST_CASES = (
    ("LEF without pin res_valid", ".lef", damage_lef_pin, "port sets"),
    ("LEF with core_rst_n moved to the east edge", ".lef", damage_lef_side, "pin sides and layers"),
    ("SS Liberty with canc_valid renamed", "_ss.lib", damage_liberty_port, "port sets"),
    ("func SDC without the input delay of res_index[1]", "_func.sdc", damage_sdc_delay, "SDC func"),
    ("views without the TT SPEF", "_tt.spef", None, "port sets"),
)


def selftest(args):
    failures = 0
    for label, suffix, damage, expected in SELFTEST_CASES:
        folder = os.path.join(args.work, re.sub(r"\W+", "_", label))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in os.listdir(args.views):
            source = os.path.join(args.views, name)
            if os.path.isfile(source) and name.startswith(DESIGN):
                os.symlink(source, os.path.join(folder, name))
        target = os.path.join(folder, DESIGN + suffix)
        os.remove(target)
        if damage is not None:
            original = read(view(args.views, suffix))
            damaged = damage(original)
            if damaged == original:
                print(f"FAIL selftest {label}: the damage did not apply")
                failures += 1
                continue
            with open(target, "w") as stream:
                stream.write(damaged)
        print(f"selftest {label}:", flush=True)
        case_args = argparse.Namespace(**vars(args))
        case_args.views = folder
        checks = run_checks(case_args)
        failed = [line.split(":")[0][5:] for line in checks.lines if line.startswith("FAIL")]
        passed = expected in failed and "database" not in failed
        print(f"{'PASS' if passed else 'FAIL'} selftest {label}: expected FAIL of {expected}, "
              f"failed {', '.join(failed) if failed else 'nothing'}", flush=True)
        failures += not passed
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--repo", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    os.makedirs(args.work, exist_ok=True)
    if args.selftest:
        failures = selftest(args)
        print(f"views selftest: {'FAIL' if failures else 'PASS'}, {failures} cases not caught")
    else:
        checks = run_checks(args)
        failures = checks.failures
        print(f"views check: {'FAIL' if failures else 'PASS'}, {failures} of {len(checks.lines)} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
