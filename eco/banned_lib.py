#!/usr/bin/env python3
"""Liberty of the banned cells alone, each marked dont_use, for every library and corner of the installed kit.

Sign-off of an ECO level reads the frozen synthesized netlist, which still holds banned cells, and needs their
functions. The final netlists hold none of them (eco/check_eco.py)."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update import CORNERS, FAMILIES, VTS, groups, liberty_path, read_text, write_text


def banned_only(text, banned):
    library_match = re.search(r"(?m)^\s*library\s*\(", text)
    body_start = text.index("{", library_match.start()) + 1
    body = text[body_start:]
    pieces = []
    position = 0
    kept = 0
    first = None
    for name, start, end, _ in groups(body, "cell"):
        if first is None:
            first = start
        if name in banned:
            cell = body[start:end]
            brace = cell.index("{") + 1
            pieces.append(cell[:brace] + "\n    dont_use : true ;" + cell[brace:])
            kept += 1
        position = end
    if first is None:
        return None, 0
    # A library of the same name as the updated kit's would be skipped by the timer (STA-1140).
    head = re.sub(r"library\s*\(\s*([^)\s]+)\s*\)", r"library (\1_banned)", text[:body_start], count=1)
    return head + body[:first] + "\n".join(pieces) + body[position:], kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default="build/kit_update")
    options = parser.parse_args()
    with open(os.path.join(options.kit, "banned_cells.txt")) as handle:
        banned = {line.split()[0] for line in handle if line.strip()}
    out = os.path.join(options.kit, "banned")
    os.makedirs(out, exist_ok=True)
    total = 0
    for vt in VTS:
        for corner in CORNERS:
            for family in FAMILIES:
                path = liberty_path(family, vt, corner)
                text, kept = banned_only(read_text(path), banned)
                if kept:
                    write_text(os.path.join(out, os.path.basename(path)), text)
                    total += kept
    per_corner = total // len(CORNERS)
    if per_corner != len(banned):
        sys.exit(f"banned_lib: {per_corner} banned cells found a corner, {len(banned)} listed")
    print(f"banned_lib: {len(banned)} banned cells in {out}, marked dont_use")


if __name__ == "__main__":
    main()
