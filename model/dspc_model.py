"""Transaction-level reference model of the dspc_cluster.

Links are unbounded ordered queues, so the model gives the order of words but
not their timing. Each inbound beat acts after the cluster has settled from the
beats before it, so the bench must wait for the outputs it expects before it
sends a status request or a load that depends on them.
"""

from collections import deque

MASK32 = 0xFFFFFFFF

NORTH, SOUTH, SPINE, OUTER = 0, 1, 2, 3
SIDE_NAMES = ("north", "south", "spine", "outer")

TILE_NAMES = ("w0", "w1", "w2", "w3", "e0", "e1", "e2", "e3")

SWITCH_RESET = 0x00000002
LOAD_SWITCH_NET1 = 0x00010000
LOAD_SWITCH_NET2 = 0x00010001
LOAD_END = 0xFFFFFFFF

STATUS_OCCUPANCY_NET1 = 0x800
STATUS_OCCUPANCY_NET2 = 0x804
STATUS_FULL = 0x808
STATUS_CYCLES = 0x80C

KIND_WORD = 0
KIND_REGISTER_WRITE = 1
KIND_STATUS_REQUEST = 2
KIND_STATUS_REPLY = 3

REG_LOAD = 0x00
REG_DIVIDE = 0x01
REG_TIMEOUT = 0x02

STAT_STATE = 0x00
STAT_DROPPED = 0x01
STAT_SENT = 0x02
STAT_RECEIVED = 0x03
STAT_TIMEOUT = 0x04

FIFO_DEPTH = 32
PC_MASK = 0x7FF
STEP_LIMIT = 2_000_000


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def make_beat(kind, tile, word, address=0):
    return ((kind & 0xF) << 60) | ((address & 0xFF) << 40) | ((tile & 0x7) << 32) | (word & MASK32)


def split_beat(beat):
    return (beat >> 60) & 0xF, (beat >> 32) & 0x7, (beat >> 40) & 0xFF, beat & MASK32


def switch_setting(input_side, output_sides=()):
    mask = 0
    for side in output_sides:
        mask |= 1 << side
    return (input_side & 3) | (mask << 4)


def load_sequence(instructions, switch_net1, switch_net2, order=None):
    """Address and data words of a load; order lists instruction indices."""
    words = []
    indices = range(len(instructions)) if order is None else order
    for index in indices:
        words += [index, instructions[index] & MASK32]
    words += [LOAD_SWITCH_NET1, switch_net1 & MASK32, LOAD_SWITCH_NET2, switch_net2 & MASK32]
    words.append(LOAD_END)
    return words


def divide(dividend, divisor):
    """RISC-V DIV and REM on signed 32-bit values."""
    if divisor == 0:
        return -1, dividend
    if dividend == -(1 << 31) and divisor == -1:
        return dividend, 0
    quotient = abs(dividend) // abs(divisor)
    if (dividend < 0) != (divisor < 0):
        quotient = -quotient
    return quotient, dividend - quotient * divisor


def divide_unsigned(dividend, divisor):
    if divisor == 0:
        return MASK32, dividend
    return dividend // divisor, dividend % divisor


class Stall(Exception):
    pass


