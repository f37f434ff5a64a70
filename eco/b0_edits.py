import json
import math

import odb

from b0_patch import database_netlist, fail, liberty_cells, verilog_netlist

NAME_PREFIX = "b0_eco"
REACH_UM = 25.0                  # farthest freed cell a new gate may take


def tcl(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be braced in Tcl")
    return "{" + name + "}"


def edits_step(input_path, work, reuse):
    cells = liberty_cells()
    with open(f"{work}/b0_cone.json") as handle:
        cone = json.load(handle)
    mapped, mapped_ports, aliases = verilog_netlist(f"{work}/b0_cone_mapped.v")
    alias = dict(aliases)

    database = odb.dbDatabase.create()
    odb.read_db(database, input_path)
    block = database.getChip().getBlock()
    instances, ports, locations = database_netlist(block)

    driver = {}
    loads = {}
    for inst, (master, pins) in instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    output_port_nets = {net: port for port, (direction, net) in ports.items() if direction == "OUTPUT"}

    def is_flop(inst):
        return cells[instances[inst][0]]["state"] is not None

    # NETS OF THE CONE
    # Inputs are A0 nets or the outputs of new flops; everything the mapped
    # cone drives is a new net.
    new_flops = cone["added"]
    removed = set(cone["removed"])
    flop_net = {}
    for name, flop in new_flops.items():
        for pin, key in flop["outputs"].items():
            flop_net[key] = f"{NAME_PREFIX}_q_{len(flop_net)}"

    net_of = {}
    for port, source in cone["inputs"].items():
        net_of[port] = flop_net.get(source, source)
    created_nets = list(flop_net.values())
    new_cells = []
    for index, (inst, (master, pins)) in enumerate(sorted(mapped.items())):
        cell = cells[master]
        for pin, net in pins.items():
            if pin in cell["outputs"] and net not in net_of:
                net_of[net] = f"{NAME_PREFIX}_n_{len(created_nets)}"
                created_nets.append(net_of[net])
        new_cells.append((f"{NAME_PREFIX}_{index}", master, pins))

    tie = {}
    for inst, (master, pins) in sorted(instances.items()):
        if inst.startswith("tie_"):
            continue
        if master.startswith("TIEHI"):
            tie.setdefault("'1", next(iter(pins.values())))
        if master.startswith("TIELO"):
            tie.setdefault("'0", next(iter(pins.values())))

    def resolve(net):
        for _ in range(100):
            if net not in alias:
                break
            net = alias[net]
        if net.startswith("'"):
            if net not in tie:
                fail(f"the cone needs a constant {net} and the database has no tie cell for it")
            return tie[net]
        if net not in net_of:
            fail(f"mapped cone net {net} has no driver")
        return net_of[net]

    # ENDPOINTS
    rewired = {}
    for port, endpoint in cone["outputs"].items():
        inst, pin = endpoint
        if inst == "port":
            fail(f"output {pin} changes, which the stage does not rewire")
        rewired[(inst, pin)] = resolve(port)

    # LIVENESS
    # Kept flops, macros and clock gates hold their inputs live; a removed
    # flop's scan path runs on from its own scan input. A removed flop whose
    # output is still read by logic is an error, because bridging would
    # feed that logic the previous flop.
    used_nets = {resolve(net) for _, _, pins in new_cells for net in pins.values()}
    used_nets |= set(rewired.values())
    functional = set(net for net in used_nets if not net.startswith(NAME_PREFIX))
    scan = set()
    for inst, (master, pins) in instances.items():
        cell = cells[master]
        if inst in removed:
            continue
        if cell["state"] is not None or cell["macro"] or cell["clock_gate"]:
            for pin, net in pins.items():
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    continue
                if (inst, pin) in rewired:
                    continue
                (scan if pin in ("SI", "SE", "CLK") else functional).add(net)
    for net, port in output_port_nets.items():
        (scan if port.startswith("scan_out") else functional).add(net)

    def spread(start, kind):
        live = set()
        parent = {}
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in live:
                continue
            live.add(net)
            source = driver.get(net)
            if source is None:
                continue
            inst = source[0]
            master, pins = instances[inst]
            cell = cells[master]
            if inst in removed:
                if kind == "functional":
                    path = [net]
                    while path[-1] in parent and len(path) < 40:
                        path.append(parent[path[-1]])
                    fail(f"removed register {inst} is still read through {' <- '.join(reversed(path))}")
                stack.append(pins["SI"])
                continue
            if cell["state"] is not None or cell["macro"] or cell["clock_gate"]:
                continue
            for name in cell["inputs"]:
                if name in pins and pins[name] not in live:
                    parent.setdefault(pins[name], net)
                    stack.append(pins[name])
        return live

    live = spread(functional, "functional") | spread(scan, "scan")
    dead = []
    for inst, (master, pins) in instances.items():
        cell = cells[master]
        if inst in removed or cell["state"] is not None or cell["macro"] or cell["clock_gate"]:
            continue
        outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
        if outputs and not any(net in live for net in outputs) and not any("clknet" in net for net in outputs):
            if master.startswith("TIE"):
                continue
            dead.append(inst)

    # BUFFERED COPIES
    # The cone names the first A0 net of each function, which is often the
    # root of a buffer tree (the reset register's own output took 100 new
    # loads in one trial). Every live copy of the net behind buffers alone
    # is collected here, and each new cell is joined to the copy whose
    # driver is nearest to it.
    def buffer_copies(net):
        root = net
        for _ in range(64):
            source = driver.get(root)
            if source is None or not instances[source[0]][0].startswith("BUF"):
                break
            root = instances[source[0]][1]["A"]
        found = []
        stack = [root]
        while stack:
            current = stack.pop()
            if current not in live or current in found:
                continue
            found.append(current)
            for inst, pin in loads.get(current, []):
                master, pins = instances[inst]
                if master.startswith("BUF") and pin == "A" and "Y" in pins:
                    stack.append(pins["Y"])
        return found

    copies = {}
    for name, master, pins in new_cells:
        for net in pins.values():
            net = resolve(net)
            if net in driver and net not in copies and not net.startswith(NAME_PREFIX):
                copies[net] = buffer_copies(net)

    # PLACES
    # Each new cell starts at the mean of the A0 cells on its nets, taken
    # from drivers and endpoints, then moves with its new neighbours. The
    # driver of a buffered net is left out, because the cell takes a copy
    # near it.
    anchors = {}
    for name, master, pins in new_cells:
        points = []
        for net in pins.values():
            net = resolve(net)
            if net in driver and net not in flop_net.values() and len(copies.get(net, [])) <= 1:
                points.append(locations[driver[net][0]])
        anchors[name] = points
    for (inst, pin), net in rewired.items():
        if inst in locations:
            for name, master, pins in new_cells:
                if any(resolve(other) == net for other in pins.values()):
                    anchors[name].append(locations[inst])
    every = [point for points in anchors.values() for point in points]
    if not every:
        fail("the cone touches no placed A0 cell")
    centre = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    place = {name: centre for name, _, _ in new_cells}
    for name in new_flops:
        place[name] = centre
    members = {}
    for name, master, pins in new_cells:
        for net in pins.values():
            members.setdefault(resolve(net), []).append(name)
    for name, flop in new_flops.items():
        for key in flop["outputs"].values():
            members.setdefault(flop_net[key], []).append(name)
    for (inst, pin), net in rewired.items():
        if inst in new_flops:
            members.setdefault(net, []).append(inst)
    for _ in range(30):
        for name in place:
            points = list(anchors.get(name, []))
            for net, names in members.items():
                if name in names:
                    points += [place[other] for other in names if other != name]
            if points:
                place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # FREED CELLS
    # A new gate goes onto a cell of the removed A0 logic with the same
    # function (any drive or threshold) within reach of its place, which
    # then keeps its master and its place and is only rewired.
    reused = {}
    if reuse:
        units = block.getDbUnitsPerMicron()
        spare = {}
        for inst in dead:
            spare.setdefault(function_key(cells[instances[inst][0]]), []).append(inst)
        taken = set()
        for name, master, pins in sorted(new_cells, key=lambda cell: len(anchors[cell[0]]), reverse=True):
            x, y = place[name]
            options = [inst for inst in spare.get(function_key(cells[master]), []) if inst not in taken]
            if not options:
                continue
            nearest = min(options, key=lambda inst: math.hypot(locations[inst][0] - x, locations[inst][1] - y))
            if math.hypot(locations[nearest][0] - x, locations[nearest][1] - y) > REACH_UM * units:
                continue
            reused[name] = nearest
            taken.add(nearest)
            place[name] = locations[nearest]
        dead = [inst for inst in dead if inst not in taken]
        for _ in range(30):
            for name in place:
                if name in reused:
                    continue
                points = list(anchors.get(name, []))
                for net, names in members.items():
                    if name in names:
                        points += [place[other] for other in names if other != name]
                if points:
                    place[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    nearest_copy = {}
    away_from_first = 0
    for name, master, pins in new_cells:
        x, y = place[name]
        for pin, net in pins.items():
            options = [copy for copy in copies.get(resolve(net), []) if copy in driver]
            if len(options) > 1:
                nearest_copy[(name, pin)] = min(options, key=lambda copy: math.hypot(
                    locations[driver[copy][0]][0] - x, locations[driver[copy][0]][1] - y))
                if nearest_copy[(name, pin)] != resolve(net):
                    away_from_first += 1

    # NEW FLOPS
    # A new flop takes the clock leaf of the nearest kept flop whose leaf has
    # room and goes into that flop's chain just ahead of it; its scan enable
    # comes from the nearest kept flop whose scan-enable net has room. A
    # leaf or scan-enable net has room for as many new flops as the patch
    # removes from it, so that no leaf buffer and no scan-enable driver
    # carries more loads than the tree and the A0 repair sized it for. Taking
    # the nearest flop's leaf alone put 26 new flops on one 30-sink leaf of
    # build r9 (85 ps of clock slew at TT) and 15 on one scan-enable net
    # (324 ps at SS).
    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return net
            master, pins = instances[source[0]]
            if not master.startswith(("BUF", "CKINV", "INV", "HB")):
                return net
            net = pins["A"]
        fail(f"clock net {net} has no root")

    kept_flops = [inst for inst in instances if is_flop(inst) and inst not in removed
                  and instances[inst][0].startswith("SDFH")]
    room = {}
    for inst in removed:
        if is_flop(inst):
            for pin in ("CLK", "SE"):
                net = instances[inst][1].get(pin)
                if net is not None:
                    room[net] = room.get(net, 0) + 1
    neighbours = {}
    se_of = {}
    for name, flop in sorted(new_flops.items()):
        x, y = place[name]
        root = flop["clock_root"]
        ranked = sorted((inst for inst in kept_flops if clock_root(instances[inst][1]["CLK"]) == root),
                        key=lambda inst: (math.hypot(locations[inst][0] - x, locations[inst][1] - y), inst))
        if not ranked:
            fail(f"no A0 flop shares the clock of {name}")
        leafed = [inst for inst in ranked if room.get(instances[inst][1]["CLK"], 0) > 0]
        if not leafed:
            fail(f"no clock leaf of {name}'s clock has room for a new flop")
        neighbours[name] = leafed[0]
        room[instances[leafed[0]][1]["CLK"]] -= 1
        enabled = [inst for inst in ranked if room.get(instances[inst][1]["SE"], 0) > 0]
        if not enabled:
            fail(f"no scan-enable net has room for {name}")
        se_of[name] = instances[enabled[0]][1]["SE"]
        room[se_of[name]] -= 1
    leaf_of = {name: instances[neighbours[name]][1]["CLK"] for name in new_flops}

    # A leaf whose flops were all removed would leave its buffer without a
    # load, and the tree with a dead branch. The nearest new flop of the same
    # clock takes such a leaf instead of its neighbour's.
    sinks = {}
    for inst in instances:
        if is_flop(inst):
            sinks.setdefault(instances[inst][1]["CLK"], []).append(inst)
    for leaf, flops in sorted(sinks.items()):
        if not all(inst in removed for inst in flops):
            continue
        x = sum(locations[inst][0] for inst in flops) / len(flops)
        y = sum(locations[inst][1] for inst in flops) / len(flops)
        root = clock_root(leaf)
        free = [name for name in new_flops if new_flops[name]["clock_root"] == root
                and leaf_of[name] == instances[neighbours[name]][1]["CLK"]
                and sum(1 for other in new_flops if leaf_of[other] == leaf_of[name]) > 1]
        if not free:
            fail(f"clock leaf {leaf} loses all its flops and no new flop can take it")
        nearest = min(free, key=lambda name: math.hypot(place[name][0] - x, place[name][1] - y))
        leaf_of[nearest] = leaf

    write_edits(work, cone, new_cells, new_flops, flop_net, created_nets, rewired, removed, dead,
                place, neighbours, instances, resolve, reused, leaf_of, se_of, nearest_copy)
    print(f"gates of the patch {len(new_cells)}, {len(reused)} of them on freed A0 cells")
    print(f"buffered copies    {away_from_first} inputs joined to a copy other than the cone's net")
    print(f"cells added        {len(new_cells) - len(reused) + len(new_flops)} ({len(new_flops)} flops)")
    print(f"registers removed  {len(removed)}")
    print(f"cells removed      {len(dead)} without a load")
    print(f"pins rewired       {len(rewired)}")
    for name, neighbour in neighbours.items():
        print(f"  flop {name} beside {neighbour} on {leaf_of[name]}, scan enable {se_of[name]}")


def function_key(cell):
    outputs = tuple(sorted((pin, "".join((function or "").split())) for pin, function in cell["outputs"].items()))
    return tuple(sorted(cell["inputs"])), outputs


def scan_master(master):
    drive = master.split("x", 1)[1].split("_")[0]
    vt = master.rsplit("_", 1)[1]
    return f"SDFHx{drive}_ASAP7_75t_{vt}"


def write_edits(work, cone, new_cells, new_flops, flop_net, created_nets, rewired, removed, dead,
                place, neighbours, instances, resolve, reused, leaf_of, se_of, nearest_copy):
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NETS")
    for net in created_nets:
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    lines.append("")

    lines.append("# CELLS")
    for name, master, pins in new_cells:
        x, y = place[name]
        if name in reused:
            lines.append(f"set inst [$block findInst {tcl(reused[name])}]")
            lines.append("free_pins $inst")
            for pin, net in sorted(pins.items()):
                lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(nearest_copy.get((name, pin), resolve(net)))}]")
            continue
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(nearest_copy.get((name, pin), resolve(net)))}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
    lines.append("")

    lines.append("# FLOPS")
    for name, flop in sorted(new_flops.items()):
        x, y = place[name]
        neighbour = neighbours[name]
        master = scan_master(flop["master"])
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl(name)}]")
        lines.append(f"set neighbour [$block findInst {tcl(neighbour)}]")
        for pin, key in flop["outputs"].items():
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(flop_net[key])}]")
        lines.append(f"[$inst findITerm CLK] connect [$block findNet {tcl(leaf_of[name])}]")
        lines.append(f"[$inst findITerm SE] connect [$block findNet {tcl(se_of[name])}]")
        lines.append("[$inst findITerm SI] connect [[$neighbour findITerm SI] getNet]")
        lines.append("[$neighbour findITerm SI] disconnect")
        lines.append(f"[$neighbour findITerm SI] connect [$block findNet {tcl(flop_net[next(iter(flop['outputs'].values()))])}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
    lines.append("")

    lines.append("# REWIRED PINS")
    for (inst, pin), net in sorted(rewired.items()):
        lines.append(f"set iterm [[$block findInst {tcl(inst)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl(net)}]")
    lines.append("")

    lines.append("# REMOVED REGISTERS")
    for inst in sorted(removed):
        lines.append(f"bridge_scan [$block findInst {tcl(inst)}]")
    lines.append("")

    lines.append("# CELLS WITHOUT A LOAD")
    for inst in sorted(dead):
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(inst)}]")
    lines.append("")
    with open(f"{work}/b0_edits.tcl", "w") as handle:
        handle.write("\n".join(lines))
