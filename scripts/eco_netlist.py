"""Functional ECO patch: the registers whose next state differs between the released layout and a
resynthesized netlist, the gates that their new fan-in cones need, and the gates left dead.

Nets are compared by structure. A net is named by its driver's function and the names of its
inputs, down to registers, macros, kept cells and ports, with buffers taken as wires and drive
strengths ignored, so that the layout's repairs do not count as changes. A gate of the new netlist
is copied only where no layout net has its structure, so the patch reuses every equal subcone.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# CELLS
BOUNDARY = re.compile(r"^(sg13g2_s?dfrbpq?_\d|sg13g2_s?lgcp_\d|sg13g2_dl[hl]\w+|RM_IHPSG13_\w+)$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
FILLER = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
SYMMETRIC = {"and2", "and3", "and4", "or2", "or3", "or4", "nand2", "nand3", "nand4", "nor2", "nor3", "nor4",
             "xor2", "xnor2"}
# Input groups whose members may be swapped, and groups that may be swapped as a whole
PAIRED = {
    "a21oi": [["A1", "A2"]], "a21o": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}
PAIR_SWAP = {"a22oi"}
# Pins that carry data into a register or macro; clocks are joined by the layout script
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_CLK"}
SCAN_PINS = {"SCD", "SCE"}


def read_directions(liberty_files):
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def is_output(outputs, master, pin):
    names = outputs.get(master, ())
    return pin in names or pin.split("[")[0] in names


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}                 # instance: (master, {pin: net})
        self.driver = {}                # net: (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)  # net: [(instance, pin)]
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            self.statement(statement, outputs)
        for net, source in self.assigns.items():
            self.driver[net] = ("<assign>", source)

    def bits(self, declaration):
        match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", declaration)
        kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
        result = []
        for name in names.split(","):
            name = unescape(name)
            if msb is None:
                result.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                result.extend(f"{name}[{index}]" for index in range(low, high + 1))
        return kind, result

    @staticmethod
    def pin_list(text):
        """Pairs of pin and connection; escaped names end at a space and may hold any character."""
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                return
            opening = text.index("(", start)
            pin = text[start + 1:opening].strip()
            index = opening + 1
            while True:
                character = text[index]
                if character == "\\":
                    index = text.index(" ", index)
                elif character == ")":
                    break
                index += 1
            yield pin, text[opening + 1:index]
            position = index + 1

    def statement(self, statement, outputs):
        statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
        if not statement:
            return
        if statement.startswith(("input", "output", "wire")):
            kind, names = self.bits(statement)
            if kind == "input":
                for name in names:
                    self.inputs.add(name)
                    self.driver[name] = ("<port>", name)
            elif kind == "output":
                self.outputs.update(names)
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns[unescape(left)] = unescape(right)
            return
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement)
        if not match:
            raise SystemExit(f"unread netlist statement: {statement[:120]}")
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, value in self.pin_list(pins):
            value = value.strip()
            if value.startswith("{"):
                items = [unescape(item) for item in value.strip("{} ").split(",")]
                for index, item in enumerate(items):
                    connections[f"{pin}[{len(items) - 1 - index}]"] = item
            elif value:
                connections[pin] = unescape(value)
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


class Structure:
    """Interns each net's structure as a number shared by both netlists."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
            self.keys.append(key)
        return number

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        memo[net] = None                # a loop through logic reads as unresolved
        number = self.compute(netlist, memo, net)
        memo[net] = number
        return number

    def compute(self, netlist, memo, net):
        if net in ("1'b0", "1'h0", "0"):
            return self.intern(("const", "0"))
        if net in ("1'b1", "1'h1", "1"):
            return self.intern(("const", "1"))
        driver = netlist.driver.get(net)
        if driver is None:
            return self.intern(("undriven", net))
        instance, pin = driver
        if instance == "<port>":
            return self.intern(("port", pin))
        if instance == "<assign>":
            return self.of(netlist, memo, pin)
        master, connections = netlist.cells[instance]
        if master in TIE:
            return self.intern(("const", TIE[master]))
        if BOUNDARY.match(master) or instance.endswith("u_cell"):
            return self.intern(("boundary", instance, pin))
        if BUFFER.match(master):
            return self.of(netlist, memo, connections["A"])
        function = re.sub(r"_\d+$", "", master[len("sg13g2_"):])
        inputs = {p: self.of(netlist, memo, n) for p, n in connections.items() if p != pin}
        if function in SYMMETRIC:
            key = ("gate", function, tuple(sorted(inputs.values(), key=str)))
        elif function in PAIRED:
            groups = []
            grouped = set()
            for group in PAIRED[function]:
                groups.append(tuple(sorted((inputs[p] for p in group), key=str)))
                grouped.update(group)
            if function in PAIR_SWAP:
                groups.sort(key=str)
            rest = tuple(sorted((p, v) for p, v in inputs.items() if p not in grouped))
            key = ("gate", function, tuple(groups), rest)
        elif function == "inv":
            inner = self.keys[inputs["A"]] if inputs["A"] is not None else None
            if inner is not None and inner[:2] == ("gate", "inv"):
                return inner[2][0][1]
            key = ("gate", function, tuple(sorted(inputs.items())))
        else:
            key = ("gate", function, tuple(sorted(inputs.items(), key=str)))
        return self.intern(key)


