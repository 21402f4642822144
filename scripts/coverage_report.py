#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# RTL line coverage of the testbench runs
# ============================================================================
"""Merge the coverage files of one testbench run and report line coverage.

  coverage_report.py --logs DIR --out DIR [--threshold PERCENT]

Every scenario that left a status file (NAME.log.rc) in DIR must have left a
valid NAME.dat beside it. The files are merged with verilator_coverage, and
lines are counted for the sources under rtl/ only. The table goes to
OUT/coverage.txt and the run fails below the threshold.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '.*' \d+$")
RECORD = re.compile(r"^(TN|SF|DA|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):(.*)$")


class CoverageError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def coverage_files(logs):
    statuses = sorted(logs.glob("*.log.rc"))
    if not statuses:
        raise CoverageError(f"no scenario status in {logs}, so no scenario ran")
    files = []
    for status in statuses:
        name = status.name[: -len(".log.rc")]
        data = logs / f"{name}.dat"
        if not data.is_file():
            raise CoverageError(f"scenario {name} left no coverage file {data}")
        lines = data.read_text(errors="replace").splitlines()
        if not lines or lines[0].strip() != HEADER:
            raise CoverageError(f"{data} does not start with '{HEADER}'")
        points = [line for line in lines[1:] if line.strip()]
        if not points or not all(POINT.match(line) for line in points):
            raise CoverageError(f"{data} holds no coverage points or a malformed line")
        files.append(data)
    return files


def merge(files, out):
    merged = out / "merged.dat"
    info = out / "merged.info"
    for command in (["verilator_coverage", "--write", str(merged)] + [str(f) for f in files],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CoverageError(f"{' '.join(command[:3])} failed:\n{result.stdout}{result.stderr}")
    return info


# ----------------------------------------------------------------------------
# Line records
# ----------------------------------------------------------------------------
def source_name(path):
    candidate = Path(path)
    if candidate.is_absolute():
        try:
            candidate = candidate.resolve().relative_to(ROOT)
        except ValueError:
            return str(candidate)
    return candidate.as_posix()


def read_info(info):
    counts = {}
    current = None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        if not line.strip() or line == "end_of_record":
            if line == "end_of_record":
                current = None
            continue
        match = RECORD.match(line)
        if not match:
            raise CoverageError(f"{info}:{number}: unknown record '{line}'")
        key, value = match.groups()
        if key == "SF":
            current = counts.setdefault(source_name(value), {})
        elif key == "DA":
            fields = value.split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError(f"{info}:{number}: malformed line record '{line}'")
            line_number = int(fields[0])
            current[line_number] = current.get(line_number, 0) + int(fields[1])
    return counts


def ranges(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in groups)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(counts, threshold):
    design = {name: lines for name, lines in counts.items() if name.startswith("rtl/")}
    sources = sorted({p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl").glob("*.sv")} | set(design))
    total_lines = sum(len(lines) for lines in design.values())
    if total_lines == 0:
        raise CoverageError("the merged data holds no line of rtl/")

    width = max(len(name) for name in sources)
    text = [f"{'File':<{width}}  {'Lines':>6}  {'Hit':>6}  {'Cover':>7}"]
    missed = []
    total_hit = 0
    for name in sources:
        lines = design.get(name, {})
        if not lines:
            text.append(f"{name:<{width}}  {'-':>6}  {'-':>6}  {'-':>7}")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total_hit += hit
        text.append(f"{name:<{width}}  {len(lines):>6}  {hit:>6}  {100.0 * hit / len(lines):>6.1f}%")
        unhit = [number for number, count in lines.items() if count == 0]
        if unhit:
            missed.append(f"{name}: {ranges(unhit)}")
    percent = 100.0 * total_hit / total_lines
    text.append(f"{'Total':<{width}}  {total_lines:>6}  {total_hit:>6}  {percent:>6.1f}%")
    text.append("")
    text.append("A dash marks a file with no line that Verilator instruments.")
    if missed:
        text.append("")
        text.append("Lines never reached:")
        text.extend("  " + entry for entry in missed)
    verdict = "pass" if percent >= threshold else "FAIL"
    text.append("")
    text.append(f"line coverage {percent:.2f}% against a floor of {threshold:.1f}%: {verdict}")
    return "\n".join(text) + "\n", percent >= threshold


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threshold", type=float, default=90.0)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    table = arguments.out / "coverage.txt"
    table.unlink(missing_ok=True)
    try:
        files = coverage_files(arguments.logs)
        info = merge(files, arguments.out)
        text, passed = report(read_info(info), arguments.threshold)
    except (CoverageError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1
    table.write_text(text)
    print(f"coverage: {len(files)} coverage files merged")
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
