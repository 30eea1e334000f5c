"""Stimulus and expected-result programs for the dmap testbench.

A run is described once, here in Python, as a sequence of operations. The
stimulus program drives the ports and the expected program lists every symbol
that must leave, in order, with each outcome that the specification allows.
The reference model computes the expected program from the same operations.
"""

import math
import random

from dmap_model import (
    BLOCK_DATA, BLOCK_LENGTH, Model, ModelError, Outcome, REG_COMMIT, REG_LLR_SCALE, REG_STATUS,
    REGISTER_FIELDS, STATUS_COMMIT_BUSY, register_values, ring_points, rotation, scramble, snr_index,
)

# Stimulus opcodes (128-bit lines, opcode in bits 127:124)
S_END = 0
S_BEAT = 1
S_IDLE = 2
S_APB = 3
S_WAIT_OUT = 4
S_CORE_RESET = 5
S_APB_RESET = 6
S_APB_ABORT = 7
S_LOOP = 8
S_ENDLOOP = 9
S_MARK = 10
S_READY = 11
S_GARBAGE = 12
S_APB_WAIT = 13
S_APB_SYNC = 14
S_INIT_RESET = 15

# APB flags, bits 123:116
APB_WRITE = 1 << 123
APB_BLOCKING = 1 << 122
APB_CHECK_DATA = 1 << 121
APB_CHECK_ERROR = 1 << 120
APB_EXPECT_ERROR = 1 << 119
APB_POLL = 1 << 118
APB_RANGE = 1 << 117
APB_STALLS = 1 << 116

# Marks
MARK_SF1_WINDOW = 1
MARK_SF5_WINDOW = 2
MARK_NO_STALL_ON = 3
MARK_NO_STALL_OFF = 4
MARK_LIVE_START = 5
MARK_LIVE_CHECK = 6
MARK_SF2_WINDOW = 7

# Expected opcodes (64-bit lines, opcode in bits 63:60)
E_END = 0
E_SYM = 1
E_ALT = 2
E_SYNC = 3
E_LOOP = 4
E_ENDLOOP = 5
E_RESET = 6
E_GROUP = 7

PILOT_AMPLITUDE = 283


class Transmitter:
    """One carrier as the equalizer delivers it: frames, pilots, scrambling and noise."""

    def __init__(self, carrier, snr_db, rng, frame_length=None):
        self.carrier = carrier
        self.rng = rng
        self.sigma = PILOT_AMPLITUDE / math.sqrt(10 ** (snr_db / 10)) if snr_db is not None else 0.0
        self.frame_length = frame_length
        self.position = None
        self.need_frame_start = False
        self.pilots_sent = 0
        self.last_pilots = []
        self.pilot_target = None
        self.pilot_fields = []
        self.field = None

    def frame_start(self):
        self.need_frame_start = True

    def set_snr(self, snr_db):
        self.sigma = PILOT_AMPLITUDE / math.sqrt(10 ** (snr_db / 10)) if snr_db is not None else 0.0

    def _pilot_field(self):
        """36 pilots whose noise is scaled so that the block's SNR index is pilot_target."""
        noise = [(self.rng.gauss(0.0, 1.0), self.rng.gauss(0.0, 1.0)) for _ in range(36)]
        if self.pilot_target == 0:
            # index 0 from a field with no signal at all: every pilot has I' + Q' = 0, so S = 0 and U = 0
            return [(PILOT_AMPLITUDE, -PILOT_AMPLITUDE) if k % 2 else (-PILOT_AMPLITUDE, PILOT_AMPLITUDE)
                    for k in range(36)]

        def field(scale):
            return [(max(-2047, min(2047, int(round(PILOT_AMPLITUDE + scale * a)))),
                     max(-2047, min(2047, int(round(PILOT_AMPLITUDE + scale * b))))) for a, b in noise]

        def index(scale):
            pilots = field(scale)
            return snr_index(sum(i + q for i, q in pilots), sum(i * i + q * q for i, q in pilots))

        low, high = 0.0, 2000.0
        for _ in range(60):
            middle = (low + high) / 2
            if index(middle) > self.pilot_target:
                low = middle
            else:
                high = middle
        for scale in (high, low):
            if index(scale) == self.pilot_target:
                return field(scale)
        return field(high)

    def _sample(self, value):
        noisy = value + (self.rng.gauss(0.0, self.sigma) if self.sigma else 0.0)
        return max(-2047, min(2047, int(round(noisy))))

    def _copy(self, index, di, dq):
        if self.need_frame_start or self.position is None:
            frame_start = True
            position = 0
        else:
            frame_start = False
            position = self.position + 1
        self.need_frame_start = False
        self.position = position
        i, q = scramble(di, dq, rotation(position))
        return (self.carrier, int(frame_start), index, i, q)

    def next_offset(self):
        if self.need_frame_start or self.position is None:
            return 0
        position = self.position + 1
        if self.frame_length is not None and position >= self.frame_length:
            return 0
        return position % BLOCK_LENGTH

    def emit(self, index, point):
        """Copies for one data symbol: pilots first when the frame is at its pilot field."""
        copies = []
        while True:
            if (self.frame_length is not None and self.position is not None
                    and not self.need_frame_start and self.position + 1 >= self.frame_length):
                self.need_frame_start = True
            offset = self.next_offset()
            if offset >= BLOCK_DATA:
                if offset == BLOCK_DATA:
                    self.last_pilots = []
                    given = self.pilot_fields.pop(0) if self.pilot_fields else None
                    if given is not None:
                        self.field = given
                    else:
                        self.field = self._pilot_field() if self.pilot_target is not None else None
                if self.field is not None:
                    pilot = self.field[offset - BLOCK_DATA]
                else:
                    pilot = (self._sample(PILOT_AMPLITUDE), self._sample(PILOT_AMPLITUDE))
                self.last_pilots.append(pilot)
                copies.append(self._copy(index, *pilot))
                self.pilots_sent += 1
                continue
            copies.append(self._copy(index, self._sample(point[0]), self._sample(point[1])))
            return copies

    def pilot_field(self, count, amplitude, index):
        """Part of a pilot field with a given amplitude, for a frame cut short inside it."""
        copies = []
        for _ in range(count):
            if self.next_offset() < BLOCK_DATA:
                raise ValueError("carrier %d is not at its pilot field" % self.carrier)
            copies.append(self._copy(index, self._sample(amplitude), self._sample(amplitude)))
        return copies


