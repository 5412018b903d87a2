import copy
import random

from model import isa
from model.tsq_model import TsqModel

# edge times in ps: core edges at whole core periods (even), fabric edges at an odd offset
CORE_PERIOD_PS = 8474
FAB_PERIOD_PS = 20000
FAB_OFFSET_PS = 5011

# register map
STORE_END = 0x2000
CTRL = 0x2000
VTX_BASE = 0x2004
FRAG_BASE = 0x2008
BOUND = 0x200C
STATUS = 0x2010
ERROR = 0x2014

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3
HSIZE_WORD = 2

CORE_INPUTS = ("vtx_valid", "vtx_data", "frag_valid", "frag_data", "tex_valid", "tex_slot",
               "cmp_valid", "cmp_slot", "cmp_pred", "cmp_result")
FAB_INPUTS = ("ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready")

# vector file keys, in the bench's check-mask order for outputs
CORE_INPUT_KEYS = dict(zip(CORE_INPUTS, ("vv", "vd", "fv", "fd", "tv", "ts", "cv", "cs", "cp", "cr")))
CORE_OUTPUT_KEYS = (("vtx_ready", "vr"), ("frag_ready", "fr"), ("issue_valid", "iv"), ("issue_slot", "is"),
                    ("issue_op", "io"), ("issue_mask", "im"))
FAB_INPUT_KEYS = dict(zip(FAB_INPUTS, ("hs", "ha", "ht", "hw", "hz", "hd", "hy")))
FAB_OUTPUT_KEYS = (("ahb_hrdata", "rd"), ("ahb_hreadyout", "ro"), ("ahb_hresp", "re"))

OP_OPCODE = 115
OP_FIRST = 112
OP_QUEUE = 111
OP_PDST = 103


def op_field(op, low, width):
    return (op >> low) & ((1 << width) - 1)


class Transfer:
    def __init__(self, write, address, data=0, size=HSIZE_WORD, trans=HTRANS_NONSEQ, select=1):
        self.write = write
        self.address = address
        self.data = data
        self.size = size
        self.trans = trans
        self.select = select
        self.done = False
        self.aborted = False
        self.error = None
        self.read_data = None
        self.address_cycle = None
        self.end_cycle = None

    @property
    def finished(self):
        return self.done or self.aborted


class Junk:
    """Values on inputs that nothing qualifies, changed at a given rate so that a design sampling them shows."""

    def __init__(self, rng, widths):
        self.random = rng
        self.rate = 0.1
        self.values = {name: rng.getrandbits(width) for name, width in widths.items()}
        self.widths = widths

    def get(self):
        for name, width in self.widths.items():
            if self.random.random() < self.rate:
                self.values[name] = self.random.getrandbits(width)
        return dict(self.values)


class AhbMaster:
    """AHB-Lite master: one address phase and one data phase in the pipe, hwdata held through the data phase."""

    def __init__(self, rng):
        self.random = rng
        self.queue = []
        self.address = None
        self.data = None
        self.junk = Junk(rng, {"ahb_haddr": 14, "ahb_hwrite": 1, "ahb_hwdata": 32})

    def drive(self, expected, reset_low):
        values = {"ahb_hsel": 0, "ahb_htrans": HTRANS_IDLE, "ahb_hsize": HSIZE_WORD, "ahb_hready": 1}
        values.update(self.junk.get())
        if reset_low:
            return values
        if self.address is None and self.queue:
            self.address = self.queue.pop(0)
        if self.address is not None:
            transfer = self.address
            values.update(ahb_hsel=transfer.select, ahb_haddr=transfer.address, ahb_htrans=transfer.trans,
                          ahb_hwrite=transfer.write, ahb_hsize=transfer.size)
        if self.data is not None and self.data.write:
            values["ahb_hwdata"] = self.data.data
        ready = expected.get("ahb_hreadyout")
        values["ahb_hready"] = 1 if ready is None else ready
        return values

    def observe(self, inputs, expected, reset_low, cycle):
        if reset_low:
            for transfer in (self.address, self.data):
                if transfer is not None:
                    transfer.aborted = True
            self.address = None
            self.data = None
            return
        if not inputs["ahb_hready"]:
            return
        if self.data is not None:
            self.data.done = True
            self.data.error = expected.get("ahb_hresp")
            self.data.read_data = expected.get("ahb_hrdata")
            self.data.end_cycle = cycle
            self.data = None
        transfer = self.address
        self.address = None
        if transfer is not None:
            transfer.address_cycle = cycle
            if transfer.select and transfer.trans in (HTRANS_NONSEQ, HTRANS_SEQ):
                self.data = transfer
            else:
                transfer.done = True
                transfer.error = 0
                transfer.end_cycle = cycle

    @property
    def busy(self):
        return bool(self.queue) or self.address is not None or self.data is not None


