#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist or database")
    parser.add_argument("--top", required=True, help="top netlist or database")
    parser.add_argument("--tile-spef", help="tile SPEF, with CORNER for the corner name")
    parser.add_argument("--top-spef", help="top SPEF, with CORNER for the corner name")
    parser.add_argument("--no-parasitics", action="store_true", help="trial on netlists without parasitics")
    parser.add_argument("--no-top-parasitics", action="store_true",
                        help="trial with the tile's SPEF only, for a top that is not routed yet")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--name", default="flat-timing")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = []
    failures = []
    rows = []
    try:
        spefs = {}
        for corner in CORNERS:
            if args.no_parasitics:
                continue
            for level, pattern in (("tile", args.tile_spef), ("top", args.top_spef)):
                if level == "top" and args.no_top_parasitics:
                    continue
                if not pattern:
                    raise FileNotFoundError(f"no {level} SPEF given")
                path = pattern.replace("CORNER", corner)
                if not os.path.isfile(path):
                    raise FileNotFoundError(f"missing {level} SPEF {path}")
                spefs[(level, corner)] = path
                report.append(f"{level} SPEF at {corner}: {path}")
        if args.no_parasitics:
            report.append("no parasitics: ideal clocks and wire loads only, a trial of the script")
        if args.no_top_parasitics:
            report.append("no top parasitics: the top's nets carry no wire, a trial before the top is routed")
        tile = netlist.netlist_of(args.tile, os.path.join(args.work, "netlists"), "aeq_tile")
        top = netlist.netlist_of(args.top, os.path.join(args.work, "netlists"), "aeq")
        report.append(f"tile netlist {tile}")
        report.append(f"top netlist {top}")

        # One single-threaded session for each mode and corner, as many at a time as there are threads. Linking
        # and reading the SPEF take most of a session and use one thread only.
        sessions = []
        for mode in args.modes:
            for corner in CORNERS:
                summary = os.path.join(args.work, f"{mode}_{corner}.summary")
                if os.path.exists(summary):
                    os.remove(summary)
                environment = dict(os.environ,
                                   FLAT_MODE=mode, FLAT_CORNER=corner,
                                   FLAT_TILE_NETLIST=tile, FLAT_TOP_NETLIST=top,
                                   FLAT_SDC=os.path.join(args.sdc_dir, f"aeq_{mode}.sdc"),
                                   FLAT_PARASITICS="none" if args.no_parasitics else "extracted",
                                   FLAT_TILE_SPEF=spefs.get(("tile", corner), ""),
                                   FLAT_TOP_SPEF=spefs.get(("top", corner), ""),
                                   FLAT_SUMMARY=summary)
                sessions.append((mode, corner, summary, environment))
        running = []
        while sessions or running:
            while sessions and len(running) < max(1, args.threads):
                mode, corner, summary, environment = sessions.pop(0)
                log = os.path.join(args.work, f"{mode}_{corner}.rpt")
                handle = open(log, "w")
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                            os.path.join(HERE, "flat_timing.tcl")],
                                           env=environment, stdout=handle, stderr=subprocess.STDOUT)
                running.append((process, handle, mode, corner, summary, log))
            process, handle, mode, corner, summary, log = running.pop(0)
            process.wait()
            handle.close()
            if process.returncode or not os.path.isfile(summary):
                failures.append(f"sta failed in {mode} at {corner}, see {log}")
                continue
            with open(summary) as summary_file:
                rows.append(summary_file.read().split())
    except (FileNotFoundError, subprocess.CalledProcessError) as error:
        failures.append(f"cannot run: {error}")

    # SUMMARY
    report.append("mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)  into tiles setup/hold  "
                  "out of tiles setup/hold")
    for row in rows:
        values = dict(zip(row[2::3], zip(row[3::3], row[4::3])))
        mode, corner = row[0], row[1]
        setup, hold = values["setup"], values["hold"]
        into, out = values["into_tiles"], values["out_of_tiles"]
        report.append(f"{mode:6} {corner:6} {setup[0]:>10} {setup[1]:>10} {hold[0]:>10} {hold[1]:>10}  "
                      f"{into[0]:>10} {into[1]:>10}  {out[0]:>10} {out[1]:>10}")
        for kind, slack in (("setup", setup[0]), ("hold", hold[0])):
            if slack != "none" and float(slack) < 0:
                failures.append(f"{kind} WNS {slack} ps in {mode} at {corner}")
    if len(rows) != len(args.modes) * len(CORNERS) and not failures:
        failures.append("not every mode and corner was timed")

    report.append(f"worst paths into and out of the tiles: {args.work}/MODE_CORNER.rpt")
    trial = " (trial without parasitics)" if args.no_parasitics else ""
    trial = " (trial without the top's parasitics)" if args.no_top_parasitics else trial
    report.extend(f"error: {failure}" for failure in failures)
    if failures:
        report.append(f"FAIL {args.name} {failures[0]}{trial}")
    else:
        worst_setup = min(float(row[3]) for row in rows if row[3] != "none")
        worst_hold = min(float(row[6]) for row in rows if row[6] != "none")
        report.append(f"PASS {args.name} worst setup {worst_setup} ps, worst hold {worst_hold} ps over "
                      f"{len(rows)} mode and corner sessions{trial}")
    with open(args.result, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
