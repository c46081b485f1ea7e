#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# RELEASE TERMS
CAPACITANCE_FACTOR = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}
WIRE_ESTIMATE_FACTOR = 1.10
TOLERANCE = 1e-6
LIBERTY_FILES = [f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}{suffix}"
                 for vt in ("RVT", "LVT", "SLVT") for corner in ("SS", "TT", "FF")
                 for family, date, suffix in (("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                                              ("SIMPLE", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"),
                                              ("SEQ", "220123", ".lib"))]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def exact(new, old, factor):
    if old == 0.0:
        return new == 0.0
    return abs(new / old - factor) <= TOLERANCE * factor


# LAYER RC
def layer_rc(text):
    figures = {}
    for line in text.splitlines():
        match = re.match(r"\s*set_(layer|wire)_rc\s+(.*)", line)
        if not match:
            continue
        words = match.group(2).split()
        key = None
        if match.group(1) == "wire" and words and words[0] in ("-signal", "-clock"):
            key = "wire " + words[0]
            words = words[1:]
        if len(words) % 2:
            raise ValueError(f"unparsed line: {line}")
        options = dict(zip(words[::2], words[1::2]))
        if key is None:
            key = options.get("-layer") or "via " + options.get("-via", "?")
        figures[key] = {name: float(value) for name, value in options.items() if name in ("-resistance", "-capacitance")}
    return figures


def check_layer_rc(kit, failures):
    installed = layer_rc(read(os.path.join(PLATFORM, "setRC.tcl")))
    updated = layer_rc(read(os.path.join(kit, "setRC.tcl")))
    if set(installed) != set(updated):
        failures.append(f"setRC.tcl: entries differ: {sorted(set(installed) ^ set(updated))}")
    for layer in CAPACITANCE_FACTOR:
        if layer not in installed:
            failures.append(f"setRC.tcl: installed kit has no {layer}")
    checked = 0
    for key, old in installed.items():
        new = updated.get(key)
        if new is None:
            continue
        if key in CAPACITANCE_FACTOR or key.startswith("wire "):
            factor = CAPACITANCE_FACTOR.get(key, WIRE_ESTIMATE_FACTOR)
        else:
            factor = 1.0
        if "-capacitance" in old and not exact(new.get("-capacitance", -1.0), old["-capacitance"], factor):
            failures.append(f"setRC.tcl {key}: capacitance {new.get('-capacitance')} is not {factor} x "
                            f"{old['-capacitance']}")
        if "-resistance" in old and new.get("-resistance") != old["-resistance"]:
            failures.append(f"setRC.tcl {key}: resistance changed")
        checked += 1
    return checked


