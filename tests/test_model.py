import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import isa  # noqa: E402
from model.tsq_model import ModelError, TsqModel, UnknownValueError  # noqa: E402

CORE_PERIOD = 8474
FABRIC_PERIOD = 20000
FABRIC_OFFSET = 3001


class Master:
    def __init__(self):
        self.transfers = deque()
        self.data_phase = None
        self.responses = []

    def queue(self, address, write=0, data=0, size=2, trans=2):
        self.transfers.append({"address": address, "write": write, "data": data, "size": size, "trans": trans})

    def busy(self):
        return bool(self.transfers) or self.data_phase is not None

    def inputs(self, outputs, cycle):
        hready = outputs["ahb_hreadyout"]
        current = self.data_phase
        hwdata = current["data"] if current is not None and current["write"] else 0
        values = {"ahb_hready": hready, "ahb_hwdata": hwdata}
        if not hready:
            return values
        if current is not None:
            self.responses.append(dict(current, rdata=outputs["ahb_hrdata"], resp=outputs["ahb_hresp"], cycle=cycle))
            self.data_phase = None
        if self.transfers:
            transfer = self.transfers.popleft()
            values.update(
                ahb_hsel=1,
                ahb_htrans=transfer["trans"],
                ahb_haddr=transfer["address"],
                ahb_hwrite=transfer["write"],
                ahb_hsize=transfer["size"],
            )
            if transfer["trans"] & 2:
                self.data_phase = dict(transfer, start=cycle)
        return values


class Bench:
    def __init__(self, slots=64):
        self.model = TsqModel(slots)
        self.model.trace = []
        self.master = Master()
        self.core_time = CORE_PERIOD
        self.fabric_time = FABRIC_OFFSET
        self.core_inputs = {"core_rst_n": 1}
        self.fabric_level = 1
        self.core_outputs = []

    @property
    def cycle(self):
        return self.model.core_cycle

    def _fabric_edge(self):
        outputs = self.model.outputs()
        values = {"fab_rst_n": self.fabric_level}
        if self.fabric_level and self.model.fabric_known:
            values.update(self.master.inputs(outputs, self.model.fabric_cycle))
        self.model.fab_edge(values)
        self.fabric_time += FABRIC_PERIOD

    def core(self, count=1, **once):
        for _ in range(count):
            while self.fabric_time < self.core_time:
                self._fabric_edge()
            inputs = dict(self.core_inputs)
            inputs.update(once)
            once = {}
            self.model.core_edge(inputs)
            self.core_time += CORE_PERIOD
            self.core_outputs.append((self.cycle, self.model.outputs()))

    def fabric(self, count=1):
        for _ in range(count):
            while self.core_time < self.fabric_time:
                self.core()
            self._fabric_edge()

    def fabric_reset(self, level):
        self.fabric_level = level
        self.model.fab_reset(level)

    def until(self, condition, limit=2000):
        for _ in range(limit):
            if condition():
                return
            self.core()
        raise AssertionError("condition not reached")

    def ahb(self, address, write=0, data=0, size=2):
        self.master.queue(address, write, data, size)
        count = len(self.master.responses)
        self.until(lambda: len(self.master.responses) > count and not self.master.busy())
        return self.master.responses[-1]

    def reset(self):
        self.core_inputs["core_rst_n"] = 0
        self.fabric_reset(0)
        self.core(10)
        self.fabric_reset(1)
        self.core(4)
        self.core_inputs["core_rst_n"] = 1
        self.core(4)

    def configure(self, enable=1, vertex_base=0, fragment_base=0, bound=0):
        self.ahb(0x2004, 1, vertex_base)
        self.ahb(0x2008, 1, fragment_base)
        self.ahb(0x200C, 1, bound)
        self.ahb(0x2000, 1, enable)
        self.until(lambda: self.model.enable == enable and self.model.bound == bound and not self.crossing_busy())

    def crossing_busy(self):
        model = self.model
        return model.request or model.ack or model.config_pending or any(model.request_sync) or any(model.ack_sync)

    def events(self, name, **match):
        return [
            (cycle, details)
            for cycle, event, details in self.model.trace
            if event == name and all(details.get(key) == value for key, value in match.items())
        ]

    def cycles(self, name, **match):
        return [cycle for cycle, details in self.events(name, **match)]

    def issues(self):
        return [(cycle, outputs) for cycle, outputs in self.core_outputs if outputs["issue_valid"]]


