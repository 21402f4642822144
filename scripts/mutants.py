#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Planted faults that the checks must catch
# ============================================================================
"""Draw and run planted faults.

  mutants.py draw N [--seed S] [--kind rtl|constraints] [--changed-since REV]
      pick N new lines and append one row each to the table, only from lines
      added or changed since REV when it is given
  mutants.py run [--only ID ...] [--jobs N]
      plant every live row in a copy of the tree and require a check to fail
  mutants.py mark ID equivalent|gone|unbuildable --why TEXT
      record why a row no longer runs; the row itself stays in the table

The table (tests/mutants.tsv) is append-only: a row leaves only when its
line no longer exists or the planted copy does not build, and a row shown
to be equivalent stays with status 'equivalent'.
"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants.tsv"
WORK = ROOT / "build" / "mutants"
COLUMNS = ["id", "status", "file", "line", "operator", "original", "planted", "check"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator is a regular expression and its replacement. The first match
# on the line is replaced.
RTL_OPERATORS = [
    ("relation-lt-le", r"(?<![<>=!<])<(?![<=])", "<="),
    ("relation-gt-ge", r"(?<![<>=!>-])>(?![>=])", ">="),
    ("relation-eq-ne", r"==", "!="),
    ("relation-ne-eq", r"!=", "=="),
    ("logic-and-or", r"&&", "||"),
    ("logic-or-and", r"\|\|", "&&"),
    ("bit-and-or", r"(?<![&|])&(?![&|])", "|"),
    ("arith-add-sub", r"(?<=\s)\+(?=\s)", "-"),
    ("arith-sub-add", r"(?<=\s)-(?=\s)", "+"),
    ("constant-plus-one", r"(?<![\w'])(\d+)(?![\w'])", "constant"),
    ("negate-condition", r"\bif \((.*)\)", "negate"),
]

CONSTRAINT_OPERATORS = [
    ("iotype-25-33", r"LVCMOS25", "LVCMOS33"),
    ("iotype-33-25", r"LVCMOS33", "LVCMOS25"),
    ("frequency-halve", r"(\d+) MHZ", "halve"),
    ("site-swap", r'SITE "([A-Z]+)(\d+)"', "site"),
]

CHECKS = {
    "rtl": "the owning unit test, lint and tb-short",
    "constraints": "pinout-check and pack check",
}


def apply_operator(operator, pattern, replacement, text):
    match = re.search(pattern, text)
    if not match:
        return None
    if replacement == "constant":
        value = int(match.group(1))
        new = str(value + 1)
    elif replacement == "negate":
        new = "if (!(" + match.group(1) + "))"
    elif replacement == "halve":
        new = f"{int(match.group(1)) // 2} MHZ"
    elif replacement == "site":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    else:
        new = replacement
    return text[: match.start()] + new + text[match.end():]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table():
    rows = []
    if not TABLE.exists():
        return rows
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "id":
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {TABLE}:{number}: expected {len(COLUMNS)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_rows(rows):
    new = not TABLE.exists()
    with TABLE.open("a") as table:
        if new:
            table.write("# Planted faults, appended by scripts/mutants.py draw; never edited by hand.\n")
            table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(row[c]) for c in COLUMNS) + "\n")


def candidate_files(kind):
    if kind == "constraints":
        return [ROOT / "constraints" / "mdr_top.lpf"]
    return sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "mdr_pkg.sv")


def code_line(text, kind):
    stripped = text.strip()
    if not stripped:
        return False
    if kind == "constraints":
        return not stripped.startswith("#")
    if stripped.startswith("//") or stripped.startswith("/*") or stripped.startswith("*"):
        return False
    if re.match(r"^(module|endmodule|import|localparam|parameter|input|output|logic|typedef|end|begin)\b", stripped):
        return False
    return True


def changed_lines(path, revision):
    """Line numbers (from 0) of path added or changed since revision."""
    diff = subprocess.run(["git", "diff", "-U0", revision, "--", str(path.relative_to(ROOT))],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    numbers = []
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        start, length = int(match.group(1)), int(match.group(2) or 1)
        numbers.extend(range(start - 1, start - 1 + length))
    return numbers


def draw(count, seed, kind, since=None):
    rows = read_table()
    used = {(r["file"], r["line"]) for r in rows}
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)
    generator = random.Random(seed)
    operators = RTL_OPERATORS if kind == "rtl" else CONSTRAINT_OPERATORS
    files = candidate_files(kind)
    allowed = None
    if since:
        allowed = {path: changed_lines(path, since) for path in files}
        files = [path for path in files if allowed[path]]
        if not files:
            sys.exit(f"mutants: no {kind} line changed since {since}")
    drawn = []
    attempts = 0
    while len(drawn) < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = path.read_text().splitlines()
        number = generator.choice(allowed[path]) if allowed else generator.randrange(len(lines))
        text = lines[number]
        relative = str(path.relative_to(ROOT))
        if (relative, str(number + 1)) in used or not code_line(text, kind):
            continue
        choices = list(operators)
        generator.shuffle(choices)
        for name, pattern, replacement in choices:
            planted = apply_operator(name, pattern, replacement, text)
            if planted and planted != text:
                row = {
                    "id": next_id, "status": "live", "file": relative, "line": number + 1,
                    "operator": name, "original": text.strip(), "planted": planted.strip(),
                    "check": kind,
                }
                drawn.append(row)
                used.add((relative, str(number + 1)))
                next_id += 1
                break
    if len(drawn) < count:
        sys.exit("mutants: could not draw enough lines")
    write_rows(drawn)
    for row in drawn:
        print(f"{row['id']}\t{row['file']}:{row['line']}\t{row['operator']}\t{row['planted']}")


# ----------------------------------------------------------------------------
# Planting and checking
# ----------------------------------------------------------------------------
def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if not name:
            continue
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)
    (target / "build").mkdir()


def plant(row, tree):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    drawn = int(row["line"]) - 1

    # A row follows its line when edits above it move it. Of several lines
    # that read alike, the one nearest the drawn number is taken.
    matches = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
    if not matches:
        raise LookupError(f"line {row['file']}:{row['line']} is gone")
    index = min(matches, key=lambda i: (abs(i - drawn), i))
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["planted"] + "\n"
    path.write_text("".join(lines))
    return index + 1


# Listed longest first. A buffer fault runs only the testbenches that read
# its file.
UNIT_TESTS = {
    "spi_slave": ["tests/unit/host/run.sh", "tb"],
    "register_file": ["tests/unit/host/run.sh", "tb"],
    "commit_control": ["tests/unit/host/run.sh", "tb"],
    "mdio_master": ["tests/unit/host/run.sh", "tb"],
    "egress_port": ["tests/unit/egress/run.sh"],
    "stream_fanout": ["tests/unit/egress/run.sh"],
    "release_calendar": ["tests/unit/scheduler/run.sh"],
    "feed_playout": ["tests/unit/scheduler/run.sh"],
    "feed_scheduler": ["tests/unit/scheduler/run.sh"],
    "descriptor_fifo": ["tests/unit/scheduler/run.sh"],
    "ingress": ["make", "-C", "tests/unit/ingress", "test"],
    "async_fifo": ["make", "-C", "tests/unit/ingress", "test"],
    "gray_sync": ["make", "-C", "tests/unit/ingress", "test"],
    "buffer_writer": ["tests/unit/buffer/run.sh", "buffer_writer"],
    "secded": ["tests/unit/buffer/run.sh", "secded", "buffer_writer"],
    "hamming": ["tests/unit/buffer/run.sh", "hamming"],
    "ring_buffer": ["tests/unit/buffer/run.sh", "ring_buffer", "buffer_writer"],
}


def unit_of(row):
    stem = Path(row["file"]).stem
    return next((k for k in UNIT_TESTS if stem.startswith(k)), None)


def checks_for(row):
    if row["check"] == "constraints":
        return [["make", "pinout-check"], ["make", "pack"]]
    unit = UNIT_TESTS.get(unit_of(row))
    # The unit testbench goes first, so that a fault it sees is credited to
    # it. Lint takes seconds, so it runs before the minutes of tb-short.
    checks = [unit] if unit else []
    checks.append(["make", "lint"])
    checks.append(["make", "-j2", "tb-short", "TB_PARALLEL=6", "TB_JOBS=6", "TB_FAIL_FAST=1"])
    return checks


def run_row(row):
    tree = WORK / row["id"]
    copy_tree(tree)
    try:
        line = plant(row, tree)
    except LookupError as error:
        return False, f"mutant {row['id']}: {error}; mark the row gone"
    caught = None
    start = time.monotonic()
    for command in checks_for(row):
        words = [word for word in command if not word.startswith("-")]
        log = tree / "build" / ("check-" + "-".join(Path(word).name for word in words[:2]) + ".log")
        with log.open("w") as out:
            result = subprocess.run(command, cwd=tree, stdout=out, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            caught = " ".join(command)
            break
    where = f"{row['file']}:{line} {row['operator']}"
    seconds = round(time.monotonic() - start)
    if caught:
        shutil.rmtree(tree, ignore_errors=True)
        return True, f"mutant {row['id']} caught by '{caught}' in {seconds} s: {where}"
    return False, f"mutant {row['id']} SURVIVED after {seconds} s: {where}: {row['planted']}"


def run(only, jobs):
    rows = [r for r in read_table() if r["status"] == "live"]
    if len([r for r in rows if r["check"] == "rtl"]) < 2 or not any(r["check"] == "constraints" for r in rows):
        sys.exit("mutants: the table needs live RTL rows and a constraints row")
    if only:
        rows = [r for r in rows if r["id"] in only]

    # Longest first: a fault with no unit testbench may need tb-short, and a
    # constraints fault needs only the pinout check
    units = list(UNIT_TESTS)

    def expected_length(row):
        if row["check"] == "constraints":
            return len(units) + 1
        unit = unit_of(row)
        return units.index(unit) + 1 if unit else 0

    ordered = sorted(rows, key=expected_length)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = dict(zip((r["id"] for r in ordered), pool.map(run_row, ordered)))
    survived = 0
    for row in rows:
        caught, message = results[row["id"]]
        print(message)
        survived += not caught
    print(f"{len(rows) - survived} passed, {survived} failed")
    return 1 if survived else 0


def mark(identifier, status, why):
    lines = TABLE.read_text().splitlines()
    notes = ROOT / "tests" / "mutants_notes.tsv"
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == identifier:
            if fields[1] != "live":
                sys.exit(f"mutants: row {identifier} is already {fields[1]}")
            fields[1] = status
            lines[index] = "\t".join(fields)
            TABLE.write_text("\n".join(lines) + "\n")
            new = not notes.exists()
            with notes.open("a") as out:
                if new:
                    out.write("# Why a planted fault no longer runs, written by scripts/mutants.py mark.\n")
                    out.write("id\tstatus\treason\n")
                out.write(f"{identifier}\t{status}\t{why}\n")
            return
    sys.exit(f"mutants: no row {identifier}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int,
                             default=int(hashlib.sha1(os.urandom(8)).hexdigest()[:8], 16))
    draw_parser.add_argument("--kind", choices=["rtl", "constraints"], default="rtl")
    draw_parser.add_argument("--changed-since", metavar="REV")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*", default=[])
    run_parser.add_argument("--jobs", type=int, default=3)
    mark_parser = sub.add_parser("mark")
    mark_parser.add_argument("id")
    mark_parser.add_argument("status", choices=["equivalent", "gone", "unbuildable"])
    mark_parser.add_argument("--why", required=True)
    arguments = parser.parse_args()
    if arguments.command == "mark":
        mark(arguments.id, arguments.status, arguments.why)
        return 0
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.kind, arguments.changed_since)
        return 0
    return run(arguments.only, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
