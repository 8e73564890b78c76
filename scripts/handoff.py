#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay", "set_clock_latency", "set_max_delay", "set_min_delay")
FLAGS = ("-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-source", "-early", "-late",
         "-network_latency_included", "-source_latency_included")
CORNER_CONDITION = re.compile(
    r'^if \{\[info exists ::env\(SIGNOFF_ROLE\)\] && \$::env\(SIGNOFF_ROLE\) eq "(\w+)"\} \{$')


class InputError(Exception):
    pass


# TCL WORDS
def split_words(text, where):
    """Words of one Tcl command, with braces, quotes and brackets kept whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        depth = {"{": 0, "[": 0}
        quoted = False
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and depth["{"] == 0 and depth["["] == 0:
                quoted = not quoted
            elif char in "{[":
                depth[char] += 1
            elif char == "}":
                depth["{"] -= 1
            elif char == "]":
                depth["["] -= 1
            elif char.isspace() and not quoted and depth["{"] == 0 and depth["["] == 0:
                break
            index += 1
        if quoted or depth["{"] != 0 or depth["["] != 0:
            raise InputError(f"{where}: unbalanced quote, brace or bracket")
        words.append(text[start:index])
    return words


def unwrap(word):
    if len(word) >= 2 and word[0] + word[-1] in ("{}", '""'):
        return word[1:-1]
    return word


# VALUES
# A variable holds ports, a clock reference, or a number that may differ by corner.
def port_list(word, variables, where):
    if word.startswith("$") and variables.get(word[1:], ("",))[0] == "ports":
        return variables[word[1:]][1]
    found = re.fullmatch(r"\[get_ports (.+)\]", word)
    if found:
        inner = split_words(found.group(1), where)
        if len(inner) == 1 and "$" not in inner[0] and not re.search(r"\[[A-Za-z_]", unwrap(inner[0])):
            return " ".join(unwrap(inner[0]).split())
    raise InputError(f"{where}: '{word}' is not a port list")


def clock_name(word, where):
    found = re.fullmatch(r"\[get_clocks (\w+)\]", word)
    if found:
        return found.group(1)
    raise InputError(f"{where}: '{word}' is not a clock")


def number(word, variables, corner, where):
    if re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", word):
        return float(word)
    if word.startswith("$") and variables.get(word[1:], ("",))[0] == "number":
        values = variables[word[1:]][1]
        return values.get(corner, values["default"])
    found = re.fullmatch(r"\[expr \{([-+*/(). 0-9]+)\}\]", word)
    if found:
        return float(eval(found.group(1), {"__builtins__": {}}))
    raise InputError(f"{where}: '{word}' is not a number")


def corners_of(words, variables):
    """The corners at which the words' numbers differ, or 'all'."""
    for word in words:
        if word.startswith("$") and variables.get(word[1:], ("",))[0] == "number":
            if len(variables[word[1:]][1]) > 1:
                return CORNERS
    return ("all",)


# DELAY COMMANDS
def delay_rows(command, words, variables, mode, where):
    rows = []
    options = {}
    flags = set()
    positional = []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("{*}$"):
            name = word[4:]
            if variables.get(name, ("",))[0] != "reference":
                raise InputError(f"{where}: {name} is not a clock reference")
            options.update(variables[name][1])
        elif word in ("-clock", "-reference_pin"):
            if index + 1 >= len(words):
                raise InputError(f"{where}: {word} without a value")
            options[word] = unwrap(words[index + 1])
            index += 1
        elif word in FLAGS:
            flags.add(word)
        elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
            raise InputError(f"{where}: unknown option {word}")
        else:
            positional.append(word)
        index += 1

    if command == "set_clock_latency":
        if len(positional) != 2 or "-source" not in flags:
            raise InputError(f"{where}: not a source latency on one clock")
        clock = clock_name(positional[1], where)
        for corner in corners_of(positional[:1], variables):
            value = number(positional[0], variables, corner, where)
            rows.append((mode, f"clock {clock}", "clock source latency", clock, "clock source", corner, value, value))
        return rows

    if command in ("set_max_delay", "set_min_delay"):
        raise InputError(f"{where}: {command} is a path bound, not a port budget")
    if len(positional) != 2:
        raise InputError(f"{where}: expected a delay and a port list, found {len(positional)} words")
    if "-clock" not in options:
        raise InputError(f"{where}: no clock")
    if flags - {"-max", "-min", "-add_delay"}:
        raise InputError(f"{where}: edge options {' '.join(sorted(flags))} are not tabulated")
    ports = port_list(positional[1], variables, where)
    direction = "input" if command == "set_input_delay" else "output"
    reference = "register mean" if "-reference_pin" in options else "clock pin"
    sides = [side for side in ("-min", "-max") if side in flags] or ["-min", "-max"]
    for corner in corners_of(positional[:1], variables):
        value = number(positional[0], variables, corner, where)
        rows.append((mode, ports, direction, options["-clock"], reference, corner,
                     value if "-min" in sides else None, value if "-max" in sides else None))
    return rows


