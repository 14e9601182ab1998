#!/usr/bin/env python3
"""Port arcs of a block's Liberty model against sign-off's port slacks at the same corner.

For an input, sign-off's slack s gives the setup that the model should carry:
T - uncertainty - input delay - s - L, where L is the clock's arrival at the reference pin
of the port budgets. For an output, the clock-to-output delay is
T - uncertainty - output delay - s + L. With --check hold, an input's hold is
L + input delay - uncertainty - s and an output's minimum clock-to-output delay is
s + L + uncertainty - output delay, the delays and uncertainty being the minimum and hold ones.
Sign-off lists an input only where it starts the worst path to some endpoint, so an input's
figure is a bound, not its worst path. With --session the inputs take instead the worst slack
and the transition of each port from a timer session on sign-off's files, while the outputs,
which are endpoints, keep the table's slacks.

Sign-off drives every input, clk included, with a cell whose delay into the port's net is part
of its paths, while a chip that times with the model adds its own driver's delay into the pin
capacitance of the model, which holds the block's wire. With --session each figure is also
given at the pins, without the delays of those drivers that the session reports.

The timing table gives that pin's latency midway between its early and late arrival, while
a setup path takes the late arrival and a hold path the early one. The midpoint is scaled by
the table's derate of that side, which is exact only when one early and one late derate cover
every cell and net.

An arc is on the safe side when the model asks at least sign-off's setup or hold, or gives at
least its clock-to-output delay, or at most its minimum one, the clock-to-output arcs taken with
the chip's derate of the block (--derate) and the figures at the pins with --session. The script
exits with 1 if any compared arc is on the other side, by the figures as printed.
"""
import argparse
import bisect
import math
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


def model_arc(text, templates, port, kind, points, clock):
    body = pin_body(text, port)
    if kind in ('output', 'min output'):
        # the model's load axis is the whole net, the wire inside the block included
        points = dict(points)
        points['total_output_net_capacitance'] += float(re.search(r'\bcapacitance : ([0-9.]+);', body).group(1))
    wanted = {'setup': 'setup_rising', 'hold': 'hold_rising', 'output': 'rising_edge', 'min output': 'rising_edge'}[kind]
    tables = ('rise_constraint', 'fall_constraint') if kind in ('setup', 'hold') else ('cell_rise', 'cell_fall')
    found = []
    for timing in re.split(r'timing\(\)\s*\{', body)[1:]:
        if f'timing_type : {wanted};' not in timing or f'related_pin : "{clock}";' not in timing:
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
        sys.exit(f'port_arcs: no{early} {wanted} arc of {port} against {clock} in the model')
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


def read_session(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) < 5 or fields[1] not in ('max', 'min'):
            sys.exit(f'port_arcs: {path}:{number}: not a port, side, slack, transition and drive')
        slack = None if fields[2] == 'none' else float(fields[2])
        ports[fields[0], fields[1]] = (slack, float(fields[3]), float(fields[4]))
    return ports


def span(values):
    values = sorted(values)
    return f'{values[0]:+.3f}' if len(values) == 1 else f'{values[0]:+.3f} to {values[-1]:+.3f}'


def safe_by(kind, model, figure, derate):
    if kind == 'output':
        return model * (1 + derate) - figure
    if kind == 'min output':
        return figure - model * (1 - derate)
    return model - figure


