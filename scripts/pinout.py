#!/usr/bin/env python3
# ============================================================================
# pinout.py
# Pin and bank plan generator and checker
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
DEVICE   = "LFE5U-85F"
PACKAGE  = "CABGA554"

# A group's balls must lie within a window of GROUP_SPAN + 1 balls square
TOTAL_PINS  = 230
GROUP_SPAN  = 5
CONFIG_BANK = 8

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------
BANK_SIDE  = {0: "top", 1: "top", 2: "right", 3: "right",
              4: "bottom", 6: "left", 7: "left", 8: "bottom"}
BANK_VCCIO = {0: "LVCMOS25", 1: "LVCMOS25", 2: "LVCMOS25", 3: "LVCMOS25",
              4: "LVCMOS33", 6: "LVCMOS25", 7: "LVCMOS25"}

# Egress ports 0 to 15 sit on the left half and belong to MDIO bus 0, ports
# 16 to 31 mirror them on the right half for bus 1.
EGRESS_BANKS = [(0, range(0, 3)), (7, range(3, 8)), (6, range(8, 16)),
                (1, range(16, 19)), (2, range(19, 24)), (3, range(24, 32))]
EGRESS_PER_BANK = {7: 5, 6: 8, 2: 5, 3: 8, 0: 3, 1: 3}

# Spare pins sit at a bank end, on the PLL reference balls where the bank has
# them.
LAYOUT = {
    0: ["egress 0", "egress 1", "egress 2", "mdio 0", "ingress 0"],
    1: ["ingress 1", "mdio 1", "egress 16", "egress 17", "egress 18", "spare"],
    7: ["spare", "egress 3", "egress 4", "egress 5", "egress 6", "egress 7"],
    6: ["egress %d" % p for p in range(8, 16)],
    2: ["spare", "egress 19", "egress 20", "egress 21", "egress 22", "egress 23"],
    3: ["egress %d" % p for p in range(24, 32)],
    4: ["host", "spare"],
}

RX_CLOCK_FUNCTION = {0: "PCLKT0_0", 1: "PCLKT1_0"}
PHY_RESET_LINES   = {0: range(0, 6), 1: range(6, 16)}

CONFIG_FUNCTION = re.compile(
    r"(^|/)(D[0-7]|IO[0-7]|MOSI2?|MISO2?|SN|CSN|CS1N|HOLDN|DI|BUSY|CSSPIN|CEN|"
    r"DOUT|CSON|WRITEN|CCLK|MCLK|INITN|PROGRAMN|DONE|CFG[0-2]|TCK|TMS|TDI|TDO)($|/)")

