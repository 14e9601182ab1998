#!/usr/bin/env python3
"""Port arcs of a block's Liberty model against sign-off's port slacks at the same corner.

For an input, sign-off's slack s gives the setup that the model should carry:
T - uncertainty - input delay - s - L, where L is the clock's arrival at the reference pin
of the port budgets. For an output, the clock-to-output delay is
T - uncertainty - output delay - s + L. With --check hold, an input's hold is
L + input delay - uncertainty - s and an output's minimum clock-to-output delay is
s + L + uncertainty - output delay, the delays and uncertainty being the minimum and hold ones.
Sign-off lists an input only where it starts the worst path to some endpoint, so an input's
figure is a bound, not its worst path.

The timing table gives that pin's latency midway between its early and late arrival, while
a setup path takes the late arrival and a hold path the early one. The midpoint is scaled by
the table's derate of that side, which is exact only when one early and one late derate cover
every cell and net.
"""
import argparse
import bisect
import re
import sys


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def table_value(body, name, templates, points):
    match = re.search(name + r'\((\w+)\)\s*\{(.*?)\}', body, re.S)
    if not match:
        return None
    template = templates[match.group(1)]
    text = match.group(2)
    rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', re.search(r'values\((.*?)\);', text, re.S).group(1))]
    axes = template['axes']
    shape = [len(axis) for axis in axes] if len(axes) > 1 else [1, len(axes[0])]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        sys.exit(f'port_arcs: {name} of template {match.group(1)} is not {shape[0]} by {shape[1]}')
    variables = template['variables']
    x = points[variables[0]]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], x)
    y = points[variables[1]]
    column = [interpolate(axes[1], row, y) for row in rows]
    return interpolate(axes[0], column, x)


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        variables = re.findall(r'variable_\d\s*:\s*(\w+)', body)
        axes = [[float(v) for v in axis.split(',')] for axis in re.findall(r'index_\d\("([^"]+)"\)', body)]
        templates[name] = {'variables': variables, 'axes': axes}
    return text, templates


def pin_body(text, port):
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f'port_arcs: no pin {port} in the model')
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start:position]
    sys.exit(f'port_arcs: pin {port} is not closed')


def model_arc(text, templates, port, kind, points):
    body = pin_body(text, port)
    if kind in ('output', 'min output'):
        # the model's load axis is the whole net, the wire inside the block included
        points = dict(points)
        points['total_output_net_capacitance'] += float(re.search(r'\bcapacitance : ([0-9.]+);', body).group(1))
    wanted = {'setup': 'setup_rising', 'hold': 'hold_rising', 'output': 'rising_edge', 'min output': 'rising_edge'}[kind]
    tables = ('rise_constraint', 'fall_constraint') if kind in ('setup', 'hold') else ('cell_rise', 'cell_fall')
    found = []
    for timing in re.split(r'timing\(\)\s*\{', body)[1:]:
        if f'timing_type : {wanted};' not in timing or 'related_pin : "clk";' not in timing:
            continue
        # the model writer puts the early clock-to-output delays in the groups with an sdf_cond
        if kind == 'min output' and 'sdf_cond' not in timing:
            continue
        for table in tables:
            value = table_value(timing, table, templates, points)
            if value is not None:
                found.append(value)
    if not found:
        early = ' early' if kind == 'min output' else ''
        sys.exit(f'port_arcs: no{early} {wanted} arc of {port} against clk in the model')
    return min(found) if kind == 'min output' else max(found)


