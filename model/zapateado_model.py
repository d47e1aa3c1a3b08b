# zapateado_dec reference model

from collections import deque

import numpy as np

from filters import h1, h2, h3

T_PASS = 200
K_FIR = 128
K_QUEUE = 131
T_INIT = 1026
BLACKOUT_FIRST = 120
BLACKOUT_LAST = 133
BOUNDARY_SLOT_CYCLE = 1
WZ_BUSY = frozenset((2, 3, 4, 5, 7, 190, 191, 192))
SLOT_CYCLES = 200

# The prediction reads end at slot cycle 5, so the model takes its snapshot
# at the following edge. No impedance write can land between the two,
# because the port is the canceller's in slot cycles 2 to 5.
PREDICT_EDGE = 6
UPDATE_EDGE = 190

DELTA = 1 << 27
P_MAX = 3 << 26
QUEUE_DEPTH = 4
FIFO_DEPTH = 4

C_FULL = {6: 266305, 7: 132104, 8: 65793, 9: 32832,
          10: 16400, 11: 8196, 12: 4097, 13: 2048, 14: 1024, 15: 512}
C_HALF = {6: 132628, 7: 65923, 8: 32864, 9: 16408,
          10: 8198, 11: 4098, 12: 2048, 13: 1024, 14: 512, 15: 256}

# register map
ID = 0x000
CTRL = 0x004
EOG_SEL = 0x008
LAMBDA_M = 0x00C
STATUS = 0x010
BEAT_ERRORS = 0x014
SAMPLE_DROPS = 0x018
P_RESETS = 0x01C
PASS = 0x020
ID_VALUE = 0x5A7D0001
REGISTERS = (ID, CTRL, EOG_SEL, LAMBDA_M, STATUS, BEAT_ERRORS, SAMPLE_DROPS,
             P_RESETS, PASS)

# STATUS bits
BEAT_ERR = 1 << 0
EARLY_VEC = 1 << 1
VEC_DROP = 1 << 2
SAMPLE_DROP = 1 << 3
SAMPLE_HELD = 1 << 4
P_RESET = 1 << 5
CFG_ERR = 1 << 6
SEL_DUP = 1 << 7
SEL_PENDING = 1 << 16

RESET_SEL = (0, 1, 2)
RESET_M = 10

M14 = (1 << 14) - 1
M16 = (1 << 16) - 1
M21 = (1 << 21) - 1
M24 = (1 << 24) - 1
M32 = (1 << 32) - 1
RHO_BITS = 16


def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return top if value > top else -top - 1 if value < -top - 1 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# 16-bit field of each remainder among the 64 of a channel's words 0 to 7, eight a word
RHO_FIELDS = [48 + n if n < 16 else 42 + (n - 16) for n in range(21)]


def lambda_of(m):
    return (1 << 16) - (1 << (16 - m))


def reciprocal(gamma):
    return ((1 << 39) + gamma) // (2 * gamma)


# P entry numbers, row by row over i <= j
P_INDEX = [[0] * 6 for _ in range(6)]
P_PAIRS = []
for _i in range(6):
    for _j in range(_i, 6):
        P_INDEX[_i][_j] = P_INDEX[_j][_i] = len(P_PAIRS)
        P_PAIRS.append((_i, _j))
P_DIAGONAL = [P_INDEX[i][i] for i in range(6)]

# A P state is 42 values: entries 0 to 20, then their remainders rho. A state of 21 entries has rho = 0.
RHO = 21


def p_identity():
    p = [0] * 42
    for index in P_DIAGONAL:
        p[index] = DELTA
    return p


def p_state(p):
    p = list(p)
    if len(p) == RHO:
        p += [0] * RHO
    if len(p) != 2 * RHO:
        raise ValueError(f"a P state holds 21 or 42 values, not {len(p)}")
    return p


def predict_value(w, x):
    return sat(rnd(sum(a * b for a, b in zip(w, x)), 20), 24)


