#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of fdc.

Registers are paired by name. A register input is changed when the logic
cone in front of it computes another function of the cone's boundary
(registers, ports, macro and clock gate pins), seen on 2,048 random
patterns. Equal patterns are no proof: sign-off's equivalence check of the
edited netlist against the new one is. The patch holds the new registers, the changed
register pins and a copy of every gate of their cones from the new netlist,
written as a Tcl dictionary for the ECO script.
"""

import argparse
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)")
CLOCK_PINS = {"CLK"}


def read_directions(libs):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in libs:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");", text.index("module fdc")) + 2:text.rindex("endmodule")]
        self.cells = {}
        self.driver = {}
        self.ports = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                self.read_port(statement)
                continue
            if keyword in ("wire", "inout"):
                continue
            if keyword == "assign":
                raise SystemExit(f"patch_cones: {path} holds an assign, which is not read: {statement[:80]}")
            match = INSTANCE.match(statement + ";")
            if not match:
                raise SystemExit(f"patch_cones: {path}: statement not read: {statement[:80]}")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master not in outputs:
                raise SystemExit(f"patch_cones: {path}: cell {master} of {name} is in no Liberty file")
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs[master] or pin.split("[")[0] in outputs[master]:
                    self.driver[net] = (name, pin)
        self.outputs = outputs

    def read_port(self, statement):
        words = statement.replace(",", " ").split()
        for word in words[1:]:
            if word.startswith("["):
                continue
            self.ports.add(clean(word))

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith("sg13g2_dfr") or master.startswith("sg13g2_sdfr") or master.startswith("sg13g2_dll")

    def is_boundary(self, name):
        master = self.cells[name][0]
        return self.is_register(name) or master.startswith("RM_") or "lgcp" in master


def register_key(name):
    return name.split("$")[0]


def read_functions(libs):
    """Boolean function of every combinational output pin, as Python text."""
    functions = {}
    for path in libs:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\b(IQ|IQN|int_\w+)\b", text):
                        continue
                    if text.strip() in ("0", "1"):
                        text = "mask" if text.strip() == "1" else "0"
                    else:
                        text = re.sub(r"!", " ~", text).replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


class Values:
    """Values of every net over random patterns of the cone boundaries.

    Both netlists draw the same pattern for the same boundary (a register
    by name, a port, a macro or clock gate pin), so a register input whose
    patterns differ has a changed function.
    """

    def __init__(self, netlist, functions, seed, width=1024):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def pattern(self, key):
        digest = hashlib.sha512(f"{self.seed}:{key}".encode()).digest()
        value = int.from_bytes(digest, "little")
        while value.bit_length() < self.width:
            digest = hashlib.sha512(digest).digest()
            value = (value << 512) | int.from_bytes(digest, "little")
        return value & self.mask

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.netlist.driver.get(top)
            if source is None:
                if re.fullmatch(r"1'b[01]", top):
                    self.memo[top] = self.mask if top.endswith("1") else 0
                else:
                    self.memo[top] = self.pattern("port:" + top)
                stack.pop()
                continue
            name, pin = source
            master, connections = self.netlist.cells[name]
            if self.netlist.is_boundary(name):
                key = register_key(name) if self.netlist.is_register(name) else name
                self.memo[top] = self.pattern(f"cell:{key}:{pin}")
                stack.pop()
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"patch_cones: no function for {master}/{pin}")
            inputs = {p: n for p, n in connections.items() if p not in self.netlist.outputs[master]}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            values["mask"] = self.mask
            self.memo[top] = eval(function, {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class Signatures:
    def __init__(self, netlist, functions, rounds=2):
        self.rounds = [Values(netlist, functions, seed) for seed in range(rounds)]

    def of(self, net):
        if not net:
            return None
        return tuple(values.of(net) for values in self.rounds)


def cone_cells(netlist, net, into, reused):
    """Gates in front of a net, up to registers, ports, macros, ties and
    nets that the database already has."""
    stack = [net]
    while stack:
        top = stack.pop()
        if top in reused:
            continue
        source = netlist.driver.get(top)
        if source is None:
            continue
        name, _ = source
        if name in into or netlist.is_boundary(name):
            continue
        master, connections = netlist.cells[name]
        into.add(name)
        for pin, input_net in connections.items():
            if pin not in netlist.outputs[master]:
                stack.append(input_net)


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--database", required=True, help="netlist of the database that the patch goes into")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lib)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    functions = read_functions(args.lib)
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)

    old_registers = {register_key(name): name for name in old.cells if old.is_register(name)}
    new_registers = {register_key(name): name for name in new.cells if new.is_register(name)}
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))

    # Register pins whose cone changed, clock pins aside
    changed = []
    for key, name in sorted(new_registers.items()):
        if key not in old_registers:
            continue
        old_master, old_pins = old.cells[old_registers[key]]
        master, pins = new.cells[name]
        if master.rsplit("_", 1)[0] != old_master.rsplit("_", 1)[0]:
            changed.append((name, "*master*"))
            continue
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            if new_signatures.of(net) != old_signatures.of(old_pins.get(pin, "")):
                changed.append((name, pin))

    # Macro and clock gate inputs and the output ports must keep their cones
    for name, (master, pins) in sorted(new.cells.items()):
        if not (master.startswith("RM_") or "lgcp" in master):
            continue
        if name not in old.cells:
            raise SystemExit(f"patch_cones: {name} is new; the patch adds registers and gates only")
        for pin, net in pins.items():
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            if new_signatures.of(net) != old_signatures.of(old.cells[name][1].get(pin, "")):
                changed.append((name, pin))
    for port in sorted(new.ports):
        if port in new.driver and new_signatures.of(port) != old_signatures.of(port):
            raise SystemExit(f"patch_cones: the cone of output {port} changed; the patch changes register inputs only")

    bad = [item for item in changed if item[1] == "*master*" or new.cells[item[0]][0].startswith(("RM_",)) or "lgcp" in new.cells[item[0]][0]]
    if removed or bad:
        raise SystemExit(f"patch_cones: registers removed {removed}, or macro, gate or cell type changes {bad}: not a patch this script makes")

    # Nets that the database already has, with their function taken from the
    # database's own netlist: the flow's repairs rewire inverters and buffers,
    # so a gate that keeps its name there need not drive the same function
    database = Netlist(args.database, outputs)
    database_signatures = Signatures(database, functions)
    old_nets = {}
    for net, (name, pin) in database.driver.items():
        master = database.cells[name][0]
        if database.is_boundary(name) or master.startswith("sg13g2_tie"):
            continue
        signature = database_signatures.of(net)
        if signature[0] in (0, database_signatures.rounds[0].mask):
            continue
        old_nets.setdefault(signature, (name, pin))

    # A net whose complement the database has is reused through an inverter
    reused = {}
    inverted = {}
    masks = [values.mask for values in new_signatures.rounds]
    for net, (name, pin) in new.driver.items():
        if new.is_boundary(name) or new.cells[name][0].startswith("sg13g2_tie"):
            continue
        signature = new_signatures.of(net)
        match = old_nets.get(signature)
        if match:
            reused[net] = match
            continue
        match = old_nets.get(tuple(value ^ mask for value, mask in zip(signature, masks)))
        if match:
            inverted[net] = match
    for net, match in inverted.items():
        name = f"ceiling_inv_{len(new.cells)}"
        source = net + "_source"
        new.cells[name] = ("sg13g2_inv_1", {"A": source, "Y": net})
        new.driver[net] = (name, "Y")
        reused[source] = match

    cells = set()
    for name, pin in changed:
        cone_cells(new, new.cells[name][1][pin], cells, reused)
    for key in added:
        master, pins = new.cells[new_registers[key]]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin not in CLOCK_PINS:
                cone_cells(new, net, cells, reused)

    # Nets of the patch: inside (driven by a patch gate) or at its boundary
    def boundary(net):
        source = new.driver.get(net)
        if source is not None and source[0] in cells:
            return ["new", net]
        if net in reused:
            return ["reuse", *reused[net]]
        if source is None:
            if net.split("[")[0] in new.ports:
                return ["port", net]
            if re.fullmatch(r"1'b[01]", net):
                return ["const", net[-1]]
            raise SystemExit(f"patch_cones: net {net} has no driver")
        name, pin = source
        if name in cells:
            return ["new", net]
        if new.is_register(name) and register_key(name) in added:
            return ["new_register", name, pin]
        if name in new.cells and (new.is_boundary(name)):
            return ["cell", name, pin]
        if new.cells[name][0].startswith("sg13g2_tie"):
            return ["tie", new.cells[name][0]]
        raise SystemExit(f"patch_cones: net {net} leaves the patch through {name}")

    with open(args.out, "w") as handle:
        handle.write("# Functional patch, written by eco/ceiling/scripts/patch_cones.py\n")
        handle.write(f"# old {args.old}\n# new {args.new}\n")
        handle.write("set patch_registers {\n")
        for key in added:
            name = new_registers[key]
            master, pins = new.cells[name]
            handle.write(f"    {tcl_quote(name)} {{master {master} pins {{")
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    handle.write(f" {pin} {{output {tcl_quote(net)}}}")
                elif pin in CLOCK_PINS:
                    handle.write(f" {pin} {{clock {tcl_quote(' '.join(clock_source(new, net)))}}}")
                else:
                    handle.write(f" {pin} {{{' '.join(tcl_quote(x) for x in boundary(net))}}}")
            handle.write("}}\n")
        handle.write("}\n")
        handle.write("set patch_pins {\n")
        for name, pin in changed:
            net = new.cells[name][1][pin]
            handle.write(f"    {{{tcl_quote(name)} {pin} {{{' '.join(tcl_quote(x) for x in boundary(net))}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_gates {\n")
        for name in sorted(cells):
            master, pins = new.cells[name]
            handle.write(f"    {tcl_quote(name)} {{master {master} pins {{")
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    handle.write(f" {pin} {{output {tcl_quote(net)}}}")
                else:
                    handle.write(f" {pin} {{{' '.join(tcl_quote(x) for x in boundary(net))}}}")
            handle.write("}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"registers added: {len(added)}\n")
        for key in added:
            handle.write(f"  {new_registers[key]} {new.cells[new_registers[key]][0]}\n")
        handle.write(f"register and macro pins changed: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"gates copied: {len(cells)}\n")
        used = sorted({tuple(reused[n]) for n in reused if any(n in new.cells[c][1].values() for c in [])})
        for name in sorted(cells):
            handle.write(f"  {name} {new.cells[name][0]}\n")
    print(f"patch: {len(added)} registers added, {len(changed)} pins changed, {len(cells)} gates copied")


def clock_source(netlist, net):
    """The port or clock gate that clocks a register."""
    source = netlist.driver.get(net)
    if source is None:
        return ["port", net]
    name, pin = source
    master = netlist.cells[name][0]
    if "lgcp" in master:
        return ["gate", name]
    raise SystemExit(f"patch_cones: clock net {net} is driven by {name}, which is no clock gate")


if __name__ == "__main__":
    main()
