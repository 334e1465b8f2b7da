# ==============================================================================
# tm2_spacing.py
# TopMetal2 spacing of wide lines over long runs
# ==============================================================================

# Every TopMetal2 shape of the layout counts, supply straps, rings and pins
# included. A pair of facing edges fails where one of them belongs to a line
# wider than the width limit, they are closer than the space limit, and they
# run side by side for more than the run limit.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {options.gds}: {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    layer_number, datatype = (int(value) for value in options.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        sys.exit(f"FAIL {options.gds}: no layer {options.layer}")

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"FAIL {options.gds}: layer {options.layer} holds no shape")

    # Lines wider than the limit: what survives an opening by half of it.
    # One grid step more than half, so a line of exactly the limit drops out.
    half = int(round(options.width / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # Facing edges closer than the space limit with a long common run
    run = int(round(options.run / dbu)) + 1
    pairs = metal.space_check(int(round(options.space / dbu)), False, db.Region.Projection,
                              None, run, None)
    # The kit's rule asks this where at least one of the lines is wide; pairs
    # of two wide lines are counted apart as well
    failures = []
    both_wide = 0
    for pair in pairs.each():
        first = not db.Edges([pair.first]).interacting(wide).is_empty()
        second = not db.Edges([pair.second]).interacting(wide).is_empty()
        if first or second:
            failures.append(pair)
        if first and second:
            both_wide += 1

    with open(options.report, "w") as handle:
        handle.write(f"# {options.gds} {top.name} layer {options.layer}: space under {options.space} um "
                     f"where a line is wider than {options.width} um over a run of more than {options.run} um\n")
        for pair in failures:
            box = pair.bbox()
            handle.write(f"{pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                         f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})\n")

    widths = sorted({round(min(p.bbox().width(), p.bbox().height()) * dbu, 2) for p in wide.each()})
    print(f"RESULT {top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than "
          f"{options.width} um (narrow side of their boxes {widths[:6]} um), "
          f"{pairs.count()} close pairs over a run of more than {options.run} um, {len(failures)} with a wide line, {both_wide} of two wide lines")
    for pair in failures[:10]:
        box = pair.bbox()
        print(f"FAIL space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
