#!/usr/bin/env python3
"""Put the changed nets' new wiring, routed in a scratch copy, into the patched layout (DEF).

A net that lost pins or is new takes the scratch copy's wiring in place of its own, which the patch removed.
A net that only gained pins keeps its wiring and gains the scratch copy's, which is its new branch. A net that was
cut back (trimmed) keeps the patched layout's wiring. Every other net, and every other section, stays as the
patched layout has it, byte for byte."""

import argparse
import pathlib
import re
import sys


def net_statements(text, path):
    """Start, end and text of each statement of the NETS section, by net name."""
    section = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    statements = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?;)\s*$", section.group(2), re.S | re.M):
        statements[match.group(1)] = (section.start(2) + match.start(), section.start(2) + match.end(), match.group(0))
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} nets and holds {len(statements)}")
    return statements


def routing(statement):
    """The wiring of a net statement, from its first ROUTED to the closing semicolon, and what stands before it."""
    match = re.search(r"\+\s+ROUTED\s", statement)
    if not match:
        return statement.rstrip().rstrip(";").rstrip(), ""
    return statement[:match.start()].rstrip(), statement[match.start():].rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched_text = pathlib.Path(args.patched).read_text()
    routed_text = pathlib.Path(args.routed).read_text()
    patched = net_statements(patched_text, args.patched)
    routed = net_statements(routed_text, args.routed)
    changed = {}
    for line in pathlib.Path(args.changed).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[1] not in ("lost", "gained", "new", "trimmed"):
            raise ValueError(f"{args.changed}: cannot read '{line}'")
        changed[words[0]] = words[1]

    failures = []
    replacements = []
    for name, kind in sorted(changed.items()):
        if name not in patched:
            failures.append(f"{name} is not a net of {args.patched}")
            continue
        if kind == "trimmed":
            if not routing(patched[name][2])[1]:
                failures.append(f"{name} was cut back but has no wiring in {args.patched}")
            else:
                print(f"{name}: trimmed, keeps its wiring")
            continue
        if name not in routed:
            failures.append(f"{name} is not a regular net of {args.routed}")
            continue
        start, end, statement = patched[name]
        head, old_wiring = routing(statement)
        new_wiring = routing(routed[name][2])[1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        if not new_wiring and kind == "lost" and pins < 2:
            # a net left with its driver alone has nothing to route
            replacements.append((start, end, f"{head} ;"))
            print(f"{name}: {kind}, {pins} pin left, no wiring")
            continue
        if not new_wiring:
            failures.append(f"{name} has no wiring in {args.routed}")
            continue
        if kind == "gained":
            if not old_wiring:
                failures.append(f"{name} only gained pins but has no wiring of its own in {args.patched}")
                continue
            branch = re.sub(r"^\+\s+ROUTED\s", "NEW ", new_wiring)
            wiring = old_wiring + "\n      " + branch
        else:
            if old_wiring:
                failures.append(f"{name} {kind} pins but still has wiring in {args.patched}")
                continue
            wiring = new_wiring
        indent = re.match(r"\s*", statement).group(0)
        replacements.append((start, end, f"{head}\n{indent}  {wiring} ;"))
        print(f"{name}: {kind}, {len(re.findall(r'[(]', new_wiring))} points of new wiring")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("splice: FAIL")
        return 1
    text = patched_text
    for start, end, statement in sorted(replacements, reverse=True):
        text = text[:start] + statement + text[end:]
    pathlib.Path(args.out).write_text(text)
    print(f"splice: PASS, {len(replacements)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
