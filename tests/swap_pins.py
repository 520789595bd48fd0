#!/usr/bin/env python3
"""Copy a netlist with two input pins of one cell swapped, as a bad case for the register proof."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('out')
parser.add_argument('--cell', default='AO32x1_ASAP7_75t_')
parser.add_argument('--pins', nargs=2, default=['A3', 'B2'])
parser.add_argument('--instance', help='the cell to change; the first that fits if not given')
args = parser.parse_args()

text = open(args.netlist).read()
first, second = args.pins
for match in re.finditer(r'^\s*' + re.escape(args.cell) + r'\w*\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
    body = match.group(2)
    nets = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
    if args.instance and match.group(1) != args.instance:
        continue
    if first not in nets or second not in nets or nets[first] == nets[second]:
        continue
    swapped = re.sub(r'\.(%s|%s)\(([^()]*)\)' % (first, second),
                     lambda pin: f'.{second if pin.group(1) == first else first}({pin.group(2)})', body)
    start, end = match.span(2)
    open(args.out, 'w').write(text[:start] + swapped + text[end:])
    print(f'swapped {first} ({nets[first]}) and {second} ({nets[second]}) of {match.group(1)}')
    sys.exit(0)
sys.exit(f'no {args.cell} cell with distinct {first} and {second} in {args.netlist}')
