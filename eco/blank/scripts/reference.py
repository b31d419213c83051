#!/usr/bin/env python3
"""Equivalence reference: the start netlist with only the changed registers'
input cones taken from the patched netlist.

An input has changed where its cone gives other values on random patterns of
the cone boundaries, as in release 1.1's functional patch. Equal patterns are
no proof: the equivalence checker's run of the result against the patched RTL
is.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "ceiling" / "scripts"))

from patch_cones import CLOCK_PINS, Netlist, Signatures, cone_cells, read_directions, read_functions, register_key  # noqa: E402

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def refuse(message):
    raise SystemExit(f"reference: {message}")


def is_sink(netlist, name):
    master = netlist.cells[name][0]
    return master.startswith("RM_") or "lgcp" in master


def compare(first, second, outputs, first_signatures, second_signatures):
    """Register inputs, and macro and clock gate inputs, that differ between
    two netlists, with the registers that only one of them has."""
    first_registers = {register_key(name): name for name in first.cells if first.is_register(name)}
    second_registers = {register_key(name): name for name in second.cells if second.is_register(name)}
    changed = []
    for key, name in sorted(second_registers.items()):
        if key not in first_registers:
            continue
        first_master, first_pins = first.cells[first_registers[key]]
        master, pins = second.cells[name]
        if master.rsplit("_", 1)[0] != first_master.rsplit("_", 1)[0]:
            refuse(f"register {key} is a {first_master} in one netlist and a {master} in the other")
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            if second_signatures.of(net) != first_signatures.of(first_pins.get(pin, "")):
                changed.append((key, pin))

    others = []
    for name in sorted(second.cells):
        if not is_sink(second, name):
            continue
        if name not in first.cells:
            others.append(f"{name} (only in one netlist)")
            continue
        master, pins = second.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            if second_signatures.of(net) != first_signatures.of(first.cells[name][1].get(pin, "")):
                others.append(f"{name}/{pin}")
    for port in sorted(second.ports):
        if port in second.driver and second_signatures.of(port) != first_signatures.of(port):
            others.append(f"output {port}")

    added = sorted(set(second_registers) - set(first_registers))
    removed = sorted(set(first_registers) - set(second_registers))
    return changed, added, removed, others


def written(name, ports):
    """A net or instance name as the netlist writes it."""
    if SIMPLE_NAME.fullmatch(name) or name.split("[")[0] in ports and "[" in name:
        return name
    return "\\" + name + " "


def instance_text(master, name, pins, ports):
    lines = [f"  {master} {written(name, ports)} ("]
    connections = [f"    .{pin}({written(net, ports)})" for pin, net in pins]
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the gates and nets taken from the patched netlist")
    parser.add_argument("--changed-inputs", type=int, help="register inputs that must be found changed")
    parser.add_argument("--added-registers", type=int, default=0, help="registers that must be found added")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lib)
    functions = read_functions(args.lib)
    start = Netlist(args.start, outputs)
    patched = Netlist(args.patched, outputs)
    start_signatures = Signatures(start, functions)
    patched_signatures = Signatures(patched, functions)

    # Changed registers
    changed, added, removed, others = compare(start, patched, outputs, start_signatures, patched_signatures)
    if removed:
        refuse(f"{len(removed)} registers of the start netlist are gone from the patched one: {' '.join(removed[:8])}")
    if others:
        refuse(f"cones other than register inputs changed: {' '.join(others[:8])}")
    changed_registers = sorted({key for key, _ in changed})
    for key, pin in changed:
        print(f"reference: changed {key}/{pin}")
    for key in added:
        print(f"reference: added {key}")
    print(f"reference: {len(changed)} register inputs of {len(changed_registers)} registers changed, {len(added)} registers added")
    if args.changed_inputs is not None and len(changed) != args.changed_inputs:
        refuse(f"{len(changed)} register inputs changed where {args.changed_inputs} are expected")
    if len(added) != args.added_registers:
        refuse(f"{len(added)} registers added where {args.added_registers} are expected")

    start_registers = {register_key(name): name for name in start.cells if start.is_register(name)}
    patched_registers = {register_key(name): name for name in patched.cells if patched.is_register(name)}

    # Gates of the patched cones
    cone = set()
    for key, pin in changed:
        cone_cells(patched, patched.cells[patched_registers[key]][1][pin], cone, {})
    for key in added:
        master, pins = patched.cells[patched_registers[key]]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin not in CLOCK_PINS:
                cone_cells(patched, net, cone, {})

    start_nets = set(start.driver)
    for _, pins in start.cells.values():
        start_nets.update(pins.values())
    taken = set(start.cells) | start_nets

    def fresh(name):
        renamed = args.prefix + name
        if renamed in taken:
            refuse(f"{renamed} is already a name of the start netlist; choose another prefix")
        return renamed

    added_names = {}
    for key in added:
        name = patched_registers[key]
        if name in taken:
            refuse(f"added register {name} clashes with a name of the start netlist")
        added_names[key] = name

    # Nets of the patched netlist as the reference names them
    new_wires = {}

    def mapped(net):
        source = patched.driver.get(net)
        if source is None:
            if net.split("[")[0] in patched.ports or re.fullmatch(r"1'b[01]", net):
                return net
            refuse(f"net {net} of the patched netlist has no driver")
        name, pin = source
        if name in cone:
            new_wires.setdefault(net, fresh(net))
            return new_wires[net]
        if patched.is_register(name):
            key = register_key(name)
            if key in added_names:
                if net in taken:
                    new_wires.setdefault(net, fresh(net))
                    return new_wires[net]
                new_wires.setdefault(net, net)
                return net
            start_net = start.cells[start_registers[key]][1].get(pin)
        elif is_sink(patched, name) and name in start.cells:
            start_net = start.cells[name][1].get(pin)
        else:
            refuse(f"net {net} leaves the patched cones through {name}")
        if not start_net:
            refuse(f"{name}/{pin} drives {net} in the patched netlist but nothing in the start netlist")
        return start_net

    new_cells = []
    for name in sorted(cone):
        master, pins = patched.cells[name]
        new_cells.append((master, fresh(name), [(pin, mapped(net)) for pin, net in sorted(pins.items())]))
    for key in added:
        master, pins = patched.cells[patched_registers[key]]
        new_cells.append((master, added_names[key], [(pin, mapped(net)) for pin, net in sorted(pins.items())]))
    rewired = {}
    for key, pin in changed:
        rewired[(start_registers[key], pin)] = mapped(patched.cells[patched_registers[key]][1][pin])

    # Gates of the start netlist that only fed the replaced cones
    readers = {}
    for name, (master, pins) in start.cells.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                readers[net] = readers.get(net, 0) + 1
    for (name, pin) in rewired:
        readers[start.cells[name][1][pin]] -= 1
    dead = set()
    stack = [start.cells[name][1][pin] for name, pin in rewired]
    while stack:
        net = stack.pop()
        if readers.get(net, 0) or net.split("[")[0] in start.ports or net not in start.driver:
            continue
        name, _ = start.driver[net]
        master, pins = start.cells[name]
        if name in dead or start.is_boundary(name):
            continue
        if any(readers.get(output, 0) or output.split("[")[0] in start.ports
               for pin, output in pins.items() if pin in outputs[master]):
            continue
        dead.add(name)
        for pin, input_net in pins.items():
            if pin not in outputs[master]:
                readers[input_net] -= 1
                stack.append(input_net)
    dead_nets = {net for name in dead for pin, net in start.cells[name][1].items() if pin in outputs[start.cells[name][0]]}
    dead_nets = {net for net in dead_nets if not readers.get(net, 0)}

    # The start netlist's text, statement by statement
    text = open(args.start).read()
    # The synthesis tool's banner is left off: the text is no longer its own
    head_start = text.index("module fdc")
    head_end = text.index(");", head_start) + 2
    body_end = text.rindex("endmodule")
    pieces = [text[head_start:head_end]]
    declared = False
    for statement in text[head_end:body_end].split(";")[:-1]:
        words = statement.split()
        if words[0] not in ("wire", "input", "output", "inout") and not declared:
            # New nets are declared ahead of the first instance, because a
            # name used before its declaration is already an implicit net
            for net in sorted(set(new_wires.values())):
                pieces.append(f"\n  wire {written(net, start.ports)};")
            declared = True
        if words[0] == "wire":
            name = words[-1].lstrip("\\")
            if name in dead_nets:
                continue
        elif words[0] not in ("input", "output", "inout"):
            name = words[1].lstrip("\\")
            if name in dead:
                continue
            for (register, pin), net in rewired.items():
                if register == name:
                    statement, count = re.subn(
                        r"\." + pin + r"\s*\((\\\S+\s|[^()\s]*)\s*\)",
                        lambda _: f".{pin}({written(net, start.ports)})", statement)
                    if count != 1:
                        refuse(f"pin {pin} of {name} not found in the start netlist's text")
        pieces.append(statement + ";")
    for master, name, pins in new_cells:
        pieces.append("\n" + instance_text(master, name, pins, start.ports))
    pieces.append("\n" + text[body_end:])

    # Written beside the output and checked before it takes its place
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    trial = out.with_name(out.name + ".new")
    trial.write_text("".join(pieces))
    reference = Netlist(str(trial), outputs)
    reference_signatures = Signatures(reference, functions)
    still, extra, missing, sinks = compare(reference, patched, outputs, reference_signatures, patched_signatures)
    if still or extra or missing or sinks:
        refuse(f"the reference still differs from the patched netlist: {len(still)} inputs, "
               f"{len(extra) + len(missing)} registers, {len(sinks)} other cones; see {trial}")
    found, new, _, sinks = compare(start, reference, outputs, start_signatures, reference_signatures)
    if sorted(found) != sorted(changed) or new != added or sinks:
        refuse(f"the reference differs from the start netlist at {len(found)} register inputs and "
               f"{len(new)} added registers, where {len(changed)} and {len(added)} were found; see {trial}")
    os.replace(trial, out)

    report = out.with_suffix(".rpt")
    with open(report, "w") as handle:
        handle.write(f"start {args.start}\npatched {args.patched}\n")
        handle.write(f"registers changed: {len(changed_registers)} ({len(changed)} inputs)\n")
        for key, pin in changed:
            handle.write(f"  {key}/{pin}\n")
        handle.write(f"registers added: {len(added)}\n")
        for key in added:
            handle.write(f"  {added_names[key]} {patched.cells[patched_registers[key]][0]}\n")
        handle.write(f"gates taken from the patched netlist: {len(cone)}\n")
        handle.write(f"gates of the start netlist left unread and dropped: {len(dead)}\n")
        handle.write(f"cells: {len(reference.cells)} (start {len(start.cells)})\n")
    print(f"reference: {out}, {len(cone)} gates taken, {len(dead)} dropped; the result differs from the start "
          f"netlist at exactly these {len(changed)} inputs and matches the patched netlist at every register")


if __name__ == "__main__":
    main()
