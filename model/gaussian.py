import math
import random
import struct
from collections import defaultdict
from fractions import Fraction

import asm
from builder import Slot, r
from fma import fma

GAUSSIANS = 10
DIMS = 39
FRAMES = 13
FRAME_CYCLES = GAUSSIANS * DIMS
PARAM_BASE = 0x400
CONST_BASE = PARAM_BASE + 2 * GAUSSIANS * DIMS

# the frame starts at dimension 2 so that the pair loads around a frame
# boundary stay in parameter macro 0 while port 1 reads the constants from macro 1
FIRST_DIM = 2
WRAP_ROUND = DIMS - FIRST_DIM

# register file; port 1 has no free slot for the constants of Gaussians 7 and 8
# between the ten score stores, so those two are held in spare registers
X = 10
C_SPARE = {7: 11, 8: 12}
TWO = 13
STORE_PTR = 14
FEATURE_PTR = 15

LOOP_ROUNDS = WRAP_ROUND - 3
LOOP_FIRST_ROUND = 2


def dim_of_round(m):
    return (m + FIRST_DIM) % DIMS


def frame_events(f, events):
    """Add every operation that belongs to frame f, keyed by absolute cycle."""
    start = FRAME_CYCLES * f

    def add(t, action, note):
        events[t].append((f, action, note))

    for i in range(FRAME_CYCLES):
        m, g = divmod(i, GAUSSIANS)
        t = start + i
        add(t, lambda s: s.unit("ls0", "alu0", None, "ldp"), "ldp")
        if i == 10 * WRAP_ROUND - 1:
            add(t, lambda s: s.unit("alu0", r(X), "zero", "mov"), "alu0 reset")
        else:
            add(t, lambda s: s.unit("alu0", "alu0", r(TWO), "add"), "alu0 step")
        add(t + 3, lambda s: s.unit("fma0", "ls0", "logic", "ls1", "madd"), "fma0")
        source = C_SPARE[g] if m == 0 and g in C_SPARE else g
        add(t + 8, lambda s, source=source: s.unit("fma1", "fma0", "fma0", r(source), "nmadd"), "fma1")
        if m < DIMS - 1:
            add(t + 13, lambda s, g=g: s.write(g, "fma1"), "acc write")
        else:
            add(t + 13, lambda s: s.unit("ls1", "alu1", "fma1", "st"), "store")

    # features: copy into the logic unit each round
    for m in range(DIMS):
        add(start + 10 * m + 2, lambda s: s.unit("logic", r(X), "zero", "or"), "x copy")
        if m == 0:
            load = start - 6
        elif m == 1:
            load = start + 2
        else:
            load = start + 10 * (m - 1) + 8
        add(load, lambda s: s.unit("ls1", "alu1", None, "ldr"), "x load")
        add(load + 2, lambda s: s.write(X, "ldr1"), "x write")

    # port 1 address sequence around the frame start
    add(start - 9, lambda s: s.write_imm(X, CONST_BASE), "const base")
    add(start - 6, lambda s: s.unit("alu1", r(X), "zero", "mov"), "alu1 const base")
    add(start - 6, lambda s: s.write(FEATURE_PTR, "alu1"), "save feature")
    for t in range(start - 5, start + 1):
        add(t, lambda s: s.unit("alu1", "alu1", "mul", "add"), "alu1 const step")
    add(start + 1, lambda s: s.unit("alu1", r(FEATURE_PTR), "mul", "add"), "alu1 x1")
    add(start + 8, lambda s: s.write_imm(9, CONST_BASE + 9), "const 9 address")
    add(start + 12, lambda s: s.unit("alu1", r(9), "zero", "mov"), "alu1 const 9")
    add(start + 13, lambda s: s.unit("alu1", r(FEATURE_PTR), r(TWO), "add"), "alu1 x2")

    # stores of this frame, made in the next frame's first rounds
    next_start = start + FRAME_CYCLES
    add(next_start + 2, lambda s: s.unit("alu1", r(STORE_PTR), "mul", "add"), "alu1 store first")
    for t in range(next_start + 3, next_start + 12):
        add(t, lambda s: s.unit("alu1", "alu1", "mul", "add"), "alu1 store step")
    add(next_start + 12, lambda s: s.write(STORE_PTR, "alu1"), "save store")

    # constants: loaded into the accumulators, 7 and 8 held in spare registers
    for g in range(7):
        add(start + g - 5, lambda s: s.unit("ls1", "alu1", None, "ldr"), "const load")
        add(start + g - 3, lambda s, g=g: s.write(g, "ldr1"), "const write")
    add(start + 13, lambda s: s.unit("ls1", "alu1", None, "ldr"), "const 9 load")
    add(start + 15, lambda s: s.write(9, "ldr1"), "const 9 write")

    # feature address steps, with the wrap to dimension 0 and on to the next frame
    for m in range(1, WRAP_ROUND):
        add(start + 10 * m + 9, lambda s: s.unit("alu1", "alu1", "mul", "add"), "alu1 x step")
    wrap = start + 10 * (WRAP_ROUND - 1)
    add(wrap + 1, lambda s: s.write_imm(X, DIMS), "imm 39")
    add(wrap + 4, lambda s: s.unit("alu1", "alu1", r(X), "sub"), "alu1 wrap")
    add(wrap + 4, lambda s: s.write_imm(X, PARAM_BASE), "param base")
    add(wrap + 13, lambda s: s.write_imm(X, DIMS + 1), "imm 40")
    add(wrap + 19, lambda s: s.unit("alu1", "alu1", r(X), "add"), "alu1 next frame")


