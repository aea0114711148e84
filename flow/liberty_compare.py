import re
import sys

# Arcs and pin capacitances of the block's timing models in two hand-off folders, one
# line of counts and largest changes for each model, then the pins whose capacitance moved.

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                sys.exit(f"cannot read Liberty text at: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield quoted[1:-1] if quoted is not None else (mark or word)


def parse(stream, closing=None):
    # a group is (name, arguments, attributes, children)
    attributes = {}
    children = []
    for token in stream:
        if token == closing:
            return attributes, children
        name = token
        mark = next(stream)
        if mark == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token)
            attributes[name] = " ".join(value)
        elif mark == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token)
            after = next(stream)
            if after == "{":
                group_attributes, group_children = parse(stream, "}")
                children.append((name, arguments, group_attributes, group_children))
            else:
                if after != ";":
                    sys.exit(f"cannot read Liberty attribute {name} followed by {after}")
                attributes[name] = arguments
        else:
            sys.exit(f"cannot read Liberty attribute {name} {mark}")
    if closing:
        sys.exit("Liberty file ends inside a group")
    return attributes, children


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_model(path):
    _, children = parse(tokens(open(path).read()))
    if len(children) != 1 or children[0][0] != "library":
        sys.exit(f"{path}: no library group")
    _, _, units, library = children[0]
    if units.get("time_unit") != "1ns" or units.get("capacitive_load_unit") != ["1", "pF"]:
        sys.exit(f"{path}: units other than ns and pF")
    templates = {}
    for name, arguments, group_attributes, _ in library:
        if name == "lu_table_template":
            templates[arguments[0]] = [numbers(group_attributes.get(index, [])) for index in ("index_1", "index_2")]
    cells = [group for group in library if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    arcs = {}

    def read_pin(pin_name, pin_attributes, pin_children):
        pins[pin_name] = tuple(float(pin_attributes[key]) if key in pin_attributes else None
                               for key in ("rise_capacitance", "fall_capacitance"))
        for name, _, timing, tables in pin_children:
            if name != "timing":
                continue
            key = (pin_name, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", ""), timing.get("sdf_cond", ""))
            if key in arcs:
                sys.exit(f"{path}: two arcs {key}")
            arcs[key] = {}
            for table, arguments, table_attributes, _ in tables:
                if table not in TABLES:
                    continue
                indices = list(templates.get(arguments[0], [[], []])) if arguments else [[], []]
                for number, index in enumerate(("index_1", "index_2")):
                    if index in table_attributes:
                        indices[number] = numbers(table_attributes[index])
                arcs[key][table] = (indices, numbers(table_attributes["values"]))

    for name, arguments, group_attributes, group_children in cells[0][3]:
        if name == "pin":
            read_pin(arguments[0], group_attributes, group_children)
        elif name == "bus":
            for child, child_arguments, child_attributes, child_children in group_children:
                if child == "pin":
                    read_pin(child_arguments[0], child_attributes, child_children)
    if not pins or not arcs:
        sys.exit(f"{path}: no pins or no arcs read")
    return pins, arcs


def kind(key, table):
    timing_type = key[2]
    if table.endswith("transition"):
        return "transition"
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if table.endswith("constraint"):
        return "other constraint"
    return "delay"


def arc_name(key):
    pin, related, timing_type, _, condition = key
    return f"{related} -> {pin} {timing_type}{' early' if condition else ''}"


reference_dir, candidate_dir, *models = sys.argv[1:]
failed = False
capacitance_changes = {}
for model in models:
    old_pins, old_arcs = read_model(f"{reference_dir}/{model}")
    new_pins, new_arcs = read_model(f"{candidate_dir}/{model}")
    name = model.removesuffix(".lib")

    # arcs
    changed = 0
    beyond = {0.001: 0, 0.010: 0}
    reshaped = []
    largest = {}
    for key in sorted(set(old_arcs) & set(new_arcs)):
        moved = False
        worst = 0.0
        for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if table not in old_arcs[key] or table not in new_arcs[key]:
                reshaped.append(f"{arc_name(key)} {table}")
                moved = True
                continue
            (old_indices, old_values), (new_indices, new_values) = old_arcs[key][table], new_arcs[key][table]
            if len(old_values) != len(new_values):
                reshaped.append(f"{arc_name(key)} {table}")
                moved = True
                continue
            if old_indices != new_indices:
                moved = True
            change = max((new - old for old, new in zip(old_values, new_values)), key=abs)
            worst = max(worst, abs(change))
            if change != 0:
                moved = True
                group = kind(key, table)
                if abs(change) > abs(largest.get(group, (0,))[0]):
                    largest[group] = (change, arc_name(key), table)
        changed += moved
        for limit in beyond:
            beyond[limit] += worst > limit
    removed = len(set(old_arcs) - set(new_arcs))
    added = len(set(new_arcs) - set(old_arcs))
    print(f"{name}: {len(old_arcs)} arcs in {reference_dir}, {len(new_arcs)} in {candidate_dir}, "
          f"{changed} changed ({beyond[0.001]} by more than 1 ps, {beyond[0.010]} by more than 10 ps), "
          f"{added} added, {removed} removed")
    for group in ("delay", "setup", "hold", "transition", "other constraint"):
        if group in largest:
            change, arc, table = largest[group]
            print(f"  largest {group} change {change * 1000:+.1f} ps ({arc}, {table})")
        elif group in ("delay", "setup", "hold"):
            print(f"  largest {group} change none")
    for line in reshaped:
        print(f"  table shape changed: {line}")
    failed |= bool(reshaped or removed or added)

    # pin capacitance
    if set(old_pins) != set(new_pins):
        print(f"  pins differ: {sorted(set(old_pins) ^ set(new_pins))}")
        failed = True
    for pin in sorted(set(old_pins) & set(new_pins)):
        if old_pins[pin] != new_pins[pin]:
            capacitance_changes.setdefault((pin, old_pins[pin], new_pins[pin]), []).append(name.removeprefix("espalier_shp_"))

# the same change in several models is listed once
print("pin capacitance changes, rise and fall (fF):" if capacitance_changes else "pin capacitance changes: none")
for (pin, old, new), names in sorted(capacitance_changes.items()):
    if None in old + new:
        print(f"  {pin}: {old} -> {new} ({', '.join(names)})")
        continue
    print(f"  {pin}: rise {old[0] * 1000:.3f} -> {new[0] * 1000:.3f}, fall {old[1] * 1000:.3f} -> {new[1] * 1000:.3f} "
          f"({', '.join(names)})")
if failed:
    sys.exit("the models differ in their pins or in the shape of their arcs")
