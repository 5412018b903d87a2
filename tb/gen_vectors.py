#!/usr/bin/env python3
import argparse
import os
import sys

TB_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(TB_DIR)
sys.path.insert(0, ROOT)
sys.path.insert(0, TB_DIR)

from model import isa  # noqa: E402
from harness import (BOUND, CORE_PERIOD_PS, CTRL, ERROR, FAB_PERIOD_PS, FRAG_BASE, HSIZE_WORD,  # noqa: E402
                     HTRANS_BUSY, HTRANS_IDLE, HTRANS_SEQ, OP_FIRST, OP_OPCODE, OP_QUEUE, STATUS, VTX_BASE,
                     Harness, op_field, random_launch)

ALL_ACTIVE = 0xF


# shader programs

def alu_run(rng, count, **fields):
    return [isa.alu(func=rng.randrange(64), rd=rng.randrange(32), ra=rng.randrange(32), rb=rng.randrange(32),
                    imm=rng.getrandbits(12), **fields) for _ in range(count)]


def texture_shader(rng, blocks, compare_block=None):
    """Seven ALU operations and one texture load in every block of eight; the load's wait flag holds the next."""
    words = []
    for block in range(blocks):
        body = alu_run(rng, 7)
        if block == compare_block:
            body[3] = isa.cmp(pdst=1 + rng.randrange(7), func=rng.randrange(64), ra=rng.randrange(32))
        words += body
        words.append(isa.tex(rd=rng.randrange(32), ra=rng.randrange(32), wait=1))
    words.append(isa.end())
    return words