def build_events(first, last):
    events = defaultdict(list)
    for f in range(first, last + 1):
        frame_events(f, events)
    return events


def slot_at(events, t, frames):
    slot = Slot()
    for f, action, note in events.get(t, ()):
        if f in frames:
            action(slot)
            slot.notes.append("%s f%d t%d" % (note, f, t))
    return slot


def block_code(buffer):
    """Words of one block on input buffer and result buffer `buffer`."""
    events = build_events(-1, 3)
    start0 = 0
    words = []

    def emit(slot):
        words.append(slot.assemble())

    for flag in (buffer, 2 + buffer):
        words.append(asm.assemble(ctrl=("wait", flag)))

    # prologue: frame 0 only, with the pointers set up
    feature_base = 0x200 * buffer
    result_base = 0x800 + 0x100 * buffer
    init = defaultdict(Slot)
    init[start0 - 11].write_imm(7, feature_base + FIRST_DIM)
    init[start0 - 10].write_imm(STORE_PTR, result_base - 1)
    init[start0 - 8].write_imm(8, PARAM_BASE + 2 * GAUSSIANS * FIRST_DIM)
    init[start0 - 7].unit("alu1", r(7), "zero", "mov")
    init[start0 - 1].unit("alu0", r(8), "zero", "mov")
    prologue_end = start0 + 10 + 8
    for t in range(start0 - 11, prologue_end + 1):
        slot = slot_at(events, t, {0})
        if t in init:
            slot.merge(init[t])
        if t == prologue_end:
            slot.control("loopb", FRAMES)
        emit(slot)

    # frame loop, taken from frame 1 where every neighbour exists. Its last pass
    # also starts a fourteenth frame, whose loads read input words 509 to 511 and
    # are discarded, so that the stores of frame 12 need no separate copy.
    start1 = FRAME_CYCLES
    frames = {0, 1, 2}
    body_first = start1 + 19
    slot = slot_at(events, body_first, frames)
    slot.control("loopa", LOOP_ROUNDS)
    emit(slot)
    round_words = []
    for m in range(LOOP_FIRST_ROUND, LOOP_FIRST_ROUND + LOOP_ROUNDS):
        round_words.append([slot_at(events, start1 + 10 * m + j, frames).assemble() for j in range(10)])
    assert all(words_m == round_words[0] for words_m in round_words), "loop rounds differ"
    for j in range(10):
        slot = slot_at(events, start1 + 10 * LOOP_FIRST_ROUND + j, frames)
        if j == 9:
            slot.seq = "enda"
        emit(slot)
    rest_first = start1 + 10 * (LOOP_FIRST_ROUND + LOOP_ROUNDS)
    rest_last = start1 + FRAME_CYCLES + 18
    for t in range(rest_first, rest_last + 1):
        slot = slot_at(events, t, frames)
        if t == rest_last:
            slot.seq = "endb"
        emit(slot)
    return words


def program():
    words = [asm.assemble(ctrl=("wait", 4))]
    one = 0
    words.append(asm.assemble(imm=2, w0=(TWO, "imm")))
    words.append(asm.assemble(imm=1, w0=(one, "imm")))
    words.append(asm.assemble(imm=CONST_BASE + 7, w0=(C_SPARE[7], "imm")))
    words.append(asm.assemble(imm=CONST_BASE + 8, w0=(C_SPARE[8], "imm")))
    words.append(asm.assemble(rf=(one, C_SPARE[7]), mul=("rf0", "rf0", "mulu"), ls1=("rf1", None, "ldr")))
    words.append(asm.assemble(rf=(C_SPARE[8],), ls1=("rf0", None, "ldr")))
    words.append(asm.assemble(w1=(C_SPARE[7], "ldr1")))
    words.append(asm.assemble(w1=(C_SPARE[8], "ldr1")))

    entry = len(words)
    for buffer in (0, 1):
        words += block_code(buffer)
        drain = [asm.IDLE_WORD, asm.IDLE_WORD]
        if buffer == 1:
            drain[1] = asm.assemble(ctrl=("br", entry))
        words += drain
        words.append(asm.assemble(ctrl=("clrf", buffer)))
        words.append(asm.assemble(ctrl=("clrf", 2 + buffer)))
    assert len(words) <= 256, len(words)
    return words + [asm.IDLE_WORD] * (256 - len(words))


