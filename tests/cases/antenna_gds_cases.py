# Layouts for the self-test of scripts/antenna_gds.py, drawn here at run time
#
# Usage: $PYTHON_EXE tests/cases/antenna_gds_cases.py FOLDER
# Writes one GDS for each case into FOLDER and prints "case NAME EXPECT" lines, where EXPECT is the
# layer list that the check must report (or "clean"). Each case is one gate of 0.5 um2 (poly 0.5 um
# wide over diffusion 1 um tall) whose poly is joined through licon, li1 and mcon to a met1 wire of
# 0.14 um width, whose length sets the met1 side-area ratio (perimeter times 0.35 um over 0.5 um2).
# The technology LEF's met1 limit is 400 without diffusion and 2600 + 400 per um2 of diffusion.

import sys

import klayout.db as kdb

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "tap": (65, 44), "via2": (69, 44),
          "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20)}


def box(cell, layout, name, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def met1_length(ratio):
    """met1 length for a side-area ratio on the 0.5 um2 gate: 2 (L + 0.14) 0.35 / 0.5 = ratio."""
    return ratio * 0.5 / 0.35 / 2 - 0.14


def gate_with_wire(cell, layout, length):
    # Transistor: diffusion 1.5 x 1.0, poly 0.5 wide across it, poly extended up to a contact
    box(cell, layout, "diff", 0.0, 0.0, 1.5, 1.0)
    box(cell, layout, "poly", 0.5, -0.2, 1.0, 2.0)
    box(cell, layout, "licon", 0.66, 1.5, 0.83, 1.67)
    box(cell, layout, "li1", 0.5, 1.4, 1.0, 1.9)
    box(cell, layout, "mcon", 0.66, 1.56, 0.83, 1.73)
    box(cell, layout, "met1", 0.6, 1.5, 0.6 + length, 1.64)


def diode(cell, layout, x, area_side, upper):
    """A diffusion of area_side x area_side at x, joined to the met1 wire at x, through met1 (upper False)
    or only through met2 (upper True)."""
    box(cell, layout, "diff", x, 3.0, x + area_side, 3.0 + area_side)
    box(cell, layout, "licon", x + 0.1, 3.1, x + 0.27, 3.27)
    box(cell, layout, "li1", x, 3.0, x + 0.5, 3.5)
    box(cell, layout, "mcon", x + 0.1, 3.1, x + 0.27, 3.27)
    if not upper:
        box(cell, layout, "met1", x, 1.5, x + 0.4, 3.5)
        return
    # Own met1 pad at the diode, a via up to met2, met2 down to a via on the wire
    box(cell, layout, "met1", x, 3.0, x + 0.4, 3.5)
    box(cell, layout, "via", x + 0.1, 3.1, x + 0.25, 3.25)
    box(cell, layout, "met2", x, 1.4, x + 0.4, 3.4)
    box(cell, layout, "via", x + 0.1, 1.5, x + 0.25, 1.64)


def all_layers(layout, cell):
    # Every layer that the check reads exists in each case, as in a real GDS
    for name in LAYERS:
        layout.layer(*LAYERS[name])
    box(cell, layout, "tap", -5.0, -5.0, -4.5, -4.5)
    for name in ("met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"):
        box(cell, layout, name, -5.0, -5.0, -4.8, -4.8)


def write_case(folder, name, build):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    all_layers(layout, cell)
    build(cell, layout)
    layout.write(f"{folder}/{name}.gds")


def main():
    folder = sys.argv[1]
    cases = [
        # No diffusion on the net: ratio 1400 against 400
        ("bare_over", lambda c, l: gate_with_wire(c, l, met1_length(1400)), "met1"),
        # No diffusion: ratio 380 against 400
        ("bare_under", lambda c, l: gate_with_wire(c, l, met1_length(380)), "clean"),
        # A diode of 1 um2 joined on met1: limit 3000; ratio 2900 passes, 3100 fails
        ("diode_under", lambda c, l: (gate_with_wire(c, l, met1_length(2900)), diode(c, l, 5.0, 1.0, False)),
         "clean"),
        ("diode_over", lambda c, l: (gate_with_wire(c, l, met1_length(3100)), diode(c, l, 5.0, 1.0, False)),
         "met1"),
        # The same diode joined only through met2 does not protect met1: ratio 1400 against 400
        ("diode_above", lambda c, l: (gate_with_wire(c, l, met1_length(1400)), diode(c, l, 5.0, 1.0, True)),
         "met1"),
    ]
    for name, build, expect in cases:
        write_case(folder, name, build)
        print(f"case {name} {expect}")


if __name__ == "__main__":
    main()
