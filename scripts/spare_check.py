#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy

# SPARE GROUPS
# Each group k holds one cell of each slot, named spare_<k>_<slot>. The slot's function is
# its name without a trailing copy number (inv_0 and inv_1 are both inverters).
PARTITION_MIX = {
    "inv": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "and4": "AND4x1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
}
TOP_MIX = {
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "and4": "AND4x1_ASAP7_75t_R",
    "or4": "OR4x1_ASAP7_75t_R",
    "buf": "BUFx4f_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_R",
}
MIXES = {"rlb_port": PARTITION_MIX, "rlb_top": TOP_MIX}
TIE_SLOT = "tie"
TIE_NET = re.compile(r"^spare_(\d+)_low$")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+(?:_\d+)?)$")
COPY_NUMBER = re.compile(r"_\d+$")

# LIMITS
# Every standard cell within 20 um (Manhattan) of a group. The partition's spares take at
# most 7 um2 of its headroom under 58%; the top's take 0.5 to 2% of its standard-cell area.
COVERAGE_LIMIT = 20.0
PARTITION_AREA_LIMIT = 7.0
TOP_SHARE = (0.005, 0.02)

# A group's box stands for its cells in the coverage, so a group must stay compact: at most
# two rows tall and twice its cells' summed width across.
GROUP_ROWS = 2
GROUP_SPREAD = 2.0

# Standard cells are every kit cell but taps, fill and decaps, the spares among them. Banks
# and partitions are left out.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITION_MASTER = "rlb_port"

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
TURNED = {"E", "W", "FE", "FW"}
PIN_PAIR = re.compile(r"\( (\S+) (\S+) \)")
FAULTS_SHOWN = 30


class InputError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def read_lefs(paths):
    """Size and pin directions of every macro."""
    sizes = {}
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing LEF {path}")
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                pin = None
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions


def read_def(path):
    """Design name, units, components with their places, and the spares' pin connections."""
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    design = None
    scale = None
    component_count = None
    component_text = []
    net_count = None
    nets_seen = 0
    section = None
    ended = False
    spare_pins = {}
    tie_nets = {}
    current = None
    connecting = False
    pins = []

    def close_net():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                spare_pins.setdefault((instance, pin), []).append(current)
        if TIE_NET.match(current):
            tie_nets[current] = list(pins)

    with open(path) as stream:
        for line in stream:
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = "after components"
                else:
                    component_text.append(line)
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    if connecting:
                        raise InputError(f"{path}: net {current} has no end")
                    section = "after nets"
                    continue
                text = line.strip()
                if text.startswith("- "):
                    if connecting:
                        raise InputError(f"{path}: net {current} has no end")
                    words = text.split(None, 2)
                    if len(words) < 2:
                        raise InputError(f"{path}: unparsed net '{text[:60]}'")
                    current = words[1]
                    nets_seen += 1
                    connecting = True
                    pins = []
                    text = words[2] if len(words) > 2 else ""
                if connecting:
                    cut = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=-1)
                    part = text if cut < 0 else text[:cut]
                    pins.extend(PIN_PAIR.findall(part))
                    if cut >= 0:
                        connecting = False
                        close_net()
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if not match:
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                component_count = int(match.group(1))
                section = "components"
            elif line.startswith("NETS "):
                match = re.match(r"^NETS (\d+) ;", line)
                if not match:
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                net_count = int(match.group(1))
                section = "nets"
            elif line.startswith("END DESIGN"):
                ended = True
    if design is None or scale is None:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    if section == "components" or component_count is None:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if section == "nets" or net_count is None:
        raise InputError(f"{path}: no complete NETS section")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    if nets_seen != net_count:
        raise InputError(f"{path}: {nets_seen} nets against the count of {net_count}")

    components = []
    for statement in "".join(component_text).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed component '{statement[:60]}'")
        place = PLACEMENT.search(statement)
        if not place:
            raise InputError(f"{path}: component {match.group(1)} is not placed")
        x, y = (int(value) / scale for value in place.group(1, 2))
        components.append((match.group(1).replace("\\", ""), match.group(2), x, y, place.group(3)))
    if len(components) != component_count:
        raise InputError(f"{path}: {len(components)} components against the count of {component_count}")
    return design, components, spare_pins, tie_nets


def box_of(x, y, orientation, size):
    width, height = size
    if orientation in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def nearest(points, boxes):
    """Manhattan distance from each point to the nearest box, 0 inside, and that box's index."""
    distances = numpy.empty(len(points))
    indices = numpy.empty(len(points), dtype=int)
    x0, y0, x1, y1 = (boxes[:, column][None, :] for column in range(4))
    for start in range(0, len(points), 4096):
        px = points[start:start + 4096, 0][:, None]
        py = points[start:start + 4096, 1][:, None]
        dx = numpy.maximum(0.0, numpy.maximum(x0 - px, px - x1))
        dy = numpy.maximum(0.0, numpy.maximum(y0 - py, py - y1))
        distance = dx + dy
        indices[start:start + 4096] = distance.argmin(axis=1)
        distances[start:start + 4096] = distance.min(axis=1)
    return distances, indices


