#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate, by unit, from a flat gate netlist."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def unit_of(name):
    name = name.lstrip('\\')
    parts = name.split('.')
    if len(parts) < 2:
        return 'top'
    unit = re.sub(r'\[\d+\]$', '', parts[0])
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--gate', default='sg13g2_slgcp_1')
    args = parser.parse_args()

    text = open(args.netlist).read()
    inputs = set(re.findall(r'^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;', text, re.M))
    driver = {}
    flops = []
    gates = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell == args.gate:
            gates += 1
            driver[pins['GCLK']] = ('gate', name, None)
        elif re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)_', cell):
            output = pins.get('X') or pins.get('Y')
            driver[output] = ('buffer', name, pins.get('A'))
        elif cell == 'sg13g2_tielo':
            driver[pins['L_LO']] = ('tie', name, None)
        elif re.match(r'sg13g2_(s?dfr|s?df|sdfr)', cell) and 'CLK' in pins:
            flops.append((name, pins['CLK']))
    if not flops or not gates:
        sys.exit(f'clock_gating: found {len(flops)} flip-flops and {gates} clock gates in {args.netlist}')

    totals = defaultdict(lambda: [0, 0])
    for name, net in flops:
        gated = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                if net not in inputs:
                    sys.exit(f'clock_gating: clock of {name} ends on {net}, neither a gate nor an input')
                break
            if source[0] == 'gate':
                gated = True
                break
            if source[0] == 'tie':
                break
            net = source[2]
        else:
            sys.exit(f'clock_gating: clock of {name} not traced within 64 buffers')
        unit = 'spare flip-flops' if source is not None and source[0] == 'tie' else unit_of(name)
        totals[unit][0] += 1
        totals[unit][1] += gated

    print(f'{"unit":<20} {"flip-flops":>10} {"gated":>8} {"share":>7}')
    all_flops = all_gated = 0
    for unit in sorted(totals):
        count, gated = totals[unit]
        if unit != 'spare flip-flops':
            all_flops += count
            all_gated += gated
        print(f'{unit:<20} {count:>10} {gated:>8} {100.0 * gated / count:>6.1f}%')
    print(f'{"all but spares":<20} {all_flops:>10} {all_gated:>8} {100.0 * all_gated / all_flops:>6.1f}%')
    print(f'clock gates: {gates}')


if __name__ == '__main__':
    main()
