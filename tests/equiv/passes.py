# Yosys passes of the equivalence proofs
from pyosys import libyosys as ys

GATE_TYPES = ("ICGx2_ASAP7_75t_L",)

# Flop types that proc and memory_map leave, and the enabled type of each
ENABLED_TYPE = {
    "$dff": "$dffe",
    "$adff": "$adffe",
    "$aldff": "$aldffe",
    "$dffsr": "$dffsre",
    "$dffe": "$dffe",
    "$adffe": "$adffe",
    "$aldffe": "$aldffe",
    "$dffsre": "$dffsre",
}


class Failure(Exception):
    pass


serial = [0]


def new_name(hint):
    serial[0] += 1
    return ys.IdString("$gates_to_enables$%s$%d" % (hint, serial[0]))


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class SigMap:
    """Bits joined by the module's connections, each named by one representative"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.union(bit_key(a), bit_key(b))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Keep a constant as the representative
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def __call__(self, sig):
        return {self.find(bit_key(bit)) for bit in sig.to_sigbit_vector()}


def bit_keys(keys):
    return {key for key in keys if key[0] != "const"}


def idstr(name):
    return name.str()


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def enable_signal(module, cell):
    ena = port(cell, "ENA")
    se = port(cell, "SE")
    wire = module.addWire(new_name("en"), 1)
    module.addOr(new_name("or"), ena, se, ys.SigSpec(wire))
    return ys.SigSpec(wire)


def and_enable(module, old_enable, old_polarity, gate_enable):
    # Combine an existing flop enable with the gate enable, active high
    if not old_polarity:
        inverted = module.addWire(new_name("en_n"), 1)
        module.addNot(new_name("not"), old_enable, ys.SigSpec(inverted))
        old_enable = ys.SigSpec(inverted)
    wire = module.addWire(new_name("en_and"), 1)
    module.addAnd(new_name("and"), old_enable, gate_enable, ys.SigSpec(wire))
    return ys.SigSpec(wire)


def replace_gate(module, gate):
    sigmap = SigMap(module)
    gated = bit_keys(sigmap(port(gate, "GCLK")))
    clock = port(gate, "CLK")
    enable = enable_signal(module, gate)
    converted = 0

    for cell in list(module.selected_cells()):
        if cell.name == gate.name:
            continue
        kind = idstr(cell.type)
        users = sorted(idstr(name) for name, sig in cell.connections().items() if bit_keys(sigmap(sig)) & gated)
        if not users:
            continue

        # Flops on the gated clock
        if kind in ENABLED_TYPE and users == ["\\CLK"]:
            if cell.hasPort(ys.IdString("\\EN")):
                polarity = cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool()
                new_enable = and_enable(module, cell.getPort(ys.IdString("\\EN")), polarity, enable)
            else:
                new_enable = enable
            cell.type = ys.IdString(ENABLED_TYPE[kind])
            cell.setPort(ys.IdString("\\CLK"), clock)
            cell.setPort(ys.IdString("\\EN"), new_enable)
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
            converted += 1
            continue

        # Memory ports on the gated clock
        if kind in ("$memwr_v2", "$memrd_v2") and users == ["\\CLK"]:
            if not cell.getParam(ys.IdString("\\CLK_ENABLE")).as_bool():
                raise Failure("asynchronous memory port %s on gated clock" % idstr(cell.name))
            old = cell.getPort(ys.IdString("\\EN"))
            repeated = ys.SigSpec()
            for _ in range(old.size()):
                repeated.append(enable)
            wire = module.addWire(new_name("mem_en"), old.size())
            module.addAnd(new_name("and"), old, repeated, ys.SigSpec(wire))
            cell.setPort(ys.IdString("\\CLK"), clock)
            cell.setPort(ys.IdString("\\EN"), ys.SigSpec(wire))
            converted += 1
            continue

        raise Failure("gated clock of %s reaches %s (%s) on %s" % (idstr(gate.name), idstr(cell.name), kind, ",".join(users)))

    # Leave a gated clock that leaves the unit out of the comparison.
    # The registers that it clocks are outside, so the proof of the parent covers them.
    for wire in list(module.wires_.values()):
        if wire.port_output and bit_keys(sigmap(ys.SigSpec(wire))) & gated:
            wire.port_output = False
            module.fixup_ports()
            ys.log("gates_to_enables: clock output %s of %s left out of the comparison\n" % (idstr(wire.name), idstr(gate.name)))

    module.remove(gate)
    return converted


def check_clocks(module):
    # Every register must now run on the unit clock
    sigmap = SigMap(module)
    clock = module.wire(ys.IdString("\\clk"))
    if clock is None or not clock.port_input:
        raise Failure("%s has no clock input clk" % idstr(module.name))
    clock_keys = sigmap(ys.SigSpec(clock))
    for cell in module.selected_cells():
        kind = idstr(cell.type)
        if cell.hasPort(ys.IdString("\\CLK")) and (kind in ENABLED_TYPE or kind.startswith("$mem")):
            if kind.startswith("$mem") and not cell.getParam(ys.IdString("\\CLK_ENABLE")).as_bool():
                continue
            if sigmap(cell.getPort(ys.IdString("\\CLK"))) != clock_keys:
                raise Failure("%s is clocked by %s, not by clk or a gate of clk; prove the unit that makes that clock"
                              % (idstr(cell.name), ys.log_signal(cell.getPort(ys.IdString("\\CLK")))))


def run(design):
    total_gates = 0
    total_flops = 0
    for module in design.selected_whole_modules_warn():
        while True:
            gates = [cell for cell in module.selected_cells() if idstr(cell.type).lstrip("\\") in GATE_TYPES]
            if not gates:
                break

            # Take first a gate whose output clocks no other gate
            sigmap = SigMap(module)
            clocks = set()
            for gate in gates:
                clocks |= bit_keys(sigmap(port(gate, "CLK")))
            leaves = [gate for gate in gates if not bit_keys(sigmap(port(gate, "GCLK"))) & clocks]
            if not leaves:
                raise Failure("clock gates form a loop in %s" % idstr(module.name))
            flops = replace_gate(module, leaves[0])
            ys.log("gates_to_enables: %s %s: %d flops and memory ports on enable\n" % (idstr(module.name), idstr(leaves[0].name), flops))
            total_gates += 1
            total_flops += flops
        check_clocks(module)
    ys.log("gates_to_enables: %d gates replaced, %d flops and memory ports\n" % (total_gates, total_flops))


class GatesToEnables(ys.Pass):
    def __init__(self):
        super().__init__("gates_to_enables", "clock each register of a clock gate on its source clock with the gate enable")

    def execute(self, args, design):
        try:
            run(design)
        except Failure as failure:
            ys.log_error("gates_to_enables: %s\n" % failure)


gates_to_enables_pass = GatesToEnables()


# Inputs that only one version has
class EquivAlignPorts(ys.Pass):
    def __init__(self):
        super().__init__("equiv_align_ports", "give two modules the same inputs, adding unused ones")

    def execute(self, args, design):
        if len(args) != 3:
            ys.log_error("usage: equiv_align_ports GOLD GATE\n")
        gold = design.module(ys.IdString("\\" + args[1]))
        gate = design.module(ys.IdString("\\" + args[2]))
        if gold is None or gate is None:
            ys.log_error("equiv_align_ports: module %s or %s not found\n" % (args[1], args[2]))

        def ports(module):
            return {idstr(wire.name): wire for wire in module.wires_.values() if wire.port_input or wire.port_output}

        def passes_input(module, wire):
            sigmap = SigMap(module)
            inputs = set()
            for port in module.wires_.values():
                if port.port_input:
                    inputs |= sigmap(ys.SigSpec(port))
            return sigmap(ys.SigSpec(wire)) <= inputs

        gold_ports, gate_ports = ports(gold), ports(gate)
        for name in sorted(set(gold_ports) | set(gate_ports)):
            a, b = gold_ports.get(name), gate_ports.get(name)
            if a is not None and b is not None:
                if a.width != b.width or a.port_input != b.port_input:
                    ys.log_error("equiv_align_ports: port %s differs in width or direction\n" % name)
                continue
            present, missing = (a, gate) if a is not None else (b, gold)
            if present.port_output and a is not None and passes_input(gold, a):
                # The ungated clock that the other version's gate left out
                a.port_output = False
                gold.fixup_ports()
                ys.log("equiv_align_ports: output %s of %s only repeats an input and is left out\n" % (name, idstr(gold.name)))
                continue
            if present.port_output:
                ys.log_error("equiv_align_ports: output %s is only in %s\n" % (name, idstr(present.module.name)))
            wire = missing.addWire(ys.IdString(name), present.width)
            wire.port_input = True
            ys.log("equiv_align_ports: unused input %s added to %s\n" % (name, idstr(missing.name)))
        gold.fixup_ports()
        gate.fixup_ports()


# Assumptions of the miter
class EquivConstrain(ys.Pass):
    def __init__(self):
        super().__init__("equiv_constrain", "tie held inputs, force a reset in the first cycle and start registers equal")

    def execute(self, args, design):
        held, resets = [], []
        position = 1
        while position < len(args):
            if args[position] == "-hold0" and position + 1 < len(args):
                held.append(args[position + 1])
                position += 2
            elif args[position] == "-reset" and position + 1 < len(args):
                resets.append(args[position + 1])
                position += 2
            else:
                ys.log_error("usage: equiv_constrain [-hold0 PORT] [-reset PORT]\n")

        module = design.top_module()
        wires = {idstr(wire.name): wire for wire in module.wires_.values()}
        initstate = module.Initstate(new_name("initstate"))

        def input_port(name):
            wire = wires.get("\\in_" + name)
            if wire is None or not wire.port_input:
                ys.log_error("equiv_constrain: miter has no input in_%s\n" % name)
            return ys.SigSpec(wire)

        # Tie held inputs to zero
        # A tie instead of an assumption lets signal correspondence drop the
        # test enable from every gate enable.
        for name in held:
            held_wire = input_port(name)
            wire = held_wire.as_wire()
            wire.port_input = False
            module.connect(held_wire, ys.SigSpec(ys.Const(0, held_wire.size())))
            ys.log("equiv_constrain: %s tied to 0 in every cycle\n" % name)
        if held:
            module.fixup_ports()

        # Compare the outputs from the second cycle on, after a reset.
        # Outputs in the reset cycle come from the power-up state, which new
        # registers without a partner do not share.
        if resets:
            for cell in list(module.cells_.values()):
                if idstr(cell.type) == "$assert":
                    checked = ys.SigSpec(module.addWire(new_name("checked"), 1))
                    module.addLogicOr(new_name("or"), cell.getPort(ys.IdString("\\A")), initstate, checked)
                    cell.setPort(ys.IdString("\\A"), checked)
            ys.log("equiv_constrain: outputs compared from the second cycle on\n")

        # Force the reset in the first cycle
        # An OR with the first cycle instead of an assumption lets signal
        # correspondence see the reset in an induction state of the first cycle.
        for name in resets:
            port = input_port(name).as_wire()
            module.rename(port, ys.IdString("\\%s_forced" % name))
            port.port_input = False
            free = module.addWire(ys.IdString("\\in_" + name), port.width)
            free.port_input = True
            module.fixup_ports()
            module.addOr(new_name("or"), ys.SigSpec(free), initstate, ys.SigSpec(port))
            ys.log("equiv_constrain: %s forced to 1 in the first cycle\n" % name)

        # Registers of the same name start equal
        #
        # Each gate register reads its gold partner in the first cycle instead
        # of an assumption, because signal correspondence in ABC sees through
        # a shared value but not through a folded constraint.
        gold_state = {}
        gate_flops = []
        for cell in module.cells_.values():
            if not cell.is_builtin_ff():
                continue
            q = cell.getPort(ys.IdString("\\Q"))
            names = {idstr(bit.wire.name) for bit in q.to_sigbit_vector() if bit.wire is not None}
            if any(name.startswith("\\gold.") for name in names):
                for bit in q.to_sigbit_vector():
                    if bit.wire is not None:
                        gold_state[(idstr(bit.wire.name), bit.offset)] = bit
            elif any(name.startswith("\\gate.") for name in names):
                gate_flops.append(cell)

        paired = unpaired = 0
        for cell in gate_flops:
            q = cell.getPort(ys.IdString("\\Q"))
            raw = ys.SigSpec(module.addWire(new_name("raw"), q.size()))
            first = ys.SigSpec()
            for index, bit in enumerate(q.to_sigbit_vector()):
                partner = None
                if bit.wire is not None and "$" not in idstr(bit.wire.name):
                    partner = gold_state.get(("\\gold." + idstr(bit.wire.name)[len("\\gate."):], bit.offset))
                if partner is None:
                    first.append(raw.extract(index, 1))
                    unpaired += 1
                else:
                    first.append(ys.SigSpec(partner, 1))
                    paired += 1
            cell.setPort(ys.IdString("\\Q"), raw)
            module.addMux(new_name("start"), raw, first, initstate, q)
        ys.log("equiv_constrain: %d register bits of gate start as their gold partner, %d unpaired and free\n"
               % (paired, unpaired))


equiv_align_ports_pass = EquivAlignPorts()
equiv_constrain_pass = EquivConstrain()


# Write addresses compared only under their write enable
class EquivQualify(ys.Pass):
    def __init__(self):
        super().__init__("equiv_qualify", "replace an output by zero in the cycles in which its enable output is clear")

    def execute(self, args, design):
        if len(args) % 2 != 1:
            ys.log_error("usage: equiv_qualify [OUTPUT ENABLE]...\n")
        module = design.top_module()
        if module is None:
            ys.log_error("equiv_qualify: no top module\n")

        def output(name):
            wire = module.wire(ys.IdString("\\" + name))
            return wire if wire is not None and wire.port_output else None

        for name, enable_name in zip(args[1::2], args[2::2]):
            wire = output(name)
            if wire is None:
                continue
            enable = output(enable_name)
            if enable is None:
                ys.log_error("equiv_qualify: %s has output %s but no enable output %s\n"
                             % (idstr(module.name), name, enable_name))

            # Keep a plain name on the old wire, so that equiv_constrain still pairs its register
            inner = ys.IdString("\\%s_unqualified" % name)
            if module.wire(inner) is not None:
                ys.log_error("equiv_qualify: %s already has a wire %s\n" % (idstr(module.name), idstr(inner)))
            module.rename(wire, inner)
            wire.port_output = False
            qualified = module.addWire(ys.IdString("\\" + name), wire.width)
            qualified.port_output = True
            module.fixup_ports()

            # Drive zero unless some enable bit is set
            select = ys.SigSpec(module.addWire(new_name("any"), 1))
            module.addReduceOr(new_name("or"), ys.SigSpec(enable), select)
            module.addMux(new_name("qualify"), ys.SigSpec(ys.Const(0, wire.width)), ys.SigSpec(wire), select,
                          ys.SigSpec(qualified))
            ys.log("equiv_qualify: %s compared only while %s is set\n" % (name, enable_name))


equiv_qualify_pass = EquivQualify()


# Cells that share_cone copies, all without state
COMBINATIONAL_TYPES = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl",
    "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$ge", "$gt", "$add", "$sub", "$mul",
    "$mux", "$pmux", "$bmux", "$demux",
}


def share_cone(module, register, leaves):
    # The copy is the register's own logic, so its next value is unchanged in
    # every state. ABC can merge the copy with gold's logic, where SAT runs out
    # of conflicts on a multiplier whose inputs agree only under a condition.
    sigmap = SigMap(module)
    wire = module.wire(ys.IdString("\\gate." + register))
    if wire is None:
        raise Failure("miter has no wire gate.%s" % register)
    targets = sigmap(ys.SigSpec(wire))

    # Gold bit of each gate leaf bit
    gold_bits = {}
    same = ys.SigSpec()
    for leaf in leaves:
        gate_leaf = module.wire(ys.IdString("\\gate." + leaf))
        gold_leaf = module.wire(ys.IdString("\\gold." + leaf))
        if gate_leaf is None or gold_leaf is None or gate_leaf.width != gold_leaf.width:
            raise Failure("leaf %s missing or of another width in gold or gate" % leaf)
        for gate_bit, gold_bit in zip(ys.SigSpec(gate_leaf).to_sigbit_vector(), ys.SigSpec(gold_leaf).to_sigbit_vector()):
            gold_bits[sigmap.find(bit_key(gate_bit))] = gold_bit
        equal = ys.SigSpec(module.addWire(new_name("leaf_same"), 1))
        module.addEq(new_name("eq"), ys.SigSpec(gold_leaf), ys.SigSpec(gate_leaf), equal)
        same.append(equal)
    agree = ys.SigSpec(module.addWire(new_name("leaves_agree"), 1))
    module.addReduceAnd(new_name("and"), same, agree)

    # Driver of each bit
    drivers = {}
    registers = []
    for cell in module.cells_.values():
        for name, sig in cell.connections().items():
            if cell.output(name):
                for index, bit in enumerate(sig.to_sigbit_vector()):
                    if bit.wire is not None:
                        drivers[sigmap.find(bit_key(bit))] = (cell, name, index)
        if cell.is_builtin_ff() and sigmap(cell.getPort(ys.IdString("\\Q"))) & targets:
            registers.append(cell)
    if not registers:
        raise Failure("no register drives gate.%s" % register)

    # Copy the combinational cells between the register and its leaves
    copies = {}

    def copy_signal(sig):
        result = ys.SigSpec()
        for bit in sig.to_sigbit_vector():
            key = sigmap.find(bit_key(bit)) if bit.wire is not None else None
            if key in gold_bits:
                result.append(ys.SigSpec(gold_bits[key], 1))
                continue
            driver = drivers.get(key)
            if driver is None or idstr(driver[0].type) not in COMBINATIONAL_TYPES:
                result.append(ys.SigSpec(bit, 1))
                continue
            cell, port_name, index = driver
            if cell.name.str() not in copies:
                copy = module.addCell(new_name("share"), cell)
                outputs = {}
                for name, port_sig in cell.connections().items():
                    if cell.output(name):
                        outputs[name.str()] = ys.SigSpec(module.addWire(new_name("share"), port_sig.size()))
                        copy.setPort(name, outputs[name.str()])
                copies[cell.name.str()] = outputs
                for name, port_sig in cell.connections().items():
                    if not cell.output(name):
                        copy.setPort(name, copy_signal(port_sig))
            result.append(copies[cell.name.str()][port_name.str()].extract(index, 1))
        return result

    # Take the copy while the leaves agree
    for cell in registers:
        data = cell.getPort(ys.IdString("\\D"))
        shared = ys.SigSpec(module.addWire(new_name("shared"), data.size()))
        module.addMux(new_name("share"), data, copy_signal(data), agree, shared)
        cell.setPort(ys.IdString("\\D"), shared)
    return len(copies)


# auxiliary lemmas that strengthen the induction
class EquivLemma(ys.Pass):
    def __init__(self):
        super().__init__("equiv_lemma", "assert auxiliary lemmas over the registers of gold and gate in a miter")

    def execute(self, args, design):
        module = design.top_module()
        if module is None:
            ys.log_error("equiv_lemma: no top module\n")

        def signal(side, name):
            wire = module.wire(ys.IdString("\\%s.%s" % (side, name)))
            if wire is None:
                ys.log_error("equiv_lemma: miter has no wire %s.%s\n" % (side, name))
            return ys.SigSpec(wire)

        def any_bit(sig):
            if sig.size() == 1:
                return sig
            bit = ys.SigSpec(module.addWire(new_name("any"), 1))
            module.addReduceOr(new_name("or"), sig, bit)
            return bit

        def literal(text):
            # A literal is [!][gate.]NAME, on gold unless named gate
            negated = text.startswith("!")
            name = text.lstrip("!")
            side = "gold"
            if name.startswith("gate."):
                side, name = "gate", name[len("gate."):]
            bit = any_bit(signal(side, name))
            if negated:
                inverted = ys.SigSpec(module.addWire(new_name("not"), 1))
                module.addNot(new_name("not"), bit, inverted)
                bit = inverted
            return bit

        def assert_cell(condition, text):
            module.addAssert(new_name("lemma"), condition, ys.SigSpec(True))
            ys.log("equiv_lemma: %s\n" % text)

        position = 1
        count = 0
        while position < len(args):
            kind = args[position]

            # Registers equal in both versions while a valid bit of gold is set
            if kind == "-when" and position + 2 < len(args):
                valid = literal(args[position + 1])
                for name in args[position + 2].split(","):
                    same = ys.SigSpec(module.addWire(new_name("same"), 1))
                    module.addEq(new_name("eq"), signal("gold", name), signal("gate", name), same)
                    holds = ys.SigSpec(module.addWire(new_name("holds"), 1))
                    inverted = ys.SigSpec(module.addWire(new_name("not"), 1))
                    module.addNot(new_name("not"), valid, inverted)
                    module.addOr(new_name("or"), inverted, same, holds)
                    assert_cell(holds, "%s equal while %s" % (name, args[position + 1]))
                    count += 1
                position += 3

            # Gate register fed from its own logic on gold's leaves while they agree
            elif kind == "-share" and position + 2 < len(args):
                try:
                    cells = share_cone(module, args[position + 1], args[position + 2].split(","))
                except Failure as failure:
                    ys.log_error("equiv_lemma: %s\n" % failure)
                ys.log("equiv_lemma: %s fed from %d copied cells while %s agree\n"
                       % (args[position + 1], cells, args[position + 2].replace(",", " ")))
                position += 3

            # One of the literals holds in every cycle
            elif kind == "-clause" and position + 1 < len(args):
                holds = ys.SigSpec(ys.Const(0, 1))
                for text in args[position + 1].split(","):
                    wider = ys.SigSpec(module.addWire(new_name("clause"), 1))
                    module.addOr(new_name("or"), holds, literal(text), wider)
                    holds = wider
                assert_cell(holds, "one of %s" % args[position + 1].replace(",", " "))
                count += 1
                position += 2

            else:
                ys.log_error("usage: equiv_lemma [-when LITERAL REGISTER,...] [-clause LITERAL,...] [-share REGISTER LEAF,...]\n")
        ys.log("equiv_lemma: %d lemmas\n" % count)


equiv_lemma_pass = EquivLemma()