def rls_update(p, w, x, e, m, p_max=P_MAX):
    """Return (P state, w, reset) after one update with error e."""
    p = p_state(p)
    diagonal = [p[index] for index in P_DIAGONAL]

    # check the diagonal
    if min(diagonal) <= 0:
        return p_identity(), list(w), True

    # form pi and q
    pi = [sat(rnd(sum(p[P_INDEX[i][j]] * x[j] for j in range(6)), 23), 32)
          for i in range(6)]
    q = sum(a * b for a, b in zip(x, pi))
    if q < 0:
        return p_identity(), list(w), True

    # form the gain
    gamma = sat(lambda_of(m) + rnd(q, 23), 32)
    r = reciprocal(gamma)
    k = [sat(rnd(r * v, 20), 24) for v in pi]
    w = [sat(wi + rnd(ki * e, 21), 24) for wi, ki in zip(w, k)]

    # subtract and scale the exact values, below the limit only
    below = [value < p_max for value in diagonal]
    full, half = C_FULL[m], C_HALF[m]
    new_p = [0] * 42
    for index, (i, j) in enumerate(P_PAIRS):
        exact = (p[index] << RHO_BITS) + p[RHO + index]
        t = sat(exact - rnd(k[i] * pi[j], 2), 48)
        if below[i] and below[j]:
            scale = full
        elif below[i] or below[j]:
            scale = half
        else:
            scale = 0
        exact = sat(t + rnd(t * scale, 24), 48)
        new_p[index] = sat((exact + (1 << (RHO_BITS - 1))) >> RHO_BITS, 32)
        new_p[RHO + index] = signed(exact, RHO_BITS)
    return new_p, w, False


class Memory:
    def __init__(self, name, depth, width):
        self.name = name
        self.depth = depth
        self.width = width
        self.data = np.zeros(depth, dtype=np.uint64)

    def clear(self):
        self.data[:] = 0

    def read(self, address):
        return int(self.data[address])

    def write(self, address, value, mask=None):
        if mask is None:
            mask = (1 << self.width) - 1
        old = int(self.data[address])
        self.data[address] = (old & ~mask) | (value & mask)


class Carried:
    __slots__ = ("bypass", "restart", "m", "chip", "x", "w", "yhat")

    def __init__(self, bypass=True, restart=False, m=RESET_M, chip=0,
                 x=(0,) * 6, w=(0,) * 6, yhat=0):
        self.bypass = bypass
        self.restart = restart
        self.m = m
        self.chip = chip
        self.x = list(x)
        self.w = list(w)
        self.yhat = yhat


