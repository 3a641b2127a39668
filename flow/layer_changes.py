"""Drawn layers on which two GDS files of the block differ, by XOR of their flattened shapes."""
import sys

import klayout.db as kdb

LAYERS = [
    ("M1", 19), ("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45),
    ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85),
    ("M9", 90),
]


def region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec(index))


def main(before_path, after_path, report_path):
    before = kdb.Layout()
    before.read(before_path)
    after = kdb.Layout()
    after.read(after_path)
    lines = ["layer  shapes before  shapes after  differing area (um2)  verdict"]
    changed = []
    for name, number in LAYERS:
        old = region(before, number)
        new = region(after, number)
        difference = old ^ new
        area = difference.area() * before.dbu * before.dbu
        verdict = "changed" if not difference.is_empty() else "unchanged"
        if verdict == "changed":
            changed.append(name)
        lines.append(f"{name:5}  {old.count():13}  {new.count():12}  {area:20.4f}  {verdict}")
    lines.append("changed: " + (" ".join(changed) if changed else "none"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: layer_changes.py BEFORE.gds AFTER.gds REPORT")
    main(*sys.argv[1:])
