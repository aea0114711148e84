#!/usr/bin/env python3
"""usage: power_events.py CELL_LIB SIGNOFF_DIR... [--dump VCD PERIOD_NS]

Each SIGNOFF_DIR is the folder of one sign-off level, whose report.json, SRAM
Liberty (power/macro0.lib), activity (activity/activity.tcl) and per-instance
power (power/instances.tsv) are read.
"""

import json
import os
import re
import sys

VOLTAGE = 1.2
CLOCK_SLEW = 0.1
FLOP_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1")
GATE_CELL = "sg13g2_slgcp_1"
SRAM_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the core's instance path, empty where the core is the top
CORE_PATH = os.environ.get("CORE_PATH", "")


def sram_prefix(line):
    return f"{CORE_PATH}u_linebuf.g_line[{line}].u_sram.u_macro."


def sram_lines(activity):
    """Lines whose SRAM has activity, 0 to n-1."""
    found = sorted({int(m.group(1)) for key in activity
                    if (m := re.match(re.escape(CORE_PATH) + r"u_linebuf\.g_line\[(\d+)\]\.u_sram\.u_macro\.", key))})
    if not found or found != list(range(len(found))):
        raise EventError(f"SRAM lines {found} in the activity are not numbered from 0")
    return found


class EventError(Exception):
    pass


# liberty

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


class Stream:
    def __init__(self, text):
        self.items = tokens(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.items)
        return self.ahead

    def take(self):
        token = self.peek()
        self.ahead = None
        return token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


# A simple attribute may end at the line without its semicolon, as in the SRAM's own file.
def parse_group(stream, kind, args):
    group = Group(kind, args)
    while True:
        token = stream.take()
        if token == "}":
            return group
        if token == ";":
            continue
        name = token
        token = stream.take()
        if token == ":":
            group.attributes[name] = stream.take().strip('"')
            if stream.peek() == ";":
                stream.take()
        elif token == "(":
            values = []
            while (token := stream.take()) != ")":
                if token != ",":
                    values.append(token.strip('"'))
            if stream.peek() == "{":
                stream.take()
                group.groups.append(parse_group(stream, name, values))
            else:
                if stream.peek() == ";":
                    stream.take()
                group.attributes[name] = values
        else:
            raise EventError(f"unexpected {token!r} after {name}")


def cell_group(path, cell):
    text = open(path).read()
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        raise EventError(f"{path}: no cell {cell}")
    return parse_group(Stream(text[match.end():]), "cell", [cell])


def floats(values):
    return [float(value) for item in values for value in item.replace(",", " ").split()]


def table_value(table, slew, load=None):
    values = floats(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            raise EventError("a table without index holds more than one value")
        return values[0]
    first = floats(table.attributes["index_1"])
    if "index_2" not in table.attributes:
        return interpolate(first, values, slew)
    second = floats(table.attributes["index_2"])
    rows = [values[k * len(second):(k + 1) * len(second)] for k in range(len(first))]
    column = [interpolate(second, row, load) for row in rows]
    return interpolate(first, column, slew)


def interpolate(index, values, x):
    if len(index) != len(values):
        raise EventError("index and values differ in length")
    if x <= index[0]:
        k = 0
    elif x >= index[-1]:
        k = len(index) - 2
    else:
        k = max(i for i in range(len(index) - 1) if index[i] <= x)
    x0, x1 = index[k], index[k + 1]
    return values[k] + (values[k + 1] - values[k]) * (x - x0) / (x1 - x0)


def pin_groups(cell, name):
    found = [pin for pin in cell.find("pin") if pin.args[0] == name]
    for bus in cell.find("bus"):
        found += [pin for pin in bus.find("pin") if pin.args[0].split("[")[0] == name]
    if not found:
        raise EventError(f"{cell.args[0]} has no pin {name}")
    return found


def pin_powers(cell, name, related=None, slew=CLOCK_SLEW, load=0.005):
    """(when, rise energy, fall energy) in pJ of each internal_power group of a pin."""
    result = []
    for pin in pin_groups(cell, name):
        for power in pin.find("internal_power"):
            if power.attributes.get("related_pin", related) != related:
                continue
            energies = []
            for edge in ("rise_power", "fall_power"):
                tables = power.find(edge)
                energies.append(table_value(tables[0], slew, load) if tables else 0.0)
            result.append((power.attributes.get("when", ""), *energies))
        break
    return result


# when conditions, with every pin independent as the power check takes them

def probability(expression, duty):
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&|+()']", expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def alternatives():
        value = terms()
        while peek() in ("|", "+"):
            take()
            other = terms()
            value = 1 - (1 - value) * (1 - other)
        return value

    def terms():
        value = factor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "|", "+")):
            if peek() in ("*", "&"):
                take()
            value *= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = alternatives()
            if take() != ")":
                raise EventError(f"unbalanced {expression!r}")
        elif token in duty:
            value = duty[token]
        else:
            raise EventError(f"no duty for {token} in {expression!r}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    if not items:
        return 1.0
    value = alternatives()
    if position != len(items):
        raise EventError(f"cannot read {expression!r}")
    return value


def cycle_energy(powers, duty, toggles_per_cycle):
    """pJ per clock cycle of a pin that toggles this often, with its when conditions."""
    return sum((rise + fall) / 2 * toggles_per_cycle * probability(when, duty) for when, rise, fall in powers)


# sign-off data

def read_activity(path, pattern):
    found = {}
    line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for row in text:
            match = line.match(row.strip())
            if match and re.search(pattern, match.group(1)):
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not found:
        raise EventError(f"{path}: no activity for {pattern}")
    return found


def read_level(folder):
    report = json.load(open(os.path.join(folder, "report.json")))["figures"]
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"),
                             r"u_macro\.A_|_DFF|\.Q\)?$")
    instances = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as table:
        table.readline()
        for row in table:
            fields = row.rstrip("\n").split("\t")
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
    return report, activity, instances