class Core:
    """Memories, datapath and registers of the clk domain."""

    def __init__(self, p_max=P_MAX):
        self.p_max = p_max
        self.cic_mem = [Memory("u_cic_mem0", 256, 32),
                        Memory("u_cic_mem1", 256, 32)]
        self.dl_mem = [Memory(f"u_dl_mem{i}", 1024, 64) for i in range(3)]
        self.p_mem = [Memory("u_p_mem0", 1024, 64),
                      Memory("u_p_mem1", 1024, 64)]
        self.wz_mem = Memory("u_wz_mem", 512, 64)
        self.coverage = None
        self.reset()

    # reset and memory initialization
    def reset(self):
        for memory in (*self.cic_mem, *self.dl_mem, *self.p_mem, self.wz_mem):
            memory.clear()
        for c in range(128):
            self.write_p(c, p_identity())

        self.staged_enable = 0
        self.restart_request = 0
        self.staged_chip = 0
        self.staged_diff = 0
        self.staged_sel = RESET_SEL
        self.staged_m = RESET_M
        self.frame_enable = 0
        self.frame_m = RESET_M
        self.frame_chip = 0
        self.frame_diff = 0
        self.frame_restart = False
        self.active_sel = RESET_SEL
        self.following_sel = RESET_SEL
        self.active_regs = [0, 0, 0]
        self.second_regs = [0, 0, 0]
        self.carried = {c: Carried() for c in range(128)}

        self.status = 0
        self.beat_errors = 0
        self.sample_drops = 0
        self.p_resets = 0
        self.pass_number = 0

    # delay line fields
    @staticmethod
    def dl_read(memory, c, slot):
        word = memory.read(8 * c + slot // 3)
        return signed(word >> (21 * (slot % 3)), 21)

    @staticmethod
    def dl_write(memory, c, slot, value):
        shift = 21 * (slot % 3)
        memory.write(8 * c + slot // 3, (value & M21) << shift, M21 << shift)

    def note(self, stage, channel, taps):
        if self.coverage is not None:
            hits = self.coverage.setdefault((stage, channel), set())
            hits.update(k for k, value in enumerate(taps) if value)

    # one pass of the decimator
    def decimate(self, f, bits):
        s = f & 127

        # integrate every channel
        low = self.cic_mem[0].data[:128].astype(np.int64)
        high = self.cic_mem[1].data[:128].astype(np.int64)
        word = low | (high << 32)
        step = np.array([(bits >> c) & 1 for c in range(128)],
                        dtype=np.int64) * 2 - 1
        i1 = (word + step) & M14
        i2 = ((word >> 14) + i1) & M14
        i3 = ((word >> 28) + i2) & M14
        word = i1 | (i2 << 14) | (i3 << 28)
        self.cic_mem[0].data[:128] = (word & M32).astype(np.uint64)
        self.cic_mem[1].data[:128] = (word >> 32).astype(np.uint64)

        d = None
        for offset in range(0, 128, 16):
            c = (s + offset) & 127

            # run the comb
            state = self.cic_mem[0].read(128 + c) | \
                (self.cic_mem[1].read(128 + c) << 32)
            d1, d2, d3 = state & M14, (state >> 14) & M14, (state >> 28) & M14
            top = int(i3[c])
            c1 = (top - d1) & M14
            c2 = (c1 - d2) & M14
            y0 = signed(c2 - d3, 14)
            state = top | (c1 << 14) | (c2 << 28)
            self.cic_mem[0].write(128 + c, state & M32)
            self.cic_mem[1].write(128 + c, state >> 32)

            # filter by HB1
            position = (f >> 4) & 7
            self.dl_write(self.dl_mem[0], c, position, y0)
            if offset % 32:
                continue
            taps = [self.dl_read(self.dl_mem[0], c, (position - k) & 7)
                    for k in range(7)]
            self.note("hb1", c, [a * b for a, b in zip(h1, taps)])
            y1 = sat(sum(a * b for a, b in zip(h1, taps)) * 4, 21)

            # filter by HB2
            position = (f >> 5) & 15
            self.dl_write(self.dl_mem[0], c, 8 + position, y1)
            if offset % 64:
                continue
            taps = [self.dl_read(self.dl_mem[0], c, 8 + ((position - k) & 15))
                    for k in range(15)]
            self.note("hb2", c, [a * b for a, b in zip(h2, taps)])
            y2 = sat(rnd(sum(a * b for a, b in zip(h2, taps)), 16), 21)

            # store the FIR branch, filter on the even one
            position = (f >> 7) & 15
            if offset == 64:
                self.dl_write(self.dl_mem[2], c, position, y2)
                continue
            self.dl_write(self.dl_mem[1], c, position, y2)
            odd = ((f - 64) >> 7) & 15
            taps = []
            for j in range(14):
                taps.append(self.dl_read(self.dl_mem[1], c,
                                         (position - j) & 15))
                taps.append(self.dl_read(self.dl_mem[2], c, (odd - j) & 15))
            self.note("fir", c, [a * b for a, b in zip(h3, taps)])
            d = sat(rnd(sum(a * b for a, b in zip(h3, taps)), 14), 24)
        return d

    # P words: entries in words 0 to 5, remainders in 16-bit fields of words 5 to 7
    def read_p(self, c):
        fields = []
        for k in range(8):
            for memory in self.p_mem:
                word = memory.read(8 * c + k)
                fields += [(word >> (16 * f)) & M16 for f in range(4)]
        p = [signed(fields[2 * n] | (fields[2 * n + 1] << 16), 32) for n in range(21)]
        return p + [signed(fields[RHO_FIELDS[n]], RHO_BITS) for n in range(21)]

    def write_p(self, c, p):
        p = p_state(p)
        fields = [0] * 64
        for n in range(21):
            fields[2 * n] = p[n] & M16
            fields[2 * n + 1] = (p[n] >> 16) & M16
            fields[RHO_FIELDS[n]] = p[RHO + n] & M16
        for k in range(8):
            for half, memory in enumerate(self.p_mem):
                base = 8 * k + 4 * half
                memory.write(8 * c + k, sum(fields[base + f] << (16 * f) for f in range(4)))

    # weight and impedance words
    def read_w(self, c):
        w = []
        for k in range(3):
            word = self.wz_mem.read(4 * c + k)
            w += [signed(word, 24), signed(word >> 24, 24)]
        return w

    def write_w(self, c, w):
        for k in range(3):
            word = (w[2 * k] & M24) | ((w[2 * k + 1] & M24) << 24)
            self.wz_mem.write(4 * c + k, word, (1 << 48) - 1)

    def read_impedance(self, c):
        word = self.wz_mem.read(4 * c + 3)
        return signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16)

    def write_impedance(self, c, value):
        self.wz_mem.write(4 * c + 3, value & M16, M16)

    # regressor registers
    def take_regressors(self, s, d):
        for i in range(3):
            if self.active_sel[i] == s:
                self.active_regs[i] = d
            if self.following_sel[i] == s:
                self.second_regs[i] = d

    def regressors(self):
        sel = self.active_sel
        g = [0 if sel[i] in sel[:i] else self.active_regs[i]
             for i in range(3)]

        # half the difference of the first two, so that a correlated pair's weak direction is an axis
        if self.frame_diff and sel[1] != sel[0]:
            g[1] = sat(rnd(self.active_regs[1] - self.active_regs[0], 1), 24)
        return g

    # prediction and tap write for channel c
    def predict(self, c):
        w = self.read_w(c)
        newest, tap1, tap2 = self.read_impedance(c)
        self.wz_mem.write(4 * c + 3, ((newest & M16) << 16)
                          | ((tap1 & M16) << 32), M32 << 16)

        x = self.regressors() + [newest << 8, (newest - tap1) << 7,
                                 (tap1 - tap2) << 7]
        bypass = not self.frame_enable or c in self.active_sel
        restart = self.frame_restart
        yhat = 0 if bypass or restart else predict_value(w, x)
        self.carried[c] = Carried(bypass, restart, self.frame_m,
                                  self.frame_chip, x, w, yhat)

    # output and update of channel c
    def output(self, c, d):
        carried = self.carried[c]
        e = sat(d - carried.yhat, 24)
        reset = False
        if not carried.bypass:
            if carried.restart:
                p, w = p_identity(), [0] * 6
            else:
                p, w = self.read_p(c), carried.w
            p, w, reset = rls_update(p, w, carried.x, e, carried.m,
                                     self.p_max)
            self.write_p(c, p)
            self.write_w(c, w)
        word = (carried.chip << 31) | (c << 24) | (e & M24)
        return word, e, reset

    # frame boundary
    def boundary(self):
        restart = False
        if self.following_sel != self.active_sel:
            self.active_sel = self.following_sel
            self.active_regs = list(self.second_regs)
            restart = True
        if self.staged_sel != self.following_sel:
            self.following_sel = self.staged_sel
        if self.following_sel == self.active_sel:
            if self.restart_request or (self.staged_enable
                                        and not self.frame_enable) \
                    or self.staged_diff != self.frame_diff:
                restart = True
            self.frame_enable = self.staged_enable
            self.frame_m = self.staged_m
            self.frame_chip = self.staged_chip
            self.frame_diff = self.staged_diff
            self.restart_request = 0
        self.frame_restart = restart

    # counted events
    def count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, M16))

    def beat_error(self):
        self.status |= BEAT_ERR
        self.count("beat_errors")

    def sample_drop(self):
        self.status |= SAMPLE_DROP
        self.count("sample_drops")

    def p_reset(self):
        self.status |= P_RESET
        self.count("p_resets")

    # register access from the APB side
    def register_write(self, address, data):
        if address == CTRL:
            self.staged_enable = data & 1
            self.restart_request |= (data >> 1) & 1
            self.staged_chip = (data >> 2) & 1
            self.staged_diff = (data >> 3) & 1
        elif address == EOG_SEL:
            sel = (data & 127, (data >> 8) & 127, (data >> 16) & 127)
            self.staged_sel = sel
            if len(set(sel)) < 3:
                self.status |= SEL_DUP
        elif address == LAMBDA_M:
            m = data & 15
            if m < 6:
                m = 6
                self.status |= CFG_ERR
            self.staged_m = m
        elif address == STATUS:
            self.status &= ~(data & 0xFF)
        elif address == BEAT_ERRORS:
            self.beat_errors = 0
        elif address == SAMPLE_DROPS:
            self.sample_drops = 0
        elif address == P_RESETS:
            self.p_resets = 0

    def register_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return (self.staged_enable | (self.restart_request << 1)
                    | (self.staged_chip << 2) | (self.staged_diff << 3))
        if address == EOG_SEL:
            a, b, c = self.staged_sel
            return a | (b << 8) | (c << 16)
        if address == LAMBDA_M:
            return self.staged_m
        if address == STATUS:
            pending = not (self.staged_sel == self.following_sel
                           == self.active_sel)
            return self.status | (SEL_PENDING if pending else 0)
        if address == BEAT_ERRORS:
            return self.beat_errors
        if address == SAMPLE_DROPS:
            return self.sample_drops
        if address == P_RESETS:
            return self.p_resets
        if address == PASS:
            return self.pass_number
        raise ValueError(f"unmapped register {address:#x}")


