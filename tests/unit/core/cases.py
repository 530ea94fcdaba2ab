import argparse
import pathlib
import random
import sys

import rv32

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from rv32asm import assemble  # noqa: E402

INPUT_WORDS = 256

EDGE_VALUES = [0, 1, 2, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xFFFFFFFE, 0x12345678, 0xEDCBA987, 31, 32, 0x0000FFFF]


def alu_register_case():
    lines = []
    operations = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and"]
    for a in [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x12345678]:
        for b in [0, 1, 0x1F, 0x80000000, 0xFFFFFFFF]:
            lines += [f"li x6, {a}", f"li x7, {b}"]
            lines += [f"{operation} x30, x6, x7" for operation in operations]
    lines += ["add x0, x6, x6", "mv x30, x0", "ecall"]
    return "\n".join(lines), None


def alu_immediate_case():
    lines = []
    for a in [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xEDCBA987]:
        lines.append(f"li x6, {a}")
        for immediate in [0, -1, 2047, -2048, 0x555]:
            for operation in ["addi", "slti", "sltiu", "xori", "ori", "andi"]:
                lines.append(f"{operation} x31, x6, {immediate}")
        for shamt in [0, 1, 16, 31]:
            for operation in ["slli", "srli", "srai"]:
                lines.append(f"{operation} x31, x6, {shamt}")
    lines += ["addi x0, x6, 1", "mv x31, x0", "ecall"]
    return "\n".join(lines), None


def upper_jump_case():
    source = """
        lui x5, 0xABCDE
        mv x30, x5
        lui x30, 0xFFFFF
        auipc x30, 0
        auipc x30, 0x12345
        auipc x6, 0x80000
        mv x30, x6
        jal x7, first
        li x30, 0xBAD
    first:
        mv x30, x7
        jal x30, second
        li x30, 0xBAD
    second:
        li x8, third
        jalr x9, x8, 0
        li x30, 0xBAD
    third:
        mv x30, x9
        li x8, fourth
        addi x8, x8, -6
        jalr x30, x8, 7
        li x30, 0xBAD
    fourth:
        li x8, fifth
        jalr x0, 3(x8)
        li x30, 0xBAD
    fifth:
        fence
        fence.i
        li x10, sixth
        jalr x10, x10, 0
    sixth:
        mv x30, x10
        jal x0, seventh
        li x30, 0xBAD
    seventh:
        li x11, 0x7FFFF800
        addi x11, x11, eighth
        jalr x1, x11, 0
        li x30, 0xBAD
    eighth:
        mv x30, x1
        ebreak
    """
    return source, None


def branch_case():
    lines = []
    pairs = [(0, 0), (1, 2), (2, 1), (0xFFFFFFFF, 1), (1, 0xFFFFFFFF), (0x80000000, 0x7FFFFFFF),
             (0x7FFFFFFF, 0x80000000), (0xFFFFFFFF, 0xFFFFFFFF), (5, 5)]
    label = 0
    for a, b in pairs:
        lines.append(f"li x6, {a}")
        lines.append(f"li x7, {b}")
        for branch in ["beq", "bne", "blt", "bge", "bltu", "bgeu"]:
            label += 1
            lines += [f"li x5, {label}", f"{branch} x6, x7, taken{label}", "addi x5, x5, 1000",
                      f"taken{label}: mv x30, x5"]
    lines += [
        "li x5, 0", "li x6, 10",
        "loop: addi x5, x5, 3",
        "addi x6, x6, -1",
        "bne x6, x0, loop",
        "mv x30, x5",
        "li x6, 4",
        "down: mv x31, x6",
        "addi x6, x6, -1",
        "bge x6, x0, down",
        "beq x0, x0, over",
        "mv x30, x5",
        "mv x30, x5",
        "over: li x30, 77",
        "ecall",
    ]
    return "\n".join(lines), None


