#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Routed delay of every clock crossing against its bound
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import package_constants  # noqa: E402

SKEW_BOUNDED = {"lock synchronizer"}

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB"}

PACKAGE_NAMES = ["SLOT_NS", "SCK_PERIOD_NS", "HOST_RESET_GAP_NS", "POR_RELEASE_EDGES",
                 "SPI_WRITE_ADDRESS_EDGES", "SPI_WRITE_DATA_EDGES", "SPI_READ_ADDRESS_EDGES",
                 "SPI_READ_DATA_EDGES", "SPI_READ_DATA_SCK_HALVES", "SPI_ARM_EDGES"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Crossings of the specification's clock-crossing table
# ----------------------------------------------------------------------------
# Each row names its crossing as the table does, the launching and capturing
# domains and the capturing cells. Every cross-domain endpoint of the routed
# design must fall in exactly one row, and every row must find one. The
# cycle counts come from the RTL package.
def crossing_rows(package):
    period = float(package["SLOT_NS"])
    sck = float(package["SCK_PERIOD_NS"])

    def cycles(count):
        return lambda delays: count * period

    def fixed(limit):
        return lambda delays: limit

    # The read data register is loaded SPI_READ_DATA_EDGES edges after the
    # first capture of the read toggle, which itself may come one period after
    # the toggle arrives, and is used SPI_READ_DATA_SCK_HALVES half periods
    # after the toggle was launched.
    def read_bound(delays):
        return (package["SPI_READ_DATA_SCK_HALVES"] * sck / 2
                - (package["SPI_READ_DATA_EDGES"] + 1) * period - delays["read toggle"])

    # The arm flop rises at the earliest SPI_ARM_EDGES edges after a reset
    # ends, one period more for the asynchronous release, and the host keeps
    # CS_N high for HOST_RESET_GAP_NS after a reset.
    arm = fixed(package["HOST_RESET_GAP_NS"] - (package["SPI_ARM_EDGES"] + 1) * period)

    # Single bits and Gray codes get one period, so at most one code bit is
    # in flight and the synchronizer latencies hold. Handshake data gets the
    # edges between the first capture of its toggle and its own capture.
    return [
        ("rx_clk[f] to tx_clk", [
            ("write pointer", "rx_clk[F]", "tx_clk", "end", r"\.fifo\.write_pointer_sync\.meta_", cycles(1)),
            ("read pointer", "tx_clk", "rx_clk[F]", "end", r"\.fifo\.read_pointer_sync\.meta_", cycles(1))]),
        ("tx_clk to rx_clk[f]", [
            ("slot counter", "tx_clk", "rx_clk[F]", "end", r"\.slot_sync\.meta_", cycles(1))]),
        ("rx_clk[f] activity", [
            ("Gray count", "rx_clk[F]", "tx_clk", "end", r"\.activity_sync\.meta_", cycles(1))]),
        ("tx_clk to rx_clk[f] reset", [
            ("release", "tx_clk", "rx_clk[F]", "end", r"\.u_ingress\.rx_rst(_meta)?_TRELLIS_FF", cycles(1))]),
        ("spi_sck to tx_clk", [
            ("write toggle", "spi_sck", "tx_clk", "start", r"\.u_spi\.write_toggle_", cycles(1)),
            ("read toggle", "spi_sck", "tx_clk", "start", r"\.u_spi\.read_toggle_", cycles(1)),
            ("write address", "spi_sck", "tx_clk", "start", r"\.u_spi\.write_address_",
             cycles(package["SPI_WRITE_ADDRESS_EDGES"])),
            ("write data", "spi_sck", "tx_clk", "start", r"\.u_spi\.write_data_",
             cycles(package["SPI_WRITE_DATA_EDGES"])),
            ("read address", "spi_sck", "tx_clk", "start", r"\.u_spi\.address_",
             cycles(package["SPI_READ_ADDRESS_EDGES"]))]),
        ("tx_clk to spi_sck", [
            ("read data", "tx_clk", "negedge spi_sck", "start", r"\.u_spi\.read_data_", read_bound)]),
        ("RESET_N to tx_clk", [
            ("RESET_N", "<async>", "tx_clk", "end", r"\.u_spi\.reset_sync_", cycles(1))]),
        ("MDIO data to tx_clk", [
            ("MDIO", "<async>", "tx_clk", "end", r"\.u_mdio\.mdio_sync_", cycles(1))]),
        # LOCK is not related to any clock, so its synchronizer is bounded by
        # the skew of the release across the counting flops. The flops that it
        # also clears keep their reset value until rst falls.
        ("PLL LOCK to tx_clk", [
            ("lock synchronizer", "pll_lock", "tx_clk", "end", r"^(u_reset\.|locked_)", cycles(1)),
            ("PHY reset lines", "pll_lock", "tx_clk", "end", r"^phy_rst_n_",
             cycles(package["POR_RELEASE_EDGES"] - 1))]),
        ("CS_N to tx_clk", [
            ("CS_N", "<async>", "tx_clk", "end", r"\.u_spi\.select_sync_", cycles(1))]),
        ("tx_clk to spi_sck clear", [
            ("arm flop, rising edge flops", "tx_clk", "spi_sck", "start",
             r"\.u_spi\.(armed|frame_clear_\w*TRELLIS_FF_Q$)", arm),
            ("arm flop, falling edge flops", "tx_clk", "negedge spi_sck", "start",
             r"\.u_spi\.(armed|frame_clear_\w*TRELLIS_FF_Q$)", arm)]),
        ("RESET_N to tx_clk arm", [
            ("RESET_N", "<async>", "tx_clk", "end", r"\.u_spi\.(release_sync|armed|frame_clear_\w*TRELLIS_FF_Q$)",
             cycles(1))]),
    ]


# ----------------------------------------------------------------------------
# Routed design and its delays
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # The hierarchy divider is the last slash that is not escaped
    match = re.match(r"^(.*[^\\])/([A-Za-z0-9_]+)$", text)
    if not match:
        raise CheckError("unparsed SDF pin %s" % text)
    return unescape(match.group(1)), match.group(2)


def triple(text):
    values = [float(v) for v in text.split(":")]
    if len(values) != 3:
        raise CheckError("unparsed SDF delay %s" % text)
    return values[0] / 1000.0, values[2] / 1000.0


def load_sdf(path):
    interconnect = []
    cells = {}
    cell = None
    pending_type = None
    with open(path) as handle:
        text = handle.read()
    if not text.startswith("(DELAYFILE") or "(TIMESCALE 1ps)" not in text:
        raise CheckError("%s is not an SDF file in picoseconds" % path)
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(CELLTYPE"):
            pending_type = re.match(r'\(CELLTYPE "([^"]+)"\)', line).group(1)
        elif line.startswith("(INSTANCE"):
            name = unescape(line[len("(INSTANCE"):-1].strip())
            cell = {"type": pending_type, "iopath": [], "setup": {}}
            if name:
                cells[name] = cell
        elif line.startswith("(INTERCONNECT"):
            match = re.match(r"\(INTERCONNECT (\S+) (\S+) \((\S+)\) \((\S+)\)\)$", line)
            if not match:
                raise CheckError("unparsed SDF line: %s" % line)
            rise, fall = triple(match.group(3)), triple(match.group(4))
            interconnect.append((split_pin(match.group(1)), split_pin(match.group(2)),
                                 min(rise[0], fall[0]), max(rise[1], fall[1])))
        elif line.startswith("(IOPATH"):
            match = re.match(r"\(IOPATH (\S+) (\S+) \((\S+)\) \((\S+)\)\)$", line)
            if not match:
                raise CheckError("unparsed SDF line: %s" % line)
            rise, fall = triple(match.group(3)), triple(match.group(4))
            cell["iopath"].append((match.group(1), match.group(2),
                                   min(rise[0], fall[0]), max(rise[1], fall[1])))
        elif line.startswith("(SETUPHOLD"):
            match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\)"
                             r" \((\S+)\) \((\S+)\)\)$", line)
            if not match:
                raise CheckError("unparsed SDF line: %s" % line)
            setup, hold = triple(match.group(3)), triple(match.group(4))
            cell["setup"][match.group(1)] = (match.group(2), setup[1], hold[1])
    if not interconnect or not cells:
        raise CheckError("%s holds no routed delays" % path)
    return interconnect, cells


