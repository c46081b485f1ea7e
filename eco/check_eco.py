#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_cells(path):
    """Instance name to master, from a flat netlist as write_verilog gives it."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ValueError(f"{path}: no instances found")
    return cells


def def_layout(path):
    """Die area and each component's master, status, location and orientation."""
    die = None
    components = {}
    in_components = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.split(";")[0].split()[1:]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    words = entry.split()
                    if words[0] == "-":
                        placement = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
                        components[words[1].replace("\\", "")] = (words[2], placement.groups() if placement else None)
                    entry = ""
    if die is None or not components:
        raise ValueError(f"{path}: no DIEAREA or COMPONENTS")
    return die, components


def run(options):
    failures = []
    banned = set()
    with open(options.banned) as handle:
        for line in handle:
            if line.strip():
                banned.add(line.split()[0])
    if not banned:
        raise ValueError(f"{options.banned}: empty")

    # BANNED CELLS
    final = netlist_cells(options.netlist)
    found = collections.Counter(master for master in final.values() if master in banned)
    for master, count in found.most_common():
        failures.append(f"{count} instances of banned cell {master}")

    # CHANGES AGAINST THE FROZEN NETLIST
    if options.frozen_netlist:
        frozen = netlist_cells(options.frozen_netlist)
        added = [name for name in final if name not in frozen]
        removed = [name for name in frozen if name not in final]
        resized = [name for name in final if name in frozen and final[name] != frozen[name]]
        print(f"instances: {len(frozen)} frozen, {len(final)} final; {len(added)} added, {len(removed)} removed, "
              f"{len(resized)} resized")
        kinds = collections.Counter(final[name] for name in added)
        print("added by master: " + ", ".join(f"{master} {count}" for master, count in kinds.most_common(8)))

    # MACROS AND OUTLINE
    frozen_die, frozen_components = def_layout(options.frozen_def)
    final_die, final_components = def_layout(options.final_def)
    if frozen_die != final_die:
        failures.append(f"die area {' '.join(final_die)} differs from the frozen {' '.join(frozen_die)}")
    macros = [name for name, (master, _) in frozen_components.items() if master in options.macro]
    if not macros:
        failures.append(f"the frozen layout holds none of the macros {options.macro}")
    for name in macros:
        if name not in final_components:
            failures.append(f"macro {name} is missing")
        elif final_components[name] != frozen_components[name]:
            failures.append(f"macro {name}: {final_components[name]} where the frozen layout has {frozen_components[name]}")
    extra = [name for name, (master, _) in final_components.items() if master in options.macro and name not in macros]
    for name in extra:
        failures.append(f"macro {name} is not in the frozen layout")
    print(f"macros compared: {len(macros)}; banned instances: {sum(found.values())}")
    return failures


# SELF-TEST
# The frozen netlist still holds banned cells, and a copy of the final DEF gets one macro moved by one site.
def selftest(options):
    missed = []
    with tempfile.TemporaryDirectory() as work:
        moved_def = os.path.join(work, "moved.def")
        with open(options.final_def) as source, open(moved_def, "w") as target:
            done = False
            for line in source:
                component = re.match(r"\s*- \S+ (\S+) ", line)
                if not done and component and component.group(1) in options.macro:
                    line = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", line, count=1)
                    done = True
                target.write(line)
        cases = {
            "frozen netlist as the final one": ["--netlist", options.frozen_netlist, "--final-def", options.final_def],
            "one macro moved by a site": ["--netlist", options.netlist, "--final-def", moved_def],
        }
        for label, arguments in cases.items():
            command = [sys.executable, os.path.abspath(__file__), "--banned", options.banned,
                       "--frozen-def", options.frozen_def, "--macro", *options.macro] + arguments
            result = subprocess.run(command, capture_output=True, text=True)
            first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), "")
            if result.returncode == 0:
                missed.append(label)
                print(f"selftest: {label}: the check passed (missed)")
            else:
                print(f"selftest: {label}: the check failed as it should ({first})")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--frozen-netlist")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--macro", nargs="+", default=["fakeram_256x64", "aeq_tile"])
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.selftest:
        missed = selftest(options)
        print(f"ECO check self-test: {len(missed)} faults missed")
        sys.exit(1 if missed else 0)
    try:
        failures = run(options)
    except (OSError, ValueError) as error:
        print(f"FAIL the check could not run: {error}")
        sys.exit(1)
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if failures:
        print(f"ECO check: {len(failures)} failures")
        sys.exit(1)
    print("ECO check: pass")


if __name__ == "__main__":
    main()