def records(active=0xF, predicates=(0, 0, 0, 0), indices=(1, 2, 3, 4)):
    return isa.launch_word(
        isa.lane_record((active >> lane) & 1, predicates[lane], indices[lane]) for lane in range(4)
    )


def ready_bench(program=(), vertex_program=(), bound=0, slots=64):
    bench = Bench(slots)
    bench.reset()
    bench.model.load_program(list(program), 0)
    bench.model.load_program(list(vertex_program), 512)
    bench.configure(enable=1, vertex_base=512, fragment_base=0, bound=bound)
    return bench


def launch(bench, queue="frag", word=None, extra=0):
    word = records() if word is None else word
    inputs = {f"{queue}_valid": 1, f"{queue}_data": word}
    assert bench.model.outputs()[f"{queue}_ready"] == 1
    taken = bench.cycle
    bench.core(1, **inputs)
    return taken


LONG_NOPS = [isa.alu(func=1)] * 40 + [isa.end()]


def edge_time_core(cycle):
    return (cycle + 1) * CORE_PERIOD


def edge_time_fabric(cycle):
    return FABRIC_OFFSET + cycle * FABRIC_PERIOD


def core_edges_after(time, count):
    cycle = time // CORE_PERIOD
    while edge_time_core(cycle) <= time:
        cycle += 1
    return cycle + count - 1


def fabric_edges_after(time, count):
    cycle = max(0, (time - FABRIC_OFFSET) // FABRIC_PERIOD)
    while edge_time_fabric(cycle) <= time:
        cycle += 1
    return cycle + count - 1


# launch, pick and issue

def test_launch_pick_issue_timing():
    bench = ready_bench(program=LONG_NOPS)
    taken = launch(bench, "frag", records(indices=(5, 6, 7, 8)))
    bench.core(20)

    launched = bench.cycles("launch")[0]
    assert launched == taken + 1
    picks = bench.cycles("pick", slot=63)
    assert picks[:3] == [launched + 1, launched + 6, launched + 11]

    first_issue = [cycle for cycle, outputs in bench.issues()][0]
    assert first_issue == launched + 6
    outputs = dict(bench.core_outputs)[first_issue]
    fields = isa.operation_fields(outputs["issue_op"])
    assert outputs["issue_slot"] == 63
    assert outputs["issue_mask"] == 0xF
    assert fields["indices"] == 0x08070605
    assert fields["first"] == 1 and fields["queue"] == 1 and fields["alu"] == 1
    assert fields["func"] == 1 and fields["rd"] == 63 << 5 and fields["depth"] == 0
    second = dict(bench.core_outputs)[first_issue + 5]
    assert isa.operation_fields(second["issue_op"])["first"] == 0
    assert dict(bench.core_outputs)[first_issue + 1]["issue_valid"] == 0
    assert dict(bench.core_outputs)[first_issue + 1]["issue_op"] == 0


def test_vertex_quad_takes_lowest_slot_and_vertex_base():
    program = [isa.alu(func=3)] * 4 + [isa.end()]
    bench = ready_bench(vertex_program=program)
    launch(bench, "vtx")
    bench.core(10)
    cycle, outputs = bench.issues()[0]
    assert outputs["issue_slot"] == 0
    assert isa.operation_fields(outputs["issue_op"])["func"] == 3
    assert isa.operation_fields(outputs["issue_op"])["queue"] == 0


def test_launch_queue_ready_and_operation_fields():
    program = [isa.alu(func=9, rd=1, ra=2, rb=3, imm=-5, guard=0), isa.end()]
    bench = ready_bench(program=program)
    model = bench.model
    assert model.outputs()["frag_ready"] == 1
    bench.core(1, frag_valid=1, frag_data=records())
    bench.core(1, frag_valid=1, frag_data=records())
    # two words taken, one launched at once: the queue holds one, so ready stays high
    assert model.outputs()["frag_ready"] == 1
    bench.core(12)
    cycle, outputs = bench.issues()[0]
    fields = isa.operation_fields(outputs["issue_op"])
    assert fields["imm"] == 0xFFFFFFFB
    assert fields["ra"] == 63 << 5 | 2 and fields["rb"] == 63 << 5 | 3
    assert fields["opcode"] == isa.ALU
    assert [outputs["issue_slot"] for cycle, outputs in bench.issues()][:2] == [63, 62]
