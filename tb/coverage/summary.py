"""Line coverage of rtl/core from merged Verilator coverage data, per unit and per file."""
import argparse
import re
import sys
from collections import defaultdict

FIELD = re.compile("\x01([^\x02]+)\x02([^\x01']*)")
ENTRY = re.compile(r"^C '(.*)' (\d+)$")


def lines_of(span):
    result = set()
    for part in span.split(","):
        if "-" in part:
            first, last = part.split("-")
            result.update(range(int(first), int(last) + 1))
        elif part:
            result.add(int(part))
    return result


def read_points(path):
    hits = defaultdict(lambda: defaultdict(int))
    with open(path, encoding="latin-1") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage"):
            sys.exit(f"FAIL {path} is not Verilator coverage data")
        for number, text in enumerate(data, 2):
            text = text.rstrip("\n")
            match = ENTRY.match(text)
            if not match:
                sys.exit(f"FAIL unparsed line {number} of {path}")
            keys = dict(FIELD.findall("\x01" + match.group(1).lstrip("\x01")))
            if keys.get("t") not in ("line", "branch"):
                sys.exit(f"FAIL unknown point type {keys.get('t')!r} on line {number} of {path}")
            if "f" not in keys:
                sys.exit(f"FAIL point without a file on line {number} of {path}")
            # An else point without lines has its statements in a block point of its own.
            for line in lines_of(keys.get("S", "")):
                hits[keys["f"]][line] += int(match.group(2))
    return hits


def function_lines(root, name, function):
    """Lines from a function's header to its endfunction."""
    with open(f"{root}/{name}") as source:
        text = source.read().split("\n")
    header = re.compile(rf"^\s*function\b.*\b{re.escape(function)}\s*\(")
    for index, line in enumerate(text):
        if header.match(line):
            for last in range(index, len(text)):
                if re.match(r"^\s*endfunction\b", text[last]):
                    return set(range(index + 1, last + 2))
            break
    sys.exit(f"FAIL function {function} not found in {name}")


def exclude(files, root, listing):
    excluded = 0
    with open(listing) as rules:
        for text in rules:
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            name, function = text.split()
            if name not in files:
                sys.exit(f"FAIL {name} of {listing} has no coverage points")
            for line in function_lines(root, name, function):
                count = files[name].pop(line, None)
                if count:
                    sys.exit(f"FAIL {name} line {line} of {function} is listed as elaboration-only but ran {count} times")
                if count is not None:
                    excluded += 1
    return excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--prefix", default="rtl/core/")
    parser.add_argument("--least", type=int, default=8)
    parser.add_argument("--root", default=".")
    parser.add_argument("--exclude", help="functions evaluated only at elaboration, one 'file function' a line")
    arguments = parser.parse_args()

    hits = read_points(arguments.data)
    files = {name: lines for name, lines in hits.items() if name.startswith(arguments.prefix)}
    if not files:
        sys.exit(f"FAIL no points under {arguments.prefix}")
    all_lines = sum(len(lines) for lines in files.values())
    all_covered = sum(1 for lines in files.values() for count in lines.values() if count)
    if arguments.exclude:
        excluded = exclude(files, arguments.root, arguments.exclude)
        print(f"{excluded} lines of elaboration-only functions left out ({arguments.exclude})")
        print(f"without that rule: {all_covered} of {all_lines} lines, {100.0 * all_covered / all_lines:.1f}%")
    files = {name: lines for name, lines in files.items() if lines}

    # PER UNIT
    units = defaultdict(lambda: [0, 0])
    for name, lines in files.items():
        rest = name[len(arguments.prefix):]
        unit = rest.split("/")[0] if "/" in rest else "(top)"
        units[unit][0] += sum(1 for count in lines.values() if count)
        units[unit][1] += len(lines)
    print(f"{'unit':<12} {'lines':>6} {'covered':>8} {'percent':>8}")
    for unit in sorted(units):
        covered, total = units[unit]
        print(f"{unit:<12} {total:>6} {covered:>8} {100.0 * covered / total:>7.1f}%")
    covered = sum(value[0] for value in units.values())
    total = sum(value[1] for value in units.values())
    percent = 100.0 * covered / total
    print(f"{'rtl/core':<12} {total:>6} {covered:>8} {percent:>7.1f}%")

    # LEAST COVERED FILES
    print(f"\nleast covered files")
    ranking = sorted(files.items(), key=lambda item: sum(1 for c in item[1].values() if c) / len(item[1]))
    for name, lines in ranking[:arguments.least]:
        missed = sorted(line for line, count in lines.items() if not count)
        share = 100.0 * (len(lines) - len(missed)) / len(lines)
        print(f"{share:6.1f}%  {len(missed):4} of {len(lines):4} lines missed  {name}")

    if percent < arguments.bar:
        print(f"FAIL line coverage {percent:.1f}% of rtl/core is below the {arguments.bar:g}% bar")
        return 1
    print(f"PASS line coverage {percent:.1f}% of rtl/core meets the {arguments.bar:g}% bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
