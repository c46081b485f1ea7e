#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
TILES = 8

# TARGETS
UTILIZATION_PCT = 54.0     # routed tile: cells, taps and SRAMs over the core
UTILIZATION_TOLERANCE = 1.0  # percentage points either way
SLVT_PCT = 28.0            # of the cells of each level and of the whole block
CHANNEL_MAX_UM = 12.0
# Channel widths of the floorplan document's channel table. The track budgets count on them, so a channel more
# than one M4 or M5 track pitch narrower than planned fails as well as one wider than 12 um.
PLANNED_CHANNELS_UM = {
    "H0_west": 11.880, "H0_middle": 11.880, "H0_east": 11.880,
    "H1_west": 11.880, "H1_under_top": 11.340, "H1_under_notch": 11.340,
    "H2": 11.880, "H3": 11.880,
    "V0_x0": 11.928, "V0_x1": 11.928, "V0_top": 11.928,
    "V1_lower": 12.000, "V1_upper": 12.000,
}
TRACK_PITCH_UM = 0.048


def run_metrics(level, database, corner, sdc, spef, tile_lib, work):
    out = os.path.join(work, f"{level}_{corner}.tsv")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, METRICS_LEVEL=level, METRICS_DB=database, METRICS_CORNER=corner,
                       METRICS_SDC=sdc, METRICS_SPEF=spef or "", METRICS_OUT=out,
                       METRICS_TILE_LIB=tile_lib or "")
    log = os.path.join(work, f"{level}_{corner}.log")
    with open(log, "w") as handle:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                              os.path.join(HERE, "metrics.tcl")], env=environment, stdout=handle,
                             stderr=subprocess.STDOUT)
    if run.returncode or not os.path.isfile(out):
        raise RuntimeError(f"openroad failed on {database} at {corner}, see {log}")
    figures = {"channel": {}, "clock": {}}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "channel":
                figures["channel"][fields[1]] = float(fields[2])
            elif fields[0] == "clock":
                figures["clock"][fields[1]] = [int(fields[2])] + [float(value) for value in fields[3:]]
            else:
                figures[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile database")
    parser.add_argument("--top", required=True, help="top database")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--tile-lib", required=True, help="tile Liberty view, with CORNER for the corner name")
    parser.add_argument("--tile-spef", help="tile SPEF, with CORNER for the corner name")
    parser.add_argument("--top-spef", help="top SPEF, with CORNER for the corner name")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--name", default="metrics")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = []
    failures = []
    notes = []

    def judge(label, measured, target, passed):
        report.append(f"{label:44} {measured:>22} {target:>22}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{label} {measured}, target {target}")

    try:
        for path in (args.tile, args.top):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"missing database {path}")
        figures = {}
        for corner in args.corners:
            for level, database, sdc, spef in (("aeq_tile", args.tile, args.tile_sdc, args.tile_spef),
                                                ("aeq", args.top, args.top_sdc, args.top_spef)):
                spef_path = spef.replace("CORNER", corner) if spef else None
                if spef_path and not os.path.isfile(spef_path):
                    notes.append(f"no SPEF at {spef_path}: {level} clocks at {corner} use placement estimates")
                    spef_path = None
                tile_lib = args.tile_lib.replace("CORNER", corner)
                if level == "aeq" and not os.path.isfile(tile_lib):
                    raise FileNotFoundError(f"missing tile view {tile_lib}")
                figures[(level, corner)] = run_metrics(level, os.path.abspath(database), corner, sdc, spef_path,
                                                       tile_lib, args.work)
        tile = figures[("aeq_tile", args.corners[0])]
        top = figures[("aeq", args.corners[0])]
        report.append(f"tile database {args.tile}")
        report.append(f"top database {args.top}")
        report.append(f"{'figure':44} {'measured':>22} {'target':>22}  verdict")

        # UTILIZATION
        cells = float(tile["cell_area_um2"])
        taps = float(tile["tap_area_um2"])
        macros = float(tile["macro_area_um2"])
        core = float(tile["core_area_um2"])
        utilization = 100.0 * (cells + taps + macros) / core
        judge("tile utilization (cells, taps, SRAMs / core)", f"{utilization:.1f}%",
              f"{UTILIZATION_PCT} +/- {UTILIZATION_TOLERANCE}%",
              abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE)
        report.append(f"{'tile cells and taps / (core - SRAMs)':44} {100.0 * (cells + taps) / (core - macros):>21.1f}%")
        report.append(f"{'tile areas: cells, taps, SRAMs, core (um2)':44} "
                      f"{cells:.0f}, {taps:.0f}, {macros:.0f}, {core:.0f}")

        # SLVT SHARE
        tile_cells, tile_slvt = int(tile["cells"]), int(tile["slvt_cells"])
        top_cells, top_slvt = int(top["cells"]), int(top["slvt_cells"])
        for label, slvt, total in (("tile", tile_slvt, tile_cells), ("top's own cells", top_slvt, top_cells),
                                   (f"whole block ({TILES} tiles and the top)", TILES * tile_slvt + top_slvt,
                                    TILES * tile_cells + top_cells)):
            share = 100.0 * slvt / total if total else 0.0
            judge(f"SLVT share, {label}", f"{share:.1f}% of {total:,}", f"at most {SLVT_PCT}%",
                  total > 0 and share <= SLVT_PCT)

        # CHANNELS
        for name, planned in PLANNED_CHANNELS_UM.items():
            if name not in top["channel"]:
                judge(f"channel {name}", "not found", f"{planned:.3f} um", False)
                continue
            width = top["channel"][name]
            judge(f"channel {name} width (um)", f"{width:.3f}", f"{planned:.3f}, at most {CHANNEL_MAX_UM}",
                  width > planned - TRACK_PITCH_UM and width <= CHANNEL_MAX_UM)

        # CLOCKS
        report.append("clock arrival at the level's own flops (ps): flops, least, mean, largest, spread")
        for (level, corner), values in figures.items():
            for clock, (count, low, mean, high, spread) in values["clock"].items():
                report.append(f"  {level:8} {corner} {clock:5} {count:6} {low:8.1f} {mean:8.1f} {high:8.1f} "
                              f"{spread:8.1f}  ({values['clock_parasitics']})")

        # TAP UPDATE LOOP
        cache = os.path.join(args.work, "netlists")
        tile_netlist = netlist.netlist_of(os.path.abspath(args.tile), cache, "aeq_tile")
        top_netlist = netlist.netlist_of(os.path.abspath(args.top), cache, "aeq")
        run = subprocess.run([sys.executable, os.path.join(HERE, "loop_latency.py"), "--tile", tile_netlist,
                              "--top", top_netlist], capture_output=True, text=True)
        loop = run.stdout.strip().splitlines()
        report.extend(f"  {line}" for line in loop[:-1])
        verdict = loop[-1] if loop else "FAIL loop-latency no output"
        judge("tap update loop (core cycles)", " ".join(verdict.split()[2:4]), "at most 10 cycles",
              verdict.startswith("PASS"))
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        failures.append(f"cannot run: {error}")

    report.extend(f"note: {note}" for note in notes)
    report.extend(f"error: {failure}" for failure in failures)
    if failures:
        report.append(f"FAIL {args.name} {failures[0]}")
    else:
        report.append(f"PASS {args.name} utilization, SLVT shares, channel widths and the tap update loop on target")
    with open(args.result, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
