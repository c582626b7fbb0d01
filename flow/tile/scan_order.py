# Reorder scan chains by clock arrival

import fnmatch
import json
import os
import sys

import numpy as np
import odb


def location(inst):
    x, y = inst.getLocation()
    master = inst.getMaster()
    return x + master.getWidth() // 2, y + master.getHeight() // 2


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"scan_order: unparsed line in {path}: {line.strip()}")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def clock_ancestors(flop, tree_index):
    # Clock drivers from the flop's leaf up to the root, as indices
    chain = []
    net = flop.findITerm("CLK").getNet()
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getName() not in tree_index:
            sys.exit(f"scan_order: no arrival for the clock driver {inst.getName()}")
        chain.append(tree_index[inst.getName()])
        clock_input = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_input is None:
            sys.exit(f"scan_order: no clock input on {inst.getName()}")
        net = clock_input.getNet()
    return chain


def hold_need(launch, capture, common, derate, allowance):
    # Late capture clock against early launch clock, less the common path's credit
    return (1 + derate) * capture - (1 - derate) * launch - 2 * derate * common - allowance


def common_arrival(ancestors, tree_arrival, one, others):
    # Arrival at the lowest clock driver shared by flop one and each of the others
    shared = np.isin(ancestors[others], ancestors[one][ancestors[one] >= 0]) & (ancestors[others] >= 0)
    first = np.argmax(shared, axis=1)
    found = shared[np.arange(len(others)), first]
    lowest = ancestors[others, first]
    return np.where(found, tree_arrival[np.where(found, lowest, 0)], 0.0)


def hop_excess(order, arrival, ancestors, tree_arrival, derate, allowance):
    needs = []
    for a, b in zip(order, order[1:]):
        common = common_arrival(ancestors, tree_arrival, a, np.array([b]))[0]
        needs.append(hold_need(arrival[a], arrival[b], common, derate, allowance))
    return np.clip(np.array(needs), 0.0, None)


def wire(order, places):
    return float(np.abs(np.diff(places[order], axis=0)).sum())


def order_chain(places, arrival, ancestors, tree_arrival, start, settings, keep_off_end):
    # Greedy walk from the scan input: distance plus a penalty for each hop's hold need
    weight, derate, allowance = settings
    count = len(places)
    left = np.ones(count, dtype=bool)
    here = np.array(start, dtype=float)
    previous = None
    everyone = np.arange(count)
    order = []
    for _ in range(count):
        distance = np.abs(places - here).sum(axis=1)
        if previous is None:
            penalty = np.zeros(count)
        else:
            common = common_arrival(ancestors, tree_arrival, previous, everyone)
            penalty = np.clip(hold_need(arrival[previous], arrival, common, derate, allowance), 0.0, None)
        cost = np.where(left, distance + weight * penalty, np.inf)
        pick = int(np.argmin(cost))
        order.append(pick)
        left[pick] = False
        here = places[pick]
        previous = pick

    # A synchronizer's first stage may not drive the scan output
    for index in range(count - 1, -1, -1):
        if not keep_off_end(order[index]):
            order.append(order.pop(index))
            break
    return np.array(order)


