#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# The specification's targets
SLVT_LIMIT = 0.28
UTILIZATION = {"rlb_port": 0.58, "rlb_top": 0.52}
PARTITION_MASTER = "rlb_port"
PARTITIONS = 4

# Physical cells carry no logic and no threshold of their own. Taps count in the area, fill
# does not.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Spare cells count in the area like any other cell, and their share is printed beside it
SPARE = re.compile(r"^spare_\d+_")


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing LEF {path}")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1] if words[0] == "MACRO" else None
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section or not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path} lacks UNITS, DIEAREA, COMPONENTS or END DESIGN")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", text, re.M)

    components = []
    body = section.group(2)
    statements = [part.strip() for part in body.split(";") if part.strip()]
    for statement in statements:
        match = re.match(r"^- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed component '{statement[:60]}'")
        components.append((match.group(1), match.group(2)))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components against the count of {section.group(1)}")
    return {"die": (x1 - x0) * (y1 - y0), "rows": rows, "components": components}


def measure(level, path, sizes):
    design = read_def(path)
    missing = sorted({master for _, master in design["components"] if master not in sizes})
    if missing:
        raise InputError(f"{path}: no LEF size for {', '.join(missing[:5])}")

    cells = 0
    slvt = 0
    area = 0.0
    partitions = 0.0
    spares = 0
    spare_area = 0.0
    for name, master in design["components"]:
        width, height = sizes[master]
        if master == PARTITION_MASTER:
            partitions += width * height
            continue
        if FILL.match(master):
            continue
        area += width * height
        if SPARE.match(name):
            spares += 1
            spare_area += width * height
        if STANDARD_CELL.search(master) and not PHYSICAL.match(master):
            cells += 1
            slvt += bool(SLVT.search(master))

    if level == "rlb_port":
        row_area = 0.0
        for site_name, count_x, count_y in design["rows"]:
            site_width, site_height = sizes_of_site(site_name)
            row_area += int(count_x) * int(count_y) * site_width * site_height
        if row_area <= 0:
            raise InputError(f"{path}: no rows")
        available = row_area
    else:
        if partitions == 0:
            raise InputError(f"{path}: no {PARTITION_MASTER} instance")
        available = design["die"] - partitions
    if cells == 0:
        raise InputError(f"{path}: no standard cells")
    return {"cells": cells, "slvt": slvt, "area": area, "available": available, "spares": spares, "spare_area": spare_area}


SITES = {}


def sizes_of_site(name):
    if name not in SITES:
        raise InputError(f"no LEF size for site {name}")
    return SITES[name]


def read_sites(paths):
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                site = words[1]
            elif len(words) >= 2 and words[0] in ("MACRO", "END"):
                site = None
            elif site and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                SITES[site] = (float(words[1]), float(words[3].rstrip(";")))


# The specification's utilization is read on the placed design, after placement and its
# repair and before the clock tree. The routed figure is printed beside it and not judged.
# The SLVT share is judged on both.
STAGES = [("placed", True), ("routed", False)]


def main():
    parser = argparse.ArgumentParser(description="Hold each level to the specification's SLVT share and utilization.")
    parser.add_argument("--port-def", help="placed DEF of the partition")
    parser.add_argument("--top-def", help="placed DEF of the top")
    parser.add_argument("--port-final-def", help="routed DEF of the partition")
    parser.add_argument("--top-final-def", help="routed DEF of the top")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell, bank and technology LEFs")
    parser.add_argument("--partition-lef", help="the partition abstract that the top's placement read")
    parser.add_argument("--partition-final-lef", help="the partition abstract that the top's routing read")
    arguments = parser.parse_args()
    inputs = {
        ("rlb_port", "placed"): (arguments.port_def, None),
        ("rlb_top", "placed"): (arguments.top_def, arguments.partition_lef),
        ("rlb_port", "routed"): (arguments.port_final_def, None),
        ("rlb_top", "routed"): (arguments.top_final_def, arguments.partition_final_lef),
    }
    if not any(path for path, _ in inputs.values()):
        parser.error("give at least one DEF")

    faults = []
    results = {}
    try:
        sizes = read_lef_sizes(arguments.lef)
        read_sites(arguments.lef)
        for (level, stage), (path, partition_lef) in inputs.items():
            if not path:
                continue
            # Each stage's top takes the partition footprint from its own abstract
            stage_sizes = dict(sizes)
            if level == "rlb_top":
                if not partition_lef:
                    raise InputError(f"the {stage} top needs the partition abstract that its stage read")
                stage_sizes.update(read_lef_sizes([partition_lef]))
            results[(level, stage)] = measure(level, path, stage_sizes)
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
            print(f"input {level} {stage} {path} sha256 {digest}")
    except (InputError, OSError, ValueError) as error:
        print(f"FAULT {error}")
        return 1

    print("level\tstage\tcells\tSLVT cells\tSLVT share\tlimit\tcell area (um2)\tarea (um2)\tutilization\ttarget\t"
          "spare cells\tspare area (um2)\tutilization by spares")
    for stage, judged in STAGES:
        for level in UTILIZATION:
            if (level, stage) not in results:
                continue
            result = results[(level, stage)]
            share = result["slvt"] / result["cells"]
            utilization = result["area"] / result["available"]
            target = f"{UTILIZATION[level]:.2f}" if judged else "reported"
            print(f"{level}\t{stage}\t{result['cells']}\t{result['slvt']}\t{share:.3f}\t{SLVT_LIMIT:.2f}\t{result['area']:.1f}\t"
                  f"{result['available']:.1f}\t{utilization:.3f}\t{target}\t{result['spares']}\t{result['spare_area']:.2f}\t"
                  f"{result['spare_area'] / result['available']:.4f}")
            if share > SLVT_LIMIT:
                faults.append(f"{level} {stage} SLVT share {share:.3f} above {SLVT_LIMIT:.2f}")
            if judged and utilization > UTILIZATION[level]:
                faults.append(f"{level} {stage} utilization {utilization:.3f} above {UTILIZATION[level]:.2f}")

        if ("rlb_port", stage) in results and ("rlb_top", stage) in results:
            port = results[("rlb_port", stage)]
            top = results[("rlb_top", stage)]
            cells = PARTITIONS * port["cells"] + top["cells"]
            slvt = PARTITIONS * port["slvt"] + top["slvt"]
            print(f"design\t{stage}\t{cells}\t{slvt}\t{slvt / cells:.3f}\t{SLVT_LIMIT:.2f}")
            if slvt / cells > SLVT_LIMIT:
                faults.append(f"design {stage} SLVT share {slvt / cells:.3f} above {SLVT_LIMIT:.2f}")

    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
