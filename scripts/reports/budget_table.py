#!/usr/bin/env python3
"""Prints the partition budget table of the integration notes from one build's
reports: the flat budget check at the slow and fast corners (the top's side)
and the partition alone against its SDC (the partition's side)."""
import re
import subprocess
import sys

USAGE = "budget_table.py BUDGETS_TCL FLAT_SLOW FLAT_FAST GROUPS_SLOW GROUPS_FAST"


def budgets(path):
    script = f'source {{{path}}}\nforeach b $partition_budgets {{ puts [join $b "|"] }}\n'
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    rows = []
    for line in text.splitlines():
        name, direction, _patterns, latest, earliest = line.split("|")
        rows.append((name, direction, float(latest), float(earliest)))
    if not rows:
        sys.exit(f"{path}: no budgets")
    return rows


FLAT_ROW = re.compile(r"^(.{19}) (setup|hold)\s+\d+\s+\d+\s+(\S+)\s+\S+\s+(\S+)\s+(?:u_port\d|-)\s+.*(?:PASS|FAIL)$")
GROUPS_ROW = re.compile(r"^(.{22}) (setup|hold)\s+(-?[\d.]+)\s+.*$")


def group_rows(path, pattern):
    """{(group, check): the row's figures} from one report."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found[(match.group(1).strip(), match.group(2))] = [float(value) for value in match.groups()[2:]]
    if not found:
        sys.exit(f"{path}: no group rows")
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit(USAGE)
    table = budgets(sys.argv[1])
    flat = {"slow": group_rows(sys.argv[2], FLAT_ROW), "fast": group_rows(sys.argv[3], FLAT_ROW)}
    alone = {"slow": group_rows(sys.argv[4], GROUPS_ROW), "fast": group_rows(sys.argv[5], GROUPS_ROW)}
    widths = (20, 4, 7, 7, 7, 7, 7, 7, 7, 7)
    rule = "  ".join("=" * width for width in widths)
    heads = [("group", "", ""), ("dir", "", ""), ("top", "setup", "(slow)"), ("budget", "max", ""),
             ("top", "margin", "(worst)"), ("part.", "margin", "(worst)"), ("top", "hold", "(fast)"),
             ("budget", "min", ""), ("top", "margin", "(worst)"), ("part.", "margin", "(worst)")]
    print(rule)
    for row in range(3):
        print("  ".join(head[row].ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for name, direction, latest, earliest in table:
        cells = [name, "in" if direction == "input" else "out"]
        for check, budget in (("setup", latest), ("hold", earliest)):
            for corner in ("slow", "fast"):
                if (name, check) not in flat[corner] or (name, check) not in alone[corner]:
                    sys.exit(f"{name} {check}: missing from the {corner} reports")
            share = flat["slow" if check == "setup" else "fast"][(name, check)][0]
            top = min(flat[corner][(name, check)][1] for corner in ("slow", "fast"))
            part = min(alone[corner][(name, check)][0] for corner in ("slow", "fast"))
            cells += [f"{share:.1f}", f"{budget:g}", f"{top:.1f}", f"{part:.1f}"]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
