"""Hand-off views of rhm_engine against the final database they were written from.

The database's facts are read under openroad -python (--odb) and can be kept
(--save-facts) for later runs under plain Python (--facts).
"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import struct
import subprocess
import sys
import tempfile

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
RESERVED_EVERY = 4
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
PHYSICAL_ONLY = ("COVER", "RING", "PAD_SPACER", "CORE_FEEDTHROUGH", "CORE_SPACER", "CORE_ANTENNACELL",
                 "CORE_WELLTAP", "ENDCAP")

failures = []


def judge(name, problems, summary=""):
    if problems:
        for problem in problems[:10]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 10:
            print(f"FAIL {name}: ... {len(problems) - 10} more")
        failures.append(name)
    else:
        print(f"ok   {name}" + (f": {summary}" if summary else ""))


def bits(name, width):
    """Port bit names of a declaration, from 'name' and '[msb:lsb]'."""
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# database facts

def gather(odb_path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    ports = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    m7 = tech.findLayer("M7")
    xs = list(block.findTrackGrid(m7).getGridX())
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = masters.setdefault(master.getName(), {"count": 0, "physical_only": False, "block": master.isBlock()})
        entry["count"] += 1
        signal = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
        entry["physical_only"] = any(master.getType().startswith(kind) for kind in PHYSICAL_ONLY) or not signal
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    return {
        "dbu": block.getDbUnitsPerMicron(),
        "outline": [[point.x(), point.y()] for point in block.getDieAreaPolygon().getPoints()],
        "ports": ports,
        "m7": {"first": xs[0], "step": xs[1] - xs[0], "count": len(xs), "width": m7.getWidth(),
               "spacing": m7.getSpacing()},
        "routing_layers": [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"],
        "masters": masters,
        "signal_nets": len(nets),
        "routed_nets": sum(1 for net in nets if net.getWire() is not None),
    }


class Outline:
    """The L as two rectangles in database units, and its notch."""

    def __init__(self, points):
        if len(points) > 1 and points[0] == points[-1]:
            points = points[:-1]
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        self.box = (xs[0], ys[0], xs[-1], ys[-1])
        inner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
        if len(points) != 6 or len(inner) != 1:
            raise ValueError(f"outline {points} is not an L with one notch")
        self.notch_x, self.notch_y = inner[0]
        x0, y0, x1, y1 = self.box
        corner = [(x, y) for x, y in points if (x, y) != inner[0]]
        if (self.notch_x, y1) in corner and (x1, self.notch_y) in corner:
            self.parts = [(x0, y0, x1, self.notch_y), (x0, self.notch_y, self.notch_x, y1)]
            self.notch = (self.notch_x, self.notch_y, x1, y1)
        else:
            raise ValueError(f"outline {points} has its notch elsewhere than the top right")
        self.points = points

    def edges(self):
        points = self.points
        return [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]

    def on_edge(self, rect):
        x0, y0, x1, y1 = rect
        for (ax, ay), (bx, by) in self.edges():
            if ax == bx and x0 <= ax <= x1 and min(ay, by) <= y0 and y1 <= max(ay, by) and ax in (x0, x1):
                return True
            if ay == by and y0 <= ay <= y1 and min(ax, bx) <= x0 and x1 <= max(ax, bx) and ay in (y0, y1):
                return True
        return False


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(area, rects):
    """Area of the rectangle area that no rectangle of rects covers, in database units squared."""
    x0, y0, x1, y1 = area
    inside = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in rects if overlap(area, (a, b, c, d))]
    xs = sorted({x0, x1} | {rect[0] for rect in inside} | {rect[2] for rect in inside})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in inside if rect[0] <= left and rect[2] >= right)
        covered, reach = 0, y0
        for bottom, top in spans:
            if top > reach:
                covered += top - max(bottom, reach)
                reach = top
        total += (right - left) * ((y1 - y0) - covered)
    return total


# views

def read_lef(path, dbu):
    text = open(path).read()
    macro = re.search(r"^MACRO rhm_engine\n(.*?)^END rhm_engine", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO rhm_engine")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    units = lambda value: round(float(value) * dbu)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes, layer = [], None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append([layer] + [units(value) for value in words[1:5]])
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(units(value) for value in words[1:5]))
    return {"size": (units(size.group(1)), units(size.group(2))) if size else None,
            "class": klass.group(1) if klass else None, "pins": pins, "obstructions": obstructions}


def reserved_openings(facts, outline):
    m7 = facts["m7"]
    half = m7["width"] // 2 + m7["spacing"]
    period = RESERVED_EVERY * m7["step"]
    x0, _, x1, _ = outline.box
    centres = [m7["first"] + index * period for index in range((m7["count"] + RESERVED_EVERY - 1) // RESERVED_EVERY)]
    return [(x - half, outline.box[1], x + half, outline.notch_y if x > outline.notch_x else outline.box[3])
            for x in centres if x0 <= x <= x1]


def check_lef(facts, views):
    dbu = facts["dbu"]
    outline = Outline([tuple(point) for point in facts["outline"]])
    lef = read_lef(os.path.join(views, "rhm_engine.lef"), dbu)
    x0, y0, x1, y1 = outline.box

    problems = []
    if lef["size"] != (x1 - x0, y1 - y0):
        problems.append(f"SIZE {lef['size']} against the die box {(x1 - x0, y1 - y0)} (database units)")
    if lef["class"] != "BLOCK":
        problems.append(f"CLASS {lef['class']}, not BLOCK")
    judge("LEF outline", problems, f"{(x1 - x0) / dbu} x {(y1 - y0) / dbu} um, CLASS BLOCK")

    problems = []
    shapes = [(layer, tuple(rect)) for pin in lef["pins"].values() for layer, *rect in pin["shapes"]]
    shapes += [(layer, rect) for layer, rects in lef["obstructions"].items() for rect in rects]
    for layer, rect in shapes:
        if overlap(rect, outline.notch):
            problems.append(f"{layer} shape {[value / dbu for value in rect]} in the notch")
        elif not (x0 <= rect[0] and rect[2] <= x1 and y0 <= rect[1] and rect[3] <= y1):
            problems.append(f"{layer} shape {[value / dbu for value in rect]} outside the die")
    judge("LEF notch", problems, f"no shape above y = {outline.notch_y / dbu} and right of x = {outline.notch_x / dbu} um")

    problems = []
    expected = facts["ports"]
    for name in sorted(set(expected) - set(lef["pins"])):
        problems.append(f"{name} missing")
    for name in sorted(set(lef["pins"]) - set(expected)):
        problems.append(f"{name} is no port of the database")
    for name in sorted(set(expected) & set(lef["pins"])):
        port, pin = expected[name], lef["pins"][name]
        if (pin["direction"] or "").upper() != port["direction"]:
            problems.append(f"{name} direction {pin['direction']} against {port['direction']}")
        if port["use"] in ("POWER", "GROUND") and pin["use"] != port["use"]:
            problems.append(f"{name} use {pin['use']} against {port['use']}")
        if sorted(map(tuple, pin["shapes"])) != sorted(map(tuple, port["shapes"])):
            problems.append(f"{name} shapes {pin['shapes'][:2]} against {port['shapes'][:2]}")
    supply = {name: len(expected[name]["shapes"]) for name in SUPPLIES if name in expected}
    for name in SUPPLIES:
        if name not in expected:
            problems.append(f"the database has no supply port {name}")
        elif any(layer != "M9" for layer, *_ in expected[name]["shapes"]):
            problems.append(f"{name} has pin shapes off M9")
    judge("LEF pins against the database", problems,
          f"{len(expected)} ports, supply straps {supply}")

    problems = []
    signal = [name for name, port in expected.items() if port["use"] not in ("POWER", "GROUND")]
    for name in signal:
        for layer, *rect in lef["pins"].get(name, {"shapes": []})["shapes"]:
            if not outline.on_edge(tuple(rect)):
                problems.append(f"{name} {layer} {[value / dbu for value in rect]} is on no edge of the L")
    judge("LEF pins on edges", problems, f"{len(signal)} signal pins")

    problems = []
    openings = reserved_openings(facts, outline)
    m7_shapes = lef["obstructions"].get("M7", []) + [tuple(rect) for pin in lef["pins"].values()
                                                     for layer, *rect in pin["shapes"] if layer == "M7"]
    for opening in openings:
        for rect in m7_shapes:
            if overlap(opening, rect):
                problems.append(f"reserved track at x {(opening[0] + opening[2]) / 2 / dbu:.3f} um is closed by "
                                f"M7 {[value / dbu for value in rect]}")
                break
    m7 = facts["m7"]
    if not openings:
        problems.append("no reserved track found")
    judge("reserved M7 tracks open", problems,
          f"{len(openings)} of {m7['count']} tracks open, first at x {m7['first'] / dbu} um, every "
          f"{RESERVED_EVERY * m7['step'] / dbu} um, {(openings[0][2] - openings[0][0]) / dbu if openings else 0} um "
          "wide with spacing")

    problems = []
    supply_columns = [(rect[0], y0, rect[2], y1) for name in SUPPLIES if name in expected
                      for layer, *rect in expected[name]["shapes"] if layer == "M9"]
    pin_shapes = {}
    for pin in lef["pins"].values():
        for layer, *rect in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(tuple(rect))
    for layer in facts["routing_layers"]:
        rects = lef["obstructions"].get(layer)
        if not rects:
            problems.append(f"{layer} has no obstruction")
            continue
        allowed = {"M7": openings, "M9": supply_columns}.get(layer, [])
        rects = rects + pin_shapes.get(layer, []) + allowed
        left = sum(uncovered(part, rects) for part in outline.parts)
        if left:
            problems.append(f"{layer} leaves {left / dbu / dbu:.3f} um2 of the L open beyond the reserved tracks "
                            "and supply pins")
    judge("LEF obstructions by layer", problems, ", ".join(facts["routing_layers"]))


def read_verilog(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+rhm_engine\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError("no module rhm_engine")
    ports, instances, supplied = {}, {}, 0
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(3).split(","):
                for bit in bits(name.strip(), (declaration.group(2) or "").strip()):
                    ports[bit] = declaration.group(1).upper()
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0", "supply1", "tri"):
            instances[instance.group(1)] = instances.get(instance.group(1), 0) + 1
            if re.search(r"\.VDD\s*\(\s*VDD\s*\)", statement) and re.search(r"\.VSS\s*\(\s*VSS\s*\)", statement):
                supplied += 1
    return ports, instances, supplied


def check_netlist(facts, views):
    expected = {name: entry["count"] for name, entry in facts["masters"].items() if not entry["physical_only"]}
    signal_ports = {name: port["direction"] for name, port in facts["ports"].items()
                    if port["use"] not in ("POWER", "GROUND")}
    for label, file in (("netlist", "rhm_engine.v"), ("netlist with supply pins", "rhm_engine_supply.v")):
        ports, instances, supplied = read_verilog(os.path.join(views, file))
        problems = []
        for master in sorted(set(expected) | set(instances)):
            if expected.get(master, 0) != instances.get(master, 0):
                problems.append(f"{master}: {instances.get(master, 0)} instances against {expected.get(master, 0)}")
        wanted = dict(signal_ports)
        if file == "rhm_engine_supply.v":
            wanted.update({name: "INOUT" for name in SUPPLIES})
            if supplied != sum(instances.values()):
                problems.append(f"{sum(instances.values()) - supplied} instances without VDD and VSS connections")
        for name in sorted(set(wanted) | set(ports)):
            if wanted.get(name) != ports.get(name):
                problems.append(f"port {name}: {ports.get(name)} against {wanted.get(name)}")
        judge(f"{label} against the database", problems,
              f"{sum(instances.values())} instances of {len(instances)} masters, {len(ports)} port bits")


def check_spef(facts, views):
    for corner in CORNERS:
        path = os.path.join(views, f"rhm_engine_{corner}.spef")
        nets, design, ports = 0, None, set()
        in_ports = False
        with open(path, errors="replace") as spef:
            for line in spef:
                if line.startswith("*"):
                    in_ports = line.startswith("*PORTS")
                    if line.startswith("*D_NET"):
                        nets += 1
                    elif line.startswith("*DESIGN "):
                        design = line.split()[1].strip('"')
                elif in_ports and re.match(r"\S+\s+[IOB]\b", line):
                    ports.add(line.split()[0])
        problems = []
        if design != "rhm_engine":
            problems.append(f"*DESIGN {design}")
        if nets != facts["routed_nets"]:
            problems.append(f"{nets} nets against {facts['routed_nets']} routed signal nets of the database")
        signal = sum(1 for port in facts["ports"].values() if port["use"] not in ("POWER", "GROUND"))
        if len(ports) != signal:
            problems.append(f"{len(ports)} ports against {signal}")
        judge(f"SPEF {corner} against the database", problems, f"{nets} nets, {len(ports)} ports")


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'cell\s*\(\s*"?rhm_engine"?\s*\)', text)
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)', text))
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2).upper()
    output_delays = []
    for match in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n      \}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{.*?values\(([^)]*)\)", match.group(1), re.S):
            output_delays += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(1))]
    return bool(cell), pins, supplies, output_delays


def check_liberty(facts, views):
    ports, _, _ = read_verilog(os.path.join(views, "rhm_engine.v"))
    worst = {}
    for corner in CORNERS:
        found, pins, supplies, output_delays = read_liberty(os.path.join(views, f"rhm_engine_{corner}.lib"))
        problems = [] if found else ["no cell rhm_engine"]
        if supplies != set(SUPPLIES):
            problems.append(f"supply pins {sorted(supplies)}, not pg_pin {' and '.join(SUPPLIES)}")
        for name in sorted(set(ports) | set(pins)):
            if ports.get(name) != pins.get(name):
                problems.append(f"pin {name}: {pins.get(name)} against the netlist's {ports.get(name)}")
        if not output_delays:
            problems.append("no clock-to-output arc")
        worst[corner] = max(output_delays, default=0.0)
        judge(f"Liberty {corner} pins against the netlist", problems,
              f"{len(pins)} pins, pg_pin {' and '.join(sorted(supplies))}, clock to output at most {worst[corner]:.1f} ps")
    problems = []
    if not worst["fast"] < worst["slow"]:
        problems.append(f"the FF view's clock-to-output ({worst['fast']:.1f} ps) is not below the SS view's "
                        f"({worst['slow']:.1f} ps), as when both corners were loaded")
    judge("Liberty corners written apart", problems, f"FF {worst['fast']:.1f} ps, SS {worst['slow']:.1f} ps")


def kit_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavour in ("L", "R", "SL"):
        libraries += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}VT_SS_*.lib*")))
    libraries += [os.path.join(folder, name) for name in ("fakeram7_128x64.lib", "fakeram_256x128.lib")]
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing or len(libraries) < 10:
        raise FileNotFoundError(f"kit Liberty missing in {folder}: {missing or 'too few files'}")
    return libraries


def read_in_sta(sta, libraries, netlist, sdc, timeout):
    script = "\n".join([f"read_liberty {{{path}}}" for path in libraries] + [
        f"read_verilog {{{netlist}}}", "link_design rhm_engine", 'puts "constraints start"',
        f"read_sdc {{{sdc}}}", 'puts "constraints read"', "exit"])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", file.name], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"sta took more than {timeout} s"]
    finally:
        os.unlink(file.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "constraints read" not in output.split("constraints start", 1)[-1]:
        tail = [line for line in output.splitlines() if line.strip()][-3:]
        return [f"sta stopped (exit {result.returncode}): {' | '.join(tail)}"]
    after = output.split("constraints start", 1)[1].split("constraints read", 1)[0]
    return [line.strip() for line in after.splitlines() if re.search(r"error|warning", line, re.I)]


def check_sdc(facts, views, platform, sta, timeout):
    for mode in MODES:
        path = os.path.join(views, f"rhm_engine.{mode}.sdc")
        lines = open(path).read().splitlines()

        problems = []
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
            if re.search(r"\bsource\b|::env|\binfo\s+exists\b|^\s*(if|else|elseif|proc|foreach)\b|\}\s*else", code):
                problems.append(f"line {number}: {line.strip()}")
        judge(f"SDC {mode} stands alone", problems, "no source, environment or branch")

        problems = []
        delays = 0
        for number, line in enumerate(lines, 1):
            if not re.match(r"\s*set_(input|output)_delay\b", line):
                continue
            delays += 1
            if not re.match(r"\s*set_(input|output)_delay -clock \w+ -(max|min) -?\d+(\.\d+)? "
                            r"\[get_ports (\{[^${}]*\}|[\w*]+)\]$", line):
                problems.append(f"line {number}: {line.strip()}")
        if not delays:
            problems.append("no port delay")
        for number, line in enumerate(lines, 1):
            if "$" in line.split("#", 1)[0] or "-reference_pin" in line:
                problems.append(f"line {number}: {line.strip()}")
        judge(f"SDC {mode} port delays as numbers", problems, f"{delays} port delays")

        problems = []
        exceptions = 0
        reason = False
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped:
                reason = False
            elif stripped.startswith("#"):
                reason = reason or len(stripped.split()) > 3
            elif stripped.split()[0] in EXCEPTIONS:
                exceptions += 1
                if not reason:
                    problems.append(f"line {number} has no reason above it: {stripped}")
        judge(f"SDC {mode} exceptions with reasons", problems, f"{exceptions} exceptions")

    libraries = kit_libraries(platform)
    netlist = os.path.join(views, "rhm_engine.v")
    with concurrent.futures.ThreadPoolExecutor(len(MODES)) as pool:
        results = {mode: pool.submit(read_in_sta, sta, libraries, netlist,
                                     os.path.join(views, f"rhm_engine.{mode}.sdc"), timeout) for mode in MODES}
    for mode in MODES:
        judge(f"SDC {mode} reads in sta", results[mode].result(), "no error or warning")


def gds_structures(path):
    """Structure names and their element counts, from the GDSII records."""
    structures = {}
    current = None
    with open(path, "rb") as gds:
        data = gds.read()
    position, size = 0, len(data)
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        if kind == 0x06:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            structures[current] = 0
        elif kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x2D) and current is not None:
            structures[current] += 1
        elif kind == 0x04:
            break
        position += length
    return structures


def check_gds(facts, views):
    structures = gds_structures(os.path.join(views, "rhm_engine.gds"))
    problems = []
    if not structures.get("rhm_engine"):
        problems.append("no structure rhm_engine with elements")
    empty = []
    for master, entry in sorted(facts["masters"].items()):
        if structures.get(master):
            continue
        if entry["block"]:
            empty.append(master)
        else:
            problems.append(f"{master} ({entry['count']} instances) has no layout in the GDS")
    judge("GDS with the kit's cells merged", problems,
          f"{len(structures)} structures; macros without layout in the kit: {', '.join(empty) or 'none'}")


CHECKS = ("gds", "netlist", "spef", "liberty", "lef", "sdc")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--facts")
    parser.add_argument("--save-facts")
    parser.add_argument("--views", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", nargs="*", choices=CHECKS, default=list(CHECKS))
    arguments = parser.parse_args()

    if arguments.odb:
        facts = gather(arguments.odb)
        if arguments.save_facts:
            with open(arguments.save_facts, "w") as file:
                json.dump(facts, file)
    else:
        facts = json.load(open(arguments.facts))

    runs = {
        "gds": lambda: check_gds(facts, arguments.views),
        "netlist": lambda: check_netlist(facts, arguments.views),
        "spef": lambda: check_spef(facts, arguments.views),
        "liberty": lambda: check_liberty(facts, arguments.views),
        "lef": lambda: check_lef(facts, arguments.views),
        "sdc": lambda: check_sdc(facts, arguments.views, arguments.platform, arguments.sta, arguments.timeout),
    }
    for name in arguments.only:
        try:
            runs[name]()
        except Exception as error:
            judge(f"{name} check", [f"could not run: {type(error).__name__}: {error}"])
    print(f"{'FAIL' if failures else 'ok  '} views: {len(failures)} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