def random_body(rng, base, words, depth, length, budget):
    for _ in range(length):
        choice = rng.random()
        guard = rng.randrange(8)
        negate = rng.getrandbits(1)
        wait = int(rng.random() < 0.2)
        if choice < 0.12 and depth < 3 and budget > 1:
            words.append(isa.if_block(guard=guard, negate=negate, wait=wait))
            random_body(rng, base, words, depth + 1, rng.randrange(1, 4), budget // 2)
            if rng.random() < 0.6:
                words.append(isa.else_block(guard=guard, wait=wait))
                random_body(rng, base, words, depth + 1, rng.randrange(1, 3), budget // 2)
            words.append(isa.endif(wait=wait))
        elif choice < 0.20 and depth < 3 and budget > 1:
            words.append(isa.loop(rng.randrange(4), guard=guard, wait=wait))
            random_body(rng, base, words, depth + 1, rng.randrange(1, 3), budget // 3)
            words.append(isa.endloop(guard=guard, wait=wait))
        elif choice < 0.34:
            words.append(isa.tex(rd=rng.randrange(32), ra=rng.randrange(32), guard=guard, negate=negate, wait=wait))
        elif choice < 0.44:
            words.append(isa.cmp(pdst=rng.randrange(8), func=rng.randrange(64), ra=rng.randrange(32),
                                 rb=rng.randrange(32), guard=guard, negate=negate, wait=wait))
        elif choice < 0.48:
            # forward jump over a few operations of the same level
            skip = rng.randrange(1, 3)
            words.append(isa.jmp(base + len(words) + 1 + skip, guard=guard, wait=wait))
            words += alu_run(rng, skip)
        elif choice < 0.51:
            words.append(isa.encode(rng.randrange(11, 32), guard=guard, wait=wait, imm=rng.getrandbits(12)))
        elif choice < 0.55:
            words.append(isa.nop(wait=wait))
        else:
            words += alu_run(rng, 1, guard=guard, negate=negate, wait=wait)


def random_program(rng, base, length):
    words = []
    random_body(rng, base, words, 0, length, 8)
    words.append(isa.end(guard=rng.randrange(8)))
    return words


def first_issue_of(harness, queue, start):
    for cycle, slot, op, mask in harness.simd.issued:
        if cycle > start and op_field(op, OP_QUEUE, 1) == queue and op_field(op, OP_FIRST, 1):
            return cycle, slot
    return None


def issue_count(harness, start, stop):
    return sum(1 for cycle, _, _, _ in harness.simd.issued if start <= cycle < stop)


def start(harness, programs, vtx_base, frag_base, bound=4):
    harness.power_up()
    for base, words in programs:
        harness.load_program(base, words)
    harness.configure(vtx_base=vtx_base, frag_base=frag_base, bound=bound)
    harness.wait_ready()


# runs

def run_workload(h):
    rng = h.random
    fragment = texture_shader(rng, 3, compare_block=1)
    vertex = texture_shader(rng, 2, compare_block=0)
    start(h, [(0x000, vertex), (0x100, fragment)], vtx_base=0x000, frag_base=0x100, bound=4)
    h.simd.texture_latency = lambda: 60
    h.simd.compare_latency = lambda: 8

    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(120)]
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(45)]
    h.vtx.probability = 0.25
    h.run_until(lambda: h.simd.issued, 200, "first issue")
    window_start = h.core_cycle + 300
    h.run_until(lambda: not h.frag.words and not h.vtx.words, 8000, "launch supply used")
    window_stop = h.core_cycle
    h.drain()
    h.figure("issue_rate", window_start, window_stop)
    rate = issue_count(h, window_start, window_stop) / (window_stop - window_start)
    h.note(f"issue rate {rate:.4f} from cycle {window_start} to {window_stop}")


def run_random(h):
    rng = h.random
    programs = []
    bases = [0x000, 0x080, 0x200, 0x300]
    for base in bases:
        programs.append((base, random_program(rng, base, rng.randrange(6, 14))))
    start(h, programs, vtx_base=bases[0], frag_base=bases[1], bound=rng.randrange(7))
    for junk in (h.master.junk, h.vtx.junk, h.frag.junk, h.simd.junk):
        junk.rate = 0.5

    for phase in range(4):
        h.simd.texture_latency = lambda: rng.randrange(1, 90)
        h.simd.compare_latency = lambda: rng.randrange(1, 30)
        h.vtx.probability = rng.choice((0.1, 0.4, 0.8))
        h.frag.probability = rng.choice((0.2, 0.5, 1.0))
        h.vtx.words = [random_launch(rng) for _ in range(rng.randrange(6, 16))]
        h.frag.words = [random_launch(rng) for _ in range(rng.randrange(10, 30))]
        if phase == 2:
            h.write_reg(VTX_BASE, bases[2], wait=False)
            h.write_reg(FRAG_BASE, bases[3], wait=False)
            h.write_reg(BOUND, rng.randrange(7), wait=False)
        for _ in range(12):
            choice = rng.random()
            if choice < 0.3:
                h.read_reg(rng.choice((CTRL, VTX_BASE, FRAG_BASE, BOUND, STATUS, ERROR, 0x2018 + 4 * rng.randrange(10))),
                           wait=False)
            elif choice < 0.5:
                base, words = rng.choice(programs)
                h.ahb(0, isa.store_address(base + rng.randrange(len(words)), rng.getrandbits(1)))
            elif choice < 0.6:
                h.ahb(rng.getrandbits(1), rng.getrandbits(14), trans=rng.choice((HTRANS_IDLE, HTRANS_BUSY)))
            elif choice < 0.7:
                h.ahb(1, 0x2018 + 4 * rng.randrange(10), rng.getrandbits(32))
            elif choice < 0.8:
                h.ahb(1, ERROR, rng.getrandbits(2))
            h.run(rng.randrange(20, 120))
        h.run_until(lambda: not h.vtx.words and not h.frag.words, 6000, "random launches taken")
    h.drain(limit=12000)


def run_ahb(h):
    rng = h.random
    h.power_up()
    h.master.junk.rate = 0.5
    program = texture_shader(rng, 1)
    upper = [isa.alu(func=5, rd=1), isa.jmp(0x000), isa.nop()]

    # program load and read-back, both banks and the highest instruction
    h.load_program(0x000, program)
    h.load_program(1021, upper)
    for index in list(range(len(program))) + [1021, 1022, 1023]:
        word = h.read_back(index)
        expected = program[index] if index < len(program) else upper[index - 1021]
        if word != expected:
            raise RuntimeError(f"read-back of instruction {index}: {word} against {expected}")

    # pipelined write and read of the same instruction half, then a read of the register after a write
    transfers = [h.ahb(1, isa.store_address(40, 0), 0x12345678), h.ahb(0, isa.store_address(40, 0)),
                 h.ahb(1, isa.store_address(40, 1), 0x9ABCDEF0), h.ahb(0, isa.store_address(40, 1))]
    h.wait(transfers)
    transfers = [h.ahb(1, VTX_BASE, 0xFFFFFFFF), h.ahb(0, VTX_BASE), h.ahb(1, FRAG_BASE, 0x155),
                 h.ahb(0, FRAG_BASE), h.ahb(1, BOUND, 0x1FF), h.ahb(0, BOUND), h.ahb(1, CTRL, 0xFFFFFFFE),
                 h.ahb(0, CTRL), h.ahb(1, CTRL, 1), h.ahb(0, CTRL)]
    h.wait(transfers)

    # every transfer size, misaligned and unmapped addresses, on registers and the store
    transfers = []
    for size in range(8):
        for address in (VTX_BASE, isa.store_address(40, 0)):
            transfers.append(h.ahb(1, address, rng.getrandbits(32), size=size))
            transfers.append(h.ahb(0, address, size=size))
    for offset in (1, 2, 3):
        for address in (BOUND, isa.store_address(41, 1)):
            transfers.append(h.ahb(1, address + offset, rng.getrandbits(32)))
            transfers.append(h.ahb(0, address + offset))
    for address in (0x2040, 0x2800, 0x3FFC):
        transfers.append(h.ahb(1, address, rng.getrandbits(32)))
        transfers.append(h.ahb(0, address))
    h.wait(transfers)
    errors = [transfer for transfer in transfers if transfer.error]
    h.note(f"{len(errors)} of {len(transfers)} size, alignment and address cases got ERROR")
    transfers = [h.ahb(0, VTX_BASE), h.ahb(0, isa.store_address(40, 0)), h.ahb(0, isa.store_address(40, 1))]
    h.wait(transfers)

    # reserved registers, writes to a read-only register, idle and busy transfers, a deselected write
    transfers = []
    for address in range(0x2018, 0x2040, 4):
        transfers += [h.ahb(1, address, 0xFFFFFFFF), h.ahb(0, address)]
    transfers += [h.ahb(1, STATUS, 0xFFFFFFFF), h.ahb(0, STATUS)]
    transfers += [h.ahb(1, CTRL, 0, trans=HTRANS_IDLE), h.ahb(1, CTRL, 0, trans=HTRANS_BUSY),
                  h.ahb(1, CTRL, 0, select=0), h.ahb(0, CTRL), h.ahb(1, BOUND, 3, trans=HTRANS_SEQ),
                  h.ahb(0, BOUND, trans=HTRANS_SEQ)]
    h.wait(transfers)

    # status with quads resident, then idle
    h.configure(vtx_base=0, frag_base=0, bound=2)
    h.wait_ready()
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(6)]
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(2)]
    h.run(60)
    h.read_reg(STATUS)
    h.drain()
    h.run(120)
    h.read_reg(STATUS)

    # fetch from the upper bank
    h.write_reg(FRAG_BASE, 1021)
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE)]
    h.drain()

    # error register: write 1 to clear each bit, tag of the first error
    h.simd.stray_texture[h.core_cycle + 5] = 5
    h.run(150)
    h.read_reg(ERROR)
    h.simd.stray_compare[h.core_cycle + 5] = (9, 2, 0xF)
    h.run(150)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 1)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 2)
    h.read_reg(ERROR)
    h.simd.stray_compare[h.core_cycle + 5] = (7, 1, 0x3)
    h.run(150)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 3)
    h.read_reg(ERROR)
    h.run(20)