def table(title, columns, rows):
    widths = [max(len(str(row[k])) for row in rows + [columns]) for k in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(value).ljust(width) if k == 0 else str(value).rjust(width)
                        for k, (value, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)
    print()


# SRAM

SRAM_PINS = ("A_MEN", "A_WEN", "A_REN")


def sram_energy(sram, duty, density, frequency):
    """pJ per cycle of one SRAM: clock edges under each condition, and its data,
    mask, address and control pins."""
    clock = cycle_energy(pin_powers(sram, "A_CLK", slew=CLOCK_SLEW), duty, 2.0)
    pins = 0.0
    for name, count in (("A_DIN", 64), ("A_BM", 64), ("A_ADDR", 9), ("A_MEN", 1), ("A_WEN", 1), ("A_REN", 1)):
        pins += count * cycle_energy(pin_powers(sram, name), duty, density.get(name, 0.0) / frequency)
    return clock, pins


UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def dump_duties(path, period_ns):
    """Duty and toggles per clock cycle of A_MEN, A_WEN and A_REN of each SRAM in a VCD."""
    names, scopes = {}, []
    step = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(\w+)", line)
                if not match:
                    raise EventError(f"{path}: cannot read {line.strip()!r}")
                step = int(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                lines = [scope for scope in scopes if scope.startswith("g_line[")]
                if scopes and scopes[-1] == "u_macro" and fields[4] in SRAM_PINS and lines:
                    names.setdefault(fields[3], []).append((int(lines[-1][7:-1]), fields[4]))
            elif line.startswith("$enddefinitions"):
                break
        if not names:
            raise EventError(f"{path}: no SRAM control pins")
        value = {code: "x" for code in names}
        high = {code: 0 for code in names}
        toggles = {code: 0 for code in names}
        now = 0
        for line in dump:
            if line.startswith("#"):
                later = int(line[1:])
                for code in names:
                    if value[code] == "1":
                        high[code] += later - now
                now = later
            elif line[0] in "01xz" and line[1:].strip() in names:
                code = line[1:].strip()
                if value[code] in "01" and line[0] in "01" and value[code] != line[0]:
                    toggles[code] += 1
                value[code] = line[0]
    if now == 0 or step is None:
        raise EventError(f"{path}: no time steps or no time scale")
    cycles = now * step / (period_ns * 1e-9)
    duties = {}
    for code, pins in names.items():
        for line, pin in pins:
            duties.setdefault(line, {})[pin] = (high[code] / now, toggles[code] / cycles)
    if sorted(duties) != list(range(len(duties))) or any(len(pins) != 3 for pins in duties.values()):
        raise EventError(f"{path}: not every SRAM has its three control pins")
    return duties


def main(arguments):
    if len(arguments) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    dump = None
    if "--dump" in arguments:
        at = arguments.index("--dump")
        dump = (arguments[at + 1], float(arguments[at + 2]))
        arguments = arguments[:at] + arguments[at + 3:]
    cell_lib, folders = arguments[0], arguments[1:]
    levels = [(folder, *read_level(folder)) for folder in folders]
    sram = cell_group(os.path.join(folders[0], "power", "macro0.lib"), SRAM_CELL)

    # energy of one rising clock edge under each condition of the SRAM
    rows = []
    for when, rise, fall in pin_powers(sram, "A_CLK"):
        rows.append((when, f"{rise:.3f}", f"{fall:.3f}"))
    table("SRAM clock edge energies (pJ)", ["condition", "rise", "fall"], rows)

    # the 2.1 SRAMs as annotated, and the rotating line buffer
    rows = []
    gains = []
    for folder, report, activity, instances in levels:
        frequency = 1e3 / report["period_ns"] * 1e6
        measured = report["macro_power_mw"]
        predicted = 0.0
        duties = []
        for line in sram_lines(activity):
            prefix = sram_prefix(line)
            duty = {name: activity[prefix + name][1] for name in SRAM_PINS}
            density = {name: activity[prefix + name][0] for name in SRAM_PINS}
            for bus in ("A_DIN", "A_BM", "A_ADDR"):
                bits = [value for key, value in activity.items() if key.startswith(prefix + bus + "[")]
                density[bus] = sum(value[0] for value in bits) / len(bits) if bits else 0.0
            clock, pins = sram_energy(sram, duty, density, frequency)
            predicted += (clock + pins) * frequency * 1e-9
            duties.append((duty, density))

        # each SRAM enabled in two cycles of a slot (one read, one write) now; with the
        # rotating buffer, read in one and written in one slot of four
        active = duties[0][0]["A_REN"] * 3
        rotating = 0.0
        for duty, density in duties:
            new_duty = {"A_REN": active / 3, "A_WEN": active / 12, "A_MEN": active * 5 / 12}
            new_density = dict(density)
            for name in SRAM_PINS:
                new_density[name] = density[name] * new_duty[name] / max(duty[name], 1e-12)
            clock, pins = sram_energy(sram, new_duty, new_density, frequency)
            rotating += (clock + pins) * frequency * 1e-9
        edges = pin_powers(sram, "A_CLK")
        read = cycle_energy(edges, {"A_MEN": 1.0, "A_REN": 1.0, "A_WEN": 0.0}, 2.0)
        write = cycle_energy(edges, {"A_MEN": 1.0, "A_REN": 0.0, "A_WEN": 1.0}, 2.0)
        events_now = (4 * read + 4 * write) / 3
        events_new = (4 * read + 1 * write) / 3
        rows.append((os.path.basename(folder), f"{frequency / 1e6:.1f}", f"{measured:.3f}", f"{predicted:.3f}",
                     f"{rotating:.3f}", f"{predicted - rotating:.3f}",
                     f"{(events_now - events_new) * active * frequency * 1e-9:.3f}"))
        gains.append((os.path.basename(folder), predicted - rotating))
    table("SRAM power (mW), all four", ["level", "MHz", "sign-off", "from duties", "rotating",
                                        "gain", "gain by event count"], rows)

    # another RTL's dump, with the data, mask and address pins as in 2.1
    if dump:
        measured = dump_duties(*dump)
        rows = []
        for folder, report, activity, instances in levels:
            frequency = 1e3 / report["period_ns"] * 1e6
            power = 0.0
            for line, pins in sorted(measured.items()):
                prefix = sram_prefix(line)
                duty = {name: pins[name][0] for name in SRAM_PINS}
                density = {name: pins[name][1] * frequency for name in SRAM_PINS}
                for bus in ("A_DIN", "A_BM", "A_ADDR"):
                    bits = [value for key, value in activity.items() if key.startswith(prefix + bus + "[")]
                    density[bus] = sum(value[0] for value in bits) / len(bits) if bits else 0.0
                clock, pin_energy = sram_energy(sram, duty, density, frequency)
                power += (clock + pin_energy) * frequency * 1e-9
            rows.append((os.path.basename(folder), f"{frequency / 1e6:.1f}", f"{report['macro_power_mw']:.3f}",
                         f"{power:.3f}", f"{report['macro_power_mw'] - power:.3f}"))
        duties = ", ".join(f"{line}: " + " ".join(f"{name} {pins[name][0]:.4f}" for name in SRAM_PINS)
                           for line, pins in sorted(measured.items()))
        print(f"Duties in {os.path.basename(dump[0])}: {duties}")
        print()
        table("SRAM power from the dump (mW), all four", ["level", "MHz", "sign-off 2.1", "predicted", "gain"], rows)

    # flip-flops and the clock gate
    duty = {"D": 0.5, "Q": 0.5, "SCD": 0.5, "SCE": 0.0, "RESET_B": 1.0, "GATE": 1.0, "CLK": 0.5,
            "GCLK": 0.5, "int_GATE": 1.0}
    rows = []
    energies = {}
    for name in FLOP_CELLS + (GATE_CELL,):
        cell = cell_group(cell_lib, name)
        clock_pin = pin_groups(cell, "CLK")[0]
        capacitance = float(clock_pin.attributes["capacitance"])
        internal = cycle_energy(pin_powers(cell, "CLK"), duty, 2.0)
        output = "GCLK" if name == GATE_CELL else "Q"
        per_toggle = cycle_energy(pin_powers(cell, output, related="CLK", load=0.005), duty, 1.0)
        energies[name] = (internal, capacitance * VOLTAGE ** 2, per_toggle, capacitance)
        rows.append((name, f"{internal * 1e3:.2f}", f"{capacitance * 1e3:.2f}",
                     f"{capacitance * VOLTAGE ** 2 * 1e3:.2f}", f"{per_toggle * 1e3:.2f}"))
    table(f"Clock pin energies per cycle (fJ), clock slew {CLOCK_SLEW} ns, output load 5 fF",
          ["cell", "clock pin internal", "clock pin fF", "clock net CV^2", "per output toggle"], rows)

    # the flip-flop class of 2.1
    flop_clock, flop_net, flop_toggle, _ = energies["sg13g2_sdfrbpq_1"]
    gate_clock, gate_net, gate_toggle, _ = energies[GATE_CELL]
    rows = []
    for folder, report, activity, instances in levels:
        frequency = 1e3 / report["period_ns"] * 1e6
        flops = [name for name, values in instances.items()
                 if values[0].startswith("sg13g2_sdfrbpq_") and not name.startswith("spare_")]
        measured = sum(instances[name][1] for name in flops) * 1e3
        q_density = [value[0] for key, value in activity.items() if key.endswith(".Q") and "_DFF" in key]
        toggles = sum(q_density) / len(q_density) / frequency if q_density else 0.0
        clock_part = len(flops) * flop_clock * frequency * 1e-9
        data_part = len(flops) * toggles * flop_toggle * frequency * 1e-9
        rows.append((os.path.basename(folder), len(flops), f"{toggles:.3f}", f"{measured:.3f}",
                     f"{clock_part:.3f}", f"{data_part:.3f}", f"{clock_part + data_part:.3f}"))
    table("Flip-flop internal power (mW)", ["level", "flops", "Q toggles per cycle", "sign-off internal",
                                           "clock pins", "Q toggles", "sum"], rows)

    # gating registers, at most eight to a gate; the line buffer's words load once in a
    # three-cycle slot, and each of the 32 FIFO entries takes one beat in 32
    rows = []
    for folder, report, activity, instances in levels:
        frequency = 1e3 / report["period_ns"] * 1e6
        active = activity[sram_prefix(0) + "A_REN"][1] * 3
        for label, count, gates, enabled in (("line buffer words", 700, 90, active / 3),
                                             ("output FIFO entries", 704, 96, active / 32)):
            saved = count * (1 - enabled) * (flop_clock + flop_net)
            spent = gates * (gate_clock + gate_net) + gates * enabled * gate_toggle * 2
            rows.append((label, os.path.basename(folder), count, f"{enabled:.3f}", gates,
                         f"{saved * frequency * 1e-9:.3f}", f"{spent * frequency * 1e-9:.3f}",
                         f"{(saved - spent) * frequency * 1e-9:.3f}"))
    table("Clock gating gains (mW)", ["registers", "level", "count", "duty", "gates", "saved", "spent", "gain"],
          rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (EventError, StopIteration, KeyError, ValueError) as error:
        print(f"power_events: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