class Core:
    """RV32IM core of one tile with the network ports x30 and x31."""

    def __init__(self, tile):
        self.tile = tile
        self.instructions = [0] * 512
        self.data = bytearray(2048)
        self.registers = [0] * 32
        self.pc = 0
        self.halted = False
        self.running = False
        self.cycles = 0
        self.events = 0

    def start(self):
        self.pc = 0
        self.halted = False
        self.running = True
        self.cycles = 0
        self.registers = [0] * 32

    def stop(self):
        self.running = False
        self.halted = False

    def read_data(self, address, size):
        address &= 0xFFF
        if address >= 0x800:
            word = self.tile.status_word(address & ~3)
            shift = 8 * (address & 3)
            return (word >> shift) & ((1 << (8 * size)) - 1)
        address &= ~(size - 1)
        return int.from_bytes(self.data[address:address + size], "little")

    def write_data(self, address, size, value):
        address &= 0xFFF
        if address >= 0x800:
            return
        address &= ~(size - 1)
        self.data[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def step(self):
        """Execute one instruction; raise Stall when a pop would block."""
        word = self.instructions[(self.pc >> 2) & 511]
        opcode = word & 0x7F
        rd = (word >> 7) & 31
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 31
        rs2 = (word >> 20) & 31
        funct7 = word >> 25
        immediate_i = sign_extend(word >> 20, 12)
        immediate_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 31), 12)
        immediate_b = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                                  | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
        immediate_u = word & 0xFFFFF000
        immediate_j = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                                  | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)

        uses = {
            0x33: (True, True, True), 0x13: (True, False, True), 0x03: (True, False, True),
            0x23: (True, True, False), 0x63: (True, True, False), 0x67: (True, False, True),
            0x37: (False, False, True), 0x17: (False, False, True), 0x6F: (False, False, True),
            0x0F: (False, False, False),
        }
        legal = opcode in uses and (word & 3) == 3
        if legal:
            legal = self.is_legal(opcode, funct3, funct7)
        if not legal:
            self.halted = True
            self.running = False
            self.events += 1
            self.tile.drop_inputs()
            return
        uses_rs1, uses_rs2, writes_rd = uses[opcode]

        # network pops
        ports = set()
        if uses_rs1 and rs1 in (30, 31):
            ports.add(rs1)
        if uses_rs2 and rs2 in (30, 31):
            ports.add(rs2)
        for port in ports:
            if not self.tile.can_pop(port - 29):
                raise Stall()
        values = {port: self.tile.pop(port - 29) for port in ports}
        self.events += len(values)

        def source(index):
            if index in values:
                return values[index]
            return self.registers[index] if index else 0

        a = source(rs1) if uses_rs1 else 0
        b = source(rs2) if uses_rs2 else 0
        next_pc = (self.pc + 4) & PC_MASK
        result = None

        if opcode == 0x37:
            result = immediate_u
        elif opcode == 0x17:
            result = (self.pc + immediate_u) & MASK32
        elif opcode == 0x6F:
            result = next_pc
            next_pc = self.pc + immediate_j
        elif opcode == 0x67:
            result = next_pc
            next_pc = a + immediate_i
        elif opcode == 0x63:
            taken = {
                0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                6: a < b, 7: a >= b,
            }[funct3]
            if taken:
                next_pc = self.pc + immediate_b
        elif opcode == 0x03:
            address = (a + immediate_i) & MASK32
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}[funct3]
            value = self.read_data(address, size)
            if funct3 in (0, 1):
                value = sign_extend(value, 8 * size) & MASK32
            result = value
        elif opcode == 0x23:
            address = (a + immediate_s) & MASK32
            self.write_data(address, 1 << funct3, b)
            self.events += 1
        elif opcode == 0x13:
            result = self.alu(funct3, funct7 if funct3 == 5 else 0, a, immediate_i & MASK32,
                              shift_immediate=True)
        elif opcode == 0x33:
            if funct7 == 1:
                result = self.multiply_divide(funct3, a, b)
            else:
                result = self.alu(funct3, funct7, a, b)
        elif opcode == 0x0F:
            pass

        if writes_rd and result is not None:
            result &= MASK32
            if rd in (30, 31):
                self.tile.push(rd - 29, result)
                self.events += 1
            elif rd:
                self.registers[rd] = result
        self.pc = next_pc & PC_MASK & ~3
        self.cycles += 1

    @staticmethod
    def is_legal(opcode, funct3, funct7):
        if opcode == 0x67:
            return funct3 == 0
        if opcode == 0x63:
            return funct3 not in (2, 3)
        if opcode == 0x03:
            return funct3 in (0, 1, 2, 4, 5)
        if opcode == 0x23:
            return funct3 in (0, 1, 2)
        if opcode == 0x13:
            if funct3 == 1:
                return funct7 == 0
            if funct3 == 5:
                return funct7 in (0, 0x20)
            return True
        if opcode == 0x33:
            if funct7 == 1:
                return True
            if funct7 == 0x20:
                return funct3 in (0, 5)
            return funct7 == 0
        if opcode == 0x0F:
            return funct3 in (0, 1)
        return True

    @staticmethod
    def alu(funct3, funct7, a, b, shift_immediate=False):
        shift = b & 31
        if funct3 == 0:
            if funct7 == 0x20 and not shift_immediate:
                return (a - b) & MASK32
            return (a + b) & MASK32
        if funct3 == 1:
            return (a << shift) & MASK32
        if funct3 == 2:
            return int(signed(a) < signed(b))
        if funct3 == 3:
            return int(a < (b & MASK32))
        if funct3 == 4:
            return a ^ b
        if funct3 == 5:
            if funct7 == 0x20:
                return (signed(a) >> shift) & MASK32
            return a >> shift
        if funct3 == 6:
            return a | b
        return a & b

    @staticmethod
    def multiply_divide(funct3, a, b):
        if funct3 == 0:
            return (a * b) & MASK32
        if funct3 == 1:
            return ((signed(a) * signed(b)) >> 32) & MASK32
        if funct3 == 2:
            return ((signed(a) * b) >> 32) & MASK32
        if funct3 == 3:
            return ((a * b) >> 32) & MASK32
        if funct3 == 4:
            return divide(signed(a), signed(b))[0] & MASK32
        if funct3 == 5:
            return divide_unsigned(a, b)[0] & MASK32
        if funct3 == 6:
            return divide(signed(a), signed(b))[1] & MASK32
        return divide_unsigned(a, b)[1] & MASK32


