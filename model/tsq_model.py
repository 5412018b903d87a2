from dataclasses import dataclass, field

from . import isa

CORE_INPUTS = {
    "core_rst_n": 1,
    "vtx_valid": 0,
    "vtx_data": 0,
    "frag_valid": 0,
    "frag_data": 0,
    "tex_valid": 0,
    "tex_slot": 0,
    "cmp_valid": 0,
    "cmp_slot": 0,
    "cmp_pred": 0,
    "cmp_result": 0,
    "scan_en": 0,
    "test_mode": 0,
    "scan_in": 0,
}

FABRIC_INPUTS = {
    "ahb_hsel": 0,
    "ahb_haddr": 0,
    "ahb_htrans": 0,
    "ahb_hwrite": 0,
    "ahb_hsize": 2,
    "ahb_hwdata": 0,
    "ahb_hready": 1,
    "fab_rst_n": 1,
    "scan_in": 0,
}

CORE_OUTPUTS = ("vtx_ready", "frag_ready", "issue_valid", "issue_slot", "issue_op", "issue_mask")
FABRIC_OUTPUTS = ("ahb_hrdata", "ahb_hreadyout", "ahb_hresp")

VERTEX = 0
FRAGMENT = 1

LEVEL_IF = 1
LEVEL_LOOP = 3

TEXTURE_ERROR = 1
COMPARE_ERROR = 2

CTRL = 0x2000
VTX_BASE = 0x2004
FRAG_BASE = 0x2008
BOUND = 0x200C
STATUS = 0x2010
ERROR = 0x2014
REGISTER_LIMIT = 0x2040
CONFIG_REGISTERS = (CTRL, VTX_BASE, FRAG_BASE, BOUND)
STATUS_CORE_IN_RESET = 1 << 9


class UnknownValueError(Exception):
    pass


class ModelError(Exception):
    pass


def known(value, what):
    if value is None:
        raise UnknownValueError(f"{what} is unknown")
    return value


def merge_inputs(defaults, inputs):
    unexpected = set(inputs) - set(defaults)
    if unexpected:
        raise ValueError(f"unknown input ports: {sorted(unexpected)}")
    merged = dict(defaults)
    merged.update(inputs)
    return merged


def context_word(pc, depth):
    return (depth & 3) << 10 | (pc & 0x3FF)


def level_word(kind, start, count):
    return (kind & 3) << 18 | (count & 0xFF) << 10 | (start & 0x3FF)


@dataclass
class Slot:
    resident: int = 0
    queue: int = 0
    in_flight: int = 0
    fresh: int = 0
    wait: int = 0
    compare_pending: int = 0
    end_pending: int = 0
    counter: int = 0
    held_valid: int = 0
    held_predicate: int = 0
    held_result: int = 0
    compare_mask: int = 0
    age: int = 0


@dataclass
class Item:
    kind: str
    slot: int = 0
    queue: int = 0
    fresh: int = 0
    depth: int = 0
    level: int | None = None
    data: dict = field(default_factory=dict)
    context: int | None = None
    lanes: list | None = None
    pc: int | None = None
    word: int | None = None


@dataclass
class Decoded:
    issue: tuple = (0, 0, 0, 0)
    context_write: tuple | None = None
    lane_write: tuple | None = None
    slot: int | None = None
    clear_in_flight: int = 0
    wait: int | None = None
    count_texture: int = 0
    set_compare: int = 0
    compare_mask: int = 0
    set_end: int = 0
    entry: Item | None = None


