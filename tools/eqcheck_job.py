#!/usr/bin/env python3
"""Lay out an eqcheck job: the netlist without its scan outputs, the hints of synthesis and the job file."""

import argparse
import pathlib
import re
import shutil


def strip_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text)
        if count != 1:
            raise SystemExit(f"{port} is not an output of the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--hints", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="3600")
    args = parser.parse_args()

    inputs = args.work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = strip_ports(args.netlist.read_text(), args.remove_port)
    (inputs / "net.v").write_text(netlist)
    if (inputs / "hints").exists():
        shutil.rmtree(inputs / "hints")
    shutil.copytree(args.hints, inputs / "hints")

    # an x of the reference (a read past the end of an array, say) may take any value in the netlist
    findings = (inputs / "ref.findings").read_text().split("\n")
    open_values = any(line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # two clocks: glitches and crossings between them are left to the timing checks
        "control_rule: off",
        # synthesis turns enables into library clock gates, which the hints prove as enables
        "clock_gates: as_enables",
        f"constants: {{{constants}}}",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (args.work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
