#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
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
    found = re.fullmatch(r"\w+\.(\w+)(?:\.([0-9]+))?\.sdc", path.name)
    if not found:
        raise InputError(f"{path}: name is not LEVEL.MODE.sdc or LEVEL.MODE.GRADE.sdc")
    mode = found.group(1)
    grade = found.group(2) or "-"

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
                rows.append((grade,) + row[:6] + tuple(None if value is None else value * scale for value in row[6:]))
            continue
        if sets_delay or re.match(r"set_\w*(delay|latency)", command):
            raise InputError(f"{where}: unparsed line that sets a delay: {text}")
    if skipped_depth or corner != "default":
        raise InputError(f"{path}: ends inside a block")
    if not rows:
        raise InputError(f"{path}: no port budget found")
    return rows


def merge(rows):
    """One row per grade, mode, ports, direction, clock, reference and corner, with its minimum and maximum."""
    merged = {}
    for grade, mode, ports, direction, clock, reference, corner, least, most in rows:
        key = (grade, mode, ports, direction, clock, reference, corner)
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
    header = ["grade", "mode", "ports", "direction", "clock", "reference", "corner", "min (ps)", "max (ps)"]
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


# SDC PER GRADE
# The constraints take the grade's values from the grade file, which RLB_GRADE selects. The
# handed-off SDC has the values written in, so that it needs neither.
GRADE_NAMES = {"1062": "1.0625 GHz", "1125": "1.125 GHz"}
GRADE_SOURCE = re.compile(r"^\s*source\s.*\bgrade\.sdc\]?\s*$")
GRADE_REFERENCE = re.compile(r"\$(?:::grade_(\w+)|\{::grade_(\w+)\})")
GRADE_LEFT = re.compile(r"::grade_|\bgrade_\w|\bgrade\.sdc\b")
# tclsh reading its script from stdin goes on after an error, so the script ends itself.
GRADE_SCRIPT = """if {[catch {source $::env(GRADE_FILE)} message]} {
  puts stderr $message
  exit 1
}
foreach name [lsort [info vars ::grade_*]] {
  puts "[string range $name 8 end]\\t[set $name]"
}
exit 0
"""


