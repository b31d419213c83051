#!/usr/bin/env python3
"""Edit plan of release 1.4: the active ceiling cleared by a metrology reset.

Reads a routed database of release 1.1 as its netlist and DEF, and finds
each active ceiling register's next-state logic. Release 1.1 made that
logic by a functional ECO of its own, so its structure is read here, not
assumed:

1. The cone in front of each register's D pin is traced back to registers,
   macros and ports. Of the nets that all eight cones share, the pair
   (run, swap) is sought such that every cone reads only its own pending
   and active bit, run and swap, and gives release 1.1's next state
   not run or (swap ? pending : active), checked on all 16 values.
2. Edits of each cone are tried, each checked on all 16 values against
   the new next state run and (swap ? pending : active):
   - no new or resized cell: the data terms of the gate on the D pin are
     taken from the registers ahead of their inverters, one of those
     inverters moves between the gate and the D pin, and an inverter left
     with no load is removed;
   - one resized cell: each gate that only this cone reads is given every
     combinational master of drive 1 in the library, with its inputs drawn
     from its own inputs, the bit's registers, and the nets that carry run,
     swap or their complements (buffered copies and inverters of them).
   A net that would drive more than the library's fanout limit of 8 is
   not taken. The edit with the fewest new or resized cells is taken, then
   the fewest removed, then one that fits at its place over fill, then the
   least added width, then the shortest new connections (from each new
   input's driver, or through the moved inverter), then the fewest changed
   connections.

The plan is written as Tcl for the ECO stage, which checks every
connection that it names against the database before it edits, and as a
report per bit.
"""

import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "ceiling" / "scripts"))
from patch_cones import Netlist, read_directions, read_functions, register_key  # noqa: E402

BITS = 8
MASK = 0xFFFF
# The library's default fanout limit
MAX_FANOUT = 8
# Patterns of the four variables over the 16 rows
PATTERNS = {"pending": 0xAAAA, "active": 0xCCCC, "run": 0xF0F0, "swap": 0xFF00}
OLD = (~PATTERNS["run"] | (PATTERNS["swap"] & PATTERNS["pending"]) | (~PATTERNS["swap"] & PATTERNS["active"])) & MASK
NEW = (PATTERNS["run"] & ((PATTERNS["swap"] & PATTERNS["pending"]) | (~PATTERNS["swap"] & PATTERNS["active"]))) & MASK

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\S+\s+)*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", re.M)
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)


def fail(message):
    raise SystemExit(f"plan_edit: {message}")