def register_mapped(paddr):
    return (paddr & 0xFFC) in REGISTERS


class ApbAccess:
    """One APB transfer as the clk domain sees it."""

    def __init__(self, cycle, write, address, data=0, uncertain=False):
        self.cycle = cycle
        self.write = write
        self.address = address
        self.data = data
        self.uncertain = uncertain
        self.restart = None
        self.landing = None
        self.error = None
        self.value = None


class Stimulus:
    def __init__(self):
        self.beats = {}
        self.impedance = []
        self.tready = {}
        self.rst_n = {}
        self.apb = []
        self.end = 0

    def beat(self, cycle, index, bits):
        assert cycle not in self.beats, f"two beats in cycle {cycle}"
        self.beats[cycle] = (index, bits & M32)

    def word(self, cycle, channel, value):
        self.impedance.append((cycle, channel, value))

    def ready(self, cycle, value):
        self.tready[cycle] = value

    def reset(self, cycle, value):
        self.rst_n[cycle] = value

    def apb_write(self, cycle, address, data, uncertain=False):
        access = ApbAccess(cycle, True, address, data, uncertain)
        self.apb.append(access)
        return access

    def apb_read(self, cycle, address):
        access = ApbAccess(cycle, False, address)
        self.apb.append(access)
        return access


class Trace:
    def __init__(self):
        self.lines = []
        self.pass_starts = []
        self.boundaries = []
        self.samples = []
        self.drops = []
        self.held = []
        self.transfers = 0
        self.p_resets = 0