def forward_case():
    source = """
        li x1, 5
        addi x2, x1, 1
        add x3, x2, x1
        add x4, x3, x3
        sub x5, x4, x2
        mv x30, x5
        li x6, 100
        nop
        add x7, x6, x6
        nop
        nop
        add x8, x7, x6
        mv x30, x7
        mv x30, x8
        li x9, 0x40
        li x10, 0x1234
        sw x10, 0(x9)
        addi x10, x10, 1
        sw x10, 4(x9)
        addi x11, x9, 8
        sw x10, 0(x11)
        lw x30, 0(x9)
        lw x30, 4(x9)
        lw x30, 8(x9)
        li x12, 3
        li x13, 3
        beq x12, x13, equal
        li x30, 0xBAD
    equal:
        addi x12, x12, 1
        bne x12, x13, different
        li x30, 0xBAD
    different:
        li x14, 0
        addi x14, x14, 1
        addi x14, x14, 1
        addi x14, x14, 1
        addi x14, x14, 1
        mv x30, x14
        add x15, x14, x14
        add x15, x15, x14
        add x15, x15, x15
        mv x31, x15
        li x16, 2
        li x17, 7
        sll x18, x17, x16
        mul x19, x18, x16
        add x20, x19, x18
        mv x30, x20
        li x21, 3
        addi x21, x21, 4
        div x22, x21, x16
        rem x23, x21, x16
        add x24, x22, x23
        mv x30, x24
        li x25, 0x7F0
        li x26, 0x55
        sb x26, 0(x25)
        addi x26, x26, 1
        sb x26, 1(x25)
        lw x30, 0(x25)
        li x27, 0
        li x28, 0
        addi x1, x0, 9
        add x27, x1, x0
        add x28, x0, x1
        mv x30, x27
        mv x30, x28
        addi x29, x0, 1
        addi x29, x29, 1
        mv x30, x29
        ecall
    """
    return source, None


def load_use_case():
    source = """
        li x1, 0x100
        li x2, 0x11
        sw x2, 0(x1)
        li x2, 0x22
        sw x2, 4(x1)
        li x2, 0x108
        sw x2, 8(x1)
        li x2, 0x10C
        sw x2, 12(x1)
        lw x3, 0(x1)
        addi x30, x3, 1
        lw x3, 4(x1)
        add x30, x1, x3
        lw x4, 8(x1)
        lw x5, 0(x4)
        mv x30, x5
        lw x6, 0(x1)
        sw x6, 16(x1)
        lw x30, 16(x1)
        lw x7, 0(x1)
        li x8, 0x11
        beq x7, x8, first
        li x30, 0xBAD
    first:
        lw x9, 4(x1)
        nop
        add x30, x9, x9
        lw x10, 12(x1)
        lw x11, 0(x10)
        mv x30, x11
        li x12, target
        sw x12, 20(x1)
        lw x13, 20(x1)
        jalr x0, x13, 0
        li x30, 0xBAD
    target:
        li x14, 6
        li x15, 7
        mul x16, x14, x15
        add x30, x16, x14
        mulh x17, x14, x15
        mul x18, x16, x16
        sub x30, x18, x17
        mul x19, x15, x15
        sw x19, 24(x1)
        lw x30, 24(x1)
        lw x20, 0(x1)
        lw x21, 4(x1)
        add x30, x20, x21
        lbu x22, 0(x1)
        lbu x23, 0(x22)
        mv x30, x23
        ecall
    """
    return source, None


