#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--name", default="reset-x")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--top", help="top netlist or database, simulated in place of the top's RTL")
    parser.add_argument("--tile", help="tile netlist or database; without it the tiles are simulated as RTL")
    parser.add_argument("--tile-design", help="design description of the tile, for its RTL beside a top netlist")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the cell models")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lines = []
    verdict = None
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        root = os.path.dirname(os.path.dirname(os.path.abspath(args.design)))
        if args.top:
            cache = os.path.join(args.work, "netlists")
            paths = [netlist.netlist_of(args.top, cache, "aeq")]
            modules = [netlist.read(paths[0])["aeq"]]
            if args.tile:
                paths.append(netlist.netlist_of(args.tile, cache, "aeq_tile"))
                modules.append(netlist.read(paths[1])["aeq_tile"])
                tile_sources = []
                described = f"netlists of {args.top} and {args.tile}"
            else:
                with open(args.tile_design) as handle:
                    tile_design = json.load(handle)
                tile_sources = [os.path.join(root, path) for path in tile_design["files"]]
                described = f"netlist of {args.top} with the tile's RTL"
            models = scan_shift.write_models(modules, args.work, args.liberty, sram_stub=False,
                                             provided=() if args.tile else ("aeq_tile",))
            sources = [models] + [scan_shift.simulation_copy(path, module, args.work)
                                  for path, module in zip(paths, modules)] + tile_sources
            if tile_sources and "ICGx1_ASAP7_75t_R" not in open(models).read():
                sources.append(os.path.join(HERE, "icg_model.v"))
            sources += [os.path.join(HERE, name) for name in ("sram_model.v", "reset_x_bench.sv")]
        else:
            sources = [os.path.join(root, path) for path in design["files"]]
            sources += [os.path.join(HERE, name) for name in ("sram_model.v", "icg_model.v", "reset_x_bench.sv")]
            described = f"RTL of {args.design} ({len(design['files'])} files)"
        for path in sources:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing source {path}")
        image = os.path.join(args.work, "reset_x.vvp")
        compile_log = os.path.join(args.work, "iverilog.log")
        with open(compile_log, "w") as handle:
            status = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_bench", "-o", image] + sources,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status:
            raise RuntimeError(f"iverilog could not compile the design, see {compile_log}")
        lines.append(f"{described} in Icarus, four-state")
        run = subprocess.run(["vvp", "-n", image] + [f"+{plusarg}" for plusarg in args.plusargs],
                             capture_output=True, text=True, timeout=3600)
        output = [line for line in run.stdout.splitlines() if line.strip()]
        lines.extend(line for line in output if "$finish called" not in line)
        verdict = next((line for line in reversed(output) if line.startswith(("PASS ", "FAIL "))), None)
        if verdict is None:
            raise RuntimeError(f"the simulation gave no verdict (exit {run.returncode}): {run.stderr[-400:]}")
        lines.remove(verdict)
        verdict = verdict.replace("reset-x", args.name, 1)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired, scan_shift.CheckError,
            subprocess.CalledProcessError) as error:
        verdict = f"FAIL {args.name} cannot run: {error}"
    lines.append(verdict)
    with open(args.result, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS ") else 1


if __name__ == "__main__":
    sys.exit(main())
