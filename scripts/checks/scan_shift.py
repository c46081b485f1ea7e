#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TILE = "aeq_tile"
MARGIN = 256   # shift cycles beyond the longest chain


class CheckError(Exception):
    pass


# CHAIN TRACING
def next_hops(module, loads, net, ends):
    """The chain's next element behind net, through buffers and inverters."""
    frontier = [(net, 0)]
    visited = set()
    found = []
    while frontier and not found:
        following = []
        for current, inversions in frontier:
            if current in visited:
                continue
            visited.add(current)
            if current in ends:
                found.append(("port", ends[current], inversions))
            for instance, pin in loads.get(current, []):
                master, pins = module.instances[instance]
                if netlist.SCAN_FLOPS.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master == TILE and pin.startswith("scan_in["):
                    found.append(("tile", instance, pin, inversions))
                elif netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
                    output = module.resolve(pins["Y"][0])
                    following.append((output, inversions + (1 if netlist.INVERTERS.match(master) else 0)))
        frontier = following
    return found


def trace(module, loads, start, ends, tile_chains=None):
    """Walk one chain from the net start to a port in ends.
    Returns the end port, the flops, the inversion count, the segments and the defects found on the way."""
    net = module.resolve(start)
    defects = []
    flops = []
    seen = set()
    inversions = 0
    segments = []
    while True:
        if len(flops) > 200000:
            raise CheckError(f"chain from {start} does not end")
        if net in module.multiple:
            defects.append(f"net {net} has more than one driver")
        hops = next_hops(module, loads, net, ends)
        if not hops:
            raise CheckError(f"chain from {start} stops at net {net} after {len(flops)} flops")
        if len(hops) > 1:
            raise CheckError(f"chain from {start} forks at net {net}: {hops[:4]}")
        hop = hops[0]
        if hop[0] == "port":
            if module.resolve(hop[1]) in module.multiple:
                defects.append(f"{hop[1]} has more than one driver")
            return hop[1], flops, inversions + hop[2], segments, defects
        if hop[0] == "flop":
            instance = hop[1]
            if instance in seen:
                raise CheckError(f"chain from {start} loops back to {instance}")
            seen.add(instance)
            flops.append(instance)
            inversions += hop[2] + 1
            net = module.resolve(module.instances[instance][1]["QN"][0])
            if segments and segments[-1][0] == "top":
                segments[-1][1] += 1
            else:
                segments.append(["top", 1])
            continue
        _, instance, pin, hop_inversions = hop
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        length, tile_inversions = tile_chains[index]
        flops.extend([None] * length)
        inversions += hop_inversions + tile_inversions
        segments.append([f"{instance}/{index}", length])
        pins = dict(netlist.pin_bits("scan_out", module.instances[instance][1]["scan_out"]))
        net = module.resolve(pins[f"scan_out[{index}]"])


def chain_ports(module, name):
    msb, lsb = module.widths[name]
    return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]


def trace_level(module, tile_chains=None):
    """Every chain of a level. A broken chain keeps its error and has no length."""
    _, loads = netlist.connectivity(module)
    ends = {module.resolve(port): port for port in chain_ports(module, "scan_out")}
    chains = []
    used = set()
    for port in chain_ports(module, "scan_in"):
        chain = {"port": port, "length": None, "parity": None, "inversions": None, "segments": [], "error": None}
        try:
            end, flops, inversions, segments, defects = trace(module, loads, port, ends, tile_chains)
            expected_end = port.replace("scan_in", "scan_out")
            if end != expected_end:
                raise CheckError(f"{port} ends at {end}, not at {expected_end}")
            own = [flop for flop in flops if flop is not None]
            if used.intersection(own):
                raise CheckError(f"{port} shares flops with another chain")
            used.update(own)
            chain.update(length=len(flops), parity=inversions % 2, inversions=inversions, segments=segments)
            if defects:
                chain["error"] = "; ".join(sorted(set(defects)))
        except CheckError as error:
            chain["error"] = str(error)
        chains.append(chain)
    scan_flops = {name for name, (master, _) in module.instances.items() if netlist.SCAN_FLOPS.match(master)}
    missing = sorted(scan_flops - used)
    return chains, missing