def memory_lanes_case():
    lines = ["li x1, 0x200", "li x2, 0x11223344", "li x3, 0xA5"]
    # every byte lane of both banks
    for offset in range(8):
        lines += [f"sw x2, {offset & ~3}(x1)"]
        lines += [f"sb x3, {offset}(x1)", f"lw x30, {offset & ~3}(x1)"]
        lines += ["addi x3, x3, 1"]
    lines += ["li x4, 0xBEEF"]
    for offset in [0, 2, 4, 6]:
        lines += [f"sw x2, {offset & ~3}(x1)", f"sh x4, {offset}(x1)", f"lw x30, {offset & ~3}(x1)",
                  "addi x4, x4, 0x101"]
    # halfword ignores bit 0, word ignores bits 1:0
    lines += ["li x5, 0x300", "li x6, 0x87654321", "sw x6, 3(x5)", "lw x30, 0(x5)", "lw x30, 2(x5)",
              "li x7, 0x9ABC", "sh x7, 1(x5)", "lw x30, 0(x5)", "sh x7, 3(x5)", "lw x30, 0(x5)",
              "lh x30, 1(x5)", "lhu x30, 3(x5)"]
    # every load size and lane
    lines += ["li x8, 0x80FF7F01", "sw x8, 0x40(x1)", "li x8, 0xFF8001FE", "sw x8, 0x44(x1)"]
    for offset in range(8):
        for load in ["lb", "lbu"]:
            lines.append(f"{load} x30, {0x40 + offset}(x1)")
    for offset in [0, 2, 4, 6]:
        for load in ["lh", "lhu"]:
            lines.append(f"{load} x31, {0x40 + offset}(x1)")
    # back-to-back partial stores and loads right behind them
    lines += ["li x9, 0x400", "sw x0, 0(x9)", "sw x0, 4(x9)", "li x10, 0x61",
              "sb x10, 0(x9)", "sb x10, 1(x9)", "sb x10, 2(x9)", "sb x10, 3(x9)", "lw x30, 0(x9)",
              "sh x10, 4(x9)", "lhu x30, 4(x9)", "sh x10, 6(x9)", "sw x10, 4(x9)", "lw x30, 4(x9)",
              "sb x10, 5(x9)", "sb x10, 13(x9)", "lw x30, 4(x9)", "lw x30, 12(x9)",
              "sh x10, 8(x9)", "add x11, x10, x10", "lw x30, 8(x9)", "sb x11, 9(x9)", "nop", "lw x30, 8(x9)"]
    # upper address bits are ignored, the status block reads 0 and ignores stores
    lines += ["li x12, 0xFFFFF404", "lw x30, 0(x12)", "li x13, 0x12345404", "sb x13, 1(x13)",
              "lw x30, 0(x9)", "lw x30, 4(x9)",
              "li x14, 0x900", "li x15, 0x5A5A5A5A", "sw x15, 0(x14)", "lw x30, 0(x14)", "sb x15, 0x10(x14)",
              "lw x30, 0x10(x14)", "li x14, 0xFFC", "lw x30, 0(x14)", "lw x30, 0x7FC(x0)", "ecall"]
    return "\n".join(lines), None


MULTIPLY_VALUES = [0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x12345678, 0xFEDCBA98, 0xFFFF8001]


def multiply_case():
    lines = []
    expected = []
    for a in MULTIPLY_VALUES:
        lines.append(f"li x6, {a}")
        for b in MULTIPLY_VALUES:
            lines.append(f"li x7, {b}")
            for operation in ["mul", "mulh", "mulhsu", "mulhu"]:
                lines.append(f"{operation} x30, x6, x7")
                expected.append(reference_muldiv(operation, a, b))
    lines += ["li x8, 3", "mul x9, x8, x8", "mul x10, x9, x8", "mul x11, x10, x9", "mul x30, x11, x11",
              "mul x12, x8, x8", "mul x13, x8, x8", "add x30, x12, x13", "ecall"]
    expected += [None] * 2
    return "\n".join(lines), expected


DIVIDE_VALUES = [0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 7, 0xFFFFFFF9, 0x12345678]


def divide_case():
    lines = []
    expected = []
    for a in DIVIDE_VALUES:
        lines.append(f"li x6, {a}")
        for b in DIVIDE_VALUES:
            lines.append(f"li x7, {b}")
            for operation in ["div", "divu", "rem", "remu"]:
                lines.append(f"{operation} x30, x6, x7")
                expected.append(reference_muldiv(operation, a, b))
    lines += ["li x8, 100", "li x9, 7", "div x10, x8, x9", "rem x11, x8, x9", "mul x12, x10, x9",
              "add x30, x12, x11", "divu x13, x8, x9", "divu x14, x13, x9", "mv x30, x14", "ecall"]
    expected += [100, 2]
    return "\n".join(lines), expected


def reference_muldiv(operation, a, b):
    """Written-out RISC-V results, independent of the model's arithmetic."""
    sa = a - (1 << 32) if a >> 31 else a
    sb = b - (1 << 32) if b >> 31 else b
    if operation == "mul":
        return (a * b) & 0xFFFFFFFF
    if operation == "mulh":
        return ((sa * sb) >> 32) & 0xFFFFFFFF
    if operation == "mulhsu":
        return ((sa * b) >> 32) & 0xFFFFFFFF
    if operation == "mulhu":
        return ((a * b) >> 32) & 0xFFFFFFFF
    if b == 0:
        return {"div": 0xFFFFFFFF, "divu": 0xFFFFFFFF, "rem": a, "remu": a}[operation]
    if operation == "divu":
        return a // b
    if operation == "remu":
        return a % b
    if sa == -(1 << 31) and sb == -1:
        return {"div": 0x80000000, "rem": 0}[operation]
    quotient = abs(sa) // abs(sb)
    quotient = quotient if (sa < 0) == (sb < 0) else -quotient
    remainder = sa - quotient * sb
    return (quotient if operation == "div" else remainder) & 0xFFFFFFFF


