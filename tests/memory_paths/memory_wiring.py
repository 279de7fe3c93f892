# ==========================================================================
# memory_wiring.py: routed SRAM pin wiring and its channel
# ==========================================================================

import argparse
import heapq
import json
import os
import re
import sys
import traceback

# A plain interpreter has no OpenDB, so the script restarts itself under
# OpenROAD's own Python with the same arguments.
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        os.execvp(command[0], command)
    except OSError as error:
        print(f"FAIL: openroad cannot be started ({error})")
        sys.exit(1)

sram_prefix = "RM_IHPSG13_"
functional_pin = re.compile(r"A_(ADDR|DIN|BM)\[\d+\]|A_(MEN|WEN|REN)")
bist_pin = re.compile(r"A_BIST_(ADDR|DIN|BM)\[\d+\]|A_BIST_(EN|MEN|WEN|REN)")
dout_pin = re.compile(r"A_DOUT\[\d+\]")
repeater = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+")
tie_cell = re.compile(r"sg13g2_tie(hi|lo)")
antenna_cell = re.compile(r"sg13g2_antenna\w*")
chain_pins = re.compile(r"SCD|scan_in\[\d+\]")
enable_pins = re.compile(r"SCE|scan_en")


class CheckError(Exception):
    pass


def um(value):
    return value / 1000.0


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    return drivers[0]


