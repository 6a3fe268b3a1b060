#!/usr/bin/env python3
"""Hold buffers and sizes of both levels and of the whole chip, from the figures that flow/sizes.tcl writes.

    own_sizes.py hold PARTITION_SIZES TOP_SIZES
    own_sizes.py sizes PARTITION_SIZES TOP_SIZES

Prints one line per item and exits 1 on a failed item, or when a figure is missing.
"""
import sys

PARTITIONS = 4
MEMORIES_PER_PARTITION = 4
HOLD_LIMIT = 0.02
PLAN_CELLS = 130000
PLAN_AREA_MM2 = 6.5
KEYS = ["count_cells", "count_fill", "count_memories", "count_partitions", "count_diodes", "count_hold_buffers",
        "count_unplaced", "area_cells", "area_memories", "area_hold_buffers", "area_rows", "area_die"]


def read_sizes(path):
    figures = {}
    with open(path) as sizes:
        for line in sizes:
            if line.startswith("#") or not line.strip():
                continue
            key, value = line.split()
            figures[key] = float(value)
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    return figures


def chip(part, top, key):
    return PARTITIONS * part[key] + top[key]


def check_hold(part, top):
    failed = 0
    levels = [("erg_part", part["area_hold_buffers"], part["area_cells"], part["count_hold_buffers"]),
              ("erg", top["area_hold_buffers"], top["area_cells"], top["count_hold_buffers"]),
              (f"chip ({PARTITIONS} x erg_part + erg)", chip(part, top, "area_hold_buffers"),
               chip(part, top, "area_cells"), chip(part, top, "count_hold_buffers"))]
    for name, hold, cells, count in levels:
        share = hold / cells
        ok = cells > 0 and share < HOLD_LIMIT
        failed += not ok
        print(f"hold buffers {name}: {count:.0f} cells, {hold:.0f} of {cells:.0f} um2 of cells, {100 * share:.2f}% "
              f"(limit {100 * HOLD_LIMIT:.0f}%): {'PASS' if ok else 'FAIL'}")
    return failed


def check_sizes(part, top):
    failed = 0

    def item(name, ok, detail):
        nonlocal failed
        failed += not ok
        print(f"sizes {name}: {detail}: {'PASS' if ok else 'FAIL'}")

    for name, level in (("erg_part", part), ("erg", top)):
        utilization = level["area_cells"] / level["area_rows"]
        item(f"{name} rows", level["count_unplaced"] == 0 and 0 < utilization <= 1.0,
             f"{level['count_cells']:.0f} cells placed, {level['count_unplaced']:.0f} unplaced, "
             f"{level['area_cells']:.0f} um2, {100 * utilization:.1f}% of {level['area_rows']:.0f} um2 of rows")
    item("structure", part["count_memories"] == MEMORIES_PER_PARTITION and part["count_partitions"] == 0
         and top["count_partitions"] == PARTITIONS,
         f"{part['count_memories']:.0f} memories a partition, {top['count_partitions']:.0f} partitions at the top")

    cells = chip(part, top, "count_cells")
    cell_area = chip(part, top, "area_cells") / 1e6
    memory_area = chip(part, top, "area_memories") / 1e6
    print(f"sizes chip ({PARTITIONS} x erg_part + erg): {cells:.0f} cells, {cells / PLAN_CELLS:.2f} times the plan's "
          f"{PLAN_CELLS}; fill ({chip(part, top, 'count_fill'):.0f} cells), "
          f"{chip(part, top, 'count_memories'):.0f} memories and the partition instances left out, "
          f"{chip(part, top, 'count_diodes'):.0f} antenna diodes counted")
    print(f"sizes chip area: cells {cell_area:.2f} mm2 and memories {memory_area:.2f} mm2, "
          f"{cell_area + memory_area:.2f} mm2 placed against the plan's {PLAN_AREA_MM2} mm2, die {top['area_die'] / 1e6:.2f} mm2")
    return failed


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("hold", "sizes"):
        print(__doc__)
        return 1
    try:
        part, top = read_sizes(sys.argv[2]), read_sizes(sys.argv[3])
        failed = (check_hold if sys.argv[1] == "hold" else check_sizes)(part, top)
    except (OSError, ValueError, ZeroDivisionError) as error:  # a check that cannot run fails
        print(f"{sys.argv[1]}: FAIL, cannot run: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