def print_groups(rows, derate):
    # the groups are worked out from the figures as printed, to the ps and without a negative
    # zero, so that they can be checked against the lines above
    groups = {}
    for port, kind, *values in rows:
        groups.setdefault((port.split('_')[0] + '_', kind), []).append([port, kind] + [round(value, 3) + 0.0 for value in values])
    print(f'\n{"group":<8} {"arc":<10} {"ports":>5}  {"worst port":<14} {"sign-off":>8} {"drives":>7} {"at pins":>8} '
          f'{"model":>7} {"model-pins":>10}  {"all ports":<16}  {"derated":<16}  {"margin":>6}')
    for (group, kind), members in groups.items():
        # the unsafe side is a model below sign-off, but above it at the minimum clock-to-output
        unsafe = 1 if kind == 'min output' else -1
        port, _, implied, drives, pins, model, difference = max(members, key=lambda row: unsafe * row[6])
        shortfall = unsafe * difference
        derated = ''
        if kind in ('output', 'min output'):
            shifted = [round(row[5] * (1 - unsafe * derate) - row[4], 3) + 0.0 for row in members]
            derated = span(shifted)
            shortfall = max(unsafe * value for value in shifted)
        # rounded up to 0.01 ns; a group within 3 ps on the safe side, the session's agreement
        # with sign-off, still gets 0.01 ns
        picoseconds = round(shortfall * 1000)
        margin = math.ceil(picoseconds / 10) / 100 if picoseconds > 0 else 0.01 if picoseconds >= -3 else 0
        print(f'{group:<8} {kind:<10} {len(members):>5}  {port:<14} {implied:>8.3f} {drives:>+7.3f} {pins:>8.3f} '
              f'{model:>7.3f} {difference:>+10.3f}  {span(row[6] for row in members):<16}  {derated:<16}  {margin:>6.2f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--timing', required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--clock', default='clk', help='clock of the budgets and of the model arcs')
    parser.add_argument('--check', choices=('setup', 'hold'), default='setup')
    parser.add_argument('--slew', type=float, default=0.04, help='transition at the ports, ns')
    parser.add_argument('--clock-slew', type=float, help="transition at the clock pin, ns (default the session's or --slew)")
    parser.add_argument('--load', type=float, default=0.010, help='external load of an output, pF')
    parser.add_argument('--inputs', nargs='+', default=[])
    parser.add_argument('--outputs', nargs='+', default=[])
    parser.add_argument('--session', help="a timer session's worst slack, transition and driver delay of each input and clock pin")
    parser.add_argument('--groups', action='store_true', help='add the worst port, the spread and the margin of each port group')
    parser.add_argument('--derate', type=float, default=0.05, help="the chip's derate of the block's clock-to-output arcs")
    args = parser.parse_args()

    text, templates = read_liberty(args.lib)
    slacks, delays, latency, uncertainty = read_signoff(args.timing, args.clock, args.check)
    side, other = {'setup': ('max', 'min'), 'hold': ('min', 'max')}[args.check]
    session = read_session(args.session) if args.session else {}
    clock_slew = args.slew if args.clock_slew is None else args.clock_slew
    if args.session:
        if (args.clock, side) not in session or (args.clock, other) not in session:
            sys.exit(f'port_arcs: no max and min lines of {args.clock} in {args.session}')
        # the clock pin's drive is launched on the check's own side and captured on the other
        launch, capture = session[args.clock, side][2], session[args.clock, other][2]
        if args.clock_slew is None:
            clock_slew = session[args.clock, side][1]
    points = {'related_pin_transition': clock_slew, 'constrained_pin_transition': args.slew,
              'input_net_transition': clock_slew, 'total_output_net_capacitance': args.load}
    kinds = {'setup': ('setup', 'output'), 'hold': ('hold', 'min output')}[args.check]

    pins = f' {"drives":>7} {"at pins":>8} {"model":>7} {"model-pins":>10}' if args.session else f' {"model":>7} {"model-so":>9}'
    print(f'{"port":<14} {"arc":<10} {"budget":>7} {"slack":>7} {"sign-off":>9}' + pins + f' {"safe by":>8}')
    rows = []
    margins = []
    for kind, ports in zip(kinds, (args.inputs, args.outputs)):
        for port in ports:
            slack, slew, drive = slacks.get(port), args.slew, 0.0
            if args.session and kind in ('setup', 'hold'):
                slack, slew, drive = session.get((port, side), (None, None, None))
            if slack is None or port not in delays:
                sys.exit(f'port_arcs: no sign-off slack or budget for {port}')
            if kind == 'setup':
                implied = args.period - uncertainty - delays[port] - slack - latency
            elif kind == 'output':
                implied = args.period - uncertainty - delays[port] - slack + latency
            elif kind == 'hold':
                implied = latency + delays[port] - uncertainty - slack
            else:
                implied = slack + latency + uncertainty - delays[port]
            model = model_arc(text, templates, port, kind, dict(points, constrained_pin_transition=slew), args.clock)
            drives = 0.0
            if args.session:
                drives = {'setup': capture - drive, 'hold': drive - capture}.get(kind, -launch)
            rows.append((port, kind, implied, drives, implied + drives, model, model - implied - drives))
            margin = round(safe_by(kind, model, implied + drives, args.derate), 3) + 0.0
            margins.append((margin, port, kind))
            line = f'{port:<14} {kind:<10} {delays[port]:>7.3f} {slack:>7.3f} {implied:>9.3f}'
            if args.session:
                print(line + f' {drives:>+7.3f} {implied + drives:>8.3f} {model:>7.3f} {model - implied - drives:>+10.3f} {margin:>+8.3f}')
            else:
                print(line + f' {model:>7.3f} {model - implied:>+9.3f} {margin:>+8.3f}')
    port_slew = 'from the session' if args.session else f'{args.slew} ns'
    print(f'{args.check}: {args.clock} reference latency {latency:.3f} ns, uncertainty {uncertainty} ns, period {args.period} ns, '
          f'port slew {port_slew}, clock slew {clock_slew} ns, load {args.load} pF')
    if args.groups:
        print_groups(rows, args.derate)

    if not margins:
        sys.exit('port_arcs: no port to compare')
    unsafe = sorted(entry for entry in margins if entry[0] < 0)
    least, port, kind = min(margins)
    where = 'at the pins' if args.session else "against sign-off's paths"
    print(f'\n{args.check}: {len(margins)} arcs {where}, clock-to-output derated by {args.derate:g}, '
          f'least margin {least:+.3f} ns ({port}, {kind})')
    if unsafe:
        names = ', '.join(f'{port} {kind} {margin:+.3f}' for margin, port, kind in unsafe)
        print(f'unsafe: {len(unsafe)} of {len(margins)} arcs: {names}')
        sys.exit(f'port_arcs: {len(unsafe)} of {len(margins)} {args.check} arcs on the unsafe side')
    print(f'safe: every one of {len(margins)} arcs')


if __name__ == '__main__':
    main()
