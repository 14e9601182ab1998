#!/usr/bin/env python3
"""Derives the core outline from a synthesized netlist: cells after scan, tree and repair plus the macros,
at the target utilization and aspect ratio."""
import argparse
import math
import re
from collections import Counter

SCAN_TWINS = {
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
}


def lef_sizes(paths):
    sizes, classes, macro = {}, {}, None
    for path in paths:
        for line in open(path, errors='replace'):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['CLASS'] and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--utilization', type=float, default=0.56)
    parser.add_argument('--aspect', type=float, default=1.6)
    parser.add_argument('--growth', type=float, required=True, help='share added by clock tree and repair')
    parser.add_argument('--enable-fanout', type=int, default=8)
    args = parser.parse_args()

    sizes, classes = lef_sizes(args.lef)
    text = open(args.netlist).read()
    counts = Counter(re.findall(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(', text, re.M))
    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        raise SystemExit(f"outline: no LEF size for {missing}")
    macros = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) == 'BLOCK')
    cells = sum(sizes[m] * n for m, n in counts.items() if classes.get(m) != 'BLOCK')
    flops = sum(n for m, n in counts.items() if m in SCAN_TWINS)
    scan = sum((sizes[SCAN_TWINS[m]] - sizes[m]) * n for m, n in counts.items() if m in SCAN_TWINS)
    gates = counts.get('sg13g2_slgcp_1', 0)
    enable_tree = 0
    sinks = flops + gates
    while sinks > args.enable_fanout:
        sinks = math.ceil(sinks / args.enable_fanout)
        enable_tree += sinks
    tree = enable_tree * sizes['sg13g2_buf_4']
    after_scan = cells + scan + tree
    grown = after_scan * (1 + args.growth)
    core = (macros + grown) / args.utilization
    width = math.sqrt(core * args.aspect)
    height = width / args.aspect
    print(f"cells in the netlist       {sum(n for m, n in counts.items() if classes.get(m) != 'BLOCK'):>10d}")
    print(f"flops swapped to scan      {flops:>10d}")
    print(f"cell area                  {cells / 1e6:10.4f} mm2")
    print(f"scan flops, added          {scan / 1e6:10.4f} mm2")
    print(f"scan enable tree           {tree / 1e6:10.4f} mm2 ({enable_tree} buffers)")
    print(f"tree and repair, {100 * args.growth:.0f}%       {(grown - after_scan) / 1e6:10.4f} mm2")
    print(f"cells after scan and repair{grown / 1e6:10.4f} mm2")
    print(f"macros                     {macros / 1e6:10.4f} mm2")
    print(f"core at {100 * args.utilization:.0f}%                {core / 1e6:10.4f} mm2")
    print(f"CORE_WIDTH = {width:.0f}")
    print(f"CORE_HEIGHT = {height:.0f}")


if __name__ == '__main__':
    main()
