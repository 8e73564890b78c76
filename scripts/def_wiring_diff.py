#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NUMBER = re.compile(r"^-?\d+$")
NAME = re.compile(r"^[^\s()*;+-][^\s;]*$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# READING
# A DEF is read as its header statements, the blocks of the other sections, and the
# statements of the sections that the comparison needs, each statement kept as its own
# text. Anything that does not read as DEF stops the comparison.
BLOCK_SECTIONS = {"NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                  "STYLES", "SCANCHAINS", "PINPROPERTIES"}


def read_def(path):
    try:
        stream = open(path, encoding="ascii")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    layout = {"header": {}, "sections": {name: {} for name in STATEMENT_SECTIONS}, "design": None}
    section = None
    block = None
    declared = 0
    statement = []
    ended = False
    with stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if ended:
                if text:
                    raise DefError(f"{where}: text after END DESIGN")
                continue
            if block is not None:
                layout["header"][block].append(text)
                if text == f"END {block}":
                    block = None
                continue
            if section is None:
                if not text or text.startswith("#"):
                    continue
                keyword = text.split()[0]
                match = re.match(r"^([A-Z]+)\s+(\d+)\s*;$", text)
                if match and match.group(1) in STATEMENT_SECTIONS:
                    section = match.group(1)
                    declared = int(match.group(2))
                    if section in layout["header"]:
                        raise DefError(f"{where}: second {section} section")
                    layout["header"][section] = [text]
                    continue
                if keyword in BLOCK_SECTIONS:
                    if keyword in layout["header"]:
                        raise DefError(f"{where}: second {keyword} section")
                    block = keyword
                    layout["header"][block] = [text]
                    continue
                if text == "END DESIGN":
                    ended = True
                    continue
                if not text.endswith(";"):
                    raise DefError(f"{where}: header statement without ';'")
                match = re.match(r"^DESIGN\s+(\S+)\s*;$", text)
                if match:
                    layout["design"] = match.group(1)
                layout["header"].setdefault(keyword, []).append(text)
                continue
            if not statement and text == f"END {section}":
                found = len(layout["sections"][section])
                if found != declared:
                    raise DefError(f"{where}: {section} declares {declared} statements and holds {found}")
                section = None
                continue
            if not statement and not text.startswith("- "):
                raise DefError(f"{where}: a {section} statement must begin with '- '")
            statement.append(line.rstrip("\n"))
            if text.endswith(";"):
                try:
                    name, fields = parse_statement(section, statement, where)
                except (IndexError, ValueError):
                    raise DefError(f"{where}: unreadable {section} statement")
                if name in layout["sections"][section]:
                    raise DefError(f"{where}: {section} names {name} twice")
                layout["sections"][section][name] = fields
                statement = []
    if section is not None or block is not None or statement:
        raise DefError(f"{path}: ends inside the {section or block} section")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    if layout["design"] is None:
        raise DefError(f"{path}: no DESIGN statement")
    for required in ("COMPONENTS", "NETS"):
        if required not in layout["header"]:
            raise DefError(f"{path}: no {required} section")
    return layout


def parse_statement(section, lines, where):
    tokens = " ".join(lines).split()
    if tokens[-1] != ";" and not tokens[-1].endswith(";"):
        raise DefError(f"{where}: statement does not end with ';'")
    if tokens[-1] != ";":
        tokens[-1] = tokens[-1][:-1]
        tokens.append(";")
    if len(tokens) < 3 or not NAME.match(tokens[1]):
        raise DefError(f"{where}: no name after '-'")
    name = tokens[1]
    if section == "COMPONENTS":
        return name, parse_component(tokens, where)
    if section == "NETS":
        return name, parse_net(tokens, lines, where)
    return name, "\n".join(lines)


def parse_component(tokens, where):
    if not NAME.match(tokens[2]):
        raise DefError(f"{where}: component {tokens[1]} has no master")
    place = None
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"{where}: unexpected '{tokens[index]}' in component {tokens[1]}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[index + 2:index + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or not all(NUMBER.match(value) for value in group[1:3]) \
                    or group[4] not in ORIENTATIONS:
                raise DefError(f"{where}: unreadable place of component {tokens[1]}")
            place = (keyword, int(group[1]), int(group[2]), group[4])
            index += 7
        elif keyword == "UNPLACED":
            place = ("UNPLACED",)
            index += 2
        else:
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
    return (tokens[2], place)


# A net is its pins, taken as a set, and the exact text of its wiring, from the first
# wiring keyword to the end of the statement.
def parse_net(tokens, lines, where):
    pins = []
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        group = tokens[index + 1:end]
        if len(group) < 2 or (len(group) > 2 and group[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"{where}: unreadable pin of net {tokens[1]}")
        pins.append((group[0], group[1]))
        index = end + 1
    if tokens[index] not in ("+", ";"):
        raise DefError(f"{where}: unexpected '{tokens[index]}' in net {tokens[1]}")
    text = "\n".join(lines)
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    wiring = text[match.start():] if match else ""
    if match:
        check_wiring(wiring.split(), tokens[1], where)
    return (frozenset(pins), wiring)


def check_wiring(tokens, net, where):
    index = 0
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING_KEYWORDS:
            index += 2
            expect_layer = True
            continue
        if token == "NEW":
            index += 1
            expect_layer = True
            continue
        if expect_layer:
            if not NAME.match(token):
                raise DefError(f"{where}: net {net} has wiring without a layer")
            index += 1
            expect_layer = False
            continue
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            group = tokens[index + 1:index + 7]
            if len(group) != 6 or group[0] != "(" or group[5] != ")" or not all(NUMBER.match(value) for value in group[1:5]):
                raise DefError(f"{where}: net {net} has an unreadable RECT")
            index += 7
        elif token == "(":
            end = index + 1
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            values = tokens[index + 1:end]
            if end == len(tokens) or not 2 <= len(values) <= 3 or not all(NUMBER.match(value) or value == "*" for value in values):
                raise DefError(f"{where}: net {net} has an unreadable point")
            index = end + 1
        elif token == ";":
            if index != len(tokens) - 1:
                raise DefError(f"{where}: net {net} has text after its end")
            index += 1
        elif token == "+":
            # Other net attributes after the wiring (USE, NONDEFAULTRULE and the like)
            index += 2
        elif NAME.match(token):
            index += 1
        else:
            raise DefError(f"{where}: net {net} has an unreadable word '{token}' in its wiring")


# COMPARISON
def compare(start, final, changed):
    report = {}
    start_cells = start["sections"]["COMPONENTS"]
    final_cells = final["sections"]["COMPONENTS"]
    report["cells_added"] = sorted(set(final_cells) - set(start_cells))
    report["cells_removed"] = sorted(set(start_cells) - set(final_cells))
    report["cells_resized"] = sorted(name for name in set(start_cells) & set(final_cells)
                                     if start_cells[name][0] != final_cells[name][0])
    report["cells_moved"] = sorted(name for name in set(start_cells) & set(final_cells)
                                   if start_cells[name][1] != final_cells[name][1])

    for section, key in (("SPECIALNETS", "special_nets_changed"), ("PINS", "pins_changed")):
        before = start["sections"][section]
        after = final["sections"][section]
        report[key] = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))

    header_keys = (set(start["header"]) | set(final["header"])) - set(STATEMENT_SECTIONS)
    report["header_changed"] = sorted(key for key in header_keys if start["header"].get(key) != final["header"].get(key))

    # Via definitions may be added for new wiring, never taken away or changed
    before = start["sections"]["VIAS"]
    after = final["sections"]["VIAS"]
    report["vias_added"] = sorted(set(after) - set(before))
    report["vias_changed"] = sorted(name for name in before if before[name] != after.get(name))

    start_nets = start["sections"]["NETS"]
    final_nets = final["sections"]["NETS"]
    names = set(start_nets) | set(final_nets)
    report["nets_added"] = sorted(set(final_nets) - set(start_nets))
    report["nets_removed"] = sorted(set(start_nets) - set(final_nets))
    common = set(start_nets) & set(final_nets)
    report["nets_reconnected"] = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    report["nets_rerouted"] = sorted(name for name in common if start_nets[name][1] != final_nets[name][1])
    rerouted = set(report["nets_rerouted"]) | set(report["nets_added"]) | set(report["nets_removed"])
    report["rerouted_unlisted"] = sorted(rerouted - changed)
    report["reconnected_unlisted"] = sorted(set(report["nets_reconnected"]) - changed)
    # A net whose pins changed must have new wiring, or its old wires reach pins it lost
    report["reconnected_not_rerouted"] = sorted(name for name in report["nets_reconnected"]
                                                if start_nets[name][1] and start_nets[name][1] == final_nets[name][1])
    report["nets_total"] = len(names)
    return report


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose wiring differs between two DEFs of one "
                                     "design, and the cells added, removed, moved or resized.")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--changed", required=True, help="file of the nets that may change, one a line")
    parser.add_argument("--max-rerouted", type=int, help="most nets that may have other wiring")
    parser.add_argument("--report", help="tab-separated listing of every difference")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        final = read_def(args.final)
    except (DefError, UnicodeDecodeError) as error:
        print(f"FAIL unreadable DEF: {error}")
        return 2
    if start["design"] != final["design"]:
        print(f"FAIL designs differ: {start['design']} and {final['design']}")
        return 1

    try:
        with open(args.changed, encoding="ascii") as stream:
            changed = {line.strip() for line in stream if line.strip() and not line.strip().startswith("#")}
    except OSError as error:
        print(f"FAIL changed nets: {args.changed}: {error.strerror}")
        return 2
    if not changed:
        print(f"FAIL changed nets: {args.changed} lists none")
        return 2
    unknown = sorted(changed - set(start["sections"]["NETS"]) - set(final["sections"]["NETS"]))
    if unknown:
        print(f"FAIL changed nets not in either DEF: {' '.join(unknown[:10])}")
        return 1

    report = compare(start, final, changed)
    rows = [
        ("cells added", "cells_added"), ("cells removed", "cells_removed"), ("cells moved", "cells_moved"),
        ("cells resized", "cells_resized"), ("special nets with other wiring", "special_nets_changed"),
        ("pins with other shapes or nets", "pins_changed"), ("header statements changed", "header_changed"),
        ("via definitions removed or changed", "vias_changed"), ("via definitions added", "vias_added"),
        ("nets added", "nets_added"), ("nets removed", "nets_removed"),
        ("nets with other pins", "nets_reconnected"), ("nets with other wiring", "nets_rerouted"),
    ]
    print(f"cells {len(final['sections']['COMPONENTS'])}, nets {report['nets_total']}")
    for label, key in rows:
        print(f"{label}: {len(report[key])}")

    faults = []
    for label, key in rows[:8]:
        if report[key]:
            faults.append(f"{label}: {' '.join(report[key][:10])}")
    if report["reconnected_not_rerouted"]:
        faults.append(f"nets with other pins and their old wiring: {' '.join(report['reconnected_not_rerouted'][:10])}")
    if report["rerouted_unlisted"]:
        faults.append(f"nets with other wiring outside the changed list: {len(report['rerouted_unlisted'])}: "
                      f"{' '.join(report['rerouted_unlisted'][:20])}")
    if report["reconnected_unlisted"]:
        faults.append(f"nets with other pins outside the changed list: {' '.join(report['reconnected_unlisted'][:20])}")
    rerouted = len(report["nets_rerouted"]) + len(report["nets_added"]) + len(report["nets_removed"])
    if args.max_rerouted is not None and rerouted > args.max_rerouted:
        faults.append(f"{rerouted} nets with other wiring, over {args.max_rerouted}")

    if args.report:
        with open(args.report, "w", encoding="ascii") as stream:
            stream.write("kind\tname\n")
            for label, key in rows + [("nets with other wiring outside the changed list", "rerouted_unlisted")]:
                for name in report[key]:
                    stream.write(f"{label}\t{name}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS {rerouted} nets with other wiring, all of them among the {len(changed)} changed nets")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
