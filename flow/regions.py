# ============================================================================
# regions.py
# Placement regions of the egress ports
# ============================================================================

# Runs in nextpnr-ecp5 before placement, with ctx as the packed design. The
# iterators of ctx are walked with plain for loops, because the bindings
# reject them inside comprehensions.

import json
import math
import os
import re
from collections import Counter, defaultdict

PORTS       = 32
PORT_NAME   = re.compile(r"u_core\.gen_port\[(\d+)\]\.u_egress\.")
PORT_PREFIX = "u_core.gen_port[%d].u_egress."
COMMIT_PORT = re.compile(r"u_core\.u_registers\.commit\.g_port\[(\d+)\]\.")
HISTORY     = PORT_PREFIX + "history.block"
RTL_FILE    = re.compile(r"\brtl/(\w+)\.sv:")
PORT_FILES  = {"egress_port", "ebr_simple_dual"}

TILE_CELLS     = 8
FILL           = float(os.environ.get("REGION_FILL", "0.65"))
WIDTHS         = range(4, 14)
REACH          = int(os.environ.get("REGION_REACH", "36"))
CROWD_DISTANCE = 12
MIN_CELLS      = 100

WRITER_NAME    = re.compile(r"u_core\.gen_feed\[(\d)\]\.u_writer\.")
WRITER_REGIONS = {0: (40, 28, 56, 40), 1: (78, 28, 94, 40)}
WRITER_HOLD    = re.compile(r"u_core\.gen_feed\[(\d)\]\.u_ingress\.writer_hold_TRELLIS_FF_Q$")
STROBE_NAME    = re.compile(r"u_core\.u_registers\.(config|force)_write_TRELLIS_FF_Q(_\d+)?$")
STROBE_REGION  = (50, 20, 76, 40)

# Sink ports that tie a cell to its driver inside one slice or chain
CLUSTER_PINS = {"FCI", "F1", "FXA", "FXB", "DI", "WD", "WAD0", "WAD1", "WAD2", "WAD3"}
PLACED_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


def fail(message):
    raise RuntimeError("regions: " + message)


def majority(votes):
    return sorted(votes.items(), key=lambda kv: (-kv[1], str(kv[0])))[0][0]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

net_cells = defaultdict(list)
net_driver = {}
driven_nets = defaultdict(list)
cluster_links = []
for name in sorted(cells):
    for item in cells[name].ports:
        net = item.second.net
        if net is None:
            continue
        net_cells[net.name].append(name)
        driver = net.driver.cell
        if driver is not None and driver.name == name:
            driven_nets[name].append(net.name)
            net_driver[net.name] = name
        elif item.first in CLUSTER_PINS and driver is not None:
            cluster_links.append((driver.name, name))


def source_owner(name):
    cell = cells[name]
    if "src" not in cell.attrs:
        return None
    files = set(RTL_FILE.findall(str(cell.attrs["src"])))
    if not files:
        return None
    match = PORT_NAME.match(name)
    if files <= PORT_FILES and match:
        return int(match.group(1))
    return "+".join(sorted(files))


# Slices and carry chains
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for driver, sink in cluster_links:
    a, b = root(driver), root(sink)
    if a != b:
        parent[max(a, b)] = min(a, b)

members = defaultdict(list)
for name in sorted(cells):
    members[root(name)].append(name)

# Owners
# A synthesized cell is named after the net it drives, so a register or a
# read multiplexer of the register file can carry a port's name. A cell with
# an RTL source belongs to that unit, logic without one belongs to the cells
# it drives, and a slice or carry chain goes whole to the owner of most of
# its members.
owner = {}
split_clusters = 0
for group_root, group in members.items():
    votes = Counter()
    for name in group:
        found = source_owner(name)
        if found is not None:
            votes[found] += 1
    split_clusters += len(votes) > 1
    owner[group_root] = majority(votes) if votes else None

open_groups = [r for r in sorted(members) if owner[r] is None]
while open_groups:
    decided = {}
    for group_root in open_groups:
        votes = Counter()
        for name in members[group_root]:
            for net in driven_nets[name]:
                for sink in net_cells[net]:
                    sink_owner = owner[root(sink)]
                    if sink_owner is not None and root(sink) != group_root:
                        votes[sink_owner] += 1
        if votes:
            decided[group_root] = majority(votes)
    if not decided:
        break
    owner.update(decided)
    open_groups = [r for r in open_groups if r not in decided]