def run_errors(h):
    rng = h.random
    # the guard reads P7, which every launch record below holds at 0, so these operations have an empty mask
    program = [
        isa.alu(func=1),
        isa.tex(rd=1, guard=7, wait=1),
        isa.alu(func=2),
        isa.cmp(pdst=3, guard=7),
        isa.alu(func=3),
        isa.tex(rd=2, wait=1),
        isa.alu(func=4),
        isa.cmp(pdst=2),
        isa.alu(func=5, guard=2),
        isa.end(),
    ]
    start(h, [(0x000, program)], vtx_base=0x000, frag_base=0x000, bound=0)
    h.simd.texture_latency = lambda: 40
    h.simd.compare_latency = lambda: 6

    def issued_opcode(opcode, mask_zero):
        def condition(clone):
            expected = clone.last_core_expected
            return bool(expected.get("issue_valid")) and op_field(expected["issue_op"], OP_OPCODE, 5) == opcode \
                and (expected["issue_mask"] == 0) == mask_zero
        return condition

    # empty-mask texture load and compare, each followed by a response that must then be stray
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE, predicates=0x3F)]
    h.run_until(lambda: h.simd.issued, 100, "first issue")
    slot = h.simd.issued[0][1]
    h.run_until(lambda: issued_opcode(isa.TEX, True)(h), 100, "empty-mask texture load")
    h.simd.stray_texture[h.core_cycle + 3] = slot
    h.run_until(lambda: issued_opcode(isa.CMP, True)(h), 100, "empty-mask compare")
    h.simd.stray_compare[h.core_cycle + 3] = (slot, 3, 0xF)
    h.run(100)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 3)
    h.drain()

    # a stray texture return in the cycle a load of the same slot is decoded
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE, predicates=0x3F)]
    h.run_until(lambda: h.frag.presented is None and not h.frag.words, 50, "launch")
    port_cycle, clone = h.lookahead(issued_opcode(isa.TEX, False), 200)
    if port_cycle is None:
        raise RuntimeError("no texture load ahead")
    target = clone.last_core_expected["issue_slot"]
    # the operation is at the port in cycle c, decoded in c-1; a return driven in c-2 acts in c-1
    h.simd.stray_texture[port_cycle - 2] = target
    h.run_until(lambda: h.core_cycle >= port_cycle + 2, 300, "collision")
    h.run(150)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 3)
    h.drain()

    # duplicate compare results: the second finds the result held; stray returns to free slots
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE, predicates=0x3F)]
    h.simd.compare_latency = lambda: 6
    h.run_until(lambda: issued_opcode(isa.CMP, False)(h), 300, "compare")
    cycle, slot, op, mask = h.simd.issued[-1]
    h.simd.compare.clear()
    h.simd.stray_compare[h.core_cycle + 6] = (slot, 2, 0x5)
    h.simd.stray_compare[h.core_cycle + 7] = (slot, 2, 0xA)
    h.simd.stray_compare[h.core_cycle + 30] = (slot, 2, 0xA)
    h.run(60)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 3)
    h.drain()

    # stray texture and compare results in one cycle, with no error recorded: the texture tag is kept
    h.run(100)
    h.read_reg(ERROR)
    h.simd.stray_texture[h.core_cycle + 4] = 33
    h.simd.stray_compare[h.core_cycle + 4] = (17, 1, 0x1)
    h.simd.stray_texture[h.core_cycle + 9] = 63
    h.run(150)
    h.read_reg(ERROR)
    h.write_reg(ERROR, 3)
    h.run(150)
    h.read_reg(ERROR)


