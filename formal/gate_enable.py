from pyosys import libyosys as ys


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def port(cell, name):
    return cell.getPort(ys.IdString(name))


def port_bit(cell, name):
    sig = port(cell, name)
    if sig.size() != 1:
        ys.log_error(f"{cell.name.str()}: port {name} is {sig.size()} bits wide\n")
    return sig.bits()[0]


class BitMap:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(a, b)

    def find(self, bit):
        key = bit_key(bit)
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent.get(key, key), root
        return root

    def join(self, a, b):
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a != root_b:
            if root_b[0] == "const":
                root_a, root_b = root_b, root_a
            self.parent[root_b] = root_a


class GateEnable(ys.Pass):
    def __init__(self):
        super().__init__("gate_enable", "give registers behind latch clock gates an enable on the free-running clock")

    def help(self):
        ys.log("\n")
        ys.log("    gate_enable [selection]\n")
        ys.log("\n")
        ys.log("A $dff clocked by (clk & Q), where Q comes from a $_DLATCH_N_ whose E is clk,\n")
        ys.log("is clocked by clk and loads only when the latch input is high. The pass stops\n")
        ys.log("on any other register type or clock structure, and when the registers are\n")
        ys.log("left on more than one clock.\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Turning latch clock gates into register enables.\n")
        for module in design.selected_whole_modules_warn():
            self.run_module(module)

    def run_module(self, module):
        bitmap = BitMap(module)
        cells = list(module.cells_.values())

        latches = {}
        ands = {}
        for cell in cells:
            kind = cell.type.str()
            if kind == "$_DLATCH_N_":
                latches[bitmap.find(port_bit(cell, "\\Q"))] = cell
            elif kind == "$and" and port(cell, "\\Y").size() == 1:
                ands[bitmap.find(port_bit(cell, "\\Y"))] = cell

        converted = 0
        gates = set()
        clocks = set()
        for cell in cells:
            kind = cell.type.str()
            if kind == "$_DLATCH_N_" or not cell.is_builtin_ff():
                continue
            if kind != "$dff":
                ys.log_error(f"{cell.name.str()}: register type {kind} is not handled\n")

            clock = bitmap.find(port_bit(cell, "\\CLK"))
            gate = ands.get(clock)
            if gate is not None:
                latch = None
                sides = [port(gate, "\\A"), port(gate, "\\B")]
                for side, other in ((sides[0], sides[1]), (sides[1], sides[0])):
                    candidate = latches.get(bitmap.find(side.bits()[0]))
                    if candidate is not None and bitmap.find(port_bit(candidate, "\\E")) == bitmap.find(other.bits()[0]):
                        latch = candidate
                        base = other
                if latch is None:
                    ys.log_error(f"{cell.name.str()}: clock {clock} comes from an AND without a clock-gate latch\n")

                width = port(cell, "\\D").size()
                loaded = ys.SigSpec(module.addWire(ys.IdString(f"$gate_enable${converted}_D"), width))
                module.addMux(ys.IdString(f"$gate_enable${converted}"),
                              port(cell, "\\Q"), port(cell, "\\D"), port(latch, "\\D"), loaded)
                cell.setPort(ys.IdString("\\D"), loaded)
                cell.setPort(ys.IdString("\\CLK"), base)
                clock = bitmap.find(base.bits()[0])
                gates.add(latch.name.str())
                converted += 1
            clocks.add(clock)

        if len(clocks) != 1:
            ys.log_error(f"registers of {module.name.str()} are on {len(clocks)} clocks: {sorted(clocks)}\n")
        ys.log(f"{converted} registers behind {len(gates)} clock gates now load on the enable, "
               f"and every register is clocked by {sorted(clocks)[0]}\n")


gate_enable_pass = GateEnable()
