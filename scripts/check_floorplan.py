#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the engine."""
import argparse
import json
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.04
ASPECT_TOLERANCE = 0.02
ALLOWED_ORIENTATIONS = {'N', 'FS'}
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
GRID_LAYERS = {'Metal5', 'TopMetal1'}
PIN_SIDES = {
    'wide': [
        (re.compile(r'^(job|stat)_'), 'west'),
        (re.compile(r'^fb_'), 'east'),
        (re.compile(r'^(ant_|ring_|scan_|clk$|rst_n$)'), 'south'),
    ],
    'deep': [
        (re.compile(r'^(job|stat)_'), 'west'),
        (re.compile(r'^fb_'), 'east'),
        (re.compile(r'^(ant_|ring_|scan_|clk$|rst_n$)'), 'south'),
    ],
    'tall': [
        (re.compile(r'^(job|stat)_'), 'north'),
        (re.compile(r'^fb_'), 'east'),
        (re.compile(r'^(ant_|ring_|scan_|clk$|rst_n$)'), 'south'),
    ],
}
BANK_MASTER = 'RM_IHPSG13_1P_1024x64_c2_bm_bist'
DECISION_MASTER = 'RM_IHPSG13_2P_512x32_c2_bm_bist'
USER_MASTER = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
CLK_CHAINS = 16
NON_CELLS = re.compile(r'sg13g2_(fill|decap)_')


def plain(name):
    return name.replace('\\', '')


def read_lef(paths):
    """Sizes and pin directions of every macro, and the units."""
    sizes, pins, classes = {}, defaultdict(dict), {}
    for path in paths:
        macro, pin = None, None
        for line in open(path, errors='replace'):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[0] == 'CLASS' and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION':
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == 'USE':
                if words[1] in ('POWER', 'GROUND'):
                    pins[macro][pin] = 'SUPPLY'
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins, classes


def sections(text):
    found = {}
    for match in re.finditer(r'^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1', text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = open(path, errors='replace').read()
    design = {}
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    design['units'] = units
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = tuple(int(value) / units for value in die.groups())
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, across, step_x))
    design['rows'] = rows
    parts = sections(text)
    for name in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
        if name not in parts:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")

    components = {}
    for entry in parts['COMPONENTS'].split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
        components[plain(match.group(1))] = {
            'master': match.group(2),
            'status': place.group(1) if place else 'UNPLACED',
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'orient': place.group(4) if place else None,
        }
    design['components'] = components

    pins = {}
    for entry in parts['PINS'].split(';\n'):
        match = re.search(r'-\s+(\S+)\s+\+ NET (\S+)', entry)
        if not match:
            continue
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        layers = re.findall(r'\+ LAYER (\S+)', entry)
        pins[plain(match.group(1))] = {
            'net': plain(match.group(2)),
            'special': '+ SPECIAL' in entry,
            'x': int(place.group(2)) / units if place else None,
            'y': int(place.group(3)) / units if place else None,
            'layers': layers,
        }
    design['pins'] = pins

    blockages = []
    for match in re.finditer(r'- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', parts.get('BLOCKAGES', '')):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    design['blockages'] = blockages

    nets = {}
    for entry in parts['NETS'].split(';\n'):
        match = re.search(r'-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)', entry)
        if not match:
            continue
        nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))]
    design['nets'] = nets

    special_layers = defaultdict(set)
    for entry in parts['SPECIALNETS'].split(';\n'):
        match = re.search(r'-\s+(\S+)', entry)
        if match:
            special_layers[plain(match.group(1))].update(re.findall(r'(?:ROUTED|NEW) (\S+) [1-9]\d*', entry))
    design['special_layers'] = special_layers
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def rule(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)


def box_of(component, sizes):
    width, height = sizes[component['master']]
    x, y = component['x'], component['y']
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(component, box):
    """The macro's signal pins lie on its lower edge in N and on its upper edge in FS."""
    x0, y0, x1, y1 = box
    if component['orient'] == 'N':
        return 'south', (x0, y0, x1, y0)
    return 'north', (x0, y1, x1, y1)