class TsqModel:
    def __init__(self, slots: int = 64):
        if not 48 <= slots <= 64:
            raise ValueError("SLOTS is accepted from 48 to 64")
        self.slots = slots
        self.picks = 0
        self.issued = 0
        self.skipped = 0
        self.core_cycle = 0
        self.fabric_cycle = 0
        self.trace = None

        # memories keep their contents through every reset
        self.context_sram = [None] * 256
        self.lane_srams = [[None] * 256 for _ in range(4)]
        self.program_store = [[None, None] for _ in range(isa.PROGRAM_SIZE)]

        # core side, unknown at power-up
        self.core_known = False
        self.reset_stage1 = None
        self.reset_sync = None
        self.request_sync = [None, None]
        self.fabric_reset_sync = [None, None]
        self.status_ack_sync = [None, None]
        self.snapshot = None
        self.read_half = None
        self.store_access = None

        # fabric side, unknown at power-up
        self.fabric_known = False
        self.fabric_reset_level = None
        self.ack_sync = [None, None]
        self.status_request_sync = [None, None]
        self.core_reset_sync = [None, None]
        self.held = None

    # read-only helpers

    def resident_count(self):
        if not self.core_known:
            raise UnknownValueError("core state is unknown")
        return sum(slot.resident for slot in self.slots_state[: self.slots])

    def slot_state(self, number):
        return self.slots_state[number]

    def load_program(self, words, start=0):
        # backdoor load for tests, not a port
        for offset, word in enumerate(words):
            self.program_store[start + offset] = list(isa.store_halves(word))

    def _log(self, event, **details):
        if self.trace is not None:
            self.trace.append((self.core_cycle, event, details))

    # outputs

    def outputs(self) -> dict:
        values = {}
        if self.core_known and self.reset_sync == 0:
            # every core output is low while the reset synchronizer's output is low, in the first such
            # cycle too, whose closing edge gives the registers their reset values
            values.update({name: 0 for name in CORE_OUTPUTS})
        elif self.core_known:
            values["vtx_ready"] = self._launch_ready(self.vertex_queue)
            values["frag_ready"] = self._launch_ready(self.fragment_queue)
            valid, slot, op, mask = self.issue_register
            values.update(issue_valid=valid, issue_slot=slot, issue_op=op, issue_mask=mask)
        else:
            values.update({name: None for name in CORE_OUTPUTS})
        if self.fabric_known:
            values.update(ahb_hrdata=self.hrdata, ahb_hreadyout=self.hreadyout, ahb_hresp=self.hresp)
        else:
            values.update({name: None for name in FABRIC_OUTPUTS})
        values["scan_out"] = 0
        return values

    # core reset

    def _reset_core_registers(self):
        self.slots_state = [Slot() for _ in range(64)]
        self.age_order = 0
        self.vertex_queue = []
        self.fragment_queue = []
        self.launch_bound = 0
        self.texture_input = (0, 0)
        self.compare_input = (0, 0, 0, 0)
        self.arbiter_bound = 0
        self.stages = {1: None, 2: None, 3: None, 4: None}
        self.issue_register = (0, 0, 0, 0)
        self.extra_queue = []
        self.has_config = 0
        self.enable = 0
        self.vertex_base = 0
        self.fragment_base = 0
        self.bound = 0
        self.ack = 0
        self.seen_request_low = 0
        self.busy = 0
        self.store_waiting = 0
        self.status_request = 0
        self.error_bits = 0
        self.error_tag = 0
        self.core_reset_flag = 1

    def core_edge(self, inputs: dict) -> None:
        inputs = merge_inputs(CORE_INPUTS, inputs)
        if inputs["test_mode"]:
            in_reset = not inputs["core_rst_n"]
        elif self.reset_sync is None:
            in_reset = None
        else:
            in_reset = self.reset_sync == 0

        if in_reset:
            # an access presented in the reset cycle still completes, since the reset is synchronous
            if self.core_known:
                self._complete_accesses()
            self._reset_core_registers()
            self.core_known = True
            self._log("reset")
        elif in_reset is None or not self.core_known:
            self.core_known = False
        else:
            self._core_cycle(inputs)

        self.reset_sync = self.reset_stage1
        self.reset_stage1 = inputs["core_rst_n"]
        self._sample_fabric()
        self.core_cycle += 1

    def _sample_fabric(self):
        if self.fabric_known:
            request, fabric_reset, status_ack = self.request, self.fabric_reset_flag, self.status_ack
        else:
            request = fabric_reset = status_ack = None
        self.request_sync = [request, self.request_sync[0]]
        self.fabric_reset_sync = [fabric_reset, self.fabric_reset_sync[0]]
        self.status_ack_sync = [status_ack, self.status_ack_sync[0]]

    def _complete_accesses(self):
        # only the program store can show what a reset cycle wrote; the lane and
        # context words of every slot are written again before they are read
        try:
            decoded = self._decode()
            lane_user = self._lane_write_port(decoded)
            launch = self._launch(lane_user)
            self._port_b(decoded, lane_user, launch)
        except UnknownValueError:
            pass
        item = self.stages[2]
        if item is not None and item.kind == "store" and item.data["write"]:
            self.program_store[item.data["index"]][item.data["half"]] = item.data["value"]

    # core cycle

    def _core_cycle(self, inputs):
        texture = self._texture_return()
        compare = self._compare_result()
        freed = self._end_and_free()
        decoded = self._decode()
        lane_user = self._lane_write_port(decoded)
        launch = self._launch(lane_user)
        choice = self._arbiter()
        accepted = self._fabric_to_core()
        errors = self._errors(texture, compare)
        snapshot = self._core_to_fabric()
        completing = self.stages[3] if self.stages[3] is not None and self.stages[3].kind == "store" else None

        # edge
        self._port_a()
        self._port_b(decoded, lane_user, launch)
        self._fetch()
        self._update_scoreboard(texture, compare, freed, decoded, lane_user, launch, choice)
        self._update_launch_units(inputs, launch)
        self._update_pipeline(choice, decoded)
        self._update_crossings(accepted, snapshot, errors, completing)
        self.texture_input = (inputs["tex_valid"], inputs["tex_slot"])
        self.compare_input = (inputs["cmp_valid"], inputs["cmp_slot"], inputs["cmp_pred"], inputs["cmp_result"])
        self.core_reset_flag = 0

    # launch

    def _launch_ready(self, queue):
        # the ready in a cycle out of reset; outputs() holds it low while the core is in reset
        return int(self.has_config and self.enable and len(queue) <= 1)

    def _free_slots(self):
        return [number for number in range(self.slots) if not self.slots_state[number].resident]

    def _launch(self, lane_user):
        # reading: a queued quad launches without CTRL.enable or the configuration, which only gate the readies
        if lane_user is not None:
            return None
        free = self._free_slots()
        if not free or not (self.vertex_queue or self.fragment_queue):
            return None
        vertex_first = self.vertex_queue and self.launch_bound >= self.bound
        if self.fragment_queue and not vertex_first:
            return FRAGMENT, max(free), self.fragment_queue[0]
        return VERTEX, min(free), self.vertex_queue[0]

    def _update_launch_units(self, inputs, launch):
        take_vertex = inputs["vtx_valid"] and self._launch_ready(self.vertex_queue)
        take_fragment = inputs["frag_valid"] and self._launch_ready(self.fragment_queue)

        if launch is not None:
            queue, slot, word = launch
            if queue == FRAGMENT:
                self.fragment_queue.pop(0)
                if self.vertex_queue:
                    self.launch_bound = min(self.launch_bound + 1, 255)
            else:
                self.vertex_queue.pop(0)
                self.launch_bound = 0
            self._log("launch", queue=queue, slot=slot)

        if take_vertex:
            self.vertex_queue.append(inputs["vtx_data"])
        if take_fragment:
            self.fragment_queue.append(inputs["frag_data"])

    # scoreboard

    def _ready(self, slot):
        state = self.slots_state[slot]
        return (
            state.resident
            and not state.in_flight
            and not state.compare_pending
            and not state.end_pending
            and state.counter < 15
            and (not state.wait or state.counter == 0)
        )

    def _texture_return(self):
        valid, slot = self.texture_input
        if not valid:
            return None
        state = self.slots_state[slot] if slot < self.slots else None
        accepted = bool(state and state.resident and state.counter != 0)
        if not accepted:
            self._log("stray_texture", slot=slot)
        return slot, accepted

    def _compare_result(self):
        valid, slot, predicate, result = self.compare_input
        if not valid:
            return None
        state = self.slots_state[slot] if slot < self.slots else None
        accepted = bool(state and state.resident and state.compare_pending and not state.held_valid)
        if not accepted:
            self._log("stray_compare", slot=slot)
        return slot, accepted, predicate, result

    def _end_and_free(self):
        return [
            number
            for number in range(self.slots)
            if self.slots_state[number].resident
            and self.slots_state[number].end_pending
            and self.slots_state[number].counter == 0
            and not self.slots_state[number].compare_pending
        ]

    def _errors(self, texture, compare):
        bits = 0
        tag = 0
        if compare is not None and not compare[1]:
            bits |= COMPARE_ERROR
            tag = compare[0]
        # the texture return's tag wins when both are stray
        if texture is not None and not texture[1]:
            bits |= TEXTURE_ERROR
            tag = texture[0]
        return bits, tag

    def _update_scoreboard(self, texture, compare, freed, decoded, lane_user, launch, choice):
        for number in freed:
            self.slots_state[number].resident = 0
            self._log("free", slot=number)

        if decoded.slot is not None:
            state = self.slots_state[decoded.slot]
            if decoded.wait is not None:
                state.wait = decoded.wait
            if decoded.clear_in_flight:
                state.in_flight = 0
            if decoded.set_compare:
                state.compare_pending = 1
                state.compare_mask = decoded.compare_mask
            if decoded.set_end:
                state.end_pending = 1

        # texture counter
        increment = decoded.count_texture
        decrement_slot = texture[0] if texture is not None and texture[1] else None
        if increment:
            self.slots_state[decoded.slot].counter += 1
        if decrement_slot is not None:
            self.slots_state[decrement_slot].counter -= 1

        if compare is not None and compare[1]:
            state = self.slots_state[compare[0]]
            state.held_valid = 1
            state.held_predicate = compare[2]
            state.held_result = compare[3]

        if lane_user is not None and lane_user[0] == "compare":
            state = self.slots_state[lane_user[1]]
            state.held_valid = 0
            state.compare_pending = 0

        if choice is not None and choice[0] == "pick":
            state = self.slots_state[choice[1]]
            state.in_flight = 1
            state.fresh = 0

        if launch is not None:
            queue, slot, word = launch
            self.age_order += 1
            self.slots_state[slot] = Slot(resident=1, queue=queue, fresh=1, age=self.age_order)

    # arbiter

    def _arbiter(self):
        if self.store_waiting:
            return ("store",)
        if self.extra_queue:
            return ("extra",)
        fragments = []
        vertices = []
        for number in range(self.slots):
            if self._ready(number):
                state = self.slots_state[number]
                (fragments if state.queue == FRAGMENT else vertices).append(number)
        if fragments and (not vertices or self.arbiter_bound < self.bound):
            winner = min(fragments, key=lambda number: self.slots_state[number].age)
        elif vertices:
            winner = min(vertices, key=lambda number: self.slots_state[number].age)
        else:
            return None
        state = self.slots_state[winner]
        return ("pick", winner, state.queue, state.fresh, bool(vertices))

    # context unit and lane write port

    def _port_a(self):
        item = self.stages[1]
        if item is None or item.level is None:
            return
        address = 4 * item.slot + item.level
        item.context = self.context_sram[address]
        item.lanes = [self.lane_srams[lane][address] for lane in range(4)]

    def _lane_write_port(self, decoded):
        if decoded.lane_write is not None:
            return ("decode",)
        for number in range(self.slots):
            if self.slots_state[number].held_valid:
                return ("compare", number)
        return None

    def _port_b(self, decoded, lane_user, launch):
        reading = self.stages[1]
        read_address = None
        if reading is not None and reading.level is not None:
            read_address = 4 * reading.slot + reading.level

        if decoded.context_write is not None:
            address, value = decoded.context_write
            self._check_collision(address, read_address)
            self.context_sram[address] = value

        if lane_user is None:
            if launch is not None:
                queue, slot, word = launch
                self._check_collision(4 * slot, read_address)
                for lane, record in enumerate(isa.lane_records(word)):
                    self.lane_srams[lane][4 * slot] = record
        elif lane_user[0] == "decode":
            address, values, masks = decoded.lane_write
            self._check_collision(address, read_address)
            for lane in range(4):
                self._write_lane(lane, address, values[lane], masks[lane])
        else:
            slot = lane_user[1]
            state = self.slots_state[slot]
            self._check_collision(4 * slot, read_address)
            # predicate P0 has no storage, so its write changes no bit
            if state.held_predicate:
                bit = 7 + state.held_predicate
                for lane in range(4):
                    if (state.compare_mask >> lane) & 1:
                        value = ((state.held_result >> lane) & 1) << bit
                        self._write_lane(lane, 4 * slot, value, 1 << bit)
            self._log("compare_write", slot=slot)

    def _write_lane(self, lane, address, value, mask):
        if mask == 0:
            return
        if mask == 0xFFFF:
            self.lane_srams[lane][address] = value
            return
        old = known(self.lane_srams[lane][address], f"lane {lane} word {address}")
        self.lane_srams[lane][address] = (old & ~mask) | (value & mask)

    def _check_collision(self, write_address, read_address):
        if write_address == read_address:
            raise ModelError(f"word {write_address} read and written in one cycle")

    # program store

    def _fetch(self):
        item = self.stages[2]
        if item is None:
            return
        if item.kind == "store":
            access = item.data
            if access["write"]:
                self.program_store[access["index"]][access["half"]] = access["value"]
            else:
                item.data["read"] = self.program_store[access["index"]][access["half"]]
            return
        if item.kind != "instruction":
            return
        if item.fresh:
            item.pc = self.fragment_base if item.queue == FRAGMENT else self.vertex_base
            item.depth = 0
        elif item.context is not None:
            item.pc = item.context & 0x3FF
            item.depth = (item.context >> 10) & 3
        if item.pc is not None:
            low, high = self.program_store[item.pc]
            item.word = None if low is None or high is None else high << 32 | low

    # issue unit

    def _lane_mask(self, instruction, lanes):
        mask = 0
        for lane, record in enumerate(lanes):
            guard = isa.predicate(record, instruction.guard) ^ instruction.negate
            active = (record >> 15) & 1
            mask |= (active & guard) << lane
        return mask

    def _decode(self):
        item = self.stages[4]
        decoded = Decoded()
        if item is None or item.kind == "store":
            return decoded
        decoded.slot = item.slot
        if item.kind == "instruction":
            self._decode_instruction(item, decoded)
        else:
            self._decode_bubble(item, decoded)
        return decoded

    def _decode_instruction(self, item, decoded):
        slot = item.slot
        word = known(item.word, f"instruction of slot {slot} (PC {item.pc})")
        lanes = [known(record, f"lane {lane} word of slot {slot}") for lane, record in enumerate(item.lanes)]
        instruction = isa.decode(word)
        mask = self._lane_mask(instruction, lanes)
        operation = isa.operation(instruction, slot, item.queue, item.fresh, item.depth, lanes)
        decoded.issue = (1, slot, operation, mask)
        decoded.wait = instruction.wait

        opcode = instruction.opcode
        depth = item.depth
        pc = item.pc
        following = (pc + 1) & 0x3FF
        home = 4 * slot

        # pushes at depth 3 and pops at depth 0 act as NOP
        if opcode == isa.IF and depth < 3:
            decoded.context_write = (home, context_word(following, depth + 1))
            decoded.lane_write = (home, [((mask >> lane) & 1) << 15 for lane in range(4)], [0x8000] * 4)
            decoded.entry = Item("if", slot=slot, depth=depth, data={"lanes": lanes})
        elif opcode == isa.ELSE and depth > 0:
            decoded.context_write = (home, context_word(following, depth))
            active = [(record >> 15) & 1 for record in lanes]
            decoded.entry = Item("else", slot=slot, depth=depth, level=depth, data={"active": active})
        elif opcode == isa.ENDIF and depth > 0:
            decoded.context_write = (home, context_word(following, depth - 1))
            decoded.entry = Item("endif", slot=slot, depth=depth, level=depth)
        elif opcode == isa.LOOP and depth < 3:
            decoded.context_write = (home, context_word(following, depth + 1))
            decoded.entry = Item("loop", slot=slot, depth=depth, data={"start": following, "count": instruction.count})
        elif opcode == isa.ENDLOOP and depth > 0:
            decoded.entry = Item("endloop", slot=slot, depth=depth, level=depth, data={"following": following})
        elif opcode == isa.JMP:
            decoded.context_write = (home, context_word(instruction.target, depth))
            decoded.clear_in_flight = 1
        elif opcode == isa.END:
            decoded.set_end = 1
            decoded.clear_in_flight = 1
        else:
            decoded.context_write = (home, context_word(following, depth))
            decoded.clear_in_flight = 1
            if opcode == isa.TEX and mask:
                decoded.count_texture = 1
            if opcode == isa.CMP and mask:
                decoded.set_compare = 1
                decoded.compare_mask = mask

    def _decode_bubble(self, item, decoded):
        slot = item.slot
        home = 4 * slot
        depth = item.depth
        decoded.clear_in_flight = 1

        if item.kind == "if":
            # reading: an IF level is written with a zero count
            decoded.context_write = (home + depth + 1, level_word(LEVEL_IF, 0, 0))
            decoded.lane_write = (home + depth + 1, list(item.data["lanes"]), [0xFFFF] * 4)
        elif item.kind in ("else", "endif"):
            saved = [known(record, f"lane {lane} level {depth} of slot {slot}") for lane, record in enumerate(item.lanes)]
            values = []
            for lane in range(4):
                active = (saved[lane] >> 15) & 1
                if item.kind == "else":
                    active &= 1 - item.data["active"][lane]
                values.append(active << 15)
            decoded.lane_write = (home, values, [0x8000] * 4)
        elif item.kind == "loop":
            # a count of 0 is stored as it is and leaves at the first ENDLOOP, as 1 does
            decoded.context_write = (home + depth + 1, level_word(LEVEL_LOOP, item.data["start"], item.data["count"]))
        elif item.kind == "endloop":
            # reading: the level kind is not checked, so an IF level (count 0) is popped
            level = known(item.context, f"context level {depth} of slot {slot}")
            start = level & 0x3FF
            count = (level >> 10) & 0xFF
            if count > 1:
                decoded.context_write = (home + depth, level_word(LEVEL_LOOP, start, count - 1))
                decoded.entry = Item("endloop_back", slot=slot, depth=depth, data={"start": start})
                decoded.clear_in_flight = 0
            else:
                decoded.context_write = (home, context_word(item.data["following"], depth - 1))
        elif item.kind == "endloop_back":
            decoded.context_write = (home, context_word(item.data["start"], depth))
        else:
            raise ModelError(f"unknown bubble {item.kind}")

    # pipeline and extra-access queue

    def _update_pipeline(self, choice, decoded):
        valid = decoded.issue[0]
        self.issue_register = decoded.issue
        if valid:
            self.issued += 1
            self._log("issue", slot=decoded.issue[1], mask=decoded.issue[3])

        entering = None
        if choice is not None:
            if choice[0] == "store":
                self.store_waiting = 0
                entering = Item("store", data=dict(self.store_access))
                self.skipped += 1
                self._log("skip", access="store")
            elif choice[0] == "extra":
                entering = self.extra_queue.pop(0)
                self.skipped += 1
                self._log("skip", access=entering.kind, slot=entering.slot)
            else:
                slot, queue, fresh, vertex_ready = choice[1:]
                entering = Item("instruction", slot=slot, queue=queue, fresh=fresh, level=0)
                self.picks += 1
                if queue == FRAGMENT:
                    if vertex_ready:
                        self.arbiter_bound = min(self.arbiter_bound + 1, 255)
                else:
                    self.arbiter_bound = 0
                self._log("pick", slot=slot, queue=queue)

        if decoded.entry is not None:
            if len(self.extra_queue) >= 8:
                raise ModelError("extra-access queue overflow")
            self.extra_queue.append(decoded.entry)

        self.stages = {1: entering, 2: self.stages[1], 3: self.stages[2], 4: self.stages[3]}

    def _idle(self):
        return (
            not any(self.slots_state[number].resident for number in range(self.slots))
            and not self.vertex_queue
            and not self.fragment_queue
            and all(item is None for item in self.stages.values())
            and not self.extra_queue
        )

    # crossings, core side

    def _fabric_to_core(self):
        request_seen = known(self.request_sync[1], "synchronized fabric request")
        if (
            request_seen
            and not self.ack
            and not self.busy
            and self.seen_request_low
            and not known(self.fabric_reset_sync[1], "synchronized fabric reset")
        ):
            return dict(known(self.held, "held fabric data"))
        return None

    def _core_to_fabric(self):
        if self.status_request:
            return None
        if known(self.status_ack_sync[1], "synchronized status acknowledge"):
            return None
        count = sum(self.slots_state[number].resident for number in range(self.slots))
        return {
            "resident": count,
            "idle": int(self._idle()),
            "errors": self.error_bits,
            "tag": self.error_tag,
        }

    def _update_crossings(self, accepted, snapshot, errors, completing):
        request_seen = self.request_sync[1]

        # the acknowledge of a store access rises at the end of its bubble's P3
        if completing is not None:
            self.ack = 1
            self.busy = 0
            if not completing.data["write"]:
                self.read_half = completing.data["read"]
            self._log("store_done", write=completing.data["write"])

        if self.ack and not request_seen:
            self.ack = 0
        if not request_seen:
            self.seen_request_low = 1

        if accepted is not None:
            if accepted["kind"] == "config":
                self.enable = accepted["enable"]
                self.vertex_base = accepted["vertex_base"]
                self.fragment_base = accepted["fragment_base"]
                self.bound = accepted["bound"]
                self.has_config = 1
                self.ack = 1
                self._log("config", **accepted)
            else:
                self.busy = 1
                self.store_waiting = 1
                self.store_access = accepted
                self._log("store_accept", write=accepted["write"], index=accepted["index"], half=accepted["half"])

        # status snapshot; errors of the loading edge go into the next one
        if self.status_request and self.status_ack_sync[1]:
            self.status_request = 0
        elif snapshot is not None:
            self.status_request = 1
            self.snapshot = snapshot
            self.error_bits = 0
            self.error_tag = 0

        bits, tag = errors
        if bits:
            if not self.error_bits:
                self.error_tag = tag
            self.error_bits |= bits

    # fabric side

    def _reset_fabric_registers(self):
        self.fabric_reset_flag = 1
        self.ctrl_enable = 0
        self.vtx_base = 0
        self.frag_base = 0
        self.bound_register = 0
        self.status_resident = 0
        self.status_idle = 0
        self.error_register = 0
        self.error_register_tag = 0
        self.hrdata = 0
        self.hreadyout = 1
        self.hresp = 0
        self.phase = None
        self.request = 0
        self.request_kind = None
        self.config_pending = 1
        self.status_ack = 0

    def fab_reset(self, level: int) -> None:
        self.fabric_reset_level = level
        if not level:
            self._reset_fabric_registers()
            self.fabric_known = True

    def fab_edge(self, inputs: dict) -> None:
        inputs = merge_inputs(FABRIC_INPUTS, inputs)
        if not inputs["fab_rst_n"]:
            self._reset_fabric_registers()
            self.fabric_known = True
        elif self.fabric_known:
            self._fabric_cycle(inputs)
        self._sample_core()
        self.fabric_cycle += 1

    def _sample_core(self):
        if self.core_known:
            ack, status_request, core_reset = self.ack, self.status_request, self.core_reset_flag
        else:
            ack = status_request = core_reset = None
        self.ack_sync = [ack, self.ack_sync[0]]
        self.status_request_sync = [status_request, self.status_request_sync[0]]
        self.core_reset_sync = [core_reset, self.core_reset_sync[0]]

    def _fabric_cycle(self, inputs):
        if inputs["ahb_hready"] and not self.hreadyout:
            raise ModelError("ahb_hready is high while the slave holds ahb_hreadyout low")
        ack_seen = self.ack_sync[1]
        core_reset_seen = known(self.core_reset_sync[1], "synchronized core reset")
        self.fabric_reset_flag = 0
        hrdata = 0
        config_written = False
        configuration = (self.ctrl_enable, self.vtx_base, self.frag_base, self.bound_register)

        # data phase of the previous transfer
        phase = self.phase
        next_phase = None
        if phase is not None:
            kind = phase["kind"]
            if kind == "write":
                config_written = self._register_write(phase["address"], inputs["ahb_hwdata"])
            elif kind == "error":
                self.hresp = 1
                self.hreadyout = 1
                next_phase = {"kind": "error_last"}
            elif kind == "error_last":
                self.hresp = 0
            elif kind == "store":
                next_phase = phase

        # store access and configuration transfer
        if next_phase is not None and next_phase["kind"] == "store":
            # reading: a core reset seen at the edge that sees the acknowledge still ends with ERROR
            if core_reset_seen:
                if self.request and self.request_kind == "store":
                    self.request = 0
                self.hresp = 1
                self.hreadyout = 0
                next_phase = {"kind": "error"}
            elif self.request and self.request_kind == "store" and known(ack_seen, "synchronized acknowledge"):
                self.request = 0
                if not next_phase["write"]:
                    hrdata = known(self.read_half, "program store half read")
                self.hreadyout = 1
                next_phase = {"kind": "store_last"}

        if self.request and self.request_kind == "config":
            if core_reset_seen or known(ack_seen, "synchronized acknowledge"):
                self.request = 0
        elif not self.request and not core_reset_seen and not known(ack_seen, "synchronized acknowledge"):
            if self.config_pending:
                # values before this edge; a register written at this edge is sent again
                self.held = {
                    "kind": "config",
                    "enable": configuration[0],
                    "vertex_base": configuration[1],
                    "fragment_base": configuration[2],
                    "bound": configuration[3],
                }
                self.request = 1
                self.request_kind = "config"
                self.config_pending = 0
            elif next_phase is not None and next_phase["kind"] == "store" and not next_phase["raised"]:
                self.held = {
                    "kind": "store",
                    "write": next_phase["write"],
                    "index": next_phase["index"],
                    "half": next_phase["half"],
                    "value": inputs["ahb_hwdata"],
                }
                self.request = 1
                self.request_kind = "store"
                next_phase = dict(next_phase, raised=True)
        # reading: every edge that sees the core in reset arms the resend
        if config_written or core_reset_seen:
            self.config_pending = 1

        # status snapshot from the core
        # reading: the snapshot waits while the core is seen in reset, as other requests do
        status_request_seen = self.status_request_sync[1]
        if not self.status_ack:
            if not core_reset_seen and known(status_request_seen, "synchronized status request"):
                snapshot = known(self.snapshot, "status snapshot")
                self.status_resident = snapshot["resident"]
                self.status_idle = snapshot["idle"]
                if snapshot["errors"]:
                    if not self.error_register:
                        self.error_register_tag = snapshot["tag"]
                    self.error_register |= snapshot["errors"]
                self.status_ack = 1
        elif not known(status_request_seen, "synchronized status request"):
            self.status_ack = 0

        # address phase
        read_address = None
        if inputs["ahb_hsel"] and inputs["ahb_hready"] and inputs["ahb_htrans"] & 2:
            address = inputs["ahb_haddr"] & 0x3FFF
            write = inputs["ahb_hwrite"]
            if inputs["ahb_hsize"] != 2 or address & 3 or address >= REGISTER_LIMIT:
                self.hresp = 1
                self.hreadyout = 0
                next_phase = {"kind": "error"}
            elif address < isa.STORE_LIMIT:
                if core_reset_seen:
                    self.hresp = 1
                    self.hreadyout = 0
                    next_phase = {"kind": "error"}
                else:
                    self.hreadyout = 0
                    next_phase = {
                        "kind": "store",
                        "write": write,
                        "index": address >> 3,
                        "half": (address >> 2) & 1,
                        "raised": False,
                    }
            elif write:
                next_phase = {"kind": "write", "address": address}
            else:
                next_phase = {"kind": "read"}
                read_address = address

        self.phase = next_phase
        self.hrdata = hrdata
        if read_address is not None:
            # read data is the register's value in the data phase cycle
            self.hrdata = self._register_read(read_address, self.core_reset_sync[0])

    def _register_write(self, address, value):
        if address == CTRL:
            self.ctrl_enable = value & 1
        elif address == VTX_BASE:
            self.vtx_base = value & 0x3FF
        elif address == FRAG_BASE:
            self.frag_base = value & 0x3FF
        elif address == BOUND:
            self.bound_register = value & 0xFF
        elif address == ERROR:
            self.error_register &= ~value & 3
            if not self.error_register:
                self.error_register_tag = 0
        return address in CONFIG_REGISTERS

    def _register_read(self, address, core_reset_seen):
        if address == CTRL:
            return self.ctrl_enable
        if address == VTX_BASE:
            return self.vtx_base
        if address == FRAG_BASE:
            return self.frag_base
        if address == BOUND:
            return self.bound_register
        if address == STATUS:
            # reading: the register keeps its last snapshot and only the read shows the reset
            if known(core_reset_seen, "synchronized core reset"):
                return STATUS_CORE_IN_RESET
            return self.status_resident | self.status_idle << 8
        if address == ERROR:
            return self.error_register | self.error_register_tag << 8
        return 0
