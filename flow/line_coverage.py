#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")


class DataError(Exception):
    pass


def point_lines(fields, number):
    if not fields.get("S"):
        return [int(fields["l"])]
    lines = []
    for item in fields["S"].split(","):
        match = RANGE.match(item)
        if not match:
            raise DataError(f"line {number}: bad line range '{fields['S']}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.extend(range(first, last + 1))
    return lines


# Counts are summed over instances first, because the same statement has
# one point per specialized module. A point claims the statement lines of
# its block, or its own line when the block is empty. Note that the lcov
# export of verilator_coverage also gives an else block the line of its
# else keyword, so it reads slightly higher on an untaken else-if.
def read_points(path, prefix):
    if not os.path.isfile(path):
        raise DataError(f"{path}: no coverage data")
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read().splitlines()
    if not text or text[0].strip() != HEADER:
        raise DataError(f"{path}: not a Verilator coverage file")

    positions = collections.Counter()
    claims = {}
    total_points = 0
    for number, line in enumerate(text[1:], start=2):
        if not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            raise DataError(f"{path}: line {number} is not a coverage point")
        fields = {}
        for part in match.group(1).split("\x01"):
            if part:
                name, _, value = part.partition("\x02")
                fields[name] = value
        if "f" not in fields or not fields.get("l", "").isdigit():
            raise DataError(f"{path}: line {number} has no file or line")
        total_points += 1

        source = os.path.normpath(fields["f"])
        if not source.startswith(prefix):
            continue
        key = (source, fields["l"], fields.get("n"), fields.get("S"), fields.get("o"), fields.get("t"))
        positions[key] += int(match.group(2))
        claims[key] = point_lines(fields, number)

    if total_points == 0:
        raise DataError(f"{path}: no coverage points")
    if not positions:
        raise DataError(f"{path}: no coverage point in {prefix}")

    lines = collections.defaultdict(list)
    for key, count in positions.items():
        for line in claims[key]:
            lines[(key[0], line)].append(count)
    return lines


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data")
    parser.add_argument("--sources", nargs="*", default=[], help="design files, to list those without points")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--min", type=float, default=90.0, help="lowest covered fraction, percent")
    parser.add_argument("--out", help="result table")
    parser.add_argument("--uncovered", help="uncovered lines of every file")
    parser.add_argument("--note", action="append", default=[], help="line added under the table")
    parser.add_argument("--runs", nargs="*", default=[], help="data of each run, checked before the merge is read")
    args = parser.parse_args()

    # verilator_coverage merges a file it cannot parse as if it were empty,
    # so every run's own data is checked here as well.
    try:
        for run in args.runs:
            read_points(run, args.prefix)
        lines = read_points(args.data, args.prefix)
    except (DataError, UnicodeDecodeError, OSError) as error:
        message = f"FAIL coverage: {error}\n"
        sys.stdout.write(message)
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(message)
        return 1

    # PER FILE
    # A line is covered when any block on it ran. The strict column needs
    # every point on the line, so it also counts an untaken branch or
    # conditional arm written on a line that otherwise ran.
    files = collections.defaultdict(lambda: [0, 0, 0, []])
    for (source, line), counts in lines.items():
        entry = files[source]
        entry[0] += 1
        if max(counts) > 0:
            entry[1] += 1
        else:
            entry[3].append(line)
        if min(counts) > 0:
            entry[2] += 1
    total_lines = sum(entry[0] for entry in files.values())
    total_covered = sum(entry[1] for entry in files.values())
    total_strict = sum(entry[2] for entry in files.values())
    percent = 100.0 * total_covered / total_lines

    width = max(len(name) for name in list(files) + ["total"]) + 2
    report = [f"{'file':<{width}}{'lines':>7}{'covered':>9}{'percent':>9}{'strict':>8}"]
    for source in sorted(files):
        count, covered, strict, _ = files[source]
        report.append(f"{source:<{width}}{count:>7}{covered:>9}{100.0 * covered / count:>9.1f}"
                      f"{100.0 * strict / count:>8.1f}")
    report.append(f"{'total':<{width}}{total_lines:>7}{total_covered:>9}{percent:>9.1f}"
                  f"{100.0 * total_strict / total_lines:>8.1f}")
    report.append("")

    without = sorted(os.path.normpath(source) for source in args.sources
                     if os.path.normpath(source).startswith(args.prefix)
                     and os.path.normpath(source) not in files)
    if without:
        report.append("Files without a coverage point (structural, declarations only, or not elaborated):")
        report.extend(f"  {source}" for source in without)
        report.append("")

    report.append("Most lines missed:")
    worst = sorted(files.items(), key=lambda item: (-len(item[1][3]), item[0]))[:10]
    for source, (count, covered, strict, missed) in worst:
        if missed:
            report.append(f"  {source:<{width}}{len(missed):>5}  lines {ranges(missed)}")
    if total_covered == total_lines:
        report.append("  none")
    report.append("")
    report.extend(args.note)

    passed = total_covered * 100.0 >= args.min * total_lines
    verdict = "PASS" if passed else "FAIL"
    report.append(f"{verdict} line coverage {percent:.1f}% ({total_covered} of {total_lines} lines, "
                  f"{100.0 * total_strict / total_lines:.1f}% strict), at least {args.min:g}% needed")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.uncovered:
        with open(args.uncovered, "w") as handle:
            for source in sorted(files):
                if files[source][3]:
                    handle.write(f"{source}: {ranges(files[source][3])}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