def is_register(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and "Q" in names


def loads_of(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not antenna_cell.fullmatch(iterm.getInst().getMaster().getName())]


# ==========================================================================
# Routed distance from one pin to another along a net's wires
# ==========================================================================

def wire_graph(net):
    """Nodes (x, y, layer) of the net's wire, joined by segments and vias."""
    wire = net.getWire()
    if wire is None:
        raise CheckError(f"net {net.getName()} has no routed wire")
    edges = {}
    runs = []
    junctions = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            previous = junctions[decoder.getJunctionValue()]
            layer = previous[2]
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            node = (point[0], point[1], layer)
            edges.setdefault(node, [])
            if previous is not None and previous != node:
                runs.append((previous, node))
            previous = node
            junctions[decoder.getJunctionId()] = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
            node = (previous[0], previous[1], layer)
            edges.setdefault(node, []).append((previous, 0))
            edges[previous].append((node, 0))
            previous = node
            junctions[decoder.getJunctionId()] = node

    # The router starts a branch anywhere along a run, so every run is cut
    # at the nodes of its layer that lie on it
    by_layer = {}
    for node in edges:
        by_layer.setdefault(node[2], []).append(node)
    for first, second in runs:
        on_run = [node for node in by_layer[first[2]]
                  if (node[0] == first[0] == second[0] or node[1] == first[1] == second[1])
                  and min(first[0], second[0]) <= node[0] <= max(first[0], second[0])
                  and min(first[1], second[1]) <= node[1] <= max(first[1], second[1])]
        on_run.sort(key=lambda node: abs(node[0] - first[0]) + abs(node[1] - first[1]))
        for near, far in zip(on_run, on_run[1:]):
            length = abs(near[0] - far[0]) + abs(near[1] - far[1])
            edges[near].append((far, length))
            edges[far].append((near, length))

    # A route may leave a pin at another access point than it came in by,
    # so the pin's own shape joins every node that lands on it
    for term in list(net.getITerms()) + list(net.getBTerms()):
        landed = touching(edges, term)
        for near, far in zip(landed, landed[1:]):
            length = abs(near[0] - far[0]) + abs(near[1] - far[1])
            edges[near].append((far, length))
            edges[far].append((near, length))
    return edges


def touching(edges, term):
    box = term.getBBox()
    return [node for node in edges if box.xMin() <= node[0] <= box.xMax() and box.yMin() <= node[1] <= box.yMax()]


def shortest_tree(edges, source):
    """Distance and predecessor of every node reached from the source pin."""
    distances = {node: 0 for node in touching(edges, source)}
    previous = {}
    queue = [(0, node) for node in distances]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > distances[node]:
            continue
        for other, length in edges[node]:
            if distance + length < distances.get(other, float("inf")):
                distances[other] = distance + length
                previous[other] = node
                heapq.heappush(queue, (distance + length, other))
    return distances, previous


def nearest_end(net, distances, source, sink):
    ends = [node for node in touching(distances, sink)]
    if not ends:
        raise CheckError(f"the wire of net {net.getName()} does not join {term_name(source)} to {term_name(sink)}")
    return min(ends, key=distances.get)


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return f"port {term.getName()}"
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def routed_distance(net, source, sink):
    distances, _ = shortest_tree(wire_graph(net), source)
    return distances[nearest_end(net, distances, source, sink)]


# ==========================================================================
# Paths from a register to a macro pin
# ==========================================================================

def trace_input(pin):
    """Back from a macro input through buffers and delay cells to its source."""
    nets = []
    stages = []
    repeaters = []
    current = pin
    while True:
        net = current.getNet()
        nets.append(net)
        driver = driver_of(net)
        stages.append((net, driver, current))
        if driver is None:
            return {"kind": "undriven", "nets": nets, "stages": stages, "repeaters": repeaters, "source": None}
        master = driver.getInst().getMaster()
        if tie_cell.fullmatch(master.getName()):
            return {"kind": "constant", "nets": nets, "stages": stages, "repeaters": repeaters, "source": driver}
        if is_register(master):
            return {"kind": "register", "nets": nets, "stages": stages, "repeaters": repeaters, "source": driver}
        if repeater.fullmatch(master.getName()) and len(repeaters) < 64:
            repeaters.append(driver.getInst())
            current = driver.getInst().findITerm("A")
            continue
        return {"kind": "logic", "nets": nets, "stages": stages, "repeaters": repeaters, "source": driver}


def side_loads(path, pin):
    """Loads on the path's nets that are not the next stage: branches off the path."""
    stages = {pin.getInst().getName()} | {inst.getName() for inst in path["repeaters"]}
    branches = []
    for net in path["nets"]:
        for load in loads_of(net):
            if load.getInst().getName() not in stages:
                branches.append(load)
    return branches


def measure_inputs(macro, pins, problems, strict):
    found = {"pins": 0, "routed": 0.0, "manhattan": 0.0, "buffers": 0, "delays": 0, "scan_branches": 0,
             "other_branches": 0, "worst": None, "sources": {}, "nets": set()}
    for pin in pins:
        path = trace_input(pin)
        found["sources"][path["kind"]] = found["sources"].get(path["kind"], 0) + 1
        if path["kind"] == "constant":
            continue
        name = pin.getMTerm().getName()
        if path["kind"] != "register":
            if strict:
                source = path["source"]
                what = f"{source.getInst().getName()} ({source.getInst().getMaster().getName()})" if source else "no driver"
                problems.append(f"{macro.getName()}/{name} is driven by {what}, not by a register through buffers")
            continue
        found["pins"] += 1
        routed = sum(routed_distance(net, driver, load) for net, driver, load in path["stages"])
        direct = manhattan(centre(path["source"]), centre(pin))
        found["routed"] += routed
        found["manhattan"] += direct
        found["nets"].update(net.getName() for net in path["nets"])
        for inst in path["repeaters"]:
            found["delays" if inst.getMaster().getName().startswith("sg13g2_dlygate") else "buffers"] += 1
        for load in side_loads(path, pin):
            if chain_pins.fullmatch(load.getMTerm().getName()):
                found["scan_branches"] += 1
            else:
                found["other_branches"] += 1
        excess = routed - direct
        if found["worst"] is None or excess > found["worst"]["excess"]:
            found["worst"] = {"pin": name, "routed": um(routed), "manhattan": um(direct), "excess": excess}
    return found


def measure_dout(macro, pins, problems):
    found = {"pins": 0, "routed": 0.0, "manhattan": 0.0, "farthest": 0.0, "nets": set()}
    for pin in pins:
        net = pin.getNet()
        loads = loads_of(net)
        name = pin.getMTerm().getName()
        if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or not is_register(loads[0].getInst().getMaster()):
            listed = ", ".join(f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load in loads[:3])
            problems.append(f"{macro.getName()}/{name} loads {len(loads)} pins ({listed}), not one capture flop")
            continue
        found["pins"] += 1
        direct = manhattan(centre(pin), centre(loads[0]))
        found["routed"] += routed_distance(net, pin, loads[0])
        found["manhattan"] += direct
        found["farthest"] = max(found["farthest"], um(direct))
        found["nets"].add(net.getName())
    return found


# ==========================================================================
# Pin channel
# ==========================================================================

def pin_edge(macro):
    box = macro.getBBox()
    points = [centre(iterm) for iterm in macro.getITerms()
              if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL"]
    if not points:
        raise CheckError(f"{macro.getName()} has no connected signal pin")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    distances = {"south": y - box.yMin(), "north": box.yMax() - y, "west": x - box.xMin(), "east": box.xMax() - x}
    return min(distances, key=distances.get)


def channel_box(block, macro, edge, depth_limit):
    """The strip in front of the pin edge, up to the next block or the core edge."""
    box = macro.getBBox()
    core = block.getCoreArea()
    horizontal = edge in ("south", "north")
    if horizontal:
        low, high = box.xMin(), box.xMax()
    else:
        low, high = box.yMin(), box.yMax()
    face = {"south": box.yMin(), "north": box.yMax(), "west": box.xMin(), "east": box.xMax()}[edge]
    limit = {"south": face - core.yMin(), "north": core.yMax() - face,
             "west": face - core.xMin(), "east": core.xMax() - face}[edge]
    depth = min(depth_limit, limit)

    # Two SRAMs whose pins face each other share their channel, so each
    # takes the half in front of its own pins
    for other in block.getInsts():
        if other is macro or not other.getMaster().isBlock():
            continue
        other_box = other.getBBox()
        if horizontal and (other_box.xMax() <= low or other_box.xMin() >= high):
            continue
        if not horizontal and (other_box.yMax() <= low or other_box.yMin() >= high):
            continue
        gap = {"south": face - other_box.yMax(), "north": other_box.yMin() - face,
               "west": face - other_box.xMax(), "east": other_box.xMin() - face}[edge]
        if gap < 0:
            continue
        if other.getMaster().getName().startswith(sram_prefix):
            gap = gap / 2.0
        depth = min(depth, gap)

    if edge == "south":
        return (low, face - depth, high, face)
    if edge == "north":
        return (low, face, high, face + depth)
    if edge == "west":
        return (face - depth, low, face, high)
    return (face, low, face + depth, high)


def inside(first, second, box):
    """Length of the run between two nodes that lies in the box."""
    left, bottom, right, top = box
    if first[1] == second[1]:
        if not bottom <= first[1] <= top:
            return 0.0
        return max(0.0, min(max(first[0], second[0]), right) - max(min(first[0], second[0]), left))
    if not left <= first[0] <= right:
        return 0.0
    return max(0.0, min(max(first[1], second[1]), top) - max(min(first[1], second[1]), bottom))


def scan_kind(load):
    pin = load.getMTerm().getName()
    if chain_pins.fullmatch(pin):
        return "chain"
    if enable_pins.fullmatch(pin):
        return "enable"
    return None


def net_source(net):
    driver = driver_of(net)
    if driver is not None:
        return driver
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return ports[0] if len(ports) == 1 else None


def classify_runs(net, edges):
    """Each run of the net's tree as chain or enable when it leads to scan pins alone, else None."""
    runs = {}
    for node, others in edges.items():
        for other, length in others:
            if length > 0:
                runs[frozenset((node, other))] = None
    loads = loads_of(net)
    kinds = {load: scan_kind(load) for load in loads}
    if not any(kinds.values()):
        return runs
    source = net_source(net)
    if source is None:
        single = set(kinds.values())
        if len(single) == 1 and None not in single:
            return {run: single.pop() for run in runs}
        return runs

    # Runs on the way to a functional load stay functional; the rest of the
    # way to a scan pin is that scan pin's branch
    distances, previous = shortest_tree(edges, source)
    used = {}
    for load, kind in kinds.items():
        node = nearest_end(net, distances, source, load)
        while node in previous:
            run = frozenset((node, previous[node]))
            used.setdefault(run, set()).add(kind)
            node = previous[node]
    for run, by in used.items():
        if run in runs and len(by) == 1 and None not in by:
            runs[run] = next(iter(by))
    return runs


def measure_channels(block, boxes, groups):
    """Wire length inside each box: this macro's functional and BIST nets, scan branches."""
    totals = {name: {"functional": 0.0, "bist": 0.0, "chain": 0.0, "enable": 0.0,
                     "chain_nets": 0, "enable_nets": 0} for name in boxes}
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "SIGNAL" or wire is None:
            continue
        edges = wire_graph(net)
        xs = [node[0] for node in edges]
        ys = [node[1] for node in edges]
        near = [name for name, (left, bottom, right, top) in boxes.items()
                if min(xs) <= right and max(xs) >= left and min(ys) <= top and max(ys) >= bottom]
        if not near:
            continue
        runs = classify_runs(net, edges)
        for name in near:
            lengths = {}
            for run, kind in runs.items():
                first, second = tuple(run)
                length = inside(first, second, boxes[name])
                if length > 0.0:
                    lengths[kind] = lengths.get(kind, 0.0) + length
            for kind in ("chain", "enable"):
                if lengths.get(kind):
                    totals[name][kind] += lengths[kind]
                    totals[name][kind + "_nets"] += 1
            for group in ("functional", "bist"):
                if net.getName() in groups[name][group]:
                    totals[name][group] += lengths.get(None, 0.0)
    return totals


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--macro", action="append", required=True, help="expected SRAM instance")
    parser.add_argument("--tracks", type=int, default=0, help="expected track instances")
    parser.add_argument("--channel-depth", type=float, default=60.0, help="um")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise CheckError(f"database {args.odb} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(sram_prefix)}
    missing = sorted(set(args.macro) - set(macros))
    extra = sorted(set(macros) - set(args.macro))
    if missing:
        raise CheckError(f"macro {', '.join(missing)} not found in {args.odb}")
    if extra:
        raise CheckError(f"unexpected macro {', '.join(extra)} in {args.odb}")
    tracks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "track"]
    if len(tracks) != args.tracks:
        raise CheckError(f"{args.odb} holds {len(tracks)} track instances, {args.tracks} expected")

    problems = []
    results = {}
    boxes = {}
    groups = {}
    for name in args.macro:
        macro = macros[name]
        by_kind = {"functional": [], "bist": [], "dout": []}
        for iterm in macro.getITerms():
            if iterm.getNet() is None:
                continue
            pin = iterm.getMTerm().getName()
            if functional_pin.fullmatch(pin):
                by_kind["functional"].append(iterm)
            elif bist_pin.fullmatch(pin):
                by_kind["bist"].append(iterm)
            elif dout_pin.fullmatch(pin):
                by_kind["dout"].append(iterm)

        functional = measure_inputs(macro, by_kind["functional"], problems, strict=True)
        bist = measure_inputs(macro, by_kind["bist"], problems, strict=False)
        dout = measure_dout(macro, by_kind["dout"], problems)
        edge = pin_edge(macro)
        boxes[name] = channel_box(block, macro, edge, args.channel_depth * 1000)
        groups[name] = {"functional": functional["nets"] | dout["nets"], "bist": bist["nets"]}
        results[name] = {"master": macro.getMaster().getName(), "edge": edge, "functional": functional,
                         "bist": bist, "dout": dout}

    channels = measure_channels(block, boxes, groups)
    for name, result in results.items():
        left, bottom, right, top = boxes[name]
        result["channel"] = {key: (um(value) if isinstance(value, float) else value)
                             for key, value in channels[name].items()}
        result["channel"]["box"] = [um(left), um(bottom), um(right), um(top)]
        for group in ("functional", "bist", "dout"):
            entry = result[group]
            entry["routed"] = um(entry["routed"])
            entry["manhattan"] = um(entry["manhattan"])
            entry["nets"] = len(entry["nets"])
            if entry.get("worst"):
                entry["worst"]["excess"] = um(entry["worst"]["excess"])

    with open(args.json, "w") as handle:
        json.dump({"odb": args.odb, "macros": results, "problems": problems}, handle, indent=1)
    for problem in problems:
        print(f"problem: {problem}")
    print("wiring done")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FAIL: the wiring script crashed")
        sys.exit(1)