def network_case():
    source = """
        mv x30, x30
        mv x30, x30
        add x30, x30, x30
        add x31, x30, x31
        sub x30, x31, x30
        li x1, 0x500
        sw x30, 0(x1)
        sw x31, 4(x1)
        lw x30, 0(x1)
        lw x31, 4(x1)
        li x2, 0x40
        beq x30, x2, skip
        mv x31, x30
    skip:
        jal x30, after
        mv x31, x30
    after:
        jal x0, over
        mv x30, x30
        mv x31, x31
        add x30, x30, x31
    over:
        div x30, x30, x31
        mul x31, x31, x30
        remu x3, x30, x30
        mv x30, x3
        sb x30, 9(x1)
        lw x30, 8(x1)
        li x4, 5
    loop:
        addi x30, x30, 0
        addi x4, x4, -1
        bne x4, x0, loop
        lw x31, 0x7FC(x0)
        ecall
    """
    return source, None


def stream_case():
    lines = ["add x30, x30, x0"] * 24 + ["sub x31, x31, x30"] * 16 + ["xor x30, x31, x31"] * 8
    lines += ["li x1, 4", "loop: addi x30, x30, 1", "addi x1, x1, -1", "bne x1, x0, loop", "ecall"]
    return "\n".join(lines), None


def multiply_stream_case():
    lines = ["mul x30, x30, x31", "mulhu x30, x30, x31"] * 16 + ["ecall"]
    return "\n".join(lines), None


def halt_case(halting_word, label):
    source = f"""
        li x1, 0x600
        li x2, 0x1111
        li x3, 0x2222
        sw x2, 0(x1)
        mv x30, x2
        mv x31, x3
        sb x3, 4(x1)
        mv x30, x3
        .word {halting_word}
        sw x3, 8(x1)
        mv x30, x30
        mv x31, x2
        li x4, 1
        sb x4, 0(x1)
        ecall
    """
    return source, None


def shadow_halt_case():
    source = """
        li x1, 1
        li x5, 0x700
        beq x1, x1, past
        ecall
        .word 0
    past:
        mv x30, x1
        jal x0, later
        .word 0xFFFFFFFF
        ebreak
    later:
        li x2, 2
        jalr x0, x0, tail
        ebreak
    tail:
        mv x31, x2
        sw x2, 0(x5)
        li x3, 0x12345678
        mv x30, x3
        ebreak
        mv x30, x3
    """
    return source, None


def wrap_case():
    source = """
        bne x5, x0, second
        li x5, 1
        li x6, 0x7F8
        jalr x0, x6, 0
    second:
        mv x30, x6
        mv x30, x7
        auipc x30, 0
        ecall
    """
    words = assemble(source)
    words += [0] * (512 - len(words))
    words[0x7F8 >> 2] = assemble("addi x6, x6, 1")[0]
    words[0x7FC >> 2] = assemble("addi x7, x7, 5")[0]
    return words, None


def random_case(seed, length=340, network_share=1):
    generator = random.Random(seed)
    lines = ["li x1, 0x680"]
    for register in range(2, 30):
        lines.append(f"li x{register}, {generator.choice(EDGE_VALUES + [generator.getrandbits(32)])}")
    registers = [f"x{index}" for index in range(2, 30)]
    sources = registers * 4 + ["x30", "x31"] * network_share + ["x0"]
    destinations = registers * 6 + ["x30", "x31"] * network_share + ["x0"]
    label = 0
    for _ in range(length):
        kind = generator.random()
        rd = generator.choice(destinations)
        rs1 = generator.choice(sources)
        rs2 = generator.choice(sources)
        if kind < 0.35:
            operation = generator.choice(list(rv32.R_TYPE)[:10])
            lines.append(f"{operation} {rd}, {rs1}, {rs2}")
        elif kind < 0.5:
            operation = generator.choice(list(rv32.I_TYPE))
            lines.append(f"{operation} {rd}, {rs1}, {generator.randint(-2048, 2047)}")
        elif kind < 0.55:
            operation = generator.choice(list(rv32.SHIFT_IMMEDIATE))
            lines.append(f"{operation} {rd}, {rs1}, {generator.randint(0, 31)}")
        elif kind < 0.62:
            operation = generator.choice(list(rv32.R_TYPE)[10:14])
            lines.append(f"{operation} {rd}, {rs1}, {rs2}")
        elif kind < 0.66:
            operation = generator.choice(list(rv32.R_TYPE)[14:])
            lines.append(f"{operation} {rd}, {rs1}, {rs2}")
        elif kind < 0.76:
            load = generator.choice(list(rv32.LOADS))
            lines.append(f"{load} {rd}, {generator.randint(0, 127)}(x1)")
        elif kind < 0.86:
            store = generator.choice(list(rv32.STORES))
            lines.append(f"{store} {rs2}, {generator.randint(0, 127)}(x1)")
        elif kind < 0.93:
            label += 1
            branch = generator.choice(list(rv32.BRANCHES))
            lines.append(f"{branch} {rs1}, {rs2}, skip{label}")
            for _ in range(generator.randint(0, 2)):
                lines.append(f"addi {generator.choice(destinations)}, {generator.choice(sources)}, 1")
            lines.append(f"skip{label}: nop")
        elif kind < 0.96:
            lines.append(f"lui {rd}, {generator.getrandbits(20)}")
        else:
            lines.append(f"auipc {rd}, {generator.getrandbits(20)}")
    for register in range(2, 30):
        lines.append(f"sw x{register}, {4 * (register % 32)}(x1)")
    lines.append("ecall")
    return "\n".join(lines), None


