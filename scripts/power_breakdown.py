#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_residual", "u_scheduler", "u_regen", "u_job_intake", "u_front_end", "u_status_queue",
         "u_config_sync", "u_config_ring", "u_sram_user", "u_sram_decision"]
RESET_SYNCS = {"u_reset_sync", "u_ring_reset_sync"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_sram|clk_tree_wait)")
PHYSICAL = re.compile(r"(fill|antenna|decap|tap)", re.I)
GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
BANK_MACRO = "u_residual.g_bank[{}].u_bank.u_sram.u_macro"
DECISION_MACRO = "u_sram_decision.u_macro"
USER_MACRO = "u_sram_user.u_macro"
FRONT_WORD = "u_front_end.front_valid"
FINGER_READ = "u_residual.u_finger_port.request_valid"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# inputs

def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} is missing")
    return figures


def read_workload(folder):
    path = folder / "activity" / "run.log"
    text = read_text(path)
    found = re.search(r"^workload: (\d+) passes from cycle (\d+) to (\d+) at (\d+) clocks a chip", text, re.M)
    if not found:
        fail(f"{path}: no workload line")
    passes, first, last, per_chip = (int(value) for value in found.groups())
    if passes == 0:
        fail(f"{path}: the workload ran no pass")
    statuses = re.search(r"\bstatuses (\d+);", text)
    if not statuses:
        fail(f"{path}: no count of status words")
    return {"passes": passes, "first": first, "last": last, "per_chip": per_chip, "jobs": int(statuses.group(1))}


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    pins = {}
    trailer = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if trailer or not line.strip():
            continue
        found = line_form.match(line)
        if not found:
            # the file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                trailer = True
                continue
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            density, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed figures: {line[:80]}")
        pins[found.group(1).replace("\\", "")] = (density, duty)
    if not pins:
        fail(f"{path}: no activity")
    return pins


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed row: {line[:80]}")
        try:
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: unparsed row: {line[:80]}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = read_text(path)
    tokens = re.findall(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][\w]+|\d+)|(\S)", text)
    tokens = [next(part for part in token if part) if any(token) else "" for token in tokens]
    position = 0
    ports = {}
    instances = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', found '{token}' (token {position})")
        return token

    def nets():
        token = take()
        if token == "{":
            found = []
            while True:
                found += nets()
                token = take()
                if token == "}":
                    return found
                if token != ",":
                    fail(f"{path}: bad concatenation near token {position}")
        if token in (")", ","):
            position_back()
            return []
        if re.match(r"\d", token):
            return [None]
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = 1 if high >= low else -1
            return [f"{token}[{bit}]" for bit in range(high, low - step, -step)]
        return [token]

    def position_back():
        nonlocal position
        position -= 1

    if "module" not in tokens:
        fail(f"{path}: no module")
    position = tokens.index("module")
    take("module")
    take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while take() == ",":
                names.append(take())
            if keyword != "wire":
                for name in names:
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[0], width[1] - step, -step):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled")
        cell, name = keyword, take()
        take("(")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{path}: unexpected '{token}' in instance {name}")
            pin = take()
            take("(")
            pins[pin] = nets()
            take(")")
        take(";")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances


# netlist graph

def is_output(cell, pin):
    return pin in OUTPUT_PINS