def tall_arrangement(macros, boxes, banks, memories, core_x0, core_x1, core_y1):
    """Banks in two groups of four, each group two rows facing one channel, in a west and an east column;
    the decision memory and the user table on the north edge facing south."""
    faults = []
    near = 50.0
    rows = {(0, 2): 'N', (4, 6): 'FS', (1, 3): 'N', (5, 7): 'FS'}
    for pair, orient in rows.items():
        west, east = (boxes[banks[index]] for index in pair)
        if any(macros[banks[index]]['orient'] != orient for index in pair):
            faults.append(f"banks {pair} are not {orient}")
        if abs(west[1] - east[1]) > 1e-3:
            faults.append(f"banks {pair} are not side by side")
        if west[0] - core_x0 > near or core_x1 - east[2] > near:
            faults.append(f"banks {pair} do not stand against the west and east edges")
    order = [boxes[banks[index]][1] for index in (0, 4, 1, 5)]
    if order != sorted(order, reverse=True):
        faults.append('the rows are not in the order 0 and 2, 4 and 6, 1 and 3, 5 and 7 from the north')
    for top, bottom in ((0, 4), (1, 5)):
        if boxes[banks[top]][1] <= boxes[banks[bottom]][3]:
            faults.append(f"no channel between banks {top} and {bottom}")
    lowest_bank_top = max(box[3] for box in (boxes[banks[index]] for index in range(8)))
    for name in memories:
        if macros[name]['orient'] != 'N' or core_y1 - boxes[name][3] > near or boxes[name][1] < lowest_bank_top:
            faults.append(f"{name} is not on the north edge facing south")
    return faults


def deep_arrangement(macros, boxes, banks, memories, core_x0, core_x1, core_y0, core_y1):
    """Two rows of four banks across a band, the even banks north facing south and the odd ones south facing
    north, two columns against each side edge and a free column between the pairs; the decision memory and
    the user table at the west end of the band."""
    faults = []
    near = 50.0
    for row, orient, edge in (((0, 2, 4, 6), 'N', 'north'), ((1, 3, 5, 7), 'FS', 'south')):
        row_boxes = [boxes[banks[index]] for index in row]
        if any(macros[banks[index]]['orient'] != orient for index in row):
            faults.append(f"banks {row} do not all face the band from the {edge} edge")
        if edge == 'north' and any(core_y1 - box[3] > near for box in row_boxes):
            faults.append(f"banks {row} are not on the north edge")
        if edge == 'south' and any(box[1] - core_y0 > near for box in row_boxes):
            faults.append(f"banks {row} are not on the south edge")
        if [box[0] for box in row_boxes] != sorted(box[0] for box in row_boxes):
            faults.append(f"banks {row} are not in order from the west")
        if row_boxes[0][0] - core_x0 > near or core_x1 - row_boxes[3][2] > near:
            faults.append(f"banks {row} do not reach the west and east edges")
        if row_boxes[2][0] - row_boxes[1][2] < 100:
            faults.append(f"banks {row} leave no middle column")
    band_y0 = max(boxes[banks[index]][3] for index in (1, 3, 5, 7))
    band_y1 = min(boxes[banks[index]][1] for index in (0, 2, 4, 6))
    second = boxes[banks[2]][0]
    for name in memories:
        box = boxes[name]
        if box[1] < band_y0 or box[3] > band_y1 or box[0] >= second:
            faults.append(f"{name} is not at the west end of the band")
    return faults


