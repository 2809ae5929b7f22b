# -----------------------------------------------------------------------------
# eco_cones.py : netlist change list of a functional ECO
# -----------------------------------------------------------------------------

import argparse
import glob
import gzip
import hashlib
import itertools
import os
import re
import sys

from layout_reader import read_lefs

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF)")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)\s*\)")
PORT = re.compile(r"^(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)$")


# =============================================================================
# Netlist
# =============================================================================
class Netlist:
    """One flat gate netlist: cells with their pins, and the ports."""

    def __init__(self, path, masters):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if not words:
                continue
            port = PORT.match(" ".join(statement.split()))
            if port:
                width = port.group(2)
                names = [port.group(3)]
                if width:
                    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                    names = [f"{port.group(3)}[{bit}]" for bit in range(low, high + 1)] + names
                for name in names:
                    self.ports[name] = port.group(1)
                continue
            if words[0] in ("wire", "assign", "module") or len(words) < 3:
                continue
            master, name = words[0], words[1]
            if master not in masters:
                raise ValueError(f"{path}: cell {name} has master {master}, which no LEF defines")
            pins = {}
            for pin, expression in PIN.findall(words[2]):
                if expression.startswith("{"):
                    nets = [net.strip() for net in expression[1:-1].split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
                else:
                    pins[pin] = expression
            self.cells[name] = (master, pins)
            outputs = set(masters[master].outputs())
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def rename(self, names):
        """Gives cells the names that a dictionary maps them to."""
        self.cells = {names.get(name, name): cell for name, cell in self.cells.items()}
        self.driver = {net: (names.get(name, name), pin) for net, (name, pin) in self.driver.items()}
        self.loads = {net: [(names.get(name, name), pin) for name, pin in loads] for net, loads in self.loads.items()}

    def is_boundary(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def inputs(self, name, masters):
        master, pins = self.cells[name]
        outputs = set(masters[master].outputs())
        return {pin: net for pin, net in pins.items() if pin.split("[")[0] not in outputs}


# =============================================================================
# Cone signatures
# =============================================================================
# A net's signature names its function up to registers, macros and ports: a
# register output by the register's name and pin, a tie by its value, and a
# gate by its kind and the signatures of its inputs. Gate names, drive
# strengths and threshold voltages are left out, since synthesis numbers
# and sizes them afresh on every run, and buffers and inverter pairs are
# passed through.
KIND = re.compile(r"^(.+?)x(p?\d+)[a-z]*(_ASAP7_75t_\w+)?$")
class Signatures:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.memo = {}
        self.inverse = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                key = f"port {current}" if current in self.netlist.ports else f"open {current}"
            else:
                name, pin = driver
                master = self.netlist.cells[name][0]
                if self.netlist.is_boundary(name):
                    key = f"register {name} {pin}"
                elif TIE.match(master):
                    key = f"tie {TIE.match(master).group(1)}"
                else:
                    inputs = sorted(self.netlist.inputs(name, self.masters).items())
                    waiting = [source for _, source in inputs if source not in self.memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    kind = KIND.match(master).group(1) if KIND.match(master) else master
                    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                        self.memo[current] = self.memo[inputs[0][1]]
                        stack.pop()
                        continue
                    if kind == "INV" and inputs[0][1] in self.inverse:
                        self.memo[current] = self.inverse[inputs[0][1]]
                        stack.pop()
                        continue
                    key = f"{kind} {pin} " + " ".join(f"{pin_name}={self.memo[source]}" for pin_name, source in inputs)
                    if kind == "INV":
                        self.inverse[current] = self.memo[inputs[0][1]]
            self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# =============================================================================
# Cone functions
# =============================================================================
# Endpoints of the patched instance are compared by function where their cone
# has few inputs, since synthesis can map an unchanged statement to other
# gates.
MAX_INPUTS = 12


def read_functions(lib_dir):
    """Output functions of the kit's cells, as Python expressions over pins."""
    functions = {}
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    functions.setdefault(cell, {})[pin] = compile(text.strip(), cell, "eval")
    return functions


class Cone:
    """The function of one net over its boundary signatures."""

    def __init__(self, netlist, signatures, functions, masters):
        self.netlist = netlist
        self.signatures = signatures
        self.functions = functions
        self.masters = masters

    def support(self, net, limit=MAX_INPUTS):
        inputs, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.is_boundary(driver[0]) or TIE.match(self.netlist.cells[driver[0]][0]):
                inputs.add(self.signatures.of(current))
                if len(inputs) > limit:
                    return None
                continue
            stack.extend(self.netlist.inputs(driver[0], self.masters).values())
        return inputs

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        signature = self.signatures.of(net)
        if signature in assignment:
            result = assignment[signature]
        else:
            driver = self.netlist.driver.get(net)
            master = self.netlist.cells[driver[0]][0]
            tie = TIE.match(master)
            if tie:
                result = tie.group(1) == "HI"
            else:
                pins = {pin: self.value(source, assignment, memo)
                        for pin, source in self.netlist.inputs(driver[0], self.masters).items()}
                result = bool(eval(self.functions[master][driver[1]], {}, pins))
        memo[net] = result
        return result


def same_function(old_cone, old_net, new_cone, new_net):
    """True or False where both cones are small enough to compare, else None."""
    old_inputs = old_cone.support(old_net)
    new_inputs = new_cone.support(new_net)
    if old_inputs is None or new_inputs is None or len(old_inputs | new_inputs) > MAX_INPUTS:
        return None
    inputs = sorted(old_inputs | new_inputs)
    for values in itertools.product((False, True), repeat=len(inputs)):
        assignment = dict(zip(inputs, values))
        if old_cone.value(old_net, assignment, {}) != new_cone.value(new_net, assignment, {}):
            return False
    return True


def endpoints(netlist, masters):
    """Every input pin of a register or macro, and every output port."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_boundary(name):
            continue
        for pin, net in netlist.inputs(name, masters).items():
            points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and port in netlist.driver:
            points[("port", port)] = port
    return points


# =============================================================================
# Change list
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="netlist change list of a functional ECO")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True, help="Liberty of the kit's cells, for their functions")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="final netlist of the released layout")
    parser.add_argument("--scope", required=True, help="instance prefix of the patched module")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = read_lefs([args.lef_dir])
    released = Netlist(args.released, masters)
    patched = Netlist(args.patched, masters)
    final = Netlist(args.final, masters)
    # A register whose RTL statement changed can come out of synthesis with
    # another suffix on the same name, and keeps its released name here.
    def base(name):
        return name.split("$")[0]
    released_bases = {base(name): name for name in released.cells if released.is_boundary(name)}
    aliases = {}
    for name in patched.cells:
        if name in released.cells or not patched.is_boundary(name):
            continue
        old_name = released_bases.get(base(name))
        if old_name and old_name not in patched.cells:
            aliases[name] = old_name
    patched.rename(aliases)
    for name, old_name in sorted(aliases.items()):
        print(f"eco_cones: register {name} keeps its released name {old_name}")

    old = Signatures(released, masters)
    new = Signatures(patched, masters)
    functions = read_functions(args.lib_dir)
    old_cone = Cone(released, old, functions, masters)
    new_cone = Cone(patched, new, functions, masters)

    # Changed endpoints. Synthesis maps the whole design again, so cones
    # outside the patched instances differ in structure though not in
    # function, and only the endpoints inside them are compared. The
    # sign-off's equivalence check proves the result against the patched
    # netlist.
    old_points = endpoints(released, masters)
    new_points = endpoints(patched, masters)
    changed = []
    for point, net in sorted(new_points.items()):
        if not point[0].startswith(args.scope):
            continue
        if point in old_points and old.of(old_points[point]) == new.of(net):
            continue
        if point in old_points and same_function(old_cone, old_points[point], new_cone, net):
            continue
        changed.append(point)
    removed = sorted(point for point in old_points if point not in new_points and point[0].startswith(args.scope))
    if removed:
        print(f"eco_cones: the patch removes endpoints {removed}, which this script does not handle", file=sys.stderr)
        return 1
    if not changed:
        print("eco_cones: the two netlists have the same cones", file=sys.stderr)
        return 1

    # Nets of the released layout, by signature. Where several nets carry one
    # signature (a buffered net, a clock tree), a new pin joins the net that
    # the function's own cell drives, ahead of its buffered copies, since
    # those can run far away to other loads. Among equals the name decides,
    # so that the list does not change from run to run. A clock pin joins a
    # leaf that clocks a register (not a clock gate) of the patched instance.
    # An input port's own net comes last, because the layout buffers it at the
    # pin and holds it.
    in_final = Signatures(final, masters)
    candidates = {}
    for net in set(final.driver) | set(final.ports):
        driver = final.driver.get(net)
        kind = KIND.match(final.cells[driver[0]][0]) if driver else None
        copy = bool(kind) and kind.group(1) in ("BUF", "HB1", "HB2", "HB3", "HB4", "INV")
        near = any(name.startswith(args.scope) and pin == "CLK" and REGISTER.match(final.cells[name][0])
                   for name, pin in final.loads.get(net, []))
        port = net in final.ports
        candidates.setdefault(in_final.of(net), []).append((port, copy, not near, net))
    by_signature = {signature: sorted(nets) for signature, nets in candidates.items()}

    # The copied gates: the fan-in of every changed endpoint, down to nets
    # that the released design already has.
    new_cells = sorted({name for name, _ in changed if name not in released.cells})
    copied = []
    reused = {}
    seen = set()
    stack = [net for point, net in new_points.items() if point in changed]
    stack += [net for name in new_cells for net in patched.inputs(name, masters).values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = new.of(net)
        driver = patched.driver.get(net)
        if driver and TIE.match(patched.cells[driver[0]][0]):
            continue
        if signature in by_signature:
            reused[net] = signature
            continue
        if driver is None or patched.is_boundary(driver[0]):
            if driver and driver[0] in new_cells:
                continue
            print(f"eco_cones: net {net} of the patched netlist has no match in the released one", file=sys.stderr)
            return 1
        copied.append(driver[0])
        stack.extend(patched.inputs(driver[0], masters).values())

    def final_net(signature, pin):
        nets = by_signature[signature]
        if pin == "CLK":
            return sorted(nets, key=lambda item: (item[2], item[3]))[0][3]
        return nets[0][3]

    lines = ["# Change list of the functional ECO, generated by scripts/eco_cones.py; do not edit.",
             f"# released {args.released}", f"# patched  {args.patched}", f"# final    {args.final}", ""]
    lines.append("# endpoints whose cone changed, with the net that drives them in the patched netlist")
    for name, pin in changed:
        lines.append(f"endpoint {name} {pin} {new_points[(name, pin)]}")
    lines.append("")
    lines.append("# new cells: registers under their own names, gates under the ECO's names")
    for name in new_cells + sorted(copied):
        lines.append(f"cell {name} {patched.cells[name][0]}")
    lines.append("")
    lines.append("# pins of the new cells, and of the changed endpoints")
    clock_pins = []
    for name in new_cells + sorted(copied):
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            driver = patched.driver.get(net)
            if driver == (name, pin):
                lines.append(f"pin {name} {pin} new {net}")
            elif driver and TIE.match(patched.cells[driver[0]][0]):
                lines.append(f"pin {name} {pin} tie {TIE.match(patched.cells[driver[0]][0]).group(1)}")
            elif net in reused:
                target = final_net(reused[net], pin)
                kind = "clock" if pin == "CLK" else "net"
                lines.append(f"pin {name} {pin} {kind} {target}")
            else:
                lines.append(f"pin {name} {pin} new {net}")
    for name, pin in changed:
        if name in new_cells:
            continue
        net = new_points[(name, pin)]
        if net in reused:
            lines.append(f"pin {name} {pin} net {final_net(reused[net], pin)}")
        else:
            lines.append(f"pin {name} {pin} new {net}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(new_cells)} new registers, {len(copied)} gates copied,"
          f" {len(reused)} nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
