import re

MASK = 0xFFFFFFFF

REGISTER_NAMES = {f"x{index}": index for index in range(32)}
REGISTER_NAMES.update({"zero": 0, "ra": 1, "sp": 2})

R_TYPE = {
    "add": (0x00, 0), "sub": (0x20, 0), "sll": (0x00, 1), "slt": (0x00, 2),
    "sltu": (0x00, 3), "xor": (0x00, 4), "srl": (0x00, 5), "sra": (0x20, 5),
    "or": (0x00, 6), "and": (0x00, 7),
    "mul": (0x01, 0), "mulh": (0x01, 1), "mulhsu": (0x01, 2), "mulhu": (0x01, 3),
    "div": (0x01, 4), "divu": (0x01, 5), "rem": (0x01, 6), "remu": (0x01, 7),
}
I_TYPE = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMMEDIATE = {"slli": (0x00, 1), "srli": (0x00, 5), "srai": (0x20, 5)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(immediate, rs1, funct3, rd, opcode):
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(immediate, rs2, rs1, funct3, opcode):
    immediate &= 0xFFF
    return ((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((immediate & 0x1F) << 7) | opcode


def encode_b(offset, rs2, rs1, funct3):
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | 0x63


def encode_j(offset, rd):
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) | (((offset >> 11) & 1) << 20) \
        | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def parse_number(text, labels=None):
    text = text.strip()
    if labels is not None and text in labels:
        return labels[text]
    return int(text, 0)


def assemble(source):
    """Two passes over the text; returns a list of 32-bit words."""
    lines = []
    labels = {}
    address = 0
    for raw in source.splitlines():
        line = raw.split("#")[0].strip()
        while ":" in line:
            label, line = line.split(":", 1)
            labels[label.strip()] = address
            line = line.strip()
        if not line:
            continue
        mnemonic, _, rest = line.partition(" ")
        operands = [operand.strip() for operand in rest.split(",")] if rest.strip() else []
        size = 2 if mnemonic == "li" else 1
        lines.append((address, mnemonic, operands, raw))
        address += 4 * size

    words = []
    for address, mnemonic, operands, raw in lines:
        try:
            words.extend(encode(address, mnemonic, operands, labels))
        except (KeyError, ValueError, IndexError) as error:
            raise ValueError(f"cannot assemble '{raw.strip()}': {error}") from error
    return words


def register(name):
    return REGISTER_NAMES[name.strip()]


def memory_operand(text):
    match = re.fullmatch(r"\s*(-?\w+)\s*\(\s*(\w+)\s*\)\s*", text)
    return int(match.group(1), 0), register(match.group(2))


def encode(address, mnemonic, operands, labels):
    if mnemonic in R_TYPE:
        funct7, funct3 = R_TYPE[mnemonic]
        return [encode_r(funct7, register(operands[2]), register(operands[1]), funct3, register(operands[0]), 0x33)]
    if mnemonic in I_TYPE:
        return [encode_i(parse_number(operands[2], labels), register(operands[1]), I_TYPE[mnemonic], register(operands[0]), 0x13)]
    if mnemonic in SHIFT_IMMEDIATE:
        funct7, funct3 = SHIFT_IMMEDIATE[mnemonic]
        shamt = parse_number(operands[2]) & 0x1F
        return [encode_r(funct7, shamt, register(operands[1]), funct3, register(operands[0]), 0x13)]
    if mnemonic in LOADS:
        offset, base = memory_operand(operands[1])
        return [encode_i(offset, base, LOADS[mnemonic], register(operands[0]), 0x03)]
    if mnemonic in STORES:
        offset, base = memory_operand(operands[1])
        return [encode_s(offset, register(operands[0]), base, STORES[mnemonic], 0x23)]
    if mnemonic in BRANCHES:
        target = parse_number(operands[2], labels)
        return [encode_b(target - address, register(operands[1]), register(operands[0]), BRANCHES[mnemonic])]
    if mnemonic == "jal":
        if len(operands) == 1:
            operands = ["x1"] + operands
        target = parse_number(operands[1], labels)
        return [encode_j(target - address, register(operands[0]))]
    if mnemonic == "j":
        return [encode_j(parse_number(operands[0], labels) - address, 0)]
    if mnemonic == "jalr":
        if len(operands) == 2 and "(" in operands[1]:
            offset, base = memory_operand(operands[1])
        else:
            base, offset = register(operands[1]), parse_number(operands[2], labels) if len(operands) > 2 else 0
        return [encode_i(offset, base, 0, register(operands[0]), 0x67)]
    if mnemonic == "lui":
        return [((parse_number(operands[1]) & 0xFFFFF) << 12) | (register(operands[0]) << 7) | 0x37]
    if mnemonic == "auipc":
        return [((parse_number(operands[1]) & 0xFFFFF) << 12) | (register(operands[0]) << 7) | 0x17]
    if mnemonic == "li":
        value = parse_number(operands[1], labels) & MASK
        low = signed(value << 20) >> 20
        high = ((value - low) >> 12) & 0xFFFFF
        rd = register(operands[0])
        return [(high << 12) | (rd << 7) | 0x37, encode_i(low, rd, 0, rd, 0x13)]
    if mnemonic == "mv":
        return [encode_i(0, register(operands[1]), 0, register(operands[0]), 0x13)]
    if mnemonic == "nop":
        return [0x00000013]
    if mnemonic == "ecall":
        return [0x00000073]
    if mnemonic == "ebreak":
        return [0x00100073]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "fence.i":
        return [0x0000100F]
    if mnemonic == ".word":
        return [parse_number(operands[0]) & MASK]
    raise KeyError(f"unknown mnemonic {mnemonic}")


class Model:
    """Instruction-level model with the tile's memory map and network ports."""

    def __init__(self, program, net_inputs, memory=None):
        self.program = list(program) + [0] * (512 - len(program))
        self.registers = [0] * 32
        self.memory = list(memory) if memory else [0] * 512
        self.inputs = [list(net_inputs[0]), list(net_inputs[1])]
        self.outputs = [[], []]
        self.pc = 0
        self.halted = False
        self.steps = 0

    def read_source(self, index, popped):
        if index in (30, 31):
            port = index - 30
            if port not in popped:
                if not self.inputs[port]:
                    raise RuntimeError(f"program reads x{index} with no word left")
                popped[port] = self.inputs[port].pop(0)
            return popped[port]
        return self.registers[index]

    def write(self, rd, value):
        value &= MASK
        if rd in (30, 31):
            self.outputs[rd - 30].append(value)
        elif rd != 0:
            self.registers[rd] = value

    def load_word(self, address):
        address &= 0xFFF
        if address >= 0x800:
            return 0
        return self.memory[address >> 2]

    def store(self, address, value, size):
        address &= 0xFFF
        if address >= 0x800:
            return
        word = self.memory[address >> 2]
        if size == 4:
            word = value & MASK
        elif size == 2:
            shift = 16 * ((address >> 1) & 1)
            word = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
        else:
            shift = 8 * (address & 3)
            word = (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)
        self.memory[address >> 2] = word & MASK

    def run(self, limit=200000):
        while not self.halted and self.steps < limit:
            self.step()
        if not self.halted:
            raise RuntimeError("program did not halt")

    def step(self):
        self.steps += 1
        instruction = self.program[(self.pc >> 2) & 0x1FF]
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 0x1F
        funct3 = (instruction >> 12) & 7
        rs1 = (instruction >> 15) & 0x1F
        rs2 = (instruction >> 20) & 0x1F
        funct7 = instruction >> 25
        immediate_i = signed(instruction) >> 20
        next_pc = (self.pc + 4) & 0x7FF
        popped = {}

        def source_a():
            return self.read_source(rs1, popped)

        def source_b():
            return self.read_source(rs2, popped)

        if opcode == 0x37:
            self.write(rd, instruction & 0xFFFFF000)
        elif opcode == 0x17:
            self.write(rd, (instruction & 0xFFFFF000) + self.pc)
        elif opcode == 0x6F:
            offset = ((instruction >> 31) << 20) | (((instruction >> 12) & 0xFF) << 12) \
                | (((instruction >> 20) & 1) << 11) | (((instruction >> 21) & 0x3FF) << 1)
            offset = offset - (1 << 21) if offset & (1 << 20) else offset
            self.write(rd, next_pc)
            next_pc = (self.pc + offset) & 0x7FC
        elif opcode == 0x67 and funct3 == 0:
            target = (source_a() + immediate_i) & 0x7FC
            self.write(rd, next_pc)
            next_pc = target
        elif opcode == 0x63 and funct3 not in (2, 3):
            offset = ((instruction >> 31) << 12) | (((instruction >> 7) & 1) << 11) \
                | (((instruction >> 25) & 0x3F) << 5) | (((instruction >> 8) & 0xF) << 1)
            offset = offset - (1 << 13) if offset & (1 << 12) else offset
            a, b = source_a(), source_b()
            condition = {
                0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                6: a < b, 7: a >= b,
            }[funct3]
            if condition:
                next_pc = (self.pc + offset) & 0x7FC
        elif opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
            address = source_a() + immediate_i
            word = self.load_word(address)
            if funct3 in (0, 4):
                value = (word >> (8 * (address & 3))) & 0xFF
                if funct3 == 0 and value & 0x80:
                    value -= 0x100
            elif funct3 in (1, 5):
                value = (word >> (16 * ((address >> 1) & 1))) & 0xFFFF
                if funct3 == 1 and value & 0x8000:
                    value -= 0x10000
            else:
                value = word
            self.write(rd, value)
        elif opcode == 0x23 and funct3 in (0, 1, 2):
            immediate_s = (signed(instruction) >> 25 << 5) | ((instruction >> 7) & 0x1F)
            address = source_a() + immediate_s
            self.store(address, source_b(), 1 << funct3)
        elif opcode == 0x13 and not (funct3 == 1 and funct7 != 0) \
                and not (funct3 == 5 and funct7 not in (0, 0x20)):
            a = source_a()
            self.write(rd, alu(funct3, funct7 if funct3 == 5 else 0, a, immediate_i & MASK))
        elif opcode == 0x33 and (funct7 in (0, 1) or (funct7 == 0x20 and funct3 in (0, 5))):
            a, b = source_a(), source_b()
            self.write(rd, muldiv(funct3, a, b) if funct7 == 1 else alu(funct3, funct7, a, b))
        elif opcode == 0x0F and funct3 in (0, 1):
            pass
        else:
            self.halted = True
            return
        self.pc = next_pc


def alu(funct3, funct7, a, b):
    shift = b & 0x1F
    if funct3 == 0:
        return a - b if funct7 == 0x20 else a + b
    if funct3 == 1:
        return a << shift
    if funct3 == 2:
        return int(signed(a) < signed(b))
    if funct3 == 3:
        return int((a & MASK) < (b & MASK))
    if funct3 == 4:
        return a ^ b
    if funct3 == 5:
        return signed(a) >> shift if funct7 == 0x20 else (a & MASK) >> shift
    if funct3 == 6:
        return a | b
    return a & b


def muldiv(funct3, a, b):
    sa, sb = signed(a), signed(b)
    if funct3 == 0:
        return sa * sb
    if funct3 == 1:
        return (sa * sb) >> 32
    if funct3 == 2:
        return (sa * b) >> 32
    if funct3 == 3:
        return (a * b) >> 32
    if funct3 == 4:
        if b == 0:
            return MASK
        if sa == -(1 << 31) and sb == -1:
            return sa
        quotient = abs(sa) // abs(sb)
        return -quotient if (sa < 0) != (sb < 0) else quotient
    if funct3 == 5:
        return MASK if b == 0 else a // b
    if funct3 == 6:
        if b == 0:
            return a
        if sa == -(1 << 31) and sb == -1:
            return 0
        remainder = abs(sa) % abs(sb)
        return -remainder if sa < 0 else remainder
    return a if b == 0 else a % b