# ----------------------------------------------------------------------------
# Port cells and history RAMs
# ----------------------------------------------------------------------------
# Logic that takes an input from another unit and also feeds another unit
# only passes a path between two units through the port (the link state from
# MDIO to the register file), so it is left free.
def passes_through(group, port):
    inputs, outputs = set(), set()
    for name in group:
        if cells[name].type != "TRELLIS_COMB":
            continue
        for item in cells[name].ports:
            net = item.second.net
            if net is None:
                continue
            if net.name in driven_nets[name]:
                for sink in net_cells[net.name]:
                    outputs.add(owner[root(sink)])
            elif net.name in net_driver:
                inputs.add(owner[root(net_driver[net.name])])
    return bool(inputs - {port, None}) and bool(outputs - {port, None})


port_cells = defaultdict(list)
host_cells = defaultdict(list)
passed = []
for group_root, group in sorted(members.items()):
    port = owner[group_root]
    if not isinstance(port, int) or not any(name.startswith(PORT_PREFIX % port) for name in group):
        continue
    if passes_through(group, port):
        passed += group
        continue
    for name in group:
        if cells[name].type in PLACED_TYPES:
            port_cells[port].append(name)

# The register file's flip-flops that drive a port's settings and injection
# arms carry the port's net names, and the commit's logic of each port is in
# its own generate block. A group is judged by its flip-flops' names alone,
# because synthesis names a shared LUT after any one of the nets it feeds
# (run 16). Both go with the port, so that the settings reach
# the port's rules over local routing. The counters of the port's events stay
# with the register file's counter store, and logic whose output also feeds
# another unit (the link state that the read multiplexer takes) stays free.
host_groups = {}
for group_root, group in sorted(members.items()):
    found = owner[group_root]
    if not isinstance(found, str) or not ("register_file" in found or "commit_control" in found):
        continue
    ports = set()
    for name in group:
        if cells[name].type != "TRELLIS_FF":
            continue
        match = PORT_NAME.match(name) or COMMIT_PORT.match(name)
        if match and not name.startswith(PORT_PREFIX % int(match.group(1)) + "ev_"):
            ports.add(int(match.group(1)))
    if len(ports) == 1:
        host_groups[group_root] = ports.pop()


# Logic without flip-flops goes with a port when everything it drives is
# that port's
changed = True
while changed:
    changed = False
    for group_root, group in sorted(members.items()):
        found = owner[group_root]
        if group_root in host_groups or not isinstance(found, str) or \
                not ("register_file" in found or "commit_control" in found):
            continue
        if any(cells[name].type != "TRELLIS_COMB" for name in group):
            continue
        ports = set()
        for name in group:
            for net in driven_nets[name]:
                for sink in net_cells[net]:
                    sink_root = root(sink)
                    if sink_root == group_root:
                        continue
                    ports.add(owner[sink_root] if isinstance(owner[sink_root], int) else host_groups.get(sink_root))
        if len(ports) == 1 and None not in ports:
            host_groups[group_root] = ports.pop()
            changed = True


def feeds_elsewhere(group_root, port):
    for name in members[group_root]:
        if cells[name].type != "TRELLIS_COMB":
            continue
        for net in driven_nets[name]:
            for sink in net_cells[net]:
                sink_root = root(sink)
                if sink_root != group_root and owner[sink_root] != port and host_groups.get(sink_root) != port:
                    return True
    return False


while True:
    leaving = [r for r, port in host_groups.items() if feeds_elsewhere(r, port)]
    if not leaving:
        break
    for group_root in leaving:
        del host_groups[group_root]

for group_root, port in sorted(host_groups.items()):
    placed = [name for name in members[group_root] if cells[name].type in PLACED_TYPES]
    host_cells[port] += placed
    port_cells[port] += placed

bel_location = {}
plc_tiles = set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == "DP16KD":
        loc = ctx.getBelLocation(bel)
        bel_location[str(bel)] = (loc.x, loc.y)
    elif kind == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        plc_tiles.add((loc.x, loc.y))

