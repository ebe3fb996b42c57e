#!/usr/bin/env python3
"""Final GDS from the flow's merged GDS.

usage: gds_layers.py TECH_LEF MERGED_GDS FINAL_GDS

The DEF reader of the merge numbers the metal fill by the layer's place in the
technology LEF (met1 fill lands on 5/28), so the fill is moved to the kit's
fill layers. Pins are streamed on datatype 16 only, and the kit's decks and a
parent layout look for metal on datatype 20, so the top cell's pin shapes are
copied there as well.
"""

import sys

import klayout.db as db

# Metal layer numbers of the kit and of its fill (cmm1 to cmm5)
METAL = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
FILL = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
FILL_DATATYPE = 28
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def lef_layer_numbers(path):
    """Place of each layer in the technology LEF, counted from 1."""
    numbers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and words[1] not in numbers:
                numbers[words[1]] = len(numbers) + 1
    return numbers


def main():
    tech_lef, merged, final = sys.argv[1:4]
    layout = db.Layout()
    layout.read(merged)
    top = layout.top_cell()
    numbers = lef_layer_numbers(tech_lef)

    # The merge puts the fill into a cell of its own, which the database does
    # not have, so its shapes are moved into the top cell.
    fill_cells = [layout.cell(index) for index in top.each_child_cell()
                  if layout.cell(index).name.endswith("_DEF_FILL")]

    for metal, number in METAL.items():
        source = layout.find_layer(numbers[metal], FILL_DATATYPE)
        if source is not None:
            target = layout.layer(FILL[metal], FILL_DATATYPE)
            moved = 0
            for cell in fill_cells:
                for instance in top.each_inst():
                    if instance.cell_index == cell.cell_index():
                        top.shapes(target).insert(cell.shapes(source), instance.cplx_trans)
                moved += cell.shapes(source).size()
            print(f"{metal}: {moved} fill shapes to {FILL[metal]}/{FILL_DATATYPE}")

        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is not None:
            drawing = layout.layer(number, DRAWING_DATATYPE)
            top.shapes(drawing).insert(top.shapes(pins))
            print(f"{metal}: {top.shapes(pins).size()} pin shapes copied to {number}/{DRAWING_DATATYPE}")

    for cell in fill_cells:
        layout.delete_cell(cell.cell_index())
    layout.write(final)


if __name__ == "__main__":
    main()