def describe(chains, level, report, failures):
    for chain in chains:
        if chain["error"] and chain["length"] is None:
            report.append(f"  {level} chain {chain['port']}: broken, {chain['error']}")
            failures.append(f"{level} chain {chain['port']} is broken: {chain['error']}")
            continue
        if chain["error"]:
            failures.append(f"{level} chain {chain['port']}: {chain['error']}")
        order = " ".join(f"{name}:{length}" for name, length in chain["segments"])
        report.append(f"  {level} chain {chain['port']}: {chain['length']} flops, {chain['inversions']} inversions"
                      + (f", segments {order}" if level == "top" else "")
                      + (f", error: {chain['error']}" if chain["error"] else ""))


def tile_uses(chains):
    uses = {}
    for chain in chains:
        for name, _ in chain["segments"]:
            if name != "top":
                uses[name] = uses.get(name, 0) + 1
    return uses


def read_chain_map(path):
    """Length and inversion count of each chain from the top's chain map, one line per chain:
    chain, scan input, length, inversions, scan output, segments."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit() and fields[1].startswith("scan_in"):
                chains[int(fields[0])] = (int(fields[2]), int(fields[3]))
    return chains


# SIMULATION MODELS
# The clock gate's behavioural model, for every drive and Vt found
ICG_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "icg_model.v")
ICG_NAME = "ICGx1_ASAP7_75t_R"

# The scan check does not exercise the SRAM, so its read data is held at zero.
SRAM_STUB = """module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
  assign rd_out = 64'd0;