def read_signoff(path, clock, check):
    side = {'setup': 'max', 'hold': 'min'}[check]
    slacks = {}
    delays = {}
    latency = None
    uncertainty = None
    derates = {}
    columns = {'slack': 7, 'reference': 4}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] in columns and len(fields) != columns[fields[0]]:
            sys.exit(f'port_arcs: {path}:{number}: {fields[0]} line of {len(fields)} columns, not {columns[fields[0]]}')
        if fields[0] == 'slack' and fields[1] == side and fields[2] in (check, f'output {check}'):
            slack = float(fields[4])
            for point in fields[5:7]:
                port = point.split('/')[0]
                if '/' not in point and (port not in slacks or slack < slacks[port]):
                    slacks[port] = slack
        elif fields[0] == 'sdc' and fields[1] in ('set_input_delay', 'set_output_delay') and f'-{side}' in fields:
            if f'clocks:{clock}' in fields:
                delays[fields[-1].split(':', 1)[1]] = float(fields[2])
        elif fields[0] == 'sdc' and fields[1] == 'set_clock_uncertainty' and fields[2] == f'-{check}' and fields[-1] == clock:
            uncertainty = float(fields[3])
        elif fields[0] == 'sdc' and fields[1] == 'set_timing_derate':
            if len(fields) != 4 or fields[2] not in ('-early', '-late'):
                sys.exit(f'port_arcs: {path} derates by kind or object ({" ".join(fields[1:])}), which the reference arrival cannot follow')
            derates[fields[2]] = float(fields[3])
        elif fields[0] == 'reference' and fields[1] == clock:
            latency = float(fields[3])
    if latency is None:
        sys.exit(f'port_arcs: no reference latency of {clock} in {path}')
    if uncertainty is None:
        sys.exit(f'port_arcs: no {check} uncertainty of {clock} in {path}')
    early, late = derates.get('-early', 1.0), derates.get('-late', 1.0)
    latency *= (late if check == 'setup' else early) / ((early + late) / 2)
    return slacks, delays, latency, uncertainty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--timing', required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--check', choices=('setup', 'hold'), default='setup')
    parser.add_argument('--slew', type=float, default=0.04, help='transition at the ports, ns')
    parser.add_argument('--clock-slew', type=float, help='transition at clk, ns (default --slew)')
    parser.add_argument('--load', type=float, default=0.010, help='external load of an output, pF')
    parser.add_argument('--inputs', nargs='+', default=[])
    parser.add_argument('--outputs', nargs='+', default=[])
    args = parser.parse_args()

    text, templates = read_liberty(args.lib)
    slacks, delays, latency, uncertainty = read_signoff(args.timing, 'clk', args.check)
    clock_slew = args.slew if args.clock_slew is None else args.clock_slew
    points = {'related_pin_transition': clock_slew, 'constrained_pin_transition': args.slew,
              'input_net_transition': clock_slew, 'total_output_net_capacitance': args.load}
    kinds = {'setup': ('setup', 'output'), 'hold': ('hold', 'min output')}[args.check]

    print(f'{"port":<14} {"arc":<10} {"budget":>7} {"slack":>7} {"sign-off":>9} {"model":>7} {"model-so":>9}')
    for kind, ports in zip(kinds, (args.inputs, args.outputs)):
        for port in ports:
            if port not in slacks or port not in delays:
                sys.exit(f'port_arcs: no sign-off slack or budget for {port}')
            if kind == 'setup':
                implied = args.period - uncertainty - delays[port] - slacks[port] - latency
            elif kind == 'output':
                implied = args.period - uncertainty - delays[port] - slacks[port] + latency
            elif kind == 'hold':
                implied = latency + delays[port] - uncertainty - slacks[port]
            else:
                implied = slacks[port] + latency + uncertainty - delays[port]
            model = model_arc(text, templates, port, kind, points)
            print(f'{port:<14} {kind:<10} {delays[port]:>7.3f} {slacks[port]:>7.3f} {implied:>9.3f} {model:>7.3f} {model - implied:>+9.3f}')
    print(f'{args.check}: reference latency {latency:.3f} ns, uncertainty {uncertainty} ns, period {args.period} ns, '
          f'port slew {args.slew} ns, clock slew {clock_slew} ns, load {args.load} pF')


if __name__ == '__main__':
    main()
