#!/usr/bin/env python3
"""Picture of the tile after a crosstalk ECO: the cells that it added in red,
the buffers among them in blue, over the start's cells in grey.

    $PYTHON_EXE flow/bank/eco_picture.py --def NEW.def --eco-start START.def --out PNG
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
import pictures  # noqa: E402  (the top's drawing, on KLayout)

SCRIPT = "flow/bank/eco_picture.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--eco-start", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=360)
    arguments = parser.parse_args()
    macros = {}
    for vt in ("L", "SL", "R"):
        pictures.read_lef(os.path.join(arguments.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), macros)
    pictures.read_lef(os.path.join(arguments.platform, "lef", "fakeram_256x128.lef"), macros)
    design = pictures.Design(arguments.def_file)
    start = pictures.start_cells(arguments.eco_start)
    picture = pictures.Picture()
    cells = picture.layer("start cells", pictures.GREY)
    added = picture.layer("added cells", 0xd62728, z=6)
    buffers = picture.layer("added buffers", 0x1f5fd0, z=7)
    frame = picture.layer("die", pictures.INK, hollow=True, z=9)
    counts = {"added": 0, "buffers": 0}
    for instance, (master, x, y, _) in design.components.items():
        if master not in macros or not macros[master]["size"] or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = macros[master]["size"]
        x0, y0 = x / design.units, y / design.units
        if instance in start:
            picture.box(cells, x0, y0, x0 + width, y0 + height)
            continue
        counts["added"] += 1
        layer = added
        if master.startswith("BUF"):
            layer = buffers
            counts["buffers"] += 1
        # Drawn larger than life, so that single cells show at this scale
        picture.box(layer, x0 - 0.15, y0 - 0.15, x0 + width + 0.15, y0 + height + 0.15)
    if not counts["added"]:
        pictures.fail(f"{design.path} adds no cell to {arguments.eco_start}")
    x0, y0, x1, y1 = (value / design.units for value in design.die)
    picture.box(frame, x0, y0, x1, y1)
    note = picture.layer("notes", pictures.INK, z=10)
    picture.text(note, f"added: {counts['buffers']} buffers (blue),", x0, y0 - 1, None, pictures.LEFT, pictures.TOP)
    picture.text(note, f"{counts['added'] - counts['buffers']} other cells (red)", x0, y0 - 3.5, None,
                 pictures.LEFT, pictures.TOP)
    picture.text(note, f"sha256 {design.digest.hexdigest()[:12]}", x0, y0 - 6, None, pictures.LEFT, pictures.TOP)
    picture.text(note, SCRIPT, x0, y0 - 8.5, None, pictures.LEFT, pictures.TOP)
    picture.save(arguments.out, pictures.db.DBox(x0 - 1, y0 - 11, x1 + 1, y1 + 1), arguments.width)


if __name__ == "__main__":
    main()