class LaunchLink:
    def __init__(self, name, rng):
        self.name = name
        self.random = rng
        self.words = []
        self.probability = 1.0
        self.accepted = []
        self.presented = None
        self.junk = Junk(rng, {"data": 64})

    def drive(self, enabled):
        if enabled and self.words and self.random.random() < self.probability:
            self.presented = self.words[0]
            return 1, self.words[0]
        self.presented = None
        return 0, self.junk.get()["data"]

    def observe(self, valid, ready, cycle):
        if valid and ready:
            self.accepted.append((cycle, self.words.pop(0)))


class Simd:
    """SIMD and texture path: answers every TEX and CMP with a nonzero mask, one return a cycle on each port."""

    def __init__(self, rng):
        self.random = rng
        self.texture_latency = lambda: 60
        self.compare_latency = lambda: 8
        self.texture = []
        self.compare = []
        self.stray_texture = {}
        self.stray_compare = {}
        self.issued = []
        self.junk = Junk(rng, {"tex_slot": 6, "cmp_slot": 6, "cmp_pred": 3, "cmp_result": 4})

    def drive(self, cycle, reset_low):
        values = {"tex_valid": 0, "cmp_valid": 0}
        values.update(self.junk.get())
        if reset_low:
            return values
        if cycle in self.stray_texture:
            values.update(tex_valid=1, tex_slot=self.stray_texture.pop(cycle))
        else:
            due = [entry for entry in self.texture if entry[0] <= cycle]
            if due:
                entry = min(due)
                self.texture.remove(entry)
                values.update(tex_valid=1, tex_slot=entry[2])
        if cycle in self.stray_compare:
            slot, pred, result = self.stray_compare.pop(cycle)
            values.update(cmp_valid=1, cmp_slot=slot, cmp_pred=pred, cmp_result=result)
        else:
            due = [entry for entry in self.compare if entry[0] <= cycle]
            if due:
                entry = min(due)
                self.compare.remove(entry)
                values.update(cmp_valid=1, cmp_slot=entry[2], cmp_pred=entry[3], cmp_result=entry[4])
        return values

    def observe(self, expected, reset_low, cycle):
        # the core reset is also the reset of the SIMD and the texture path
        if reset_low:
            self.texture.clear()
            self.compare.clear()
            return
        if not expected.get("issue_valid"):
            return
        op = expected["issue_op"]
        slot = expected["issue_slot"]
        mask = expected["issue_mask"]
        opcode = op_field(op, OP_OPCODE, 5)
        self.issued.append((cycle, slot, op, mask))
        if not mask:
            return
        if opcode == isa.TEX:
            self.texture.append((cycle + self.texture_latency(), cycle, slot))
        elif opcode == isa.CMP:
            pred = op_field(op, OP_PDST, 3)
            self.compare.append((cycle + self.compare_latency(), cycle, slot, pred, self.random.getrandbits(4)))

    @property
    def outstanding(self):
        return len(self.texture) + len(self.compare)


