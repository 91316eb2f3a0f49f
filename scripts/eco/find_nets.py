#!/usr/bin/env python3
# ============================================================================
# find_nets.py: nets of a netlist that carry a given signal
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

MASK = (1 << 64) - 1
SEQUENTIAL = ('SDFH', 'DFF', 'ICG', 'DHL', 'DLL')


# ----------------------------------------------------------------------------
# Cell functions and netlist
# ----------------------------------------------------------------------------
def cell_functions(lib_dir):
    functions = {}
    for path in glob.glob(os.path.join(lib_dir, '*_TT_nldm_*.lib*')):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                function = re.search(r'function\s*:\s*"([^"]+)"', block)
                if direction and direction.group(1) == 'output' and function:
                    outputs[pin.group(1)] = python_expression(function.group(1))
            functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    text = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'(\w)\s+(?=[A-Za-z~(])', r'\1 & ', text)
    text = re.sub(r'\)\s+(?=[A-Za-z~(])', ') & ', text)
    return compile(text, function, 'eval')


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');', text.index('module')) + 2:]
    cells = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S):
        master, name, pins = match.groups()
        if master in ('wire', 'input', 'output', 'assign'):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
        cells.append((master, name.lstrip('\\'), connections))
    return cells


# ----------------------------------------------------------------------------
# Simulation, 64 patterns at a time
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells, functions):
        self.functions = functions
        self.driver = {}
        self.registers = []
        self.loads = {}
        for master, name, connections in cells:
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((master, name, pin, connections))
            if master.startswith(SEQUENTIAL):
                self.registers.append((master, name, connections))
                continue
            for pin in connections:
                if pin in functions.get(master, {}):
                    self.driver[connections[pin]] = (master, pin, connections)

    def evaluate(self, fixed):
        values = dict(fixed)
        for master, name, connections in self.registers:
            for pin in ('QN', 'Q', 'GCLK'):
                if pin in connections and connections[pin] not in values:
                    values[connections[pin]] = random.getrandbits(64)
        sys.setrecursionlimit(200000)

        def value(net):
            if net in values:
                return values[net]
            source = self.driver.get(net)
            if source is None:
                values[net] = random.getrandbits(64)
                return values[net]
            master, pin, connections = source
            inputs = {name: value(other) for name, other in connections.items()
                      if name not in self.functions[master] and name not in ('VDD', 'VSS')}
            values[net] = eval(self.functions[master][pin], {}, inputs) & MASK
            return values[net]

        for net in self.driver:
            value(net)
        return values


# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------
# Nets equal to "every bit of a register group is 0", or to its complement,
# over random states in which each group is often all zero or one bit away
def find_zero_tests(netlist, pattern, rounds):
    groups = {}
    for master, name, connections in netlist.registers:
        match = re.match(pattern, name)
        if match:
            groups.setdefault(match.group(1), []).append(connections['QN'])
    candidates = None
    for _ in range(rounds):
        fixed = {}
        zero = {}
        for group, outputs in groups.items():
            lanes = [0] * len(outputs)
            zero[group] = 0
            for lane in range(64):
                draw = random.random()
                word = 0 if draw < 0.4 else (1 << random.randrange(len(outputs)) if draw < 0.7
                                             else random.getrandbits(len(outputs)))
                if word == 0:
                    zero[group] |= 1 << lane
                for bit in range(len(outputs)):
                    if word >> bit & 1:
                        lanes[bit] |= 1 << lane
            for bit, net in enumerate(outputs):
                fixed[net] = ~lanes[bit] & MASK
        values = netlist.evaluate(fixed)
        if candidates is None:
            candidates = {(group, polarity): set(netlist.driver) for group in groups for polarity in (1, 0)}
        for (group, polarity), nets in candidates.items():
            target = zero[group] if polarity else ~zero[group] & MASK
            candidates[(group, polarity)] = {net for net in nets if values.get(net) == target}
    for (group, polarity), nets in sorted(candidates.items()):
        print('group %s all zero %s: %s' % (group, 'high' if polarity else 'low', ' '.join(sorted(nets)) or '-'))


# Nets reached from a register's output through buffers and inverters
def find_copies(netlist, pattern):
    for master, name, connections in netlist.registers:
        if not re.search(pattern, name):
            continue
        print('register %s, output QN %s' % (name, connections['QN']))
        pending = [(connections['QN'], True)]
        seen = {}
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen[net] = inverted
            for load_master, load_name, pin, load_pins in netlist.loads.get(net, []):
                if pin == 'A' and load_master.startswith('BUF'):
                    pending.append((load_pins['Y'], inverted))
                elif pin == 'A' and load_master.startswith('INV'):
                    pending.append((load_pins['Y'], not inverted))
        for net, inverted in sorted(seen.items()):
            print('  %-16s %s' % (net, 'inverted' if inverted else 'same'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--zero-test', metavar='REGEX',
                        help='register names, group in the first parenthesis, e.g. u_crc.remainder\\[(\\d)\\]')
    parser.add_argument('--copies', metavar='REGEX', help='register whose buffered copies are listed')
    parser.add_argument('--rounds', type=int, default=12)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    netlist = Netlist(read_netlist(arguments.netlist), cell_functions(arguments.lib_dir))
    if arguments.zero_test:
        find_zero_tests(netlist, arguments.zero_test, arguments.rounds)
    if arguments.copies:
        find_copies(netlist, arguments.copies)


if __name__ == '__main__':
    main()
