#!/usr/bin/env python3
# Area and power by unit

import argparse
import collections
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# Units in table order, each with the instance paths of its parts. A unit
# with more than one part gets a line for each part.
UNITS = [
    ("u_merge.u_regfile", ["u_merge.u_regfile"]),
    ("u_field_buffer", ["u_field_buffer"]),
    ("lanes", []),
    ("u_tile_buffers", ["u_tile_buffers.u_packer", "u_tile_buffers.u_copy_engine", "u_tile_buffers.u_drain",
                        "u_tile_buffers"]),
    ("u_merge", ["u_merge"]),
    ("u_registers", ["u_registers"]),
    ("u_accumulator", ["u_accumulator"]),
    ("u_walker", ["u_walker"]),
    ("u_coef_input", ["u_coef_input"]),
    ("u_step_fetch", ["u_step_fetch"]),
    ("other", ["u_apb_bridge", "u_tile_control", "u_clk_reset_sync", "u_pclk_reset_sync", "top"]),
]
LANE = re.compile(r"^lanes\[\d+\]\.u_lane$")
MACROS = "macros"

# Cells the flow adds, by the names the tools give them or by their class
ADDED = [
    ("clock buffers", re.compile(r"^(clkbuf_|clkload\d|delaybuf_)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(place|fanout|wire|load_slew|split|rebuffer)\d+$")),
    ("port and scan buffers", re.compile(r"^(port_buffer|scan_in_buffer|scan_out_buffer|scan_isolate)_\d+$")),
    ("tie cells", None),
    ("taps", None),
    ("fill and decaps", None),
]
ADDED_BY_CLASS = {"CORE TIELOW": "tie cells", "CORE TIEHIGH": "tie cells", "CORE WELLTAP": "taps",
                  "CORE SPACER": "fill and decaps"}
PHYSICAL = {"taps", "fill and decaps"}
# Buffers that the placement of unnamed cells looks through
TRANSPARENT = {"hold buffers", "repair buffers", "port and scan buffers"}
POWER_CLASSES = ["clock", "sequential", "combinational", "macro"]
TOLERANCE = 1e-9


