#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

# LIBRARIES THE FLOW AND SIGN-OFF READ
FAMILIES = [("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz"), ("SIMPLE", "211120", ".lib.gz"),
            ("INVBUF", "220122", ".lib.gz"), ("SEQ", "220123", ".lib")]
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]

# RELEASE CHANGES
CAP_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}
# The generic wire estimates stand for no single layer. They take the larger factor, so that placement-stage
# estimates stay on the pessimistic side.
WIRE_ESTIMATE_SCALE = 1.10


def liberty_path(family, vt, corner):
    name, date, suffix = family
    return os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{name}_{vt}_{corner}_nldm_{date}{suffix}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "wt") as handle:
        handle.write(text)


# LIBERTY GROUPS
def group_end(text, open_brace):
    depth = 0
    position = open_brace
    while True:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise ValueError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
            if depth == 0:
                return position


def groups(text, kind):
    """Yields (name, start, end, body) of each group of this kind at the outer level of text."""
    pattern = re.compile(r"(?m)^[ \t]*" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = group_end(text, match.end() - 1)
        yield match.group(1).strip(), match.start(), end, text[match.end():end - 1]
        position = end


def numbers(string):
    return [float(item) for item in string.replace("\\", "").replace('"', "").split(",") if item.strip()]


# BOOLEAN FUNCTIONS
# A function is a truth table held as an integer over the rows of its ordered inputs.
def variable_table(index, count):
    table = 0
    for row in range(1 << count):
        if row >> index & 1:
            table |= 1 << row
    return table


def parse_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!*&+|^()']|[01]", expression)
    mask = (1 << (1 << len(inputs))) - 1
    tables = {name: variable_table(index, len(inputs)) for index, name in enumerate(inputs)}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ~primary() & mask
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        elif token in tables:
            value = tables[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = ~value & mask
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return value


def cofactors(table, index, count):
    low = high = 0
    for row in range(1 << count):
        if not row >> index & 1:
            low |= (table >> row & 1) << row
            high |= (table >> (row | 1 << index) & 1) << row
    return low, high


def positive_unate(table, count):
    for index in range(count):
        low, high = cofactors(table, index, count)
        if low & ~high:
            return False
    return True


def minimal_sets(count, accept):
    found = []
    for size in range(1, count + 1):
        for subset in itertools.combinations(range(count), size):
            if any(set(smaller) <= set(subset) for smaller in found):
                continue
            if accept(subset):
                found.append(subset)
    return found


def two_level_groups(table, count):
    """Groups of an inverting two-level cell: ('sop', terms) for AOI, NAND, NOR and INV shapes,
    ('pos', clauses) for OAI shapes. Either is None when the shape does not hold."""
    mask = (1 << (1 << count)) - 1
    complement = ~table & mask
    if count == 0 or not positive_unate(complement, count):
        return None, None
    literal = [variable_table(index, count) for index in range(count)]

    def product(subset):
        value = mask
        for index in subset:
            value &= literal[index]
        return value

    def union(subset):
        value = 0
        for index in subset:
            value |= literal[index]
        return value

    terms = minimal_sets(count, lambda subset: product(subset) & ~complement & mask == 0)
    clauses = minimal_sets(count, lambda subset: complement & ~union(subset) & mask == 0)

    def disjoint_cover(sets, combine):
        used = [index for subset in sets for index in subset]
        if len(used) != len(set(used)) or sorted(used) != list(range(count)):
            return None
        return sets if combine(sets) == complement else None

    sop = disjoint_cover(terms, lambda sets: _reduce_or([product(subset) for subset in sets]))
    pos = disjoint_cover(clauses, lambda sets: _reduce_and([union(subset) for subset in sets], mask))
    return sop, pos


def _reduce_or(values):
    result = 0
    for value in values:
        result |= value
    return result


def _reduce_and(values, mask):
    result = mask
    for value in values:
        result &= value
    return result


# CELLS
DRIVE_LABEL = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_[A-Z]+$")


def drive_label(name):
    match = DRIVE_LABEL.search(name)
    if not match:
        return None
    whole = match.group(1) or "0"
    fraction = match.group(2) or "0"
    return float(f"{whole}.{fraction}")


def parse_cells(text):
    cells = {}
    library_body = next(groups(text, "library"))[3]
    for name, _, _, body in groups(library_body, "cell"):
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        pins = {}
        for pin_name, _, _, pin_body in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            slopes = {"cell_rise": [], "cell_fall": []}
            for table in re.finditer(r"(cell_rise|cell_fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                                     r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", pin_body):
                loads = numbers(table.group(3))
                first_row = numbers(re.findall(r"\"([^\"]*)\"", table.group(4))[0])
                slopes[table.group(1)].append((first_row[-1] - first_row[-2]) / (loads[-1] - loads[-2]))
            pins[pin_name] = {
                "direction": direction.group(1) if direction else "",
                "function": function.group(1) if function else None,
                "rise_slope": min(slopes["cell_rise"]) if slopes["cell_rise"] else None,
                "fall_slope": min(slopes["cell_fall"]) if slopes["cell_fall"] else None,
            }
        sequential = bool(re.search(r"(?m)^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
        cells[name] = {"area": float(area.group(1)) if area else 0.0, "pins": pins, "sequential": sequential}
    return cells


def describe(name, cell, reference):
    """Drive label, measured drive against INVx1 and logic shape of one cell."""
    inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "output")
    measured = None
    for pin in outputs:
        data = cell["pins"][pin]
        if data["rise_slope"] and data["fall_slope"]:
            rise = reference["rise_slope"] / data["rise_slope"]
            fall = reference["fall_slope"] / data["fall_slope"]
            strength = 2.0 / (1.0 / rise + 1.0 / fall)
            measured = strength if measured is None else min(measured, strength)
    functions = {}
    combinational = not cell["sequential"] and bool(outputs)
    for pin in outputs:
        expression = cell["pins"][pin]["function"]
        if expression is None:
            combinational = False
            continue
        try:
            functions[pin] = parse_function(expression, inputs)
        except KeyError:
            combinational = False
    shape = None
    buffered_shape = None
    if combinational and len(outputs) == 1 and inputs:
        mask = (1 << (1 << len(inputs))) - 1
        sop, pos = two_level_groups(functions[outputs[0]], len(inputs))
        shape = {"sop": sop, "pos": pos}
        sop, pos = two_level_groups(~functions[outputs[0]] & mask, len(inputs))
        buffered_shape = {"sop": sop, "pos": pos}
    return {
        "name": name, "area": cell["area"], "inputs": inputs, "outputs": outputs,
        "label": drive_label(name), "measured": measured, "combinational": combinational,
        "functions": functions, "shape": shape, "buffered_shape": buffered_shape,
    }


def aoi_groups(info, key="shape"):
    """Input groups of an AOI or OAI cell, or None for any other cell. NAND, NOR and INV are left out:
    they have a single group or only single inputs."""
    shape = info[key]
    if not shape:
        return None
    for kind in ("sop", "pos"):
        sets = shape[kind]
        if sets and len(sets) >= 2 and max(len(subset) for subset in sets) >= 2:
            return kind, [[info["inputs"][index] for index in subset] for subset in sets]
    return None


def classify(info):
    classes = []
    if info["label"] is not None and info["outputs"] and info["label"] < 1.0:
        classes.append("fractional")
    shape = aoi_groups(info)
    if shape and max(len(group) for group in shape[1]) >= 3:
        classes.append("three_input_group")
    return classes


# REPLACEMENTS
# A replacement is a list of cells, each (master, {pin: signal}). A signal is a pin of the banned cell or an
# internal net "@N".
class Catalog:
    def __init__(self, infos, banned, vt_suffix, dont_use):
        self.cells = []
        for info in infos.values():
            if info["name"] in banned or not info["combinational"] or any(
                    re.fullmatch(pattern.replace("*", ".*"), info["name"]) for pattern in dont_use):
                continue
            # AO and OA cells with a three-input group are an AOI or OAI with an inverter behind it, so
            # they would bring the banned stack back.
            buffered = aoi_groups(info, "buffered_shape") if info["buffered_shape"] else None
            if buffered and max(len(group) for group in buffered[1]) >= 3:
                continue
            if not info["name"].endswith("_ASAP7_75t_" + vt_suffix):
                continue
            self.cells.append(info)
        self.cells.sort(key=lambda info: (info["area"], info["name"]))
        self.single = [info for info in self.cells if len(info["outputs"]) == 1]

    def gate(self, kind, width):
        """Smallest allowed AND or OR of this many inputs."""
        count = 1 << width
        target = (1 << count) - 1 if kind == "or" else 0
        for info in self.single:
            if len(info["inputs"]) != width:
                continue
            table = info["functions"][info["outputs"][0]]
            if kind == "and" and table == 1 << (count - 1):
                return info
            if kind == "or" and table == target - 1:
                return info
        return None


def direct_match(target, catalog):
    """An allowed cell with the same function on some pairing of the pins, smallest area first."""
    width = len(target["inputs"])
    if width > 6:
        return None
    for info in catalog.cells:
        if len(info["inputs"]) != width or len(info["outputs"]) != len(target["outputs"]):
            continue
        for order in itertools.permutations(range(width)):
            pin_map = {info["inputs"][index]: target["inputs"][order[index]] for index in range(width)}
            for output_order in itertools.permutations(target["outputs"]):
                if all(permuted(info["functions"][ours], info["inputs"], pin_map, target["inputs"])
                       == target["functions"][theirs] for ours, theirs in zip(info["outputs"], output_order)):
                    pins = dict(pin_map)
                    pins.update(dict(zip(info["outputs"], output_order)))
                    return [(info["name"], pins)]
    return None


def permuted(table, cell_inputs, pin_map, target_inputs):
    """The cell's function re-expressed over the target's inputs."""
    count = len(target_inputs)
    result = 0
    for row in range(1 << count):
        cell_row = 0
        for index, pin in enumerate(cell_inputs):
            if row >> target_inputs.index(pin_map[pin]) & 1:
                cell_row |= 1 << index
        if table >> cell_row & 1:
            result |= 1 << row
    return result


def group_collapse(target, catalog, kind):
    """AOI (sop) or OAI (pos) rebuilt from full-drive cells. Groups that no allowed cell takes are replaced
    by an AND or OR cell, largest group first, until an allowed inverting cell matches the rest."""
    sets = target["shape"][kind] if target["shape"] else None
    if not sets:
        return None
    groups_left = [[target["inputs"][index] for index in subset] for subset in sets]
    inner = "and" if kind == "sop" else "or"
    cells = []
    internal = 0
    while True:
        signature = sorted(len(group) for group in groups_left)
        for info in catalog.single:
            shape = info["shape"]
            if not shape or not shape[kind]:
                continue
            if sorted(len(subset) for subset in shape[kind]) != signature:
                continue
            pins = {}
            free = sorted(groups_left, key=len)
            for subset in sorted(shape[kind], key=len):
                group = next(group for group in free if len(group) == len(subset))
                free.remove(group)
                for index, signal in zip(subset, group):
                    pins[info["inputs"][index]] = signal
            pins[info["outputs"][0]] = target["outputs"][0]
            return cells + [(info["name"], pins)]
        wide = [group for group in groups_left if len(group) >= 2]
        if wide:
            group = max(wide, key=len)
            gate = catalog.gate(inner, len(group))
        else:
            group = groups_left[:2]
            group = [signal for pair in group for signal in pair]
            gate = catalog.gate("or" if inner == "and" else "and", 2)
            if gate is None:
                return None
            groups_left = groups_left[2:]
            net = f"@{internal}"
            internal += 1
            cells.append((gate["name"], dict(zip(gate["inputs"], group)) | {gate["outputs"][0]: net}))
            groups_left.append([net])
            continue
        if gate is None:
            return None
        net = f"@{internal}"
        internal += 1
        cells.append((gate["name"], dict(zip(gate["inputs"], group)) | {gate["outputs"][0]: net}))
        groups_left.remove(group)
        groups_left.append([net])


def distinct(cells):
    """The smallest cell of each function, in area order."""
    seen = set()
    kept = []
    for info in cells:
        key = (tuple(info["inputs"]), info["functions"][info["outputs"][0]])
        if key not in seen:
            seen.add(key)
            kept.append(info)
    return kept


def two_cell_match(target, catalog):
    """An inner and an outer allowed cell whose composition gives the target's single output."""
    inputs = target["inputs"]
    count = len(inputs)
    if count > 5 or len(target["outputs"]) != 1:
        return None
    rows = 1 << count
    mask = (1 << rows) - 1
    goal = target["functions"][target["outputs"][0]]
    literal = [variable_table(index, count) for index in range(count)]

    def compose(info, signals):
        """Function of a cell whose pins carry these tables."""
        table = info["functions"][info["outputs"][0]]
        result = 0
        for row in range(rows):
            cell_row = 0
            for index, signal in enumerate(signals):
                if signal >> row & 1:
                    cell_row |= 1 << index
            if table >> cell_row & 1:
                result |= 1 << row
        return result

    inner_options = {}
    for info in distinct(catalog.single):
        width = len(info["inputs"])
        if width > count:
            continue
        for chosen in itertools.permutations(range(count), width):
            table = compose(info, [literal[index] for index in chosen])
            if table not in inner_options or inner_options[table][0]["area"] > info["area"]:
                inner_options[table] = (info, chosen)
    best = None
    for outer in distinct(catalog.single):
        width = len(outer["inputs"])
        for slot in range(width):
            for chosen in itertools.permutations(range(count), width - 1):
                signals = [literal[index] for index in chosen]
                low = compose(outer, signals[:slot] + [0] + signals[slot:])
                high = compose(outer, signals[:slot] + [mask] + signals[slot:])
                care = (low ^ high) & mask
                if (low ^ goal) & ~care & mask:
                    continue
                # Where the inner output matters, it must be 1 exactly where a high input gives the goal.
                required = ~(high ^ goal) & care
                for table, (inner, inner_chosen) in inner_options.items():
                    if (table ^ required) & care or len(set(chosen) | set(inner_chosen)) != count:
                        continue
                    area = inner["area"] + outer["area"]
                    if best is not None and area >= best[0]:
                        continue
                    inner_pins = {pin: inputs[index] for pin, index in zip(inner["inputs"], inner_chosen)}
                    inner_pins[inner["outputs"][0]] = "@0"
                    others = iter(chosen)
                    outer_pins = {pin: ("@0" if index == slot else inputs[next(others)])
                                  for index, pin in enumerate(outer["inputs"])}
                    outer_pins[outer["outputs"][0]] = target["outputs"][0]
                    best = (area, [(inner["name"], inner_pins), (outer["name"], outer_pins)])
    return best[1] if best else None


def per_output(target, catalog):
    """A cell with several outputs, rebuilt one output at a time."""
    cells = []
    for number, output in enumerate(target["outputs"]):
        sop, pos = two_level_groups(target["functions"][output], len(target["inputs"]))
        single = dict(target, outputs=[output], functions={output: target["functions"][output]},
                      shape={"sop": sop, "pos": pos})
        found = replace(single, catalog)
        if found is None:
            return None
        for master, pins in found:
            cells.append((master, {pin: (f"@{number}_{signal[1:]}" if signal.startswith("@") else signal)
                                   for pin, signal in pins.items()}))
    return cells


def replace(target, catalog):
    found = direct_match(target, catalog)
    if found:
        return found
    if len(target["outputs"]) > 1:
        return per_output(target, catalog)
    options = [option for option in (group_collapse(target, catalog, "sop"), group_collapse(target, catalog, "pos"),
                                     two_cell_match(target, catalog)) if option]
    if not options:
        return None
    lookup = {info["name"]: info for info in catalog.cells}
    return min(options, key=lambda cells: (sum(lookup[master]["area"] for master, _ in cells), len(cells)))


def verify(target, cells, infos):
    """Simulates a replacement over every input row against the banned cell's functions."""
    count = len(target["inputs"])
    for row in range(1 << count):
        values = {pin: row >> index & 1 for index, pin in enumerate(target["inputs"])}
        pending = list(cells)
        while pending:
            progress = False
            for master, pins in list(pending):
                info = infos[master]
                if not all(pins[pin] in values for pin in info["inputs"]):
                    continue
                cell_row = sum(values[pins[pin]] << index for index, pin in enumerate(info["inputs"]))
                for output in info["outputs"]:
                    if output in pins:
                        values[pins[output]] = info["functions"][output] >> cell_row & 1
                pending.remove((master, pins))
                progress = True
            if not progress:
                return False
        for output in target["outputs"]:
            if values.get(output) != target["functions"][output] >> row & 1:
                return False
    return True


# LIBERTY OUT
def strip_cells(text, banned):
    pieces = []
    position = 0
    library_match = re.search(r"(?m)^\s*library\s*\(", text)
    body_start = text.index("{", library_match.start()) + 1
    body = text[body_start:]
    removed = 0
    for name, start, end, _ in groups(body, "cell"):
        if name in banned:
            pieces.append(body[position:start])
            position = end
            removed += 1
    pieces.append(body[position:])
    return text[:body_start] + "".join(pieces), removed


# LAYER RC
def routing_layers(path):
    layers = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and current not in layers:
                layers.append(current)
    return layers


def scale_set_rc(text):
    lines = []
    for line in text.splitlines():
        layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
        wire = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b", line)
        factor = None
        if layer and layer.group(1) in CAP_SCALE:
            factor = CAP_SCALE[layer.group(1)]
        elif wire:
            factor = WIRE_ESTIMATE_SCALE
        if factor is not None:
            line = re.sub(r"(-capacitance\s+)(\S+)",
                          lambda match: match.group(1) + format(float(match.group(2)) * factor, ".9g"), line)
        lines.append(line)
    return "\n".join(lines) + "\n"


def scale_rules(text, layers):
    """Coupling and fringe columns of every capacitance table of M1 to M7. Resistance tables stay."""
    out = []
    scale = None
    for line in text.splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer = layers[int(header.group(1)) - 1] if int(header.group(1)) <= len(layers) else None
            table = header.group(2)
            scale = CAP_SCALE.get(layer) if table != "RESOVER" else None
        elif scale is not None and re.fullmatch(r"\s*[-0-9.eE+]+(\s+[-0-9.eE+]+){3}\s*", line):
            fields = line.split()
            fields[1] = format(float(fields[1]) * scale, ".9g")
            fields[2] = format(float(fields[2]) * scale, ".9g")
            line = " ".join(fields)
        out.append(line)
    return "\n".join(out) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--dont-use", default="DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* DFFHQN* DFFLQN*",
                        help="the flow's own dont_use patterns, kept out of the replacements")
    options = parser.parse_args()
    out = options.out
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    dont_use = options.dont_use.split()

    # BANNED CELLS BY VT
    banned = {}
    report = []
    counts = {}
    descriptions = {}
    for vt, suffix in VTS.items():
        per_corner = {}
        for corner in CORNERS:
            cells = {}
            for family in FAMILIES:
                cells.update(parse_cells(read_text(liberty_path(family, vt, corner))))
            reference = cells[f"INVx1_ASAP7_75t_{suffix}"]["pins"]["Y"]
            infos = {name: describe(name, cell, reference) for name, cell in cells.items()}
            per_corner[corner] = {name: classify(info) for name, info in infos.items()}
            if corner == "SS":
                descriptions[vt] = infos
        first = per_corner["SS"]
        for corner in CORNERS[1:]:
            if {name for name, classes in per_corner[corner].items() if classes} != \
                    {name for name, classes in first.items() if classes}:
                sys.exit(f"kit_update: the {vt} {corner} Liberty bans other cells than SS")
        for name, classes in first.items():
            if classes:
                banned[name] = classes
        for key in ("fractional", "three_input_group"):
            counts[(vt, key)] = sum(1 for classes in first.values() if key in classes)
        counts[(vt, "both")] = sum(1 for classes in first.values() if len(classes) == 2)
        counts[(vt, "total")] = sum(1 for classes in first.values() if classes)
        counts[(vt, "library")] = len(first)

    print(f"{'Vt':<6}{'cells':>7}{'fractional':>12}{'3-in group':>12}{'both':>7}{'banned':>8}")
    for vt in VTS:
        print(f"{vt:<6}{counts[(vt, 'library')]:>7}{counts[(vt, 'fractional')]:>12}"
              f"{counts[(vt, 'three_input_group')]:>12}{counts[(vt, 'both')]:>7}{counts[(vt, 'total')]:>8}")

    # Drive labels and the tables disagree for a few cells. The label is the kit's rating and decides.
    for vt in VTS:
        for name, info in sorted(descriptions[vt].items()):
            if info["measured"] is None or info["label"] is None:
                continue
            fractional = "fractional" in banned.get(name, [])
            if fractional != (info["measured"] < 0.95):
                report.append(f"note {name}: label x{info['label']:g}, measured drive {info['measured']:.2f} of INVx1")

    # REPLACEMENTS
    replacements = {}
    for vt, suffix in VTS.items():
        infos = descriptions[vt]
        catalog = Catalog(infos, banned, suffix, dont_use)
        for name in sorted(banned):
            if not name.endswith("_ASAP7_75t_" + suffix):
                continue
            target = infos[name]
            cells = replace(target, catalog) if target["combinational"] else None
            if cells is None or not verify(target, cells, infos):
                sys.exit(f"kit_update: no verified replacement for {name}")
            if any(master in banned for master, _ in cells):
                sys.exit(f"kit_update: replacement of {name} uses a banned cell")
            replacements[name] = cells

    # LIBERTY BY CORNER
    written = 0
    for vt in VTS:
        for corner in CORNERS:
            for family in FAMILIES:
                source = liberty_path(family, vt, corner)
                text, removed = strip_cells(read_text(source), banned)
                write_text(os.path.join(out, "lib", os.path.basename(source)), text)
                written += 1

    # LAYER RC AND EXTRACTION RULES
    with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
        set_rc = scale_set_rc(handle.read())
    with open(os.path.join(out, "setRC.tcl"), "w") as handle:
        handle.write(set_rc)
    layers = routing_layers(TECH_LEF)
    with open(os.path.join(PLATFORM, "rcx_patterns.rules")) as handle:
        rules = scale_rules(handle.read(), layers)
    with open(os.path.join(out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)

    # LISTS FOR THE ECO AND THE CHECKS
    with open(os.path.join(out, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned):
            vt = next(vt for vt, suffix in VTS.items() if name.endswith("_ASAP7_75t_" + suffix))
            info = descriptions[vt][name]
            shape = aoi_groups(info)
            group_text = "-" if not shape else ("AOI " if shape[0] == "sop" else "OAI ") + \
                "+".join(str(len(group)) for group in shape[1])
            measured = "-" if info["measured"] is None else f"{info['measured']:.2f}"
            handle.write(f"{name} {','.join(banned[name])} label={info['label']:g} measured={measured} "
                         f"groups={group_text}\n")
    with open(os.path.join(out, "replacements.tcl"), "w") as handle:
        for name, cells in sorted(replacements.items()):
            body = " ".join("{" + master + " {" + " ".join(f"{pin} {signal}" for pin, signal in pins.items()) + "}}"
                            for master, pins in cells)
            handle.write(f"set kit_replacement({name}) {{{body}}}\n")
    with open(os.path.join(out, "replacements.json"), "w") as handle:
        json.dump({name: [[master, pins] for master, pins in cells] for name, cells in replacements.items()},
                  handle, indent=1, sort_keys=True)
    summary = {
        "counts": {f"{vt}:{key}": value for (vt, key), value in counts.items()},
        "cap_scale": CAP_SCALE,
        "wire_estimate_scale": WIRE_ESTIMATE_SCALE,
        "liberty_files": written,
        "routing_layers": layers,
    }
    with open(os.path.join(out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    with open(os.path.join(out, "notes.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"{len(banned)} banned cells, {len(replacements)} replacements, {written} Liberty files, "
          f"extraction rules and layer RC in {out}")
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
