#!/usr/bin/env python3
"""Small RV32IM assembler for the tile test programs."""

import argparse
import ast
import operator
import re
import sys

ABI_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4,
    "t0": 5, "t1": 6, "t2": 7, "s0": 8, "fp": 8, "s1": 9,
    "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15,
    "a6": 16, "a7": 17,
    "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22, "s7": 23,
    "s8": 24, "s9": 25, "s10": 26, "s11": 27,
    "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}

# opcode, funct3, funct7
R_TYPE = {
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20),
    "sll": (0x33, 1, 0x00), "slt": (0x33, 2, 0x00),
    "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00),
    "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20),
    "or": (0x33, 6, 0x00), "and": (0x33, 7, 0x00),
    "mul": (0x33, 0, 0x01), "mulh": (0x33, 1, 0x01),
    "mulhsu": (0x33, 2, 0x01), "mulhu": (0x33, 3, 0x01),
    "div": (0x33, 4, 0x01), "divu": (0x33, 5, 0x01),
    "rem": (0x33, 6, 0x01), "remu": (0x33, 7, 0x01),
}

I_ARITH = {
    "addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7,
}

SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}

LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}

STORES = {"sb": 0, "sh": 1, "sw": 2}

BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}

# pseudo branches with swapped operands
SWAPPED_BRANCHES = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}

ZERO_BRANCHES = {"beqz": "beq", "bnez": "bne", "bltz": "blt", "bgez": "bge"}

FIXED_WORDS = {
    "ecall": 0x00000073,
    "ebreak": 0x00100073,
    "fence": 0x0FF0000F,
    "fence.i": 0x0000100F,
    "nop": 0x00000013,
}

BINARY_OPERATORS = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
    ast.FloorDiv: operator.floordiv, ast.Mod: operator.mod,
    ast.LShift: operator.lshift, ast.RShift: operator.rshift,
    ast.BitAnd: operator.and_, ast.BitOr: operator.or_,
    ast.BitXor: operator.xor,
}

UNARY_OPERATORS = {
    ast.USub: operator.neg, ast.UAdd: operator.pos, ast.Invert: operator.invert,
}


class AsmError(Exception):
    pass


class UnknownSymbol(AsmError):
    pass


def parse_register(text):
    name = text.strip().lower()
    if name in ABI_NAMES:
        return ABI_NAMES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AsmError(f"bad register '{text.strip()}'")


def evaluate(text, symbols):
    expression = text.strip()
    if not expression:
        raise AsmError("missing operand")
    expression = expression.replace(".", "_dot_")
    try:
        tree = ast.parse(expression, mode="eval").body
    except SyntaxError:
        raise AsmError(f"bad expression '{text.strip()}'")

    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            name = node.id.replace("_dot_", ".")
            if name not in symbols:
                raise UnknownSymbol(f"unknown symbol '{name}'")
            return symbols[name]
        if isinstance(node, ast.BinOp) and type(node.op) in BINARY_OPERATORS:
            return BINARY_OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in UNARY_OPERATORS:
            return UNARY_OPERATORS[type(node.op)](walk(node.operand))
        raise AsmError(f"bad expression '{text.strip()}'")

    return walk(tree)


def split_memory_operand(text):
    match = re.fullmatch(r"(.*)\(\s*([\w]+)\s*\)", text.strip())
    if not match:
        raise AsmError(f"bad memory operand '{text.strip()}'")
    offset = match.group(1).strip() or "0"
    return offset, match.group(2)


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise AsmError(f"{what} {value} out of range for {bits} signed bits")


def encode_r(opcode, funct3, funct7, rd, rs1, rs2):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(opcode, funct3, rd, rs1, immediate):
    check_signed(immediate, 12, "immediate")
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(funct3, rs1, rs2, immediate):
    check_signed(immediate, 12, "offset")
    immediate &= 0xFFF
    return ((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) \
        | ((immediate & 0x1F) << 7) | 0x23


def encode_b(funct3, rs1, rs2, offset):
    check_signed(offset, 13, "branch offset")
    if offset & 1:
        raise AsmError(f"branch offset {offset} is odd")
    offset &= 0x1FFF
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20) \
        | (rs1 << 15) | (funct3 << 12) | (((offset >> 1) & 0xF) << 8) \
        | (((offset >> 11) & 1) << 7) | 0x63