def run_bound(h):
    rng = h.random
    fragment = alu_run(rng, 4) + [isa.end()]
    vertex = alu_run(rng, 2) + [isa.end()]
    start(h, [(0x000, vertex), (0x040, fragment)], vtx_base=0x000, frag_base=0x040, bound=0)
    for bound in (0, 1, 6, 1):
        h.write_reg(BOUND, bound)
        h.run(40)
        h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(90)]
        h.run(12)
        h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
        h.run_until(lambda: not h.vtx.words, 100, "vertex word taken")
        taken = h.vtx.accepted[-1][0]
        h.run_until(lambda: first_issue_of(h, 0, taken), 200, "vertex first issue")
        issued, slot = first_issue_of(h, 0, taken)
        fragments = sum(1 for cycle, _, op, _ in h.simd.issued if taken < cycle < issued and op_field(op, OP_QUEUE, 1))
        h.note(f"bound {bound}: vertex word taken in cycle {taken}, first issue in cycle {issued} from slot {slot}, "
               f"{fragments} fragment operations in between")
        # launch within the bound, one cycle each, then at most the bound of fragment picks, then five cycles
        if issued - taken > 2 * bound + 12:
            raise RuntimeError(f"vertex quad waited {issued - taken} cycles at bound {bound}")
        h.drain(limit=4000)

    # slots full of fragment quads, then a vertex quad waits for freed slots
    h.write_reg(BOUND, 2)
    long_fragment = alu_run(rng, 10) + [isa.end()]
    h.load_program(0x060, long_fragment)
    h.write_reg(FRAG_BASE, 0x060)
    h.run(40)
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(80)]
    h.run_until(lambda: h.model.resident_count() == 64, 200, "all slots resident")
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
    h.run_until(lambda: not h.vtx.words, 100, "vertex word taken")
    taken = h.vtx.accepted[-1][0]
    h.run_until(lambda: first_issue_of(h, 0, taken), 1500, "vertex first issue")
    issued, slot = first_issue_of(h, 0, taken)
    h.note(f"full scoreboard: vertex word taken in cycle {taken}, first issue in cycle {issued} from slot {slot}")
    h.frag.words = []
    h.drain(limit=4000)


