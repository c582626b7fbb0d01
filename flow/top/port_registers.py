# vcp_top port registers

import bisect
import math
import re
import sys

import odb

# Tile pins whose registers are placed by the clock tree, the scan stitch or the placer
SKIPPED_PINS = {"core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}
STREAM_PORTS = {"in_data": "west", "in_valid": "west", "in_ready": "west",
                "out_data": "east", "out_valid": "east", "out_ready": "east"}
SEARCH_ROWS = 16

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFF"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV"))


def driving_register(net):
    # Walk back through buffers and inverters to the register that drives a net
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if is_register(inst):
            return inst
        if not is_buffer(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


def capturing_registers(net, skip):
    # Registers that take a net at D, directly or through one gate (the enable mux of a held register)
    found = []
    for load in net.getITerms():
        inst = load.getInst()
        if inst is skip or not load.isInputSignal():
            continue
        if is_register(inst):
            if load.getMTerm().getName() == "D":
                found.append(inst)
            continue
        for output in inst.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            for next_load in output.getNet().getITerms():
                if is_register(next_load.getInst()) and next_load.getMTerm().getName() == "D":
                    found.append(next_load.getInst())
    return found


def bus_name(name):
    return name.split("[")[0]


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Find the spine from the tiles
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vcp_tile"),
               key=lambda inst: inst.getName())
spine_low = max(inst.getBBox().yMax() for inst in tiles if inst.getOrient() == "R0")
spine_high = min(inst.getBBox().yMin() for inst in tiles if inst.getOrient() != "R0")
print("port_registers: spine %.3f to %.3f um" % (spine_low / dbu, spine_high / dbu))

# Collect the free row segments of the spine
site_width = None
segments = {}
orients = {}
for row in block.getRows():
    box = row.getBBox()
    if box.yMin() < spine_low or box.yMax() > spine_high:
        continue
    site_width = row.getSite().getWidth()
    segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    orients[box.yMin()] = row.getOrient()
row_height = block.getRows()[0].getSite().getHeight()
row_ys = sorted(segments)

# Mark the taps as taken
taken = {y: [] for y in row_ys}
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    if box.yMin() in taken:
        bisect.insort(taken[box.yMin()], (box.xMin(), box.xMax()))


def free_gaps(y):
    for low, high in sorted(segments[y]):
        cursor = low
        for start, end in taken[y]:
            if end <= cursor or start >= high:
                continue
            if start > cursor:
                yield cursor, start
            cursor = max(cursor, end)
        if cursor < high:
            yield cursor, high


def place_near(inst, want_x, want_y):
    # Put a cell in the free site nearest to a point of the spine, by row and then along the row
    width = inst.getMaster().getWidth()
    nearest = bisect.bisect_left(row_ys, want_y)
    candidates = row_ys[max(0, nearest - SEARCH_ROWS):nearest + SEARCH_ROWS]
    best = None
    for y in sorted(candidates, key=lambda y: abs(y - want_y)):
        rise = abs(y - want_y)
        if best is not None and rise >= best[0]:
            break
        for low, high in free_gaps(y):
            start = math.ceil(low / site_width) * site_width
            stop = math.floor((high - width) / site_width) * site_width
            if stop < start:
                continue
            x = min(max(round(want_x / site_width) * site_width, start), stop)
            cost = abs(x - want_x) + rise
            if best is None or cost < best[0]:
                best = (cost, x, y)
    if best is None:
        sys.exit("port_registers: no room for %s" % inst.getName())
    _, x, y = best
    inst.setOrient(orients[y])
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    bisect.insort(taken[y], (x, x + width))


