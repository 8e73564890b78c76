#!/usr/bin/env python3
import argparse
import re
import sys


def zero_values(block):
    return re.sub(r'values\s*\(\s*"[^)]*"\s*\)', lambda match: zero_row(match.group(0)), block)


def zero_row(values):
    numbers = re.findall(r"[-+0-9.eE]+", values[values.index("(") :])
    if not numbers:
        raise ValueError(f"no numbers in {values!r}")
    return 'values ("' + ", ".join("0" for _ in numbers) + '")'


def internal_power_groups(text):
    """Start and end offsets of every internal_power group, braces counted."""
    groups = []
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth > 0:
            if index >= len(text):
                raise ValueError("internal_power group left open")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        groups.append((match.start(), index))
    return groups


# The top's sign-off counts each bank at a fixed power (macro_mw), so the bank's power view
# adds nothing of its own: internal and leakage power at zero, timing and pins as the kit's
def main():
    parser = argparse.ArgumentParser(description="bank power view with zero internal and leakage power")
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.liberty) as stream:
        text = stream.read()
    if not re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.cell), text):
        sys.exit(f"FAULT {args.liberty} has no cell {args.cell}")

    groups = internal_power_groups(text)
    if not groups:
        sys.exit(f"FAULT {args.liberty} has no internal_power group")
    pieces = []
    last = 0
    for start, end in groups:
        pieces.append(text[last:start])
        pieces.append(zero_values(text[start:end]))
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    text, leakage = re.subn(r"(?<![a-z_])cell_leakage_power\s*:\s*[-+0-9.eE]+\s*;", "cell_leakage_power : 0;", text)
    if leakage == 0:
        sys.exit(f"FAULT {args.liberty} has no cell_leakage_power")
    if re.search(r"leakage_power\s*\(", text):
        sys.exit(f"FAULT {args.liberty} has state-dependent leakage groups, which this view does not zero")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"{args.output}: {len(groups)} internal_power groups and {leakage} leakage figure at zero")


if __name__ == "__main__":
    main()
