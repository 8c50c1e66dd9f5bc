#!/usr/bin/env python3
"""Draws planted-fault rows and appends them to table.csv; existing rows are kept."""
import argparse
import csv
import random
from pathlib import Path

from operators import CONSTRAINT_OPERATORS, FLOORPLAN_OPERATORS, RTL_OPERATORS, SETTINGS_OPERATORS

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.csv")
FIELDS = ["id", "kind", "file", "line", "operator", "original", "faulty"]


def candidates(path, operators):
    text = (ROOT / path).read_text()
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for name, operator in operators.items():
            faulty = operator(line, text)
            if faulty is not None and faulty != line:
                found.append((number, name, line, faulty))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=2)
    parser.add_argument("--constraints", type=int, default=1)
    parser.add_argument("--flow", type=int, default=0, help="rows in the floorplan and the nextpnr settings")
    parser.add_argument("--operators", help="comma-separated operators to draw from, all of the file's by default")
    parser.add_argument("--file", help="the one RTL file to draw from, all of rtl/core by default")
    arguments = parser.parse_args()

    rows = []
    if TABLE.exists():
        with TABLE.open() as handle:
            rows = list(csv.DictReader(handle))
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(arguments.seed)

    rtl_files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/core").rglob("*.sv")
                       if not p.name.endswith("_pkg.sv"))
    if arguments.file:
        if arguments.file not in rtl_files:
            raise SystemExit(f"{arguments.file} is not an RTL file of rtl/core")
        rtl_files = [arguments.file]
    plan = [("rtl", {path: RTL_OPERATORS for path in rtl_files}, arguments.rtl),
            ("constraints", {"constraints/groupby_fpga_top.lpf": CONSTRAINT_OPERATORS}, arguments.constraints),
            ("flow", {"flow/floorplan.py": FLOORPLAN_OPERATORS, "flow/pnr": SETTINGS_OPERATORS}, arguments.flow)]
    wanted = set(arguments.operators.split(",")) if arguments.operators else None
    if wanted:
        known = set(RTL_OPERATORS) | set(CONSTRAINT_OPERATORS) | set(FLOORPLAN_OPERATORS) | set(SETTINGS_OPERATORS)
        if wanted - known:
            raise SystemExit(f"unknown operators {sorted(wanted - known)}")

    for kind, files, count in plan:
        if wanted:
            files = {path: {name: op for name, op in operators.items() if name in wanted}
                     for path, operators in files.items()}
            files = {path: operators for path, operators in files.items() if operators}
        for _ in range(count):
            if not files:
                raise SystemExit(f"no {kind} file has one of the operators {sorted(wanted)}")
            remaining = sorted(files)
            while True:
                if not remaining:
                    raise SystemExit(f"no {kind} line is left to draw")
                path = generator.choice(remaining)
                options = [c for c in candidates(path, files[path]) if (path, str(c[0])) not in taken]
                if options:
                    break
                remaining.remove(path)
            number, name, line, faulty = generator.choice(options)
            taken.add((path, str(number)))
            identifier = max((int(row["id"]) for row in rows), default=0) + 1
            rows.append({"id": str(identifier), "kind": kind, "file": path, "line": str(number),
                         "operator": name, "original": line, "faulty": faulty})

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(row["id"], row["kind"], row["file"], row["line"], row["operator"])


if __name__ == "__main__":
    main()
