#!/usr/bin/env python3
"""Port arcs of a block's Liberty model against sign-off's port slacks at the same corner.

For an input, sign-off's slack s gives the setup that the model should carry:
T - uncertainty - input delay - s - L, where L is the clock latency at the reference pin
of the port budgets. For an output, the clock-to-output delay is
T - uncertainty - output delay - s + L. Sign-off lists an input only where it starts the
worst path to some endpoint, so an input's figure is a bound, not its worst path.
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
    if kind == 'output':
        # the model's load axis is the whole net, the wire inside the block included
        points = dict(points)
        points['total_output_net_capacitance'] += float(re.search(r'\bcapacitance : ([0-9.]+);', body).group(1))
    wanted = {'setup': 'setup_rising', 'output': 'rising_edge'}[kind]
    tables = ('rise_constraint', 'fall_constraint') if kind == 'setup' else ('cell_rise', 'cell_fall')
    found = []
    for timing in re.split(r'timing\(\)\s*\{', body)[1:]:
        if f'timing_type : {wanted};' not in timing or 'related_pin : "clk";' not in timing:
            continue
        for table in tables:
            value = table_value(timing, table, templates, points)
            if value is not None:
                found.append(value)
    if not found:
        sys.exit(f'port_arcs: no {wanted} arc of {port} against clk in the model')
    return max(found)


def read_signoff(path, clock):
    slacks = {}
    delays = {}
    latency = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'slack' and fields[1] == 'max' and fields[2] in ('setup', 'output setup'):
            slack = float(fields[4])
            for point in fields[5:7]:
                port = point.split('/')[0]
                if '/' not in point and (port not in slacks or slack < slacks[port]):
                    slacks[port] = slack
        elif fields[0] == 'sdc' and fields[1] in ('set_input_delay', 'set_output_delay') and '-max' in fields:
            if f'clocks:{clock}' in fields:
                delays[fields[-1].split(':', 1)[1]] = float(fields[2])
        elif fields[0] == 'reference' and fields[1] == clock:
            latency = float(fields[3])
    if latency is None:
        sys.exit(f'port_arcs: no reference latency of {clock} in {path}')
    return slacks, delays, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--timing', required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--uncertainty', type=float, default=0.3)
    parser.add_argument('--slew', type=float, default=0.04, help='transition at the ports, ns')
    parser.add_argument('--load', type=float, default=0.010, help='external load of an output, pF')
    parser.add_argument('--inputs', nargs='+', default=[])
    parser.add_argument('--outputs', nargs='+', default=[])
    args = parser.parse_args()

    text, templates = read_liberty(args.lib)
    slacks, delays, latency = read_signoff(args.timing, 'clk')
    points = {'related_pin_transition': args.slew, 'constrained_pin_transition': args.slew,
              'input_net_transition': args.slew, 'total_output_net_capacitance': args.load}

    print(f'{"port":<14} {"arc":<8} {"budget":>7} {"slack":>7} {"sign-off":>9} {"model":>7} {"model-so":>9}')
    for kind, ports in (('setup', args.inputs), ('output', args.outputs)):
        for port in ports:
            if port not in slacks or port not in delays:
                sys.exit(f'port_arcs: no sign-off slack or budget for {port}')
            if kind == 'setup':
                implied = args.period - args.uncertainty - delays[port] - slacks[port] - latency
            else:
                implied = args.period - args.uncertainty - delays[port] - slacks[port] + latency
            model = model_arc(text, templates, port, kind, points)
            print(f'{port:<14} {kind:<8} {delays[port]:>7.3f} {slacks[port]:>7.3f} {implied:>9.3f} {model:>7.3f} {model - implied:>+9.3f}')
    print(f'reference latency {latency:.3f} ns, period {args.period} ns, port slew {args.slew} ns, load {args.load} pF')


if __name__ == '__main__':
    main()