def control_program(base):
    words = [
        isa.else_block(), isa.endif(), isa.endloop(),
        isa.cmp(pdst=4, func=9),
        isa.if_block(guard=1),
        isa.alu(func=1, guard=4),
        isa.if_block(guard=2, negate=1),
        isa.alu(func=2),
        isa.if_block(guard=4),
        isa.tex(rd=3, wait=1),
        isa.alu(func=3),
        isa.else_block(),
        isa.alu(func=4),
        isa.if_block(guard=3),
        isa.alu(func=5),
        isa.endif(),
        isa.endif(),
        isa.else_block(),
        isa.cmp(pdst=5, func=3),
        isa.endif(),
        isa.else_block(),
        isa.alu(func=6, guard=5),
        isa.endif(),
        isa.loop(2),
        isa.alu(func=7),
        isa.loop(3),
        isa.tex(rd=4, wait=1),
        isa.loop(0),
        isa.alu(func=8),
        isa.cmp(pdst=6),
        isa.loop(2),
        isa.alu(func=9),
        isa.endloop(),
        isa.endloop(),
        isa.alu(func=10, guard=6),
        isa.endloop(),
        isa.endloop(),
        isa.jmp(base + 40),
        isa.alu(func=11),
        isa.alu(func=12),
        isa.alu(func=13),
        isa.end(),
    ]
    return words


def run_control(h):
    rng = h.random
    program = control_program(0x000)
    vertex = [isa.loop(1), isa.if_block(guard=1), isa.alu(func=20), isa.loop(2), isa.alu(func=21), isa.endloop(),
              isa.else_block(), isa.alu(func=22), isa.endif(), isa.endloop(), isa.end()]
    start(h, [(0x000, program), (0x100, vertex)], vtx_base=0x100, frag_base=0x000, bound=2)
    h.simd.texture_latency = lambda: rng.randrange(20, 70)
    h.simd.compare_latency = lambda: rng.randrange(1, 12)
    h.frag.words = [random_launch(rng, active=rng.randrange(16)) for _ in range(10)]
    h.frag.words.append(random_launch(rng, active=ALL_ACTIVE, predicates=0x7F))
    h.frag.words.append(random_launch(rng, active=ALL_ACTIVE, predicates=0x00))
    h.vtx.words = [random_launch(rng) for _ in range(6)]
    h.frag.probability = 0.3
    h.vtx.probability = 0.3
    h.drain(limit=12000)


def run_branching(h):
    rng = h.random

    def branching_block(guard):
        return [isa.alu(func=1), isa.if_block(guard=guard), isa.alu(func=2), isa.alu(func=3), isa.else_block(),
                isa.alu(func=4), isa.endif(), isa.tex(rd=5, wait=1)]

    fragment = [isa.loop(2)] + branching_block(1) + [isa.endloop()] + branching_block(2) + [isa.end()]
    vertex = branching_block(3) + [isa.end()]
    start(h, [(0x000, vertex), (0x100, fragment)], vtx_base=0x000, frag_base=0x100, bound=4)
    h.simd.texture_latency = lambda: 60
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(110)]
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(30)]
    h.vtx.probability = 0.25
    h.run_until(lambda: h.simd.issued, 200, "first issue")
    window_start = h.core_cycle + 300
    h.run_until(lambda: not h.frag.words and not h.vtx.words, 8000, "launch supply used")
    window_stop = h.core_cycle
    h.drain()
    h.figure("branch_rate", window_start, window_stop)
    rate = issue_count(h, window_start, window_stop) / (window_stop - window_start)
    h.note(f"branching issue rate {rate:.4f} from cycle {window_start} to {window_stop}")


def compare_launch(rng):
    # P3 is set in every lane but lane 1, so a compare guarded by it leaves lane 1 out of its mask; P5 starts clear
    records = []
    for lane in range(4):
        predicates = rng.getrandbits(7) & ~0b10100
        if lane != 1:
            predicates |= 0b100
        records.append(isa.lane_record(1, predicates, rng.getrandbits(8)))
    return isa.launch_word(records)