def build_graph(ports, instances):
    driver = {}
    sinks = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name)
        else:
            sinks[name].append(("port", name))
    outputs = defaultdict(bool)
    for name, (cell, pins) in instances.items():
        outputs[cell] |= any(is_output(cell, pin) for pin in pins)
    for cell, found in outputs.items():
        if not found and not PHYSICAL.search(cell):
            fail(f"netlist: no instance of {cell} has a known output pin")
    for name, (cell, pins) in instances.items():
        if PHYSICAL.search(cell):
            continue
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if is_output(cell, pin):
                    driver[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return driver, sinks


def group_of(name, cell):
    if PHYSICAL.search(cell):
        return "physical"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    return named_unit(name)


def named_unit(name):
    if "." not in name:
        return None
    top = name.split(".")[0]
    if top in RESET_SYNCS:
        return "reset synchronisers"
    return top


def attribute(instances, driver, sinks):
    # A flat cell takes the unit that most of its nearest named loads belong to, looking
    # through other flat cells, and a clock gate load counts for its own unit. A cell whose
    # loads reach no named cell takes the unit of its drivers the same way.
    named = {}
    for name, (cell, _) in instances.items():
        group = group_of(name, cell)
        if group in ("clock gates",):
            group = named_unit(name)
        named[name] = group
    flat = [name for name, group in named.items() if group is None]

    def outputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if is_output(cell, pin) for net in nets if net]

    def inputs(name):
        cell, pins = instances[name]
        return [net for pin, nets in pins.items() if not is_output(cell, pin) for net in nets if net]

    def resolve(neighbours):
        label = {}
        state = {}
        for start in flat:
            if start in label:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    votes = Counter()
                    for other in neighbours(name):
                        group = named.get(other)
                        if group and group != "physical":
                            votes[group] += 1
                        elif other in label and label[other]:
                            votes[label[other]] += 1
                    label[name] = min(votes, key=lambda group: (-votes[group], group)) if votes else None
                    state[name] = 2
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                for other in neighbours(name):
                    if named.get(other) is None and other in instances and not state.get(other):
                        stack.append((other, False))
        return label

    forward = resolve(lambda name: [sink for net in outputs(name) for sink, _ in sinks.get(net, ())])
    backward = resolve(lambda name: [driver[net][0] for net in inputs(name) if net in driver])
    result = {}
    for name in instances:
        cell = instances[name][0]
        group = group_of(name, cell)
        if group is None:
            group = forward.get(name) or backward.get(name) or "unattributed"
        result[name] = group
    return result


def clock_sources(instances, driver):
    memo = {}

    def source(net):
        seen = []
        while True:
            if net is None:
                result = "none"
                break
            if net in memo:
                result = memo[net]
                break
            seen.append(net)
            if net not in driver:
                result = "none"
                break
            name, pin = driver[net]
            if name == "port":
                result = pin
                break
            cell, pins = instances[name]
            if cell == "sg13g2_slgcp_1":
                result = "gated"
                break
            if cell.startswith("sg13g2_tie"):
                result = "tied"
                break
            data = [pin_nets for pin_name, pin_nets in pins.items() if pin_name in ("A", "CLK")]
            if len(data) != 1 or len(data[0]) != 1:
                result = f"logic ({cell})"
                break
            net = data[0][0]
        for visited in seen:
            memo[visited] = result
        return result

    return source


# tables