def check(design, settings, lef_sizes, lef_pins, lef_classes):
    result = Checker()
    components = design['components']
    rows = design['rows']
    units = design['units']
    if not rows:
        result.rule('outline', False, 'no rows')
        return result
    core_x0 = min(row[0] for row in rows) / units
    core_y0 = min(row[1] for row in rows) / units
    core_x1 = max(row[0] + row[2] * row[3] for row in rows) / units
    site_height = sorted({row[1] for row in rows})
    row_height = (site_height[1] - site_height[0]) / units if len(site_height) > 1 else 0
    core_y1 = max(row[1] for row in rows) / units + row_height
    core_w, core_h = core_x1 - core_x0, core_y1 - core_y0
    core_area = core_w * core_h

    unknown = sorted({c['master'] for c in components.values() if c['master'] not in lef_sizes})
    result.rule('views', not unknown, f"masters without LEF: {unknown[:5]}" if unknown else 'every master has a LEF view')

    # outline and utilization; the tall derivative is 1.6 times as tall as wide
    outline = settings.get('ICE_OUTLINE') or 'wide'
    if outline not in PIN_SIDES:
        raise SystemExit(f"check_floorplan: unknown outline {outline}")
    tall = outline == 'tall'
    bank_master = settings.get('ICE_BANK_MASTER') or BANK_MASTER
    aspect = core_h / core_w if tall else core_w / core_h
    target_aspect = float(settings['ICE_ASPECT'])
    result.rule('outline', abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE and (core_h > core_w if tall else core_w > core_h),
                f"core {core_w:.1f} x {core_h:.1f} um, {aspect:.3f}:1 {'tall' if tall else 'wide'} against {target_aspect}:1")
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = component['master']
        if master not in lef_sizes or NON_CELLS.match(master):
            continue
        width, height = lef_sizes[master]
        if lef_classes.get(master) == 'BLOCK':
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    target = float(settings['ICE_UTILIZATION'])
    result.rule('utilization', abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
                f"core {core_area / 1e6:.3f} mm2) against {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    # macros
    macros = {name: c for name, c in components.items() if lef_classes.get(c['master']) == 'BLOCK'}
    boxes = {name: box_of(c, lef_sizes) for name, c in macros.items()}
    bad_orient = [f"{name} {c['orient']}" for name, c in macros.items() if c['orient'] not in ALLOWED_ORIENTATIONS]
    result.rule('orientation', not bad_orient, 'macros in R0 or MX only' if not bad_orient else f"turned: {bad_orient}")
    unfixed = [name for name, c in macros.items() if c['status'] != 'FIXED']
    result.rule('macro_status', not unfixed, 'all macros fixed' if not unfixed else f"not fixed: {unfixed}")
    outside = [name for name, box in boxes.items()
               if box[0] < core_x0 or box[1] < core_y0 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6]
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    result.rule('macro_legal', not outside and not clashes,
                'inside the core and apart' if not outside and not clashes else f"outside {outside}, overlapping {clashes}")

    # bank arrangement
    index_pattern = re.compile(settings.get('ICE_BANK_INDEX', r'bank\[?([0-7])'))
    banks = {}
    for name, c in macros.items():
        if c['master'] == bank_master:
            match = index_pattern.search(name)
            if match:
                banks[int(match.group(1))] = name
    decision = [name for name, c in macros.items() if c['master'] == DECISION_MASTER]
    user = [name for name, c in macros.items() if c['master'] == USER_MASTER]
    arrangement = []
    if sorted(banks) != list(range(8)) or len(decision) != 1 or len(user) != 1:
        arrangement.append(f"banks {sorted(banks)}, {len(decision)} decision memories, {len(user)} user tables")
    elif outline == 'deep':
        arrangement += deep_arrangement(macros, boxes, banks, decision + user, core_x0, core_x1, core_y0, core_y1)
    elif tall:
        arrangement += tall_arrangement(macros, boxes, banks, decision + user, core_x0, core_x1, core_y1)
    else:
        near = 50.0
        for index in (0, 2, 4):
            c, box = macros[banks[index]], boxes[banks[index]]
            if c['orient'] != 'N' or core_y1 - box[3] > near:
                arrangement.append(f"bank {index} is not on the north edge facing south")
        for index in (1, 3, 5):
            c, box = macros[banks[index]], boxes[banks[index]]
            if c['orient'] != 'FS' or box[1] - core_y0 > near:
                arrangement.append(f"bank {index} is not on the south edge facing north")
        band_y0 = max(boxes[banks[i]][3] for i in (1, 3, 5))
        band_y1 = min(boxes[banks[i]][1] for i in (0, 2, 4))
        six, seven = boxes[banks[6]], boxes[banks[7]]
        if macros[banks[6]]['orient'] != 'FS' or macros[banks[7]]['orient'] != 'N':
            arrangement.append('bank 6 must face north and bank 7 south')
        if abs(six[1] - seven[1]) > 1e-3 or not (six[2] <= seven[0] or seven[2] <= six[0]):
            arrangement.append('banks 6 and 7 are not side by side')
        middle = (band_y0 + band_y1) / 2
        if abs((six[1] + six[3]) / 2 - middle) > near:
            arrangement.append('banks 6 and 7 are not in the middle of the band')
        west_limit = min(six[0], seven[0])
        for name in decision + user:
            if boxes[name][2] > west_limit or boxes[name][1] < band_y0 or boxes[name][3] > band_y1:
                arrangement.append(f"{name} is not at the west end of the band")
    result.rule('arrangement', not arrangement, 'banks, decision memory and user table as planned' if not arrangement else '; '.join(arrangement))

    # keep-outs and channels
    keepout = float(settings['ICE_KEEPOUT'])
    channel = float(settings['ICE_PIN_CHANNEL'])
    missing = []
    for name, box in boxes.items():
        want = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
        if not any(b[0] <= want[0] + 1e-3 and b[1] <= want[1] + 1e-3 and b[2] >= want[2] - 1e-3 and b[3] >= want[3] - 1e-3
                   for b in design['blockages']):
            missing.append(name)
    result.rule('keepout', not missing, f"{keepout} um placement keep-out round every macro" if not missing else f"no keep-out: {missing}")
    inside = []
    for name, c in components.items():
        if name in macros or c['x'] is None or c['master'] not in lef_sizes or NON_CELLS.match(c['master']):
            continue
        box = box_of(c, lef_sizes)
        for macro, mbox in boxes.items():
            if overlaps(box, (mbox[0] - keepout, mbox[1] - keepout, mbox[2] + keepout, mbox[3] + keepout)):
                inside.append(f"{name} at {macro}")
                break
    result.rule('keepout_cells', not inside, 'no cell inside a keep-out' if not inside else f"{len(inside)} cells, such as {inside[:3]}")
    narrow = []
    for name, c in macros.items():
        side, (x0, y0, x1, y1) = pin_edge(c, boxes[name])
        front = (x0, y0 - channel, x1, y0) if side == 'south' else (x0, y1, x1, y1 + channel)
        if front[1] < core_y0 - 1e-3 or front[3] > core_y1 + 1e-3:
            narrow.append(f"{name} faces the core edge")
        for other, obox in boxes.items():
            if other != name and overlaps(front, obox):
                narrow.append(f"{name} faces {other}")
    result.rule('channels', not narrow, f"{channel} um free in front of every macro's pins" if not narrow else '; '.join(narrow))

    # pins by prefix
    die_x0, die_y0, die_x1, die_y1 = design['die']
    wrong = []
    for name, pin in design['pins'].items():
        if pin['special']:
            continue
        base = name.split('[')[0]
        want = next((side for pattern, side in PIN_SIDES[outline] if pattern.search(base)), None)
        if pin['x'] is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {'west': pin['x'] - die_x0, 'east': die_x1 - pin['x'], 'south': pin['y'] - die_y0, 'north': die_y1 - pin['y']}
        side = min(distances, key=distances.get)
        if want is None or side != want:
            wrong.append(f"{name} on the {side} edge")
    result.rule('pin_sides', not wrong, 'every port on the edge of its prefix' if not wrong else f"{len(wrong)} ports, such as {wrong[:4]}")

    # supply pins and grid layers
    supply_pins = {name: pin for name, pin in design['pins'].items() if pin['special']}
    bad_supply = [name for name, pin in supply_pins.items() if set(pin['layers']) != {'TopMetal1'}]
    result.rule('supply_pins', supply_pins and not bad_supply,
                f"{sorted(supply_pins)} on TopMetal1" if supply_pins and not bad_supply else f"supply pins {sorted(supply_pins)}, off TopMetal1: {bad_supply}")
    grid_faults = []
    for net in ('VDD', 'VSS'):
        layers = design['special_layers'].get(net, set())
        straps = layers - {'Metal1'}
        if not GRID_LAYERS <= layers or not straps <= GRID_LAYERS:
            grid_faults.append(f"{net} on {sorted(layers)}")
    result.rule('grid', not grid_faults, 'rails on Metal1, straps on Metal5 and TopMetal1' if not grid_faults else '; '.join(grid_faults))

    # routing layers of the flow
    low, high = settings['MIN_ROUTING_LAYER'], settings['MAX_ROUTING_LAYER']
    layers_ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    result.rule('routing_layers', layers_ok and high == 'Metal5', f"signals from {low} to {high}")

    # scan chains
    drivers, loads = {}, defaultdict(list)
    pin_of_net = defaultdict(list)
    for name, pin in design['pins'].items():
        pin_of_net[pin['net']].append(name)
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            if inst == 'PIN':
                continue
            master = components.get(inst, {}).get('master')
            direction = lef_pins.get(master, {}).get(pin)
            if direction == 'OUTPUT':
                drivers[net] = (inst, pin)
            elif direction == 'INPUT':
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def follow(net, seen, inverted=False):
        """Next scan flop or scan output behind a net, through buffers and inverters, with the parity on the way."""
        for inst, pin in loads.get(net, []):
            master = components[inst]['master']
            if pin == 'SCD':
                return 'flop', inst, inverted
            through = 'X' if master.startswith('sg13g2_buf_') else 'Y' if master.startswith('sg13g2_inv_') else None
            if through and (inst, through) in net_of and inst not in seen:
                seen.add(inst)
                found = follow(net_of[(inst, through)], seen, inverted != (through == 'Y'))
                if found:
                    return found
        for name in pin_of_net.get(net, []):
            if name.startswith('scan_out['):
                return 'port', name, inverted
        return None

    scan_flops = {name for name, c in components.items() if 'SCD' in lef_pins.get(c['master'], {})}
    chains, chain_faults, visited = {}, [], set()
    for index in range(CLK_CHAINS + 1):
        port = f"scan_in[{index}]"
        if port not in design['pins']:
            chain_faults.append(f"no port {port}")
            continue
        net, length, end = design['pins'][port]['net'], 0, None
        while True:
            found = follow(net, set())
            if found is None:
                break
            kind, name, inverted = found
            if inverted:
                chain_faults.append(f"chain {index} inverts its data before {name}")
            if kind == 'port':
                end = name
                break
            if name in visited:
                chain_faults.append(f"chain {index} meets {name} twice")
                break
            visited.add(name)
            length += 1
            net = net_of.get((name, 'Q'))
            if net is None:
                break
        chains[index] = length
        if end != f"scan_out[{index}]":
            chain_faults.append(f"chain {index} ends at {end or 'nothing'} after {length} flops")
    unstitched = scan_flops - visited
    if unstitched:
        chain_faults.append(f"{len(unstitched)} scan flops on no chain, such as {sorted(unstitched)[:3]}")
    clk_lengths = [chains.get(index, 0) for index in range(CLK_CHAINS)]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        chain_faults.append(f"clk chains unbalanced: {min(clk_lengths)} to {max(clk_lengths)} flops")
    target_chains = int(settings['ICE_SCAN_CHAINS']) + 1
    result.rule('scan_chains', not chain_faults and len(chains) == target_chains,
                f"{len(chains)} chains, clk {min(clk_lengths)} to {max(clk_lengths)} flops, ring_clk {chains.get(CLK_CHAINS, 0)}, "
                f"{len(scan_flops)} scan flops" if not chain_faults else '; '.join(chain_faults[:4]))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--report')
    args = parser.parse_args()
    settings = json.load(open(args.settings))
    needed = ['MIN_ROUTING_LAYER', 'MAX_ROUTING_LAYER', 'ICE_UTILIZATION', 'ICE_ASPECT', 'ICE_PIN_CHANNEL', 'ICE_KEEPOUT', 'ICE_SCAN_CHAINS']
    absent = [key for key in needed if not settings.get(key)]
    if absent:
        raise SystemExit(f"check_floorplan: settings lack {absent}")
    sizes, pins, classes = read_lef(args.lef)
    result = check(read_def(args.def_file), settings, sizes, pins, classes)
    text = '\n'.join(result.lines)
    print(text)
    if args.report:
        with open(args.report, 'w') as report:
            report.write(text + '\n')
    if result.failures:
        print(f"check_floorplan: FAIL ({', '.join(result.failures)})")
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
