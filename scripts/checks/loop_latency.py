#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TILE = "aeq_tile"
SOURCE_PORT = "grad_data"
WORKING_TAPS = re.compile(r"^u_fir\.taps\[(\d+)\]")
TAP_BITS = 20     # {Q, I} of one tap
LIMIT = 10        # core cycles, from the last partial gradient to new taps in every FIR
PLANNED = 9


def source_registers(tile, drivers):
    """Registers of the tile that drive its gradient output port, through buffers."""
    found = set()
    for port in tile.bits(SOURCE_PORT):
        net = tile.resolve(port)
        for _ in range(20):
            if net not in drivers:
                break
            instance, _ = drivers[net]
            master, pins = tile.instances[instance]
            if netlist.REGISTERS.match(master):
                found.add(instance)
                break
            if not (netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master)):
                break
            net = tile.resolve(pins["A"][0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    for path in (args.tile, args.top):
        if not os.path.isfile(path):
            print(f"FAIL loop-latency missing netlist {path}")
            return 1
    tile = netlist.read(args.tile)[TILE]
    top = netlist.read(args.top)["aeq"]
    tile_drivers, tile_loads = netlist.connectivity(tile)
    _, top_loads = netlist.connectivity(top, {TILE: tile})
    tiles = sorted(name for name, (master, _) in top.instances.items() if master == TILE)
    pin_nets = {}
    for name in tiles:
        for pin, nets in top.instances[name][1].items():
            for bit, net in netlist.pin_bits(pin, nets):
                pin_nets[(name, bit)] = top.resolve(net)
    outputs = {tile.resolve(bit): bit for port, direction in tile.ports.items() if direction == "output"
               for bit in tile.bits(port)}
    sources = source_registers(tile, tile_drivers)
    if not sources:
        print(f"FAIL loop-latency no register drives {SOURCE_PORT} in the tile")
        return 1

    # Register stages from the gradient output registers, counted on the shortest path (0-1 breadth first).
    # A state is a net in a tile instance or in the top, and crossing a register or an SRAM adds one stage.
    distance = {}
    queue = collections.deque()
    for name in tiles:
        for register in sources:
            output = "QN" if "QN" in tile.instances[register][1] else "Q"
            state = (name, tile.resolve(tile.instances[register][1][output][0]))
            distance[state] = 0
            queue.append(state)
    reached = {}
    while queue:
        state = queue.popleft()
        level, net = state
        stages = distance[state]
        module, loads = (tile, tile_loads) if level else (top, top_loads)
        following = []
        if level and net in outputs:
            top_net = pin_nets.get((level, outputs[net]))
            if top_net is not None:
                following.append((("", top_net), 0))
        for instance, pin in loads.get(net, []):
            master, pins = module.instances[instance]
            if master == TILE:
                following.append(((instance, tile.resolve(pin)), 0))
                continue
            if master.startswith("ICG") or pin in ("CLK", "clk", "SE", "SI"):
                continue
            sequential = netlist.REGISTERS.match(master) or master.startswith("fakeram")
            if sequential and level and WORKING_TAPS.match(instance):
                key = (level, instance)
                if key not in reached or reached[key] > stages + 1:
                    reached[key] = stages + 1
                continue
            for output, nets in pins.items():
                if output.split("[")[0] not in netlist.OUTPUT_PINS:
                    continue
                for _, output_net in netlist.pin_bits(output, nets):
                    following.append(((level, module.resolve(output_net)), 1 if sequential else 0))
        for next_state, cost in following:
            if next_state not in distance or distance[next_state] > stages + cost:
                distance[next_state] = stages + cost
                if cost:
                    queue.append(next_state)
                else:
                    queue.appendleft(next_state)

    # The stream sends the partial gradient of tap index s in tap order, 2N-1-s cycles before the last one, and
    # the top rotates its accumulator bank once per gradient. A tap register reached after k stages therefore
    # takes its new value k - (2N-1-s) cycles after the last gradient has left the tile.
    positions = 2 * (tile.widths["tap_data"][0] + 1) // (2 * TAP_BITS)
    report = [f"tile netlist {args.tile}", f"top netlist {args.top}",
              f"{len(sources)} gradient output registers per tile (stage 0), {positions} tap positions"]
    failures = []
    latencies = set()
    for name in tiles:
        stages = []
        cycles = []
        for (level, register), value in reached.items():
            if level != name:
                continue
            index = int(WORKING_TAPS.match(register).group(1)) // TAP_BITS
            stages.append(value)
            cycles.append(value - (positions - 1 - index))
        if not stages:
            failures.append(f"{name}: no working tap register is reached")
            continue
        report.append(f"  {name}: {len(stages)} working tap registers, {min(stages)} to {max(stages)} stages, "
                      f"new taps {min(cycles)} to {max(cycles)} cycles after the last gradient")
        latencies.update(cycles)
        if len(stages) != TAP_BITS * positions:
            failures.append(f"{name}: {len(stages)} of {TAP_BITS * positions} working tap registers reached")
    worst = max(latencies) if latencies else 0
    if len(latencies) > 1:
        failures.append(f"taps do not all change in one cycle: {sorted(latencies)} cycles after the last gradient")
    if worst > LIMIT:
        failures.append(f"{worst} cycles against the limit of {LIMIT}")
    report.append(f"tap update loop: {worst} cycles by register count in the netlists, planned {PLANNED}, "
                  f"limit {LIMIT}")
    for failure in failures:
        report.append(f"error: {failure}")
    report.append(f"{'FAIL' if failures else 'PASS'} loop-latency {worst} cycles, limit {LIMIT}")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
