#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one NAND2 turned into a NOR2, which the equivalence check must refuse.

The copy is generated on every run and is not committed.
"""
import sys

netlist, out = sys.argv[1:3]
text = open(netlist).read()
cell = ' sg13g2_nand2_1 '
at = text.find(cell)
if at < 0:
    sys.exit(f"netlist_mutant: {netlist} has no {cell.strip()}")
with open(out, 'w') as mutant:
    mutant.write(text[:at] + ' sg13g2_nor2_1 ' + text[at + len(cell):])