def run_compare(h):
    rng = h.random
    program = [
        isa.tex(rd=1, ra=rng.randrange(32), wait=1),
        isa.cmp(pdst=5, func=rng.randrange(64), ra=rng.randrange(32), rb=rng.randrange(32), guard=3),
        isa.alu(func=1, guard=5),
        isa.alu(func=2, guard=5, negate=1),
        isa.if_block(guard=5),
        isa.alu(func=3),
        isa.endif(),
        isa.end(),
    ]
    start(h, [(0x000, program)], vtx_base=0x000, frag_base=0x000, bound=0)
    h.simd.texture_latency = lambda: 150
    h.simd.compare_latency = lambda: rng.randrange(2, 10)

    # results of the chosen slots; the compare mask is 1101, so lane 1 must keep its P5 in slot 54
    results = {18: 0b1101, 54: 0b0110}
    held_back = {22: 0b1001, 25: 0b0101}
    waiting = set()
    both_held = []

    def steer(harness, cycle, expected):
        for entry in list(harness.simd.compare):
            due, issued, slot, pred, result = entry
            if slot in held_back:
                harness.simd.compare.remove(entry)
                waiting.add(slot)
            elif slot in results:
                harness.simd.compare[harness.simd.compare.index(entry)] = (due, issued, slot, pred, results[slot])
        states = harness.model.slots_state
        if states[22].held_valid and states[25].held_valid:
            both_held.append(cycle)

    def lane_write_next(clone):
        return clone.core_cycle >= h.core_cycle + 2 and clone.model._decode().lane_write is not None

    # 46 fragment quads fill slots 63 down to 18 while their first texture loads are out
    h.watchers.append(steer)
    h.frag.words = [compare_launch(rng) for _ in range(46)]
    h.run_until(lambda: len(waiting) == 2, 2000, "compares of slots 22 and 25 at the port")

    # results for slots 22 and 25 in consecutive cycles, the second acting while a decode holds the lane write port
    before, _ = h.lookahead(lane_write_next, 400)
    if before is None:
        raise RuntimeError("no lane write by a decode ahead")
    h.simd.stray_compare[before - 1] = (22, 5, held_back[22])
    h.simd.stray_compare[before] = (25, 5, held_back[25])
    h.drain(limit=4000)
    if not both_held:
        raise RuntimeError("slots 22 and 25 never held a compare result together")
    h.note(f"slots 22 and 25 hold compare results together from cycle {both_held[0]} to {both_held[-1]}")

    # the operation guarded by P5 shows the written lanes of each chosen slot
    results.update(held_back)
    for slot, result in sorted(results.items()):
        masks = [mask for _, number, op, mask in h.simd.issued
                 if number == slot and isa.operation_fields(op)["opcode"] == isa.ALU
                 and isa.operation_fields(op)["func"] == 1]
        if masks != [result & 0b1101] or not masks[0]:
            raise RuntimeError(f"slot {slot}: P5-guarded masks {masks}, expected {result & 0b1101:04b}")
        h.note(f"slot {slot}: compare result {result:04b} under mask 1101 gives P5-guarded mask {masks[0]:04b}")


def traffic(h, rng, fragments=12, vertices=4):
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(fragments)]
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(vertices)]


def check_after_reset(h, rng, program_base):
    """Configuration read-back and a launch, so that a lost or stale configuration shows at the ports."""
    for address in (CTRL, VTX_BASE, FRAG_BASE, BOUND, STATUS):
        h.read_reg(address)
    h.wait_ready(limit=600)
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE)]
    h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
    h.drain()


