#!/usr/bin/env python3
"""Find the nets of release 2.0's netlist that compute the APB terms the REVISION decode needs.

usage: eco2_terms.py NETLIST LIBERTY OUT.tsv

Every net whose fan-in reaches only paddr[11:2], psel, penable, pwrite and the register
file's ready flop is evaluated over all 2^14 values of those inputs, with the cell
functions that the Liberty file gives. A term with no net fails the script.
"""
import re
import sys

netlist_file, liberty_file, out_file = sys.argv[1:4]

# cell functions
functions = {}
cell = None
for line in open(liberty_file):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        cell = match.group(1)
        pin = None
        continue
    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
    if match and cell:
        functions.setdefault(cell, {})[pin] = match.group(1)


def python_expression(text):
    text = re.sub(r'([\w\)])\s+(?=[\w!\(])', r'\1 & ', text.strip())
    return text.replace('!', '~').replace('*', '&').replace('+', '|')


# instances and their connections
text = open(netlist_file).read()
driver = {}
for master, name, body in re.findall(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
    for pin, expression in functions.get(master, {}).items():
        if pin in pins:
            driver[pins[pin]] = (name, master, pin, expression, pins)

ready = [name for name, master, pin, expression, pins in driver.values()
         if re.match(r'\\?u_regfile\.ready_q\b', name)]
ready_nets = [net for net, entry in driver.items() if entry[0] in ready and entry[2] == 'Q']
if len(ready_nets) != 1:
    sys.exit('eco2_terms: the ready flop of the register file is not found once')

# inputs, each a bit pattern over all 2^14 input values
inputs = [f'paddr[{bit}]' for bit in range(2, 12)] + ['psel', 'penable', 'pwrite', ready_nets[0]]
count = 1 << len(inputs)
mask = (1 << count) - 1
values = {}
for index, name in enumerate(inputs):
    pattern = 0
    for vector in range(count):
        if (vector >> index) & 1:
            pattern |= 1 << vector
    values[name] = pattern

sequential = ('Q', 'Q_N')
evaluating = set()


def value(net):
    if net in values:
        return values[net]
    if net not in driver or net in evaluating:
        return None
    name, master, pin, expression, pins = driver[net]
    if pin in sequential:
        return None
    evaluating.add(net)
    scope = {}
    for input_pin in re.findall(r'[A-Za-z_]\w*', expression):
        result = value(pins.get(input_pin, ''))
        if result is None:
            evaluating.discard(net)
            values[net] = None
            return None
        scope[input_pin] = result
    evaluating.discard(net)
    result = eval(python_expression(expression), {}, scope) & mask
    values[net] = result
    return result


def pattern_of(rule):
    pattern = 0
    for vector in range(count):
        bits = {name: (vector >> index) & 1 for index, name in enumerate(inputs)}
        address = sum(bits[f'paddr[{bit}]'] << (bit - 2) for bit in range(2, 12))
        if rule(address, bits):
            pattern |= 1 << vector
    return pattern


ready_net = ready_nets[0]
terms = {
    # a read in its setup phase, the condition under which prdata takes a value
    'read': lambda a, b: b['psel'] and not b['pwrite'] and not (b['penable'] and b[ready_net]),
    # paddr[11:6] != 0
    'high_nonzero': lambda a, b: (a >> 4) != 0,
    # paddr[5:4] == 2'b10
    'middle_two': lambda a, b: ((a >> 2) & 3) == 2,
    # paddr[3:2] == 2'b10
    'low_two': lambda a, b: (a & 3) == 2,
}

for net in list(driver):
    value(net)

rows = []
for term, rule in terms.items():
    wanted = pattern_of(rule)
    found = sorted(net for net, pattern in values.items() if pattern == wanted and net not in inputs)
    if not found:
        sys.exit(f'eco2_terms: no net of the netlist computes {term}')
    for net in found:
        rows.append(f'{term}\t{net}')

with open(out_file, 'w') as out:
    out.write('term\tnet\n')
    out.write('\n'.join(rows) + '\n')
print('\n'.join(rows))