class Block:
    """The ports of zapateado_dec, one clk edge at a time.

    APB transfers land in the clk domain at a nominal cycle, apb_delay
    cycles after they are issued and apb_spacing after the one before.
    """

    def __init__(self, apb_delay=40, apb_spacing=30, apb_ready_lag=12,
                 apply_uncertain=True, p_max=P_MAX, update_edge=UPDATE_EDGE):
        self.update_edge = update_edge
        self.apb_delay = apb_delay
        self.apb_spacing = apb_spacing
        self.apb_ready_lag = apb_ready_lag
        self.apply_uncertain = apply_uncertain
        self.core = Core(p_max)

    def reset_clk(self):
        self.core.reset()
        self.expected_beat = 0
        self.assembly = 0
        self.pending = None
        self.last_start = None
        self.pass_start = None
        self.slots = []
        self.fifo = deque()
        self.queue = deque()
        self.out_valid = 0
        self.out_last = 0
        self.out_data = 0
        self.ready = 0

    # a pass starts at this edge
    def start_pass(self, edge, bits):
        core = self.core
        if self.last_pass is None:
            f = 0
        else:
            f = (self.last_pass + 1) & 2047
        self.last_pass = f
        core.pass_number = f
        self.pass_start = edge
        self.trace.pass_starts.append(edge)
        d = core.decimate(f, bits)
        self.slots.append([edge + K_FIR, f & 127, d, None, False])

    def vector_complete(self, edge, bits):
        core = self.core
        if self.pending is not None:
            core.status |= VEC_DROP
            return
        start = edge + 1
        if self.last_start is not None:
            start = max(start, self.last_start + T_PASS)
        if start > edge + 1:
            core.status |= EARLY_VEC
        self.pending = (start, bits)
        self.last_start = start

    def beat(self, index, bits):
        core = self.core
        if index == self.expected_beat:
            self.assembly |= bits << (32 * index)
            self.expected_beat = (index + 1) & 3
            return index == 3
        core.beat_error()
        if index == 0:
            self.assembly = bits
            self.expected_beat = 1
        else:
            self.assembly = 0
            self.expected_beat = 0
        return False

    def busy(self, cycle):
        for slot in self.slots:
            if cycle - slot[0] in WZ_BUSY:
                return True
        return False

    def blackout(self, cycle):
        start = self.pass_start
        return (start is not None
                and BLACKOUT_FIRST <= cycle - start <= BLACKOUT_LAST)

    def land(self, access, edge):
        core = self.core
        access.landing = edge
        issued = access.cycle
        if not register_mapped(access.address):
            access.error = True
            return

        # A transfer held open by a pclk stop across an rst_n pulse ends with
        # PSLVERR when pclk runs again. A write carried out before the pulse
        # is lost with the reset, so it is left out here.
        if access.restart is not None and any(
                issued < cycle <= access.restart and level == 0
                for cycle, level in self.reset_changes.items()):
            access.error = True
            return
        ready = (not self.in_reset and self.init_end + self.apb_ready_lag
                 <= issued and self.last_reset < issued)
        access.error = not ready
        if not ready:
            return
        address = access.address & 0xFFC
        if access.write:
            if not access.uncertain or self.apply_uncertain:
                core.register_write(address, access.data)
        else:
            access.value = core.register_read(address)

    def run(self, stimulus, trace=None):
        self.trace = trace = trace or Trace()
        core = self.core
        self.in_reset = False
        self.init_end = T_INIT
        self.last_reset = -1
        self.last_pass = None
        self.reset_clk()

        beats = stimulus.beats
        tready_changes = stimulus.tready
        reset_changes = self.reset_changes = stimulus.rst_n
        words = sorted(stimulus.impedance, key=lambda word: word[0])
        word_index = 0

        # schedule the APB landings in file order
        landings = {}
        previous = None
        for access in sorted(stimulus.apb, key=lambda a: a.cycle):
            landing = access.cycle + self.apb_delay
            if previous is not None:
                landing = max(landing, previous + self.apb_spacing)
            landings.setdefault(landing, []).append(access)
            previous = landing

        tready = 1
        last_line = None
        last_ready = None
        last_frame = None
        lines = trace.lines
        for n in range(stimulus.end + 1):

            # apply the inputs of cycle n
            if n in reset_changes:
                if reset_changes[n] == 0:
                    self.in_reset = True
                    self.init_end = float("inf")
                    self.last_reset = n
                    self.last_pass = None
                    self.reset_clk()
                else:
                    self.in_reset = False
                    self.init_end = n + 1 + T_INIT
            if n in tready_changes:
                tready = tready_changes[n]

            # record the outputs of cycle n
            line = (self.out_valid, self.out_last,
                    self.out_data if self.out_valid else None)
            if line != last_line:
                data = self.out_data if self.out_valid else 0
                lines.append((n, f"OUT {self.out_valid} {self.out_last} "
                                 f"{data:08x}"))
                last_line = line
            if self.ready != last_ready:
                lines.append((n, f"READY {self.ready}"))
                last_ready = self.ready
            if self.out_valid and tready:
                trace.transfers += 1
                if self.out_last:
                    if last_frame is not None:
                        lines.append((n, f"FRAME {n - last_frame}"))
                    last_frame = n
            if n == stimulus.end:
                break

            edge = n + 1
            offered = (word_index < len(words)
                       and words[word_index][0] <= n)
            if self.in_reset:
                for access in landings.get(edge, ()):
                    self.land(access, edge)
                continue

            # start a waiting pass
            if self.pending is not None and self.pending[0] == edge:
                bits = self.pending[1]
                self.pending = None
                self.start_pass(edge, bits)

            # slot events
            enqueue = None
            held_check = None
            for slot in self.slots:
                u = edge - slot[0]
                if u == 0:
                    core.take_regressors(slot[1], slot[2])
                    word, e, reset = core.output(slot[1], slot[2])
                    slot[3] = word
                    slot[4] = reset
                    trace.samples.append((edge, slot[1], e))
                elif u == BOUNDARY_SLOT_CYCLE and slot[1] == 127:
                    core.boundary()
                    trace.boundaries.append(edge)
                elif u == K_QUEUE - K_FIR:
                    enqueue = slot
                elif u == K_QUEUE - K_FIR + 1:
                    held_check = slot
                elif u == PREDICT_EDGE:
                    core.predict((slot[1] + 1) & 127)
            if self.slots and edge - self.slots[0][0] >= SLOT_CYCLES:
                self.slots.pop(0)

            # APB transfers landing now
            for access in landings.get(edge, ()):
                self.land(access, edge)

            # P reset events are flagged with the weight write
            for slot in self.slots:
                if edge - slot[0] == self.update_edge and slot[4]:
                    core.p_reset()
                    trace.p_resets += 1

            # output register and queue
            transfer = self.out_valid and tready
            load = (not self.out_valid or tready) and len(self.queue) > 0
            if load:
                word, tag = self.queue.popleft()
                was_valid = self.out_valid
                self.out_valid = 1
                self.out_data = word
                self.out_last = int(((word >> 24) & 127) == 127)
                if held_check is not None and tag == held_check[0] \
                        and not was_valid:
                    lines.append((edge, f"LAT {edge - tag}"))
            elif transfer:
                self.out_valid = 0
            if held_check is not None and any(
                    tag == held_check[0] for _, tag in self.queue):
                core.status |= SAMPLE_HELD
                trace.held.append(edge)
            if enqueue is not None:
                if not load and len(self.queue) == QUEUE_DEPTH:
                    core.sample_drop()
                    trace.drops.append(edge)
                else:
                    self.queue.append((enqueue[3], enqueue[0]))

            # impedance FIFO
            if self.fifo and not self.busy(n):
                channel, value = self.fifo.popleft()
                core.write_impedance(channel, value)
            if offered and self.ready:
                self.fifo.append(words[word_index][1:])
                word_index += 1
            self.ready = int(edge >= self.init_end
                             and not self.blackout(edge)
                             and len(self.fifo) <= FIFO_DEPTH - 2)

            # beats
            if n in beats and edge >= self.init_end:
                index, bits = beats[n]
                if self.beat(index, bits):
                    self.vector_complete(edge, self.assembly)
                    self.assembly = 0
        return trace