def run_resets(h):
    rng = h.random
    vertex = texture_shader(rng, 1)
    fragment = texture_shader(rng, 2)
    start(h, [(0x000, vertex), (0x020, fragment)], vtx_base=0x000, frag_base=0x020, bound=3)
    h.simd.texture_latency = lambda: 60

    # core reset alone in mid-traffic with texture loads outstanding, at the minimum length
    traffic(h, rng, 20, 6)
    h.run_until(lambda: len(h.simd.texture) >= 4, 400, "loads outstanding")
    h.vtx.probability = 1.0
    h.core_reset(cycles=8)
    h.run(30)
    # a launch word waits through the reset and goes in the first cycle the link is ready again
    h.run_until(lambda: h.core_rst_n, 40, "core reset released")
    h.frag.words = [random_launch(rng, active=ALL_ACTIVE) for _ in range(3)]
    h.run_until(lambda: not h.frag.words, 600, "launch after core reset")
    h.drain()

    # store access in the first fabric cycle after the core reset ends, and while it is asserted
    fall, rise = h.core_reset(cycles=8)
    h.run_to_time(fall + 2 * CORE_PERIOD_PS)
    during = h.ahb(0, isa.store_address(0x20, 0))
    h.run_to_time(rise)
    after = h.ahb(0, isa.store_address(0x20, 1))
    h.wait([during, after])
    h.note(f"store read during core reset: error {during.error}; right after it: error {after.error}")
    check_after_reset(h, rng, 0x020)

    # fabric reset alone in mid-traffic: resident quads run on and launches stop
    traffic(h, rng, 20, 6)
    h.run_until(lambda: len(h.simd.texture) >= 4, 400, "loads outstanding")
    fall, rise = h.fab_reset(cycles=4)
    h.run_to_time(rise)
    # access in the first fabric cycle after the release
    first = h.write_reg(CTRL, 1, wait=False)
    h.read_reg(CTRL, wait=False)
    h.wait(first)
    h.note(f"register write in the first fabric cycle after reset: address phase in fabric cycle "
           f"{first.address_cycle}")
    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
    h.drain()

    # both resets together at the minimum length, then a longer pair with the core released first
    traffic(h, rng, 10, 4)
    h.run(150)
    h.core_reset(cycles=8)
    h.fab_reset(cycles=4)
    h.run(60)
    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
    check_after_reset(h, rng, 0x020)
    traffic(h, rng, 10, 4)
    h.run(150)
    h.fab_reset(cycles=9)
    h.core_reset(cycles=13, delay_ps=5001)
    h.run(80)
    h.configure(vtx_base=0x000, frag_base=0x020, bound=3)
    check_after_reset(h, rng, 0x020)

    # a status read while the core is in reset
    fall, rise = h.core_reset(cycles=20)
    h.run(12)
    h.read_reg(STATUS)
    h.run(30)
    check_after_reset(h, rng, 0x020)


def store_window(h, index, words):
    transfers = []
    for offset, word in enumerate(words):
        transfers += h.store(index + offset, word, wait=False)
    h.wait(transfers, limit=3000)


def read_window(h, index, count):
    return [h.read_back(index + offset) for offset in range(count)]


def run_reset_core_crossing(h):
    rng = h.random
    vertex = texture_shader(rng, 1)
    start(h, [(0x000, vertex)], vtx_base=0x000, frag_base=0x000, bound=1)
    h.simd.texture_latency = lambda: 30
    window = [rng.getrandbits(64) for _ in range(5)]
    store_window(h, 0x200, window)

    # core reset falling in each core cycle of a store write, then read-back of the words around it
    for offset in range(0, 20):
        h.run(rng.randrange(3, 9))
        new = rng.getrandbits(32)
        write = h.ahb(1, isa.store_address(0x202, offset & 1), new)
        h.run_until(lambda: write.address_cycle is not None, 100, "address phase")
        h.core_reset(cycles=8, fall_time=h.fab_edge_time(write.address_cycle) + CORE_PERIOD_PS * offset + 1001)
        h.wait(write)
        h.run(40)
        words = read_window(h, 0x200, 5)
        h.note(f"core reset {offset} cycles into a store write: error {write.error}, "
               f"written {'yes' if words[2] is not None and ((words[2] >> (32 * (offset & 1))) & 0xFFFFFFFF) == new else 'no'}")
        for position in (0, 1, 3, 4):
            if words[position] != window[position]:
                raise RuntimeError(f"instruction {0x200 + position} changed by a core reset")
        if words[2] is not None:
            window[2] = words[2]

    # core reset falling in each core cycle of a configuration transfer; then read-back and a launch
    for offset in range(0, 16):
        h.run(rng.randrange(3, 9))
        write = h.write_reg(BOUND, offset, wait=False)
        h.run_until(lambda: write.finished, 100, "register write")
        h.core_reset(cycles=8, delay_ps=CORE_PERIOD_PS * offset + 1001)
        h.run(30)
        for address in (CTRL, BOUND):
            h.read_reg(address)
        h.wait_ready(limit=600)
        h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
        h.frag.words = [random_launch(rng, active=ALL_ACTIVE)]
        h.drain()


