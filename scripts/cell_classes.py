#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# CLASSES
# Rows in table order. The cell totals leave out taps and the classes kept apart.
CLASSES = ["logic", "scan flops", "other sequential", "clock gates", "port buffers", "clock tree",
           "hold cells", "repair cells", "ties", "spares", "taps"]
APART = ["fill", "banks", "partitions"]
NOT_IN_CELLS = {"taps"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
DELAY_CELL = re.compile(r"^HB\d")
TIE = re.compile(r"^TIE")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
BANK = re.compile(r"^fakeregfile_")

# Names that synthesis gives: its own numbered cells, registers named after the RTL
# signal with the cell type behind a dollar sign, and cells that the RTL places by
# hand inside a wrapper. The scan swap keeps a flop's name, and an inverter that it adds
# behind a flop takes the flop's name with _q.
SYNTH_NUMBERED = re.compile(r"^_\d+_$")
SYNTH_REGISTER = re.compile(r"\$_[A-Z0-9_]+_(_q)?$")
SYNTH_WRAPPER = re.compile(r"^([A-Za-z_]\w*(\[\d+\])*\.)+u_\w+$")
RTL_CLOCK_BUFFER = re.compile(r"clock_buffer\.u_buf$")

# Names that the flow gives
PORT_NAMES = re.compile(r"^(port_buffer_?\d+|partition_input_pad\d+)$")
CLOCK_NAMES = re.compile(r"^(clkbuf_\w+|clkload\d+|delaybuf_?\d+|clk_\w+_delay\d+|clk_phy_out_driver\d*|divider_scan_out\d*|partition_clock_root\d*)$")
HOLD_NAMES = re.compile(r"^hold\d+$")
# Gates and buffers of the receive mask ECO, which builds the change's logic by hand
ECO_LOGIC_NAMES = re.compile(r"^rx_mask_\w+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|clone|gain|buffer|remap|input|output)\d+$")

# The spare groups: spare_<group>_<function>, the tie and the flop among them, whatever the
# cell's master. A spare keeps its name when a metal revision takes it into the logic.
SPARE_NAMES = re.compile(r"^spare_\d+_(inv(_\d+)?|nand2|nor2|aoi21|oai21|xor2|and4|or4|buf|flop|tie)$")

# The tie repair names each new tie after the cell it feeds, with a number
TIE_REPAIR = re.compile(r"_\d+$")
TAP_NAMES = re.compile(r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_|TAP_)")
FILL_NAMES = re.compile(r"^FILLER_")


class InputError(Exception):
    pass


def synthesized(name):
    return bool(SYNTH_NUMBERED.match(name) or SYNTH_REGISTER.search(name) or SYNTH_WRAPPER.match(name))


def classify(name, master, partition):
    """The one class that takes an instance, or an error that says why none or several do."""
    standard = bool(STANDARD_CELL.search(master))
    synth = synthesized(name) and standard
    repair_name = bool(REPAIR_NAMES.match(name))
    base = STANDARD_CELL.sub("", master)
    rtl_clock = synth and bool(RTL_CLOCK_BUFFER.search(name))
    plain_synth = synth and not rtl_clock and not TIE.match(base)
    spare = standard and bool(SPARE_NAMES.match(name))
    takes = {
        "fill": bool(FILL.match(base)),
        "taps": bool(TAP.match(base)),
        "ties": bool(TIE.match(base)) and not spare,
        "spares": spare,
        "banks": bool(BANK.match(master)),
        "partitions": master == partition,
        "port buffers": bool(PORT_NAMES.match(name)),
        "clock tree": bool(CLOCK_NAMES.match(name)) or rtl_clock,
        "hold cells": bool(HOLD_NAMES.match(name)) or (repair_name and bool(DELAY_CELL.match(base))),
        "repair cells": repair_name and not DELAY_CELL.match(base),
        "scan flops": plain_synth and bool(SCAN_FLOP.match(base)),
        "other sequential": plain_synth and bool(SEQUENTIAL.match(base)),
        "clock gates": plain_synth and bool(CLOCK_GATE.match(base)),
        "logic": (plain_synth and not (SCAN_FLOP.match(base) or SEQUENTIAL.match(base) or CLOCK_GATE.match(base)))
                 or (standard and bool(ECO_LOGIC_NAMES.match(name))),
    }
    chosen = [label for label, taken in takes.items() if taken]
    if len(chosen) != 1:
        return None, f"{name} ({master}): {'no class' if not chosen else 'classes ' + ', '.join(chosen)}"
    label = chosen[0]

    # Cells classed by their master still need a name that the flow or synthesis gives
    if label == "fill" and not FILL_NAMES.match(name):
        return None, f"{name} ({master}): fill cell with a name no step gives"
    if label == "taps" and not TAP_NAMES.match(name):
        return None, f"{name} ({master}): tap cell with a name no step gives"
    if label == "ties" and not (synthesized(name) or TIE_REPAIR.search(name)):
        return None, f"{name} ({master}): tie cell with a name no step gives"
    return label, None


def read_sizes(paths):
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
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_def(path):
    """Instance name and master of every component, names without their escapes."""
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    declared = None
    statements = []
    text = []
    ended = False
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            text.append(line)
    if declared is None or not ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    for statement in "".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)", statement)
        if not match:
            raise InputError(f"{path}: unparsed component '{statement[:60]}'")
        statements.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(statements) != declared:
        raise InputError(f"{path}: {len(statements)} components against the count of {declared}")
    return statements


VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_verilog(path, module):
    """Instances of one module of a flat netlist: cell name first, then instance name."""
    if not Path(path).is_file():
        raise InputError(f"missing netlist {path}")
    instances = []
    inside = False
    found = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0]
            if not inside:
                match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
                if not match or match.group(1) != module:
                    continue
                inside = found = True
                statement = ""
            if re.match(r"^\s*endmodule", line):
                inside = False
                continue
            statement += line
            if ";" not in line:
                continue
            for part in statement.split(";")[:-1]:
                words = part.split()
                if not words or words[0] in VERILOG_WORDS:
                    continue
                match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", part, re.S)
                if not match:
                    raise InputError(f"{path}: unparsed statement '{' '.join(words)[:60]}'")
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
            statement = statement.split(";")[-1]
    if not found:
        raise InputError(f"{path}: no module {module}")
    if inside:
        raise InputError(f"{path}: module {module} has no end")
    return instances


def count(instances, sizes, partition):
    counts = {label: 0 for label in CLASSES + APART}
    areas = {label: 0.0 for label in CLASSES + APART}
    unknown = []
    unsized = set()
    for name, master in instances:
        label, fault = classify(name, master, partition)
        if fault:
            unknown.append(fault)
            continue
        if master not in sizes:
            unsized.add(master)
            continue
        counts[label] += 1
        areas[label] += sizes[master]
    return counts, areas, unknown, sorted(unsized)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


class StageAction(argparse.Action):
    """Keeps --stage and --absent in the order given, as the table's columns."""

    def __call__(self, parser, namespace, value, option):
        stage, _, detail = value.partition("=")
        if not stage or not detail:
            parser.error(f"{option} takes STAGE=VALUE, not '{value}'")
        columns = getattr(namespace, "columns", None) or []
        columns.append((stage, detail, option == "--absent"))
        namespace.columns = columns


def totals(counts, areas):
    cells = sum(counts[label] for label in CLASSES if label not in NOT_IN_CELLS)
    area = sum(areas[label] for label in CLASSES if label not in NOT_IN_CELLS)
    return cells, area, cells + counts["taps"], area + areas["taps"]


def table_rows(columns, results):
    """Rows of class, then cells and area per stage; an absent stage gives its reason."""
    rows = []
    labels = [(label, label) for label in CLASSES] + [("cells, taps aside", "total"), ("cells and taps", "taps total")] + \
        [(label, label) for label in APART]
    for title, label in labels:
        row = [title]
        for stage, _, absent in columns:
            if absent:
                row += ["none", "none"]
                continue
            counts, areas = results[stage]
            cells, area, with_taps, with_taps_area = totals(counts, areas)
            if label == "total":
                row += [str(cells), f"{area:.1f}"]
            elif label == "taps total":
                row += [str(with_taps), f"{with_taps_area:.1f}"]
            else:
                row += [str(counts[label]), f"{areas[label]:.1f}"]
        rows.append(row)
    return rows


def write_rst(path, level, columns, rows):
    lines = []
    for heading, offset in (("Cells", 1), ("Cell area (um2)", 2)):
        lines += [f".. list-table:: {level}, {heading.lower()} by class and stage", "   :header-rows: 1", "   :stub-columns: 1", ""]
        lines.append("   * - Class")
        for stage, detail, absent in columns:
            lines.append(f"     - {stage}")
        for row in rows:
            lines.append(f"   * - {row[0]}")
            for index, (stage, detail, absent) in enumerate(columns):
                lines.append(f"     - {detail if absent else row[2 * index + offset]}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Count a level's instances by class at each stage of the flow.")
    parser.add_argument("--level", required=True, help="module name, also the DESIGN of each DEF")
    parser.add_argument("--synth", help="synthesized netlist, the synthesis column")
    parser.add_argument("--stage", action=StageAction, metavar="STAGE=DEF", help="a stage's DEF, one column each, in order")
    parser.add_argument("--absent", action=StageAction, metavar="STAGE=REASON", help="a stage that this level does not have")
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--partition", default="rlb_port", help="master of the hardened partition")
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    arguments = parser.parse_args()
    columns = getattr(arguments, "columns", None) or []
    if arguments.synth:
        columns.insert(0, ("synthesis", arguments.synth, False))
    if not any(not absent for _, _, absent in columns):
        parser.error("give --synth or at least one --stage")

    results = {}
    faults = []
    try:
        sizes = read_sizes(arguments.lef)
        for stage, path, absent in columns:
            if absent:
                print(f"# {stage}: {path}")
                continue
            if stage == "synthesis":
                instances = read_verilog(path, arguments.level)
            else:
                instances = read_def(path)
            print(f"# {stage}: {path} sha256 {digest(path)}, {len(instances)} instances")
            counts, areas, unknown, unsized = count(instances, sizes, arguments.partition)
            if unknown:
                faults.append(f"{stage}: {len(unknown)} instances that no class takes")
                for fault in unknown[:20]:
                    faults.append(f"{stage}: {fault}")
            if unsized:
                faults.append(f"{stage}: no LEF size for {', '.join(unsized[:5])}")
            results[stage] = (counts, areas)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAULT {error}")
        return 1

    rows = table_rows(columns, results)
    header = ["class"]
    for stage, _, _ in columns:
        header += [f"{stage} cells", f"{stage} area (um2)"]
    text = "\n".join("\t".join(row) for row in [header] + rows) + "\n"
    print(text, end="")
    if not faults:
        if arguments.tsv:
            Path(arguments.tsv).write_text(text)
        if arguments.rst:
            write_rst(arguments.rst, arguments.level, columns, rows)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"cell classes {arguments.level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