# data preparation

def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def sqrt_truncated(bits):
    """sqrt of a positive FP32 value, truncated to 13 significant bits."""
    value = Fraction(f32_value(bits))
    exponent = 0
    while value * Fraction(4) ** -exponent >= 4:
        exponent += 1
    while value * Fraction(4) ** -exponent < 1:
        exponent -= 1
    scaled = value * Fraction(4) ** -exponent * Fraction(2) ** 24
    root = math.isqrt(scaled.numerator // scaled.denominator)
    result = Fraction(root, 1 << 12) * Fraction(2) ** exponent
    return f32(float(result))


class Model:
    """A set of ten diagonal Gaussians in the program's layout."""

    def __init__(self, seed):
        rng = random.Random(seed)
        self.mu = [[f32(rng.gauss(0.0, 2.0)) for d in range(DIMS)] for g in range(GAUSSIANS)]
        self.var = [[f32(rng.uniform(0.3, 3.0)) for d in range(DIMS)] for g in range(GAUSSIANS)]
        self.w = [[f32(-1.0 / (2.0 * f32_value(v))) for v in row] for row in self.var]
        self.s = [[sqrt_truncated(f32(-f32_value(w))) for w in row] for row in self.w]
        self.r = [[f32(-f32_value(s) * f32_value(m)) for s, m in zip(srow, mrow)]
                  for srow, mrow in zip(self.s, self.mu)]
        self.c = []
        for g in range(GAUSSIANS):
            weight = rng.uniform(0.05, 0.2)
            log_det = sum(math.log(2.0 * math.pi * f32_value(v)) for v in self.var[g])
            self.c.append(f32(math.log(weight) - 0.5 * log_det))

    def param_words(self):
        words = [0] * 1024
        for d in range(DIMS):
            for g in range(GAUSSIANS):
                words[2 * (10 * d + g)] = self.s[g][d]
                words[2 * (10 * d + g) + 1] = self.r[g][d]
        for g in range(GAUSSIANS):
            words[780 + g] = self.c[g]
        return words

    def param_image(self):
        words = self.param_words()
        return [words[2 * i] | (words[2 * i + 1] << 32) for i in range(512)]

    def score_exact(self, x):
        """Bit-exact score in the program's dimension order."""
        scores = []
        for g in range(GAUSSIANS):
            acc = self.c[g]
            for m in range(DIMS):
                d = dim_of_round(m)
                a = fma(self.s[g][d], x[d], self.r[g][d], 0)
                acc = fma(a, a, acc, 1)
            scores.append(acc)
        return scores

    def score_float(self, x):
        """float64 evaluation of the formula, and an error bound for the program."""
        scores = []
        bounds = []
        for g in range(GAUSSIANS):
            total = f32_value(self.c[g])
            bound = 1e-6 * abs(total)
            for d in range(DIMS):
                xv = f32_value(x[d])
                s = f32_value(self.s[g][d])
                a = s * xv + f32_value(self.r[g][d])
                total += f32_value(self.w[g][d]) * (xv - f32_value(self.mu[g][d])) ** 2
                # x and a pass the 13-bit multiplier, s was truncated
                delta_a = s * abs(xv) * 2.0 ** -12 + abs(a) * 2.0 ** -23
                bound += 2.0 * abs(a) * delta_a + delta_a ** 2 + a * a * 2.0 ** -11
                bound += abs(f32_value(self.w[g][d])) * (xv - f32_value(self.mu[g][d])) ** 2 * 2.0 ** -11
                bound += abs(total) * 2.0 ** -23
            scores.append(total)
            bounds.append(bound)
        return scores, bounds


def make_block(model, seed):
    """13 frames drawn near the model's Gaussians; returns (words, image)."""
    rng = random.Random(seed)
    words = []
    for frame in range(FRAMES):
        g = rng.randrange(GAUSSIANS)
        for d in range(DIMS):
            mean = f32_value(model.mu[g][d])
            sigma = math.sqrt(f32_value(model.var[g][d]))
            words.append(f32(rng.gauss(mean, sigma)))
    words += [0] * (512 - len(words))
    image = [words[2 * i] | (words[2 * i + 1] << 32) for i in range(256)]
    return words, image


def expected_results(model, block_words):
    rows = [0] * 256
    for frame in range(FRAMES):
        x = block_words[DIMS * frame: DIMS * (frame + 1)]
        for g, score in enumerate(model.score_exact(x)):
            rows[10 * frame + g] = score
    return rows
