import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import isa  # noqa: E402
from model.tsq_model import CORE_OUTPUTS, ModelError, TsqModel, UnknownValueError  # noqa: E402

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
        self.fabric_outputs = []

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
        self.fabric_outputs.append((self.model.fabric_cycle, self.model.outputs()))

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
        if not level:
            self.master.data_phase = None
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
        self.until(lambda: not self.crossing_busy() and not any(self.model.core_reset_sync))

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


def launch(bench, queue="frag", word=None):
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


# texture counter and wait

def run_until_event(bench, name, limit=200, **match):
    bench.until(lambda: bench.events(name, **match), limit)
    return bench.cycles(name, **match)[0]


def test_texture_wait_releases_two_cycles_after_the_return():
    program = [isa.tex(wait=1), isa.alu(func=2), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(12)
    assert bench.cycles("pick", slot=63) == [picked]
    assert bench.model.slot_state(63).counter == 1

    sampled = bench.cycle
    bench.core(1, tex_valid=1, tex_slot=63)
    bench.core(6)
    assert bench.cycles("pick", slot=63) == [picked, sampled + 2]
    assert bench.model.slot_state(63).counter == 0


def test_texture_without_wait_does_not_stall():
    program = [isa.tex(), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(8)
    assert bench.cycles("pick", slot=63)[:2] == [picked, picked + 5]
    assert bench.model.slot_state(63).counter == 1


def test_zero_mask_texture_and_compare_get_no_counter_or_pending():
    program = [isa.tex(wait=1), isa.cmp(pdst=1), isa.alu(), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench, word=records(active=0))
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(20)
    assert bench.cycles("pick", slot=63)[:4] == [picked, picked + 5, picked + 10, picked + 15]
    state = bench.model.slot_state(63)
    assert state.counter == 0 and state.compare_pending == 0
    masks = [outputs["issue_mask"] for cycle, outputs in bench.issues()]
    assert masks[:2] == [0, 0]


def test_texture_counter_limit_of_fifteen():
    program = [isa.tex()] * 16 + [isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    bench.core(120)
    # the slot is not ready with a count of 15, so the sixteenth load waits
    assert len(bench.cycles("pick", slot=63)) == 15
    assert bench.model.slot_state(63).counter == 15
    sampled = bench.cycle
    bench.core(1, tex_valid=1, tex_slot=63)
    bench.core(4)
    assert bench.cycles("pick", slot=63)[-1] == sampled + 2


# compare results

def test_compare_result_writes_predicate_of_masked_lanes():
    program = [isa.cmp(pdst=3), isa.alu(guard=3), isa.alu(guard=3, negate=1), isa.end()]
    bench = ready_bench(program=program)
    launch(bench, word=records(active=0b0111))
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(10)
    assert bench.cycles("pick", slot=63) == [picked]
    assert bench.model.slot_state(63).compare_pending == 1

    sampled = bench.cycle
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=3, cmp_result=0b1110)
    bench.core(20)
    # stored at sampled + 1, written at sampled + 2, picked at sampled + 3
    assert bench.cycles("compare_write", slot=63) == [sampled + 2]
    assert bench.cycles("pick", slot=63)[1] == sampled + 3
    masks = [outputs["issue_mask"] for cycle, outputs in bench.issues()]
    # lane 3 is inactive, so its result bit is ignored
    assert masks == [0b0111, 0b0110, 0b0001, 0b0111]


def test_compare_predicate_zero_changes_no_bit():
    program = [isa.cmp(pdst=0), isa.alu(guard=0), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    run_until_event(bench, "pick", slot=63)
    bench.core(10)
    sampled = bench.cycle
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=0, cmp_result=0)
    bench.core(10)
    assert bench.cycles("pick", slot=63)[1] == sampled + 3
    assert [outputs["issue_mask"] for cycle, outputs in bench.issues()][:2] == [0xF, 0xF]


def test_held_compare_waits_for_decode_lane_write_and_blocks_launch():
    fragment = [isa.alu()] * 3 + [isa.if_block(), isa.endif()] + [isa.alu()] * 30 + [isa.end()]
    vertex = [isa.cmp(pdst=1), isa.alu(guard=1), isa.end()]
    bench = ready_bench(program=fragment, vertex_program=vertex)
    bench.core(1, frag_valid=1, frag_data=records(), vtx_valid=1, vtx_data=records())
    if_pick = run_until_event(bench, "pick", slot=63, limit=100) + 15
    # the result is held in cycle if_pick + 4, when the IF's P4 takes the lane write port
    while bench.cycle < if_pick + 2:
        bench.core()
    assert bench.cycles("pick", slot=63)[:4] == [if_pick - 15, if_pick - 10, if_pick - 5, if_pick]
    assert bench.model.slot_state(0).compare_pending == 1
    bench.core(1, cmp_valid=1, cmp_slot=0, cmp_pred=1, cmp_result=0b0011)
    # a fragment quad reaches its queue's head in the same cycle and must wait too
    bench.core(1, frag_valid=1, frag_data=records())
    bench.core(8)
    assert bench.cycles("compare_write", slot=0) == [if_pick + 5]
    assert bench.cycles("pick", slot=0)[1] == if_pick + 6
    assert bench.cycles("launch")[-1] == if_pick + 6


def test_stray_compare_results():
    program = [isa.cmp(pdst=2), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    # no compare is pending yet
    while bench.cycle < picked + 3:
        bench.core()
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=2, cmp_result=1)
    bench.core(6)
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=2, cmp_result=1)
    # the second result finds one already held
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=2, cmp_result=1)
    bench.core(3)
    assert len(bench.events("stray_compare", slot=63)) == 2
    assert bench.cycles("compare_write", slot=63) == [picked + 12]