def remove_dead_buffers(nets):
    # Drop buffers that lost their last load when an SI pin moved
    removed = 0
    work = list(nets)
    while work:
        net = work.pop()
        if net.getBTerms():
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("BUF"):
            continue
        buffer = drivers[0]
        upstream = [iterm.getNet() for iterm in buffer.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(buffer)
        odb.dbNet_destroy(net)
        removed += 1
        work.extend(upstream)
    return removed


def main():
    source, arrivals_path, tree_path, record_in, output, record_out = sys.argv[1:7]
    settings = tuple(float(os.environ[name]) for name in
                     ("TILE_SCAN_ORDER_WEIGHT", "TILE_CLOCK_DERATE", "TILE_SCAN_ORDER_ALLOWANCE"))
    first_stages = os.environ["TILE_SYNC_FIRST_STAGE"].split()
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    arrivals = read_arrivals(arrivals_path)
    tree = read_arrivals(tree_path)
    tree_names = list(tree)
    tree_index = {name: index for index, name in enumerate(tree_names)}
    tree_arrival = np.array([tree[name] for name in tree_names])
    with open(record_in) as handle:
        chains = json.load(handle)

    old_nets = []
    for chain in chains:
        flops = []
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"scan_order: no flop {name}")
            flops.append(inst)
        # Timing names carry no escapes
        keys = [flop.getName().replace("\\", "") for flop in flops]
        missing = [key for key in keys if key not in arrivals]
        if missing:
            sys.exit(f"scan_order: no clock arrival for {len(missing)} flops, first {missing[0]}")
        places = np.array([location(flop) for flop in flops], dtype=float) / per_micron
        arrival = np.array([arrivals[key] for key in keys])
        chains_up = [clock_ancestors(flop, tree_index) for flop in flops]
        depth = max(len(chain_up) for chain_up in chains_up)
        ancestors = np.full((len(flops), depth), -1, dtype=np.int64)
        for row, chain_up in enumerate(chains_up):
            ancestors[row, :len(chain_up)] = chain_up

        # Scan input net and scan output load as the flow left them
        in_net = flops[0].findITerm("SI").getNet()
        out_net = flops[-1].findITerm("QN").getNet()
        out_loads = [iterm for iterm in out_net.getITerms() if iterm.isInputSignal()
                     and iterm.getInst().getMaster().getName().startswith("BUF")
                     and any(other.getNet() and other.getNet().getBTerms()
                             for other in iterm.getInst().getITerms() if other.isOutputSignal())]
        out_ports = list(out_net.getBTerms())
        if len(out_loads) + len(out_ports) != 1:
            sys.exit(f"scan_order: chain {chain['chain']} has no single scan output load")
        start_driver = in_net.getBTerms() or [iterm for iterm in in_net.getITerms() if iterm.isOutputSignal()]
        if not start_driver:
            sys.exit(f"scan_order: chain {chain['chain']} scan input net has no driver")
        if in_net.getBTerms():
            start = np.array(location_of_bterm(in_net.getBTerms()[0]), dtype=float) / per_micron
        else:
            start = np.array(location(start_driver[0].getInst()), dtype=float) / per_micron

        def keep_off_end(index):
            return any(fnmatch.fnmatchcase(flops[index].getName(), pattern) for pattern in first_stages)

        before = np.arange(len(flops))
        order = order_chain(places, arrival, ancestors, tree_arrival, start, settings, keep_off_end)
        need_before = hop_excess(before, arrival, ancestors, tree_arrival, *settings[1:])
        need_after = hop_excess(order, arrival, ancestors, tree_arrival, *settings[1:])
        print(f"scan_order: chain {chain['chain']}: wire {wire(before, places):.0f} -> {wire(order, places):.0f} um, "
              f"hops short of hold {int((need_before > 0).sum())} -> {int((need_after > 0).sum())}, "
              f"summed shortfall {need_before.sum():.0f} -> {need_after.sum():.0f} ps")

        # Take every SI pin off its net, then join them in the new order
        for flop in flops:
            si = flop.findITerm("SI")
            if si.getNet() is not None and si.getNet() != in_net:
                old_nets.append(si.getNet())
            si.disconnect()
        ordered = [flops[index] for index in order]
        ordered[0].findITerm("SI").connect(in_net)
        for previous, flop in zip(ordered, ordered[1:]):
            net = previous.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, previous.getName() + "_scan")
                previous.findITerm("QN").connect(net)
            flop.findITerm("SI").connect(net)

        # Move the scan output load to the new last flop
        last = ordered[-1].findITerm("QN")
        if last.getNet() is None:
            last.connect(odb.dbNet_create(block, ordered[-1].getName() + "_scan"))
        if out_ports:
            if last.getNet().getBTerms():
                sys.exit(f"scan_order: {ordered[-1].getName()} already drives a port")
            out_ports[0].disconnect()
            out_ports[0].connect(last.getNet())
        else:
            out_loads[0].disconnect()
            out_loads[0].connect(last.getNet())
        if out_net != last.getNet():
            old_nets.append(out_net)

        chain["flops"] = [flop.getName() for flop in ordered]
        chain["wire_um"] = round(wire(order, places), 1)
        chain["length"] = len(ordered)
        chain["inverted"] = len(ordered) % 2 == 1

    removed = remove_dead_buffers(old_nets)
    print(f"scan_order: removed {removed} buffers left without a load")
    with open(record_out, "w") as handle:
        json.dump(chains, handle, indent=1)
    odb.write_db(db, output)


def location_of_bterm(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


if __name__ == "__main__":
    main()