def grade_values(grade_file, grade):
    """Every ::grade_ variable that the grade file sets for the grade, as tclsh computes it."""
    path = Path(grade_file)
    if not path.is_file():
        raise InputError(f"missing {path}")
    environment = dict(os.environ, RLB_GRADE=grade, GRADE_FILE=str(path))
    try:
        result = subprocess.run(["tclsh"], input=GRADE_SCRIPT, env=environment, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as fault:
        raise InputError(f"{path} at grade {grade}: tclsh did not run: {fault}")
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[0]
        raise InputError(f"{path} at grade {grade}: {message}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, text = line.partition("\t")
        try:
            value = float(text)
        except ValueError:
            raise InputError(f"{path} at grade {grade}: ::grade_{name} is '{text}', not a number")
        # Written to a millionth of a ps, which only drops the binary rounding of the sums
        rounded = round(value, 6)
        if abs(rounded - value) > 1e-9:
            raise InputError(f"{path} at grade {grade}: ::grade_{name} is {text}, finer than 1e-6 ps")
        values[name] = f"{rounded:.6f}".rstrip("0").rstrip(".")
    if "core_period" not in values:
        raise InputError(f"{path} at grade {grade}: no ::grade_core_period")
    if grade not in GRADE_NAMES:
        raise InputError(f"grade {grade} has no name here ({', '.join(GRADE_NAMES)})")
    return values


def grade_sdc(text, grade, values, where):
    """The SDC text with every grade value written in, the grade named in place of its source line,
    and the names written in."""
    lines = text.split("\n")
    comment = f"# SPEED GRADE {GRADE_NAMES[grade]}, clk_core {values['core_period']} ps"
    sources = [index for index, line in enumerate(lines) if GRADE_SOURCE.match(line)]
    if len(sources) > 1:
        raise InputError(f"{where}: sources the grade file on lines {', '.join(str(i + 1) for i in sources)}")
    uses = [index for index, line in enumerate(lines) if GRADE_REFERENCE.search(line)]
    if uses and not sources:
        raise InputError(f"{where} line {uses[0] + 1}: a grade value without the grade file sourced")

    unknown = []
    used = set()
    for index, line in enumerate(lines):
        if index in sources:
            continue

        def value_of(found):
            name = found.group(1) or found.group(2)
            if name not in values:
                unknown.append(f"line {index + 1} ::grade_{name}")
                return found.group(0)
            used.add(name)
            return values[name]
        lines[index] = GRADE_REFERENCE.sub(value_of, line)
    if unknown:
        raise InputError(f"{where}: unknown grade values: {', '.join(unknown)}")

    if sources:
        lines[sources[0]] = comment
    else:
        # A mode that takes nothing from the grade names it after its last leading source line
        leading = [index for index, line in enumerate(lines) if line.startswith("source ")]
        at = leading[-1] + 1 if leading else 0
        lines.insert(at, comment + ", on which this mode does not depend")

    left = [f"line {index + 1}: {line.strip()}" for index, line in enumerate(lines)
            if not line.lstrip().startswith("#") and GRADE_LEFT.search(line)]
    if left:
        raise InputError(f"{where}: grade references left: {'; '.join(left[:5])}")
    return "\n".join(lines), sorted(used)


def sdc(arguments):
    path = Path(arguments.sdc)
    if not path.is_file():
        raise InputError(f"missing {path}")
    values = grade_values(arguments.grade_file, arguments.grade)
    text, used = grade_sdc(path.read_text(), arguments.grade, values, str(path))
    Path(arguments.out).write_text(text)
    written = ", ".join(f"{name} {values[name]}" for name in used) or "no value"
    print(f"{arguments.out}: {path} at grade {arguments.grade}, written in: {written}")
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
]
GRADE_FIGURES = [
    ("core_period", "``clk_core`` period"),
    ("half_period", "``clk_half`` and ``fab_clk`` period"),
    ("phy_period", "``clk_phy`` and ``phyN_clk`` period"),
    ("core_setup", "setup uncertainty, ``clk_core``"),
    ("half_setup", "setup uncertainty, ``clk_half`` and ``fab_clk``"),
    ("phy_setup", "setup uncertainty, ``clk_phy`` and ``phyN_clk``"),
    ("crossing_bound", "bound on each ``pclk`` crossing and reset input (``set_max_delay``)"),
    ("clk_phy_out_max", "``clk_phy_out`` output delay, maximum (partition)"),
    ("fab_clk_max", "``fab_clk`` output delay, maximum (top)"),
    ("phy_clk_max", "``phyN_clk`` output delay, maximum (top)"),
]


def table_rows(path, key_columns):
    """A tab-separated table's rows by the named key columns, the rest as the value."""
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0]
    missing = [name for name in key_columns if name not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    keys = [header.index(name) for name in key_columns]
    rows = {}
    for fields in lines[1:]:
        if len(fields) != len(header):
            raise InputError(f"{path}: a row of {len(fields)} fields under {len(header)} columns")
        key = tuple(fields[index] for index in keys)
        rows[key] = tuple(field for index, field in enumerate(fields) if index not in keys)
    return header, rows


def grade_notes(folder, grades, values):
    """What differs between the grades: the grade file's figures, the budgets and the crossing listing."""
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure (ps)"]
    lines += [f"     - {GRADE_NAMES[grade]} (``{grade}``)" for grade in grades]
    names = [name for name, _ in GRADE_FIGURES] + sorted(set().union(*values.values()) - {n for n, _ in GRADE_FIGURES})
    labels = dict(GRADE_FIGURES)
    for name in names:
        lines.append(f"   * - {labels.get(name, f'``::grade_{name}``')}")
        lines += [f"     - {values[grade].get(name, 'not set')}" for grade in grades]
    lines.append("")

    # Budgets that differ between the grades
    budget_key = ["mode", "ports", "direction", "clock", "reference", "corner"]
    tables = {grade: table_rows(folder / "rlb_port" / f"rlb_port_budgets_{grade}.tsv", budget_key)[1]
              for grade in grades}
    first = tables[grades[0]]
    if any(set(table) != set(first) for table in tables.values()):
        raise InputError("the budget tables of the grades hold different rows")
    differing = [key for key in first if len({tables[grade][key][1:] for grade in grades}) > 1]
    if differing:
        lines += ["The partition's port budgets differ between the grades in these rows",
                  "alone, and every other budget is the same at each:", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Mode", "     - Ports", "     - Direction", "     - Clock", "     - Corner"]
        lines += [f"     - Min, max at ``{grade}``" for grade in grades]
        for key in differing:
            mode, ports, direction, clock, _, corner = key
            lines += [f"   * - {mode}", f"     - ``{ports}``", f"     - {direction}", f"     - ``{clock}``",
                      f"     - {corner}"]
            lines += [f"     - {', '.join(tables[grade][key][1:])}" for grade in grades]
    else:
        lines.append("The partition's port budgets are the same at every grade.")
    lines.append("")

    # Crossing pairs of each grade, compared by pair and scene
    pair_key = ["scene", "kind", "launch", "capture"]
    pairs = {grade: table_rows(folder / f"crossing_pairs_{grade}.tsv", pair_key)[1] for grade in grades}
    base = pairs[grades[0]]
    counts = {len(table) for table in pairs.values()}
    rows = (f"{counts.pop():,} rows at each grade" if len(counts) == 1
            else ", ".join(f"{len(pairs[grade]):,} rows at {grade}" for grade in grades))
    if all(table == base for table in pairs.values()):
        lines += ["A clock arrival does not depend on the period, and the crossing listings",
                  f"of the grades hold the same pairs with the same arrivals ({rows}),",
                  "though not always in the same order."]
    else:
        changed = sum(1 for key in set().union(*pairs.values())
                      if len({pairs[grade].get(key) for grade in grades}) > 1)
        lines += [f"The crossing listings of the grades differ in {changed:,} pairs ({rows}),",
                  "so each grade's listing holds for that grade only."]
    return lines


def readme(arguments):
    folder = Path(arguments.dir)
    grades = arguments.grade
    values = {grade: grade_values(arguments.grade_file, grade) for grade in grades}
    lines = [
        "Ashikaga-RLB hand-off views",
        "===========================",
        "",
        "The views of both levels, ``rlb_port`` (the port partition, placed four",
        "times) and ``rlb_top``, taken from their final layouts. One layout per",
        "level serves every speed grade here:",
        " and ".join(f"{GRADE_NAMES[grade]} (``{grade}``)" for grade in grades) + ".",
        "Times are in ps and capacitances in fF.",
        "",
        "Speed grades",
        "------------",
        "",
        "The GDS, abstracts, timing views, netlists and SPEF hold at every grade.",
        "A timing view holds delays and timing checks, and none of them depends on",
        "the clock period. What follows from the period is handed over once per",
        "grade, with the grade as the last part of the file name: the SDC of each",
        "level and mode, the partition's port budgets and the crossing listing.",
        "Each SDC has its grade's values written in and names the grade in a",
        "comment where the constraints source their grade file, so it needs no",
        "variable to select the grade. These values differ between the grades, and",
        "every other number in the SDC files is the same at each:",
        "",
    ]
    lines += grade_notes(folder, grades, values)
    lines += [
        "",
        "Notes",
        "-----",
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
        "  layout was built to meet. ``rlb_port_budgets_GRADE.tsv`` tabulates them",
        "  from the SDC files of that grade: a reference of ``register mean`` counts",
        "  from the clock arrival at the partition's register nearest its mean,",
        "  ``clock pin`` from the clock at the partition's port. The ``clk_phy``",
        "  source latency is the budget of the loop from ``clk_core`` through the",
        "  divider, out on ``clk_phy_out`` and back on ``clk_phy``.",
        "- The partition's SDC files take that latency per corner from the",
        "  environment variable ``SIGNOFF_ROLE`` (``typical`` or ``fast``, and the",
        "  SS value without it). Budgets that count from a clock's mean register",
        "  arrival call ``at_mean_arrival``, which the sign-off command's SDC",
        "  helpers provide (each SDC sources ``/opt/signoff/sdc.tcl``).",
        "- ``crossing_pairs_GRADE.tsv`` lists every crossing register pair of the",
        "  flat timing across the hierarchy in mode func with that grade's",
        "  constraints, at SS (``func_slow``) and FF (``func_fast``): arrivals in ps",
        "  from the top's ``clk_core`` pin, the difference (capture less launch) and",
        "  the target for the pair's kind. ``crossing_pairs_summary_GRADE.txt``",
        "  gives the largest difference of each kind.",
        "- ``LEVEL_spares.tsv`` maps each level's spare cells: the group, the cell,",
        "  its function and master, its lower left corner in the level's own",
        "  coordinates and its state, ``free`` with every input on the group's tie",
        "  net and every output open, or ``taken`` where a metal-only revision wired",
        "  it in. The spares are fixed, and the combinational ones dont_touch.",
        "- ``readback.txt``, where present, holds timing sessions that read these",
        "  files back at each grade: the top's netlist, SPEF and that grade's SDC of",
        "  each mode at SS, TT and FF, with the partitions linked from their abstract",
        "  and timing views, and the top's own abstract and timing views linked as",
        "  one cell.",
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
        for mode in ("func", "shift"):
            for grade in grades:
                rows.append((f"{level}/{level}.{mode}.{grade}.sdc", f"constraints, mode {mode}, {GRADE_NAMES[grade]}"))
    for level in ("rlb_port", "rlb_top"):
        rows += [(f"{level}/{level}_spares.tsv", "spare map: each group's cells, functions, masters, places and state, "
                  "from the final layout"),
                 (f"{level}/{level}_spare_check.txt", "the spare check's figures on the final layout")]
    if (folder / "rlb_top" / "rlb_top_spares_taken.tsv").exists():
        rows.append(("rlb_top/rlb_top_spares_taken.tsv",
                     "the spares that the metal-only revision took, with the function each serves and its place"))
    for grade in grades:
        rows.append((f"rlb_port/rlb_port_budgets_{grade}.tsv",
                     f"port budgets at {GRADE_NAMES[grade]}, generated from the partition's SDC files"))
    for grade in grades:
        rows += [(f"crossing_pairs_{grade}.tsv", f"crossing register pairs at SS and FF, {GRADE_NAMES[grade]}"),
                 (f"crossing_pairs_summary_{grade}.txt",
                  f"largest difference of each kind of pair, {GRADE_NAMES[grade]}")]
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
    graded = commands.add_parser("sdc", help="an SDC with the values of one speed grade written in")
    graded.add_argument("sdc")
    graded.add_argument("--grade", required=True)
    graded.add_argument("--grade-file", required=True)
    graded.add_argument("--out", required=True)
    notes = commands.add_parser("readme", help="the hand-off folder's README with its files' sha256")
    notes.add_argument("--dir", required=True)
    notes.add_argument("--grade", action="append", required=True)
    notes.add_argument("--grade-file", required=True)
    notes.add_argument("--source", nargs=2, action="append", default=[], metavar=("LABEL", "FILE"))
    notes.add_argument("--fault", action="append", default=[])
    arguments = parser.parse_args()
    try:
        return {"budgets": budgets, "sdc": sdc, "readme": readme}[arguments.command](arguments)
    except InputError as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
