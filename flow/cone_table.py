"""Cone table of the base's setup endpoints near the worst, release 1.2 against release 1.5.

    python3 flow/cone_table.py OLD.tsv NEW.tsv WINDOW_OLD WINDOW_NEW > TABLE.rst

Each TSV comes from flow/cone_timing.tcl on one layout, both timing the same endpoints. A cone is a register
of the endpoints (its bits together); its row is taken at its worst bit on the new layout. The causes are
the differences between the two layouts on that bit, in ps of slack given up:
structure, the cells' own delay at synthesis's threshold voltages, less the fanout's share; Vt, what the new
layout's threshold swaps cost (the gain of keeping synthesis's); fanout, the widest net's stage; tree, the
launch clock's lead on the capture clock less the reconvergence credit; wires, the wire delay of the path.
The bit's worst path may start at another register in the old layout, so these are differences of the
bit's worst paths, not of one path.
"""
import csv
import re
import sys


def load(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t") if row.get("slack") != "absent"}


def cone_of(endpoint):
    return re.sub(r"\[\d+\]$", "", endpoint.split("$")[0])


def number(row, key):
    return float(row[key])


def causes(old, new):
    vt_old = number(old, "slack_at_synthesis_vt") - number(old, "slack")
    vt_new = number(new, "slack_at_synthesis_vt") - number(new, "slack")
    fanout = number(new, "fanout_delay") - number(old, "fanout_delay")
    logic_old = number(old, "data") - number(old, "wire") - vt_old
    logic_new = number(new, "data") - number(new, "wire") - vt_new
    tree = (number(new, "launch_less_capture") - number(new, "crpr")) - \
        (number(old, "launch_less_capture") - number(old, "crpr"))
    return {
        "structure": logic_new - logic_old - max(fanout, 0.0),
        "Vt": vt_new,
        "fanout": fanout,
        "tree": tree,
        "wires": number(new, "wire") - number(old, "wire"),
    }


def main():
    old_rows, new_rows = load(sys.argv[1]), load(sys.argv[2])
    window_old, window_new = float(sys.argv[3]), float(sys.argv[4])
    cones = {}
    for endpoint, row in new_rows.items():
        if endpoint in old_rows:
            cones.setdefault(cone_of(endpoint), []).append(endpoint)
    lines = []
    for cone, endpoints in cones.items():
        worst = min(endpoints, key=lambda e: number(new_rows[e], "slack"))
        in_new = sum(number(new_rows[e], "slack") <= window_new for e in endpoints)
        in_old = sum(number(old_rows[e], "slack") <= window_old for e in endpoints)
        if not in_new and not in_old:
            continue
        old, new = old_rows[worst], new_rows[worst]
        cost = causes(old, new)
        main_cause = max(cost, key=cost.get)
        gain = sum(value for value in cost.values() if value > 1.0)
        lines.append((number(new, "slack"), [
            f"``{cone}``", f"{in_old}/{in_new}", f"{number(old, 'slack'):+.1f}", f"{number(new, 'slack'):+.1f}",
            f"{cost['structure']:+.1f}", f"{cost['Vt']:+.1f} ({new['vt_changed']})",
            f"{cost['fanout']:+.1f} ({new['fanout']})", f"{cost['tree']:+.1f}", f"{cost['wires']:+.1f}",
            main_cause, f"{gain:.0f}"]))
    header = ["cone", "ends", "1.2", "1.5", "structure", "Vt (cells)", "fanout (pins)", "tree", "wires",
              "main cause", "gain"]
    rows = [header] + [cells for _, cells in sorted(lines, key=lambda item: item[0])]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


main()
