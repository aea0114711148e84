#!/usr/bin/env python3
"""Writes a copy of a scan netlist with one chain broken.

Usage: python3 tests/break_scan_chain.py SCAN_CHAINS_TSV NETLIST OUTPUT cut|swap [CHAIN POSITION]

cut leaves the scan input of the flop at POSITION open, so the chain carries X
from there on. swap exchanges the scan inputs of the flops at POSITION and
POSITION + 1, which drops the first of them from the chain and shortens it by one.
"""

import csv
import re
import sys


def chain_flops(report_path, chain):
    with open(report_path) as report:
        rows = [row for row in csv.DictReader(report, delimiter='\t') if int(row['chain']) == chain]
    rows.sort(key=lambda row: int(row['position']))
    return [row['instance'].replace('\\', '') for row in rows]


def scan_input(text, instance):
    start = re.search(r'\s\\?' + re.escape(instance) + r'\s*\(', text)
    if not start:
        sys.exit(f'no instance {instance} in the netlist')
    pin = re.compile(r'\.SCD\((\\\S+ |[^()]*)\)').search(text, start.end())
    return pin.start(1), pin.end(1)


def main(report_path, netlist_path, output_path, mode, chain='2', position='100'):
    flops = chain_flops(report_path, int(chain))
    position = int(position)
    with open(netlist_path) as netlist:
        text = netlist.read()

    first = scan_input(text, flops[position])
    if mode == 'cut':
        text = text[:first[0]] + text[first[1]:]
    elif mode == 'swap':
        second = scan_input(text, flops[position + 1])
        first_net = text[first[0]:first[1]]
        second_net = text[second[0]:second[1]]
        low, high = sorted([(first, second_net), (second, first_net)])
        text = (text[:low[0][0]] + low[1] + text[low[0][1]:high[0][0]] + high[1] +
                text[high[0][1]:])
    else:
        sys.exit(__doc__)

    with open(output_path, 'w') as output:
        output.write(text)
    print(f'{mode} at chain {chain} position {position} ({flops[position]})')


if __name__ == '__main__':
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    main(*sys.argv[1:])
