#!/usr/bin/env python3
"""Change list of release 1.2 for the routed database of release 1.1.

usage: eco_changes.py LIBDIR ROUTED.v ROUTED.def NEW_SYNTH.v OUTPUT.tcl [SYNTH.v PATCHED.v]

Finds, by simulation of the routed netlist, the net of each miss register
that carries the resend condition, and writes the cells that make it wait
for "no error taken" and set written to both beats after an error. The
patched netlist is simulated against the synthesized new RTL, and the
script fails unless every register input matches. Given release 1.1's
synthesized netlist, it writes that netlist with the same change too.
"""
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = ('DFF', 'SDF', 'ICG', 'fakeram', 'DHL', 'DLL', 'ASYNC')
PATTERNS = 2048
MISS_REGISTERS = 8


def read_liberty(directory):
    import glob
    outputs = {}
    functions = {}
    for path in sorted(glob.glob(directory + '/*.lib*')):
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?output"?', line)
                if match and cell and pin:
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
                    functions[(cell, pin)] = (names, compile(expression, cell, 'eval'))
    return outputs, functions


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'//.*', '', text)
    body = text[text.index(');') + 2:]
    cells = {}
    for statement in body.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('wire', 'input', 'output', 'assign', 'module'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(3)):
            pins[pin.group(1)] = pin.group(2)
        cells[match.group(2).lstrip('\\')] = [match.group(1), pins]
    return cells


