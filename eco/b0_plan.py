#!/usr/bin/env python3
"""Chooses the spare cells of the B0 metal change on A0's routed layout and writes their connections.

Each output line names a spare cell's input pin and the cell and pin that drive it from B0 on:
    LOAD_INSTANCE LOAD_PIN DRIVER_INSTANCE DRIVER_PIN NET

where NET is the driver's net in A0, which the spare pin joins, and D@ as the driver pin takes the net on the
driver instance's D input.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from defread import ParseError, plain, read_def  # noqa: E402

SPARE = re.compile(r"u_spare\[(\d+)\]\.u_group\.u_spare_(\w+)$")
FANOUT_LIMIT = 8
SATURATION = re.compile(r"g_lane\[(\d)\]\.u_lane\.g_buffer\[(\d)\]\.g_half\[(\d)\]\.u_rmw\.sat_hit\[(\d)\]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="A0's final DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="also write the spare-cell map as CSV")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        sys.exit(f"b0_plan: {error}")
    comps = design["components"]
    nets = design["nets"]

    def place(name):
        return comps[name]["x"], comps[name]["y"]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def find(plain_name):
        for name in comps:
            if plain(name) == plain_name:
                return name
        sys.exit(f"b0_plan: no cell {plain_name}")

    spares = defaultdict(dict)
    for name in comps:
        match = SPARE.match(plain(name))
        if match:
            spares[int(match.group(1))][match.group(2)] = name
    if len(spares) != 208 or any(len(cells) != 9 for cells in spares.values()):
        sys.exit(f"b0_plan: expected 208 spare groups of 9 cells, found {len(spares)}")
    used = set()
    roles = {}

    def take(kind, near, role):
        free = [group for group in spares if (group, kind) not in used]
        group = min(free, key=lambda g: (distance(place(spares[g][kind]), near), g))
        used.add((group, kind))
        roles[spares[group][kind]] = role
        return spares[group][kind]

    def centre(points):
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    # saturation drivers, by the channel that the two lanes' datapaths of one buffer half share
    channels = defaultdict(list)
    for net_name, net in nets.items():
        match = SATURATION.match(plain(net_name))
        if not match:
            continue
        lane, buffer, half, bit = map(int, match.groups())
        drivers = [(inst, pin) for inst, pin in net["connections"] if inst in comps]
        if len(drivers) != 1:
            sys.exit(f"b0_plan: {plain(net_name)} has {len(drivers)} cell pins")
        channels[(buffer, half)].append(drivers[0])
    if sorted(len(v) for v in channels.values()) != [16] * 4:
        sys.exit("b0_plan: expected 16 saturation nets in each of four channels")

    lines = []
    channel_flops = []
    for key in sorted(channels):
        # four neighbours along the channel into each nor4, the four nor4s into a nand4, then a flop
        # each nor4 sits halfway between its four nets and the middle of the channel, because a nor4_1 drives
        # a long wire too slowly (over 2.5 ns at the slow corner at 440 um) and the nets' drivers do better
        drivers = sorted(channels[key], key=lambda d: (place(d[0])[0], plain(d[0])))
        middle = centre([place(inst) for inst, _ in drivers])
        channel = f"saturation of buffer {key[0]} half {key[1]}"
        nor_cells = []
        for start in range(0, 16, 4):
            cluster = drivers[start:start + 4]
            own = centre([place(inst) for inst, _ in cluster])
            nor4 = take("nor4", ((own[0] + middle[0]) / 2, (own[1] + middle[1]) / 2),
                        f"{channel}: none of hits {start} to {start + 3}")
            for pin, (inst, out) in zip("ABCD", cluster):
                lines.append((nor4, pin, inst, out))
            nor_cells.append(nor4)
        nand4 = take("nand4", middle, f"{channel}: any hit")
        for pin, nor4 in zip("ABCD", nor_cells):
            lines.append((nand4, pin, nor4, "Y"))
        flop = take("flop", place(nand4), f"{channel}: registered hit")
        lines.append((flop, "D", nand4, "Y"))
        channel_flops.append(flop)

    # sticky flag next to the status gate of the egress: next = set | (flag & !clear)
    status_gate = find("u_egress.u_status_saturation")
    near = place(status_gate)

    # beat_status and every buffered copy of it but a few drive the fanout limit of 8 already, so the clear
    # input takes the nearest copy of the same polarity that has room
    driven = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            if inst in comps and pin in ("X", "Y", "Q"):
                driven[inst] = net_name
    start = find("u_resolve.beat_status$_DFF_PN0_")
    polarity = {driven[start]: 0}
    queue = [driven[start]]
    copies = []
    while queue:
        net_name = queue.pop(0)
        loads = [(inst, pin) for inst, pin in nets[net_name]["connections"]
                 if inst in comps and pin not in ("X", "Y", "Q")]
        source = [inst for inst, pin in nets[net_name]["connections"] if inst in comps and pin in ("X", "Y", "Q")]
        if polarity[net_name] == 0 and len(loads) < FANOUT_LIMIT and len(source) == 1:
            copies.append((distance(place(source[0]), near), plain(source[0]), source[0]))
        for inst, pin in loads:
            master = comps[inst]["master"]
            if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master) and driven.get(inst) not in polarity:
                polarity[driven[inst]] = polarity[net_name] ^ master.startswith("sg13g2_inv")
                queue.append(driven[inst])
    if not copies:
        sys.exit("b0_plan: no copy of beat_status has room for one more load")
    clear = min(copies)[2]
    # the channel registers' nor4 stands at their centre, so that no drive-1 flop drives the whole way from its
    # channel to the flag: from the south-west channel to the flag's group the wire loaded a flop's Q with
    # 301 fF, over the 300 fF limit
    any_set = take("nor4", centre([place(flop) for flop in channel_flops]), "saturation flag: no channel hit")
    for pin, flop in zip("ABCD", channel_flops):
        lines.append((any_set, pin, flop, "Q"))
    flag = take("flop", near, "saturation flag: sticky register, status bit 8")
    flag_low = take("inv", place(flag), "saturation flag: inverted register")
    flag_next = take("o21ai", place(flag), "saturation flag: set or hold until the status beat clears it")
    lines.append((flag_low, "A", flag, "Q"))
    lines.append((flag_next, "A1", flag_low, "Y"))
    clear_pin = {"sg13g2_buf": "X", "sg13g2_inv": "Y"}.get(comps[clear]["master"][:10], "Q")
    lines.append((flag_next, "A2", clear, clear_pin))
    lines.append((flag_next, "B1", any_set, "Y"))
    lines.append((flag, "D", flag_next, "Y"))
    lines.append((status_gate, "A", flag, "Q"))
    lines.append((status_gate, "B", flag, "Q"))

    # ready: the next fifo count c must leave more than four of eight entries free, so 8 - c > 4 in four bits,
    # which is c <= 3 or c >= 9 (the second never occurs, but is kept so that the logic equals the RTL's)
    ready = find("u_ingress.edge_tready$_DFF_PN0_")
    count = [find(f"u_ingress.fifo_count[{bit}]$_DFF_PN0_") for bit in range(4)]
    accept = find("u_sequencer.accept_en$_DFF_PN0_")
    near = place(ready)
    low_zero = take("nor4", near, "edge_tready: next count bits 2 to 0 all zero")
    low_any = take("inv", near, "edge_tready: next count bits 2 to 0 not all zero")
    count_ok = take("mux2", near, "edge_tready: 8 - next count > 4")
    count2_low = take("inv", near, "edge_tready: next count bit 2 inverted")
    ready_next = take("mux2", near, "edge_tready: next state under accept_en")
    for pin, bit in zip("ABC", (2, 1, 0)):
        lines.append((low_zero, pin, count[bit], "D@"))
    lines.append((low_any, "A", low_zero, "Y"))
    lines.append((count2_low, "A", count[2], "D@"))
    lines.append((count_ok, "S", count[3], "D@"))
    lines.append((count_ok, "A0", count2_low, "Y"))
    lines.append((count_ok, "A1", low_any, "Y"))
    lines.append((ready_next, "S", count_ok, "X"))
    lines.append((ready_next, "A1", accept, "Q"))
    lines.append((ready, "D", ready_next, "X"))

    pins = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            pins[(inst, pin)] = net_name

    def net_of(driver, pin):
        name = pins.get((driver, "D" if pin == "D@" else pin))
        if name is None:
            sys.exit(f"b0_plan: {plain(driver)}/{pin} has no net")
        return plain(name)

    header = ["# generated by eco/b0_plan.py from A0's final DEF, do not edit",
              "# load_instance load_pin driver_instance driver_pin net"]
    body = [f"{plain(load)} {pin} {plain(driver)} {out} {net_of(driver, out)}" for load, pin, driver, out in lines]
    Path(args.out).write_text("\n".join(header + body) + "\n")
    if args.map:
        inputs = defaultdict(list)
        outputs = defaultdict(list)
        for load, pin, driver, out in lines:
            source = f"{plain(driver)}/D" if out == "D@" else f"{plain(driver)}/{out}"
            inputs[load].append(f"{pin}={source}")
            outputs[driver].append(f"{plain(load)}/{pin}")
        with open(args.map, "w", newline="") as channel:
            writer = csv.writer(channel, lineterminator="\n")
            writer.writerow(["group", "cell", "instance", "master", "x_um", "y_um", "state", "b0_function",
                             "b0_inputs", "b0_loads"])
            for group in sorted(spares):
                for kind in sorted(spares[group]):
                    name = spares[group][kind]
                    x, y = place(name)
                    writer.writerow([group, kind, plain(name), comps[name]["master"], f"{x:.2f}", f"{y:.2f}",
                                     "used" if name in roles else "free", roles.get(name, ""),
                                     " ".join(sorted(inputs[name])), " ".join(sorted(outputs[name]))])

    gates = len({line[0] for line in lines if "u_spare" in plain(line[0])})
    print(f"b0_plan: {len(lines)} connections, {gates} spare cells, written to {args.out}")
    for group in sorted({int(SPARE.match(plain(line[0])).group(1)) for line in lines if SPARE.match(plain(line[0]))}):
        print(f"  u_spare[{group}] at ({place(spares[group]['flop'])[0]:.0f}, {place(spares[group]['flop'])[1]:.0f})")


if __name__ == "__main__":
    main()