def table(headers, rows, aligns=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)

    def line(cells):
        return "  ".join(cell.ljust(width) if align == "l" else cell.rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule, ""])


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%"


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off power run")
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--netlist", type=Path, required=True, help="flat final netlist of the layout")
    parser.add_argument("--package", type=Path, default=Path(__file__).resolve().parent.parent / "rtl" / "ice_pkg.sv",
                        help="package that sets PULSE_TAPS")
    parser.add_argument("--top", type=int, default=25, help="register groups to list")
    arguments = parser.parse_args()
    folder = arguments.folder
    if not folder.is_dir():
        fail(f"{folder} is not a folder")

    figures = read_figures(folder)
    workload = read_workload(folder)
    activity = read_activity(folder)
    rows = read_instances(folder)
    ports, instances = read_netlist(arguments.netlist)
    taps = re.search(r"localparam int PULSE_TAPS = (\d+);", read_text(arguments.package))
    if not taps:
        fail(f"{arguments.package}: no PULSE_TAPS")
    taps = int(taps.group(1))

    logical = {name for name, row in rows.items() if not PHYSICAL.search(row[0])}
    missing = logical - set(instances)
    extra = set(instances) - set(rows)
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} instances only in the table "
             f"(first {sorted(missing)[:1]}), {len(extra)} only in the netlist (first {sorted(extra)[:1]})")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")

    def pin(name, pin_name):
        key = f"{name}.{pin_name}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    if "clk" not in activity:
        fail("no activity for the clk port")
    clock_hz = activity["clk"][0] / 2
    seconds = figures["workload_ns"] * 1e-9
    cycles = clock_hz * seconds
    passes = workload["passes"]
    out = []

    out.append(heading("Power by group"))
    total = figures["power_mw"]
    group_rows = [[label, f"{figures[key]:.3f}", share(figures[key], total)] for label, key in GROUPS]
    group_rows.append(["total", f"{total:.3f}", "100.0%"])
    group_rows.append(["of which leakage", f"{figures['leakage_power_mw']:.3f}", share(figures["leakage_power_mw"], total)])
    standard = total - figures["macro_power_mw"]
    group_rows.append(["standard cells (total less macros)", f"{standard:.3f}", share(standard, total)])
    out.append(table(["Group", "Power (mW)", "Share"], group_rows))
    table_total = sum(row[4] for row in rows.values()) * 1e3
    out.append(f"The instance table adds up to {table_total:.3f} mW against {total:.3f} mW in the report, "
               f"over {figures['workload_ns'] / 1e3:.1f} us of workload at {clock_hz / 1e6:.3f} MHz "
               f"({cycles:,.0f} cycles).\n")

    driver, sinks = build_graph(ports, instances)
    unit_of = attribute(instances, driver, sinks)
    for name, row in rows.items():
        if name not in instances:
            unit_of[name] = "physical"

    out.append(heading("Power by unit"))
    flat_names = {name for name, (cell, _) in instances.items() if group_of(name, cell) is None}
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, power) in rows.items():
        entry = by_unit[unit_of[name]]
        entry[0] += 1
        entry[1] += name in flat_names
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += power
        if cell.startswith("RM_"):
            entry[6] += power
    unit_rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][5]):
        unit_rows.append([unit, entry[0], entry[1], mw(entry[2]), mw(entry[3]), f"{entry[4] * 1e6:.2f}",
                          mw(entry[6]), mw(entry[5]), share(entry[5] * 1e3, table_total)])
    out.append(table(["Unit", "Instances", "Flat cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
                      "Macros (mW)", "Total (mW)", "Share"], unit_rows))
    out.append("Flat cells are the combinational and buffer cells without a hierarchical name. Each is given the "
               "unit that most of its nearest named loads belong to, looking through other flat cells, and a cell "
               "whose loads reach no named cell takes the unit of its drivers.\n")

    out.append(heading("Clock tree and registers"))
    tree = defaultdict(lambda: [0, 0.0])
    for name, (cell, *_, power) in rows.items():
        if unit_of[name] in ("clock tree", "clock gates"):
            key = (unit_of[name], cell)
            tree[key][0] += 1
            tree[key][1] += power
    tree_rows = [[group, cell, count, mw(power)] for (group, cell), (count, power) in sorted(tree.items())]
    tree_rows.append(["total", "", sum(value[0] for value in tree.values()), mw(sum(value[1] for value in tree.values()))])
    out.append(table(["Group", "Cell", "Count", "Power (mW)"], tree_rows, ["l", "l", "r", "r"]))

    source = clock_sources(instances, driver)
    flops = {}
    for name, (cell, pins) in instances.items():
        if "CLK" in pins and "df" in cell:
            clock_net = pins["CLK"][0] if pins["CLK"] else None
            origin = source(clock_net)
            density = pin(name, "CLK")[0] if clock_net else 0.0
            outputs = [output for output in ("Q", "Q_N") if pins.get(output) and pins[output][0]]
            changes = pin(name, outputs[0])[0] if outputs else None
            flops[name] = {"origin": origin, "clock": density, "changes": changes, "unit": unit_of[name]}
    every = 0.99 * 2 * clock_hz
    for flop in flops.values():
        if flop["origin"] == "clk":
            flop["kind"] = "clk, every cycle"
        elif flop["origin"] == "gated":
            flop["kind"] = "clk, behind a clock gate"
        elif flop["origin"] == "ring_clk":
            flop["kind"] = "ring_clk"
        elif flop["origin"] == "tied":
            flop["kind"] = "clock tied off (spares)"
        else:
            flop["kind"] = f"no clock ({flop['origin']})"
        flop["every"] = flop["clock"] >= every
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, flop in flops.items():
        entry = kinds[flop["kind"]]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += flop["clock"] / 2
        entry[3] += flop["every"]
    kind_rows = [[kind, entry[0], mw(entry[1]), f"{entry[2] / entry[0] / clock_hz:.3f}", entry[3]]
                 for kind, entry in sorted(kinds.items())]
    kind_rows.append(["all registers", len(flops), mw(sum(entry[1] for entry in kinds.values())), "", ""])
    out.append(table(["Registers by clock source", "Flops", "Power (mW)", "Clock edges a clk cycle",
                      "Clocked in 99% of cycles"], kind_rows))
    out.append("The clock source is found by tracing each register's clock pin back through the tree to the "
               "clk or ring_clk port or to a clock gate.\n")

    out.append(heading("SRAM accesses"))
    macros = [(BANK_MACRO.format(bank), "A", f"bank {bank}") for bank in range(8)]
    macros += [(DECISION_MACRO, "A", "decision, port A"), (DECISION_MACRO, "B", "decision, port B"),
               (USER_MACRO, "A", "user table")]
    counts = {}
    sram_rows = []
    for name, port, label in macros:
        if name not in instances:
            fail(f"netlist: no macro {name}")
        reads, writes, enabled = (pin(name, f"{port}_{pin_name}")[1] for pin_name in ("REN", "WEN", "MEN"))
        if pin(name, f"{port}_CLK")[0] < every:
            fail(f"{name}.{port}_CLK does not run every cycle")
        counts[label] = (reads * cycles, writes * cycles, (reads + writes - enabled) * cycles)
        sram_rows.append([label, f"{reads * clock_hz / 1e6:.3f}", f"{writes * clock_hz / 1e6:.3f}",
                          f"{reads:.5f}", f"{writes:.5f}", f"{reads * cycles:,.0f}", f"{writes * cycles:,.0f}",
                          f"{max(reads + writes - enabled, 0) * cycles:,.0f}",
                          f"{reads * cycles / passes:.2f}", f"{writes * cycles / passes:.2f}"])
    out.append(table(["Macro", "Reads (M/s)", "Writes (M/s)", "Reads a cycle", "Writes a cycle", "Reads",
                      "Writes", "Read with write", "Reads a pass", "Writes a pass"], sram_rows))

    # the count is duty times cycles, so every enable must settle once a cycle
    cone_ports = set()
    for name, port, _ in macros:
        pins = instances[name][1]
        stack = [net for pin_name in (f"{port}_REN", f"{port}_WEN", f"{port}_MEN") for net in pins[pin_name] if net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name_driving, _ = driver[net]
            if name_driving == "port":
                cone_ports.add(net)
                continue
            if name_driving in flops:
                continue
            cell, driving_pins = instances[name_driving]
            stack += [other for pin_name, nets in driving_pins.items() if not is_output(cell, pin_name)
                      for other in nets if other]
    if cone_ports:
        fail(f"a macro enable depends on ports without a register: {sorted(cone_ports)}")
    out.append(f"Every read, write and macro enable pin is a function of registers alone (its input cone in the "
               f"netlist ends at flip-flops and constants), so it holds one value through each cycle of the "
               f"zero-delay workload, and duty times the {cycles:,.0f} cycles of the run counts the accesses. "
               f"'Read with write' is the write-through of a read that meets its bank's write register "
               f"(read and write enables together). Per pass figures divide the whole run by its {passes} passes.\n")

    front = pin(next(iter(flop for flop in flops if flop.startswith(FRONT_WORD + "$") or flop == FRONT_WORD), None)
                or fail(f"netlist: no register {FRONT_WORD}"), "Q")[1] * cycles
    finger = pin(next(iter(flop for flop in flops if flop.startswith(FINGER_READ + "$") or flop == FINGER_READ), None)
                 or fail(f"netlist: no register {FINGER_READ}"), "Q")[1] * cycles
    samples = 2 * (2560 + taps - 1)
    words = sorted({((offset + samples - 1) >> 2) + 1 for offset in range(4)})
    bank_reads = sum(counts[f"bank {bank}"][0] for bank in range(8))
    bank_writes = sum(counts[f"bank {bank}"][1] for bank in range(8))
    jobs = workload["jobs"]
    per_chip = workload["per_chip"]
    minimum = f"{words[0]:,} to {words[-1]:,}" if len(words) > 1 else f"{words[0]:,}"
    need_rows = [
        ["banks, read", f"{bank_reads:,.0f}", f"{finger:,.0f} finger reads", f"{(bank_reads - finger) / passes:.2f}",
         minimum],
        ["banks, write", f"{bank_writes:,.0f}", f"{front:,.0f} antenna words", f"{(bank_writes - front) / passes:.2f}",
         minimum],
        ["decision, port A write", f"{counts['decision, port A'][1]:,.0f}", "",
         f"{counts['decision, port A'][1] / passes:.2f}", f"{16 * jobs / passes:.2f} (16 a job written)"],
        ["decision, port B read", f"{counts['decision, port B'][0]:,.0f}", "",
         f"{counts['decision, port B'][0] / passes:.2f}", "6 to 15 (by SF)"],
        ["user table, read", f"{counts['user table'][0]:,.0f}", "", f"{counts['user table'][0] / passes:.3f}",
         f"{jobs / passes:.3f} (1 a job)"],
        ["user table, write", f"{counts['user table'][1]:,.0f}", "256 after reset, 1 a setup message", "", ""],
    ]
    out.append(table(["Memory, access", "Run", "Not pass traffic", "Pass traffic a pass", "Minimum a pass"],
                     need_rows))
    out.append(f"Pass traffic is the run's count less the antenna words written (front end register) and the "
               f"finger reads taken (finger port request register), over the {passes} passes of "
               f"{jobs} jobs. The bench drives the finger reads every other cycle while the passes run and then "
               f"reads back the windows. A pass spans {minimum} words at PULSE_TAPS = {taps}. The decision reads "
               f"of a pass are 6 + the DPDCH words beyond the first (SF 8 reads 15, SF 128 and 256 read 6). "
               f"The front end writes {front / cycles * per_chip:.3f} words a chip period of {per_chip} cycles "
               f"over the whole run, which includes the fast fill before the workload.\n")

    out.append(heading("Registers that keep their value"))
    by_unit_flops = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    for flop in flops.values():
        if flop["clock"] <= 0 or flop["changes"] is None:
            continue
        entry = by_unit_flops[flop["unit"]]
        entry[0] += 1
        entry[1] += flop["clock"] / 2 * seconds
        entry[2] += flop["changes"] * seconds
        if flop["every"]:
            entry[3] += 1
            entry[4] += flop["clock"] / 2 * seconds
            entry[5] += flop["changes"] * seconds
    keep_rows = []
    for unit, entry in sorted(by_unit_flops.items(), key=lambda item: -item[1][1]):
        keep_rows.append([unit, entry[0], f"{entry[1] / 1e6:.2f}", share(entry[1] - entry[2], entry[1]),
                          entry[3], f"{entry[4] / 1e6:.2f}",
                          share(entry[4] - entry[5], entry[4]) if entry[4] else "none clocked"])
    sums = [sum(entry[index] for entry in by_unit_flops.values()) for index in range(6)]
    keep_rows.append(["all", sums[0], f"{sums[1] / 1e6:.2f}", share(sums[1] - sums[2], sums[1]), sums[3],
                      f"{sums[4] / 1e6:.2f}", share(sums[4] - sums[5], sums[4])])
    out.append(table(["Unit", "Flops", "Clocked (M flop cycles)", "Unchanged", "Every cycle", "Clocked (M)",
                      "Unchanged"], keep_rows))
    unclocked = Counter(flop["unit"] for flop in flops.values() if flop["clock"] <= 0 or flop["changes"] is None)
    left_out = ", ".join(f"{count} in {unit}" for unit, count in sorted(unclocked.items()))
    out.append(f"A register is clocked density(CLK) / 2 times a second and changes density(Q) times, one "
               f"transition a change. Flops with no clock edge in the run or no output load are left out "
               f"({left_out or 'none'}).\n")

    register_groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, flop in flops.items():
        if not flop["every"] or flop["changes"] is None:
            continue
        base = re.sub(r"\$_\w+$", "", name)
        base = re.sub(r"\[\d+\]$", "", base)
        entry = register_groups[base]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += flop["clock"] / 2
        entry[3] += flop["changes"]
    top_rows = [[base, entry[0], mw(entry[1]), share(entry[3], entry[2])]
                for base, entry in sorted(register_groups.items(), key=lambda item: -item[1][1])[:arguments.top]]
    out.append(table(["Register, clocked every cycle", "Bits", "Power (mW)", "Changed"], top_rows,
                     ["l", "r", "r", "r"]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
