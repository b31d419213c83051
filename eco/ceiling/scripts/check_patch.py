#!/usr/bin/env python3
"""Register inputs of an edited netlist against the synthesized netlist.

Every data and reset input of every register, every macro and clock gate
input and every output port is evaluated in both netlists on random
patterns of the cone boundaries (registers by name, ports, macro and clock
gate pins), at densities of ones from 0.1 to 0.9. Scan ports that the
layout adds are left out, and scan inputs take random values in both. It
fails where one differs or where a register of the synthesized netlist is
missing. Equal
patterns are no proof; sign-off's equivalence check is.
"""

import argparse
import random
import sys

from patch_cones import CLOCK_PINS, Netlist, Values, read_directions, read_functions, register_key


class DensityValues(Values):
    def __init__(self, netlist, functions, seed, density, width=2048):
        super().__init__(netlist, functions, seed, width)
        self.density = density

    def pattern(self, key):
        draw = random.Random(f"{self.seed}:{self.density}:{key}")
        threshold = int(self.density * 1024)
        value = 0
        for bit in range(self.width):
            if draw.getrandbits(10) < threshold:
                value |= 1 << bit
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that the layout adds, such as scan_out, left uncompared")
    args = parser.parse_args()

    outputs = read_directions(args.lib)
    functions = read_functions(args.lib)
    synthesized = Netlist(args.synthesized, outputs)
    edited = Netlist(args.edited, outputs)
    edited_cells = {register_key(name) if edited.is_register(name) else name: name for name in edited.cells}

    points = []
    missing = []
    for name, (master, pins) in sorted(synthesized.cells.items()):
        if not synthesized.is_boundary(name):
            continue
        key = register_key(name) if synthesized.is_register(name) else name
        if key not in edited_cells:
            missing.append(key)
            continue
        edited_pins = edited.cells[edited_cells[key]][1]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            if pin not in edited_pins:
                missing.append(f"{key}/{pin}")
                continue
            points.append((f"{key}/{pin}", net, edited_pins[pin]))
    ports = sorted(net for net in synthesized.driver
                   if net.split("[")[0] in synthesized.ports and net.split("[")[0] not in args.inserted)
    for net in ports:
        points.append((f"port {net}", net, net))

    differ = set()
    for density in (0.1, 0.3, 0.5, 0.7, 0.9):
        left = DensityValues(synthesized, functions, 7, density)
        right = DensityValues(edited, functions, 7, density)
        for label, net, edited_net in points:
            if left.of(net) != right.of(edited_net):
                differ.add(label)

    with open(args.report, "w") as handle:
        handle.write(f"register, macro and clock gate inputs and output ports compared: {len(points)}\n")
        handle.write(f"registers or pins missing from the edited netlist: {len(missing)}\n")
        for item in missing:
            handle.write(f"  missing {item}\n")
        handle.write(f"points that differ: {len(differ)}\n")
        for item in sorted(differ):
            handle.write(f"  differs {item}\n")
    verdict = "PASS" if not missing and not differ else "FAIL"
    print(f"patch check: {len(points)} points, {len(missing)} missing, {len(differ)} differ on 10,240 patterns: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