CLOCKS = [("PORT", "clk25", 25), ("PORT", "spi_sck", 25),
          ("PORT", "rx_clk[0]", 125), ("PORT", "rx_clk[1]", 125),
          ("NET", "tx_clk", 125), ("NET", "tx_clk90", 125)]


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Device database
# ----------------------------------------------------------------------------
def load_pins():
    path = os.path.join(DATABASE, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb["packages"]:
        raise PlanError("package %s missing from %s" % (PACKAGE, path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])

    pins = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        m = meta.get((loc["row"], loc["col"], loc["pio"]))
        if m is None:
            raise PlanError("ball %s has no PIO metadata" % ball)
        if loc["col"] == 0:
            side = "left"
        elif loc["col"] == max_col:
            side = "right"
        elif loc["row"] == 0:
            side = "top"
        elif loc["row"] == max_row:
            side = "bottom"
        else:
            raise PlanError("ball %s is not on the die edge" % ball)
        pins[ball] = dict(ball=ball, bank=m["bank"], row=loc["row"], col=loc["col"],
                          pio=loc["pio"], function=m.get("function", ""), side=side)
    return pins


def bank_order(pins, bank):
    members = [p for p in pins.values() if p["bank"] == bank]
    if BANK_SIDE[bank] in ("top", "bottom"):
        members.sort(key=lambda p: (p["col"], p["pio"]))
    else:
        members.sort(key=lambda p: (p["row"], p["pio"]))
    return members


def ball_xy(ball):
    letters = "ABCDEFGHJKLMNPRTUVWY"
    match = re.fullmatch(r"([A-Z]+)(\d+)", ball)
    rows, col = match.group(1), int(match.group(2))
    index = 0
    for ch in rows:
        index = index * len(letters) + letters.index(ch) + 1
    return index, col


def is_config_pin(pin):
    return pin["bank"] == CONFIG_BANK or bool(CONFIG_FUNCTION.search(pin["function"] or ""))


# ----------------------------------------------------------------------------
# Signal groups
# ----------------------------------------------------------------------------
def egress_group(p):
    return [("eg_txc[%d]" % p, "out", "egress %d TXC" % p),
            ("eg_ctl[%d]" % p, "out", "egress %d TX_CTL" % p)] + \
           [("eg_txd[%d]" % (4 * p + i), "out", "egress %d TXD%d" % (p, i)) for i in range(4)]


def ingress_group(f):
    return [("rx_clk[%d]" % f, "in", "ingress %d RXC" % f),
            ("rx_ctl[%d]" % f, "in", "ingress %d RX_CTL" % f)] + \
           [("rx_d[%d]" % (4 * f + i), "in", "ingress %d RXD%d" % (f, i)) for i in range(4)]


def mdio_group(b):
    return [("mdc[%d]" % b, "out", "MDIO bus %d MDC" % b),
            ("mdio[%d]" % b, "inout", "MDIO bus %d MDIO" % b)] + \
           [("phy_rst_n[%d]" % n, "out", "PHY reset line %d" % n) for n in PHY_RESET_LINES[b]]


HOST_GROUP = [("clk25", "in", "25 MHz oscillator"),
              ("reset_n", "in", "host reset"),
              ("spi_sck", "in", "host SPI SCK"),
              ("spi_cs_n", "in", "host SPI CS_N"),
              ("spi_mosi", "in", "host SPI MOSI"),
              ("spi_miso", "out", "host SPI MISO, tri-state")]


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
def assign(pins):
    rows = []
    for bank, layout in LAYOUT.items():
        order = bank_order(pins, bank)
        fixed = sum(len(group_signals(item)) for item in layout if item != "spare")
        spare = len(order) - fixed
        if spare < 0:
            raise PlanError("bank %d has %d pins, plan needs %d" % (bank, len(order), fixed))
        if layout.count("spare") == 0 and spare:
            raise PlanError("bank %d leaves %d pins unplanned" % (bank, spare))
        position = 0
        for item in layout:
            if item == "spare":
                position += spare
                continue
            signals = group_signals(item)
            window = order[position:position + len(signals)]
            position += len(signals)
            if item.startswith("ingress"):
                feed = int(item.split()[1])
                clock_pin = [p for p in window if p["function"] == RX_CLOCK_FUNCTION[feed]]
                if not clock_pin:
                    raise PlanError("%s window holds no %s pin" % (item, RX_CLOCK_FUNCTION[feed]))
                window = clock_pin + [p for p in window if p is not clock_pin[0]]
            for pin, (name, direction, function) in zip(window, signals):
                rows.append(dict(port=name, direction=direction, function=function,
                                 io_type=BANK_VCCIO[bank], group=item, ball=pin["ball"],
                                 bank=bank, side=pin["side"], ball_function=pin["function"]))
    return rows


def group_signals(item):
    kind, _, index = item.partition(" ")
    if kind == "egress":
        return egress_group(int(index))
    if kind == "ingress":
        return ingress_group(int(index))
    if kind == "mdio":
        return mdio_group(int(index))
    if kind == "host":
        return HOST_GROUP
    raise PlanError("unknown layout item %r" % item)


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def rule(char="-"):
    return "# " + char * 76


def write_lpf(rows, path):
    width = max(len(r["port"]) for r in rows) + 2
    out = [rule("="), "# mdr_top.lpf", "# Pins, I/O standards and clocks", rule("="),
           "# Generated by scripts/pinout.py from the Trellis I/O database",
           "# (%s, %s). Edit the script, not this file." % (DEVICE, PACKAGE), ""]

    out += [rule(), "# Clocks", rule()]
    for kind, name, mhz in CLOCKS:
        out.append('FREQUENCY %-4s %-*s %3d MHZ;' % (kind, width, '"%s"' % name, mhz))
    out.append("")

    groups = []
    for r in rows:
        if r["group"] not in groups:
            groups.append(r["group"])
    for group in sorted(groups, key=group_sort_key):
        members = [r for r in rows if r["group"] == group]
        out += [rule(), "# %s, bank %d" % (group_title(group), members[0]["bank"]), rule()]
        for r in members:
            out.append('LOCATE COMP %-*s SITE "%s";' % (width, '"%s"' % r["port"], r["ball"]))
        for r in members:
            out.append('IOBUF  PORT %-*s IO_TYPE=%s;' % (width, '"%s"' % r["port"], r["io_type"]))
        out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def group_sort_key(group):
    kind, _, index = group.partition(" ")
    rank = {"host": 0, "ingress": 1, "mdio": 2, "egress": 3}[kind]
    return rank, int(index or 0)


def group_title(group):
    kind, _, index = group.partition(" ")
    return {"host": "Oscillator and host", "ingress": "Ingress %s" % index,
            "mdio": "MDIO bus %s and PHY resets" % index,
            "egress": "Egress port %s" % index}[kind]


def write_rst(rows, path):
    head = ["Port", "Ball", "Bank", "Side", "IO_TYPE", "Dir", "Function"]
    body = []
    for r in sorted(rows, key=lambda r: group_sort_key(r["group"])):
        function = r["function"]
        if r["port"].startswith("rx_clk"):
            function += ", on %s" % r["ball_function"]
        body.append([r["port"], r["ball"], str(r["bank"]), r["side"], r["io_type"],
                     r["direction"], function])
    widths = [max(len(h), *(len(b[i]) for b in body)) for i, h in enumerate(head)]
    ruler = "   " + " ".join("=" * w for w in widths)

    def line(cells):
        return ("   " + " ".join(c.ljust(w) for c, w in zip(cells, widths))).rstrip()

    out = ["..", "   " + "=" * 75, "   pinout_table.rst", "   Pin table of the CABGA554 package",
           "   " + "=" * 75, "",
           ".. Generated by scripts/pinout.py from the Trellis I/O database. Edit the",
           "   script, not this file.", "",
           "The pin table gives every pin of the design with its ball, bank and I/O",
           "standard, grouped by interface as in the constraint file.", "",
           ".. table:: Pin table", "", ruler, line(head), ruler]
    out += [line(b) for b in body]
    out += [ruler, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------
def parse_lpf(path):
    locate, io_type, clocks = {}, {}, {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = re.sub(r"#.*", "", statement).strip()
        if not statement:
            continue
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
        if m:
            if m.group(1) in locate:
                raise PlanError("%s located twice" % m.group(1))
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)', statement)
        if m:
            io_type[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ', statement)
        if m:
            clocks[(m.group(1), m.group(2))] = float(m.group(3))
            continue
        raise PlanError("unexpected LPF statement: %s" % statement)
    return locate, io_type, clocks


def expected_ports():
    ports = {}
    for name, direction, _ in HOST_GROUP:
        ports[name] = direction
    for f in range(2):
        for name, direction, _ in ingress_group(f):
            ports[name] = direction
    for b in range(2):
        for name, direction, _ in mdio_group(b):
            ports[name] = direction
    for p in range(32):
        for name, direction, _ in egress_group(p):
            ports[name] = direction
    return ports


def check(pins, locate, io_type, clocks):
    errors = []
    ports = expected_ports()

    if len(ports) != TOTAL_PINS:
        errors.append("plan lists %d ports, expected %d" % (len(ports), TOTAL_PINS))
    if len(locate) != TOTAL_PINS:
        errors.append("%d pins located, expected %d" % (len(locate), TOTAL_PINS))
    for name in sorted(set(ports) - set(locate)):
        errors.append("%s has no LOCATE" % name)
    for name in sorted(set(locate) - set(ports)):
        errors.append("%s is not a top-level port" % name)
    for name in sorted(set(locate) - set(io_type)):
        errors.append("%s has no IO_TYPE" % name)

    used = defaultdict(list)
    for name, ball in locate.items():
        used[ball].append(name)
    for ball, names in used.items():
        if len(names) > 1:
            errors.append("ball %s carries %s" % (ball, ", ".join(names)))

    bank_of = {}
    for name, ball in locate.items():
        pin = pins.get(ball)
        if pin is None:
            errors.append("%s on %s, not a %s ball" % (name, ball, PACKAGE))
            continue
        bank_of[name] = pin["bank"]
        if is_config_pin(pin):
            errors.append("%s on configuration pin %s (%s)" % (name, ball, pin["function"] or "bank 8"))
        if pin["side"] != BANK_SIDE[pin["bank"]]:
            errors.append("%s: bank %d is not on the %s side" % (ball, pin["bank"], BANK_SIDE[pin["bank"]]))
        want = BANK_VCCIO.get(pin["bank"])
        if name in io_type and io_type[name] != want:
            errors.append("%s is %s in bank %d, expected %s" % (name, io_type[name], pin["bank"], want))
    if len(bank_of) != len(locate):
        return errors

    def one_bank(names, bank, what):
        banks = {bank_of[n] for n in names}
        if banks != {bank}:
            errors.append("%s on banks %s, expected bank %d" % (what, sorted(banks), bank))

    def close(names, what):
        xy = [ball_xy(locate[n]) for n in names]
        span = max(max(a[0] for a in xy) - min(a[0] for a in xy),
                   max(a[1] for a in xy) - min(a[1] for a in xy))
        if span > GROUP_SPAN:
            errors.append("%s spreads over %d ball pitches" % (what, span))
        bank = bank_of[names[0]]
        order = [p["ball"] for p in bank_order(pins, bank)]
        index = sorted(order.index(locate[n]) for n in names)
        if index[-1] - index[0] != len(names) - 1:
            errors.append("%s is not contiguous along bank %d" % (what, bank))

    # egress ports
    per_bank = defaultdict(int)
    for p in range(32):
        names = [n for n, _, _ in egress_group(p)]
        banks = {bank_of[n] for n in names}
        if len(banks) != 1:
            errors.append("egress %d split over banks %s" % (p, sorted(banks)))
            continue
        per_bank[banks.pop()] += 1
        close(names, "egress %d" % p)
    if dict(per_bank) != EGRESS_PER_BANK:
        errors.append("egress ports per bank %s, expected %s" % (dict(sorted(per_bank.items())),
                                                                dict(sorted(EGRESS_PER_BANK.items()))))

    # ingress ports
    for f in range(2):
        names = [n for n, _, _ in ingress_group(f)]
        one_bank(names, f, "ingress %d" % f)
        close(names, "ingress %d" % f)
        function = pins[locate["rx_clk[%d]" % f]]["function"]
        if not re.fullmatch(r"PCLKT%d_[01]" % f, function or ""):
            errors.append("rx_clk[%d] on %s (%s), not a PCLK input of bank %d"
                          % (f, locate["rx_clk[%d]" % f], function or "no clock function", f))

    # management
    for b in range(2):
        one_bank(["mdc[%d]" % b, "mdio[%d]" % b], b, "MDIO bus %d" % b)
        one_bank(["phy_rst_n[%d]" % n for n in PHY_RESET_LINES[b]], b, "PHY resets of bus %d" % b)
    one_bank([n for n, _, _ in HOST_GROUP], 4, "host and oscillator")

    # clocks
    for kind, name, mhz in CLOCKS:
        if clocks.get((kind, name)) != mhz:
            errors.append("FREQUENCY %s %s missing or not %d MHz" % (kind, name, mhz))
    for key in set(clocks) - {(k, n) for k, n, _ in CLOCKS}:
        errors.append("unexpected FREQUENCY %s %s" % key)
    return errors


def check_json(locate, path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [name for name, m in netlist["modules"].items() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise PlanError("%s has %d top modules" % (path, len(tops)))
    bits = set()
    for name, port in netlist["modules"][tops[0]]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            bits.add(name)
        else:
            offset = port.get("offset", 0)
            bits.update("%s[%d]" % (name, offset + i) for i in range(width))
    errors = ["netlist port %s has no LOCATE" % b for b in sorted(bits - set(locate))]
    errors += ["LOCATE %s has no netlist port" % b for b in sorted(set(locate) - bits)]
    return errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin and bank plan of mdr_top")
    parser.add_argument("--lpf", help="LPF to write")
    parser.add_argument("--rst", help="pin table to write")
    parser.add_argument("--check", help="check an existing LPF instead of writing one")
    parser.add_argument("--netlist", help="yosys JSON whose top ports must match the LPF")
    args = parser.parse_args()

    try:
        pins = load_pins()
        if args.check:
            lpf = args.check
        else:
            if not args.lpf or not args.rst:
                parser.error("--lpf and --rst are needed unless --check is given")
            rows = assign(pins)
            write_lpf(rows, args.lpf)
            write_rst(rows, args.rst)
            lpf = args.lpf
        locate, io_type, clocks = parse_lpf(lpf)
        errors = check(pins, locate, io_type, clocks)
        if args.netlist:
            errors += check_json(locate, args.netlist)
    except (PlanError, OSError, ValueError, KeyError) as error:
        sys.exit("pinout: error: %s" % error)

    if errors:
        for error in errors:
            print("pinout: error: %s" % error, file=sys.stderr)
        if not args.check:
            for path in (args.lpf, args.rst):
                os.remove(path)
        sys.exit("pinout: %d rule violations in %s" % (len(errors), lpf))

    banks = defaultdict(int)
    for ball in locate.values():
        banks[pins[ball]["bank"]] += 1
    print("pinout: %s passes, %d pins, per bank %s"
          % (lpf, len(locate), ", ".join("%d:%d" % kv for kv in sorted(banks.items()))))


if __name__ == "__main__":
    main()