endmodule
"""


def write_models(modules, work, liberty_files, sram_stub=True, provided=()):
    masters = set()
    for module in modules:
        masters.update(master for master, _ in module.instances.values())
    models = os.path.join(work, "cell_models.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], check=True)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    defined.update(module.name for module in modules)
    defined.update(provided)
    extra = []
    for master in sorted(masters - defined):
        if master.startswith("ICG"):
            with open(ICG_MODEL) as handle:
                extra.append(handle.read().replace(ICG_NAME, master))
        elif master == "fakeram_256x64":
            if sram_stub:
                extra.append(SRAM_STUB)
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    with open(models, "a") as handle:
        handle.write("\n".join(extra))
    return models


def simulation_copy(path, module, work):
    """The netlist with every instance that shares its name with a net renamed, which Verilator refuses."""
    clashes = {name for name in module.instances if name in module.declared}
    if not clashes:
        return path
    header = re.compile(r"^([ \t]+[A-Za-z_]\w*[ \t]+)(\\\S+|[A-Za-z_]\w*)([ \t]*\()", re.M)

    def rename(match):
        name = match.group(2).lstrip("\\")
        if name not in clashes:
            return match.group(0)
        return f"{match.group(1)}{netlist_name(name + '_instance')} ("

    with open(path) as handle:
        text = header.sub(rename, handle.read())
    copy = os.path.join(work, "renamed_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def write_bench(module, work, chain_count, cycles):
    lines = ["module scan_shift_bench;"]
    connections = []
    for port, direction in module.ports.items():
        width = ""
        if port in module.widths:
            msb, lsb = module.widths[port]
            width = f"[{msb}:{lsb}] "
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    clocks = [port for port in ("clk", "hclk") if port in module.ports]
    resets = [port for port in ("rst_n", "hresetn") if port in module.ports]
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer file;")
    lines.append("  initial begin")
    for port, direction in module.ports.items():
        if direction == "input" and port not in clocks:
            lines.append(f"    {port} = '0;")
    for port in clocks:
        lines.append(f"    {port} = 1'b0;")
    for port in resets:
        lines.append(f"    {port} = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append(f'    file = $fopen("{work}/shift.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #5;")
    for port in clocks:
        lines.append(f"      {port} = 1'b0;")
    lines.append('      #4;')
    lines.append(f"      scan_in = {chain_count}'($urandom);")
    lines.append('      #1;')
    lines.append('      $fwrite(file, "%b %b\\n", scan_in, scan_out);')
    for port in clocks:
        lines.append(f"      {port} = 1'b1;")
    lines.append("    end")
    lines.append("    $fclose(file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_bench.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(files, work, threads, seed):
    # The model runs for a few thousand cycles only, so it is compiled without optimization. At -Os the tile's
    # C++ was on course for over an hour, against 3 minutes at -O0.
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--top-module", "scan_shift_bench", "--Mdir", build, "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-o", "scan_shift_bench"] + files
    with open(os.path.join(work, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise CheckError(f"verilator failed, see {work}/verilator.log")
        # Random start state, so the chains must overwrite what the flops held.
        run = subprocess.run([os.path.join(build, "scan_shift_bench"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{seed}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode:
        raise CheckError(f"simulation failed, see {work}/verilator.log")
    samples = []
    with open(os.path.join(work, "shift.txt")) as handle:
        for line in handle:
            scan_in, scan_out = line.split()
            samples.append((scan_in, scan_out))
    return samples


def measure(samples, chain, width):
    """Latency and polarity with which the bits shifted in come out, or None."""
    bit = width - 1 - chain
    stream_in = [int(sample[0][bit]) if sample[0][bit] in "01" else None for sample in samples]
    stream_out = [int(sample[1][bit]) if sample[1][bit] in "01" else None for sample in samples]
    found = []
    for delay in range(1, len(samples) - 64):
        for polarity in (0, 1):
            if all(stream_out[index + delay] is not None and stream_in[index] is not None
                   and stream_out[index + delay] == stream_in[index] ^ polarity
                   for index in range(len(samples) - delay)):
                found.append((delay, polarity))
    return found


def break_chain(path, work):
    """Copy of the netlist with the scan input of one flop in the middle of chain 2 tied low."""
    modules = netlist.read(path)
    module = modules[TILE] if TILE in modules else next(iter(modules.values()))
    _, loads = netlist.connectivity(module)
    ends = {module.resolve(port): port for port in chain_ports(module, "scan_out")}
    _, flops, _, _, _ = trace(module, loads, "scan_in[2]", ends)
    victim = flops[len(flops) // 2]
    with open(path) as handle:
        text = handle.read()
    start = text.index(f" {netlist_name(victim)} ")
    stop = text.index(";", start)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:stop])
    broken = os.path.join(work, "broken_" + os.path.basename(path))
    with open(broken, "w") as handle:
        handle.write(text[:start] + statement + text[stop:])
    return broken, victim


def netlist_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name


def shift(level, modules, files, chains, work, args):
    """Simulate one level in shift mode and compare each chain's output with its input."""
    report = []
    failures = []
    os.makedirs(work, exist_ok=True)
    cycles = max([chain["length"] for chain in chains if chain["length"]] + [0]) + MARGIN
    models = write_models(modules, work, args.liberty)
    files = [simulation_copy(path, module, work) for path, module in zip(files, modules)]
    if level.name != TILE:
        # One model of the tile serves its eight instances, rather than eight inlined copies.
        control = os.path.join(work, "tile.vlt")
        with open(control, "w") as handle:
            handle.write(f'`verilator_config\nno_inline -module "{TILE}"\n')
        files = [control] + files
    bench = write_bench(level, work, len(chains), cycles)
    samples = simulate([models] + files + [bench], work, args.threads, args.seed)
    report.append(f"{level.name} shift simulation: {cycles} cycles, scan_en = 1, random start state")
    for index, chain in enumerate(chains):
        found = measure(samples, index, len(chains))
        expected = (chain["length"], chain["parity"])
        shown = ", ".join(f"{delay} cycles {'inverted' if polarity else 'true'}" for delay, polarity in found)
        if chain["length"] is None:
            report.append(f"  {chain['port']}: broken chain, seen {shown or 'no match'}")
            continue
        report.append(f"  {chain['port']}: expected {expected[0]} cycles "
                      f"{'inverted' if expected[1] else 'true'}, seen {shown or 'no match'}")
        if found != [expected]:
            failures.append(f"{level.name} {chain['port']}: pattern not seen after exactly {expected[0]} cycles")
    return report, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist or database")
    parser.add_argument("--top", help="top netlist or database")
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top"])
    parser.add_argument("--chain-map", help="the top's chain map")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--name", default="scan-shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true", help="cut chain 2 of the tile (self-test)")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    report = []
    failures = []
    lengths = {}
    try:
        at_top = "top" in args.levels
        for path in [args.tile] + ([args.top, args.chain_map] if at_top else []):
            if not path or not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        cache = os.path.join(args.work, "netlists")
        tile_path = netlist.netlist_of(args.tile, cache, "aeq_tile")
        top_path = netlist.netlist_of(args.top, cache, "aeq") if at_top else None
        if args.break_chain:
            tile_path, victim = break_chain(tile_path, args.work)
            report.append(f"self-test: scan input of {victim} tied low in {tile_path}")

        # TILE CHAINS
        tile = netlist.read(tile_path)[TILE]
        tile_chains, tile_missing = trace_level(tile)
        report.append(f"tile netlist {tile_path}, from {args.tile}")
        describe(tile_chains, "tile", report, failures)
        if tile_missing:
            failures.append(f"{len(tile_missing)} tile scan flops in no chain, e.g. {tile_missing[:3]}")
        if "tile" in args.levels:
            lines, problems = shift(tile, [tile], [tile_path], tile_chains, os.path.join(args.work, "tile"), args)
            report.extend(lines)
            failures.extend(problems)
            lengths["tile"] = [chain["length"] for chain in tile_chains]

        # TOP CHAINS
        # Every tile instance is simulated from the tile netlist, so the top chains run through real tile chains.
        if at_top and any(chain["length"] is None for chain in tile_chains):
            failures.append("the top is not traced through broken tile chains")
        elif at_top:
            top = netlist.read(top_path)["aeq"]
            per_tile = [(chain["length"], chain["inversions"]) for chain in tile_chains]
            chains, top_missing = trace_level(top, per_tile)
            report.append(f"top netlist {top_path}, from {args.top}")
            describe(chains, "top", report, failures)
            if top_missing:
                failures.append(f"{len(top_missing)} top scan flops in no chain, e.g. {top_missing[:3]}")
            uses = tile_uses(chains)
            for name, (master, _) in sorted(top.instances.items()):
                if master != TILE:
                    continue
                for index in range(len(tile_chains)):
                    count = uses.get(f"{name}/{index}", 0)
                    if count != 1:
                        failures.append(f"tile chain {name}/{index} is used {count} times")
            mapped = read_chain_map(args.chain_map)
            report.append(f"chain map {args.chain_map}: " + ", ".join(
                f"chain {index} {length} flops {inversions} inversions" for index, (length, inversions)
                in sorted(mapped.items())))
            for index, chain in enumerate(chains):
                length, inversions = mapped.get(index, (None, None))
                if length != chain["length"] or inversions is None or inversions % 2 != chain["parity"]:
                    failures.append(f"chain {index}: the map gives {length} flops and {inversions} inversions, "
                                    f"the netlist {chain['length']} and {chain['inversions']}")
            lines, problems = shift(top, [tile, top], [tile_path, top_path], chains, os.path.join(args.work, "top"),
                                    args)
            report.extend(lines)
            failures.extend(problems)
            lengths["top"] = [chain["length"] for chain in chains]
    except (CheckError, subprocess.CalledProcessError, OSError, KeyError) as error:
        failures.append(f"cannot run: {error}")

    if failures:
        report.extend(f"error: {failure}" for failure in failures)
        report.append(f"FAIL {args.name} {failures[0]}")
    else:
        shown = "; ".join(f"{level} chains of {'/'.join(map(str, values))} flops" for level, values in lengths.items())
        report.append(f"PASS {args.name} {shown}, each pattern out after exactly its chain length")
    with open(args.result, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