# Pair every tile pin with the register behind it
claimed = set()
groups = {}
for tile in tiles:
    edge_y = row_ys[0] if tile.getOrient() == "R0" else row_ys[-1]
    wanted = []
    for iterm in tile.getITerms():
        name = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None or bus_name(name) in SKIPPED_PINS or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isInputSignal():
            registers = [driving_register(net)]
        else:
            registers = capturing_registers(net, tile)
        pin = centre(iterm.getBBox())
        for register in registers:
            if register is None or register.getName() in claimed:
                continue
            claimed.add(register.getName())
            wanted.append((pin[0] - register.getMaster().getWidth() // 2, edge_y, name, register, pin))
    groups[tile.getName()] = wanted

# Pair the stream ports with their registers, the sample stream at the west end and the result stream at the east
die = block.getDieArea()
for side in ("west", "east"):
    wanted = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if STREAM_PORTS.get(bus_name(name)) != side or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        if bterm.getIoType() == "INPUT":
            registers = capturing_registers(net, None)
        else:
            registers = [driving_register(net)]
        pin = centre(bterm.getBBox())
        for register in registers:
            if register is None or register.getName() in claimed:
                continue
            claimed.add(register.getName())
            edge_x = die.xMin() if side == "west" else die.xMax() - register.getMaster().getWidth()
            wanted.append((edge_x, pin[1], name, register, pin))
    groups[side + " stream"] = wanted

# Pair each source's head register with the read port of its FIFO macro
# A head register carries the name of its source bus (source_data[128 s + bit]). Source 8 is the sample
# stream, whose head joins the other stream registers at the west end.
heads = {}
macros = {}
for inst in block.getInsts():
    match = re.match(r"source_data\\?\[(\d+)\\?\]", inst.getName())
    if match and is_register(inst):
        heads[int(match.group(1))] = inst
    match = re.match(r"stage\\?\[(\d+)\\?\]\.u_fifo\.u_memory_(low|high)\.", inst.getName())
    if match and inst.getMaster().isBlock():
        macros[(int(match.group(1)), match.group(2))] = inst
if sorted(heads) != list(range(9 * 128)) or len(macros) != 16:
    sys.exit("port_registers: found %d source head registers and %d FIFO macros" % (len(heads), len(macros)))
for source in range(9):
    wanted = []
    for bit in range(128):
        register = heads[128 * source + bit]
        if register.getName() in claimed:
            sys.exit("port_registers: %s faces a pin too" % register.getName())
        claimed.add(register.getName())
        width = register.getMaster().getWidth()
        if source == 8:
            pin = centre(block.findBTerm("in_data[%d]" % bit).getBBox())
            wanted.append((die.xMin(), pin[1], "source_data", register, pin))
            continue
        macro = macros[(source, "low" if bit < 64 else "high")]
        pin = centre(macro.findITerm("rdata_out[%d]" % (bit % 64)).getBBox())
        west_edge = pin[0] < centre(macro.getBBox())[0]
        wanted.append((pin[0] - width if west_edge else pin[0], pin[1], "source_data", register, pin))
    if source == 8:
        groups["west stream"] += wanted
    else:
        groups["stage %d head" % source] = wanted

# Place each group in pin order, nearest its pins first
for group, wanted in groups.items():
    if not wanted:
        sys.exit("port_registers: no register found for %s" % group)
    along_x = group.startswith("u_tile")
    wanted.sort(key=lambda item: item[0] if along_x else item[1])
    distances = []
    for want_x, want_y, name, register, pin in wanted:
        place_near(register, want_x, want_y)
        x, y = centre(register.getBBox())
        distances.append(abs(x - pin[0]) + abs(y - pin[1]))
    buses = sorted({bus_name(item[2]) for item in wanted})
    print("port_registers: %-12s %4d registers, %s, at most %.1f um from their pins" %
          (group, len(wanted), " ".join(buses), max(distances) / dbu))

# Check that the data buses are complete
for group, wanted in groups.items():
    if not group.startswith("u_tile"):
        continue
    for bus in ("in_data", "out_data"):
        count = sum(1 for item in wanted if bus_name(item[2]) == bus)
        if count != 128:
            sys.exit("port_registers: %s has %d %s registers, not 128" % (group, count, bus))
    if not any(item[2] == "stall" for item in wanted):
        sys.exit("port_registers: %s has no stall register" % group)

odb.write_db(db, target)
print("port_registers: %d registers fixed" % len(claimed))
