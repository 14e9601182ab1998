#!/usr/bin/env python3
"""Traces the scan chains of a stitched gate netlist from scan_in[k] to scan_out[k].

A chain link runs from a scan flop's output, through buffers and inverters only, into the SCD pin of
the next scan flop. The script writes a table of the chains and an option file with one
+length<k> and one +invert<k> for the shift testbench. It exits 1 when a chain cannot be traced,
or when a scan flop is on no chain, unless it is a spare: clocked by a tie cell, its outputs open.
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S')


def read_liberty(paths):
    """Pin directions and output functions of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                cell = cells.setdefault(found.group(1), {'inputs': set(), 'outputs': {}})
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and pin is not None:
                if found.group(1) == 'output':
                    cell['outputs'].setdefault(pin, '')
                else:
                    cell['inputs'].add(pin)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin is not None and pin in cell['outputs']:
                cell['outputs'][pin] = found.group(1).replace(' ', '')
    return cells


def statements(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token in (';', 'endmodule'):
            yield statement
            statement = []
            if token == 'endmodule':
                yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(tokens):
    """One net from the tokens of a connection, such as a, a [ 3 ] or an escaped name."""
    name = ''.join(token[1:] if token.startswith('\\') else token for token in tokens)
    return name


def read_netlist(path, top):
    """Instances (cell, pins) and assigns of the top module."""
    instances = {}
    aliases = []
    inside = False
    for statement in statements(open(path).read()):
        if not statement:
            continue
        head = statement[0]
        if head == 'module':
            inside = statement[1] == top
            continue
        if head == 'endmodule':
            if inside:
                break
            continue
        if not inside or head in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1'):
            continue
        if head == 'assign':
            equal = statement.index('=')
            aliases.append((net_name(statement[1:equal]), net_name(statement[equal + 1:])))
            continue
        if len(statement) < 3 or statement[2] != '(':
            if len(statement) > 2 and statement[1] == '#':
                sys.exit(f'scan_chains: parameters on instance of {head} are not read')
            continue
        cell, name = head, net_name([statement[1]])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == '.':
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(statement):
                    if statement[end] == '(':
                        depth += 1
                    elif statement[end] == ')':
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(statement[start:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f'scan_chains: no instances of module {top} in {path}')
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--top', default='ice_top')
    parser.add_argument('--chains', type=int, default=17)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--report', required=True)
    parser.add_argument('--options', required=True)
    parser.add_argument('--order', help='file for every chain flop in shift order')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, aliases = read_netlist(args.netlist, args.top)

    # nets joined by assigns count as one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    sinks = defaultdict(list)
    unknown = set()
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if pin in library['inputs'] and net:
                sinks[root(net)].append((name, pin))
    if unknown:
        print(f"scan_chains: cells without a Liberty view are ignored: {' '.join(sorted(unknown))}")

    def kind(cell):
        library = cells[cell]
        if 'SCD' in library['inputs'] and 'SCE' in library['inputs']:
            return 'scan'
        if len(library['inputs']) == 1 and len(library['outputs']) == 1:
            function = next(iter(library['outputs'].values()))
            source = next(iter(library['inputs']))
            if function in (source, f'({source})'):
                return 'buffer'
            if function in (f'!{source}', f'(!{source})', f'!({source})'):
                return 'inverter'
        return 'other'

    def output_polarity(cell, pin):
        function = cells[cell]['outputs'].get(pin, '')
        return 1 if 'IQN' in function or function.startswith('!') else 0

    out_ports = {root(f'{args.scan_out}[{k}]'): k for k in range(args.chains)}

    def follow(net, inverted):
        """Scan flops and ports reached from a net through buffers and inverters."""
        reached = []
        stack = [(root(net), inverted, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen or depth > 32:
                continue
            seen.add(net)
            if net in out_ports:
                reached.append(('port', out_ports[net], inverted))
            for name, pin in sinks.get(net, []):
                cell, pins = instances[name]
                what = kind(cell)
                if what == 'scan' and pin == 'SCD':
                    reached.append(('flop', name, inverted))
                elif what in ('buffer', 'inverter'):
                    output = next(iter(cells[cell]['outputs']))
                    if output in pins:
                        stack.append((pins[output], inverted ^ (what == 'inverter'), depth + 1))
        return reached

    failures = []
    rows = []
    orders = []
    on_chain = set()
    for k in range(args.chains):
        start = f'{args.scan_in}[{k}]'
        flops = []
        inverted = 0
        broken = False
        reached = follow(start, 0)
        while True:
            flop_links = [item for item in reached if item[0] == 'flop']
            port_links = [item for item in reached if item[0] == 'port']
            if port_links and not flop_links and len(port_links) == 1 and port_links[0][1] == k:
                inverted = port_links[0][2]
                break
            if len(flop_links) != 1 or port_links:
                where = flops[-1] if flops else start
                targets = ', '.join(f'{item[0]} {item[1]}' for item in reached) or 'nothing'
                failures.append(f'chain {k}: after {where} ({len(flops)} flops) the chain reaches {targets}')
                broken = True
                break
            _, name, inverted = flop_links[0]
            if name in on_chain:
                failures.append(f'chain {k}: {name} is reached twice')
                broken = True
                break
            on_chain.add(name)
            flops.append(name)
            cell, pins = instances[name]
            outputs = [pin for pin in cells[cell]['outputs'] if pin in pins and pins[pin]]
            reached = []
            for pin in outputs:
                reached += follow(pins[pin], inverted ^ output_polarity(cell, pin))
        if not broken:
            rows.append((k, len(flops), inverted, flops[0] if flops else '-', flops[-1] if flops else '-'))
            orders.append((k, flops))

    scan_flops = [name for name, (cell, _) in instances.items() if cell in cells and kind(cell) == 'scan']
    off_chain = [name for name in scan_flops if name not in on_chain]

    # a spare flip-flop has no function: its clock comes from a tie cell and its outputs load nothing
    constants = set()
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is not None and not library['inputs'] and len(library['outputs']) == 1:
            net = pins.get(next(iter(library['outputs'])))
            if net:
                constants.add(root(net))

    def spare(name):
        cell, pins = instances[name]
        clock = pins.get('CLK')
        if not clock or root(clock) not in constants:
            return False
        return all(not pins.get(pin) or not sinks.get(root(pins[pin])) for pin in cells[cell]['outputs'])

    spares = [name for name in off_chain if spare(name)]
    off_chain = [name for name in off_chain if name not in spares]

    with open(args.report, 'w') as report:
        report.write(f'netlist {args.netlist}\n')
        report.write(f'scan flops {len(scan_flops)}, on chains {len(on_chain)}, off chains {len(off_chain)}, '
                     f'spares off chains {len(spares)} (clock tied, outputs open)\n\n')
        report.write(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  first / last flop\n")
        for k, length, inverted, first, last in rows:
            report.write(f'{k:>5}  {length:>6}  {inverted:>8}  {first} / {last}\n')
        for failure in failures:
            report.write(f'error: {failure}\n')
        for name in off_chain[:20]:
            report.write(f'error: scan flop {name} is on no chain\n')
    print(open(args.report).read(), end='')

    if args.order:
        with open(args.order, 'w') as order:
            for k, flops in orders:
                for position, name in enumerate(flops):
                    order.write(f'{k} {position} {name}\n')
    if failures or off_chain or len(rows) != args.chains:
        sys.exit(1)
    with open(args.options, 'w') as options:
        options.write(f'+chains={args.chains}\n')
        for k, length, inverted, _, _ in rows:
            options.write(f'+length{k}={length}\n+invert{k}={inverted}\n')


if __name__ == '__main__':
    main()
