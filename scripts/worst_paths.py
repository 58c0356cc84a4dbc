#!/usr/bin/env python3
"""Join the worst-path sessions of both steppings into one table, and check each report against it."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["stepping", "mode", "corner", "check", "category", "slack_ps", "cells", "data_ps", "wire_ps",
           "wire_pct", "startpoint", "endpoint", "report"]
KINDS = ["stepping", "kind", "buffers", "area_um2"]
LINKS = ["stepping", "padded_scan_inputs", "other_gate", "same_gate", "other_launch"]
BUFFERS = ["buffer", "cell", "kind", "ends", "first_end"]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def read_table(path, header, problems):
    if not path.is_file():
        problems.append(f"{path}: missing")
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        problems.append(f"{path}: header is not {' '.join(header)}")
        return []
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            problems.append(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            continue
        rows.append(dict(zip(header, fields)))
    return rows


# the report's own slack line, in ns to four places, must give the table's figure
def check_report(folder, row, problems):
    report = folder / row["report"]
    if not report.is_file():
        problems.append(f"{report}: missing")
        return
    slacks = [SLACK.match(line) for line in report.read_text().splitlines()]
    slacks = [float(found.group(1)) * 1000.0 for found in slacks if found]
    if len(slacks) != 1:
        problems.append(f"{report}: {len(slacks)} slack lines, not one")
        return
    try:
        slack = float(row["slack_ps"])
        float(row["data_ps"]), float(row["wire_ps"]), float(row["wire_pct"]), int(row["cells"])
    except ValueError:
        problems.append(f"{folder / 'paths.tsv'}: unreadable figures for {row['category']}")
        return
    if abs(slacks[0] - slack) > 0.1:
        problems.append(f"{report}: slack {slacks[0]:.1f} ps against {slack:.1f} ps in the table")


def main():
    parser = argparse.ArgumentParser(description="joins the worst-path sessions into one table")
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--steppings", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER_CHECK")
    parser.add_argument("--hold-buffers", default="func_FF_hold", help="the session that counted the hold buffers")
    args = parser.parse_args()

    problems = []
    rows = []
    categories = {}
    for stepping in args.steppings:
        for session in args.sessions:
            folder = args.dir / stepping / session
            found = read_table(folder / "paths.tsv", COLUMNS, problems)
            if not found and (folder / "paths.tsv").is_file():
                problems.append(f"{folder / 'paths.tsv'}: no path")
            for row in found:
                check_report(folder, row, problems)
            categories[(stepping, session)] = [row["category"] for row in found]
            rows.extend(found)
    names = list(dict.fromkeys(name for found in categories.values() for name in found))
    for (stepping, session), found in categories.items():
        for name in names:
            if name not in found:
                problems.append(f"{stepping} {session}: no row for {name}")

    kinds = {}
    for stepping in args.steppings:
        path = args.dir / stepping / args.hold_buffers / "hold_buffer_kinds.tsv"
        for row in read_table(path, KINDS, problems):
            try:
                kinds[(stepping, row["kind"])] = (int(row["buffers"]), float(row["area_um2"]))
            except ValueError:
                problems.append(f"{path}: unreadable figures for {row['kind']}")
    kind_names = list(dict.fromkeys(kind for _, kind in kinds))
    links = {}
    for stepping in args.steppings:
        path = args.dir / stepping / args.hold_buffers / "scan_links.tsv"
        found = read_table(path, LINKS, problems)
        if len(found) == 1 and all(found[0][column].isdigit() for column in LINKS[1:]):
            links[stepping] = found[0]
        elif path.is_file():
            problems.append(f"{path}: not one row of counts")
    for stepping in args.steppings:
        for kind in kind_names:
            if (stepping, kind) not in kinds:
                problems.append(f"{stepping}: no hold-buffer count for {kind}")

    # scan-input buffers by the unit of their first end, indices starred
    units = {}
    for stepping in args.steppings:
        counts = {}
        for row in read_table(args.dir / stepping / args.hold_buffers / "hold_buffers.tsv", BUFFERS, problems):
            if row["kind"] == "scan_input":
                unit = re.sub(r"\[\d+\]", "[*]", row["first_end"].split("/")[0].rpartition(".")[0] or "top")
                counts[unit] = counts.get(unit, 0) + 1
        units[stepping] = sorted(counts.items(), key=lambda item: -item[1])[:3]

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"worst paths: FAIL, {len(problems)} problems")
        return 1

    with open(args.dir / "worst_paths.tsv", "w") as table:
        print("\t".join(COLUMNS), file=table)
        for row in rows:
            print("\t".join(row[column] for column in COLUMNS), file=table)

    figures = {(row["stepping"], f"{row['mode']}_{row['corner']}_{row['check']}", row["category"]): row for row in rows}
    lines = []
    for session in args.sessions:
        mode, corner, check = session.split("_")
        lines.append(f"{check} at {corner}, {mode} mode: slack ps, cells on the data path, wire share of its delay")
        heading = f"{'path':<22}" + "".join(f"{stepping.upper() + ' slack':>14}{'cells':>7}{'wire %':>8}"
                                            for stepping in args.steppings)
        lines.append(heading)
        for name in names:
            line = f"{name:<22}"
            for stepping in args.steppings:
                row = figures[(stepping, session, name)]
                line += f"{float(row['slack_ps']):>14.1f}{row['cells']:>7}{float(row['wire_pct']):>8.1f}"
            lines.append(line)
        lines.append("")
    lines.append("hold buffers by the kind of end they serve: count, cell area in um2")
    lines.append(f"{'kind':<22}" + "".join(f"{stepping.upper():>10}{'area':>10}" for stepping in args.steppings))
    for kind in kind_names + ["total"]:
        line = f"{kind:<22}"
        for stepping in args.steppings:
            if kind == "total":
                count = sum(kinds[(stepping, name)][0] for name in kind_names)
                area = sum(kinds[(stepping, name)][1] for name in kind_names)
            else:
                count, area = kinds[(stepping, kind)]
            line += f"{count:>10}{area:>10.2f}"
        lines.append(line)
    for stepping in args.steppings:
        row = links[stepping]
        lines.append(f"{stepping.upper()}: {row['padded_scan_inputs']} padded scan inputs, {row['other_gate']} launched from"
                     f" behind another clock gate, {row['same_gate']} behind the same one, {row['other_launch']}"
                     " not from a scan flop")
        lines.append(f"{stepping.upper()}: scan-input buffers by unit of their first end: "
                     + ", ".join(f"{unit} {count}" for unit, count in units[stepping]))
    lines.append("")
    (args.dir / "worst_paths.txt").write_text("\n".join(lines))
    print("\n".join(lines), end="")
    print(f"worst paths: {len(rows)} paths from {len(args.steppings)} steppings, tables in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
