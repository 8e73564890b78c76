#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# TARGETS
# Utilization, layers, chains and pin sides come from the plan's floorplan section.
TARGETS = {
    "rlb_port": {
        "utilization": 0.58,
        "signal_layers": "M2-M6",
        "supply_pin_layer": "M6",
        "scan_chains": 4,
        "sides": {
            "south": ["phy_*", "clk_phy_out", "clk_phy"],
            "north": ["rx_*", "tx_*", "cfg_*", "stat_*", "clk_core", "rst_n", "div_rst_n",
                      "test_mode", "scan_en", "scan_in*", "scan_out*"],
        },
        "centre": {"north": ["clk_core"], "south": ["clk_phy_out", "clk_phy"]},
    },
    "rlb_top": {
        "utilization": 0.52,
        "signal_layers": "M2-M7",
        "supply_pin_layer": "M7",
        "scan_chains": 8,
        "sides": {
            "south": ["phy*"],
            "north": ["fab_*", "apb_*", "clk_core", "pclk", "rst_n", "presetn", "test_mode",
                      "scan_en", "scan_in*", "scan_out*"],
            "west": ["ring_in*"],
            "east": ["ring_out*"],
        },
        "centre": {"north": ["clk_core", "pclk", "rst_n", "presetn"]},
    },
}
# Placement may add up to ten points of repair cells over the planned utilization, as
# its density target allows, and the plan may round three points below it.
UTILIZATION_BELOW = 0.03
UTILIZATION_REPAIR = 0.10
CENTRE_TOLERANCE = 0.05
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.10
CHANNEL_LIMIT = 12.0
BANK_MASTER = "fakeregfile_128x64"
PARTITION_MASTER = "rlb_port"
RING_FLOPS = 384
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.faults = []
        self.passed = []

    def check(self, name, ok, detail):
        if ok:
            self.passed.append(name)
        else:
            self.faults.append(f"{name}: {detail}")


