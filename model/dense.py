import random
import struct
from collections import defaultdict

import asm
from builder import Slot, emit_loop, r
from fma import fma

INPUTS = 16
OUTPUTS = 8
TERMS = INPUTS + 1
HALF = OUTPUTS // 2
PERIOD = HALF + 1
ONE_F32 = 0x3F800000

# registers
X = 12
TWO = 13
ONE = 14
ADDRESS = list(range(OUTPUTS))
W_BASE = 8
X_BASE = 9
HELD = [8, 9, 10, 11]


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


class Layer:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.w = [[f32(rng.gauss(0.0, 0.5)) for i in range(INPUTS)] for o in range(OUTPUTS)]
        self.b = [f32(rng.gauss(0.0, 0.3)) for o in range(OUTPUTS)]
        self.x = [f32(rng.gauss(0.0, 1.0)) for i in range(INPUTS)]

    def weight(self, o, i):
        return self.b[o] if i == INPUTS else self.w[o][i]

    def feature(self, i):
        return ONE_F32 if i == INPUTS else self.x[i]

    def param_image(self):
        # row 4i+k holds the weights of outputs k and k+4 for input i; the bias is input 16
        image = [0] * 512
        for i in range(TERMS):
            for k in range(HALF):
                image[HALF * i + k] = self.weight(k, i) | (self.weight(k + HALF, i) << 32)
        return image

    def input_image(self):
        words = [self.feature(i) for i in range(TERMS)] + [0] * (512 - TERMS)
        return [words[2 * i] | (words[2 * i + 1] << 32) for i in range(256)]

    def expected(self):
        rows = [0] * 256
        for o in range(OUTPUTS):
            acc = 0
            for i in range(TERMS):
                acc = fma(self.weight(o, i), self.feature(i), acc, 0)
            signed = acc - (1 << 32) if acc & 0x80000000 else acc
            rows[o] = acc if signed > 0 else 0
        return rows


def program():
    """y = max(W x + b, 0): FMA 0 takes outputs 0-3, FMA 1 outputs 4-7."""
    slots = defaultdict(Slot)
    head = [asm.assemble(ctrl=("wait", flag)) for flag in (4, 0, 2)]
    setup = [(W_BASE, 0x400), (X_BASE, 0x000), (TWO, 2), (ONE, 1)]
    setup += [(ADDRESS[o], 0x800 + o) for o in range(OUTPUTS)]
    for register, value in setup:
        head.append(asm.assemble(imm=value, w0=(register, "imm")))

    # cycle 0 is the first weight load; the first feature arrives before it
    slots[-3].unit("alu1", r(X_BASE), "zero", "mov")
    slots[-3].unit("alu0", r(W_BASE), "zero", "mov")
    slots[-2].unit("ls1", "alu1", None, "ldr")
    slots[-2].unit("alu1", "alu1", r(ONE), "add")
    slots[0].write(X, "ldr1")
    for i in range(TERMS):
        base = PERIOD * i
        for k in range(HALF):
            t = base + k
            slots[t].unit("ls0", "alu0", None, "ldp")
            slots[t].unit("alu0", "alu0", r(TWO), "add")
            accumulate = "zero" if i == 0 else None
            slots[t + 3].unit("fma0", "ls0", r(X), accumulate or "fma0", "madd")
            slots[t + 3].unit("fma1", "ls1", r(X), accumulate or "fma1", "madd")
        if i + 1 < TERMS:
            slots[base + 4].unit("ls1", "alu1", None, "ldr")
            slots[base + 4].unit("alu1", "alu1", r(ONE), "add")
            slots[base + 6].write(X, "ldr1")

    # relu on the bit patterns and stores
    last = PERIOD * (TERMS - 1)
    for k in range(HALF):
        done = last + k + 8
        slots[done].unit("alu0", "fma0", "zero", "max")
        slots[done].unit("alu1", "fma1", "zero", "max")
        slots[done + 1].unit("ls0", r(ADDRESS[k]), "alu0", "st")
        slots[done + 1].write(HELD[k], "alu1")

    # both ports reach result buffer 0, so port 1 stores after port 0 is done
    for k in range(HALF):
        slots[last + HALF + 9 + k].unit("ls1", r(ADDRESS[k + HALF]), r(HELD[k]), "st")
    end = last + 2 * HALF + 9 + 3

    ordered = [slots[t] for t in range(-3, end)]
    offset = 3
    # the first two terms differ (zero accumulator); the rest repeat
    first = offset + 2 * PERIOD
    count = TERMS - 3
    words = head + emit_loop(ordered, first, PERIOD, count)
    words += [asm.assemble(ctrl=("clrf", 0)), asm.assemble(ctrl=("clrf", 2)),
              asm.assemble(ctrl=("halt", 0))]
    return words + [asm.IDLE_WORD] * (256 - len(words))
