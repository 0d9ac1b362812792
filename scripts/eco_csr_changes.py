#!/usr/bin/env python3
"""Change list of release 1.3 for the routed database of release 1.2.

usage: eco_csr_changes.py LIBDIR ROUTED.v ROUTED.def NEW_SYNTH.v OUTPUT.tcl [SYNTH.v PATCHED.v]

In a control reset each command toggle keeps its value while axi_active is
still high, and clears in a later edge. The script finds, by simulation of
the routed netlist, the reset, axi_active and toggle nets, and writes one
cell a toggle that ORs "reset and axi_active and toggle" into the toggle's
D input, whose old logic is zero in reset. The patched netlist is simulated
against the synthesized new RTL, and the script fails unless every register
input matches. Given release 1.2's synthesized netlist (release 1.1's with
release 1.2's change list), it writes that netlist with the same change too.
"""
import sys

from eco_changes import (Leaves, Netlist, SEQUENTIAL, apply, compare, read_liberty, read_places,
                         read_verilog, register_name, tcl_line, write_patched)

TOGGLES = 3


class TestModeLeaves(Leaves):
    # test_mode random too, so that the reset found is the one that the
    # synchroniser's test bypass gives, as in the RTL
    def __init__(self, seed):
        super().__init__(seed)
        del self.values['port:test_mode']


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

    def q(name):
        return tuple(leaves('register:' + name + '/QN') ^ leaves.mask for leaves, _ in runs)

    def place_of(net):
        xs, ys = [], []
        for name, _ in [routed.driver.get(net)] + routed.loads.get(net, []):
            if name in places:
                xs.append(places[name][0])
                ys.append(places[name][1])
        if not xs:
            return 0.0, 0.0
        return sum(xs) / len(xs) / 1000.0, sum(ys) / len(ys) / 1000.0

    def nearest(candidates, point):
        def distance(net):
            x, y = places.get(routed.driver.get(net, ("",))[0], (0, 0))
            return abs(x / 1000.0 - point[0]) + abs(y / 1000.0 - point[1])
        return min(sorted(candidates), key=distance)

    lines = []

    # the registers and ports that a net's logic reads
    cones = {}

    def support(net):
        if net in cones:
            return cones[net]
        if net in ("1'b0", "1'b1"):
            return frozenset()
        leaf = routed.leaf(net)
        if leaf is not None:
            return frozenset([leaf])
        name, pin = routed.driver[net]
        master, pins = routed.cells[name]
        if master.startswith(('TIEHI', 'TIELO')):
            return frozenset()
        names, _ = routed.functions[(master, pin)]
        cones[net] = frozenset().union(*(support(pins[x]) for x in names))
        return cones[net]

    # A net whose values match on the random patterns can still differ in
    # a rare case, such as a register write, so a net qualifies only when
    # its logic reads nothing but the leaves of the wanted value.
    def exact(candidates, leaves):
        return [net for net in candidates if net in added or support(net) <= leaves]

    added = set()

    # a net of the wanted value, or an inverter on its complement
    def literal(sig, name, point, leaves):
        candidates = exact(by_signature.get(sig, []), leaves)
        if candidates:
            return nearest(candidates, point)
        complement = exact(by_signature.get(inverse(sig), []), leaves)
        if not complement:
            sys.exit(f'FAIL no net carries {name}')
        inverted = f'eco_{name}'
        lines.append(f'eco_add_net {inverted}')
        lines.append(f'eco_add_cell eco_{name}_inv INVx1_ASAP7_75t_R {point[0]:.3f} {point[1]:.3f}')
        lines.append(f'eco_connect eco_{name}_inv A {nearest(complement, point)}')
        lines.append(f'eco_connect eco_{name}_inv Y {inverted}')
        by_signature[sig] = [inverted]
        added.add(inverted)
        return inverted

    # the slave's reset as the synchroniser gives it, with its test bypass
    stage = q('u_axi_rst_sync.stages[1]')
    in_reset = []
    for (leaves, _), settled in zip(runs, stage):
        test_mode, pin = leaves('port:test_mode'), leaves('port:axi_rst_n')
        in_reset.append(~((test_mode & pin) | (~test_mode & settled)) & leaves.mask)
    in_reset = tuple(in_reset)
    reset_leaves = {'register:u_axi_rst_sync.stages[1]/QN', 'port:test_mode', 'port:axi_rst_n'}
    active = q('u_csr.axi_active')

    for k in range(TOGGLES):
        flop = registers.get(f'u_csr.cmd_toggle[{k}]')
        if flop is None:
            sys.exit(f'FAIL no register u_csr.cmd_toggle[{k}]')
        old = routed.cells[flop][1]['D']
        point = place_of(old)

        # the old D input is zero in every pattern with the reset asserted
        for (leaves, values), reset in zip(runs, in_reset):
            if values[old] & reset:
                sys.exit(f'FAIL u_csr.cmd_toggle[{k}]/D is not zero in reset')

        lines.append('')
        lines.append(f'# command toggle {k}')
        inputs = [literal(in_reset, 'control_reset', point, reset_leaves),
                  literal(active, 'axi_active', point, {'register:u_csr.axi_active/QN'}),
                  literal(q(f'u_csr.cmd_toggle[{k}]'), f'cmd_toggle_{k}', point,
                          {f'register:u_csr.cmd_toggle[{k}]/QN'})]
        new = f'eco_cmd_toggle_d_{k}'
        lines.append(f'eco_add_net {new}')
        lines.append(f'eco_add_cell eco_cmd_toggle_hold_{k} AO31x2_ASAP7_75t_R {point[0]:.3f} {point[1]:.3f}')
        for pin, net in zip(('A1', 'A2', 'A3'), inputs):
            lines.append(f'eco_connect eco_cmd_toggle_hold_{k} {pin} {net}')
        lines.append(f'eco_connect eco_cmd_toggle_hold_{k} B {old}')
        lines.append(f'eco_connect eco_cmd_toggle_hold_{k} Y {new}')
        lines.append(f'eco_connect {flop} D {new}')

    return lines


