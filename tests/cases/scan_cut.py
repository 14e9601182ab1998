#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan flop of one chain broken, for the shift check.

--fault link ties the flop's SCD pin to 0, so the chain is cut at that link.
--fault enable ties its SCE pin to 0, so the chain still traces but the flop never shifts.
The flop is taken from the middle of the chain in the order file that the chain trace writes.
The copy is generated on every run and is not committed.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument('netlist')
parser.add_argument('order')
parser.add_argument('out')
parser.add_argument('--fault', choices=('link', 'enable'), required=True)
parser.add_argument('--chain', type=int, default=5)
args = parser.parse_args()

flops = [line.split(maxsplit=2)[2].strip() for line in open(args.order) if line.split()[0] == str(args.chain)]
if len(flops) < 3:
    sys.exit(f'scan_cut: chain {args.chain} has {len(flops)} flops in {args.order}')
victim = flops[len(flops) // 2]
pin = 'SCD' if args.fault == 'link' else 'SCE'

text = open(args.netlist).read()
heads = [m for m in re.finditer(r'(^|;)\s*(\w+)\s+(\\\S+|\w+)\s*\(', text, flags=re.M) if m.group(3).lstrip('\\') == victim]
if len(heads) != 1:
    sys.exit(f'scan_cut: {len(heads)} instances named {victim} in {args.netlist}')
start = heads[0].end()
end = text.index(';', start)
instance = text[start:end]
connection = re.compile(r'\.' + pin + r'\s*\(([^()]*)\)')
if len(connection.findall(instance)) != 1:
    sys.exit(f'scan_cut: {victim} has no single {pin} connection')
broken = connection.sub(f'.{pin}(1\'b0)', instance)

with open(args.out, 'w') as out:
    out.write(text[:start] + broken + text[end:])
print(f'scan_cut: {pin} of {victim} (chain {args.chain}, flop {len(flops) // 2} of {len(flops)}) tied to 0')