def read_budgets(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing {path}")
    found = re.fullmatch(r"\w+\.(\w+)\.sdc", path.name)
    if not found:
        raise InputError(f"{path}: name is not LEVEL.MODE.sdc")
    mode = found.group(1)

    # Continued lines joined, numbered by their first line
    lines = []
    pending = ""
    for number_, text in enumerate(path.read_text().splitlines(), start=1):
        if not pending:
            first = number_
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        lines.append((first, (pending + text).strip()))
        pending = ""
    if pending:
        raise InputError(f"{path}: ends inside a continued line")

    variables = {}
    rows = []
    units = None
    corner = "default"
    skipped_depth = 0
    for line_number, text in lines:
        where = f"{path} line {line_number}"
        if not text or text.startswith("#"):
            continue
        sets_delay = any(re.search(rf"\b{command}\b", text) for command in DELAY_COMMANDS)

        # Blocks: a corner's values, or anything else, which may hold no delay
        if skipped_depth:
            if sets_delay:
                raise InputError(f"{where}: a delay inside a block that this script does not follow: {text}")
            skipped_depth += text.count("{") - text.count("}")
            continue
        if text == "}":
            if corner == "default":
                raise InputError(f"{where}: a closing brace outside any block")
            corner = "default"
            continue
        condition = CORNER_CONDITION.match(text)
        if condition:
            if corner != "default" or condition.group(1) not in CORNERS:
                raise InputError(f"{where}: unexpected condition: {text}")
            corner = condition.group(1)
            continue
        if text.endswith("{"):
            if sets_delay:
                raise InputError(f"{where}: a delay inside a block that this script does not follow: {text}")
            skipped_depth = text.count("{") - text.count("}")
            continue

        words = split_words(text, where)
        command = words[0]
        if command == "set_cmd_units":
            if "-time" not in words:
                raise InputError(f"{where}: no time unit")
            units = words[words.index("-time") + 1]
            if units not in ("ps", "ns"):
                raise InputError(f"{where}: time unit {units}")
            continue
        if command == "set" and len(words) == 3:
            name, value = words[1], words[2]
            if value.startswith("[get_ports "):
                variables[name] = ("ports", port_list(value, variables, where))
            elif re.fullmatch(r"\[at_mean_arrival \w+\]", value):
                clock = value[len("[at_mean_arrival "):-1]
                variables[name] = ("reference", {"-clock": clock, "-reference_pin": "mean"})
            elif re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", value):
                values = variables[name][1] if variables.get(name, ("",))[0] == "number" else {}
                values = dict(values)
                values[corner] = float(value)
                if corner == "default":
                    values = {"default": float(value)}
                variables[name] = ("number", values)
            else:
                variables[name] = ("other", value)
            continue
        if command in DELAY_COMMANDS:
            if units is None:
                raise InputError(f"{where}: a delay before set_cmd_units names the time unit")
            if corner != "default":
                raise InputError(f"{where}: a delay inside a corner's block")
            scale = 1000.0 if units == "ns" else 1.0
            for row in delay_rows(command, words[1:], variables, mode, where):
                rows.append(row[:6] + tuple(None if value is None else value * scale for value in row[6:]))
            continue
        if sets_delay or re.match(r"set_\w*(delay|latency)", command):
            raise InputError(f"{where}: unparsed line that sets a delay: {text}")
    if skipped_depth or corner != "default":
        raise InputError(f"{path}: ends inside a block")
    if not rows:
        raise InputError(f"{path}: no port budget found")
    return rows


def merge(rows):
    """One row per ports, direction, clock, reference and corner, with its minimum and maximum."""
    merged = {}
    for mode, ports, direction, clock, reference, corner, least, most in rows:
        key = (mode, ports, direction, clock, reference, corner)
        old_least, old_most = merged.get(key, (None, None))
        merged[key] = (least if least is not None else old_least, most if most is not None else old_most)
    return merged


def format_ps(value):
    if value is None:
        return ""
    return f"{value:g}"


def budgets(arguments):
    rows = []
    for path in arguments.sdc:
        rows.extend(read_budgets(path))
    header = ["mode", "ports", "direction", "clock", "reference", "corner", "min (ps)", "max (ps)"]
    lines = ["\t".join(header)]
    for key, (least, most) in merge(rows).items():
        lines.append("\t".join(list(key) + [format_ps(least), format_ps(most)]))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    for path in arguments.sdc:
        print(f"# {path} sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]}", file=sys.stderr)
    return 0


# README
def sha(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


VIEWS = [
    ("{level}.gds", "GDS of the final layout"),
    ("{level}.lef", "abstract, every routing layer of the level blocked over its die"),
    ("{level}_slow.lib", "timing view, SS corner (0.63 V, 100 C)"),
    ("{level}_typical.lib", "timing view, TT corner"),
    ("{level}_fast.lib", "timing view, FF corner"),
    ("{level}.v", "netlist of the final layout"),
    ("{level}.spef", "parasitics of the final layout, for every corner"),
    ("{level}.func.sdc", "constraints, mode func"),
    ("{level}.shift.sdc", "constraints, mode shift"),
]


def readme(arguments):
    folder = Path(arguments.dir)
    lines = [
        "Ashikaga-RLB hand-off views",
        "===========================",
        "",
        "The views of both levels, ``rlb_port`` (the port partition, placed four",
        "times) and ``rlb_top``, taken from their final layouts. Times are in ps and",
        "capacitances in fF.",
        "",
        "- The top's GDS holds the four partitions merged from their own GDS. The",
        "  banks (``fakeregfile_128x64``) are placed as the kit gives them. The kit",
        "  ships the bank as an abstract only, so the bank's cell is empty in the GDS",
        "  and its layout must come from the memory's own delivery.",
        "- Each level has one extraction. The kit has one set of RC rules, so the",
        "  one SPEF serves the SS, TT and FF corners alike.",
        "- The banks have one timing view in the kit (typical). The top's SDC times",
        "  them at every corner under a doubled derate.",
        "- The partition's SDC files carry its port budgets, which the top's",
        "  layout was built to meet. ``rlb_port_budgets.tsv`` tabulates them from",
        "  those files: a reference of ``register mean`` counts from the clock",
        "  arrival at the partition's register nearest its mean, ``clock pin`` from",
        "  the clock at the partition's port. The ``clk_phy`` source latency is the",
        "  budget of the loop from ``clk_core`` through the divider, out on",
        "  ``clk_phy_out`` and back on ``clk_phy``.",
        "- ``crossing_pairs.tsv`` lists every crossing register pair of the flat",
        "  timing across the hierarchy in mode func, at SS (``func_slow``) and FF",
        "  (``func_fast``): arrivals in ps from the top's ``clk_core`` pin, the",
        "  difference (capture less launch) and the target for the pair's kind.",
        "  ``crossing_pairs_summary.txt`` gives the largest difference of each",
        "  kind.",
        "- ``readback.txt``, where present, is a timing session that read these",
        "  files back: the top's netlist, SPEF and SDC with the partitions linked",
        "  from their abstract and timing views, and the top's own abstract and",
        "  timing views linked as one cell.",
        "",
        "Layouts",
        "-------",
        "",
    ]
    for label, path in arguments.source:
        lines.append(f"- {label}: ``{path}`` (sha256 {sha(path)})")
    if arguments.fault:
        lines += ["", "Faults", "------", "", "This hand-off is not consistent:", ""]
        lines += [f"- {fault}" for fault in arguments.fault]
    lines += ["", "Files", "-----", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - File", "     - View", "     - sha256"]
    rows = []
    for level in ("rlb_port", "rlb_top"):
        for name, view in VIEWS:
            rows.append((f"{level}/{name.format(level=level)}", view))
    rows += [("rlb_port/rlb_port_budgets.tsv", "port budgets, generated from the partition's SDC files"),
             ("crossing_pairs.tsv", "crossing register pairs at SS and FF"),
             ("crossing_pairs_summary.txt", "largest difference of each kind of pair")]
    for name, view in rows:
        path = folder / name
        if not path.is_file():
            raise InputError(f"missing {path}")
        lines += [f"   * - ``{name}``", f"     - {view}", f"     - {sha(path)}"]
    (folder / "README.rst").write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off tables.")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("budgets", help="port budgets of the partition from its SDC files")
    table.add_argument("sdc", nargs="+")
    table.add_argument("--out")
    notes = commands.add_parser("readme", help="the hand-off folder's README with its files' sha256")
    notes.add_argument("--dir", required=True)
    notes.add_argument("--source", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"))
    notes.add_argument("--fault", action="append", default=[])
    arguments = parser.parse_args()
    try:
        return {"budgets": budgets, "readme": readme}[arguments.command](arguments)
    except InputError as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
