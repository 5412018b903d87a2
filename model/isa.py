from dataclasses import dataclass

NOP = 0
ALU = 1
TEX = 2
CMP = 3
IF = 4
ELSE = 5
ENDIF = 6
LOOP = 7
ENDLOOP = 8
JMP = 9
END = 10

OPCODE_NAMES = {
    NOP: "NOP",
    ALU: "ALU",
    TEX: "TEX",
    CMP: "CMP",
    IF: "IF",
    ELSE: "ELSE",
    ENDIF: "ENDIF",
    LOOP: "LOOP",
    ENDLOOP: "ENDLOOP",
    JMP: "JMP",
    END: "END",
}

# instruction fields: name, low bit, width
FIELDS = (
    ("opcode", 59, 5),
    ("wait", 58, 1),
    ("guard", 55, 3),
    ("negate", 54, 1),
    ("pdst", 51, 3),
    ("target", 41, 10),
    ("count", 33, 8),
    ("func", 27, 6),
    ("rd", 22, 5),
    ("ra", 17, 5),
    ("rb", 12, 5),
    ("imm", 0, 12),
)

PROGRAM_SIZE = 1024
STORE_LIMIT = 0x2000


@dataclass(frozen=True)
class Instruction:
    opcode: int = NOP
    wait: int = 0
    guard: int = 0
    negate: int = 0
    pdst: int = 0
    target: int = 0
    count: int = 0
    func: int = 0
    rd: int = 0
    ra: int = 0
    rb: int = 0
    imm: int = 0

    @property
    def name(self):
        return OPCODE_NAMES.get(self.opcode, "reserved")

    @property
    def imm_signed(self):
        return self.imm - 0x1000 if self.imm & 0x800 else self.imm

    def encode(self):
        word = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if name == "imm":
                value &= 0xFFF
            if value < 0 or value >= 1 << width:
                raise ValueError(f"{name} = {value} does not fit in {width} bits")
            word |= value << low
        return word


def encode(opcode, **fields):
    return Instruction(opcode=opcode, **fields).encode()


def decode(word):
    if word < 0 or word >> 64:
        raise ValueError("instruction words are 64 bits")
    values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
    return Instruction(**values)


# assembler shorthands

def nop(**fields):
    return encode(NOP, **fields)


def alu(func=0, rd=0, ra=0, rb=0, imm=0, **fields):
    return encode(ALU, func=func, rd=rd, ra=ra, rb=rb, imm=imm, **fields)


def tex(rd=0, ra=0, **fields):
    return encode(TEX, rd=rd, ra=ra, **fields)


def cmp(pdst, func=0, ra=0, rb=0, **fields):
    return encode(CMP, pdst=pdst, func=func, ra=ra, rb=rb, **fields)


def if_block(guard=0, negate=0, **fields):
    return encode(IF, guard=guard, negate=negate, **fields)


def else_block(**fields):
    return encode(ELSE, **fields)


def endif(**fields):
    return encode(ENDIF, **fields)


def loop(count, **fields):
    return encode(LOOP, count=count, **fields)


def endloop(**fields):
    return encode(ENDLOOP, **fields)


def jmp(target, **fields):
    return encode(JMP, target=target, **fields)


def end(**fields):
    return encode(END, **fields)


# launch records and lane words

def lane_record(active=1, predicates=0, index=0):
    if predicates >> 7 or index >> 8:
        raise ValueError("predicates take 7 bits and the input index 8")
    return (active & 1) << 15 | predicates << 8 | index


def launch_word(records):
    records = list(records)
    if len(records) != 4:
        raise ValueError("a launch word holds four lane records")
    word = 0
    for lane, record in enumerate(records):
        word |= (record & 0xFFFF) << (16 * lane)
    return word


def lane_records(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]


def predicate(record, number):
    if number == 0:
        return 1
    return (record >> (7 + number)) & 1


# program store over AHB

def store_address(index, half):
    return 8 * index + 4 * half


def store_halves(word):
    return word & 0xFFFFFFFF, word >> 32


# operation format

OPERATION_FIELDS = (
    ("indices", 0, 32),
    ("imm", 32, 32),
    ("rd", 64, 11),
    ("ra", 75, 11),
    ("rb", 86, 11),
    ("func", 97, 6),
    ("pdst", 103, 3),
    ("texture", 106, 1),
    ("compare", 107, 1),
    ("alu", 108, 1),
    ("control", 109, 1),
    ("end", 110, 1),
    ("queue", 111, 1),
    ("first", 112, 1),
    ("depth", 113, 2),
    ("opcode", 115, 5),
)


def operation(instruction, slot, queue, first, depth, records):
    if isinstance(instruction, int):
        instruction = decode(instruction)
    opcode = instruction.opcode
    indices = 0
    for lane, record in enumerate(records):
        indices |= (record & 0xFF) << (8 * lane)
    values = {
        "indices": indices,
        "imm": instruction.imm_signed & 0xFFFFFFFF,
        "rd": slot << 5 | instruction.rd,
        "ra": slot << 5 | instruction.ra,
        "rb": slot << 5 | instruction.rb,
        "func": instruction.func,
        "pdst": instruction.pdst,
        "texture": int(opcode == TEX),
        "compare": int(opcode == CMP),
        "alu": int(opcode == ALU),
        "control": int(IF <= opcode <= END),
        "end": int(opcode == END),
        "queue": queue,
        "first": first,
        "depth": depth,
        "opcode": opcode,
    }
    word = 0
    for name, low, width in OPERATION_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def operation_fields(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in OPERATION_FIELDS}