# INPUTS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if (len(words) >= 2 and words[0] == "MACRO") or (len(words) == 2 and words[0] == "SITE"):
                macro = words[1] if words[0] == "MACRO" else "__site__"
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {section} section")
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append(tuple(int(value) / units for value in match.groups()[1:3]) + tuple(int(value) for value in match.groups()[3:5]) + (int(match.group(6)) / units,))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.replace("\n", " ").split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            components[name] = {
                "master": master,
                "status": placed.group(1),
                "x": int(placed.group(2)) / units,
                "y": int(placed.group(3)) / units,
                "orient": placed.group(4),
            }
        else:
            components[name] = {"master": master, "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.replace("\n", " ").split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    design["nets"] = nets

    supply_layers = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", special.group(1)))
    design["supply_layers"] = supply_layers
    return design


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {
        "west": abs(pin["x"] - x0),
        "east": abs(x1 - pin["x"]),
        "south": abs(pin["y"] - y0),
        "north": abs(y1 - pin["y"]),
    }
    return min(distances, key=distances.get)


# CHECKS
def check_settings(report, design, settings, targets):
    report.check("settings utilization", abs(float(settings.get("utilization", -1)) - targets["utilization"]) < 1e-9,
                 f"{settings.get('utilization')} against {targets['utilization']}")
    report.check("settings signal layers", settings.get("signal_layers") == targets["signal_layers"],
                 f"{settings.get('signal_layers')} against {targets['signal_layers']}")
    report.check("settings supply pin layer", settings.get("supply_pin_layer") == targets["supply_pin_layer"],
                 f"{settings.get('supply_pin_layer')} against {targets['supply_pin_layer']}")
    report.check("settings scan chains", settings.get("scan_chains") == str(targets["scan_chains"]),
                 f"{settings.get('scan_chains')} against {targets['scan_chains']}")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        planned = [side for side, patterns in targets["sides"].items() if matches(name, patterns)]
        listed = [side for side in targets["sides"] if matches(name, settings.get(f"pins_{side}", []))]
        report.check(f"settings side of {name}", listed == planned, f"listed on {listed}, planned on {planned}")


def check_utilization(report, level, design, sizes, targets):
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    report.check("cell sizes known", not missing, f"no LEF size for {missing[:5]}")
    if missing:
        return
    x0, y0, x1, y1 = design["die"]
    die_area = (x1 - x0) * (y1 - y0)
    cells = 0.0
    partitions = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"] == PARTITION_MASTER:
            partitions += width * height
        else:
            cells += width * height
    if level == "rlb_port":
        site_width, row_height = sizes["__site__"]
        core = sum(count_x * count_y * site_width * row_height for _, _, count_x, count_y, _ in design["rows"])
        utilization = cells / core
    else:
        utilization = cells / (die_area - partitions)
        width = x1 - x0
        height = y1 - y0
        report.check("aspect ratio", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                     f"{width:.1f} x {height:.1f} um")
    report.check("utilization", -UTILIZATION_BELOW <= utilization - targets["utilization"] <= UTILIZATION_REPAIR,
                 f"{utilization:.3f} against {targets['utilization']}")
    print(f"utilization {utilization:.3f}")


def check_pins(report, design, targets):
    x0, y0, x1, y1 = design["die"]
    low, high = layer_range(targets["signal_layers"])
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            report.check(f"pin {name} placed", False, "not placed")
            continue
        sides = [side for side, patterns in targets["sides"].items() if matches(name, patterns)]
        if len(sides) != 1:
            report.check(f"pin {name} side", False, f"the plan gives it {len(sides)} sides")
            continue
        side = pin_side(pin, design["die"])
        report.check(f"pin {name} side", side == sides[0], f"on the {side} edge, planned on the {sides[0]} edge")
        report.check(f"pin {name} layer", pin["layer"] in LAYER_ORDER and low <= LAYER_ORDER.index(pin["layer"]) <= high,
                     f"on {pin['layer']}")
        for centre_side, names in targets["centre"].items():
            if name in names:
                if centre_side in ("north", "south"):
                    offset = abs(pin["x"] - (x0 + x1) / 2) / (x1 - x0)
                else:
                    offset = abs(pin["y"] - (y0 + y1) / 2) / (y1 - y0)
                report.check(f"pin {name} centre", offset <= CENTRE_TOLERANCE, f"{offset:.2f} of the edge from its centre")


def check_supply(report, design, targets):
    top = LAYER_ORDER.index(targets["supply_pin_layer"])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(f"supply pin {name} layer", pin["layer"] == targets["supply_pin_layer"], f"on {pin['layer']}")
    over = [layer for layer in design["supply_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    report.check("supply layers", not over, f"grid on {over}")
    report.check("supply pins", any(pin["use"] in ("POWER", "GROUND") for pin in design["pins"].values()), "none")


def check_macros(report, level, design, sizes, plan):
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    macros = {name: c for name, c in components.items() if c["master"] in (BANK_MASTER, PARTITION_MASTER)}
    for name, macro in macros.items():
        report.check(f"macro {name} fixed", macro["status"] == "FIXED", macro["status"])
    if level == "rlb_port":
        report.check("no macros", not macros, f"{len(macros)} found")
        return

    # Partitions in a row on the south edge
    partitions = sorted((c for c in components.values() if c["master"] == PARTITION_MASTER), key=lambda c: c["x"])
    report.check("four partitions", len(partitions) == 4, f"{len(partitions)} found")
    if partitions:
        width, height = sizes[PARTITION_MASTER]
        report.check("partitions in a row", len({p["y"] for p in partitions}) == 1, "at different heights")
        report.check("partitions on the south edge", partitions[0]["y"] - y0 <= float(plan["strip_height"]) + 2 * float(plan["top_margin"]),
                     f"{partitions[0]['y'] - y0:.2f} um above it")
        for left, right in zip(partitions, partitions[1:]):
            channel = right["x"] - left["x"] - width
            report.check("partition channel", 0 <= channel <= CHANNEL_LIMIT, f"{channel:.2f} um")
        for partition in partitions:
            report.check("partition orientation", partition["orient"] == "N", partition["orient"])

    # Bank pair of beat i in column i, pin edges facing one channel
    column_left = float(plan["top_margin"]) + float(plan["ring_column"])
    pitch = float(plan["column_pitch"])
    bank_width, bank_height = sizes[BANK_MASTER]
    pairs = {}
    for name, bank in components.items():
        if bank["master"] != BANK_MASTER:
            continue
        found = re.search(r"g_group\\?\[(\d+)\\?\].*g_beat\\?\[(\d+)\\?\]", name)
        if not found:
            report.check(f"bank {name} name", False, "names no group and beat")
            continue
        group, beat = int(found.group(1)), int(found.group(2))
        pairs.setdefault(beat, {})[group] = bank
        left = column_left + beat * pitch
        report.check(f"bank {name} column", left <= bank["x"] and bank["x"] + bank_width <= left + pitch,
                     f"at x {bank['x']:.2f}, column {beat} spans {left:.2f} to {left + pitch:.2f}")
        # The macro's pins are on its west edge in N, and on its east edge mirrored (FN)
        pin_edge = "east" if bank["orient"] == "FN" else "west" if bank["orient"] == "N" else None
        wanted = "east" if group == 0 else "west"
        report.check(f"bank {name} orientation", pin_edge == wanted, f"{bank['orient']} puts its pins on the {pin_edge} edge")
    report.check("sixteen banks", sum(len(pair) for pair in pairs.values()) == 16, "not sixteen")
    for beat, pair in pairs.items():
        if 0 in pair and 1 in pair:
            report.check(f"bank pair {beat} side by side", pair[0]["x"] < pair[1]["x"] and pair[0]["y"] == pair[1]["y"],
                         "even bank not west of the odd bank at the same height")

    # Fabric data of beat i above column i
    for name, pin in design["pins"].items():
        found = re.match(r"fab_(tx|rx)_data\[(\d+)\]$", name)
        if found and pin["x"] is not None:
            beat = int(found.group(2)) // 64
            left = column_left + beat * pitch
            report.check(f"pin {name} column", left <= pin["x"] <= left + pitch, f"at x {pin['x']:.2f}")


def check_ring(report, level, design, sizes, plan):
    """Each ring stage's flops inside its column at the die's west or east edge, across the band."""
    if level != "rlb_top":
        return
    x0, y0, x1, y1 = design["die"]
    margin, column = float(plan["top_margin"]), float(plan["ring_column"])
    band_low = float(plan["band_bottom"])
    band_high = float(plan["band_bottom"]) + float(plan["band_height"]) - margin
    columns = {"west": (x0 + margin, x0 + margin + column), "east": (x1 - margin - column, x1 - margin)}
    for side, (low, high) in columns.items():
        flops = {name: cell for name, cell in design["components"].items()
                 if name.startswith(f"u_ring_{side}.") and cell["master"].startswith(("SDFH", "DFFH"))}
        report.check(f"ring {side} flops", len(flops) == RING_FLOPS, f"{len(flops)} found, {RING_FLOPS} planned")
        outside = []
        for name, cell in sorted(flops.items()):
            if cell["status"] == "UNPLACED" or cell["master"] not in sizes:
                outside.append((name, "unplaced or of unknown size"))
                continue
            width, height = sizes[cell["master"]]
            gap = max(low - cell["x"], cell["x"] + width - high, band_low - cell["y"], cell["y"] + height - band_high, 0.0)
            if gap > 1e-6:
                outside.append((name, f"{gap:.3f} um outside"))
        report.check(f"ring {side} flops in their column", not outside,
                     f"{len(outside)} outside {low:.3f} to {high:.3f} um, such as {outside[0][0]} ({outside[0][1]})" if outside else "")


def check_keepouts(report, level, design, sizes):
    components = design["components"]
    x0, y0, x1, y1 = design["die"]
    macros = [c for c in components.values() if c["master"] in (BANK_MASTER, PARTITION_MASTER)]
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))
    outside = 0
    overlapping = 0
    for component in components.values():
        if component["master"] in (BANK_MASTER, PARTITION_MASTER) or component.get("x") is None:
            continue
        width, height = sizes[component["master"]]
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + width, cy0 + height
        if cx0 < x0 or cy0 < y0 or cx1 > x1 or cy1 > y1:
            outside += 1
        centre_x, centre_y = (cx0 + cx1) / 2, (cy0 + cy1) / 2
        for bx0, by0, bx1, by1 in boxes:
            if bx0 < centre_x < bx1 and by0 < centre_y < by1:
                overlapping += 1
                break
    report.check("cells inside the die", outside == 0, f"{outside} outside")
    report.check("cells off the macros", overlapping == 0, f"{overlapping} cells centred over a macro")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    report.check("cells placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}")


def reach_through_repeaters(net, net_loads, pin_net, components, scan_flops, depth=64):
    reached = set()
    loads = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for inst, pin in net_loads.get(current, []):
                reached.add((inst, pin))
                if pin == "SI" and inst in scan_flops:
                    loads.append((inst, pin))
                elif pin == "A" and inst in components and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    output = pin_net.get((inst, "Y"))
                    if output is not None:
                        following.append(output)
        frontier = following
    return reached, loads


def check_scan(report, level, design, targets):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    net_loads = {}
    for net, connections in design["nets"].items():
        net_loads[net] = connections

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check("every flop a scan flop", not plain_flops, f"{len(plain_flops)} plain, such as {plain_flops[:3]}")

    seen = set()
    chains = targets["scan_chains"]
    for chain in range(chains):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            report.check(f"chain {chain}", False, "scan_in has no net")
            continue
        net = start
        length = 0
        last = None
        ended = False
        for _ in range(len(components) + 2):
            # Repair buffers and inverters may stand between two links of a chain
            reached, loads = reach_through_repeaters(net, net_loads, pin_net, components, scan_flops)
            if ("PIN", f"scan_out[{chain}]") in reached:
                ended = True
                break
            if len(loads) != 1:
                break
            inst = loads[0][0]
            if inst in seen:
                break
            seen.add(inst)
            length += 1
            last = inst
            net = pin_net.get((inst, "QN"))
            if net is None:
                break
        report.check(f"chain {chain} reaches scan_out", ended and length > 0, f"broken after {length} flops")
        report.check(f"chain {chain} end", last is None or "first_stage" not in last, f"ends on {last}")
        print(f"chain {chain}: {length} flops")
    # Spare flops stay out of the chains by name: their clock and inputs are tied until a
    # revision takes one, and a chain through them would have to be rewired by that revision.
    spares = sorted(inst for inst in scan_flops - seen if inst.split("/")[-1].startswith("spare_"))
    print(f"spare flops left out of the chains: {len(spares)}")
    missing = scan_flops - seen - set(spares)
    report.check("every scan flop in a chain", not missing, f"{len(missing)} outside, such as {sorted(missing)[:3]}")

    if level == "rlb_top":
        partitions = sorted(name for name, c in components.items() if c["master"] == PARTITION_MASTER)
        for index, partition in enumerate(partitions):
            for chain in range(4):
                bit = chains + 4 * index + chain
                in_reached, _ = reach_through_repeaters(pin_net.get(("PIN", f"scan_in[{bit}]")), net_loads, pin_net, components, scan_flops)
                out_reached, _ = reach_through_repeaters(pin_net.get((partition, f"scan_out[{chain}]")), net_loads, pin_net, components, scan_flops)
                report.check(f"{partition} chain {chain} in", (partition, f"scan_in[{chain}]") in in_reached,
                             f"scan_in[{bit}] does not reach it")
                report.check(f"{partition} chain {chain} out", ("PIN", f"scan_out[{bit}]") in out_reached,
                             f"it does not reach scan_out[{bit}]")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--only", action="append", default=[],
                        choices=["settings", "utilization", "pins", "supply", "macros", "keepouts", "scan", "ring"])
    arguments = parser.parse_args()

    targets = TARGETS[arguments.level]
    settings = read_settings(arguments.settings)
    plan = read_settings(arguments.plan)
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    report = Report()
    wanted = set(arguments.only) or {"settings", "utilization", "pins", "supply", "macros", "keepouts", "scan", "ring"}

    if "settings" in wanted:
        check_settings(report, design, settings, targets)
    if "utilization" in wanted:
        check_utilization(report, arguments.level, design, sizes, targets)
    if "pins" in wanted:
        check_pins(report, design, targets)
    if "supply" in wanted:
        check_supply(report, design, targets)
    if "macros" in wanted:
        check_macros(report, arguments.level, design, sizes, plan)
    if "ring" in wanted:
        check_ring(report, arguments.level, design, sizes, plan)
    if "keepouts" in wanted:
        check_keepouts(report, arguments.level, design, sizes)
    if "scan" in wanted:
        check_scan(report, arguments.level, design, targets)

    for fault in report.faults:
        print(f"FAIL {fault}")
    print(f"{len(report.passed)} passed, {len(report.faults)} failed")
    return 1 if report.faults or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
