#!/usr/bin/env python3
import argparse
import sys

# SPARE MIXES
# Places and widths are in DEF units (nm), on the kit's 54 nm sites and 270 nm rows.
PARTITION_MIX = [("inv", "INVx1_ASAP7_75t_R", 162, ["A"]),
                 ("nand2", "NAND2x1_ASAP7_75t_R", 324, ["A", "B"]),
                 ("nor2", "NOR2x1_ASAP7_75t_R", 324, ["A", "B"]),
                 ("aoi21", "AOI21x1_ASAP7_75t_R", 432, ["A1", "A2", "B"]),
                 ("oai21", "OAI21x1_ASAP7_75t_R", 432, ["A1", "A2", "B"]),
                 ("and4", "AND4x1_ASAP7_75t_R", 378, ["A", "B", "C", "D"]),
                 ("tie", "TIELOx1_ASAP7_75t_R", 162, ["L"])]
TOP_MIX = [("inv_0", "INVx1_ASAP7_75t_R", 162, ["A"]),
           ("inv_1", "INVx1_ASAP7_75t_R", 162, ["A"]),
           ("nand2", "NAND2x1_ASAP7_75t_R", 324, ["A", "B"]),
           ("nor2", "NOR2x1_ASAP7_75t_R", 324, ["A", "B"]),
           ("aoi21", "AOI21x1_ASAP7_75t_R", 432, ["A1", "A2", "B"]),
           ("oai21", "OAI21x1_ASAP7_75t_R", 432, ["A1", "A2", "B"]),
           ("xor2", "XOR2x1_ASAP7_75t_R", 648, ["A", "B"]),
           ("and4", "AND4x1_ASAP7_75t_R", 378, ["A", "B", "C", "D"]),
           ("or4", "OR4x1_ASAP7_75t_R", 378, ["A", "B", "C", "D"]),
           ("buf", "BUFx4f_ASAP7_75t_R", 432, ["A"]),
           ("flop", "SDFHx1_ASAP7_75t_L", 1350, ["CLK", "D", "SE", "SI"]),
           ("tie", "TIELOx1_ASAP7_75t_R", 162, ["L"])]

# Partition: 66.096 x 48.6 um, an inverter every 5.4 um each way, seven groups spread so
# that no point of the core is more than about 18.3 um from one
PARTITION_DIE = (66096, 48600)
PARTITION_GROUPS = [(756, 17280), (20682, 1350), (52434, 5400), (31698, 23760), (63828, 29700),
                    (11448, 42660), (45468, 47250)]
# Five more groups, which take the spares past 7 um2
PARTITION_EXTRA_GROUPS = [(16200, 21870), (37800, 11070), (59400, 16470), (27000, 35370), (48600, 32670)]

# Top: one group amid rows of ten ICGx8DC cells (2.592 um wide, 0.7 um2 each)
TOP_DIE = (40000, 20000)
TOP_CELL = ("ICGx8DC_ASAP7_75t_R", 2592)
TOP_CELLS = 150
TOP_CELLS_UNDER = 420
TOP_ROW_CELLS = 10


def group_lines(index, x, y, mix, moved=None, taken=False):
    """A group's cells in one row from x, with every pin on its tie net but the moved slot's,
    which go to a net of a repair or, taken, to the nets of a revision's gate."""
    components = []
    pins = []
    moved_pins = []
    for slot, master, width, inputs in mix:
        name = f"spare_{index}_{slot}"
        components.append(f"    - {name} {master} + FIXED ( {x} {y} ) N ;")
        (moved_pins if slot == moved else pins).extend(f"( {name} {pin} )" for pin in inputs)
        x += width
    nets = [f"    - spare_{index}_low {' '.join(pins)} + USE SIGNAL ;"]
    if moved_pins and taken:
        # A revision's gate: each input on a net of its own and the output driving one
        name = f"spare_{index}_{moved}"
        nets += [f"    - revised_{pin.split()[2]} {pin} + USE SIGNAL ;" for pin in moved_pins]
        nets.append(f"    - revised_out ( {name} Y ) + USE SIGNAL ;")
    elif moved_pins:
        nets.append(f"    - rebuffer7 {' '.join(moved_pins)} + USE SIGNAL ;")
    return components, nets


def layout(case):
    components = []
    nets = []
    if case.startswith("port"):
        design, die, mix = "rlb_port", PARTITION_DIE, PARTITION_MIX
        groups = list(PARTITION_GROUPS)
        number = 100
        for x in range(0, die[0] - 162, 5400):
            for y in range(2700, die[1] - 270, 5400):
                components.append(f"    - _{number}_ INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
                number += 1
        if case == "port_group_missing":
            # Fault: the west group is gone, and the cells at the west edge are more than
            # 20 um from the rest
            groups.remove((756, 17280))
        if case == "port_area_over":
            groups += PARTITION_EXTRA_GROUPS
        if case == "port_no_groups":
            groups = []
    else:
        design, die, mix = "rlb_top", TOP_DIE, TOP_MIX
        groups = [(13500, 5400)]
        count = TOP_CELLS_UNDER if case == "top_share_under" else TOP_CELLS
        master, width = TOP_CELL
        for number in range(count):
            x = (number % TOP_ROW_CELLS) * width
            y = (number // TOP_ROW_CELLS) * 270
            # The group's own row stays clear
            if y >= 5400:
                y += 270
            components.append(f"    - _{number + 100}_ {master} + PLACED ( {x} {y} ) N ;")

    for index, (x, y) in enumerate(groups):
        group_mix = mix
        moved = None
        if case == "port_class_missing" and index == 3:
            # Fault: group 3 has no four-input AND
            group_mix = [entry for entry in mix if entry[0] != "and4"]
        if case == "port_tie_split" and index == 2:
            # Fault: group 2's four-input AND has its inputs on a net of its own, as a repair
            # that buffered the tie net would leave it
            moved = "and4"
        if case == "top_taken":
            # Not a fault alone: the revision took group 0's NAND2, which passes with the
            # table that names it and fails without it
            moved = "nand2"
        group_components, group_nets = group_lines(index, x, y, group_mix, moved, case == "top_taken")
        components += group_components
        nets += group_nets

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets + \
            ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# Each case but port and top is one fault away from one of those two, which pass
CASES = ["port", "port_group_missing", "port_area_over", "port_class_missing", "port_no_groups", "port_tie_split", "top",
         "top_share_under", "top_taken"]


def main():
    parser = argparse.ArgumentParser(description="Write one placed layout with spare groups as DEF.")
    parser.add_argument("case", choices=CASES)
    arguments = parser.parse_args()
    sys.stdout.write(layout(arguments.case))
    return 0


if __name__ == "__main__":
    sys.exit(main())