def read_taken(path):
    """Spares that a metal-only revision took, from the spare column of its table."""
    if not Path(path).is_file():
        raise InputError(f"missing table of taken spares {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or "spare" not in lines[0].split("\t"):
        raise InputError(f"{path}: no header with a spare column")
    column = lines[0].split("\t").index("spare")
    taken = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) <= column or not SPARE_NAME.match(fields[column]):
            raise InputError(f"{path}:{number}: unparsed row '{line[:60]}'")
        taken.add(fields[column])
    if not taken:
        raise InputError(f"{path}: no taken spares listed")
    return taken


def check_spares(level, components, spare_pins, tie_nets, sizes, directions, taken=frozenset()):
    """The groups, the map rows and the faults in the groups' contents and connections.
    A taken spare is one that a metal-only revision wired into its logic: its inputs may
    leave the tie net and its output must drive a net."""
    mix = MIXES[level]
    faults = []
    names = {component[0] for component in components}
    for name in sorted(taken - names):
        faults.append(f"{name}: listed as taken, but no such spare")
    groups = {}
    for name, master, x, y, orientation in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in mix:
            faults.append(f"{name} ({master}): not a spare name of the {level} mix ({', '.join(mix)})")
            continue
        group, slot = int(match.group(1)), match.group(2)
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        cells = groups.setdefault(group, {})
        if slot in cells:
            faults.append(f"group {group}: two cells named {name}")
            continue
        cells[slot] = (name, master, x, y, orientation, box_of(x, y, orientation, sizes[master]))

    rows = []
    boxes = {}
    for group in sorted(groups):
        cells = groups[group]
        for slot, master in mix.items():
            if slot not in cells:
                faults.append(f"group {group}: no {slot} spare ({master}), a missing spare class")
            elif cells[slot][1] != master:
                faults.append(f"group {group}: {cells[slot][0]} is {cells[slot][1]}, {master} expected")

        # Compact box
        x0 = min(cell[5][0] for cell in cells.values())
        y0 = min(cell[5][1] for cell in cells.values())
        x1 = max(cell[5][2] for cell in cells.values())
        y1 = max(cell[5][3] for cell in cells.values())
        width = sum(cell[5][2] - cell[5][0] for cell in cells.values())
        height = max(cell[5][3] - cell[5][1] for cell in cells.values())
        boxes[group] = (x0, y0, x1, y1)
        if x1 - x0 > GROUP_SPREAD * width + 1e-6 or y1 - y0 > GROUP_ROWS * height + 1e-6:
            faults.append(f"group {group}: spread over {x1 - x0:.3f} x {y1 - y0:.3f} um, cells {width:.3f} um wide in all")

        # Tie and open outputs
        tie_net = f"spare_{group}_low"
        expected_pins = set()
        for slot, (name, master, x, y, orientation, box) in sorted(cells.items(), key=lambda item: item[1][3:1:-1]):
            state = "free"
            if name in taken:
                state = "taken"
                outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
                if not any(spare_pins.get((name, pin)) for pin in outputs):
                    faults.append(f"{name}: listed as taken, but its output is open")
                for pin, direction in directions.get(master, {}).items():
                    if direction == "INPUT" and spare_pins.get((name, pin)) == [tie_net]:
                        expected_pins.add((name, pin))
                rows.append((group, name, slot, master, x, y, orientation, state))
                continue
            for pin, direction in sorted(directions.get(master, {}).items()):
                nets = spare_pins.get((name, pin), [])
                if direction == "INPUT" or (slot == TIE_SLOT and direction == "OUTPUT"):
                    expected_pins.add((name, pin))
                    if nets != [tie_net]:
                        state = "connected"
                        faults.append(f"{name}/{pin} on {', '.join(nets) or 'no net'}, {tie_net} expected")
                elif direction == "OUTPUT" and nets:
                    state = "connected"
                    faults.append(f"{name}/{pin} drives {', '.join(nets)}, open expected")
            rows.append((group, name, slot, master, x, y, orientation, state))
        if tie_net not in tie_nets:
            faults.append(f"group {group}: no net {tie_net}")
        else:
            others = sorted(set(tie_nets[tie_net]) - expected_pins)
            for instance, pin in others[:5]:
                faults.append(f"{tie_net} also reaches {instance}/{pin}")
            if len(others) > 5:
                faults.append(f"{tie_net} reaches {len(others) - 5} more pins outside its group")
    return groups, boxes, rows, faults


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cell groups to the plan: contents, ties, coverage and area.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of rlb_port or rlb_top")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="technology, cell and bank LEFs")
    parser.add_argument("--level", choices=sorted(MIXES), help="the level that the DEF must hold")
    parser.add_argument("--map", help="spare map to write: each group's cells, masters and places")
    parser.add_argument("--taken", help="table with a spare column: the spares that a metal-only revision took")
    arguments = parser.parse_args()

    try:
        sizes, directions = read_lefs(arguments.lef)
        level, components, spare_pins, tie_nets = read_def(arguments.def_path)
        if level not in MIXES:
            raise InputError(f"{arguments.def_path}: design {level}, rlb_port or rlb_top expected")
        if arguments.level and level != arguments.level:
            raise InputError(f"{arguments.def_path}: design {level}, {arguments.level} expected")
        print(f"input {level} {arguments.def_path} sha256 {digest(arguments.def_path)}")

        centres = []
        names = []
        area = 0.0
        for name, master, x, y, orientation in components:
            if master == PARTITION_MASTER:
                continue
            if master not in sizes:
                raise InputError(f"{arguments.def_path}: no LEF size for {master} ({name})")
            if not STANDARD_CELL.search(master) or PHYSICAL.match(master):
                continue
            x0, y0, x1, y1 = box_of(x, y, orientation, sizes[master])
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
            names.append(name)
            area += (x1 - x0) * (y1 - y0)
        if not centres:
            raise InputError(f"{arguments.def_path}: no standard cells")
        taken = read_taken(arguments.taken) if arguments.taken else frozenset()
        groups, boxes, rows, faults = check_spares(level, components, spare_pins, tie_nets, sizes, directions, taken)
        if taken:
            print(f"taken spares {len(taken)} listed in {arguments.taken}")
    except (InputError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAULT {error}")
        return 1

    if arguments.map:
        with open(arguments.map, "w") as stream:
            stream.write("group\tcell\tfunction\tmaster\tx_um\ty_um\torientation\tstate\n")
            for group, name, slot, master, x, y, orientation, state in rows:
                function = COPY_NUMBER.sub("", slot)
                stream.write(f"{group}\t{name}\t{function}\t{master}\t{x:.3f}\t{y:.3f}\t{orientation}\t{state}\n")

    spares = [cell for cells in groups.values() for cell in cells.values()]
    spare_area = sum((cell[5][2] - cell[5][0]) * (cell[5][3] - cell[5][1]) for cell in spares)
    share = spare_area / area
    print(f"{level}: standard cells are every kit cell but taps, fill and decaps, the spares among them")
    print("figure\tvalue\tlimit")
    print(f"groups\t{len(groups)}\tat least 1")
    print(f"spare cells\t{len(spares)}\t-")
    print(f"spare area (um2)\t{spare_area:.2f}\t{PARTITION_AREA_LIMIT if level == 'rlb_port' else '-'}")
    print(f"standard-cell area (um2)\t{area:.1f}\t-")
    print(f"spare share of it\t{100 * share:.3f}%\t"
          f"{'-' if level == 'rlb_port' else f'{100 * TOP_SHARE[0]:.1f}% to {100 * TOP_SHARE[1]:.1f}%'}")

    if not groups:
        faults.append(f"{level}: no spare groups")
    else:
        points = numpy.array(centres)
        order = sorted(boxes)
        distances, indices = nearest(points, numpy.array([boxes[group] for group in order]))
        worst = int(distances.argmax())
        print(f"largest distance to a group (um)\t{distances[worst]:.2f}\t{COVERAGE_LIMIT:.0f}")
        print(f"  from {names[worst]} at ({points[worst][0]:.3f}, {points[worst][1]:.3f}) to group {order[indices[worst]]}")
        far = numpy.flatnonzero(distances > COVERAGE_LIMIT)
        if len(far):
            faults.append(f"{level}: {len(far)} standard cells farther than {COVERAGE_LIMIT:.0f} um from every group, "
                          f"the farthest {names[worst]} at {distances[worst]:.2f} um")

        print("function\tspares\tlargest distance (um)\tfrom")
        functions = {}
        for cell in spares:
            functions.setdefault(COPY_NUMBER.sub("", SPARE_NAME.match(cell[0]).group(2)), []).append(cell[5])
        for function in sorted({COPY_NUMBER.sub("", slot) for slot in MIXES[level]}):
            if function not in functions:
                print(f"{function}\t0\t-\t-")
                continue
            distances, _ = nearest(points, numpy.array(functions[function]))
            worst = int(distances.argmax())
            print(f"{function}\t{len(functions[function])}\t{distances[worst]:.2f}\t{names[worst]}")

    if level == "rlb_port" and spare_area > PARTITION_AREA_LIMIT:
        faults.append(f"rlb_port: spare area {spare_area:.2f} um2 above {PARTITION_AREA_LIMIT} um2")
    if level == "rlb_top" and not TOP_SHARE[0] <= share <= TOP_SHARE[1]:
        faults.append(f"rlb_top: spare share {100 * share:.3f}% of the standard-cell area outside "
                      f"{100 * TOP_SHARE[0]:.1f}% to {100 * TOP_SHARE[1]:.1f}%")

    for fault in faults[:FAULTS_SHOWN]:
        print(f"FAULT {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"FAULT {len(faults) - FAULTS_SHOWN} more faults")
    print(f"spare check {level} {arguments.def_path}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
