#!/usr/bin/env python3
import csv
import statistics
import sys


def read(path):
    with open(path) as rows:
        return list(csv.DictReader(rows, delimiter="\t"))


def count(rows):
    return sum(int(row["cells"]) for row in rows)


def ps(value):
    return f"{value:+.1f}"


# usage: hold_cell_table.py ROUTED_ROWS [TREE_ROWS]
routed = read(sys.argv[1])
tree = {row["cell"] for row in read(sys.argv[2])} if len(sys.argv) > 2 else None
if not routed:
    sys.exit(f"no hold cells in {sys.argv[1]}")

classes = {}
for row in routed:
    classes.setdefault(row["class"], []).append(row)

header = ["Endpoint class", "Hold cells", "Share"]
if tree is not None:
    header.append("After the tree / at global route")
header += ["Endpoints", "Slack before repair, worst / median (ps)", "Of them at or above 0 ps",
           "Launch / capture clock, median (ps)", "Reconvergence credit, median (ps)",
           "Skew in the check, median (ps)"]
lines = [".. list-table::", "   :header-rows: 1", ""]
table = [header]
for name, rows in sorted(classes.items(), key=lambda item: -len(item[1])):
    timed = [row for row in rows if row["slack_before"] != "untimed"]
    cells = [name, f"{count(rows):,}", f"{100.0 * count(rows) / count(routed):.1f}%"]
    if tree is not None:
        early = count([row for row in rows if row["cell"] in tree])
        cells.append(f"{early:,} / {count(rows) - early:,}")
    cells.append(f"{sum(int(row['endpoints']) for row in rows):,}")
    if timed:
        slack = [float(row["slack_before"]) for row in timed]
        launch = [float(row["launch"]) for row in timed]
        capture = [float(row["capture"]) for row in timed]
        credit = [float(row["credit"]) for row in timed]
        skew = [c - l - r for l, c, r in zip(launch, capture, credit)]
        cells += [f"{ps(min(slack))} / {ps(statistics.median(slack))}",
                  f"{sum(value >= 0 for value in slack):,}",
                  f"{statistics.median(launch):.1f} / {statistics.median(capture):.1f}",
                  f"{statistics.median(credit):.1f}",
                  f"{statistics.median(skew):.1f}"]
    else:
        cells += ["no hold path"] + ["-"] * 4
    table.append(cells)
total = ["total", f"{count(routed):,}", "100%"]
if tree is not None:
    early = count([row for row in routed if row["cell"] in tree])
    total.append(f"{early:,} / {count(routed) - early:,}")
total += [f"{sum(int(row['endpoints']) for row in routed):,}", "", "", "", "", ""]
table.append(total)

for cells in table:
    lines.append(f"   * - {cells[0]}")
    lines += [f"     - {cell}" for cell in cells[1:]]
print("\n".join(lines))