class Tile:
    def __init__(self, cluster, index):
        self.cluster = cluster
        self.index = index
        self.name = TILE_NAMES[index]
        self.core = Core(self)
        self.switch = {1: SWITCH_RESET, 2: SWITCH_RESET}
        self.shadow = {1: SWITCH_RESET, 2: SWITCH_RESET}
        # inbound link queues per network and side; the selected side is the input FIFO
        self.links = {(net, side): deque() for net in (1, 2) for side in range(4)}
        self.loading = False
        self.expect_address = True
        self.load_address = None
        self.spinning = False

    def input_side(self, net):
        if net == 2 and self.loading:
            return SPINE
        return self.switch[net] & 3

    def output_sides(self, net):
        mask = (self.switch[net] >> 4) & 0xF
        return [side for side in range(4) if mask >> side & 1]

    def can_pop(self, net):
        return bool(self.links[(net, self.input_side(net))])

    def pop(self, net):
        return self.links[(net, self.input_side(net))].popleft()

    def occupancy(self, net):
        return min(len(self.links[(net, self.input_side(net))]), FIFO_DEPTH)

    def push(self, net, word):
        for side in self.output_sides(net):
            self.cluster.deliver(self, net, side, word)

    def status_word(self, address):
        if address == STATUS_OCCUPANCY_NET1:
            return self.occupancy(1)
        if address == STATUS_OCCUPANCY_NET2:
            return self.occupancy(2)
        if address == STATUS_FULL:
            value = 0
            for net in (1, 2):
                for side in range(4):
                    if self.cluster.sees_full(self, net, side):
                        value |= 1 << (4 * (net - 1) + side)
            return value
        if address == STATUS_CYCLES:
            return self.core.cycles & MASK32
        return 0

    def drop_inputs(self):
        for net in (1, 2):
            self.links[(net, self.input_side(net))].clear()

    def start_load(self):
        self.loading = True
        self.core.stop()
        self.shadow = dict(self.switch)
        self.links[(2, SPINE)].clear()
        if (self.switch[2] & 3) != SPINE:
            self.links[(2, self.switch[2] & 3)].clear()
        self.expect_address = True
        self.load_address = None

    def run_loader(self):
        progress = False
        queue = self.links[(2, SPINE)]
        while self.loading and queue:
            word = queue.popleft()
            progress = True
            if self.expect_address:
                if word == LOAD_END:
                    self.finish_load()
                    break
                self.load_address = word
                self.expect_address = False
                continue
            address = self.load_address
            if address < 512:
                self.core.instructions[address] = word
            elif address == LOAD_SWITCH_NET1:
                self.shadow[1] = word
            elif address == LOAD_SWITCH_NET2:
                self.shadow[2] = word
            self.expect_address = True
        return progress

    def finish_load(self):
        self.loading = False
        for net in (1, 2):
            self.switch[net] = self.shadow[net]
        self.cluster.divider_applied[self.index] = min(self.cluster.divider_stored[self.index], 2)
        self.core.start()

    def run(self, limit):
        """Run the loader and up to limit instructions; report observable progress.

        A polling loop that pops, pushes and stores nothing counts as no
        progress, so the model stops there until the next beat arrives.
        """
        progress = self.run_loader()
        if self.spinning and not progress:
            return False
        events = self.core.events
        steps = 0
        while self.core.running and steps < limit:
            try:
                self.core.step()
            except Stall:
                break
            steps += 1
        moved = self.core.events != events
        self.spinning = steps >= limit and not moved
        return progress or moved