def register_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Netlist:
    def __init__(self, cells, outputs, functions):
        self.cells = cells
        self.outputs = outputs
        self.functions = functions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def leaf(self, net):
        if net not in self.driver:
            return 'port:' + net
        name, pin = self.driver[net]
        if self.cells[name][0].startswith(SEQUENTIAL):
            return 'register:' + register_name(name) + '/' + pin
        return None

    def simulate(self, leaves):
        values = {"1'b0": 0, "1'b1": leaves.mask}
        for net in list(self.driver) + list(self.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = leaves(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if master.startswith('TIEHI'):
                    values[current] = leaves.mask
                elif master.startswith('TIELO'):
                    values[current] = 0
                else:
                    names, code = self.functions[(master, pin)]
                    missing = [pins[x] for x in names if pins[x] not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    values[current] = eval(code, {}, {x: values[pins[x]] for x in names}) & leaves.mask
                stack.pop()
        return values


class Leaves:
    # Each bus takes one of four random words per pattern, so that equality
    # compares between buses, such as an address against a miss register's,
    # come out true often enough to tell nets apart.
    def __init__(self, seed):
        self.seed = seed
        self.mask = (1 << PATTERNS) - 1
        self.values = {'port:scan_en': 0, 'port:test_mode': 0}

    def random(self, tag):
        digest = hashlib.sha256(f'{self.seed}:{tag}'.encode()).digest()
        return random.Random(digest).getrandbits(PATTERNS)

    def __call__(self, leaf):
        if leaf in self.values:
            return self.values[leaf]
        match = re.match(r'(.*)\[(\d+)\](/\w+)?$', leaf)
        if match:
            bus, bit, pin = match.groups()
            low, high = self.random('choice:' + bus), self.random('choice2:' + bus)
            words = [self.random(f'word:{w}:{bit}') for w in range(4)]
            value = ((words[0] & ~low & ~high) | (words[1] & low & ~high)
                     | (words[2] & ~low & high) | (words[3] & low & high)) & self.mask
            if pin == '/QN':
                value ^= self.mask
        else:
            value = self.random('bit:' + leaf)
        self.values[leaf] = value
        return value


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*- (\S+) (\S+) .*?\( (\d+) (\d+) \)', line)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    library, routed_verilog, routed_def, new_verilog, output = sys.argv[1:6]
    outputs, functions = read_liberty(library)
    new = Netlist(read_verilog(new_verilog), outputs, functions)
    runs = [Leaves(seed) for seed in (7, 11)]

    routed = Netlist(read_verilog(routed_verilog), outputs, functions)
    lines = change_list(routed, read_places(routed_def), runs)
    apply(routed, lines)
    compare(routed, new, runs)
    with open(output, 'w') as handle:
        handle.write('# generated by scripts/eco_changes.py from the routed netlist of release 1.1\n')
        handle.write('# and the synthesized netlist of release 1.2; do not edit\n')
        handle.write('\n'.join(tcl_line(line) for line in lines).lstrip('\n') + '\n')
    print(f'{sum(1 for line in lines if line.startswith("eco_add_cell"))} cells in {output}')

    # the same change on release 1.1's synthesized netlist, for equivalence
    if len(sys.argv) > 7:
        synthesized_verilog, patched_verilog = sys.argv[6:8]
        synthesized = Netlist(read_verilog(synthesized_verilog), outputs, functions)
        synthesized_lines = change_list(synthesized, {}, runs)
        apply(synthesized, synthesized_lines)
        compare(synthesized, new, runs)
        write_patched(synthesized_verilog, synthesized_lines, patched_verilog)
        compare(Netlist(read_verilog(patched_verilog), outputs, functions), new, runs)
        print(f'{patched_verilog}: {synthesized_verilog} with the change list')


def change_list(routed, places, leaves_runs):
    runs = [(leaves, routed.simulate(leaves)) for leaves in leaves_runs]

    def signature(net):
        return tuple(values[net] for _, values in runs)

    def inverse(sig):
        return tuple(value ^ leaves.mask for value, (leaves, _) in zip(sig, runs))

    by_signature = {}
    for net in routed.driver:
        by_signature.setdefault(signature(net), []).append(net)

    registers = {register_name(name): name for name, (master, _) in routed.cells.items()
                 if master.startswith(SEQUENTIAL)}

    def q(leaves, name):
        return leaves('register:' + name + '/QN') ^ leaves.mask

    def place_of(nets):
        xs, ys = [], []
        for net in nets:
            for name, _ in [routed.driver.get(net)] + routed.loads.get(net, []):
                if name in places:
                    xs.append(places[name][0])
                    ys.append(places[name][1])
        if not xs:
            return 0.0, 0.0
        return sum(xs) / len(xs) / 1000.0, sum(ys) / len(ys) / 1000.0

    def nearest(candidates, point):
        def distance(net):
            x, y = places.get(routed.driver[net][0], (0, 0))
            return abs(x / 1000.0 - point[0]) + abs(y / 1000.0 - point[1])
        return min(sorted(candidates), key=distance)

    def net_of(sig, point):
        candidates = [net for net in by_signature.get(sig, []) if net in routed.driver]
        return nearest(candidates, point) if candidates else None

    lines = []

    def cell(name, master, point, pins):
        lines.append(f'eco_add_cell {name} {master} {point[0]:.3f} {point[1]:.3f}')

    def net(name):
        lines.append(f'eco_add_net {name}')

    def connect(name, pin, net_name):
        lines.append(f'eco_connect {name} {pin} {net_name}')

    reset_sig = tuple(q(leaves, 'u_rst_sync.stages[1]') for leaves, _ in runs)
    for k in range(MISS_REGISTERS):
        settled = []
        for leaves, _ in runs:
            refused = [q(leaves, f'u_miss.refused[{2 * k + b}]') for b in (0, 1)]
            got = [q(leaves, f'u_miss.got[{2 * k + b}]') for b in (0, 1)]
            written = [q(leaves, f'u_miss.written[{2 * k + b}]') for b in (0, 1)]
            settled.append((refused[0] | refused[1]) & got[0] & got[1]
                           & (written[0] | refused[0]) & (written[1] | refused[1]))
        settled = tuple(settled)
        found = {net: 'settled' for net in by_signature.get(settled, [])}
        found.update({net: 'not_settled' for net in by_signature.get(inverse(settled), [])})
        if not found:
            sys.exit(f'FAIL miss register {k}: no net carries the resend condition')

        # the root is the net whose driver reads no other net of the pair
        roots = []
        for candidate in found:
            name, _ = routed.driver[candidate]
            master, pins = routed.cells[name]
            inputs = [v for p, v in pins.items() if p not in routed.outputs[master]]
            if not any(v in found for v in inputs):
                roots.append(candidate)
        if len(roots) != 1:
            sys.exit(f'FAIL miss register {k}: resend condition has roots {roots}')
        root = roots[0]
        polarity = found[root]
        driver, driver_pin = routed.driver[root]
        x, y = places.get(driver, (0, 0))
        point = (x / 1000.0, y / 1000.0)

        failed = tuple(q(leaves, f'u_miss.mshr_failed[{k}]') for leaves, _ in runs)
        live = tuple(q(leaves, f'u_miss.live[{k}]') for leaves, _ in runs)
        retire = tuple(q(leaves, f'u_miss.retire[{k}]') for leaves, _ in runs)

        lines.append('')
        lines.append(f'# miss register {k}')

        # a net of the wanted value, or an inverter on its complement
        def literal(sig, name, where):
            found_net = net_of(sig, where)
            if found_net is not None:
                return found_net
            complement = net_of(inverse(sig), where)
            if complement is None:
                sys.exit(f'FAIL miss register {k}: no net carries {name}')
            inverted = f'eco_{name}_{k}'
            net(inverted)
            cell(f'eco_{name}_inv_{k}', 'INVx1_ASAP7_75t_R', where, None)
            connect(f'eco_{name}_inv_{k}', 'A', complement)
            connect(f'eco_{name}_inv_{k}', 'Y', inverted)
            return inverted

        raw = f'eco_resend_raw_{k}'
        net(raw)
        connect(driver, driver_pin, raw)
        if polarity == 'settled':
            settled_net = raw
        else:
            settled_net = f'eco_settled_{k}'
            net(settled_net)
            cell(f'eco_settled_inv_{k}', 'INVx1_ASAP7_75t_R', point, None)
            connect(f'eco_settled_inv_{k}', 'A', raw)
            connect(f'eco_settled_inv_{k}', 'Y', settled_net)

        # resend only without an error
        no_error = literal(inverse(failed), 'no_error', point)
        gate = 'AND2x2_ASAP7_75t_R' if polarity == 'settled' else 'NAND2x1_ASAP7_75t_R'
        cell(f'eco_resend_{k}', gate, point, None)
        connect(f'eco_resend_{k}', 'A', settled_net)
        connect(f'eco_resend_{k}', 'B', no_error)
        connect(f'eco_resend_{k}', 'Y', root)

        # written set to both beats after an error, outside reset and retire
        flops = [registers[f'u_miss.written[{2 * k + b}]'] for b in (0, 1)]
        group = place_of([routed.cells[f][1]['D'] for f in flops])
        literals = [settled_net,
                    literal(failed, 'failed', group),
                    literal(live, 'live', group),
                    literal(reset_sig, 'running', group),
                    literal(inverse(retire), 'not_retire', group)]
        # a cell and a net of one name would read as a pin in the SPEF's nodes
        abandon = f'eco_abandon_{k}'
        net(abandon)
        cell(f'eco_abandon_and_{k}', 'AND5x1_ASAP7_75t_R', group, None)
        for pin, literal in zip(('A', 'B', 'C', 'D', 'E'), literals):
            connect(f'eco_abandon_and_{k}', pin, literal)
        connect(f'eco_abandon_and_{k}', 'Y', abandon)
        for b, flop in enumerate(flops):
            old = routed.cells[flop][1]['D']
            new = f'eco_written_{2 * k + b}'
            net(new)
            cell(f'eco_written_or_{2 * k + b}', 'OR2x2_ASAP7_75t_R', place_of([old]), None)
            connect(f'eco_written_or_{2 * k + b}', 'A', old)
            connect(f'eco_written_or_{2 * k + b}', 'B', abandon)
            connect(f'eco_written_or_{2 * k + b}', 'Y', new)
            connect(flop, 'D', new)

    return lines


def tcl_line(line):
    # The database keeps the netlist's escaped brackets, and names hold
    # dollar signs, so each name goes in braces.
    fields = [field.replace('[', '\\[').replace(']', '\\]') for field in line.split()]
    if not fields or fields[0].startswith('#'):
        return line
    if fields[0] == 'eco_add_cell':
        return f'eco_add_cell {{{fields[1]}}} {fields[2]} {fields[3]} {fields[4]}'
    if fields[0] == 'eco_add_net':
        return f'eco_add_net {{{fields[1]}}}'
    return f'eco_connect {{{fields[1]}}} {fields[2]} {{{fields[3]}}}'


def apply(netlist, lines):
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'eco_add_cell':
            netlist.cells[fields[1]] = [fields[2], {}]
        elif fields[0] == 'eco_connect':
            netlist.cells[fields[1]][1][fields[2]] = fields[3]
    netlist.index()


def compare(patched, new, runs):
    failures = 0
    new_registers = {register_name(n): pins for n, (m, pins) in new.cells.items() if m.startswith(SEQUENTIAL)}
    for leaves in runs:
        ours = patched.simulate(leaves)
        theirs = new.simulate(leaves)
        for name, (master, pins) in patched.cells.items():
            if not master.startswith(SEQUENTIAL) or master.startswith('ICG'):
                continue
            reference = new_registers.get(register_name(name))
            if reference is None:
                continue
            for pin in ('D',):
                if pin in pins and pin in reference and ours[pins[pin]] != theirs[reference[pin]]:
                    print(f'FAIL {register_name(name)}/{pin} differs from the new RTL')
                    failures += 1
    if failures:
        sys.exit(f'FAIL {failures} register inputs differ')
    print('every register input matches the synthesized new RTL on', len(runs) * PATTERNS, 'patterns')


def write_patched(path, lines, output):
    # new wires and cells go before endmodule, and each reconnected pin is
    # rewritten inside its own instance
    text = open(path).read()
    pins = {}
    wires = []
    cells = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'eco_add_net':
            wires.append(fields[1])
        elif fields[0] == 'eco_add_cell':
            cells[fields[1]] = [fields[2], {}]
        elif fields[1] in cells:
            cells[fields[1]][1][fields[2]] = fields[3]
        else:
            pins.setdefault(fields[1], {})[fields[2]] = fields[3]

    def escaped(name):
        return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\' + name + ' '

    for name, changes in pins.items():
        start = text.find(' ' + escaped(name).rstrip() + ' ')
        if start < 0:
            sys.exit(f'FAIL {name} is not in {path}')
        end = text.index(');', start)
        block = text[start:end]
        for pin, net_name in changes.items():
            block, count = re.subn(r'\.' + pin + r'\(\s*[^()]*?\s*\)', f'.{pin}({escaped(net_name)})', block)
            if count != 1:
                sys.exit(f'FAIL {name} has no pin {pin} in {path}')
        text = text[:start] + block + text[end:]
    added = ''.join(f'  wire {escaped(w)};\n' for w in wires)
    for name, (master, connections) in cells.items():
        ports = ',\n'.join(f'    .{pin}({escaped(v)})' for pin, v in connections.items())
        added += f'  {master} {escaped(name)} (\n{ports}\n  );\n'
    text = text.replace('\nendmodule', '\n' + added + 'endmodule', 1)
    with open(output, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
