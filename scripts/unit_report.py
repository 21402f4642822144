#!/usr/bin/env python3
# ============================================================================
# unit_report.py
# Per-unit utilization table from yosys statistics
# ============================================================================

import argparse
import json
import sys
from collections import defaultdict

UNITS = ["ingress_port", "buffer_writer", "ring_buffer", "feed_scheduler",
         "stream_fanout", "egress_port", "spi_slave", "register_file",
         "mdio_master", "time_base", "reset_gen"]
COUNTS = {"ingress_port": 2, "buffer_writer": 2, "ring_buffer": 2, "feed_scheduler": 2,
          "stream_fanout": 1, "egress_port": 32, "spi_slave": 1, "register_file": 1,
          "mdio_master": 2, "time_base": 1, "reset_gen": 1}
TOP_LEVEL = "top level"

# A CCU2C holds two LUT4 of its slice.
METRICS = [("LUT4", {"LUT4": 1, "CCU2C": 2}),
           ("FF", {"TRELLIS_FF": 1}),
           ("EBR", {"DP16KD": 1, "PDPW16KD": 1}),
           ("RAM16", {"TRELLIS_DPR16X4": 1})]


def measure(cells):
    return {name: sum(cells.get(cell, 0) * weight for cell, weight in parts.items())
            for name, parts in METRICS}


def add(total, cells):
    for cell, count in cells.items():
        total[cell] += count


def main():
    parser = argparse.ArgumentParser(description="Per-unit utilization of mdr_top")
    parser.add_argument("--units", required=True, help="stat -json of the hierarchical netlist")
    parser.add_argument("--flat", required=True, help="stat -json of the flat netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.units) as handle:
        modules = json.load(handle)["modules"]
    with open(args.flat) as handle:
        flat = json.load(handle)
    flat_cells = flat["design"]["num_cells_by_type"]

    # instance paths of the units
    paths = {}
    for name in modules:
        base, _, path = name.lstrip("\\").partition("$")
        if base in UNITS:
            paths[path] = base

    per_instance = defaultdict(lambda: defaultdict(int))
    for name, stat in modules.items():
        base, _, path = name.lstrip("\\").partition("$")
        owner = TOP_LEVEL
        for unit_path in paths:
            if path == unit_path or path.startswith(unit_path + "."):
                owner = unit_path
                break
        add(per_instance[owner], stat.get("num_cells_by_type", {}))

    errors = []
    found = defaultdict(list)
    for path, base in paths.items():
        found[base].append(measure(per_instance[path]))
    for unit in UNITS:
        if len(found[unit]) != COUNTS[unit]:
            errors.append("%s: %d instances, expected %d" % (unit, len(found[unit]), COUNTS[unit]))

    rows = []
    totals = defaultdict(int)
    for unit in UNITS + [TOP_LEVEL]:
        instances = found[unit] if unit != TOP_LEVEL else [measure(per_instance[TOP_LEVEL])]
        if not instances:
            continue
        each = {}
        for metric, _ in METRICS:
            low = min(m[metric] for m in instances)
            high = max(m[metric] for m in instances)
            each[metric] = str(low) if low == high else "%d-%d" % (low, high)
        summed = {metric: sum(m[metric] for m in instances) for metric, _ in METRICS}
        for metric in summed:
            totals[metric] += summed[metric]
        rows.append([unit, str(len(instances))] + [each[m] for m, _ in METRICS] +
                    [str(summed[m]) for m, _ in METRICS])
    rows.append(["sum of units", ""] + [""] * len(METRICS) + [str(totals[m]) for m, _ in METRICS])
    flat_measure = measure(flat_cells)
    rows.append(["flat netlist", ""] + [""] * len(METRICS) + [str(flat_measure[m]) for m, _ in METRICS])

    head = ["Unit", "Count"] + ["%s each" % m for m, _ in METRICS] + [m for m, _ in METRICS]
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(head)]
    ruler = " ".join("=" * w for w in widths)

    def line(cells):
        return " ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    out = ["Synthesis utilization of mdr_top (yosys synth_ecp5). LUT4 counts two per",
           "CCU2C. Unit figures come from the hierarchical netlist, the last row from",
           "the flat netlist that is placed and routed.", "",
           ruler, line(head), ruler] + [line(r) for r in rows[:-2]] + [ruler] + \
          [line(r) for r in rows[-2:]] + [ruler, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    if errors:
        for error in errors:
            print("unit_report: error: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
