#!/usr/bin/env python3
# ============================================================================
# release_report.py
# Tables of a full-size run for the run record
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Per-unit LUT4 of release 1.0 (commit eb792a2, run 05), against which each
# unit's growth is reported
BASELINE_LUT4 = {
    "ingress_port": 415, "buffer_writer": 492, "ring_buffer": 448, "feed_scheduler": 837,
    "stream_fanout": 0, "egress_port": 233, "spi_slave": 101, "register_file": 3530,
    "mdio_master": 167, "time_base": 25,
}
PLACER = "static"
UNITS = list(BASELINE_LUT4)
SEEDS = (1, 2, 3, 4)


class ReportError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError("%s: %s" % (path, error.strerror))


def clocks(summary):
    rows = re.findall(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(yes|NO)$", summary, re.M)
    if not rows:
        raise ReportError("no clock lines")
    return {name: (float(fmax), float(target), met == "yes") for name, fmax, target, met in rows}


def field(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ReportError("no %s" % what)
    return match


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
def sweeps(build):
    out = ["Place and route, routed Fmax in MHz (target 125 MHz on tx_clk and",
           "rx_clk, 25 MHz on spi_sck), hold violations and timing verdict.", "",
           "| Grade | Seed | tx_clk | rx_clk[0] | rx_clk[1] | spi_sck | Hold | Timing |",
           "|---|---|---|---|---|---|---|---|"]
    for speed in (8, 7):
        for seed in SEEDS:
            path = build / "pnr" / ("speed%d_seed%d_%s_fp" % (speed, seed, PLACER)) / "summary.txt"
            try:
                text = read(path)
                table = clocks(text)
                named = {}
                for key, figures in table.items():
                    for short in ("tx_clk", "rx_clk[0]", "rx_clk[1]", "spi_sck"):
                        if short in key:
                            named[short] = figures[0]
                hold = field(r"^Hold violations: (\d+)", text, "hold line").group(1)
                verdict = field(r"^Timing (met|NOT met)", text, "timing line").group(1)
                out.append("| %d | %d | %s | %s | %s | %s | %s | %s |" % (
                    speed, seed, *("%.2f" % named[k] if k in named else "missing"
                                   for k in ("tx_clk", "rx_clk[0]", "rx_clk[1]", "spi_sck")),
                    hold, verdict))
            except ReportError as error:
                out.append("| %d | %d | failed: %s | | | | | |" % (speed, seed, error))
    return out


def utilization(build):
    text = read(build / "pnr" / ("speed8_seed1_%s_fp" % PLACER) / "summary.txt")
    lines = re.findall(r"^(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO)\s+(.*)$", text, re.M)
    if len(lines) != 5:
        raise ReportError("utilization section incomplete")
    return ["Utilization, speed grade 8 seed 1", "", "```"] + \
           ["%-14s %s" % line for line in lines] + ["```"]


def units(build):
    text = read(build / "synth" / "utilization.rst")
    out = ["Units out of context (Fmax in MHz of every clock of the unit, goal a",
           "third above its clock: 166.6 MHz for tx_clk and rx_clk, 33.3 MHz for",
           "spi_sck) and LUT4 per unit against release 1.0 (eb792a2). One netlist",
           "serves both grades.", "",
           "| Unit | Grade 8 | Grade 7 | Goal | LUT4 each | Baseline | Growth |",
           "|---|---|---|---|---|---|---|"]
    for unit in UNITS:
        match = field(r"^%s\s+\d+\s+(\d+)(?:-(\d+))?\s" % unit, text, "%s in utilization" % unit)
        lut4 = int(match.group(2) or match.group(1))
        base = BASELINE_LUT4[unit]
        growth = "n/a" if base == 0 else "%+.1f %%" % (100.0 * (lut4 - base) / base)
        fmax = []
        goals = []
        for speed in (8, 7):
            try:
                summary = read(build / "ooc" / ("%s_speed%d" % (unit, speed)) / "summary.txt")
                table = clocks(summary)
                fmax.append(", ".join("%s %.2f" % (name, f[0]) for name, f in table.items()))
                goals.append(field(r"^Out-of-context goal: (met|NOT met)$", summary, "goal line").group(1))
            except ReportError as error:
                fmax.append("failed: %s" % error)
                goals.append("failed")
        goal = "met" if goals == ["met", "met"] else "grade 8 %s, grade 7 %s" % tuple(goals)
        out.append("| %s | %s | %s | %s | %d | %d | %s |" % (unit, fmax[0], fmax[1], goal, lut4, base, growth))
    return out


def scenarios(build):
    out = ["Full-length scenarios", "", "```"]
    logs = sorted((build / "tb" / "logs").glob("full_*.log"))
    if not logs:
        raise ReportError("no full-length logs")
    for log in logs:
        text = read(log)
        rc = read(str(log) + ".rc").strip()
        out.append("%s: exit %s" % (log.stem, rc))
        out += [line for line in text.splitlines()
                if re.match(r"^(feed \d:|frame\.|model\.launch|\d+ passed)", line)]
    return out + ["```"]


def stages(build):
    out = ["Stages of the run", "", "```"]
    statuses = sorted((build / "full").glob("*.status"))
    if not statuses:
        raise ReportError("no stage status")
    for status in statuses:
        out.append("%-28s %s" % (status.stem, read(status).strip()))
    return out + ["```"]


def main():
    parser = argparse.ArgumentParser(description="Tables of a full-size run")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    build = Path(args.build)

    out = []
    failed = 0
    for section in (stages, sweeps, utilization, units, scenarios):
        try:
            out += section(build) + [""]
        except ReportError as error:
            out += ["%s: failed: %s" % (section.__name__, error), ""]
            failed += 1
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