def encode_u(opcode, rd, immediate):
    if not -(1 << 19) <= immediate < (1 << 20):
        raise AsmError(f"upper immediate {immediate} out of range")
    return ((immediate & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(rd, offset):
    check_signed(offset, 21, "jump offset")
    if offset & 1:
        raise AsmError(f"jump offset {offset} is odd")
    offset &= 0x1FFFFF
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) \
        | (((offset >> 11) & 1) << 20) | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F


def split_constant(value):
    """Split a 32-bit constant into lui and addi parts."""
    value &= 0xFFFFFFFF
    upper = ((value + 0x800) >> 12) & 0xFFFFF
    lower = value & 0xFFF
    if lower >= 0x800:
        lower -= 0x1000
    return upper, lower


def li_words(rd, value, fixed_size):
    value &= 0xFFFFFFFF
    signed = value - (1 << 32) if value & 0x80000000 else value
    if not fixed_size and -2048 <= signed < 2048:
        return [encode_i(0x13, 0, rd, 0, signed)]
    upper, lower = split_constant(value)
    if not fixed_size and lower == 0:
        return [encode_u(0x37, rd, upper)]
    return [encode_u(0x37, rd, upper), encode_i(0x13, 0, rd, rd, lower)]


def li_size(operand, symbols):
    """Return (size, fixed) for li; values that use labels always take two words."""
    try:
        value = evaluate(operand, symbols)
    except UnknownSymbol:
        return 2, True
    return len(li_words(0, value, False)), False


def split_operands(text):
    text = text.strip()
    return [part.strip() for part in text.split(",")] if text else []


def expect(operands, count, mnemonic):
    if len(operands) != count:
        raise AsmError(f"'{mnemonic}' takes {count} operands, got {len(operands)}")


def encode(mnemonic, operands, address, symbols, li_fixed):
    """Return the words for one statement."""
    if mnemonic in FIXED_WORDS:
        if mnemonic == "fence":
            return [FIXED_WORDS[mnemonic]]
        expect(operands, 0, mnemonic)
        return [FIXED_WORDS[mnemonic]]

    def value(index):
        return evaluate(operands[index], symbols)

    def register(index):
        return parse_register(operands[index])

    def target(index):
        return evaluate(operands[index], symbols) - address

    if mnemonic in R_TYPE:
        expect(operands, 3, mnemonic)
        opcode, funct3, funct7 = R_TYPE[mnemonic]
        return [encode_r(opcode, funct3, funct7, register(0), register(1), register(2))]

    if mnemonic in I_ARITH:
        expect(operands, 3, mnemonic)
        return [encode_i(0x13, I_ARITH[mnemonic], register(0), register(1), value(2))]

    if mnemonic in SHIFT_IMM:
        expect(operands, 3, mnemonic)
        funct3, funct7 = SHIFT_IMM[mnemonic]
        shift = value(2)
        if not 0 <= shift < 32:
            raise AsmError(f"shift amount {shift} out of range")
        return [encode_r(0x13, funct3, funct7, register(0), register(1), shift)]

    if mnemonic in LOADS:
        expect(operands, 2, mnemonic)
        offset, base = split_memory_operand(operands[1])
        return [encode_i(0x03, LOADS[mnemonic], register(0), parse_register(base),
                         evaluate(offset, symbols))]

    if mnemonic in STORES:
        expect(operands, 2, mnemonic)
        offset, base = split_memory_operand(operands[1])
        return [encode_s(STORES[mnemonic], parse_register(base), register(0),
                         evaluate(offset, symbols))]

    if mnemonic in BRANCHES:
        expect(operands, 3, mnemonic)
        return [encode_b(BRANCHES[mnemonic], register(0), register(1), target(2))]

    if mnemonic in SWAPPED_BRANCHES:
        expect(operands, 3, mnemonic)
        return [encode_b(BRANCHES[SWAPPED_BRANCHES[mnemonic]], register(1), register(0),
                         target(2))]

    if mnemonic in ZERO_BRANCHES:
        expect(operands, 2, mnemonic)
        return [encode_b(BRANCHES[ZERO_BRANCHES[mnemonic]], register(0), 0, target(1))]

    if mnemonic in ("lui", "auipc"):
        expect(operands, 2, mnemonic)
        return [encode_u(0x37 if mnemonic == "lui" else 0x17, register(0), value(1))]

    if mnemonic == "jal":
        if len(operands) == 1:
            return [encode_j(1, target(0))]
        expect(operands, 2, mnemonic)
        return [encode_j(register(0), target(1))]

    if mnemonic == "jalr":
        if len(operands) == 1:
            return [encode_i(0x67, 0, 1, register(0), 0)]
        if len(operands) == 2:
            offset, base = split_memory_operand(operands[1])
            return [encode_i(0x67, 0, register(0), parse_register(base),
                             evaluate(offset, symbols))]
        expect(operands, 3, mnemonic)
        return [encode_i(0x67, 0, register(0), register(1), value(2))]

    if mnemonic == "li":
        expect(operands, 2, mnemonic)
        return li_words(register(0), value(1), li_fixed)

    if mnemonic == "mv":
        expect(operands, 2, mnemonic)
        return [encode_i(0x13, 0, register(0), register(1), 0)]

    if mnemonic == "not":
        expect(operands, 2, mnemonic)
        return [encode_i(0x13, 4, register(0), register(1), -1)]

    if mnemonic == "neg":
        expect(operands, 2, mnemonic)
        return [encode_r(0x33, 0, 0x20, register(0), 0, register(1))]

    if mnemonic == "j":
        expect(operands, 1, mnemonic)
        return [encode_j(0, target(0))]

    if mnemonic == "jr":
        expect(operands, 1, mnemonic)
        return [encode_i(0x67, 0, 0, register(0), 0)]

    if mnemonic == "ret":
        expect(operands, 0, mnemonic)
        return [encode_i(0x67, 0, 0, 1, 0)]

    raise AsmError(f"unknown instruction '{mnemonic}'")


def strip_comment(line):
    for marker in ("#", "//", ";"):
        position = line.find(marker)
        if position >= 0:
            line = line[:position]
    return line


def parse_lines(text):
    """Yield (line number, labels, mnemonic, operand text) per statement."""
    for number, raw in enumerate(text.splitlines(), start=1):
        line = strip_comment(raw).strip()
        labels = []
        while True:
            match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:(.*)", line)
            if not match:
                break
            labels.append(match.group(1))
            line = match.group(2).strip()
        if not line:
            yield number, labels, None, ""
            continue
        parts = line.split(None, 1)
        yield number, labels, parts[0].lower(), parts[1] if len(parts) > 1 else ""


def assemble_program(text, origin=0):
    """Assemble source text; return (words, symbols)."""
    statements = list(parse_lines(text))
    symbols = {}

    # first pass: addresses and constants
    address = origin
    sizes = []
    for number, labels, mnemonic, operand_text in statements:
        try:
            for label in labels:
                if label in symbols:
                    raise AsmError(f"label '{label}' defined twice")
                symbols[label] = address
            size, fixed = 0, False
            operands = split_operands(operand_text)
            if mnemonic is None:
                pass
            elif mnemonic in (".equ", ".set"):
                expect(operands, 2, mnemonic)
                symbols[operands[0]] = evaluate(operands[1], symbols)
            elif mnemonic == ".word":
                size = len(operands)
            elif mnemonic == ".space":
                expect(operands, 1, mnemonic)
                size = evaluate(operands[0], symbols) // 4
            elif mnemonic == "li":
                expect(operands, 2, mnemonic)
                size, fixed = li_size(operands[1], symbols)
            else:
                size = 1
            sizes.append((size, fixed))
            address += 4 * size
        except AsmError as error:
            raise AsmError(f"line {number}: {error}") from None

    # second pass: encoding
    words = []
    address = origin
    for (number, labels, mnemonic, operand_text), (size, fixed) in zip(statements, sizes):
        try:
            operands = split_operands(operand_text)
            if mnemonic is None or mnemonic in (".equ", ".set"):
                continue
            if mnemonic == ".word":
                produced = [evaluate(operand, symbols) & 0xFFFFFFFF for operand in operands]
            elif mnemonic == ".space":
                produced = [0] * size
            else:
                produced = encode(mnemonic, operands, address, symbols, fixed)
            if len(produced) != size:
                raise AsmError("statement size changed between passes")
            words.extend(produced)
            address += 4 * size
        except AsmError as error:
            raise AsmError(f"line {number}: {error}") from None

    return words, symbols


def assemble(text, origin=0):
    return assemble_program(text, origin)[0]


def format_hex(words):
    return "".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


def main():
    parser = argparse.ArgumentParser(description="Assemble RV32IM source into a hex word list.")
    parser.add_argument("source", help="assembly source file, or - for standard input")
    parser.add_argument("-o", "--output", help="hex output file (default: standard output)")
    arguments = parser.parse_args()

    if arguments.source == "-":
        text = sys.stdin.read()
    else:
        with open(arguments.source) as handle:
            text = handle.read()

    try:
        words = assemble(text)
    except AsmError as error:
        sys.exit(f"{arguments.source}: {error}")

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(format_hex(words))
    else:
        sys.stdout.write(format_hex(words))


if __name__ == "__main__":
    main()