def test_stray_texture_returns_and_decode_collision():
    program = [isa.tex(wait=1), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    bench.core(1, tex_valid=1, tex_slot=5)
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    # a return acting in the TEX's P4 cycle finds a zero counter: it is stray, and the load still counts
    while bench.cycle < picked + 3:
        bench.core()
    bench.core(1, tex_valid=1, tex_slot=63)
    bench.core(10)
    assert bench.model.slot_state(63).counter == 1
    assert bench.cycles("pick", slot=63) == [picked]
    assert [details["slot"] for cycle, details in bench.events("stray_texture")] == [5, 63]

    sampled = bench.cycle
    bench.core(1, tex_valid=1, tex_slot=63)
    bench.core(4)
    assert bench.cycles("pick", slot=63) == [picked, sampled + 2]

    # the error record reaches ERROR with the first tag
    response = bench.ahb(0x2014)
    assert response["rdata"] == 5 << 8 | 1


def test_stray_texture_and_compare_in_one_cycle_keep_the_texture_tag():
    bench = ready_bench(program=LONG_NOPS)
    bench.core(1, tex_valid=1, tex_slot=7, cmp_valid=1, cmp_slot=9)
    bench.core(40)
    assert bench.ahb(0x2014)["rdata"] == 7 << 8 | 3
    bench.ahb(0x2014, 1, 1)
    assert bench.ahb(0x2014)["rdata"] == 7 << 8 | 2
    bench.ahb(0x2014, 1, 2)
    # the tag reads zero once both bits are clear
    assert bench.ahb(0x2014)["rdata"] == 0
    bench.core(1, cmp_valid=1, cmp_slot=12)
    bench.core(40)
    assert bench.ahb(0x2014)["rdata"] == 12 << 8 | 2
    bench.ahb(0x2014, 1, 3)
    bench.core(1, cmp_valid=1, cmp_slot=13)
    bench.core(1, tex_valid=1, tex_slot=14)
    bench.core(40)
    assert bench.ahb(0x2014)["rdata"] == 13 << 8 | 3


def test_error_write_and_new_error_at_one_edge():
    bench = ready_bench(program=LONG_NOPS)
    bench.core(1, tex_valid=1, tex_slot=3)
    bench.core(40)
    model = bench.model
    assert model.error_register == 1
    # present the snapshot and a clearing write at the same fabric edge
    model.error_register = 1
    model.snapshot = {"resident": 0, "idle": 1, "errors": 1, "tag": 4}
    model.status_request_sync = [1, 1]
    model.status_ack = 0
    model.phase = {"kind": "write", "address": 0x2014}
    model.fab_edge({"ahb_hwdata": 1})
    assert model.error_register == 1 and model.error_register_tag == 4


# control flow

def test_if_else_endif_masks_and_skipped_picks():
    program = [
        isa.if_block(guard=1),
        isa.alu(func=1),
        isa.else_block(),
        isa.alu(func=2),
        isa.endif(),
        isa.alu(func=3),
        isa.end(),
    ]
    predicates = (1, 0, 1, 0)
    bench = ready_bench(program=program)
    launch(bench, word=records(predicates=predicates))
    bench.core(80)
    issued = [(outputs["issue_mask"], isa.operation_fields(outputs["issue_op"])) for cycle, outputs in bench.issues()]
    masks = [mask for mask, fields in issued]
    depths = [fields["depth"] for mask, fields in issued]
    assert masks == [0b0101, 0b0101, 0b0101, 0b1010, 0b1010, 0b1111, 0b1111]
    assert depths == [0, 1, 1, 1, 1, 0, 0]
    assert [fields["control"] for mask, fields in issued] == [1, 0, 1, 0, 1, 0, 1]

    picks = bench.cycles("pick", slot=63)
    gaps = [later - earlier for earlier, later in zip(picks, picks[1:])]
    assert gaps == [10, 5, 10, 5, 10, 5]
    assert [details["access"] for cycle, details in bench.events("skip")] == ["if", "else", "endif"]
    assert [cycle - picks[index] for cycle, index in zip(bench.cycles("skip"), (0, 2, 4))] == [5, 5, 5]


def test_nested_if_with_negate_and_empty_mask():
    program = [
        isa.if_block(guard=1),
        isa.if_block(guard=2, negate=1),
        isa.alu(),
        isa.else_block(),
        isa.alu(),
        isa.endif(),
        isa.alu(),
        isa.else_block(),
        isa.alu(),
        isa.endif(),
        isa.alu(),
        isa.end(),
    ]
    # lane k holds P1 in bit 0 and P2 in bit 1 of its predicates
    predicates = (0b01, 0b11, 0b00, 0b10)
    bench = ready_bench(program=program)
    launch(bench, word=records(predicates=predicates))
    bench.core(150)
    masks = [outputs["issue_mask"] for cycle, outputs in bench.issues()]
    assert masks == [
        0b0011,  # IF P1
        0b0001,  # IF not P2 within P1
        0b0001,
        0b0001,  # ELSE
        0b0010,
        0b0010,  # ENDIF
        0b0011,
        0b0011,  # ELSE
        0b1100,
        0b1100,  # ENDIF
        0b1111,
        0b1111,
    ]


def test_push_at_depth_three_and_pop_at_depth_zero_act_as_nop():
    program = [isa.endif(), isa.else_block(), isa.endloop()]
    program += [isa.if_block()] * 3 + [isa.loop(5), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    bench.core(90)
    picks = bench.cycles("pick", slot=63)
    gaps = [later - earlier for earlier, later in zip(picks, picks[1:])]
    assert gaps == [5, 5, 5, 10, 10, 10, 5, 5]
    depths = [isa.operation_fields(outputs["issue_op"])["depth"] for cycle, outputs in bench.issues()]
    assert depths == [0, 0, 0, 0, 1, 2, 3, 3, 3]


@pytest.mark.parametrize("count, trips", [(3, 3), (1, 1), (0, 1), (2, 2)])
def test_loop_trip_counts_and_endloop_skips(count, trips):
    program = [isa.loop(count), isa.alu(func=5), isa.endloop(), isa.alu(func=6), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    bench.core(60 + 20 * trips)
    functions = [isa.operation_fields(outputs["issue_op"])["func"] for cycle, outputs in bench.issues()]
    assert functions.count(5) == trips
    assert functions[-2:] == [6, 0]
    assert bench.model.resident_count() == 0

    picks = bench.cycles("pick", slot=63)
    opcodes = [isa.operation_fields(outputs["issue_op"])["opcode"] for cycle, outputs in bench.issues()]
    gaps = []
    for index, opcode in enumerate(opcodes[:-1]):
        if opcode == isa.ENDLOOP:
            gaps.append(picks[index + 1] - picks[index])
    # an ENDLOOP that jumps back costs two skipped picks and one that leaves costs one
    assert gaps == [15] * (trips - 1) + [10]
    skips = [details["access"] for cycle, details in bench.events("skip")]
    assert skips == ["loop"] + ["endloop", "endloop_back"] * (trips - 1) + ["endloop"]


def test_nested_loops_three_levels():
    program = [
        isa.loop(2),
        isa.loop(3),
        isa.loop(2),
        isa.alu(func=7),
        isa.endloop(),
        isa.endloop(),
        isa.endloop(),
        isa.end(),
    ]
    bench = ready_bench(program=program)
    launch(bench)
    bench.core(800)
    functions = [isa.operation_fields(outputs["issue_op"])["func"] for cycle, outputs in bench.issues()]
    assert functions.count(7) == 12
    assert bench.model.resident_count() == 0


def test_jump():
    program = [isa.jmp(5), isa.alu(func=1), isa.end(), isa.nop(), isa.nop(), isa.alu(func=2), isa.jmp(2)]
    bench = ready_bench(program=program)
    launch(bench)
    bench.core(40)
    opcodes = [isa.operation_fields(outputs["issue_op"])["opcode"] for cycle, outputs in bench.issues()]
    assert opcodes == [isa.JMP, isa.ALU, isa.JMP, isa.END]


# vertex bound

@pytest.mark.parametrize("bound, order", [(2, "FFVFFVFF"), (1, "FVFVFVFV"), (0, "VVVVVVVV")])
def test_vertex_bound_at_launch(bound, order):
    bench = ready_bench(program=LONG_NOPS, vertex_program=LONG_NOPS, bound=bound)
    start = bench.cycle
    for _ in range(8):
        bench.core(1, frag_valid=1, frag_data=records(), vtx_valid=1, vtx_data=records())
    launches = bench.events("launch")
    assert [cycle for cycle, details in launches] == list(range(start + 1, start + 8))
    assert "".join("F" if details["queue"] else "V" for cycle, details in launches) == order[:7]
    fragment_slots = [details["slot"] for cycle, details in launches if details["queue"]]
    vertex_slots = [details["slot"] for cycle, details in launches if not details["queue"]]
    assert fragment_slots == list(range(63, 63 - len(fragment_slots), -1))
    assert vertex_slots == list(range(len(vertex_slots)))


@pytest.mark.parametrize("bound", [0, 1, 3])
def test_vertex_bound_at_pick(bound):
    bench = ready_bench(program=[isa.alu()] * 200, vertex_program=[isa.alu()] * 200, bound=bound)
    for _ in range(8):
        bench.core(1, frag_valid=1, frag_data=records())
    bench.core(1, vtx_valid=1, vtx_data=records())
    bench.core(100)
    vertex_picks = bench.cycles("pick", slot=0)
    gaps = {later - earlier for earlier, later in zip(vertex_picks[2:], vertex_picks[3:])}
    # the vertex quad is ready five cycles after each pick and then lets exactly `bound` fragment picks pass
    assert gaps == {5 + bound}
    assert len(bench.cycles("pick")) == bench.cycle - bench.cycles("pick")[0]


# end and free

def test_free_waits_for_texture_counter():
    program = [isa.tex(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(20)
    assert bench.model.slot_state(63).resident == 1
    assert bench.model.slot_state(63).end_pending == 1
    assert bench.model.outputs()["frag_ready"] == 1
    sampled = bench.cycle
    bench.core(1, tex_valid=1, tex_slot=63)
    bench.core(1)
    assert bench.model.slot_state(63).resident == 1
    bench.core(1)
    assert bench.cycles("free") == [sampled + 2]
    assert bench.model.slot_state(63).resident == 0


def test_end_after_compare_and_slot_reuse():
    program = [isa.cmp(pdst=1), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    run_until_event(bench, "pick", slot=63)
    bench.core(20)
    assert bench.model.slot_state(63).resident == 1
    # a quad launched now takes the next free slot down
    launch(bench)
    bench.core(2)
    assert bench.events("launch")[-1][1]["slot"] == 62
    sampled = bench.cycle
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=1, cmp_result=0xF)
    bench.core(10)
    # a slot with compare pending is never picked, so END follows the write at sampled + 2
    assert bench.cycles("compare_write", slot=63) == [sampled + 2]
    assert bench.cycles("pick", slot=63)[-1] == sampled + 3
    assert bench.cycles("free", slot=63) == [sampled + 8]


def test_end_frees_at_the_edge_after_its_decode():
    bench = ready_bench(program=[isa.end()])
    launch(bench)
    picked = run_until_event(bench, "pick", slot=63)
    bench.core(8)
    assert bench.cycles("free", slot=63) == [picked + 5]


def test_free_slot_search_with_fewer_slots():
    bench = ready_bench(program=[isa.alu()] * 100, slots=48)
    launch(bench)
    bench.core(3)
    assert bench.events("launch")[0][1]["slot"] == 47
    bench.core(1, tex_valid=1, tex_slot=50)
    bench.core(2)
    assert [details["slot"] for cycle, details in bench.events("stray_texture")] == [50]


def test_launch_ready_falls_with_two_quads_queued():
    bench = ready_bench(program=[isa.alu()] * 300, slots=48)
    for _ in range(48):
        bench.core(1, frag_valid=1, frag_data=records())
    bench.core(2)
    assert bench.model.resident_count() == 48
    assert bench.model.outputs()["frag_ready"] == 1
    bench.core(1, frag_valid=1, frag_data=records())
    assert bench.model.outputs()["frag_ready"] == 1
    bench.core(1, frag_valid=1, frag_data=records())
    assert bench.model.outputs()["frag_ready"] == 0
    bench.core(1, frag_valid=1, frag_data=records(active=0))
    assert len(bench.model.fragment_queue) == 2
    assert bench.model.outputs()["vtx_ready"] == 1


# AHB registers

def test_register_write_then_read_back_to_back():
    bench = Bench()
    bench.reset()
    master = bench.master
    master.queue(0x2004, 1, 0xFFFFFFFF)
    master.queue(0x2004)
    master.queue(0x200C, 1, 0x1FF)
    master.queue(0x200C)
    master.queue(0x2018, 1, 0x55)
    master.queue(0x2018)
    master.queue(0x2010, 1, 0x55)
    bench.until(lambda: not master.busy())
    responses = master.responses
    assert [response["resp"] for response in responses] == [0] * 7
    assert [response["rdata"] for response in responses if not response["write"]] == [0x3FF, 0xFF, 0]
    # every transfer completes one cycle after its address phase
    assert all(response["cycle"] == response["start"] + 1 for response in responses)
    assert all(response["cycle"] == earlier["cycle"] + 1 for earlier, response in zip(responses, responses[1:]))
    # read data shows only in the last cycle of a read's data phase
    bench.fabric(2)
    assert bench.model.outputs()["ahb_hrdata"] == 0


def test_status_reports_resident_quads_and_idle():
    bench = ready_bench(program=[isa.alu()] * 100, vertex_program=[isa.alu()] * 100)
    assert bench.ahb(0x2010)["rdata"] == 1 << 8
    launch(bench)
    launch(bench, "vtx")
    bench.core(40)
    assert bench.ahb(0x2010)["rdata"] == 2


def test_idle_transfers_and_error_responses():
    bench = Bench()
    bench.reset()
    master = bench.master
    master.queue(0x2000, 1, 1, trans=0)
    master.queue(0x2000, 1, 1, size=1)
    master.queue(0x2002, 0)
    master.queue(0x2040, 0)
    master.queue(0x3FFC, 1, 5)
    master.queue(0x0001, 0)
    bench.until(lambda: not master.busy())
    assert [response["resp"] for response in master.responses] == [1, 1, 1, 1, 1]
    assert [response["cycle"] - response["start"] for response in master.responses] == [2] * 5
    assert bench.model.ctrl_enable == 0

    # ERROR: hresp high with hreadyout low, then both high
    master.queue(0x2044, 0)
    bench.fabric(3)
    shape = [(outputs["ahb_hresp"], outputs["ahb_hreadyout"]) for cycle, outputs in bench.fabric_outputs[-3:]]
    assert shape == [(1, 0), (1, 1), (0, 1)]


# program store through both crossings

def store_transfer(bench, address, write=0, data=0):
    master = bench.master
    master.queue(address, write, data)
    bench.until(lambda: not master.busy())
    return master.responses[-1]


def test_store_write_and_read_through_both_crossings():
    bench = Bench()
    bench.reset()
    bench.until(lambda: not bench.crossing_busy())
    word = isa.alu(func=33, rd=4, imm=77)
    low, high = isa.store_halves(word)

    write = store_transfer(bench, isa.store_address(600, 0), 1, low)
    accepted = bench.cycles("store_accept")[-1]
    raised = edge_time_fabric(write["start"] + 1)
    assert accepted == core_edges_after(raised, 3)
    assert bench.cycles("store_done")[-1] == accepted + 4
    assert bench.cycles("skip")[-1] == accepted + 1
    seen = fabric_edges_after(edge_time_core(accepted + 4), 3)
    assert write["cycle"] == seen + 1
    assert write["resp"] == 0 and write["cycle"] - write["start"] > 5

    store_transfer(bench, isa.store_address(600, 1), 1, high)
    assert bench.model.program_store[600] == [low, high]

    read = store_transfer(bench, isa.store_address(600, 1))
    assert read["rdata"] == high and read["resp"] == 0
    hold = [outputs for cycle, outputs in bench.fabric_outputs if read["start"] < cycle <= read["cycle"]]
    assert [outputs["ahb_hreadyout"] for outputs in hold] == [0] * (len(hold) - 1) + [1]
    assert [outputs["ahb_hrdata"] for outputs in hold] == [0] * (len(hold) - 1) + [high]

    # the written instruction runs
    bench.configure(enable=1, vertex_base=600)
    bench.model.program_store[601] = list(isa.store_halves(isa.end()))
    launch(bench, "vtx")
    bench.core(12)
    fields = isa.operation_fields(bench.issues()[0][1]["issue_op"])
    assert fields["func"] == 33 and fields["imm"] == 77


def test_store_access_waits_for_configuration_transfer():
    bench = Bench()
    bench.reset()
    bench.until(lambda: not bench.crossing_busy())
    bench.master.queue(0x2000, 1, 1)
    bench.master.queue(isa.store_address(3, 0), 1, 0x1234)
    bench.until(lambda: not bench.master.busy())
    kinds = [event for cycle, event, details in bench.model.trace if event in ("config", "store_accept")]
    assert kinds[-2:] == ["config", "store_accept"]
    assert bench.model.program_store[3][0] == 0x1234


def test_store_read_of_unwritten_half_is_unknown():
    bench = Bench()
    bench.reset()
    with pytest.raises(UnknownValueError):
        store_transfer(bench, isa.store_address(9, 0))


def test_store_skip_goes_before_control_flow_access():
    program = [isa.alu()] * 3 + [isa.if_block(), isa.endif()] + [isa.alu()] * 60 + [isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    if_pick = run_until_event(bench, "pick", slot=63) + 15
    model = bench.model
    bench.until(lambda: bench.cycle == if_pick + 4)
    # a store access accepted at the IF's P4 edge waits in the same cycle as the IF's entry
    model.request_sync = [1, 1]
    model.held = {"kind": "store", "write": 1, "index": 700, "half": 0, "value": 5}
    model.fabric_reset_sync = [0, 0]
    bench.core()
    bench.core(10)
    skips = bench.events("skip")
    assert [(cycle, details["access"]) for cycle, details in skips[-2:]] == [(if_pick + 5, "store"), (if_pick + 6, "if")]
    assert bench.cycles("pick", slot=63)[-1] == if_pick + 11


# resets

def test_power_up_state_is_unknown():
    model = TsqModel()
    outputs = model.outputs()
    assert outputs["issue_valid"] is None and outputs["ahb_hreadyout"] is None
    assert outputs["scan_out"] == 0
    model.core_edge({"core_rst_n": 0})
    model.core_edge({"core_rst_n": 0})
    assert model.outputs()["vtx_ready"] is None
    # the third edge after core_rst_n falls is the first that resets
    model.core_edge({"core_rst_n": 0})
    assert model.outputs()["vtx_ready"] == 0 and model.outputs()["issue_valid"] == 0
    model.fab_reset(0)
    outputs = model.outputs()
    assert (outputs["ahb_hrdata"], outputs["ahb_hreadyout"], outputs["ahb_hresp"]) == (0, 1, 0)


def test_fetch_of_unwritten_instruction_is_unknown():
    bench = ready_bench(program=[isa.alu()])
    launch(bench)
    with pytest.raises(UnknownValueError):
        bench.core(20)


def test_core_reset_timing_and_configuration_resend():
    bench = ready_bench(program=[isa.alu()] * 300)
    launch(bench)
    bench.core(20)
    assert bench.model.outputs()["issue_valid"] in (0, 1)
    configs = len(bench.events("config"))

    fall = bench.cycle
    bench.core_inputs["core_rst_n"] = 0
    bench.core(8)
    bench.core_inputs["core_rst_n"] = 1
    rise = bench.cycle
    resets = [cycle for cycle in bench.cycles("reset") if cycle >= fall]
    assert resets[0] == fall + 2
    outputs = dict(bench.core_outputs)
    assert outputs[fall + 1]["issue_valid"] in (0, 1) and outputs[fall + 1]["frag_ready"] == 1
    # every core output is low while the synchronizer's output is low, from the cycle whose closing edge
    # gives the registers their reset values on
    assert all(outputs[cycle][name] == 0 for cycle in range(fall + 2, rise + 1) for name in CORE_OUTPUTS)

    # the fabric sees the core in reset
    assert bench.ahb(0x2010)["rdata"] == 1 << 9
    bench.core(1)
    assert max(bench.cycles("reset")) == rise + 1
    assert bench.model.resident_count() == 0

    # the configuration is sent again and the links accept quads once it has arrived
    bench.until(lambda: bench.model.outputs()["frag_ready"])
    config = bench.events("config")[configs:]
    assert len(config) == 1 and config[0][1]["enable"] == 1 and config[0][1]["vertex_base"] == 512
    assert bench.ahb(0x2000)["rdata"] == 1
    bench.until(lambda: bench.ahb(0x2010)["rdata"] == 1 << 8)


def test_store_access_during_core_reset_gets_error():
    bench = Bench()
    bench.reset()
    bench.core_inputs["core_rst_n"] = 0
    bench.core(12)
    response = store_transfer(bench, isa.store_address(1, 0), 1, 7)
    assert response["resp"] == 1 and response["cycle"] - response["start"] == 2
    assert bench.model.program_store[1] == [None, None]
    # register accesses still work
    bench.ahb(0x2004, 1, 9)
    assert bench.ahb(0x2004)["rdata"] == 9


def test_core_reset_while_store_access_waits():
    bench = Bench()
    bench.reset()
    bench.master.queue(isa.store_address(2, 0), 1, 7)
    bench.fabric(1)
    bench.core_inputs["core_rst_n"] = 0
    bench.core(10)
    bench.core_inputs["core_rst_n"] = 1
    bench.until(lambda: not bench.master.busy())
    response = bench.master.responses[-1]
    assert response["resp"] == 1
    # the fabric dropped its request before the core could take it
    assert not bench.events("store_accept")
    bench.until(lambda: not bench.crossing_busy() and not any(bench.model.core_reset_sync))
    assert store_transfer(bench, isa.store_address(2, 0), 1, 8)["resp"] == 0
    assert bench.model.program_store[2][0] == 8


def test_fabric_reset_alone():
    bench = ready_bench(program=[isa.alu()] * 300, bound=5)
    launch(bench)
    bench.core(1, tex_valid=1, tex_slot=3)
    bench.core(40)
    assert bench.ahb(0x2014)["rdata"] == 3 << 8 | 1
    issued = bench.model.issued
    start = bench.cycle

    bench.fabric_reset(0)
    outputs = bench.model.outputs()
    assert (outputs["ahb_hrdata"], outputs["ahb_hreadyout"], outputs["ahb_hresp"]) == (0, 1, 0)
    bench.fabric(4)
    bench.fabric_reset(1)
    # an access in the first cycle after the release is taken
    bench.master.queue(0x2004, 1, 0x21)
    bench.fabric(1)
    assert bench.master.data_phase["start"] == bench.model.fabric_cycle - 1
    assert bench.ahb(0x2004)["rdata"] == 0x21
    assert bench.ahb(0x200C)["rdata"] == 0
    assert bench.ahb(0x2014)["rdata"] == 0

    # the zero configuration stops launches and resident quads run on
    bench.until(lambda: bench.model.enable == 0 and bench.model.bound == 0 and bench.model.vertex_base == 0x21)
    assert bench.model.outputs()["frag_ready"] == 0
    assert bench.model.issued - issued >= (bench.cycle - start) // 5 - 1
    assert bench.model.resident_count() == 1


def test_fabric_reset_during_configuration_transfer_never_replays():
    bench = ready_bench(program=LONG_NOPS)
    configs = len(bench.events("config"))
    bench.ahb(0x200C, 1, 4)
    bench.fabric_reset(0)
    bench.fabric(4)
    bench.fabric_reset(1)
    bench.until(lambda: not bench.crossing_busy(), 400)
    sent = [details for cycle, details in bench.events("config")[configs:]]
    assert sent[-1]["bound"] == 0 and sent[-1]["enable"] == 0
    assert all(details["bound"] in (0, 4) for details in sent)


def test_free_waits_for_compare_pending():
    program = [isa.cmp(pdst=1), isa.alu(), isa.end()]
    bench = ready_bench(program=program)
    launch(bench)
    run_until_event(bench, "pick", slot=63)
    bench.core(10)
    # END cannot issue while a compare is pending, so its bit is planted
    state = bench.model.slot_state(63)
    state.end_pending = 1
    bench.core(5)
    assert state.resident == 1
    sampled = bench.cycle
    bench.core(1, cmp_valid=1, cmp_slot=63, cmp_pred=1, cmp_result=1)
    bench.core(4)
    assert bench.cycles("compare_write", slot=63) == [sampled + 2]
    assert bench.cycles("free", slot=63) == [sampled + 3]


def test_errors_at_the_snapshot_edge_go_into_the_next_snapshot():
    bench = ready_bench(program=LONG_NOPS)
    model = bench.model
    bench.core(1, tex_valid=1, tex_slot=21)
    # hold the status handshake so that the next snapshot loads at the edge of the stray return
    model.status_request = 0
    model.status_ack_sync = [0, 0]
    model.error_bits = 2
    model.error_tag = 30
    model.core_edge({})
    assert model.status_request == 1
    assert (model.snapshot["errors"], model.snapshot["tag"]) == (2, 30)
    assert (model.error_bits, model.error_tag) == (1, 21)


def test_oldest_ready_slot_wins():
    bench = ready_bench(program=[isa.alu()] * 200)
    for _ in range(8):
        bench.core(1, frag_valid=1, frag_data=records())
    bench.core(40)
    picks = [details["slot"] for cycle, details in bench.events("pick")]
    # five older slots issuing every five cycles keep the younger ones waiting
    assert picks[:12] == [63, 62, 61, 60, 59] * 2 + [63, 62]
    assert set(picks) == {63, 62, 61, 60, 59}


def test_status_read_shows_the_data_phase_value():
    bench = ready_bench(program=LONG_NOPS)
    model = bench.model
    model.core_reset_sync = [1, 0]
    model.fab_edge({"ahb_hsel": 1, "ahb_htrans": 2, "ahb_haddr": 0x2010})
    assert model.outputs()["ahb_hrdata"] == 1 << 9


def test_status_snapshot_waits_while_the_core_is_seen_in_reset():
    bench = ready_bench(program=LONG_NOPS)
    model = bench.model
    model.snapshot = {"resident": 5, "idle": 0, "errors": 1, "tag": 2}
    model.status_request_sync = [1, 1]
    model.status_ack = 0
    model.core_reset_sync = [1, 1]
    model.fab_edge({})
    assert model.status_ack == 0 and model.status_resident == 0 and model.error_register == 0
    model.core_reset_sync = [0, 0]
    model.fab_edge({})
    assert model.status_ack == 1 and model.status_resident == 5 and model.error_register == 1


def test_address_phase_during_wait_state_is_a_bus_error():
    bench = Bench()
    bench.reset()
    model = bench.model
    model.fab_edge({"ahb_hsel": 1, "ahb_htrans": 2, "ahb_haddr": 0x2001})
    assert model.outputs()["ahb_hreadyout"] == 0
    with pytest.raises(ModelError):
        model.fab_edge({"ahb_hsel": 1, "ahb_htrans": 2, "ahb_haddr": 0x2000, "ahb_hready": 1})