def endpoint_pins(netlist, outputs):
    """Data inputs of registers, macros and kept cells, and the output ports."""
    result = {}
    for instance, (master, connections) in netlist.cells.items():
        if not (BOUNDARY.match(master) or instance.endswith("u_cell")):
            continue
        for pin, net in connections.items():
            if is_output(outputs, master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            result[(instance, pin)] = net
    for port in netlist.outputs:
        result[("<port>", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.liberty)
    layout = Netlist(arguments.layout, outputs)
    patched = Netlist(arguments.patched, outputs)
    structure = Structure()
    layout_memo, patched_memo = {}, {}

    # Every layout net by structure, so that equal subcones are reused
    layout_nets = defaultdict(list)
    for net in list(layout.driver):
        if layout.driver[net][0] == "<assign>":
            continue
        number = structure.of(layout, layout_memo, net)
        if number is not None:
            layout_nets[number].append(net)

    # CHANGED ENDPOINTS
    # The equivalence checker lists the registers whose next state differs; every other register
    # and output was proved equal, so only these data pins are rewired.
    layout_pins = endpoint_pins(layout, outputs)
    listed = [line.strip() for line in open(arguments.changed) if line.strip()]
    new_registers = [name for name in listed if name not in layout.cells]
    changed = []
    for name in listed:
        if name not in patched.cells:
            raise SystemExit(f"changed register {name} is not in the patched netlist")
        if name in layout.cells:
            changed.append((name, "D", patched.cells[name][1]["D"]))
    unlisted = sorted(name for name, (master, _) in patched.cells.items()
                      if BOUNDARY.match(master) and name not in layout.cells and name not in listed
                      and not name.endswith("u_cell"))
    if unlisted:
        raise SystemExit(f"registers of the patched netlist missing from the layout and the list: {unlisted[:5]}")
    removed_registers = sorted(name for name, (master, _) in layout.cells.items()
                               if BOUNDARY.match(master) and "dfrbp" in master and name not in patched.cells)

    # GATES TO COPY
    created = {}        # patched instance: (master, {pin: net in the layout})
    net_names = {}      # patched net: ("new", name), ("layout", candidate nets) or ("clock", name)

    def new_net(net):
        return ("new", arguments.prefix + "net_" + re.sub(r"\W", "_", net).strip("_"))

    # The new registers' outputs are new nets before any cone is read
    for instance in new_registers:
        master, connections = patched.cells[instance]
        for pin, net in connections.items():
            if is_output(outputs, master, pin):
                net_names[net] = new_net(net)

    def resolve(net):
        if net in net_names:
            return net_names[net]
        number = structure.of(patched, patched_memo, net)
        if number is not None and layout_nets.get(number):
            net_names[net] = ("layout", sorted(layout_nets[number]))
            return net_names[net]
        instance, pin = patched.driver[net]
        if instance in ("<port>", "<assign>"):
            raise SystemExit(f"net {net} has no layout counterpart and no gate to copy")
        master, connections = patched.cells[instance]
        if BUFFER.match(master):
            net_names[net] = resolve(connections["A"])
            return net_names[net]
        if BOUNDARY.match(master) or instance.endswith("u_cell"):
            raise SystemExit(f"{instance} of the patched netlist has no counterpart in the layout")
        net_names[net] = new_net(net)
        pins = {}
        for p, n in connections.items():
            pins[p] = net_names[n] if is_output(outputs, master, p) else resolve(n)
        created[instance] = (master, pins)
        return net_names[net]

    for instance in new_registers:
        master, connections = patched.cells[instance]
        pins = {}
        for p, n in connections.items():
            if is_output(outputs, master, p):
                pins[p] = net_names[n]
            elif p in CLOCK_PINS:
                pins[p] = ("clock", n)
            else:
                pins[p] = resolve(n)
        created[instance] = (master, pins)
    endpoint_nets = [(instance, pin, resolve(net)) for instance, pin, net in changed]

    # DEAD GATES
    # Loads taken off the layout: the changed pins' old nets lose those pins.
    lost = defaultdict(int)
    for instance, pin, _ in changed:
        lost[layout_pins[(instance, pin)]] += 1
    dead = set()
    # A layout net that the patch reuses keeps its driver
    reused = {name for kind, value in net_names.values() if kind == "layout" for name in value}

    def live_loads(net):
        count = sum(1 for instance, _ in layout.loads.get(net, []) if instance not in dead)
        return count - lost.get(net, 0) + (1 if net in layout.outputs else 0) + (1 if net in reused else 0)

    work = list(lost)
    while work:
        net = work.pop()
        driver = layout.driver.get(net)
        if driver is None or driver[0] in ("<port>", "<assign>") or driver[0] in dead:
            continue
        instance = driver[0]
        master, connections = layout.cells[instance]
        if BOUNDARY.match(master) or instance.endswith("u_cell") or FILLER.match(master):
            continue
        outs = [n for p, n in connections.items() if is_output(outputs, master, p)]
        if all(live_loads(n) <= 0 for n in outs):
            dead.add(instance)
            for pin, input_net in connections.items():
                if not is_output(outputs, master, pin):
                    work.append(input_net)
    # TCL
    def tcl_word(text):
        return "{" + text + "}"

    def tcl_net(value):
        kind, name = value
        if kind == "new":
            return f"new {tcl_word(name)}"
        if kind == "clock":
            return "clock {}"
        return "layout {" + " ".join(tcl_word(n) for n in name) + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by scripts/eco_netlist.py: the patch as data for the ECO stage\n")
        handle.write("set eco_cells {\n")
        for instance, (master, connections) in created.items():
            name = instance if instance in new_registers else arguments.prefix + re.sub(r"\W", "_", instance).strip("_")
            pins = " ".join(f"{pin} {{{tcl_net(value)}}}" for pin, value in connections.items() if value is not None)
            kind = "register" if instance in new_registers else "gate"
            handle.write(f"  {{{tcl_word(name)} {master} {kind} {{{pins}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for instance, pin, value in endpoint_nets:
            target = "port" if instance == "<port>" else "pin"
            handle.write(f"  {{{target} {tcl_word(instance)} {pin} {{{tcl_net(value)}}}}}\n")
        handle.write("}\nset eco_dead {\n")
        for instance in sorted(dead):
            handle.write(f"  {tcl_word(instance)}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        gates = [i for i in created if i not in new_registers]
        handle.write(f"layout netlist {arguments.layout}: {len(layout.cells)} cells\n")
        handle.write(f"patched netlist {arguments.patched}: {len(patched.cells)} cells\n")
        handle.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"removed registers {len(removed_registers)}\n")
        for name in removed_registers:
            handle.write(f"  {name}\n")
        handle.write(f"changed endpoints {len(changed)}\n")
        for instance, pin, _ in changed:
            handle.write(f"  {instance}/{pin}\n")
        handle.write(f"gates copied {len(gates)}\n")
        usage = defaultdict(int)
        for instance in gates:
            usage[created[instance][0]] += 1
        for master, count in sorted(usage.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"gates swept {len(dead)}\n")
        for instance in sorted(dead):
            handle.write(f"  {instance} {layout.cells[instance][0]}\n")
    print(f"ECO patch: {len(new_registers)} new registers, {len(removed_registers)} removed, {len(changed)} changed endpoints, "
          f"{len(created) - len(new_registers)} gates copied, {len(dead)} swept")
    if removed_registers:
        raise SystemExit("the patched netlist drops registers of the layout, which this patch does not handle")


if __name__ == "__main__":
    main()