def fail(message):
    print(f"power_by_unit: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def step(text):
    print(f"power_by_unit: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def part_of(path):
    """(unit, part) of a module instance path, None if no unit covers it."""
    if LANE.match(path):
        return "lanes", path
    for unit, parts in UNITS:
        if path in parts:
            return unit, path
    return None


def enclosing_part(path):
    """(unit, part) of the longest leading instance path that names a part."""
    components = path.split(".")
    for length in range(len(components), 0, -1):
        found = part_of(".".join(components[:length]))
        if found:
            return found
    return None


def rtl_part(name):
    """(unit, part) of a cell named after its RTL path, None for a cell without one."""
    rtl = name.split("$")[0]
    if re.fullmatch(r"_\d+_", rtl):
        return None
    if "/" in rtl:
        found = part_of(rtl.split("/")[0])
    elif "." in rtl:
        found = enclosing_part(rtl.rsplit(".", 1)[0])
    else:
        found = part_of("top")
    if not found:
        fail(f"no unit covers the instance {name}")
    return found


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "area": None, "outputs": set(), "inputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"] and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["inputs"].discard(pin)
                master["outputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-FxzXZ]+|[().,;{}]|\S")


def read_netlist(path):
    """Cells {name: {master, pins: {pin: [nets]}}} and ports {bit: direction} of a flat netlist."""
    tokens = TOKEN.findall(read_text(path))
    cells = {}
    ports = {}
    aliases = {}
    position = 0

    def take():
        nonlocal position
        if position == len(tokens):
            fail(f"{path}: the netlist ends early")
        position += 1
        return tokens[position - 1]

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        word = take()
        if word in ("module", "wire"):
            while take() != ";":
                pass
        elif word in ("input", "output", "inout"):
            width = None
            for token in iter(take, ";"):
                if token.startswith("["):
                    width = [int(bound) for bound in token[1:-1].split(":")]
                elif token != ",":
                    bits = [plain(token)] if width is None else \
                        [f"{plain(token)}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    ports |= {bit: word for bit in bits}
        elif word == "endmodule":
            break
        elif word == "assign":
            # The writer joins a port to a net of another name this way
            statement = [plain(token) for token in iter(take, ";")]
            if len(statement) != 3 or statement[1] != "=":
                fail(f"{path}: cannot read the assignment {' '.join(statement)}")
            aliases[statement[2]] = statement[0]
        elif not re.fullmatch(r"[A-Za-z_]\w*", word):
            fail(f"{path}: cannot read {word!r}, only cell instances are expected")
        else:
            instance = plain(take())
            if take() != "(":
                fail(f"{path}: unexpected text after the instance {instance}")
            pins = {}
            for token in iter(take, ")"):
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: unexpected {token!r} in the instance {instance}")
                pin = take()
                if take() != "(":
                    fail(f"{path}: unexpected text at {instance}/{pin}")
                pins[pin] = [plain(token) for token in iter(take, ")") if token not in ("{", "}", ",")]
            if take() != ";":
                fail(f"{path}: no semicolon after the instance {instance}")
            cells[instance] = {"master": word, "pins": pins}
    if not cells:
        fail(f"{path}: no instance found")
    for cell in cells.values():
        cell["pins"] = {pin: [aliases.get(net, net) for net in nets] for pin, nets in cell["pins"].items()}
    return cells, ports


def connect(cells, masters):
    """Drivers and loads of each net, as lists of (cell, pin)."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        master = masters[cell["master"]]
        # A bus pin lists its bits from the most significant down
        bits = {}
        for pin, nets in cell["pins"].items():
            if len(nets) > 1 or f"{pin}[0]" in master["inputs"] | master["outputs"]:
                bits |= {f"{pin}[{len(nets) - 1 - index}]": [net] for index, net in enumerate(nets)}
            else:
                bits[pin] = nets
        cell["pins"] = bits
        for pin, nets in bits.items():
            if pin not in master["outputs"] and pin not in master["inputs"]:
                fail(f"{name}/{pin}: {cell['master']} has no signal pin {pin}")
            for net in nets:
                (drivers if pin in master["outputs"] else loads)[net].append((name, pin))
    return drivers, loads


def pin_nets(cells, masters, name, direction):
    master = masters[cells[name]["master"]]
    return [net for pin, nets in cells[name]["pins"].items() if pin in master[direction] for net in nets]


def place_unnamed(cells, masters, line_of, drivers, loads):
    """(unit, part) of every cell that counts in a unit or that the placement looks through.

    A synthesized cell without a path takes the part that most of its loads
    are in, looking through the flow's buffers, and failing that the part
    most of its drivers are in. The few cells between tie cells and ports
    are the top's."""
    part = {}
    for name, place in line_of.items():
        if place and place[0] == MACROS:
            part[name] = part_of("u_tile_buffers")
        elif place and place[0] not in dict(ADDED):
            part[name] = place
    unnamed = {name for name in cells if line_of[name] is None or line_of[name][0] in TRANSPARENT}
    order = [place for _, places in UNITS for place in places]

    def vote(neighbours):
        counts = collections.Counter(part[other] for other in neighbours if other in part)
        if not counts:
            return None
        return min(counts, key=lambda place: (-counts[place], order.index(place[1]) if place[1] in order else 0,
                                              place))

    # Loads first, from the cells nearest the registers backwards
    load_cells = {name: [other for net in pin_nets(cells, masters, name, "outputs") for other, _ in loads[net]]
                  for name in unnamed}
    waiting = {name: sum(other in unnamed for other in load_cells[name]) for name in unnamed}
    users = collections.defaultdict(list)
    for name in unnamed:
        for other in load_cells[name]:
            if other in unnamed:
                users[other].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        place = vote(load_cells[name])
        if place:
            part[name] = place
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    by_loads = sum(name in part for name in unnamed)

    # Then drivers, for cells that feed only ports and the clock tree
    left = [name for name in unnamed if name not in part]
    changed = True
    while left and changed:
        changed = False
        for name in list(left):
            place = vote([other for net in pin_nets(cells, masters, name, "inputs") for other, _ in drivers[net]])
            if place:
                part[name] = place
                left.remove(name)
                changed = True
    for name in left:
        ends = [other for net in pin_nets(cells, masters, name, "outputs") for other, _ in loads[net]]
        starts = [other for net in pin_nets(cells, masters, name, "inputs") for other, _ in drivers[net]]
        if ends or any(line_of[other] != ("tie cells", "tie cells") for other in starts):
            fail(f"{name} drives nothing of a unit and is driven by nothing of one")
        part[name] = part_of("top")
    step(f"{len(unnamed)} cells without a path placed: {by_loads} by their loads, "
         f"{len(unnamed) - by_loads - len(left)} by their drivers, {len(left)} between tie cells and ports")
    return part


def read_units_synthesis(path, masters, top):
    """{(unit, part): [cells, area]} of a synthesis with every module kept."""
    text = read_text(path)
    totals = collections.defaultdict(lambda: [0, 0.0])
    sections = re.findall(r"^=== (\S+) ===\n(.*?)Chip area for module '\\\1': ([\d.]+)", text, re.M | re.S)
    if not sections:
        fail(f"{path}: no module statistics found")
    for module, body, area in sections:
        if module == top:
            path_name = "top"
        elif "$" in module:
            path_name = module.split("$", 1)[1].removeprefix(top + ".")
        elif module == "jxl_bsd_cost_regfile":
            # Renamed by the synthesis hook, so that the floorplan finds it
            path_name = "u_merge.u_regfile"
        else:
            fail(f"{path}: the module {module} names no instance")
        types = [(number, cell) for number, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", body, re.M)
                 if cell in masters]
        count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
        if not count or sum(int(number) for number, _ in types) != int(count[1]):
            fail(f"{path}: the cell lines of {module} do not add up")
        macros = [cell for _, cell in types if masters.get(cell, {}).get("class") == "BLOCK"]
        if macros and len(macros) != len(types):
            fail(f"{path}: {module} holds macros and standard cells together")
        target = (MACROS, MACROS) if macros else enclosing_part(path_name)
        if not target:
            fail(f"{path}: no unit covers the module {module}")
        totals[target][0] += int(count[1])
        totals[target][1] += float(area)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Cells, area and power of a sign-off run by unit")
    parser.add_argument("run", nargs="?", default="build/signoff/jxl_bsd", help="sign-off run folder")
    parser.add_argument("--config", default="signoff/jxl_bsd.toml")
    parser.add_argument("--units", help="synth_stat.txt of the synthesis with every module kept")
    parser.add_argument("--instances", help="per-instance power table, instead of the run's own")
    parser.add_argument("--top", default="jxl_bsd")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs.append(platform / "fakeram_256x128.lef")
    instances_file = Path(arguments.instances) if arguments.instances else run / "power/instances.tsv"

    # Library, netlist, groups and power
    step(f"reading {run}")
    masters = read_lefs(lefs)
    cells, ports = read_netlist(run / "layout/final.v")
    step(f"{len(cells)} cells in the netlist, {len(masters)} masters in the LEFs")

    clocks_log = read_text(run / "power/clocks.log")
    groups = {}
    for line in clocks_log.splitlines():
        if line.startswith("GROUP "):
            words = line.split()
            if len(words) != 3:
                fail(f"{run}/power/clocks.log: unparsed line {line!r}")
            groups[words[2]] = words[1]
    if not groups:
        fail(f"{run}/power/clocks.log: no GROUP line")

    config = tomllib.loads(read_text(arguments.config))
    if "include" in config:
        config = tomllib.loads(read_text(Path(arguments.config).parent.parent / config["include"])) | config
    macro_mw = config.get("power", {}).get("macro_mw", {})

    power = {}
    lines = read_text(instances_file).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_file}: not a per-instance power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            fail(f"{instances_file}: unparsed line {number}: {line!r}")
        if fields[0] in power:
            fail(f"{instances_file}: {fields[0]} twice")
        if fields[1] not in masters:
            fail(f"{instances_file}: line {number}: no LEF for {fields[1]}")
        power[fields[0]] = (fields[1], watts)
    step(f"{len(power)} instances with power in {instances_file}")

    # Every cell of the netlist has its power, and only physical cells are left over
    for name, cell in cells.items():
        if name not in power:
            fail(f"{name} is in the netlist but has no power")
        if power[name][0] != cell["master"]:
            fail(f"{name} is a {cell['master']} in the netlist and a {power[name][0]} in the power table")
    for name, (master, _) in power.items():
        if name not in cells and ADDED_BY_CLASS.get(masters[master]["class"]) not in PHYSICAL:
            fail(f"{name} ({master}) has power but is not in the netlist")

    # Line of each cell: a unit part, the macros or a line of the flow
    line_of = {}
    for name, (master, _) in power.items():
        cell_class = masters[master]["class"]
        leaf = name.split("/")[-1]
        added = next((line for line, pattern in ADDED if pattern and (pattern.match(name) or pattern.match(leaf))),
                     None)
        if cell_class == "BLOCK":
            line_of[name] = (MACROS, MACROS)
        elif cell_class in ADDED_BY_CLASS:
            line_of[name] = (ADDED_BY_CLASS[cell_class],) * 2
        elif added:
            line_of[name] = (added, added)
        elif cell_class != "CORE":
            fail(f"{name}: no line for the cell class {cell_class} of {master}")
        else:
            line_of[name] = rtl_part(name)

    drivers, loads = connect(cells, masters)
    part = place_unnamed(cells, masters, line_of, drivers, loads)
    for name, place in line_of.items():
        if place is None:
            line_of[name] = part[name]

    # Power class of each cell, as the sign-off groups it
    class_of = {}
    watts_of = {}
    for name, (master, watts) in power.items():
        class_of[name] = "macro" if masters[master]["class"] == "BLOCK" else groups.get(name, "combinational")
        watts_of[name] = watts + macro_mw.get(master, 0.0) / 1e3 if class_of[name] == "macro" else watts

    # Clock sinks: loads on the nets of the clock ports, the tree and the clock gates
    tree = {name for name in cells if line_of[name][0] == "clock buffers"}
    gates = {name for name in cells if groups.get(name) == "clock" and name not in tree}
    sources = set(re.findall(r"^CLOCK (\S+) ", clocks_log, re.M))
    if not sources or not sources <= ports.keys():
        fail(f"{run}/power/clocks.log: the clock sources {sorted(sources)} are not all ports")
    step(f"{len(tree)} clock-tree cells and {len(gates)} clock gates "
         f"({', '.join(sorted({cells[name]['master'] for name in gates}))}) on {', '.join(sorted(sources))}")

    def root_of(net):
        seen = set()
        while net not in sources:
            if net in seen or len(drivers[net]) != 1:
                fail(f"the clock net {net} has no single driver")
            seen.add(net)
            source = drivers[net][0][0]
            if source in gates:
                return "gated"
            net = pin_nets(cells, masters, source, "inputs")[0]
        return net

    clock_nets = set(sources)
    for name in tree | gates:
        clock_nets.update(pin_nets(cells, masters, name, "outputs"))
    unit_of = {name: MACROS if line_of[name][0] == MACROS else part[name][0] for name in part}
    flops = collections.defaultdict(collections.Counter)
    below = collections.defaultdict(collections.Counter)
    for net in clock_nets:
        for sink, _ in loads[net]:
            if sink in tree:
                continue
            if sink not in unit_of:
                fail(f"the clock sink {sink} is in no unit")
            if class_of[sink] == "sequential":
                root = root_of(net)
                flops[unit_of[sink]][root] += 1
                # Synthesis names a flop with an enable after its $_DFFE_ cell, or $_SDFFE_ and the like
                if root != "gated" and re.search(r"\$_[A-Z]*DFF[A-Z]*E_", sink):
                    flops[unit_of[sink]]["enable"] += 1
            up = net
            while up not in sources and drivers[up][0][0] in tree:
                below[drivers[up][0][0]][unit_of[sink]] += 1
                up = pin_nets(cells, masters, drivers[up][0][0], "inputs")[0]

    # Share each tree cell's power among the units of the sinks below it
    shared = collections.Counter()
    for name in tree:
        count = sum(below[name].values())
        for unit, sinks in below[name].items():
            shared[unit] += watts_of[name] * sinks / count
        if not count:
            shared["no sink"] += watts_of[name]

    # Sums by unit and part
    rows = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, **{kind: 0.0 for kind in POWER_CLASSES}})
    for name, (master, _) in power.items():
        for key in ((line_of[name][0], None), line_of[name]):
            rows[key]["cells"] += 1
            rows[key]["area"] += masters[master]["area"]
            rows[key][class_of[name]] += watts_of[name]
    synthesized = read_units_synthesis(arguments.units, masters, arguments.top) if arguments.units else {}
    synthesized_units = collections.defaultdict(lambda: [0, 0.0])
    for (unit, _), (count, area) in synthesized.items():
        synthesized_units[unit][0] += count
        synthesized_units[unit][1] += area

    # Table
    header = f"{'line':34} {'synth':>7} {'um2':>9} {'routed':>7} {'um2':>9} " \
             f"{'clock':>8} {'regs':>8} {'comb':>8} {'macro':>8} {'mW':>8}"
    print(header)
    print("-" * len(header))

    def print_row(label, row, synth):
        synth_text = f"{synth[0]:7d} {synth[1]:9.2f}" if synth else f"{'':7} {'':9}"
        values = [row[kind] * 1e3 for kind in POWER_CLASSES]
        print(f"{label:34} {synth_text} {row['cells']:7d} {row['area']:9.2f} "
              + " ".join(f"{value:8.3f}" for value in values) + f" {sum(values):8.3f}")

    lane_parts = sorted({place for unit, place in rows if unit == "lanes" and place})
    for unit, places in UNITS + [(MACROS, [])]:
        if (unit, None) not in rows:
            continue
        print_row(unit, rows[(unit, None)], synthesized_units.get(unit))
        for place in lane_parts if unit == "lanes" else places if len(places) > 1 else []:
            if (unit, place) in rows:
                print_row(f"  {place}", rows[(unit, place)], synthesized.get((unit, place)))
    for line, _ in ADDED:
        if (line, None) in rows:
            print_row(line, rows[(line, None)], None)
    every = {key: sum(row[key] for (_, place), row in rows.items() if place is None)
             for key in ["cells", "area"] + POWER_CLASSES}
    synth_every = [sum(value[0] for value in synthesized.values()), sum(value[1] for value in synthesized.values())]
    print("-" * len(header))
    print_row("total", every, synth_every if synthesized else None)

    # Flops by clock, those of them on a clock port with an enable, and the
    # tree's power shared out by its sinks
    kinds = sorted(sources) + ["gated", "enable"]
    print()
    print(f"{'flops on':20} " + " ".join(f"{kind:>7}" for kind in kinds) + f" {'tree mW':>8}")
    for unit in [unit for unit, _ in UNITS] + [MACROS, "no sink"]:
        print(f"{unit:20} " + " ".join(f"{flops[unit][kind]:7d}" for kind in kinds) + f" {shared[unit] * 1e3:8.3f}")

    # Compare with the sign-off's figures
    report = json.loads(read_text(run / "report.json"))["figures"]
    placed = [unit for unit, _ in UNITS] + [line for line, _ in ADDED if line not in PHYSICAL]
    compared = {
        "clock_power_mw": every["clock"] * 1e3,
        "sequential_power_mw": every["sequential"] * 1e3,
        "combinational_power_mw": every["combinational"] * 1e3,
        "macro_power_mw": every["macro"] * 1e3,
        "power_mw": sum(every[kind] for kind in POWER_CLASSES) * 1e3,
        "placed_cells": sum(rows[(line, None)]["cells"] for line in placed),
        "cell_area_um2": sum(rows[(line, None)]["area"] for line in placed),
        "macro_area_um2": rows[(MACROS, None)]["area"],
    }
    print()
    mismatches = 0
    for figure, value in compared.items():
        if figure not in report:
            fail(f"{run}/report.json has no figure {figure}")
        difference = value - report[figure]
        within = abs(difference) <= TOLERANCE * max(1.0, abs(report[figure]))
        print(f"{figure:24} {value:14.6f} sign-off {report[figure]:14.6f} difference {difference:+.2e}"
              f" {'ok' if within else 'MISMATCH'}")
        mismatches += not within
    if mismatches:
        fail(f"{mismatches} sums differ from the sign-off's figures")
    step("every sum equals the sign-off's figure")


if __name__ == "__main__":
    main()