class Cluster:
    """Eight tiles, the gateway and the cluster edge links."""

    def __init__(self):
        self.tiles = [Tile(self, index) for index in range(8)]
        self.divider_stored = [0] * 8
        self.divider_applied = [0] * 8
        self.timeout = 0
        self.dropped = [0] * 8
        self.sent = [0] * 8
        self.received = [0] * 8
        self.outbound = [[] for _ in range(8)]
        self.replies = []
        self.edge_out = {}
        self.edge_full = {}

    # topology
    def neighbor(self, tile, net, side):
        """Return (tile, side facing back) or ('edge', name) or ('gateway', index)."""
        index = tile.index
        column, row = ("w", index) if index < 4 else ("e", index - 4)
        base = 0 if column == "w" else 4
        if side == NORTH:
            if row == 3:
                return ("edge", f"north{0 if column == 'w' else 1}")
            return (self.tiles[base + row + 1], SOUTH)
        if side == SOUTH:
            if row == 0:
                return ("edge", f"south{0 if column == 'w' else 1}")
            return (self.tiles[base + row - 1], NORTH)
        if side == OUTER:
            return ("edge", f"{'west' if column == 'w' else 'east'}{row}")
        if net == 1:
            return (self.tiles[(index + 4) % 8], SPINE)
        return ("gateway", index)

    def deliver(self, tile, net, side, word):
        target, back = self.neighbor(tile, net, side)
        if target == "edge":
            self.edge_out.setdefault(f"{back}_net{net}", []).append(word)
        elif target == "gateway":
            self.outbound[back].append(word)
            self.received[back] += 1
        elif target.core.halted and target.input_side(net) == back:
            pass
        else:
            target.links[(net, back)].append(word)
            target.spinning = False

    def sees_full(self, tile, net, side):
        target, back = self.neighbor(tile, net, side)
        if target == "edge":
            return self.edge_full.get(f"{back}_net{net}", 0)
        if target == "gateway":
            return 0
        return int(target.input_side(net) != back)

    # cluster edge inputs
    def edge_send(self, link, words):
        """Words from a neighbor cluster on link '<edge><n>_net<k>'."""
        name, net = link.rsplit("_net", 1)
        net = int(net)
        edge, row = name.rstrip("0123456789"), int(name[len(name.rstrip("0123456789")):])
        if edge in ("west", "east"):
            index = row + (0 if edge == "west" else 4)
            side = OUTER
        elif edge == "north":
            index = 3 if row == 0 else 7
            side = NORTH
        else:
            index = 0 if row == 0 else 4
            side = SOUTH
        tile = self.tiles[index]
        if tile.core.halted and tile.input_side(net) == side:
            return
        tile.links[(net, side)].extend(word & MASK32 for word in words)
        tile.spinning = False

    # scheduling
    def settle(self):
        total = 0
        while True:
            progress = False
            for tile in self.tiles:
                if tile.run(5_000):
                    progress = True
            total += 1
            if not progress:
                return
            if total > STEP_LIMIT // 5_000:
                raise RuntimeError("model did not settle; a program may spin forever")

    # gateway
    def beat(self, beat):
        self.settle()
        kind, index, address, word = split_beat(beat)
        tile = self.tiles[index]
        tile.spinning = False
        if kind == KIND_WORD:
            if tile.core.halted:
                self.dropped[index] += 1
            else:
                tile.links[(2, SPINE)].append(word)
                self.sent[index] += 1
        elif kind == KIND_REGISTER_WRITE:
            if address == REG_LOAD:
                tile.start_load()
            elif address == REG_DIVIDE:
                self.divider_stored[index] = word & 3
            elif address == REG_TIMEOUT:
                self.timeout = word & 1
        elif kind == KIND_STATUS_REQUEST:
            value = self.status(index, address)
            self.replies.append(make_beat(KIND_STATUS_REPLY, index, value, address))
        self.settle()

    def status(self, index, address):
        tile = self.tiles[index]
        if address == STAT_STATE:
            return (int(tile.core.halted) << 2) | (self.divider_applied[index] << 4) \
                | (self.divider_stored[index] << 8)
        if address == STAT_DROPPED:
            return self.dropped[index] & MASK32
        if address == STAT_SENT:
            return self.sent[index] & MASK32
        if address == STAT_RECEIVED:
            return self.received[index] & MASK32
        if address == STAT_TIMEOUT:
            return self.timeout
        return 0

    def send_word(self, index, word):
        self.beat(make_beat(KIND_WORD, index, word))

    def send_words(self, index, words):
        for word in words:
            self.send_word(index, word)

    def write_register(self, index, address, value):
        self.beat(make_beat(KIND_REGISTER_WRITE, index, value, address))

    def status_request(self, index, address):
        self.beat(make_beat(KIND_STATUS_REQUEST, index, 0, address))
        return self.replies[-1] & MASK32

    def load(self, index, words):
        self.write_register(index, REG_LOAD, 0)
        self.send_words(index, words)

    def reset(self):
        """rst_cluster_n: tiles stop and their queues empty, memories stay."""
        for tile in self.tiles:
            tile.core.stop()
            tile.loading = False
            tile.switch = {1: SWITCH_RESET, 2: SWITCH_RESET}
            tile.shadow = {1: SWITCH_RESET, 2: SWITCH_RESET}
            for queue in tile.links.values():
                queue.clear()
        self.divider_stored = [0] * 8
        self.divider_applied = [0] * 8
        self.timeout = 0
        self.dropped = [0] * 8
        self.sent = [0] * 8
        self.received = [0] * 8
