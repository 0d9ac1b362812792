import argparse
import re
import sys
from collections import defaultdict

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\(\S+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+)"
                   r"|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
                   r"|(\S)", re.S)
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token[1] == "endmodule":
            statement = []
        else:
            statement.append(token)


def net_expression(items):
    # a part select stays one net
    if not items:
        return []
    if items[0] == ("symbol", "{"):
        bits = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item == ("symbol", "{"):
                depth += 1
            elif item == ("symbol", "}"):
                depth -= 1
            if item == ("symbol", ",") and depth == 0:
                bits.extend(net_expression(part))
                part = []
            else:
                part.append(item)
        bits.extend(net_expression(part))
        return bits
    if items[0][0] == "constant":
        return ["constant"]
    return ["".join(value for _, value in items)]


class Netlist:
    def __init__(self, path, module):
        with open(path) as source:
            text = source.read()
        self.ports = {}
        self.instances = {}
        self.alias = {}
        inside = False
        for statement in statements(text):
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword == "module":
                inside = statement[1][1] == module
                continue
            if not inside:
                continue
            if keyword in ("input", "output", "inout"):
                self.add_ports(keyword, statement[1:])
            elif keyword == "assign":
                equals = statement.index(("symbol", "="))
                left = net_expression(statement[1:equals])
                right = net_expression(statement[equals + 1:])
                for a, b in zip(left, right):
                    if a != "constant" and b != "constant":
                        self.union(a, b)
            elif keyword not in ("wire", "supply0", "supply1", "parameter", "localparam") and \
                    len(statement) > 2 and statement[2] == ("symbol", "("):
                self.add_instance(statement)
        if not self.ports:
            raise SystemExit(f"{path}: no module {module}")

    def add_ports(self, direction, items):
        width = None
        if items and items[0] == ("symbol", "["):
            close = items.index(("symbol", "]"))
            msb, lsb = int(items[1][1]), int(items[3][1])
            width = (msb, lsb)
            items = items[close + 1:]
        for kind, value in items:
            if kind != "name":
                continue
            if width is None:
                self.ports[value] = direction
            else:
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{value}[{bit}]"] = direction

    def add_instance(self, statement):
        master, name = statement[0][1], statement[1][1]
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ("symbol", ".") and body[position + 1][0] == "name":
                pin = body[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(body):
                    if body[end] == ("symbol", "("):
                        depth += 1
                    elif body[end] == ("symbol", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = net_expression(body[start:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def connect(self, directions):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown = set()
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if net == "constant":
                    continue
                net = self.find(net)
                if directions[master].get(pin) == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None or net == "constant" else self.find(net)

    def master(self, name):
        return self.instances[name][0]


def label(netlist, net):
    ports = [pin for name, pin in netlist.drivers[net] + netlist.loads[net] if name == "port"]
    return f"port {ports[0]}" if ports else f"net {net}"


def describe(netlist, end):
    name, pin = end
    if name == "port":
        return f"port {pin}"
    return f"{name} ({netlist.master(name)}) {pin}"


def scan_loads(netlist, net, inverted, problems, visited):
    # scan inputs reached from a net through buffers and inverters
    if net in visited:
        return []
    visited.add(net)
    drivers = netlist.drivers[net]
    if len(drivers) != 1:
        problems.append(f"{label(netlist, net)} has {len(drivers)} drivers: "
                        + ", ".join(describe(netlist, driver) for driver in drivers))
    found = []
    for name, pin in netlist.loads[net]:
        if name == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
            continue
        master = netlist.master(name)
        if pin == "SI" and REGISTER.match(master):
            found.append(("register", name, inverted))
        elif pin == "A1" and name.endswith("_scan_mux"):
            output = netlist.net(name, "Y")
            for load_name, load_pin in netlist.loads.get(output, []):
                if load_name != "port" and load_pin == "D" and REGISTER.match(netlist.master(load_name)):
                    found.append(("register", load_name, inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = netlist.net(name, "Y")
            if output is not None:
                flip = inverted ^ bool(INVERTER.match(master))
                found.extend(scan_loads(netlist, output, flip, problems, visited))
    return found


def clock_root(netlist, name):
    net = netlist.net(name, "CLK")
    for _ in range(256):
        if net is None or len(netlist.drivers[net]) != 1:
            return None
        source, pin = netlist.drivers[net][0]
        if source == "port":
            return pin
        master = netlist.master(source)
        if CLOCK_GATE.match(master):
            net = netlist.net(source, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.net(source, "A")
        else:
            return None
    return None


def constant_input(netlist, name):
    net = netlist.net(name, "D")
    return net is not None and all(source != "port" and netlist.master(source).startswith("TIE")
                                   for source, _ in netlist.drivers[net])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--top", default="ifu")
    parser.add_argument("--header", help="SystemVerilog include with each chain's length and polarity")
    parser.add_argument("--order", help="text file with every chain's registers in shift order")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.connect(read_directions(arguments.lef))
    problems = []
    if netlist.unknown:
        problems.append("masters with no LEF view: " + " ".join(sorted(netlist.unknown)))

    # chains
    on_chain = {}
    chains = []
    for chain in range(arguments.chains):
        net = netlist.find(f"scan_in[{chain}]")
        registers = []
        clocks = set()
        parity = False
        complete = False
        while True:
            loads = scan_loads(netlist, net, False, problems, set())
            if len(loads) != 1:
                problems.append(f"chain {chain}: {len(loads)} scan loads after register {len(registers)}: "
                                + ", ".join(f"{kind} {target}" for kind, target, _ in loads[:4]))
                break
            kind, target, inverted = loads[0]
            parity ^= inverted
            if kind == "port":
                complete = target == f"scan_out[{chain}]"
                if not complete:
                    problems.append(f"chain {chain} ends on {target}")
                break
            if target in on_chain:
                problems.append(f"chain {chain}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            registers.append(target)
            clocks.add(clock_root(netlist, target))
            # each register drives the next from QN
            parity ^= True
            net = netlist.net(target, "QN")
            if net is None:
                problems.append(f"chain {chain}: {target} ({netlist.master(target)}) has no QN net")
                break
        if not complete:
            problems.append(f"chain {chain} is broken after {len(registers)} registers")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {chain}: registers on clocks {sorted(map(str, clocks))}")
        chains.append((registers, parity, clocks, complete))

    # registers off the chains
    scan_registers = 0
    first_stages = []
    for name, (master, _) in netlist.instances.items():
        if not REGISTER.match(master):
            continue
        if master.startswith("SDF"):
            scan_registers += 1
        if name in on_chain:
            continue
        if master.startswith("DFFASRHQN") and constant_input(netlist, name):
            first_stages.append(name)
        else:
            problems.append(f"register {name} ({master}) is on no chain")

    # report
    print(f"netlist {arguments.netlist}")
    print(f"{'chain':>5} {'length':>7} {'polarity':>10}  clock      first register .. last register")
    for chain, (registers, parity, clocks, complete) in enumerate(chains):
        ends = f"{registers[0]} .. {registers[-1]}" if registers else "-"
        clock = ",".join(sorted(map(str, clocks)))
        state = "" if complete else "  (broken)"
        print(f"{chain:>5} {len(registers):>7} {'inverting' if parity else 'true':>10}  {clock:<10} {ends}{state}")
    total = sum(len(registers) for registers, *_ in chains)
    others = total - sum(1 for name in on_chain if netlist.master(name).startswith("SDF"))
    print(f"registers on chains: {total} ({scan_registers} SDF* cells in the netlist, {others} other registers behind a scan mux)")
    print(f"synchroniser first stages off the chains: {len(first_stages)}")
    if total != scan_registers + others:
        problems.append(f"chain lengths add up to {total}, not {scan_registers} + {others}")

    if arguments.order:
        with open(arguments.order, "w") as order:
            for chain, (registers, *_) in enumerate(chains):
                for position, name in enumerate(registers):
                    order.write(f"{chain} {position} {name}\n")
    # the testbench is built only from a clean trace
    if arguments.header and not problems:
        with open(arguments.header, "w") as header:
            header.write(f"// generated by scripts/scan_chains.py from {arguments.netlist}\n")
            header.write(f"localparam int CHAINS = {arguments.chains};\n")
            header.write(f"localparam int LONGEST = {max(len(registers) for registers, *_ in chains)};\n")
            inverting = "".join(str(int(parity)) for _, parity, *_ in reversed(chains))
            header.write(f"localparam logic [CHAINS-1:0] CHAIN_INVERTS = {arguments.chains}'b{inverting};\n\n")
            header.write("function automatic int chain_length(int chain);\n  case (chain)\n")
            for chain, (registers, *_) in enumerate(chains):
                header.write(f"    {chain}: return {len(registers)};\n")
            header.write("    default: return 0;\n  endcase\nendfunction\n")

    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if problems:
        print(f"{len(problems)} scan chain problems")
        return 1
    print("PASS scan chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