ram_site = {}
errors = []
for p in range(PORTS):
    name = HISTORY % p
    if name not in cells:
        errors.append("port %d has no history RAM %s" % (p, name))
    elif "BEL" not in cells[name].attrs:
        errors.append("history RAM of port %d has no BEL attribute" % p)
    elif str(cells[name].attrs["BEL"]) not in bel_location:
        errors.append("history RAM of port %d is at %s, not a DP16KD site" % (p, cells[name].attrs["BEL"]))
    else:
        ram_site[p] = bel_location[str(cells[name].attrs["BEL"])]
    if len(port_cells[p]) < MIN_CELLS:
        errors.append("port %d has %d logic cells, expected at least %d" % (p, len(port_cells[p]), MIN_CELLS))
stray = sorted(set(port_cells) - set(range(PORTS)))
if stray:
    errors.append("cells of ports %s beyond the %d ports" % (stray, PORTS))
if errors:
    fail("; ".join(errors))

# ----------------------------------------------------------------------------
# Region search
# ----------------------------------------------------------------------------
# Each port gets its own rectangle of logic tiles, filled to FILL, no more
# than twice as long as it is wide, within REACH of the site that the
# floorplan gives its history RAM next to its pins. With the raw stage of
# the port, the last ports of the right side found no rectangle within 30
# tiles, and 34 is the least reach at which every port finds one (run 10).
# With other logic held outside the rectangles, the static placer legalises
# them at 75 %, which leaves the register file's read and counter trees
# shorter paths between them than 60 % did (run 15). Ports with the most RAMs of other ports nearby
# choose first. The rectangle with the shortest reach from the RAM to its far
# corner plus its own span is taken, then the nearest, then the first by
# position.
#
# The floorplan packs the side ports' RAMs into the outer columns, so many
# rectangles lay 25 to 45 tiles from their RAM, and the slowest path of the
# device ran between a port's RAM and its check stage (run 09). Each history
# RAM is therefore moved to the free site nearest its rectangle once all
# rectangles are set.
width = max(x for x, _ in plc_tiles) + 1
height = max(y for _, y in plc_tiles) + 1


def tile_sums(tiles):
    sums = [[0] * (height + 1) for _ in range(width + 1)]
    for x in range(width):
        for y in range(height):
            sums[x + 1][y + 1] = sums[x][y + 1] + sums[x + 1][y] - sums[x][y] + ((x, y) in tiles)
    return sums