def db_name(name):
    """The database's name of a netlist name (brackets escaped)."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.loads = {}
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                if pin not in netlist.outputs[master]:
                    self.loads.setdefault(net, []).append((name, pin))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(key)
            if text is None:
                fail(f"no function for {master}/{pin}")
            self.compiled[key] = compile(text.strip(), f"{master}/{pin}", "eval")
        return self.compiled[key]

    def gate_cone(self, net):
        """Gates in front of a net up to registers, macros, clock gates and ports,
        and the nets where it stops."""
        gates, leaves, stack = set(), set(), [net]
        while stack:
            top = stack.pop()
            source = self.netlist.driver.get(top)
            if source is None or self.netlist.is_boundary(source[0]):
                leaves.add(top)
                continue
            name = source[0]
            if name in gates:
                continue
            gates.add(name)
            master, connections = self.netlist.cells[name]
            stack.extend(n for p, n in connections.items() if p not in self.netlist.outputs[master])
        return gates, leaves

    def evaluate(self, net, values, cells=None, limit=200):
        """Value of a net from the given leaf values. cells overrides a cell's
        master and connections. Returns None where the cone reaches a net
        without a value."""
        cells = cells or {}
        memo = dict(values)
        stack = [net]
        steps = 0
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            steps += 1
            if steps > limit * 4:
                return None
            source = self.driver_of(top, cells)
            if source is None:
                return None
            name, pin = source
            master, connections = cells.get(name, self.netlist.cells[name])
            if self.netlist.is_boundary(name) and name not in cells:
                return None
            if re.fullmatch(r"1'b[01]", top):
                memo[top] = MASK if top.endswith("1") else 0
                stack.pop()
                continue
            outputs = self.netlist.outputs[master]
            inputs = {p: n for p, n in connections.items() if p not in outputs}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: memo[n] for p, n in inputs.items()}
            scope["mask"] = MASK
            memo[top] = eval(self.function(master, pin), {}, scope) & MASK
            stack.pop()
        return memo[net]

    def driver_of(self, net, cells):
        for name, (master, connections) in cells.items():
            for pin, other in connections.items():
                if other == net and pin in self.netlist.outputs[master]:
                    return name, pin
        source = self.netlist.driver.get(net)
        if source and source[0] in cells:
            # the overridden cell no longer drives this net
            master, connections = cells[source[0]]
            if connections.get(source[1]) != net:
                return None
        return source


def read_placement(def_file, lef_files):
    text = open(def_file).read()
    sizes = {}
    for lef in lef_files:
        for match in MACRO_SIZE.finditer(open(lef).read()):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, _, x, y, orient in COMPONENT.findall(section):
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    declared = int(re.search(r"COMPONENTS\s+(\d+)", section).group(1))
    if len(cells) != declared:
        fail(f"{def_file}: {len(cells)} placed components read, the section declares {declared}")
    rows = [(int(x), int(y), orient, int(count) * int(step), int(step)) for x, y, orient, count, step in ROW.findall(text)]
    if not rows:
        fail(f"{def_file}: no ROW read")
    return dbu, sizes, cells, rows


def read_wires(def_file, windows, layers=("Metal1", "Metal2")):
    """Wire and via shapes on the lower metals inside the windows, by net:
    (net, x1, y1, x2, y2) with half a wire's width around each segment."""
    half = 110
    shapes = []
    section = False
    net = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)\s*(\w*)")
    def inside(x1, y1, x2, y2):
        return any(x1 <= wx2 and x2 >= wx1 and y1 <= wy2 and y2 >= wy1 for wx1, wy1, wx2, wy2 in windows)
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            match = re.match(r"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            if "RECT" in rest:
                rect = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                if rect and layer in layers:
                    x, y, a, b, c, d = map(int, rect.groups())
                    box = (x + a, y + b, x + c, y + d)
                    if inside(*box):
                        shapes.append((net,) + box)
                continue
            points = []
            last = (None, None)
            for px, py, via in point.findall(rest):
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                points.append((x, y, via))
                last = (x, y)
            for (x1, y1, _), (x2, y2, _) in zip(points, points[1:]):
                if layer in layers:
                    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    if inside(*box):
                        shapes.append((net,) + box)
            for x, y, via in points:
                if via and re.match(r"(?i)via[12]", via):
                    box = (x - 2 * half, y - 2 * half, x + 2 * half, y + 2 * half)
                    if inside(*box):
                        shapes.append((net,) + box)
    return shapes


class Sites:
    """Which cells stand in each row, for placing a wider master over fill."""

    def __init__(self, placement, fill_masters):
        self.dbu, self.sizes, self.cells, rows = placement
        self.rows = {}
        self.orient = {}
        self.step = rows[0][4]
        for x, y, orient, width, _ in rows:
            self.rows.setdefault(y, []).append((x, x + width))
            self.orient[y] = orient
        self.by_row = {}
        for name, (master, x, y, _) in self.cells.items():
            self.by_row.setdefault(y, []).append([x, x + self.span(master), name])
        self.fill = fill_masters

    def span(self, master):
        return int(round(self.sizes[master][0] * self.dbu))

    def covered(self, name, x, y, width):
        """Fill cells under a footprint, or None where a row ends or another
        cell stands there."""
        if not any(start <= x and x + width <= end for start, end in self.rows.get(y, [])):
            return None
        fills = []
        for start, end, other in self.by_row.get(y, []):
            if other == name or end <= x or start >= x + width:
                continue
            if self.cells[other][0] not in self.fill:
                return None
            fills.append(other)
        return fills

    def fits(self, name, master):
        """Whether master fits at the cell's own origin, over fill only."""
        _, x, y, _ = self.cells[name]
        return self.covered(name, x, y, self.span(master)) is not None

    def place(self, name, master, wires, own_nets, reach=40):
        """The nearest origin where master stands over fill only and under
        no wire of a net that keeps its route, in the cell's row or up to
        three rows off: (x, y, orientation, fills, um)."""
        _, x0, y0, _ = self.cells[name]
        width = self.span(master)
        height = int(round(self.sizes[master][1] * self.dbu))
        best = None
        for y in sorted(self.rows, key=lambda row: abs(row - y0))[:7]:
            for shift in sorted(range(-reach, reach + 1), key=abs):
                x = x0 + shift * self.step
                fills = self.covered(name, x, y, width)
                if fills is None:
                    continue
                if any(net not in own_nets and bx1 < x + width and bx2 > x and by1 < y + height and by2 > y
                       for net, bx1, by1, bx2, by2 in wires):
                    continue
                cost = (abs(x - x0) + abs(y - y0)) / self.dbu
                if best is None or cost < best[4]:
                    best = (x, y, self.orient[y], fills, cost)
                break
        if best is None:
            fail(f"no place over fill for {name} as {master}")
        # The place is taken: the cell stands there and the fill under it goes
        x, y, orient, fills, _ = best
        self.by_row[y0] = [entry for entry in self.by_row[y0] if entry[2] != name]
        self.by_row[y] = [entry for entry in self.by_row[y] if entry[2] not in fills] + [[x, x + width, name]]
        self.cells[name] = (master, x, y, orient)
        return best

    def width(self, master):
        return self.sizes[master][0]

    def window(self, name, reach=40):
        _, x0, y0, _ = self.cells[name]
        height = 4 * int(round(3.78 * self.dbu))
        return (x0 - reach * self.step - 5000, y0 - height, x0 + reach * self.step + 10000, y0 + height + 4000)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written from the start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fill", action="append", required=True, help="fill masters")
    parser.add_argument("--dont-use", action="append", default=[], help="glob of masters not to use")
    parser.add_argument("--out", required=True, help="plan as Tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lib)
    functions = read_functions(args.lib)
    netlist = Netlist(args.netlist, outputs)
    cones = Cones(netlist, functions)
    sites = Sites(read_placement(args.def_file, args.lef), set(args.fill))
    report = []

    # Registers of each bit
    registers = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_register(name):
            continue
        match = re.fullmatch(r"u_cfg\.(active|pending)_ceiling\[(\d)\]", register_key(name))
        if match:
            registers[(match.group(1), int(match.group(2)))] = name
    for kind in ("active", "pending"):
        found = sorted(bit for k, bit in registers if k == kind)
        if found != list(range(BITS)):
            fail(f"{kind} ceiling registers found for bits {found}, not 0 to {BITS - 1}")

    def q_net(name):
        return netlist.cells[name][1]["Q"]

    bits = []
    for bit in range(BITS):
        active = registers[("active", bit)]
        d_net = netlist.cells[active][1]["D"]
        gates, leaves = cones.gate_cone(d_net)
        nets = set(leaves)
        for gate in gates:
            master, connections = netlist.cells[gate]
            nets.update(connections.values())
        bits.append({"bit": bit, "active": active, "pending": registers[("pending", bit)], "d": d_net,
                     "gates": gates, "nets": nets, "p": q_net(registers[("pending", bit)]), "a": q_net(active)})

    # Run and swap: nets that every cone shares, over which each cone closes
    # and gives release 1.1's next state
    shared = set.intersection(*(b["nets"] for b in bits)) - {b["d"] for b in bits}
    shared = sorted(n for n in shared if not re.fullmatch(r"1'b[01]", n))
    found = []
    for run, swap in itertools.permutations(shared, 2):
        good = True
        for b in bits:
            values = {b["p"]: PATTERNS["pending"], b["a"]: PATTERNS["active"], run: PATTERNS["run"], swap: PATTERNS["swap"]}
            if cones.evaluate(b["d"], values) != OLD:
                good = False
                break
        if good:
            found.append((run, swap))
    report.append(f"shared nets of the eight cones: {len(shared)}")
    if not found:
        fail("no pair of shared nets gives release 1.1's next state in every cone")
    # The pair nearest the registers: the fewest gates between it and the D pins
    def cone_size(pair):
        run, swap = pair
        total = 0
        for b in bits:
            stack, seen = [b["d"]], set()
            while stack:
                top = stack.pop()
                if top in (run, swap, b["p"], b["a"]) or top in seen:
                    continue
                seen.add(top)
                source = netlist.driver.get(top)
                if source:
                    master, connections = netlist.cells[source[0]]
                    stack.extend(n for p, n in connections.items() if p not in outputs[master])
            total += len(seen)
        return total
    found.sort(key=lambda pair: (cone_size(pair), pair))
    run, swap = found[0]
    report.append(f"pairs that give release 1.1's next state: {len(found)}; taken: run = {run}, swap = {swap}")

    # Nets that carry run or swap or their complements: buffered copies, and
    # inverters on either side
    def is_buffer(name):
        return netlist.cells[name][0].startswith("sg13g2_buf")

    def is_inverter(name):
        return netlist.cells[name][0].startswith("sg13g2_inv")

    carriers = {}
    for net in (run, swap):
        level = [net]
        copies = []
        while level:
            copies.extend(level)
            level = [netlist.cells[load][1]["X"] for n in level for load, _ in cones.loads.get(n, []) if is_buffer(load)]
        complements = []
        for copy in copies:
            source = netlist.driver.get(copy)
            if source and is_inverter(source[0]):
                complements.append(netlist.cells[source[0]][1]["A"])
            complements.extend(netlist.cells[load][1]["Y"] for load, _ in cones.loads.get(copy, []) if is_inverter(load))
        carriers[net] = copies + [c for c in complements if c not in copies]
    report.append("nets that carry run, swap or their complements: "
                  + "; ".join(f"{k}: {' '.join(v)}" for k, v in carriers.items()))

    def location(name):
        master, x, y, _ = sites.cells[name]
        width, height = sites.sizes[master]
        return x / sites.dbu + width / 2, y / sites.dbu + height / 2

    def distance(first, second):
        (x1, y1), (x2, y2) = location(first), location(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def load_count(net):
        return len(cones.loads.get(net, []))

    # Masters that a resize may take
    masters = sorted({cell for (cell, pin) in functions
                      if re.search(r"_1$", cell) and not re.search(r"(dfr|sdf|dl|lgcp|tie|sighold|antenna|fill|decap|ebufn|einvn|dlygate)", cell)
                      and len(outputs.get(cell, ())) == 1
                      and not any(Path(cell).match(glob) for glob in args.dont_use)})
    inputs_of = {}
    for master in masters:
        pins = set()
        text = functions[(master, next(iter(outputs[master])))]
        pins.update(re.findall(r"\b([A-Z]\w*)\b", text))
        inputs_of[master] = sorted(pins)

    plan_lines = []
    summary = []
    choices = []
    for b in bits:
        bit = b["bit"]
        leaf_values = {b["p"]: PATTERNS["pending"], b["a"]: PATTERNS["active"], run: PATTERNS["run"], swap: PATTERNS["swap"]}
        report.append("")
        report.append(f"bit {bit}: register {b['active']}, D net {b['d']}")
        # The cone between the D pin and run, swap and the bit's registers
        stack, own = [b["d"]], []
        seen = set()
        while stack:
            top = stack.pop()
            if top in leaf_values or top in seen:
                continue
            seen.add(top)
            name, pin = netlist.driver[top]
            own.append(name)
            master, connections = netlist.cells[name]
            report.append(f"  {name} {master} " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())))
            stack.extend(n for p, n in connections.items() if p not in outputs[master])
        cone_cells = set(own)
        def loads_of(name):
            master, connections = netlist.cells[name]
            return [load for pin, net in connections.items() if pin in outputs[master] for load, _ in cones.loads.get(net, [])]
        # A gate is the bit's own when every load of its output is in this
        # cone and no other bit's cone holds it
        others = set().union(*(o["gates"] for o in bits if o is not b))
        exclusive = [name for name in own if name not in others
                     and all(load in cone_cells or load == b["active"] for load in loads_of(name))]
        report.append("  the bit's own gates: " + " ".join(sorted(exclusive)))

        candidates = []

        # No new or resized cell: inverters moved from the data terms to the output
        gate, _ = netlist.driver[b["d"]]
        gate_master, gate_connections = netlist.cells[gate]
        inverted_terms = []
        for pin, net in sorted(gate_connections.items()):
            if pin in outputs[gate_master]:
                continue
            source = netlist.driver.get(net)
            if not source or not netlist.cells[source[0]][0].startswith("sg13g2_inv"):
                continue
            inverter = source[0]
            if source[0] not in exclusive or len(cones.loads.get(net, [])) != 1:
                continue
            inverted_terms.append((pin, net, inverter, netlist.cells[inverter][1]["A"]))
        if inverted_terms:
            for reused in inverted_terms:
                cells = {}
                connections = dict(gate_connections)
                for pin, net, inverter, source in inverted_terms:
                    connections[pin] = source
                cells[gate] = (gate_master, connections)
                new_net = f"blank_next_state_{bit}"
                cells[reused[2]] = ("sg13g2_inv_1" if netlist.cells[reused[2]][0] == "sg13g2_inv_1" else netlist.cells[reused[2]][0],
                                    {"A": b["d"], "Y": new_net})
                value = cones.evaluate(new_net, leaf_values, cells)
                removed = [t[2] for t in inverted_terms if t is not reused]
                if value == NEW:
                    ops = []
                    for pin, net, inverter, source in inverted_terms:
                        ops.append(("check", gate, pin, net))
                    ops.append(("check", b["active"], "D", b["d"]))
                    ops.append(("check", reused[2], "A", reused[3]))
                    ops.append(("new_net", new_net))
                    for pin, net, inverter, source in inverted_terms:
                        ops.append(("connect", gate, pin, source))
                    ops.append(("connect", reused[2], "A", b["d"]))
                    ops.append(("connect", reused[2], "Y", new_net))
                    ops.append(("connect", b["active"], "D", new_net))
                    for name in removed:
                        ops.append(("remove", name))
                    candidates.append({"new": 0, "removed": len(removed), "fits": True, "width": 0.0,
                                       "wire": distance(gate, reused[2]) + distance(reused[2], b["active"]),
                                       "changes": 2 * len(inverted_terms) + 3,
                                       "text": f"data terms {', '.join(t[0] for t in inverted_terms)} of {gate} from the registers; "
                                               f"{reused[2]} between {gate} and D; removed: {', '.join(removed) or 'none'}",
                                       "ops": ops})

        # One resized cell
        extra = [b["p"], b["a"]] + carriers[run] + carriers[swap]
        for name in sorted(exclusive):
            master, connections = netlist.cells[name]
            out_pins = [p for p in connections if p in outputs[master]]
            if len(out_pins) != 1:
                continue
            out_net = connections[out_pins[0]]
            # The D value with this gate's output forced to 0 and to 1
            forced = {}
            for level, pattern in ((0, 0), (1, MASK)):
                values = dict(leaf_values)
                values[out_net] = pattern
                forced[level] = cones.evaluate(b["d"], values)
            if forced[0] is None or forced[1] is None:
                continue
            allowed_one = ~(forced[1] ^ NEW) & MASK
            allowed_zero = ~(forced[0] ^ NEW) & MASK
            pool = []
            for net in [n for p, n in sorted(connections.items()) if p not in outputs[master]] + extra:
                if net not in pool:
                    pool.append(net)
            pool_values = {}
            for net in pool:
                value = cones.evaluate(net, leaf_values)
                if value is not None:
                    pool_values[net] = value
            pool = [n for n in pool if n in pool_values]
            old_inputs = {p: n for p, n in connections.items() if p not in outputs[master]}
            for new_master in masters:
                pins = inputs_of[new_master]
                if len(pins) > 5:
                    continue
                code = cones.function(new_master, next(iter(outputs[new_master])))
                out_pin = next(iter(outputs[new_master]))
                best = None
                for choice in itertools.product(pool, repeat=len(pins)):
                    scope = {p: pool_values[n] for p, n in zip(pins, choice)}
                    scope["mask"] = MASK
                    value = eval(code, {}, scope) & MASK
                    if (value & ~allowed_one & MASK) or (~value & ~allowed_zero & MASK):
                        continue
                    added = [n for n in choice if n not in old_inputs.values()]
                    if any(load_count(n) + added.count(n) > MAX_FANOUT for n in set(added)):
                        continue
                    changed = sum(1 for p, n in zip(pins, choice) if old_inputs.get(p) != n)
                    wire = sum(distance(netlist.driver[n][0], name) for n in added if n in netlist.driver)
                    key = (changed, wire, choice)
                    if best is None or key < best[0]:
                        best = (key, choice)
                if best is None or new_master == master:
                    continue
                choice = best[1]
                fits = sites.fits(name, new_master)
                ops = [("check", name, p, n) for p, n in sorted(old_inputs.items())]
                ops.append(("check", name, out_pins[0], out_net))
                ops.append(("resize", name, new_master))
                for p, n in zip(pins, choice):
                    ops.append(("connect", name, p, n))
                ops.append(("connect", name, out_pin, out_net))
                # Inputs that lose their last load
                left = [n for n in old_inputs.values() if n not in choice]
                removed = []
                for net in left:
                    loads = [l for l in cones.loads.get(net, []) if l[0] != name]
                    if not loads:
                        source = netlist.driver.get(net)
                        if source:
                            removed.append(source[0])
                for cell in removed:
                    ops.append(("remove", cell))
                candidates.append({"new": 1, "removed": len(removed), "fits": fits,
                                   "width": sites.width(new_master) - sites.width(master), "changes": best[0][0],
                                   "wire": best[0][1],
                                   "text": f"{name} {master} -> {new_master} ("
                                           + ", ".join(f"{p}={n}" for p, n in zip(pins, choice))
                                           + f"), {'fits at its place' if fits else 'needs a new place'}"
                                           + (f"; removed: {', '.join(removed)}" if removed else ""),
                                   "ops": ops})
        if not candidates:
            fail(f"bit {bit}: no edit of one cell or fewer gives the new next state")
        candidates.sort(key=lambda c: (c["new"], c["removed"], not c["fits"], c["width"], c["wire"], c["changes"], c["text"]))
        report.append(f"  edits that give the new next state: {len(candidates)}; the first five:")
        for c in candidates[:5]:
            report.append(f"    new/resized {c['new']} removed {c['removed']} width +{c['width']:.2f} um wire {c['wire']:.1f} um: {c['text']}")
        choices.append((bit, candidates[0]))

    # Places of the resized cells. Wires of the nets on a cell's new pins are
    # routed again; every other wire stays, so the cell goes where none
    # crosses it.
    resized = [op[1] for _, chosen in choices for op in chosen["ops"] if op[0] == "resize"]
    wires = read_wires(args.def_file, [sites.window(name) for name in resized]) if resized else []
    report.append("")
    for bit, chosen in choices:
        for op in list(chosen["ops"]):
            if op[0] == "resize":
                _, name, new_master = op
                _, x0, y0, _ = sites.cells[name]
                own_nets = {o[3] for o in chosen["ops"] if o[0] == "connect" and o[1] == name}
                own_nets |= set(netlist.cells[name][1].values())
                x, y, orient, fills, moved = sites.place(name, new_master, wires, own_nets)
                chosen["ops"].append(("place", name, str(x), str(y), orient))
                chosen["ops"].extend(("remove_fill", fill) for fill in fills)
                chosen["text"] += (f"; placed at ({x / sites.dbu:.2f}, {y / sites.dbu:.2f}) {orient}, "
                                   f"{moved:.2f} um from ({x0 / sites.dbu:.2f}, {y0 / sites.dbu:.2f}), over {len(fills)} fill cells")
        report.append(f"bit {bit} taken: {chosen['text']}")
        summary.append(f"bit {bit}: {chosen['text']}")
        plan_lines.append(f"# bit {bit}: {chosen['text']}")
        for op in chosen["ops"]:
            plan_lines.append("lappend plan_ops [list " + " ".join([op[0]] + ["{" + db_name(x) + "}" for x in op[1:]]) + "]")

    header = ["# Edit plan of release 1.4, written by eco/blank_ab/scripts/plan_edit.py from",
              f"# {args.netlist} and {args.def_file}. Do not edit.",
              f"set plan_run {{{db_name(run)}}}", f"set plan_swap {{{db_name(swap)}}}", "set plan_ops {}"]
    Path(args.out).write_text("\n".join(header + plan_lines) + "\n")
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in summary:
        print("plan:", line)


if __name__ == "__main__":
    main()