def plain(lines):
    # The netlist's escaped names keep their backslash in the simulation, and
    # the database and the Verilog writer each add their own escape.
    result = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == 'eco_connect' and fields[3].startswith('\\'):
            line = ' '.join(fields[:3] + [fields[3][1:]])
        result.append(line)
    return result


def main():
    library, routed_verilog, routed_def, new_verilog, output = sys.argv[1:6]
    outputs, functions = read_liberty(library)
    new = Netlist(read_verilog(new_verilog), outputs, functions)
    runs = [Leaves(7), Leaves(11), TestModeLeaves(13)]

    routed = Netlist(read_verilog(routed_verilog), outputs, functions)
    lines = change_list(routed, read_places(routed_def), runs)
    apply(routed, lines)
    compare(routed, new, runs)
    with open(output, 'w') as handle:
        handle.write('# generated by scripts/eco_csr_changes.py from the routed netlist of release 1.2\n')
        handle.write('# and the synthesized netlist of release 1.3; do not edit\n')
        handle.write('\n'.join(tcl_line(line) for line in plain(lines)).lstrip('\n') + '\n')
    print(f'{sum(1 for line in lines if line.startswith("eco_add_cell"))} cells in {output}')

    # the same change on release 1.2's synthesized netlist, for equivalence
    if len(sys.argv) > 7:
        synthesized_verilog, patched_verilog = sys.argv[6:8]
        synthesized = Netlist(read_verilog(synthesized_verilog), outputs, functions)
        synthesized_lines = change_list(synthesized, {}, runs)
        apply(synthesized, synthesized_lines)
        compare(synthesized, new, runs)
        write_patched(synthesized_verilog, plain(synthesized_lines), patched_verilog)
        compare(Netlist(read_verilog(patched_verilog), outputs, functions), new, runs)
        print(f'{patched_verilog}: {synthesized_verilog} with the change list')


if __name__ == '__main__':
    main()