# EXTRACTION RULES
def routing_levels():
    layers = []
    current = None
    with open(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current not in layers:
                layers.append(current)
    return layers


def check_rules(kit, failures):
    old_lines = read(os.path.join(PLATFORM, "rcx_patterns.rules")).splitlines()
    new_lines = read(os.path.join(kit, "rcx_patterns.rules")).splitlines()
    if len(old_lines) != len(new_lines):
        failures.append(f"rcx_patterns.rules: {len(new_lines)} lines where the kit has {len(old_lines)}")
        return 0
    layers = routing_levels()
    factor = None
    table = None
    checked = 0
    scaled_layers = set()
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        header = re.match(r"Metal\s+(\d+)\s+(\w+)", old)
        old_fields = old.split()
        if header:
            layer = layers[int(header.group(1)) - 1]
            table = header.group(2)
            factor = 1.0 if table == "RESOVER" else CAPACITANCE_FACTOR.get(layer, 1.0)
            if factor != 1.0:
                scaled_layers.add(layer)
        if len(old_fields) == 4 and all(re.fullmatch(r"[-0-9.eE+]+", field) for field in old_fields):
            new_fields = new.split()
            try:
                old_values = [float(field) for field in old_fields]
                new_values = [float(field) for field in new_fields]
            except ValueError:
                failures.append(f"rcx_patterns.rules line {number}: unparsed '{new}'")
                continue
            if len(new_values) != 4 or new_values[0] != old_values[0] or new_values[3] != old_values[3]:
                failures.append(f"rcx_patterns.rules line {number}: distance or resistance changed")
            for column in (1, 2):
                if not exact(new_values[column], old_values[column], factor):
                    failures.append(f"rcx_patterns.rules line {number} ({table}): column {column + 1} is "
                                    f"{new_values[column]}, not {factor} x {old_values[column]}")
            checked += 1
        elif old != new:
            failures.append(f"rcx_patterns.rules line {number}: '{new}' differs from the kit's '{old}'")
    if scaled_layers != set(CAPACITANCE_FACTOR):
        failures.append(f"rcx_patterns.rules: capacitance tables found for {sorted(scaled_layers)} only")
    return checked


# BANNED CELLS
# Found again here with rules of their own: the rating in the name, and for AOI and OAI shapes a search for three
# inputs that together switch the output where no two of them do.
def rating(name):
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_[A-Z]+$", name)
    if not match:
        return None
    return float((match.group(1) or "0") + "." + (match.group(2) or "0"))


def truth_rows(inputs, expression):
    code = compile(expression.replace("!", " not ").replace("*", " and ").replace("+", " or "), "function", "eval")
    return {bits: bool(eval(code, {}, dict(zip(inputs, bits)))) for bits in itertools.product((0, 1), repeat=len(inputs))}


def has_three_input_group(inputs, expression):
    count = len(inputs)
    if count < 4:
        return False
    rows = truth_rows(inputs, expression)
    # An inverting unate cell only: raising any input never raises the output.
    for bits, value in rows.items():
        for index in range(count):
            if not bits[index] and value < rows[bits[:index] + (1,) + bits[index + 1:]]:
                return False

    def pattern(active, level):
        return tuple(level if index in active else 1 - level for index in range(count))

    for subset in itertools.combinations(range(count), 3):
        pairs = list(itertools.combinations(subset, 2))
        # AOI: the three high and the rest low pull the output low, and no two of them do.
        if rows[pattern((), 1)] and not rows[pattern(subset, 1)] and all(rows[pattern(pair, 1)] for pair in pairs):
            return True
        # OAI: the three low and the rest high pull the output high, and no two of them do.
        if not rows[pattern((), 0)] and rows[pattern(subset, 0)] and not any(rows[pattern(pair, 0)] for pair in pairs):
            return True
    return False


def liberty_cells(text):
    cells = {}
    for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?([^)\"\s]+)\"?\s*\)\s*\{", text):
        cells[match.group(1)] = match.end()
    return cells


def cell_logic(text, start):
    end = text.find("\n  cell (", start)
    body = text[start:end if end > 0 else len(text)]
    if re.search(r"(?m)^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", body):
        return None
    inputs = sorted(set(re.findall(r"pin\s*\((\w+)\)\s*\{\s*direction\s*:\s*input", body)))
    functions = re.findall(r"direction\s*:\s*output\s*;\s*function\s*:\s*\"([^\"]*)\"", body)
    dont_use = re.search(r"dont_use\s*:\s*true", body) is not None
    return inputs, functions, dont_use


def check_liberty(kit, failures):
    banned_found = set()
    usable_total = 0
    for file_name in LIBERTY_FILES:
        installed_path = os.path.join(PLATFORM, "lib", "NLDM", file_name)
        updated_path = os.path.join(kit, "lib", file_name)
        if not os.path.exists(updated_path):
            failures.append(f"{file_name}: missing from the kit")
            continue
        installed = read(installed_path)
        updated = read(updated_path)
        installed_cells = liberty_cells(installed)
        updated_cells = liberty_cells(updated)
        expected = set()
        for name, start in installed_cells.items():
            logic = cell_logic(installed, start)
            fractional = rating(name) is not None and rating(name) < 1.0 and logic is not None and logic[1]
            grouped = logic is not None and len(logic[1]) == 1 and has_three_input_group(logic[0], logic[1][0])
            if fractional or grouped:
                banned_found.add(name)
            else:
                expected.add(name)
        usable = set()
        for name, start in updated_cells.items():
            logic = cell_logic(updated, start)
            if logic is None or not logic[2]:
                usable.add(name)
        for name in sorted(usable & banned_found):
            failures.append(f"{file_name}: banned cell {name} is usable")
        for name in sorted(expected - set(updated_cells)):
            failures.append(f"{file_name}: allowed cell {name} is missing")
        for name in sorted(set(updated_cells) - set(installed_cells)):
            failures.append(f"{file_name}: cell {name} is not in the installed kit")
        usable_total += len(usable)
    return banned_found, usable_total


def check_lists(kit, banned_found, failures):
    listed = set()
    with open(os.path.join(kit, "banned_cells.txt")) as handle:
        for line in handle:
            if line.strip():
                listed.add(line.split()[0])
    for name in sorted(banned_found - listed):
        failures.append(f"banned_cells.txt: {name} is missing")
    for name in sorted(listed - banned_found):
        failures.append(f"banned_cells.txt: {name} is listed but allowed")
    text = read(os.path.join(kit, "replacements.tcl"))
    replaced = set(re.findall(r"set kit_replacement\((\S+)\)", text))
    for name in sorted(listed - replaced):
        failures.append(f"replacements.tcl: no replacement for {name}")
    for master in sorted(set(re.findall(r"\{(\w+_ASAP7_75t_[A-Z]+) \{", text)) & banned_found):
        failures.append(f"replacements.tcl: replacement uses banned cell {master}")


def run(kit):
    failures = []
    rc = check_layer_rc(kit, failures)
    rows = check_rules(kit, failures)
    banned_found, usable = check_liberty(kit, failures)
    check_lists(kit, banned_found, failures)
    print(f"layer RC entries {rc}, extraction rows {rows}, Liberty files {len(LIBERTY_FILES)}, "
          f"usable cells {usable}, banned cells {len(banned_found)}")
    return failures


# SELF-TEST
# Each fault goes into its own copy of the kit, and the check must fail on every copy.
def selftest(kit, work):
    faults = {
        "M4 capacitance scaled by 1.07": ("setRC.tcl", r"(-layer M4 .*-capacitance )(\S+)",
                                          lambda match: match.group(1) + format(float(match.group(2)) / 1.06 * 1.07, ".9g")),
        "one M2 table row left unscaled": ("rcx_patterns.rules", None, None),
        "NAND2xp33 left in the SS RVT Liberty": ("lib", None, None),
    }
    missed = []
    for label, (target, pattern, replacement) in faults.items():
        copy = os.path.join(work, re.sub(r"\W+", "_", label))
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(kit, copy, ignore=shutil.ignore_patterns("selftest"))
        if target == "setRC.tcl":
            path = os.path.join(copy, target)
            text = read(path)
            with open(path, "w") as handle:
                handle.write(re.sub(pattern, replacement, text, count=1))
        elif target == "rcx_patterns.rules":
            path = os.path.join(copy, target)
            lines = read(path).splitlines()
            installed = read(os.path.join(PLATFORM, "rcx_patterns.rules")).splitlines()
            start = next(index for index, line in enumerate(lines) if line.startswith("Metal 2 OVER 0"))
            row = start + 2
            lines[row] = installed[row]
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        else:
            name = "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
            installed = read(os.path.join(PLATFORM, "lib", "NLDM", name))
            start = installed.index("  cell (NAND2xp33_ASAP7_75t_R)")
            end = installed.index("  cell (", start + 10)
            updated_path = os.path.join(copy, "lib", name)
            updated = read(updated_path)
            position = updated.index("  cell (NAND2x1_ASAP7_75t_R)")
            with gzip.open(updated_path, "wt") as handle:
                handle.write(updated[:position] + installed[start:end] + updated[position:])
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--kit", copy], capture_output=True, text=True)
        first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), "")
        if result.returncode == 0:
            missed.append(label)
            print(f"selftest: {label}: the check passed (missed)")
        else:
            print(f"selftest: {label}: the check failed as it should ({first})")
        shutil.rmtree(copy, ignore_errors=True)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit_update")
    parser.add_argument("--selftest", help="folder for the faulty copies")
    options = parser.parse_args()
    if options.selftest:
        os.makedirs(options.selftest, exist_ok=True)
        missed = selftest(options.kit, options.selftest)
        print(f"kit update check self-test: {len(missed)} faults missed")
        sys.exit(1 if missed else 0)
    try:
        failures = run(options.kit)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL the check could not run: {error}")
        sys.exit(1)
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"kit update check: {len(failures)} failures")
        sys.exit(1)
    print("kit update check: pass")


if __name__ == "__main__":
    main()