def run_reset_fab_crossing(h):
    rng = h.random
    vertex = texture_shader(rng, 1)
    other = alu_run(rng, 3) + [isa.end()]
    start(h, [(0x000, vertex), (0x010, other)], vtx_base=0x000, frag_base=0x000, bound=1)
    window = [rng.getrandbits(64) for _ in range(5)]
    store_window(h, 0x300, window)

    # fabric reset falling in each core cycle of a store write, then read-back of the store and a launch
    for step in range(0, 20):
        h.run(rng.randrange(3, 9))
        new = rng.getrandbits(32)
        write = h.ahb(1, isa.store_address(0x302, step & 1), new)
        h.run_until(lambda: write.address_cycle is not None, 100, "address phase")
        fall_time = h.fab_edge_time(write.address_cycle) + step * CORE_PERIOD_PS + 777
        h.fab_reset(cycles=4, fall_time=fall_time)
        h.run_to_time(fall_time + 4 * FAB_PERIOD_PS + 40000)
        words = read_window(h, 0x300, 5)
        low_high = (words[2] >> (32 * (step & 1))) & 0xFFFFFFFF
        old = (window[2] >> (32 * (step & 1))) & 0xFFFFFFFF
        h.note(f"fabric reset {step} core cycles after a store write's address edge: "
               f"{'written' if low_high == new else 'not written' if low_high == old else 'CORRUPT'}"
               f"{', aborted' if write.aborted else ''}")
        if low_high not in (new, old):
            raise RuntimeError("store half holds neither the old nor the new data")
        for position in (0, 1, 3, 4):
            if words[position] != window[position]:
                raise RuntimeError(f"instruction {0x300 + position} changed by a fabric reset")
        window[2] = words[2]
        if step % 4 == 0:
            h.configure(vtx_base=0x000, frag_base=0x010, bound=1)
            h.wait_ready(limit=600)
            h.frag.words = [random_launch(rng, active=ALL_ACTIVE)]
            h.drain()

    # fabric reset falling in each core cycle of a configuration transfer; then the configuration by launching
    for step in range(0, 14):
        h.run(rng.randrange(3, 9))
        write = h.write_reg(FRAG_BASE, 0x010 if step & 1 else 0x000, wait=False)
        h.run_until(lambda: write.finished, 100, "register write")
        fall_time = h.fab_edge_time(write.end_cycle) + step * CORE_PERIOD_PS + 777
        h.fab_reset(cycles=4, fall_time=fall_time)
        h.run_to_time(fall_time + 4 * FAB_PERIOD_PS + 3000)
        h.read_reg(CTRL)
        h.configure(vtx_base=0x010, frag_base=0x000, bound=1)
        h.wait_ready(limit=600)
        h.frag.words = [random_launch(rng, active=ALL_ACTIVE)]
        h.vtx.words = [random_launch(rng, active=ALL_ACTIVE)]
        h.drain()


RUNS = {
    "workload": (run_workload, 1, "sustained fragment and vertex workload, issue rate and power activity"),
    "random_seed1": (run_random, 1, "random traffic, programs and latencies"),
    "random_seed2": (run_random, 2, "random traffic, programs and latencies"),
    "ahb": (run_ahb, 1, "program load and read-back, transfer sizes, error responses, registers"),
    "errors": (run_errors, 1, "stray returns and compares, empty-mask operations"),
    "bound": (run_bound, 1, "vertex bound at launch and at the arbiter"),
    "control": (run_control, 1, "nested IF, ELSE, ENDIF and counted loops"),
    "branching": (run_branching, 1, "branching shader issue rate"),
    "compare": (run_compare, 1, "compare results on chosen slots, two held at once, a lane outside the compare mask"),
    "resets": (run_resets, 1, "each reset alone, both together, minimum length, mid-traffic"),
    "reset_core_crossing": (run_reset_core_crossing, 1, "core reset in each cycle of crossing transfers"),
    "reset_fab_crossing": (run_reset_fab_crossing, 1, "fabric reset in each cycle of crossing transfers"),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    for name in names:
        function, seed, description = RUNS[name]
        harness = Harness(name, seed)
        print(f"{name}:")
        try:
            function(harness)
        except Exception as error:
            failed.append(name)
            print(f"  {name}: generation failed in core cycle {harness.core_cycle}: {type(error).__name__}: {error}")
            continue
        harness.write(os.path.join(arguments.out, f"{name}.vec"), description)
        print(f"  {name}: {harness.core_count} core cycles, {harness.fab_count} fabric cycles")
    if failed:
        print(f"generation failed for {', '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
