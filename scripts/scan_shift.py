import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Flop outputs get this delay in the simulation copy only. The kit's models have
# zero delay, so without it a flop on a deeper branch of the clock tree would
# sample its neighbour's new value.
CLOCK_TO_OUTPUT_NS = 0.02

MARGIN = 16

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("SCAN FAIL")
    sys.exit(1)


# NETLIST READER
TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=]"
    r"|\S"
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}  # bit name -> direction
        self.buses = {}  # bus name -> (direction, msb, lsb)
        self.instances = {}  # name -> (cell, {pin: [net, ...]})
        self.aliases = []  # (left, right) of each assign


def read_netlist(path):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def take(expected=None):
        nonlocal position
        if position >= count:
            raise ValueError("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' (token {position})")
        position += 1
        return token

    def peek():
        return tokens[position] if position < count else None

    def net_reference():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(net_reference())
                if take() == "}":
                    return nets
        if token.startswith("\\"):
            return [token[1:]]
        if re.match(r"^\d+'", token):
            return [f"constant:{token}"]
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                raise ValueError(f"part select of {token} is not supported")
            take("]")
            return [f"{token}[{index}]"]
        if token in netlist.buses:
            _, msb, lsb = netlist.buses[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    while position < count:
        token = take()
        if token == "module":
            if netlist.name is not None:
                raise ValueError("more than one module: the netlist must be flat")
            netlist.name = take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            while True:
                name = take()
                name = name[1:] if name.startswith("\\") else name
                if token != "wire":
                    if msb is None:
                        netlist.ports[name] = token
                    else:
                        netlist.buses[name] = (token, msb, lsb)
                        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                            netlist.ports[f"{name}[{bit}]"] = token
                elif msb is not None:
                    netlist.buses.setdefault(name, ("wire", msb, lsb))
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = net_reference()
            take("=")
            right = net_reference()
            take(";")
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths near token {position}")
            netlist.aliases.extend(zip(left, right))
        elif token == "endmodule":
            pass
        else:
            cell = token
            name = take()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else net_reference()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise ValueError(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
    if netlist.name is None:
        raise ValueError("no module found")
    return netlist


# CELL MODELS
def read_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)", body):
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    if pin not in ("input", "output", "inout"):
                        pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def model_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_of_net = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net].append((None, port))
            else:
                self.port_of_net[net].append(port)
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            model = directions.get(model_name(cell))
            if model is None:
                missing.add(cell)
                continue
            for pin, nets in pins.items():
                if pin not in model:
                    raise ValueError(f"{name} ({cell}) has no pin {pin} in its model")
                for net in nets:
                    if net.startswith("constant:"):
                        continue
                    net = self.find(net)
                    if model[pin] == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))
        if missing:
            raise ValueError("no simulation model for " + ", ".join(sorted(missing)))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1 or nets[0].startswith("constant:"):
            return None
        return self.find(nets[0])

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def next_stages(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of_net.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        step = 1 if INVERTER.match(cell) else 0
                        pending.append((output, inversions + step))
        return found

    def reaches(self, stage, port):
        seen = set()
        while True:
            kind, target, _ = stage
            if kind == "port":
                return target == port
            if target in seen:
                return False
            seen.add(target)
            following = self.next_stages(self.pin_net(target, "QN"))
            if len(following) != 1:
                return False
            stage = following[0]

    def clock_source(self, net, depth=0):
        if net is None or depth > 64:
            return None
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance is None:
            return pin
        cell = self.cell(instance)
        if CLOCK_GATE.match(cell):
            return self.clock_source(self.pin_net(instance, "CLK"), depth + 1)
        if BUFFER.match(cell) or INVERTER.match(cell):
            return self.clock_source(self.pin_net(instance, "A"), depth + 1)
        return None


def scan_ports(netlist, name):
    bits = []
    for port in netlist.ports:
        match = re.match(rf"^{name}\[(\d+)\]$", port)
        if match:
            bits.append(int(match.group(1)))
    return sorted(bits)


# CHAIN TRACE
def trace_chains(netlist, graph, sync_pattern):
    inputs = scan_ports(netlist, "scan_in")
    outputs = scan_ports(netlist, "scan_out")
    if not inputs or inputs != outputs:
        raise ValueError(f"scan_in bits {inputs} and scan_out bits {outputs} do not pair up")

    chains = []
    owner = {}
    for index in inputs:
        chain = {"index": index, "flops": [], "inversions": 0, "end": None, "errors": [], "clocks": []}
        net = graph.find(f"scan_in[{index}]")
        while True:
            stages = graph.next_stages(net)
            where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
            if not stages:
                chain["errors"].append(f"broken after {where}: no scan input or scan_out is reached")
                break
            if len(stages) > 1:
                # Follow the one branch that reaches the chain's own scan_out, if
                # there is exactly one, so that the rest of the chain is still
                # measured.
                reached = ", ".join(stage[1] for stage in stages[:4])
                chain["errors"].append(f"forks after {where} to {reached}")
                ending = [stage for stage in stages if graph.reaches(stage, f"scan_out[{index}]")]
                if len(ending) != 1:
                    break
                stages = ending
            kind, target, inversions = stages[0]
            chain["inversions"] += inversions
            if kind == "port":
                chain["end"] = target
                if target != f"scan_out[{index}]":
                    chain["errors"].append(f"ends on {target}")
                break
            if target in owner:
                chain["errors"].append(f"reaches {target} again, already in chain {owner[target]}")
                break
            owner[target] = index
            chain["flops"].append(target)
            chain["inversions"] += 1
            net = graph.pin_net(target, "QN")
            if net is None:
                chain["errors"].append(f"{target} has no QN net")
                break

        clocks = defaultdict(int)
        for flop in chain["flops"]:
            clocks[graph.clock_source(graph.pin_net(flop, "CLK")) or "unknown"] += 1
        chain["clocks"] = sorted(clocks)
        if len(clocks) > 1:
            counts = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
            chain["errors"].append(f"mixes clocks without a lockup latch ({counts})")
        elif "unknown" in clocks:
            chain["errors"].append("clock of its flops not traced to a port")
        if chain["flops"] and "meta_q" in chain["flops"][-1]:
            chain["errors"].append(f"ends on a synchronizer's first stage, {chain['flops'][-1]}")
        chain["length"] = len(chain["flops"])
        chain["parity"] = chain["inversions"] % 2
        chains.append(chain)

    storage = sorted(name for name, (cell, _) in netlist.instances.items() if STORAGE.match(cell))
    synchronizers = [name for name in storage if re.match(sync_pattern, name)]
    outside = [name for name in storage if name not in owner and name not in synchronizers]
    scanned_synchronizers = [name for name in synchronizers if name in owner]
    return chains, storage, synchronizers, outside, scanned_synchronizers


# STIMULUS
def stimulus_bit(chain, cycle, longest):
    walking = longest + MARGIN
    if cycle < walking:
        return 1 if cycle == 4 + 3 * chain else 0
    if cycle < 2 * walking:
        return ((cycle - walking + chain) >> 1) & 1
    return 0


def write_simulation(netlist_path, work, chains, netlist, directions):
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = 3 * (longest + MARGIN)
    width = max(chain["index"] for chain in chains) + 1
    with open(work / "stimulus.mem", "w") as stream:
        stream.write("// generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            word = 0
            for chain in chains:
                word |= stimulus_bit(chain["index"], cycle, longest) << chain["index"]
            stream.write(f"{word:0{(width + 3) // 4}x}\n")

    # Cell names lose their Vt suffix, since the kit models only the RVT flavour.
    # Storage cells go behind a wrapper that adds the clock-to-output delay.
    used = {cell for cell, _ in netlist.instances.values()}
    wrapped = {}
    with open(work / "cells.v", "w") as stream:
        stream.write("// generated by scripts/scan_shift.py\n`timescale 1ns/1ps\n")
        for cell in sorted(used):
            if not STORAGE.match(cell):
                continue
            model = model_name(cell)
            wrapper = f"{model}_delayed"
            wrapped[cell] = wrapper
            if list(wrapped.values()).count(wrapper) > 1:
                continue
            pins = directions[model]
            ports = ", ".join(pins)
            stream.write(f"\nmodule {wrapper} ({ports});\n")
            for pin, direction in pins.items():
                stream.write(f"  {direction} {pin};\n")
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            for pin in outputs:
                stream.write(f"  wire {pin}_cell;\n")
            connections = ", ".join(
                f".{pin}({pin}_cell)" if direction == "output" else f".{pin}({pin})"
                for pin, direction in pins.items()
            )
            stream.write(f"  {model} kit_cell ({connections});\n")
            for pin in outputs:
                stream.write(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;\n")
            stream.write("endmodule\n")

    instance_line = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+\\?\S+\s+\()")
    with open(netlist_path) as source, open(work / "netlist.v", "w") as target:
        target.write("// generated by scripts/scan_shift.py\n")
        for line in source:
            match = instance_line.match(line)
            if match and match.group(2) in used:
                cell = match.group(2)
                line = match.group(1) + wrapped.get(cell, model_name(cell)) + line[match.end(2):]
            target.write(line)
    return cycles, width


# COMMANDS
def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlist = read_netlist(arguments.netlist)
        directions = read_directions(arguments.models)
        graph = Graph(netlist, directions)
        chains, storage, synchronizers, outside, scanned = trace_chains(
            netlist, graph, arguments.sync_pattern
        )
    except (OSError, ValueError, KeyError) as error:
        stop(f"netlist {arguments.netlist}: {error}")

    cycles, width = write_simulation(arguments.netlist, work, chains, netlist, directions)
    in_chains = sum(chain["length"] for chain in chains)
    summary = {
        "netlist": str(arguments.netlist),
        "chains": chains,
        "storage": len(storage),
        "synchronizers": synchronizers,
        "outside": outside,
        "scanned_synchronizers": scanned,
        "in_chains": in_chains,
        "cycles": cycles,
        "width": width,
    }
    (work / "chains.json").write_text(json.dumps(summary, indent=1))
    print(f"netlist {netlist.name}: {len(netlist.instances)} cells, {len(storage)} flops and latches")
    print(f"chains traced: {len(chains)}, stimulus {cycles} cycles")
    return 0


def check(arguments):
    work = Path(arguments.work)
    try:
        summary = json.loads((work / "chains.json").read_text())
        stimulus = [
            int(line, 16)
            for line in (work / "stimulus.mem").read_text().split("\n")
            if line and not line.startswith("//")
        ]
        response = [line.strip() for line in (work / "response.txt").read_text().split("\n") if line.strip()]
    except (OSError, ValueError) as error:
        stop(f"simulation files in {work}: {error}")
    chains = summary["chains"]
    width = summary["width"]
    cycles = summary["cycles"]
    if len(response) != cycles or any(not re.fullmatch(rf"[01xzXZ]{{{width}}}", line) for line in response):
        stop(f"response has {len(response)} lines of {cycles}, or a malformed line")

    # CHAINS
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'parity':>6} {'shift':>7}  result")
    for chain in chains:
        index = chain["index"]
        column = width - 1 - index
        sent = [(word >> index) & 1 for word in stimulus]
        seen = [line[column] for line in response]
        length = chain["length"]
        parity = chain["parity"]
        problems = list(chain["errors"])

        if chain["end"] is not None:
            unknown = [t for t in range(length, cycles) if seen[t] not in "01"]
            wrong = [t for t in range(length, cycles) if seen[t] in "01" and int(seen[t]) != sent[t - length] ^ parity]
            if unknown:
                problems.append(f"scan_out unknown at {len(unknown)} cycles, first {unknown[0]}")
            if wrong:
                problems.append(f"{len(wrong)} bits differ from the {length}-cycle {'inverted ' if parity else ''}shift, first at cycle {wrong[0]}")
        shift = observed_shift(sent, seen, cycles)
        if shift is None:
            shown = "none"
            if not problems:
                problems.append("no shift of the pattern is seen at scan_out")
        else:
            shown = f"{shift[0]}{'i' if shift[1] else ''}"
            if chain["end"] is None:
                problems.append(f"scan_out[{index}] shows the pattern after {shown} cycles, but the trace does not reach it")

        clock = ",".join(chain["clocks"]) or "-"
        result = "PASS" if not problems else "FAIL"
        print(f"{index:>5} {clock:<9} {length:>6} {parity:>6} {shown:>7}  {result}")
        for problem in problems:
            fail(f"chain {index}: {problem}")

    # COVERAGE
    in_chains = summary["in_chains"]
    synchronizers = summary["synchronizers"]
    outside = summary["outside"]
    expected = summary["storage"] - len(synchronizers)
    lengths = [chain["length"] for chain in chains]
    print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}")
    print(f"flops in chains {in_chains} of {summary['storage']} in the design; reset synchronizer flops {len(synchronizers)}: {' '.join(synchronizers)}")
    if outside:
        shown = " ".join(outside[:5]) + (" ..." if len(outside) > 5 else "")
        fail(f"flops in no chain: {len(outside)} ({shown})")
    if summary["scanned_synchronizers"]:
        fail(f"reset synchronizer flops in a chain: {' '.join(summary['scanned_synchronizers'])}")
    if in_chains != expected:
        fail(f"{in_chains} flops in chains, {expected} expected")
    if len(synchronizers) != 4:
        fail(f"{len(synchronizers)} reset synchronizer flops found, 4 expected")

    print("SCAN PASS" if not failures else "SCAN FAIL")
    return 0 if not failures else 1


def observed_shift(sent, seen, cycles):
    """Smallest delay and polarity at which scan_out repeats the stimulus exactly."""
    for delay in range(cycles - 2 * MARGIN):
        window = seen[delay:]
        if any(bit not in "01" for bit in window):
            continue
        for polarity in (0, 1):
            if all(int(bit) == sent[t] ^ polarity for t, bit in enumerate(window)):
                return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--models", nargs="+", required=True)
    first.add_argument("--sync-pattern", default=r"^u_rst_(core|fab)\.")
    second = commands.add_parser("check")
    second.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return check(arguments)
    except Exception as error:
        stop(f"{arguments.command}: {type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
