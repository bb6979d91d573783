import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([A-Za-z_\\][^\s,;)]*)", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule", re.M | re.S)

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^D[LH]L")
OUT_GATE = re.compile(r"^scan_out_gate_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# PORT DIRECTIONS
def read_directions(paths):
    """Pin directions and widths of every module in the model files."""
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            pins = {}
            for port in PORT_LINE.finditer(match.group(2)):
                direction, msb, lsb, name = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                pins[name.lstrip("\\")] = (direction, width, int(msb) if msb else 0, int(lsb) if lsb else 0)
            modules[match.group(1)] = pins
    return modules


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, width, msb, lsb)
        self.vectors = {}        # declared vector: (msb, lsb)
        self.instances = {}      # instance: (master, {pin bit: net}, span)
        self.assigns = []        # (left net, right net)
        self.drivers = {}        # net: list of (instance, pin) or ("<port>", name)
        self.loads = {}          # net: list of (instance, pin)


def bit_name(name, index):
    return f"{name}[{index}]"


def parse_expression(tokens, position, module):
    """One connection expression: a net, a bit select, a constant or a concatenation.
    Returns the list of nets, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if re.match(r"\d+'", token):
        return [f"'{token}"], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [bit_name(name, i) for i in range(high, low + step, step)], position + 5
        return [bit_name(name, index)], position + 3
    if name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return [bit_name(name, i) for i in range(high, low + step, step)], position
    return [name], position


def parse_netlist(path, directions):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(match.group(1))
        body_start = match.start(2)
        body = match.group(2)
        header_end = body.index(";") + 1
        for port in PORT_LINE.finditer(body):
            direction, msb, lsb, name = port.groups()
            if msb is not None:
                module.vectors[name] = (int(msb), int(lsb))
                module.ports[name] = (direction, abs(int(msb) - int(lsb)) + 1, int(msb), int(lsb))
            else:
                module.ports[name] = (direction, 1, 0, 0)
        for wire in re.finditer(r"^\s*wire\s+\[(\d+):(\d+)\]\s*(\S+)\s*;", body, re.M):
            module.vectors[wire.group(3)] = (int(wire.group(1)), int(wire.group(2)))

        # Statements after the header, with their place in the file for --cut.
        offset = header_end
        for statement in body[header_end:].split(";"):
            span = (body_start + offset, body_start + offset + len(statement))
            offset += len(statement) + 1
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("input", "output", "inout", "wire"):
                continue
            if tokens[0] == "assign":
                left, position = parse_expression(tokens, 1, module)
                right, _ = parse_expression(tokens, position + 1, module)
                module.assigns.extend(zip(left, right))
                continue
            master, instance = tokens[0], tokens[1]
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1].lstrip("\\")
                nets, position = parse_expression(tokens, position + 3, module)
                position += 1
                if len(nets) == 1 and (master not in directions or directions[master].get(pin, ("", 1))[1] == 1):
                    pins[pin] = nets[0]
                else:
                    msb, lsb = directions[master][pin][2:4]
                    step = -1 if msb >= lsb else 1
                    for index, net in zip(range(msb, lsb + step, step), nets):
                        pins[bit_name(pin, index)] = net
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module.instances[instance] = (master, pins, span)
        modules[module.name] = module
    return modules, text


def connect(module, directions):
    for instance, (master, pins, _) in module.instances.items():
        cell = directions.get(master)
        if cell is None:
            print(f"no model for {master} ({instance})")
            sys.exit(2)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = cell.get(base, cell.get(pin, ("input",)))[0]
            side = module.drivers if direction == "output" else module.loads
            side.setdefault(net, []).append((instance, pin))
    for name, (direction, width, msb, lsb) in module.ports.items():
        bits = [name] if width == 1 and name not in module.vectors else [bit_name(name, i) for i in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            if direction == "input":
                module.drivers.setdefault(bit, []).append(("<port>", bit))
            else:
                module.loads.setdefault(bit, []).append(("<port>", bit))
    for left, right in module.assigns:
        module.drivers.setdefault(left, []).append(("<assign>", right))
        module.loads.setdefault(right, []).append(("<assign>", left))


# WALK
class Broken(Exception):
    pass


def next_stages(module, net, scan_out, lane_chains):
    """Scan inputs reached from a net through buffers, inverters and assigns:
    a list of (kind, instance, pin, inverted)."""
    found = []
    seen = {net}
    queue = deque([(net, False)])
    while queue:
        current, inverted = queue.popleft()
        for instance, pin in module.loads.get(current, []):
            if instance == "<port>":
                if pin == scan_out:
                    found.append(("port", pin, pin, inverted))
                continue
            if instance == "<assign>":
                if pin not in seen:
                    seen.add(pin)
                    queue.append((pin, inverted))
                continue
            master, pins, _ = module.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, pin, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", instance, pin, inverted))
            elif master in lane_chains and pin.startswith("scan_in["):
                found.append(("lane", instance, pin, inverted))
            elif BUFFER.match(master) or INVERTER.match(master) or (OUT_GATE.match(instance) and pin == "A"):
                output = pins.get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def walk(module, scan_in, scan_out, lane_chains):
    flops, latches, parity = 0, 0, 0
    members = []
    links = []               # (instance, pin, net) of each link into a flop, for --cut
    net = scan_in
    visited = set()
    last = scan_in
    first = None
    while True:
        stages = next_stages(module, net, scan_out, lane_chains)
        if not stages:
            raise Broken(f"ends after {flops} flops at net {net} (driven by {last})")
        if len(stages) > 1:
            names = ", ".join(f"{s[1]}/{s[2]}" for s in stages[:4])
            raise Broken(f"forks after {flops} flops at net {net}: {names}")
        kind, instance, pin, inverted = stages[0]
        parity ^= inverted
        first = first or kind
        if kind == "port":
            return {"flops": flops, "latches": latches, "parity": parity, "members": members, "links": links,
                    "first": first}
        if instance in visited:
            raise Broken(f"loops back to {instance} after {flops} flops")
        visited.add(instance)
        master, pins, _ = module.instances[instance]
        if kind == "flop":
            links.append((instance, pin, net))
            members.append(instance)
            flops += 1
            parity ^= 1
            net = pins.get("QN")
        elif kind == "latch":
            latches += 1
            net = pins.get("Q")
        else:
            index = int(pin[len("scan_in["):-1])
            chain = lane_chains[master][index]
            if "error" in chain:
                raise Broken(f"enters {instance} chain {index}, which {chain['error']}")
            if first == "lane":
                first = chain["first"]
            flops += chain["flops"]
            latches += chain["latches"]
            parity ^= chain["parity"]
            members.append(instance)
            net = pins.get(f"scan_out[{index}]")
        last = instance
        if net is None:
            raise Broken(f"ends at an unconnected output of {instance}")


def walk_module(module, chains, lane_chains):
    results = {}
    for index in chains:
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        try:
            results[index] = walk(module, scan_in, scan_out, lane_chains)
        except Broken as error:
            results[index] = {"error": str(error)}
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--cut", type=int, help="open a link of this chain in a copy of the netlist")
    parser.add_argument("--cut-netlist")
    args = parser.parse_args()

    directions = read_directions(args.models)
    lane_chains = {}
    if args.lane_netlist:
        lane_modules, _ = parse_netlist(args.lane_netlist, directions)
        lane = lane_modules["lta_lane"]
        directions.update(read_directions([args.lane_netlist]))
        connect(lane, directions)
        lane_chains["lta_lane"] = walk_module(lane, [0, 1], {})
        for index, chain in lane_chains["lta_lane"].items():
            if "error" in chain:
                print(f"lane chain {index}: BROKEN, {chain['error']}")

    modules, text = parse_netlist(args.netlist, directions)
    module = modules[args.top]
    connect(module, directions)

    # Extra drivers on a scan_out port show a netlist that shorts the chain's end.
    problems = []
    for index in args.chains:
        port = f"scan_out[{index}]"
        drivers = module.drivers.get(port, [])
        if len(drivers) != 1:
            problems.append(f"{port} has {len(drivers)} drivers")

    results = walk_module(module, args.chains, lane_chains)

    if args.cut is not None:
        chain = results[args.cut]
        if "error" in chain:
            print(f"chain {args.cut} is already broken: {chain['error']}")
            sys.exit(2)
        instance, pin, net = chain["links"][len(chain["links"]) // 2]
        start, end = module.instances[instance][2]
        statement = text[start:end]
        # The link's net as walked can lie before a hold buffer, so the pin
        # is opened whatever net it is on.
        pattern = re.compile(r"\.SI\([^)]*\)")
        cut, count = pattern.subn(".SI(scan_cut_open)", statement)
        if count != 1:
            print(f"could not open {instance}/SI in the netlist text")
            sys.exit(2)
        header_end = text.index(";", text.index(f"module {args.top}")) + 1
        patched = text[:header_end] + "\n wire scan_cut_open;" + text[header_end:start] + cut + text[end:]
        with open(args.cut_netlist, "w") as out:
            out.write(patched)
        print(f"Cut: chain {args.cut} opened at {instance}/SI (flop {len(chain['links']) // 2 + 1} of {chain['flops']})")
        return

    # REPORT
    scan_flops = [name for name, (master, _, _) in module.instances.items() if SCAN_FLOP.match(master)]
    on_chains = set()
    longest = 0
    plusargs = []
    failed = bool(problems)
    for problem in problems:
        print(f"netlist: {problem}")
    for index in args.chains:
        chain = results[index]
        if "error" in chain:
            print(f"chain {index:2d}: BROKEN, {chain['error']}")
            plusargs.append(f"+length{index}=-1 +parity{index}=0")
            failed = True
            continue
        on_chains.update(member for member in chain["members"] if member in module.instances and SCAN_FLOP.match(module.instances[member][0]))
        longest = max(longest, chain["flops"])
        print(f"chain {index:2d}: {chain['flops']:5d} flops, {chain['latches']:3d} lockup latches, inversion parity {chain['parity']}")
        plusargs.append(f"+length{index}={chain['flops']} +parity{index}={chain['parity']}")
    # Every chain starts with a lockup latch at its scan_in pin, for hold at the port.
    without_latch = [str(index) for index in args.chains if results[index].get("first") == "flop"]
    if without_latch:
        print(f"chains starting at a flop, with no lockup latch at scan_in: {' '.join(without_latch)}")
        failed = True
    missing = len(scan_flops) - len(on_chains)
    print(f"Scan flops of {args.top} on a complete chain: {len(on_chains)} of {len(scan_flops)}")
    if missing:
        failed = True
    # A broken chain is still flushed, over as many cycles as the level has scan flops.
    if any("error" in chain for chain in results.values()):
        longest = max(longest, len(scan_flops))
    plusargs.append(f"+longest={longest}")
    with open(args.plusargs, "w") as out:
        out.write(" ".join(plusargs) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
