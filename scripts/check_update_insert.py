#!/usr/bin/env python3
"""Next state of the check lanes' update_insert flip-flops on a netlist, against the RTL.

The RTL (cdec_check_lanes, second fill stage) loads update_insert[k] with 0 in reset and otherwise with
fill_valid && pass_last_edge == k, where pass_last_edge is the layer sequencer's last_edge register and fill_valid
the last stage of the LDPC controller's fill pipeline. This script reads the fan-in of each flip-flop's D pin as
written by scripts/update_insert_cones.tcl and evaluates it for every value of the registers and ports that start
it, with test_mode and scan_en at 0 (the functional mode), against that rule. The reset is the reset
synchronizer's logic_reset register, and fill_valid one register of the LDPC controller (which sign-off's rtl check
pairs with the RTL's fill pipeline). Any other starting register, any cell type without a function here, or any unparsed line fails the check.

Usage: check_update_insert.py DUMP
"""
import itertools
import re
import sys

FUNCTIONS = {
    'AND2': lambda p: p['A'] & p['B'],
    'AND3': lambda p: p['A'] & p['B'] & p['C'],
    'AND4': lambda p: p['A'] & p['B'] & p['C'] & p['D'],
    'AND5': lambda p: p['A'] & p['B'] & p['C'] & p['D'] & p['E'],
    'OR2': lambda p: p['A'] | p['B'],
    'OR3': lambda p: p['A'] | p['B'] | p['C'],
    'NAND2': lambda p: 1 - (p['A'] & p['B']),
    'NAND3': lambda p: 1 - (p['A'] & p['B'] & p['C']),
    'NOR2': lambda p: 1 - (p['A'] | p['B']),
    'NOR3': lambda p: 1 - (p['A'] | p['B'] | p['C']),
    'AO21': lambda p: (p['A1'] & p['A2']) | p['B'],
    'OA21': lambda p: (p['A1'] | p['A2']) & p['B'],
    'AOI21': lambda p: 1 - ((p['A1'] & p['A2']) | p['B']),
    'OAI21': lambda p: 1 - ((p['A1'] | p['A2']) & p['B']),
    'BUF': lambda p: p['A'],
    'HB1': lambda p: p['A'],
    'HB2': lambda p: p['A'],
    'HB3': lambda p: p['A'],
    'HB4': lambda p: p['A'],
    'INV': lambda p: 1 - p['A'],
}
SEQUENTIAL = ('SDFH', 'SDFL', 'DFFH', 'DFFL', 'ICG', 'DHL', 'DLL')
MODE_PORTS = {'test_mode': 0, 'scan_en': 0}


def fail(message):
    print(f'check_update_insert FAIL: {message}')
    sys.exit(1)


def read_dump(path):
    cones = []
    ports = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'flop' and len(fields) == 3:
                cones.append({'name': fields[1], 'd': fields[2], 'cells': []})
            elif fields[0] == 'cell' and len(fields) >= 3 and cones:
                pins = {}
                for field in fields[3:]:
                    if '=' not in field:
                        fail(f'{path}:{number}: unparsed pin {field}')
                    pin, net = field.split('=', 1)
                    pins[pin] = net
                cones[-1]['cells'].append((fields[1], fields[2], pins))
            elif fields[0] == 'port' and len(fields) == 2:
                ports.add(fields[1])
            else:
                fail(f'{path}:{number}: unparsed line')
    if not cones:
        fail(f'no flip-flop in {path}')
    return cones, ports


def check_cone(cone, ports):
    match = re.search(r'update_insert\[(\d+)\]', cone['name'])
    if not match:
        fail(f'no bit index in {cone["name"]}')
    bit = int(match.group(1))
    drivers = {}
    register_outputs = {}
    for name, master, pins in cone['cells']:
        base = re.match(r'([A-Z]+[0-9]*?)(x\w*)?_ASAP7', master)
        if any(master.startswith(kind) for kind in SEQUENTIAL):
            for pin, net in pins.items():
                if pin in ('Q', 'QN'):
                    register_outputs[net] = (name, pin)
            continue
        if not base or base.group(1) not in FUNCTIONS:
            fail(f'{name}: no function for {master}')
        outputs = [pin for pin in pins if pin == 'Y']
        if len(outputs) != 1:
            fail(f'{name}: {master} without one output Y')
        drivers[pins['Y']] = (FUNCTIONS[base.group(1)], {pin: net for pin, net in pins.items() if pin != 'Y'})

    used = {net for _, inputs in drivers.values() for net in inputs.values()}
    if cone['d'] not in drivers:
        used.add(cone['d'])
    sources = sorted(net for net in used if net not in drivers)

    # Each source is a register output or a port.
    edge_bits = {}
    reset = None
    fill_valid = []
    fixed = {}
    free = []
    for net in sources:
        if net in register_outputs:
            name, pin = register_outputs[net]
            edge = re.search(r'u_layer_seq/last_edge\[(\d)\]', name)
            if edge:
                edge_bits[net] = (int(edge.group(1)), pin)
            elif re.search(r'u_reset_sync/logic_reset', name):
                reset = (net, pin)
            elif name.startswith('u_ldpc_ctrl/'):
                fill_valid.append((net, pin, name))
            else:
                fail(f'{cone["name"]}: the register {name} starts the fan-in')
            free.append(net)
        elif net in ports:
            if net in MODE_PORTS:
                fixed[net] = MODE_PORTS[net]
            else:
                free.append(net)
        else:
            fail(f'{cone["name"]}: the net {net} is neither driven in the fan-in nor a register output or port')
    if sorted(bit for bit, _ in edge_bits.values()) != [0, 1, 2, 3, 4]:
        fail(f'{cone["name"]}: the fan-in holds last_edge bits {sorted(b for b, _ in edge_bits.values())}, not 0 to 4')
    if reset is None:
        fail(f'{cone["name"]}: no logic_reset register in the fan-in')
    if len(fill_valid) != 1:
        fail(f'{cone["name"]}: {len(fill_valid)} registers besides last_edge and logic_reset: '
             f'{[name for _, _, name in fill_valid]}')

    def value(net, state, memo):
        if net in state:
            return state[net]
        if net not in memo:
            function, inputs = drivers[net]
            memo[net] = function({pin: value(source, state, memo) for pin, source in inputs.items()})
        return memo[net]

    def register(net, pin, state):
        return state[net] if pin == 'Q' else 1 - state[net]

    cases = 0
    for values in itertools.product((0, 1), repeat=len(free)):
        state = dict(zip(free, values))
        state.update(fixed)
        edge = sum(register(net, pin, state) << index for net, (index, pin) in edge_bits.items())
        in_reset = register(*reset, state)
        valid = register(fill_valid[0][0], fill_valid[0][1], state)
        expected = 0 if in_reset else int(valid == 1 and edge == bit)
        got = value(cone['d'], state, {})
        cases += 1
        if got != expected:
            shown = ' '.join(f'{net}={state[net]}' for net in free)
            fail(f'{cone["name"]}: next state {got}, the RTL gives {expected}, at {shown}')
    return cases, fill_valid[0][2]


def main():
    if len(sys.argv) != 2:
        fail('usage: check_update_insert.py DUMP')
    cones, ports = read_dump(sys.argv[1])
    for cone in cones:
        cases, valid = check_cone(cone, ports)
        print(f'check_update_insert: {cone["name"]} equals the RTL in all {cases} cases (fill valid: {valid})')
    print(f'check_update_insert PASS: {len(cones)} update_insert flip-flops load 0 in reset and otherwise '
          f'fill_valid && pass_last_edge == k')


if __name__ == '__main__':
    main()