def build_cases():
    cases = {
        "alu_register": alu_register_case(),
        "alu_immediate": alu_immediate_case(),
        "upper_jump": upper_jump_case(),
        "branch": branch_case(),
        "forward": forward_case(),
        "load_use": load_use_case(),
        "memory_lanes": memory_lanes_case(),
        "multiply": multiply_case(),
        "divide": divide_case(),
        "network": network_case(),
        "stream": stream_case(),
        "multiply_stream": multiply_stream_case(),
        "halt_ecall": halt_case(0x00000073, "ecall"),
        "halt_ebreak": halt_case(0x00100073, "ebreak"),
        "halt_csr": halt_case(0x34029073, "csrrw"),
        "halt_zero": halt_case(0x00000000, "zero"),
        "halt_funct7": halt_case(0x40001033, "sll with funct7"),
        "halt_load_size": halt_case(0x00003083, "ld"),
        "halt_shift_immediate": halt_case(0x02009093, "slli shamt 32"),
        "halt_shadow": shadow_halt_case(),
        "wrap": wrap_case(),
    }
    for seed in range(1, 9):
        cases[f"random_{seed}"] = random_case(seed)
    for seed in range(11, 15):
        cases[f"random_network_{seed}"] = random_case(seed, length=300, network_share=12)
    return cases


def memory_image(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(32) for _ in range(512)]


def write_words(path, words, minimum=1):
    words = list(words) or [0] * minimum
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def generate(output):
    failures = []
    for name, (program, expected) in build_cases().items():
        words = program if isinstance(program, list) else assemble(program)
        if len(words) > 512:
            raise ValueError(f"{name}: program has {len(words)} words")
        generator = random.Random(name)
        inputs = [[generator.getrandbits(32) for _ in range(INPUT_WORDS)] for _ in range(2)]
        initial_memory = memory_image(name)
        model = rv32.Model(words, inputs, initial_memory)
        model.run()
        if expected is not None:
            observed = model.outputs[0]
            for index, value in enumerate(expected):
                if value is not None and observed[index] != value:
                    failures.append(f"{name}: output {index} is {observed[index]:08x}, written-out value {value:08x}")
        directory = output / name
        directory.mkdir(parents=True, exist_ok=True)
        write_words(directory / "program.hex", words + [0] * (512 - len(words)))
        write_words(directory / "memory.hex", initial_memory)
        write_words(directory / "net1.hex", inputs[0])
        write_words(directory / "net2.hex", inputs[1])
        write_words(directory / "expect_net1.hex", model.outputs[0])
        write_words(directory / "expect_net2.hex", model.outputs[1])
        write_words(directory / "expect_registers.hex", model.registers)
        write_words(directory / "expect_memory.hex", model.memory)
        popped = [len(inputs[port]) - len(model.inputs[port]) for port in range(2)]
        write_words(directory / "counts.hex", [len(inputs[0]), len(inputs[1]), popped[0], popped[1],
                                                len(model.outputs[0]), len(model.outputs[1])])
    (output / "list.txt").write_text("".join(f"{name}\n" for name in build_cases()))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    failures = generate(arguments.output)
    for failure in failures:
        print(failure)
    if failures:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