def count(sums, x0, y0, x1, y1):
    return sums[x1 + 1][y1 + 1] - sums[x0][y1 + 1] - sums[x1 + 1][y0] + sums[x0][y0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def crowding(p):
    return sum(1 for q in range(PORTS) if q != p and distance(ram_site[p], ram_site[q]) <= CROWD_DISTANCE)


def corner_reach(site, x0, y0, x1, y1):
    return max(abs(site[0] - x0), abs(site[0] - x1)) + max(abs(site[1] - y0), abs(site[1] - y1))


# Block RAM sites that no other memory holds, by row and column
history_names = set(HISTORY % p for p in range(PORTS))
held_sites = set()
for name in sorted(cells):
    if name not in history_names and "BEL" in cells[name].attrs and str(cells[name].attrs["BEL"]) in bel_location:
        held_sites.add(str(cells[name].attrs["BEL"]))
free_sites = defaultdict(list)
for bel in sorted(bel_location):
    if bel not in held_sites:
        x, y = bel_location[bel]
        free_sites[y].append((x, bel))
for y in free_sites:
    free_sites[y].sort()
if sum(len(v) for v in free_sites.values()) < PORTS:
    fail("%d free block RAM sites for %d histories" % (sum(len(v) for v in free_sites.values()), PORTS))


plc_sums = tile_sums(plc_tiles)
taken = set()
regions = {}
for p in sorted(range(PORTS), key=lambda p: (-crowding(p), p)):
    comb = sum(1 for n in port_cells[p] if cells[n].type == "TRELLIS_COMB")
    ff = sum(1 for n in port_cells[p] if cells[n].type == "TRELLIS_FF")
    need = math.ceil(max(comb, ff) / (TILE_CELLS * FILL))
    taken_sums = tile_sums(taken)
    ax, ay = ram_site[p]
    best = None
    for w in WIDTHS:
        for x0 in range(max(0, ax - REACH), min(width - w, ax + REACH) + 1):
            x1 = x0 + w - 1
            for y0 in range(max(0, ay - REACH), min(height - 1, ay + REACH) + 1):
                y1 = y0
                while y1 < height and count(plc_sums, x0, y0, x1, y1) < need:
                    y1 += 1
                if y1 >= height or y1 - y0 + 1 > 2 * w or w > 2 * (y1 - y0 + 1):
                    continue
                if count(taken_sums, x0, y0, x1, y1):
                    continue
                reach = corner_reach((ax, ay), x0, y0, x1, y1)
                span = (x1 - x0) + (y1 - y0)
                key = (reach + span, reach, x0, y0, x1, y1)
                if best is None or key < best:
                    best = key
    if best is None:
        fail("no free rectangle of %d tiles within %d tiles of the anchor of port %d" % (need, REACH, p))
    x0, y0, x1, y1 = best[2:]
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            taken.add((x, y))
    regions[p] = [x0, y0, x1, y1, comb, ff, need, None]

# Each history then takes the free site with the shortest reach to its
# rectangle's far corner, the port whose best site is farthest first
unplaced = set(range(PORTS))
while unplaced:
    choices = []
    for p in sorted(unplaced):
        x0, y0, x1, y1 = regions[p][:4]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        site = min(((corner_reach((x, y), x0, y0, x1, y1), distance((x, y), centre), x, y, bel)
                    for y, row in free_sites.items() for x, bel in row))
        choices.append((-site[0], p, site))
    _, p, site = min(choices)
    reach, _, x, y, bel = site
    free_sites[y].remove((x, bel))
    cells[HISTORY % p].setAttr("BEL", bel)
    ram_site[p] = (x, y)
    regions[p][7] = reach
    unplaced.discard(p)
regions = {p: tuple(region) for p, region in regions.items()}

# ----------------------------------------------------------------------------
# Register file write strobes
# ----------------------------------------------------------------------------
# The register file decodes each port's write strobes from the SPI address in
# one cycle. A port held at the die edge pulls its strobe flip-flop and last
# decode LUT out with it, and the decode then crosses the die (8.3 ns at
# speed grade 7). The strobes are kept in the middle columns, in the rows of
# the SPI slave, so that only the strobe net itself runs out to the port.
strobe_cells = []
strobe_flops = 0
for group_root, group in sorted(members.items()):
    if any(STROBE_NAME.match(name) for name in group):
        strobe_flops += sum(1 for name in group if STROBE_NAME.match(name))
        strobe_cells += [name for name in group if cells[name].type in PLACED_TYPES]
if strobe_flops != 2 * PORTS:
    fail("%d register file write strobes, expected %d" % (strobe_flops, 2 * PORTS))

# ----------------------------------------------------------------------------
# Buffer writers
# ----------------------------------------------------------------------------
# Each writer's decision chain, from the ingress symbol to the write pointer,
# is several LUTs deep. Left free, the placer stretches it between the
# ingress FIFO at the top and the ring's row, so each writer is held in a
# rectangle below its FIFO, on either side of the write strobes. Only the
# registered ring write then runs out to the ring.
writer_cells = {0: [], 1: []}
for group_root, group in sorted(members.items()):
    feeds = Counter(int(m.group(1)) for m in (WRITER_NAME.match(name) for name in group) if m)
    if feeds and owner[group_root] is not None and "buffer_writer" in str(owner[group_root]):
        writer_cells[majority(feeds)] += [name for name in group if cells[name].type in PLACED_TYPES]
# The ingress port's writer hold feeds the first LUTs of that chain, so its
# flip-flop and input LUT join the writer's rectangle. Left with the ingress
# port, its net crossed 2.7 ns of routing at speed grade 7 (run 12).
holds = {0: 0, 1: 0}
for group_root, group in sorted(members.items()):
    matches = [m for m in (WRITER_HOLD.match(name) for name in group) if m]
    for m in matches:
        holds[int(m.group(1))] += 1
    if matches:
        writer_cells[int(matches[0].group(1))] += [name for name in group if cells[name].type in PLACED_TYPES]
if holds != {0: 1, 1: 1}:
    fail("writer hold flip-flops by feed %s, expected one each" % holds)

for f in (0, 1):
    if len(writer_cells[f]) < MIN_CELLS:
        fail("%d cells of the writer of feed %d, expected at least %d" % (len(writer_cells[f]), f, MIN_CELLS))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
for f in (0, 1):
    ctx.createRectangularRegion("writer%d" % f, *WRITER_REGIONS[f])
    for cell in writer_cells[f]:
        ctx.constrainCellToRegion(cell, "writer%d" % f)

ctx.createRectangularRegion("write_strobes", *STROBE_REGION)
for cell in strobe_cells:
    ctx.constrainCellToRegion(cell, "write_strobes")

lines = ["%d split clusters, %d placed cells without owner, %d passing cells left free" %
         (split_clusters, sum(1 for n in cells if owner[root(n)] is None and cells[n].type in PLACED_TYPES),
          len(passed)),
         "%d write strobe cells in (%d,%d)-(%d,%d)" % ((len(strobe_cells),) + STROBE_REGION),
         "%d register file and commit cells with their ports" % sum(len(v) for v in host_cells.values()),
         "%d and %d writer cells in (%d,%d)-(%d,%d) and (%d,%d)-(%d,%d)" %
         ((len(writer_cells[0]), len(writer_cells[1])) + WRITER_REGIONS[0] + WRITER_REGIONS[1]),
         "%4s %9s %19s %5s %5s %5s %5s %5s" % ("port", "RAM", "region", "comb", "ff", "tiles", "need", "reach")]
for p in range(PORTS):
    x0, y0, x1, y1, comb, ff, need, reach = regions[p]
    name = "egress_port%d" % p
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell in port_cells[p]:
        ctx.constrainCellToRegion(cell, name)
    lines.append("%4d %9s %19s %5d %5d %5d %5d %5d" %
                 (p, "(%d,%d)" % ram_site[p], "(%d,%d)-(%d,%d)" % (x0, y0, x1, y1), comb, ff,
                  count(plc_sums, x0, y0, x1, y1), need, reach))

# ----------------------------------------------------------------------------
# Other logic
# ----------------------------------------------------------------------------
# The static placer spreads every cell without regard to regions and then
# legalises slices and chains before single cells. Left free, the register
# file's slices of release 1.2 took the rectangles' sites first, and a port
# cell that then found no legal site in its rectangle stopped the legaliser
# for good (run 14). Every other logic cell is therefore held outside the
# rectangles of the ports and the writers. The write strobes fill a small part
# of their rectangle, which other logic shares.
boxes = [WRITER_REGIONS[0], WRITER_REGIONS[1]] + [regions[p][:4] for p in range(PORTS)]
boxed_tiles = set()
for x0, y0, x1, y1 in boxes:
    boxed_tiles.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
ctx.createRectangularRegion("outside", 0, 0, -1, -1)
outside_bels = 0
for bel in ctx.getBels():
    if ctx.getBelType(bel) in PLACED_TYPES:
        loc = ctx.getBelLocation(bel)
        if (loc.x, loc.y) not in boxed_tiles:
            ctx.addBelToRegion("outside", bel)
            outside_bels += 1
constrained = set(writer_cells[0]) | set(writer_cells[1])
for p in range(PORTS):
    constrained.update(port_cells[p])
outside_cells = [n for n in sorted(cells)
                 if cells[n].type in PLACED_TYPES and n not in constrained and n not in strobe_cells]
for cell in outside_cells:
    ctx.constrainCellToRegion(cell, "outside")
lines.insert(1, "%d other logic cells on %d sites outside %d rectangle tiles" %
             (len(outside_cells), outside_bels, len(boxed_tiles)))

# The rectangle of every constrained cell goes beside the report, so that the
# placement can be checked against it after routing.
assigned = {cell: ("write_strobes",) + STROBE_REGION for cell in strobe_cells}
assigned.update({cell: ("writer%d" % f,) + WRITER_REGIONS[f] for f in (0, 1) for cell in writer_cells[f]})
assigned.update({cell: ("egress_port%d" % p,) + regions[p][:4] for p in range(PORTS) for cell in port_cells[p]})

if os.environ.get("REGION_REPORT"):
    with open(os.environ["REGION_REPORT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(os.environ["REGION_REPORT"])[0] + ".json", "w") as handle:
        json.dump(assigned, handle, indent=0, sort_keys=True)
else:
    print("\n".join(lines))
