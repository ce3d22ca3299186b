#!/usr/bin/env python3
# ==========================================================================
# compare_netlists.py: differing compare points and the logic to copy
# ==========================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

from pysat.solvers import Cadical153

BLOCK_BITS   = 1024
BLOCKS       = 64
PATTERN_BITS = BLOCK_BITS * BLOCKS
SEED         = 20261226

# Ones per pattern of a free variable, as the number of random words that
# are ANDed (positive) or ORed (negative). Decodes of wide words, such as
# one register address of 1,024, are reached only with strongly biased
# blocks, so each variable takes a bias drawn again for every block.
BIASES = [1, 1, 2, -2, 4, -4, 8, -8]


# --------------------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------------------

def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*"))):
        if "_SRAM_" in path or "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"[^_]function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output" and function:
                    pins[pin_match.group(1)] = function.group(1)
            functions[cell] = pins
    return functions


def compile_function(expression):
    tokens = re.findall(r"\w+|[!*+()^|&]", expression)
    out = []
    for token in tokens:
        if token == "!":
            out.append("MASK^")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("(", ")", "^"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            out.append("v['%s']" % token)
    # A negation binds to the next operand only
    source = ""
    index = 0
    while index < len(out):
        if out[index] == "MASK^":
            depth = 0
            operand = ""
            index += 1
            while index < len(out):
                operand += out[index]
                if out[index] == "(":
                    depth += 1
                elif out[index] == ")":
                    depth -= 1
                if depth == 0 and out[index] != "MASK^":
                    break
                index += 1
            source += "(MASK^(%s))" % operand
        else:
            source += out[index]
        index += 1
    return source


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                names = [n.strip() for n in declaration.group(5).split(",")]
                for name in names:
                    name = unescape(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = ["%s[%d]" % (name, b) for b in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit("unparsed statement: %s" % statement[:120])
            master = instance.group(1)
            name = unescape(instance.group(2).strip())
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", instance.group(3)):
                pin, connection = pin_match.group(1), pin_match.group(2).strip()
                if connection.startswith("{"):
                    parts = [unescape(p.strip()) for p in connection[1:-1].split(",")]
                    width = len(parts)
                    for position, part in enumerate(parts):
                        pins["%s[%d]" % (pin, width - 1 - position)] = part
                elif connection:
                    pins[pin] = unescape(connection)
            self.instances[name] = (master, pins)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------

MASK = (1 << PATTERN_BITS) - 1


class Simulation:
    """Random-pattern signatures of every net, with register states, macro
    outputs and input ports as free variables shared by name."""

    def __init__(self, netlist, functions, variables):
        self.netlist = netlist
        self.functions = functions
        self.variables = variables
        self.driver = {}
        self.kind = {}
        self.value = {}
        self.compiled = {}
        self.truth_tables = {}
        for name, (master, pins) in netlist.instances.items():
            outputs = self.output_pins(master, pins)
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)

    def output_pins(self, master, pins):
        if master.startswith("fakeram"):
            return [p for p in pins if p.startswith("rd_out")]
        if master.startswith("ICG"):
            return ["GCLK"] if "GCLK" in pins else []
        cell = self.functions.get(master)
        if cell is None:
            return []
        return [p for p in cell if p in pins]

    def leaf(self, net):
        """Free variable name and polarity of a net, or None for a gate."""
        if net not in self.driver:
            return ("port:" + net, False)
        instance, pin = self.driver[net]
        master = self.netlist.instances[instance][0]
        if master.startswith("fakeram"):
            return ("macro:%s/%s" % (instance, pin), False)
        if self.is_register(master):
            return ("register:" + instance, pin == "QN")
        if master.startswith("ICG"):
            return ("clock:" + instance, False)
        return None

    def gate(self, net):
        instance, pin = self.driver[net]
        master, pins = self.netlist.instances[instance]
        expression = self.functions[master][pin].replace(" ", "")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        return expression, [(name, pins[name]) for name in names if name in pins]

    def truth(self, expression, pins):
        key = (expression, tuple(pins))
        if key not in self.truth_tables:
            function = eval("lambda v, MASK: " + compile_function(expression))
            table = []
            for assignment in range(1 << len(pins)):
                values = {p: (assignment >> i) & 1 for i, p in enumerate(pins)}
                table.append(function(values, 1) & 1)
            self.truth_tables[key] = table
        table = self.truth_tables[key]
        return lambda assignment: table[assignment]

    def is_register(self, master):
        return master.startswith(("DFF", "SDF"))

    def variable(self, key):
        if key not in self.variables:
            value = 0
            for block in range(BLOCKS):
                words = random.choice(BIASES)
                part = random.getrandbits(BLOCK_BITS)
                for _ in range(abs(words) - 1):
                    if words > 0:
                        part &= random.getrandbits(BLOCK_BITS)
                    else:
                        part |= random.getrandbits(BLOCK_BITS)
                value |= part << (block * BLOCK_BITS)
            self.variables[key] = value
        return self.variables[key]

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                name, inverted = leaf
                value = 0 if name == "port:scan_en" else self.variable(name)
                self.value[current] = (MASK ^ value) if inverted else value
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            expression = self.functions[master][pin]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            pending = [pins[i] for i in inputs if i in pins and pins[i] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = eval("lambda v, MASK: " + compile_function(expression))
            values = {i: self.value[pins[i]] for i in inputs if i in pins}
            self.value[current] = self.compiled[key](values, MASK) & MASK
            stack.pop()
        return self.value[net]



# --------------------------------------------------------------------------
# Structure and proofs
# --------------------------------------------------------------------------

class Structure:
    """Structural keys of nets: buffers are passed through, inverter pairs
    cancel, and a gate is keyed by its Liberty function and its inputs."""

    def __init__(self, simulation):
        self.sim = simulation
        self.key = {}
        self.table = {}

    def intern(self, item):
        if item not in self.table:
            self.table[item] = len(self.table) + 1
        return self.table[item]

    def negate(self, key):
        return -key

    def net_key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.key:
                stack.pop()
                continue
            leaf = self.sim.leaf(current)
            if leaf is not None:
                name, inverted = leaf
                key = self.intern(("leaf", name))
                self.key[current] = -key if inverted else key
                stack.pop()
                continue
            function, inputs = self.sim.gate(current)
            pending = [n for _, n in inputs if n not in self.key]
            if pending:
                stack.extend(pending)
                continue
            if function in ("A", "(A)"):
                self.key[current] = self.key[inputs[0][1]]
            elif function in ("!A", "(!A)"):
                self.key[current] = -self.key[inputs[0][1]]
            elif function in ("0", "1"):
                self.key[current] = self.intern(("constant", function))
            else:
                self.key[current] = self.intern((function, tuple(self.key[n] for _, n in inputs)))
            stack.pop()
        return self.key[net]


class Prover:
    """Equivalence of two nets by SAT on their cones, with the free
    variables shared by name."""

    def __init__(self, budget):
        self.budget = budget
        self.solver = None

    def encode(self, sim, tag, net, variables, clauses, counter):
        stack = [net]
        while stack:
            current = stack[-1]
            node = (tag, current)
            if node in variables:
                stack.pop()
                continue
            leaf = sim.leaf(current)
            if leaf is not None:
                name, inverted = leaf
                if ("leaf", name) not in variables:
                    counter[0] += 1
                    variables[("leaf", name)] = counter[0]
                base = variables[("leaf", name)]
                variables[node] = -base if inverted else base
                stack.pop()
                continue
            function, inputs = sim.gate(current)
            pending = [n for _, n in inputs if (tag, n) not in variables]
            if pending:
                stack.extend(pending)
                continue
            counter[0] += 1
            out = counter[0]
            variables[node] = out
            literals = [variables[(tag, n)] for _, n in inputs]
            pins = [p for p, _ in inputs]
            evaluate = sim.truth(function, pins)
            for assignment in range(1 << len(pins)):
                clause = []
                for index, literal in enumerate(literals):
                    bit = (assignment >> index) & 1
                    clause.append(-literal if bit else literal)
                clause.append(out if evaluate(assignment) else -out)
                clauses.append(clause)
            stack.pop()
        return variables[(tag, net)]

    def equal(self, old_sim, old_net, new_sim, new_net):
        variables = {}
        clauses = []
        counter = [0]
        a = self.encode(old_sim, "old", old_net, variables, clauses, counter)
        b = self.encode(new_sim, "new", new_net, variables, clauses, counter)
        counter[0] += 1
        miter = counter[0]
        clauses += [[-miter, a, b], [-miter, -a, -b], [miter, -a, b], [miter, a, -b], [miter]]
        with Cadical153(bootstrap_with=clauses) as solver:
            result = solver.solve()
        return not result

# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--patch", required=True, help="table of cells and connections to add")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(SEED)
    functions = read_functions(args.lib_dir)
    old = Netlist(args.old)
    new = Netlist(args.new)
    variables = {}
    old_sim = Simulation(old, functions, variables)
    new_sim = Simulation(new, functions, variables)

    old_structure = Structure(old_sim)
    new_structure = Structure(new_sim)
    new_structure.table = old_structure.table
    prover = Prover(budget=None)
    proofs = {"structure": 0, "signature": 0, "proved": 0, "differ": 0}

    def same(old_net, new_net):
        if old_structure.net_key(old_net) == new_structure.net_key(new_net):
            proofs["structure"] += 1
            return True
        if old_sim.net_value(old_net) != new_sim.net_value(new_net):
            proofs["signature"] += 1
            return False
        if prover.equal(old_sim, old_net, new_sim, new_net):
            proofs["proved"] += 1
            return True
        proofs["differ"] += 1
        return False

    # Start netlist nets by structural key and by signature, clock nets aside
    old_by_key = {}
    old_by_value = {}
    for net in list(old_sim.driver) + [p for p in old.inputs if p != "scan_en"]:
        if net in old_sim.driver:
            master = old.instances[old_sim.driver[net][0]][0]
            if master.startswith("ICG") or net.startswith("clknet"):
                continue
        old_by_key.setdefault(old_structure.net_key(net), []).append(net)
        value = old_sim.net_value(net)
        if value not in (0, MASK):
            old_by_value.setdefault(value, []).append(net)

    # Compare points: registers by name, output ports and macro inputs
    report = []
    points = []
    new_registers = []
    for name, (master, pins) in sorted(new.instances.items()):
        if new_sim.is_register(master):
            if name not in old.instances:
                points.append(("register", name, "D", pins["D"]))
                new_registers.append(name)
                report.append("new       register %s" % name)
                continue
            old_master, old_pins = old.instances[name]
            if not same(old_pins["D"], pins["D"]):
                points.append(("register", name, "D", pins["D"]))
                report.append("changed   register %s" % name)
        elif master.startswith("fakeram"):
            old_master, old_pins = old.instances[name]
            for pin, net in sorted(pins.items()):
                if pin.startswith("rd_out") or pin.startswith("clk"):
                    continue
                if not same(old_pins[pin], net):
                    points.append(("macro", name, pin, net))
                    report.append("changed   macro input %s/%s" % (name, pin))
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if not same(port, port):
            points.append(("port", port, "", port))
            report.append("changed   output %s" % port)
    removed = [n for n, (m, p) in old.instances.items() if old_sim.is_register(m) and n not in new.instances]
    for name in sorted(removed):
        report.append("removed   register %s" % name)
    point_proofs = dict(proofs)

    # Cone of each differing point, cut at nets that the start netlist
    # already holds with the same signature
    copied = {}
    net_map = {}
    new_net_count = [0]

    def mapped(net):
        if net in net_map:
            return net_map[net]
        if net in new.inputs and net != "scan_en":
            # An input port is read behind its port buffer
            buffered = [n for n in old_by_key.get(new_structure.net_key(net), [])
                        if n in old_sim.driver and net in old.instances[old_sim.driver[n][0]][1].values()]
            if not buffered:
                raise SystemExit("input %s has no port buffer in the start netlist" % net)
            net_map[net] = sorted(buffered)[0]
            return net_map[net]
        if net == "scan_en":
            raise SystemExit("scan_en reaches the new logic")
        instance, pin = new_sim.driver[net]
        master, pins = new.instances[instance]
        if new_sim.is_register(master):
            if instance in old.instances:
                old_pins = old.instances[instance][1]
                net_map[net] = "Q:%s" % instance if pin != "QN" else old_pins["QN"]
            else:
                net_map[net] = "new:%s" % instance
            if pin != "QN":
                raise SystemExit("register output %s/%s is not QN" % (instance, pin))
            return net_map[net]
        if master.startswith("fakeram"):
            net_map[net] = old.instances[instance][1][pin]
            return net_map[net]
        key = new_structure.net_key(net)
        if key in old_by_key:
            net_map[net] = sorted(old_by_key[key], key=lambda n: (n.startswith("net"), len(n), n))[0]
            return net_map[net]
        value = new_sim.net_value(net)
        for candidate in sorted(old_by_value.get(value, []), key=lambda n: (n.startswith("net"), len(n), n))[:4]:
            if prover.equal(old_sim, candidate, new_sim, net):
                net_map[net] = candidate
                return net_map[net]
        new_net_count[0] += 1
        net_map[net] = "eco_net_%d" % new_net_count[0]
        if instance not in copied:
            copied[instance] = None
            for input_pin, input_net in pins.items():
                if input_pin not in new_sim.output_pins(master, pins):
                    mapped(input_net)
        return net_map[net]

    sys.setrecursionlimit(100000)
    targets = []
    for kind, name, pin, net in points:
        target = mapped(net) if not (kind == "register" and name in new_registers and False) else None
        targets.append((kind, name, pin, target))
    for name in new_registers:
        master, pins = new.instances[name]
        qn = pins["QN"]
        if qn not in net_map:
            new_net_count[0] += 1
            net_map[qn] = "eco_net_%d" % new_net_count[0]

    # Clock of each new register: the gate or port that drives it
    clocks = {}
    for name in new_registers:
        net = new.instances[name][1]["CLK"]
        while True:
            if net not in new_sim.driver:
                clocks[name] = "port:" + net
                break
            instance, pin = new_sim.driver[net]
            master, pins = new.instances[instance]
            if master.startswith("ICG"):
                clocks[name] = "gate:" + instance
                break
            if master.startswith(("BUF", "HB")):
                net = pins["A"]
                continue
            raise SystemExit("clock of %s passes %s (%s)" % (name, instance, master))

    # Patch table
    with open(args.patch, "w") as handle:
        handle.write("# Generated by eco/compare_netlists.py from %s and %s\n" % (args.old, args.new))
        handle.write("# cell <name> <master> then pin <cell> <pin> <net>; register <name> <master> <clock source>;\n")
        handle.write("# point <kind> <name> <pin> <net>; a net eco_net_N is new, Q:<register> a start register's output\n")
        for name in new_registers:
            master, pins = new.instances[name]
            handle.write("register {%s} %s %s\n" % (name, master, clocks[name]))
            handle.write("pin {%s} D %s\n" % (name, net_map[pins["D"]]))
            handle.write("pin {%s} QN %s\n" % (name, net_map[pins["QN"]]))
        for instance in copied:
            master, pins = new.instances[instance]
            handle.write("cell {%s} %s\n" % (instance, master))
            outputs = new_sim.output_pins(master, pins)
            for pin, net in sorted(pins.items()):
                target = net_map.get(net, "-")
                # A second output that the start netlist already drives stays open
                if pin in outputs and not target.startswith("eco_net_"):
                    target = "-"
                handle.write("pin {%s} %s %s\n" % (instance, pin, target))
        for kind, name, pin, target in targets:
            if kind == "register" and name in new_registers:
                continue
            handle.write("point %s {%s} %s %s\n" % (kind, name, pin or "-", target))

    with open(args.report, "w") as handle:
        handle.write("Start netlist  %s: %d cells\n" % (args.old, len(old.instances)))
        handle.write("New netlist    %s: %d cells\n" % (args.new, len(new.instances)))
        handle.write("Patterns       %d biased random states of every register, macro output and input port\n" % PATTERN_BITS)
        handle.write("Compare points equal by structure %d, differing by simulation %d, proved equal %d, "
                     "proved differing %d\n" % tuple(point_proofs[k] for k in ("structure", "signature", "proved", "differ")))
        handle.write("Differing compare points: %d\n" % len(points))
        for line in report:
            handle.write("  " + line + "\n")
        handle.write("New registers: %d\n" % len(new_registers))
        handle.write("Copied logic cells: %d\n" % len(copied))
        masters = {}
        for instance in copied:
            masters[new.instances[instance][0]] = masters.get(new.instances[instance][0], 0) + 1
        for master in sorted(masters):
            handle.write("  %-28s %d\n" % (master, masters[master]))
    print(open(args.report).read())


if __name__ == "__main__":
    main()