class Harness:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = TsqModel()
        self.vtx = LaunchLink("vtx", self.random)
        self.frag = LaunchLink("frag", self.random)
        self.simd = Simd(self.random)
        self.master = AhbMaster(self.random)
        self.core_cycle = 0
        self.fab_cycle = 0
        self.now = 0
        self.core_rst_n = 1
        self.fab_rst_n = 1
        self.core_low_edges = 0
        self.core_reset_acted = False
        self.core_samples = [1, 1]
        self.fab_reset_acted = False
        self.resets = []
        self.lines = []
        self.core_count = 0
        self.fab_count = 0
        self.last_core = {}
        self.last_fab = {}
        self.figures = []
        self.notes = []
        self.last_core_expected = {}
        self.last_fab_expected = {}
        self.watchers = []

    # time

    def core_edge_time(self, cycle):
        return cycle * CORE_PERIOD_PS

    def fab_edge_time(self, cycle):
        return FAB_OFFSET_PS + (cycle - 1) * FAB_PERIOD_PS

    def is_edge(self, time):
        on_core = time % CORE_PERIOD_PS == 0
        on_fab = time >= FAB_OFFSET_PS and (time - FAB_OFFSET_PS) % FAB_PERIOD_PS == 0
        return on_core or on_fab

    def schedule_reset(self, domain, level, time):
        # reset changes at odd ps never meet a core edge; fabric edges are checked
        if time % 2 == 0:
            time += 1
        while self.is_edge(time):
            time += 2
        if time <= self.now:
            raise ValueError(f"reset change at {time} ps is in the past ({self.now} ps)")
        self.resets.append((time, domain, level))
        self.resets.sort()
        return time

    def step(self):
        core_time = self.core_edge_time(self.core_cycle + 1)
        fab_time = self.fab_edge_time(self.fab_cycle + 1)
        reset_time = self.resets[0][0] if self.resets else None
        if reset_time is not None and reset_time < min(core_time, fab_time):
            time, domain, level = self.resets.pop(0)
            self.now = time
            self.lines.append(f"R {time} {domain} {level}")
            if domain == "fab":
                self.fab_rst_n = level
                self.model.fab_reset(level)
                if level == 0:
                    self.fab_reset_acted = True
            else:
                self.core_rst_n = level
        elif core_time < fab_time:
            self.now = core_time
            self.core_edge()
        else:
            self.now = fab_time
            self.fab_edge()

    def outputs(self):
        try:
            return self.model.outputs()
        except Exception:
            if self.core_reset_acted and self.fab_reset_acted:
                raise
            return {}

    @property
    def judging(self):
        return self.core_reset_acted and self.fab_reset_acted

    def core_edge(self):
        cycle = self.core_cycle + 1
        expected = self.outputs()
        self.last_core_expected = expected
        reset_low = not self.core_rst_n
        enabled = self.judging
        inputs = {"core_rst_n": self.core_rst_n, "scan_en": 0, "test_mode": 0}
        inputs["vtx_valid"], inputs["vtx_data"] = self.vtx.drive(enabled)
        inputs["frag_valid"], inputs["frag_data"] = self.frag.drive(enabled)
        inputs.update(self.simd.drive(cycle, reset_low))
        self.model.core_edge(inputs)

        self.write_core(inputs, expected)
        self.check_reset_edge(inputs, expected, cycle)
        self.vtx.observe(inputs["vtx_valid"], expected.get("vtx_ready"), cycle)
        self.frag.observe(inputs["frag_valid"], expected.get("frag_ready"), cycle)
        self.simd.observe(expected, reset_low, cycle)
        self.core_cycle = cycle

        # registers take the reset at the third edge that samples the port low
        self.core_low_edges = self.core_low_edges + 1 if reset_low else 0
        self.core_samples = [self.core_rst_n, self.core_samples[0]]
        if self.core_low_edges >= 3:
            self.core_reset_acted = True
        for watcher in self.watchers:
            watcher(self, cycle, expected)

    def check_reset_edge(self, inputs, expected, cycle):
        # no port takes a transfer at an edge at which the core registers take their reset values,
        # that is an edge that ends a cycle in which the reset synchronizer's output is low
        if not self.judging or self.core_samples[1]:
            return
        for link, valid, ready in (("vtx", "vtx_valid", "vtx_ready"), ("frag", "frag_valid", "frag_ready")):
            if inputs[valid] and expected.get(ready) != 0:
                raise RuntimeError(f"{self.name}: core cycle {cycle}: a {link} launch word meets {ready} "
                                   f"{expected.get(ready)} at an edge at which the core reset acts")
        if expected.get("issue_valid") != 0:
            raise RuntimeError(f"{self.name}: core cycle {cycle}: issue_valid {expected.get('issue_valid')} "
                               f"at an edge at which the core reset acts")

    def fab_edge(self):
        cycle = self.fab_cycle + 1
        expected = self.outputs()
        self.last_fab_expected = expected
        reset_low = not self.fab_rst_n
        inputs = {"fab_rst_n": self.fab_rst_n}
        inputs.update(self.master.drive(expected, reset_low))
        self.model.fab_edge(inputs)
        self.write_fab(inputs, expected)
        self.master.observe(inputs, expected, reset_low, cycle)
        self.fab_cycle = cycle

    # vector records, each field only where it changed

    def write_core(self, inputs, expected):
        fields = {}
        for port in CORE_INPUTS:
            fields[CORE_INPUT_KEYS[port]] = inputs[port]
        check = 0
        for bit, (port, key) in enumerate(CORE_OUTPUT_KEYS):
            value = expected.get(port)
            if value is not None and self.judging:
                check |= 1 << bit
                fields[key] = value
        fields["k"] = check
        self.lines.append(self.delta("C", fields, self.last_core))
        self.core_count += 1

    def write_fab(self, inputs, expected):
        fields = {}
        for port in FAB_INPUTS:
            fields[FAB_INPUT_KEYS[port]] = inputs[port]
        check = 0
        for bit, (port, key) in enumerate(FAB_OUTPUT_KEYS):
            value = expected.get(port)
            if value is not None and self.judging:
                check |= 1 << bit
                fields[key] = value
        fields["k"] = check
        self.lines.append(self.delta("F", fields, self.last_fab))
        self.fab_count += 1

    @staticmethod
    def delta(tag, fields, last):
        parts = [tag]
        for key, value in fields.items():
            if last.get(key) != value:
                parts.append(f"{key} {value:x}")
                last[key] = value
        return " ".join(parts)

    def write(self, path, description):
        with open(path, "w") as handle:
            handle.write("# generated by tb/gen_vectors.py from the reference model; do not edit\n")
            handle.write(f"# run {self.name}: {description}\n")
            handle.write(f"P {CORE_PERIOD_PS} {FAB_PERIOD_PS} {FAB_OFFSET_PS}\n")
            for line in self.lines:
                handle.write(line + "\n")
            for name, start, stop in self.figures:
                handle.write(f"M {name} {start} {stop}\n")
            handle.write(f"E {self.core_count} {self.fab_count}\n")

    # running

    def run(self, core_cycles):
        stop = self.core_cycle + core_cycles
        while self.core_cycle < stop:
            self.step()

    def run_until(self, condition, limit, what="condition"):
        stop = self.core_cycle + limit
        while not condition():
            if self.core_cycle >= stop:
                raise RuntimeError(f"{self.name}: {what} not reached within {limit} core cycles")
            self.step()

    def run_fab(self, fab_cycles):
        stop = self.fab_cycle + fab_cycles
        while self.fab_cycle < stop:
            self.step()

    def run_to_time(self, time):
        while min(self.core_edge_time(self.core_cycle + 1), self.fab_edge_time(self.fab_cycle + 1)) < time:
            self.step()

    def lookahead(self, condition, limit):
        """Runs a copy of the whole harness; returns the core cycle at which the condition first holds, and the copy."""
        clone = copy.deepcopy(self)
        clone.watchers = []
        stop = clone.core_cycle + limit
        while clone.core_cycle < stop:
            clone.step()
            if condition(clone):
                return clone.core_cycle, clone
        return None, None

    # resets

    def core_reset(self, cycles=8, delay_ps=2001, fall_time=None):
        if fall_time is None:
            fall_time = self.now + delay_ps
        fall = self.schedule_reset("core", 0, fall_time)
        rise = self.schedule_reset("core", 1, fall + cycles * CORE_PERIOD_PS)
        return fall, rise

    def fab_reset(self, cycles=4, fall_time=None):
        if fall_time is None:
            fall_time = self.fab_edge_time(self.fab_cycle) + 600
            if fall_time <= self.now:
                fall_time += FAB_PERIOD_PS
        fall = self.schedule_reset("fab", 0, fall_time)
        # released shortly after a fabric edge, as the bus does, and never shorter than the cycles asked for
        edge = 1
        while self.fab_edge_time(edge) + 600 < fall + cycles * FAB_PERIOD_PS:
            edge += 1
        rise = self.schedule_reset("fab", 1, self.fab_edge_time(edge) + 600)
        return fall, rise

    def power_up(self):
        self.schedule_reset("fab", 0, 1001)
        self.schedule_reset("core", 0, 1003)
        self.schedule_reset("core", 1, 1003 + 8 * CORE_PERIOD_PS)
        self.schedule_reset("fab", 1, self.fab_edge_time(5) + 600)
        self.run_until(lambda: self.core_rst_n and self.fab_rst_n and self.judging, 40, "power-up reset")
        self.wait_core_seen()

    def wait_core_seen(self, limit=40):
        # software polls STATUS until the fabric side no longer sees the core in reset
        for _ in range(limit):
            status = self.read_reg(STATUS)
            if not status.error and status.read_data is not None and not status.read_data >> 9 & 1:
                return
        raise RuntimeError(f"{self.name}: STATUS still shows the core in reset")

    # fabric accesses

    def ahb(self, write, address, data=0, **options):
        transfer = Transfer(write, address, data, **options)
        self.master.queue.append(transfer)
        return transfer

    def wait(self, transfers, limit=2000):
        if isinstance(transfers, Transfer):
            transfers = [transfers]
        self.run_until(lambda: all(transfer.finished for transfer in transfers), limit, "AHB transfer")

    def write_reg(self, address, data, wait=True):
        transfer = self.ahb(1, address, data)
        if wait:
            self.wait(transfer)
        return transfer

    def read_reg(self, address, wait=True):
        transfer = self.ahb(0, address)
        if wait:
            self.wait(transfer)
        return transfer

    def store(self, index, word, wait=True):
        low, high = isa.store_halves(word)
        transfers = [self.ahb(1, isa.store_address(index, 0), low), self.ahb(1, isa.store_address(index, 1), high)]
        if wait:
            self.wait(transfers)
        return transfers

    def load_program(self, base, words):
        transfers = []
        for offset, word in enumerate(words):
            transfers += self.store(base + offset, word, wait=False)
        self.wait(transfers, limit=200 * len(transfers) + 200)
        bad = [transfer for transfer in transfers if transfer.error or transfer.aborted]
        if bad:
            raise RuntimeError(f"{self.name}: program load got an error response")

    def read_back(self, index):
        transfers = [self.ahb(0, isa.store_address(index, 0)), self.ahb(0, isa.store_address(index, 1))]
        self.wait(transfers)
        if any(transfer.error or transfer.aborted for transfer in transfers):
            return None
        return transfers[0].read_data | transfers[1].read_data << 32

    def configure(self, vtx_base=0, frag_base=0, bound=0, enable=1):
        self.write_reg(VTX_BASE, vtx_base)
        self.write_reg(FRAG_BASE, frag_base)
        self.write_reg(BOUND, bound)
        self.write_reg(CTRL, enable)

    def wait_ready(self, limit=400):
        self.run_until(lambda: self.last_core_expected.get("vtx_ready") == 1, limit, "launch links ready")

    # state seen at the ports

    def idle(self):
        expected = self.last_core_expected
        return not self.vtx.words and not self.frag.words and self.model.resident_count() == 0 \
            and self.simd.outstanding == 0 and not expected.get("issue_valid")

    def drain(self, limit=6000):
        self.run_until(self.idle, limit, "all quads ended")
        self.run(8)

    def figure(self, name, start, stop):
        self.figures.append((name, start, stop))

    def note(self, text):
        self.notes.append(text)
        print(f"  {self.name}: {text}")


def random_launch(rng, active=None, predicates=None):
    records = []
    for lane in range(4):
        lane_active = rng.getrandbits(1) if active is None else (active >> lane) & 1
        lane_predicates = rng.getrandbits(7) if predicates is None else predicates
        records.append(isa.lane_record(lane_active, lane_predicates, rng.getrandbits(8)))
    return isa.launch_word(records)