def encode_copy(copy):
    if copy is None:
        return 0
    carrier, frame_start, index, i, q = copy
    return ((1 << 44) | (frame_start << 43) | ((carrier & 7) << 40) | ((index & 0xFFFF) << 24)
            | ((i & 0xFFF) << 12) | (q & 0xFFF))


class Scenario:
    """Builds one run: stimulus program, reference model and expected program."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Model()
        self.stim = []
        self.syncs = 0
        self.resets = 0
        self.shadow = {address: default for address, (_, default) in REGISTER_FIELDS.items()}
        self.labels = {}
        self.guard = None
        self.loop_depth = 0
        self.expected_extra = []
        self.groups = {}
        self.notes = []
        self.beats = 0

    # program words
    def op(self, opcode, payload=0):
        self.stim.append((opcode << 124) | payload)

    # resets
    def init_reset(self, core_cycles, apb_cycles):
        self.op(S_INIT_RESET, (apb_cycles << 16) | core_cycles)

    def core_reset(self, cycles=4, jitter=0):
        self.resets += 1
        self.op(S_CORE_RESET, (jitter << 32) | (self.resets << 16) | cycles)
        self.model.core_reset(self.resets)
        self.guard = None

    def apb_reset(self, cycles=4, blocking=False, jitter=0):
        self.op(S_APB_RESET, (jitter << 24) | (int(blocking) << 16) | cycles)
        self.shadow = {address: default for address, (_, default) in REGISTER_FIELDS.items()}

    def apb_abort(self, address, after, cycles=4, write_data=None):
        write = APB_WRITE | ((write_data & 0xFFFFFFFF) << 64) if write_data is not None else 0
        self.op(S_APB_ABORT, write | (address << 96) | (after << 16) | cycles)
        self.shadow = {address: default for address, (_, default) in REGISTER_FIELDS.items()}

    # register bus
    def apb_write(self, address, data, blocking=False, expect_error=False, check_error=True):
        flags = APB_WRITE | (APB_BLOCKING if blocking else 0)
        if check_error:
            flags |= APB_CHECK_ERROR | (APB_EXPECT_ERROR if expect_error else 0)
        self.op(S_APB, flags | (address << 96) | ((data & 0xFFFFFFFF) << 64))
        if not expect_error and address in REGISTER_FIELDS:
            self.shadow[address] = data & REGISTER_FIELDS[address][0]

    def apb_read(self, address, expected=None, mask=0xFFFFFFFF, expect_error=False, check_error=True,
                 blocking=False):
        flags = APB_BLOCKING if blocking else 0
        if expected is not None:
            flags |= APB_CHECK_DATA
        if check_error:
            flags |= APB_CHECK_ERROR | (APB_EXPECT_ERROR if expect_error else 0)
        self.op(S_APB, flags | (address << 96) | ((mask & 0xFFFFFFFF) << 32) | ((expected or 0) & 0xFFFFFFFF))

    def apb_poll(self, address, mask, value, blocking=True):
        flags = APB_POLL | (APB_BLOCKING if blocking else 0)
        self.op(S_APB, flags | (address << 96) | (mask << 32) | value)

    def apb_range(self, address, low, high):
        self.op(S_APB, APB_RANGE | APB_BLOCKING | APB_CHECK_ERROR | (address << 96)
                | ((low & 0xFFFFFFFF) << 32) | (high & 0xFFFFFFFF))

    def apb_stalls(self):
        self.op(S_APB, APB_STALLS | APB_BLOCKING | APB_CHECK_ERROR | (0x210 << 96))

    def apb_wait(self, cycles):
        self.op(S_APB_WAIT, cycles)

    def apb_sync(self):
        self.op(S_APB_SYNC)
        if self.guard is not None and self.guard[1] is None:
            self.guard = (self.guard[0], self.beats + 24)

    def write_shadow(self, config, activation=0, blocking=False):
        for address, value in register_values(config, activation):
            if self.shadow.get(address) != value:
                self.apb_write(address, value, blocking=blocking)

    def commit_now(self, config, wait=True):
        """Commit while the pointer has no value or nothing is in flight: it takes effect at once.
        The activation index is put behind the pointer. Without wait, the stream goes on 24 cycles
        after the commit write, before the new point table can be ready."""
        behind = (self.model.ceiling - 1024) & 0xFFFF if self.model.ceiling is not None else 0
        self.write_shadow(config, behind)
        self.apb_poll(REG_STATUS, STATUS_COMMIT_BUSY, 0)
        self.apb_write(REG_COMMIT, 1, blocking=True)

        # the shadow registers are held from the request until the acknowledge falls
        self.apb_write(REG_LLR_SCALE, config.llr_scale ^ 0x5A, expect_error=True)
        self.apb_read(REG_LLR_SCALE, config.llr_scale)
        if wait:
            self.apb_poll(REG_STATUS, STATUS_COMMIT_BUSY, 0)
        else:
            self.idle(24)
        self.model.commit(config, None)

    def commit_at(self, config, activation):
        """Commit under traffic at an absolute activation index. Copies at or after it must wait
        for apb_sync() and a few beats more."""
        self.write_shadow(config, activation)
        self.apb_write(REG_COMMIT, 1)
        self.model.commit(config, activation)
        self.guard = (activation, None)

    # symbol stream
    def point(self, index, config=None):
        config = config or self.model.config_for(index)
        key = (index, config.modulation, tuple(config.radius), tuple(config.phase))
        if key not in self.labels:
            rings = ring_points(config)
            ring = self.rng.randrange(len(rings))
            self.labels[key] = rings[ring][self.rng.randrange(len(rings[ring]))]
        return self.labels[key]

    def beat(self, copy0, copy1=None):
        for copy in (copy0, copy1):
            if copy is not None and self.guard is not None:
                activation, safe = self.guard
                if copy[2] >= activation and (safe is None or self.beats < safe):
                    raise ModelError("%s: copy %d passes activation %d before the commit landed"
                                     % (self.name, copy[2], activation))
        if self.guard is not None and self.guard[1] is not None and self.beats >= self.guard[1]:
            self.guard = None
        self.op(S_BEAT, (encode_copy(copy1) << 45) | encode_copy(copy0))
        if self.loop_depth == 0:
            self.model.beat_copies([c for c in (copy0, copy1) if c is not None])
        self.beats += 1

    def beat_manual(self, copy0, copy1=None):
        """A beat whose outcome the scenario works out itself."""
        self.op(S_BEAT, (encode_copy(copy1) << 45) | encode_copy(copy0))
        self.beats += 1

    def lanes(self, lane0, lane1, skew=0):
        """Two copy lists side by side, lane 1 starting skew beats later."""
        total = max(len(lane0), len(lane1) + skew)
        for t in range(total):
            c0 = lane0[t] if t < len(lane0) else None
            c1 = lane1[t - skew] if 0 <= t - skew < len(lane1) else None
            if c0 is None and c1 is not None:
                c0, c1 = c1, None
            if c0 is None:
                self.idle(1)
            else:
                self.beat(c0, c1)

    def pack(self, copies):
        """Copies two to a beat, in order."""
        for k in range(0, len(copies), 2):
            self.beat(copies[k], copies[k + 1] if k + 1 < len(copies) else None)

    def idle(self, cycles):
        if cycles <= 0:
            return
        self.op(S_IDLE, cycles)
        if self.loop_depth == 0:
            self.model.idle(cycles)
        self.beats += cycles

    def loop(self, count, step, beats):
        """Repeat a list of beats count times, adding step to every index each time."""
        self.op(S_LOOP, (step << 32) | count)
        self.loop_depth += 1
        for copy0, copy1 in beats:
            self.beat(copy0, copy1)
        self.loop_depth -= 1
        self.op(S_ENDLOOP)
        for k in range(count):
            for copy0, copy1 in beats:
                shifted = [None if c is None else (c[0], c[1], c[2] + k * step, c[3], c[4])
                           for c in (copy0, copy1)]
                self.model.beat_copies([c for c in shifted if c is not None])
        self.beats += (count - 1) * len(beats)

    # output side
    def wait_out(self, timeout=200000):
        self.syncs += 1
        self.op(S_WAIT_OUT, (timeout << 16) | self.syncs)
        self.model.sync(self.syncs)

    def ready(self, mode, percent=100, pause=0):
        """llr_ready pattern, after pause cycles of llr_ready low from now."""
        self.op(S_READY, (pause << 16) | (percent << 8) | mode)

    def garbage(self, enable):
        self.op(S_GARBAGE, int(enable))

    def mark(self, kind, window=0, phase=0, threshold=0):
        self.op(S_MARK, (threshold << 48) | (window << 16) | (phase << 8) | kind)

    def group(self):
        self.model.outputs.append(("group",))

    def check_counters(self, stalls=True):
        """Wait for every output, let the snapshot renew, then read the counters."""
        self.wait_out()
        self.apb_wait(24)
        self.apb_sync()
        counters = self.model.counters
        self.apb_range(0x200, *counters["late"])
        self.apb_range(0x204, *counters["early"])
        self.apb_range(0x208, *counters["forced"])
        self.apb_range(0x20C, *counters["erased"])
        if stalls:
            self.apb_stalls()

    def finish(self, timeout=200000):
        self.syncs += 1
        self.op(S_WAIT_OUT, (timeout << 16) | self.syncs)
        self.model.finish(self.syncs)
        self.op(S_END)

    # files
    def expected_lines(self):
        lines = []
        for item in self.model.outputs:
            if isinstance(item, Outcome):
                alternatives = []
                for word in item.alternatives:
                    if item.group or word not in alternatives:
                        alternatives.append(word)
                if len(alternatives) > 8:
                    raise ModelError("symbol %d has %d outcomes" % (item.index, len(alternatives)))
                lines.append((E_SYM << 60) | (int(item.group) << 59) | ((len(alternatives) - 1) << 56)
                             | ((item.index & 0xFFFF) << 32) | alternatives[0])
                for word in alternatives[1:]:
                    lines.append((E_ALT << 60) | word)
            elif item[0] == "sync":
                lines.append((E_SYNC << 60) | item[1])
            elif item[0] == "reset":
                lines.append((E_RESET << 60) | item[1])
            elif item[0] == "group":
                lines.append(E_GROUP << 60)
        return lines

    def symbol_count(self):
        return sum(1 for item in self.model.outputs if isinstance(item, Outcome))


def compress_expected(lines, period):
    """Fold runs of whole periods of plain symbol lines (index stepping by period) into loops."""
    out = []
    k = 0
    n = len(lines)
    index_field = 0xFFFF << 32

    def same(a, b):
        if (a >> 60) != E_SYM or (b >> 60) != E_SYM:
            return False
        step_ok = ((((a >> 32) & 0xFFFF) + period) & 0xFFFF) == ((b >> 32) & 0xFFFF)
        return step_ok and (a & ~index_field) == (b & ~index_field)

    while k < n:
        repeats = 0
        while (k + (repeats + 2) * period <= n
               and all(same(lines[k + repeats * period + j], lines[k + (repeats + 1) * period + j])
                       for j in range(period))):
            repeats += 1
        if repeats >= 1:
            out.append((E_LOOP << 60) | (period << 32) | (repeats + 1))
            out.extend(lines[k:k + period])
            out.append(E_ENDLOOP << 60)
            k += (repeats + 1) * period
        else:
            out.append(lines[k])
            k += 1
    return out


def write_hex(path, words, digits, header):
    """One word a line, turned so that the opcode is the lowest hex digit and leading zeros drop."""
    bits = 4 * digits
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for word in words:
            handle.write("%x\n" % (((word << 4) | (word >> (bits - 4))) & mask))
