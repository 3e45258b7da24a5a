#!/usr/bin/env python3
"""Equivalence job setup"""

import argparse
import os
import re
import shutil
from pathlib import Path


def drop_ports(text, ports):
    """Turn the named output ports of the netlist's top into plain wires."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            raise SystemExit(f"no output {port} in the netlist")
    return text


def copy_tree(source, target):
    """Copy a folder by hard links where the file system allows."""
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-ports", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"

    # Copy the netlist without the ports that the RTL does not drive alike
    print(f"preparing {args.netlist} in {folder}")
    text = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_ports(text, args.drop_ports.split()))

    # Copy the synthesis stages, which guide the proof
    copy_tree(Path(args.stages).resolve(), inputs / "stages")

    # Print what the reference leaves unknown; dont_care lets such a value match either one
    findings = inputs / "ref.findings"
    if findings.exists():
        for line in findings.read_text().splitlines():
            kind = line.split()[0] if line.split() else ""
            if kind in ("x", "z", "undriven", "full_case", "parallel_case", "latch"):
                print(f"reference finding: {line}")
    golden_x = args.golden_x
    print(f"golden_x: {golden_x}")

    # Write the job
    holds = dict(item.split("=") for item in args.hold.split())
    constants = ", ".join(f"{name}: {value}" for name, value in holds.items())
    libs = [str(Path(lib).resolve()) for lib in args.libs.split()]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