def load_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError("%s does not hold exactly one module" % path)
    module = next(iter(modules.values()))
    bit_net = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_net.setdefault(bit, name)
    cells = {}
    for name, cell in module["cells"].items():
        ports = {}
        for port, bits in cell["connections"].items():
            if bits and isinstance(bits[0], int):
                ports[port] = bit_net.get(bits[0])
        cells[name] = {"type": cell["type"], "params": cell.get("parameters", {}), "ports": ports}
    return cells


def clock_name(net):
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return name.replace("$TRELLIS_IO_IN", "")


def domain_of(netlist_cell, clock_port):
    net = netlist_cell["ports"].get(clock_port)
    if net is None:
        return None
    params = netlist_cell["params"]
    mux = params.get(clock_port + "MUX", params.get("CLKMUX", "CLK"))
    edge = "negedge " if mux == "INV" else ""
    return edge + clock_name(net)


# ----------------------------------------------------------------------------
# Cross-domain path search
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, sdf_path, netlist_path):
        interconnect, sdf_cells = load_sdf(sdf_path)
        self.netlist = load_netlist(netlist_path)
        self.arcs = defaultdict(list)
        self.launch = []
        self.endpoints = {}
        self.cell_type = {}
        self.iopaths = {}
        self.setup_checks = {}
        self.pad_arcs = {}

        for source, sink, low, high in interconnect:
            self.arcs[source].append((sink, low, high))
            self.pad_arcs[(source[0], sink)] = (low, high)

        for name, cell in sdf_cells.items():
            self.cell_type[name] = cell["type"]
            self.iopaths[name] = cell["iopath"]
            self.setup_checks[name] = cell["setup"]
            netlist_cell = self.netlist.get(name)
            if cell["type"] == "DCCA":
                continue
            for start, end, low, high in cell["iopath"]:
                if start in CLOCK_PORTS:
                    if netlist_cell is None:
                        raise CheckError("cell %s of the SDF is not in the netlist" % name)
                    domain = domain_of(netlist_cell, start)
                    if domain is None:
                        raise CheckError("%s.%s has no clock net" % (name, start))
                    self.launch.append(((name, end), domain, low, high))
                else:
                    self.arcs[(name, start)].append(((name, end), low, high))
            for port, (clock, setup, hold) in cell["setup"].items():
                if netlist_cell is None:
                    raise CheckError("cell %s of the SDF is not in the netlist" % name)
                domain = domain_of(netlist_cell, clock)
                if domain is None:
                    raise CheckError("%s.%s has no clock net" % (name, clock))
                self.endpoints[(name, port)] = (domain, setup, hold)

        # Pads are launch points and endpoints of their own. nextpnr does not
        # time the PLL's LOCK output, so it is launched here as a domain of
        # its own at zero delay from the PLL.
        for name, cell in self.netlist.items():
            if cell["type"] == "EHXPLLL" and "LOCK" in cell["ports"]:
                self.launch.append(((name, "LOCK"), "pll_lock", 0.0, 0.0))
            if cell["type"] == "TRELLIS_IO":
                if "O" in cell["ports"]:
                    self.launch.append(((name, "O"), "<async>", 0.0, 0.0))
                for port in ("I", "T"):
                    if port in cell["ports"]:
                        self.endpoints[(name, port)] = ("<async>", 0.0, 0.0)

        self.order = self.topological_order()

    def pad_to_pin(self, pad, cell, port):
        """Routed delay from the pad cell of a port to one cell pin."""
        for (source, sink), (low, high) in self.pad_arcs.items():
            if source.split("$")[0] == pad and sink == (cell, port):
                return high
        raise CheckError("no route from pad %s to %s.%s" % (pad, cell, port))

    def topological_order(self):
        indegree = defaultdict(int)
        nodes = set(self.arcs)
        for source, sinks in self.arcs.items():
            for sink, _, _ in sinks:
                indegree[sink] += 1
                nodes.add(sink)
        ready = [node for node in nodes if indegree[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for sink, _, _ in self.arcs.get(node, ()):
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(nodes):
            raise CheckError("combinational loop among %d pins" % (len(nodes) - len(order)))
        return order

    def cross_paths(self, start_pattern=None):
        """Worst arrival at every endpoint from every other domain, from the
        launching cells whose name matches start_pattern if one is given."""
        by_domain = defaultdict(list)
        for pin, domain, low, high in self.launch:
            if start_pattern is None or re.search(start_pattern, pin[0]):
                by_domain[domain].append((pin, low, high))

        found = []
        for domain, starts in sorted(by_domain.items()):
            late = {}
            early = {}
            previous = {}
            for pin, low, high in starts:
                late[pin] = high
                early[pin] = low
                previous[pin] = None
            for node in self.order:
                if node not in late:
                    continue
                for sink, low, high in self.arcs.get(node, ()):
                    if sink not in late or late[node] + high > late[sink]:
                        late[sink] = late[node] + high
                        previous[sink] = node
                    early[sink] = min(early.get(sink, 1e9), early[node] + low)
            for pin, (end_domain, setup, hold) in self.endpoints.items():
                if pin not in late:
                    continue
                if clock_root(end_domain) == clock_root(domain):
                    continue
                start = pin
                while previous.get(start) is not None:
                    start = previous[start]
                found.append({"from": domain, "to": end_domain, "end": pin, "start": start,
                              "arrival": late[pin], "setup": setup, "delay": late[pin] + setup,
                              "early": early[pin], "hold": hold})
        return found


def clock_root(domain):
    return domain.replace("negedge ", "")


# ----------------------------------------------------------------------------
# Rows and the nextpnr log
# ----------------------------------------------------------------------------
def feed_pattern(domain):
    return re.escape(domain).replace(r"\[F\]", r"\[[01]\]")


def assign_rows(design, found, rows):
    # A row named by its launching cells gets a search of its own, because an
    # endpoint reached from two rows keeps only its worst launch in the full
    # search.
    results = []
    used = set()
    for crossing, paths in rows:
        for label, source, sink, side, cell_pattern, limit in paths:
            if not any(re.search(cell_pattern, name) for name in design.netlist):
                raise CheckError("crossing '%s' (%s): no cell of the routed design matches '%s'; "
                                 "a cell was renamed or removed" % (crossing, label, cell_pattern))
            candidates = design.cross_paths(cell_pattern) if side == "start" else found
            hits = [p for p in candidates
                    if re.fullmatch(feed_pattern(source), p["from"])
                    and re.fullmatch(feed_pattern(sink), p["to"])
                    and re.search(cell_pattern, p[side][0])]
            if not hits:
                raise CheckError("crossing '%s' (%s): no routed path from %s to %s"
                                 % (crossing, label, source, sink))
            for hit in hits:
                key = (hit["from"], hit["end"])
                if key in used and side == "end":
                    raise CheckError("endpoint %s.%s falls in two rows" % hit["end"])
                used.add(key)
            worst = dict(max(hits, key=lambda p: p["delay"]))
            if label in SKEW_BOUNDED:
                worst["delay"] -= min(p["early"] for p in hits)
            results.append({"crossing": crossing, "label": label, "limit": limit,
                            "worst": worst, "count": len(hits)})
    unlisted = [p for p in found if (p["from"], p["end"]) not in used]
    return results, unlisted


def log_max_delays(path):
    with open(path) as handle:
        log = handle.read()
    if "Program finished normally" not in log:
        raise CheckError("%s does not end normally" % path)
    if "Routing complete." not in log:
        raise CheckError("%s has no routed timing report" % path)
    routed = log.split("Routing complete.")[-1]
    delays = {}
    for match in re.finditer(r"Max delay (.+?)\s+->\s+(.+?)\s*: ([\d.]+) ns", routed):
        delays[(log_domain(match.group(1)), log_domain(match.group(2)))] = float(match.group(3))
    if not delays:
        raise CheckError("%s has no 'Max delay' lines" % path)
    return delays


def log_domain(text):
    text = text.strip()
    if text == "<async>":
        return text
    edge, net = text.split(" ", 1)
    return ("negedge " if edge == "negedge" else "") + clock_name(net)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Routed delay of every clock crossing")
    parser.add_argument("--sdf", required=True, help="SDF written from the routed design")
    parser.add_argument("--netlist", required=True, help="routed JSON of the same run")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--run", required=True, help="run name for the report header")
    parser.add_argument("--package", default=package_constants.PACKAGE, help="RTL package with the cycle counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = crossing_rows(package_constants.load(PACKAGE_NAMES, args.package))
        design = Design(args.sdf, args.netlist)
        found = design.cross_paths()
        results, unlisted = assign_rows(design, found, rows)
        logged = log_max_delays(args.log)
    except (CheckError, package_constants.PackageError, OSError, ValueError, KeyError) as error:
        sys.exit("crossings: %s" % error)

    delays = {r["label"]: r["worst"]["delay"] for r in results}
    failures = []
    out = ["Clock crossings of %s" % args.run, "",
           "Delay is clock-to-output, routing, logic and setup at the first capturing flop,",
           "with both clock trees at zero, as nextpnr reports cross-domain paths. A skew row",
           "gives the latest arrival less the earliest over its flops.", ""]
    out.append("%-34s %-24s %5s %8s %8s %8s  %s" % ("crossing", "path", "ends", "delay", "bound",
                                                  "slack", "worst endpoint"))
    table = {}
    for result in results:
        crossing, worst = result["crossing"], result["worst"]
        limit = result["limit"](delays)
        slack = limit - worst["delay"]
        if slack < 0:
            failures.append("%s (%s) misses its bound by %.2f ns" % (crossing, result["label"], -slack))
        out.append("%-34s %-24s %5d %8.2f %8.2f %8.2f  %s.%s" %
                   (crossing, result["label"], result["count"], worst["delay"], limit,
                    slack, worst["end"][0], worst["end"][1]))
        # paths of one row that share a bound are shown as one figure
        groups = table.setdefault(crossing, [])
        for group in groups:
            if abs(group[0] - limit) < 0.005:
                group[1] = max(group[1], worst["delay"])
                break
        else:
            groups.append([limit, worst["delay"]])

    # every cross-domain pair that nextpnr times must agree with the search
    out += ["", "Agreement with the 'Max delay' lines of the nextpnr log", ""]
    pairs = defaultdict(float)
    for path in found:
        key = (path["from"], path["to"])
        pairs[key] = max(pairs[key], path["delay"])
    for key, value in sorted(logged.items()):
        if key[0] == "<async>" and key[1] == "<async>":
            continue
        if clock_root(key[0]) == clock_root(key[1]):
            continue
        mine = pairs.get(key)
        if mine is None:
            failures.append("nextpnr times %s -> %s but the search found no path" % key)
            out.append("%-24s -> %-24s log %6.2f ns, search none" % (key[0], key[1], value))
            continue
        agree = abs(mine - value) <= 0.011
        if not agree:
            failures.append("%s -> %s: search %.3f ns, nextpnr %.2f ns" % (key[0], key[1], mine, value))
        out.append("%-24s -> %-24s log %6.2f ns, search %6.3f ns %s" %
                   (key[0], key[1], value, mine, "" if agree else "DIFFERENT"))

    # pin paths are budgeted by the pin timing report, everything else is a crossing
    pins = [p for p in unlisted if p["from"] == "<async>" or p["to"] == "<async>"]
    others = [p for p in unlisted if p not in pins]
    out += ["", "Pad paths left to the pin timing report: %d endpoints" % len(pins)]
    if others:
        out += ["", "Crossings missing from the table", ""]
        for path in sorted(others, key=lambda p: -p["delay"]):
            out.append("%s -> %s %.2f ns %s.%s from %s.%s" % (path["from"], path["to"], path["delay"],
                                                             path["end"][0], path["end"][1],
                                                             path["start"][0], path["start"][1]))
            failures.append("unlisted crossing %s -> %s at %s.%s" % (path["from"], path["to"],
                                                                   path["end"][0], path["end"][1]))

    out += ["", "Table column: routed delay and bound in ns, one pair per bound", ""]
    for crossing, _ in rows:
        groups = table[crossing]
        out.append("%-34s %-24s %s" % (crossing, ", ".join("%.2f" % g[1] for g in groups),
                                       ", ".join("%.2f" % g[0] for g in groups)))

    out += [""] + ["FAIL: %s" % f for f in failures]
    out.append("Crossings %s" % ("met" if not failures else "NOT met"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
