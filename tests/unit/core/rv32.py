MASK = 0xFFFFFFFF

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
