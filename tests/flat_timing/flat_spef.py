# ==========================================================================
# flat_spef.py: chip and track parasitics joined into one SPEF
# ==========================================================================

from dataclasses import dataclass, field

# Room for each joined track net among the chip net's own node numbers
NODE_BLOCK = 100000


class SpefError(Exception):
    pass


@dataclass
class Net:
    name: str
    total: float
    conns: list = field(default_factory=list)
    caps: list = field(default_factory=list)
    resistors: list = field(default_factory=list)


@dataclass
class Spef:
    path: str
    header: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    nets: list = field(default_factory=list)

    def keyword(self, name):
        for fields in self.header:
            if fields[0] == name:
                return " ".join(fields[1:])
        raise SpefError(f"{self.path}: no {name} in the header")


# ==========================================================================
# Reading, with the name map expanded
# ==========================================================================

def read_spef(path):
    spef = Spef(path)
    names = {}
    section = "header"
    net = None
    part = None

    def expand(token):
        if not token.startswith("*") or not token[1:2].isdigit():
            return token
        head, colon, tail = token.partition(":")
        if head not in names:
            raise SpefError(f"{path}: {head} is not in the name map")
        return names[head] + colon + tail

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                net = Net(expand(fields[1]), float(fields[2]))
                spef.nets.append(net)
                section = "net"
            elif section == "header":
                spef.header.append(fields)
            elif section == "names":
                names[key] = fields[1]
            elif section == "ports":
                spef.ports.append([expand(fields[0])] + fields[1:])
            elif key in ("*CONN", "*CAP", "*RES"):
                part = key
            elif key == "*END":
                part = None
            elif part == "*CONN" and key in ("*P", "*I"):
                net.conns.append((key, expand(fields[1]), fields[2:]))
            elif part == "*CAP" and len(fields) in (3, 4):
                net.caps.append(([expand(node) for node in fields[1:-1]], fields[-1]))
            elif part == "*RES" and len(fields) == 4:
                net.resistors.append(([expand(node) for node in fields[1:3]], fields[3]))
            else:
                raise SpefError(f"{path}:{number}: unexpected line '{line.strip()}'")
    if not spef.nets:
        raise SpefError(f"{path}: no nets")
    if part is not None:
        raise SpefError(f"{path}: ends inside net {net.name}")
    return spef


# ==========================================================================
# Joining
# ==========================================================================

def write_net(stream, name, total, conns, caps, resistors):
    stream.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for kind, node, rest in conns:
        stream.write(f"{kind} {node} {' '.join(rest)}\n")
    stream.write("*CAP\n")
    for index, (nodes, value) in enumerate(caps, 1):
        stream.write(f"{index} {' '.join(nodes)} {value}\n")
    stream.write("*RES\n")
    for index, (nodes, value) in enumerate(resistors, 1):
        stream.write(f"{index} {' '.join(nodes)} {value}\n")
    stream.write("*END\n\n")


def node_number(node, spef):
    _, colon, tail = node.partition(":")
    if colon and tail.isdigit() and int(tail) >= NODE_BLOCK:
        raise SpefError(f"{spef.path}: node {node} lies beyond {NODE_BLOCK}")


def join(chip_path, track_path, out_path):
    chip = read_spef(chip_path)
    track = read_spef(track_path)
    for keyword in ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if chip.keyword(keyword) != track.keyword(keyword):
            raise SpefError(f"{keyword} differs: {chip.keyword(keyword)} in {chip_path}, "
                            f"{track.keyword(keyword)} in {track_path}")
    if chip.keyword("*DIVIDER") != "/" or chip.keyword("*DELIMITER") != ":":
        raise SpefError(f"{chip_path}: divider and delimiter must be / and :")
    for spef in (chip, track):
        for net in spef.nets:
            for nodes, _ in net.caps + net.resistors:
                for node in nodes:
                    node_number(node, spef)

    # Chip net at each pin of a track instance
    module = track.keyword("*DESIGN").strip('"')
    at_pin = {}
    for net in chip.nets:
        for kind, node, rest in net.conns:
            if kind == "*I" and rest[-2:] == ["*D", module]:
                at_pin[node] = net.name
    instances = sorted({node.partition(":")[0] for node in at_pin})
    if not instances:
        raise SpefError(f"{chip_path}: no instance of {module}")

    # Each track net on a pin joins the chip net there, and the others become
    # nets under the instance. Read apart, the inner part of a pin net would
    # not be timed, because the timer takes the parasitics of the top net.
    # A pin shape is extracted at both levels, so its few tenths of a
    # femtofarad count twice.
    added = {}
    target = {}
    for instance in instances:
        for net in track.nets:
            pins = {at_pin.get(f"{instance}:{node}") for kind, node, _ in net.conns if kind == "*P"}
            pins.discard(None)
            if len(pins) > 1:
                raise SpefError(f"{track_path}: {instance}/{net.name} joins {len(pins)} chip nets")
            if pins:
                outer = pins.pop()
                added.setdefault(outer, []).append((instance, net))
                target[instance, net.name] = (outer, NODE_BLOCK * len(added[outer]))
            else:
                target[instance, net.name] = (f"{instance}/{net.name}", 0)

    def rename(instance, node):
        name, colon, tail = node.partition(":")
        if not colon:
            return f"{instance}:{name}"
        if tail.isdigit():
            if (instance, name) not in target:
                raise SpefError(f"{track_path}: node {node} of no net")
            outer, offset = target[instance, name]
            return f"{outer}:{int(tail) + offset}"
        return f"{instance}/{name}:{tail}"

    def inner(instance, net):
        conns = [("*I", rename(instance, node), rest) for kind, node, rest in net.conns if kind == "*I"]
        caps = [([rename(instance, node) for node in nodes], value) for nodes, value in net.caps]
        resistors = [([rename(instance, node) for node in nodes], value) for nodes, value in net.resistors]
        return conns, caps, resistors

    with open(out_path, "w") as stream:
        for fields in chip.header:
            stream.write(" ".join(fields) + "\n")
        stream.write("\n*PORTS\n")
        for fields in chip.ports:
            stream.write(" ".join(fields) + "\n")
        stream.write("\n")

        for net in chip.nets:
            conns, caps, resistors = list(net.conns), list(net.caps), list(net.resistors)
            total = net.total
            for instance, part in added.get(net.name, []):
                more = inner(instance, part)
                conns += more[0]
                caps += more[1]
                resistors += more[2]
                total += part.total
            write_net(stream, net.name, total, conns, caps, resistors)

        for instance in instances:
            for net in track.nets:
                outer, offset = target[instance, net.name]
                if offset:
                    continue
                conns, caps, resistors = inner(instance, net)
                ports = [("*I", f"{instance}:{node}", rest) for kind, node, rest in net.conns if kind == "*P"]
                write_net(stream, outer, net.total, ports + conns, caps, resistors)

    return {"instances": instances, "chip_nets": len(chip.nets), "track_nets": len(track.nets),
            "joined": sum(len(parts) for parts in added.values())}
