#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

M1 = (19, 0)


# One M1 strip, 18 by 100 nm, is added to the top cell at the first place
# north-east of its centre where it touches no other M1, so the XOR gives
# exactly that strip.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("top")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds_m1_shape: {options.gds} has no cell {options.top}")
    layer = layout.layer(*M1)
    centre = top.dbbox().center()
    window = db.DBox(centre.x, centre.y, centre.x + 5, centre.y + 5)
    metal = db.Region(top.begin_shapes_rec_touching(layer, window.to_itype(layout.dbu)))
    places = (db.DBox(centre.x + 0.009 * i, centre.y + 0.009 * j, centre.x + 0.009 * i + 0.018, centre.y + 0.009 * j + 0.1)
              for j in range(500) for i in range(500))
    for strip in places:
        if metal.interacting(db.Region(strip.to_itype(layout.dbu))).is_empty():
            break
    else:
        sys.exit(f"gds_m1_shape: no free place for the strip near the centre of {options.top}")
    top.shapes(layer).insert(strip)
    layout.write(options.out)
    print(f"added M1 {strip} to {options.top}")


if __name__ == "__main__":
    main()
