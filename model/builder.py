import asm


class Slot:
    """Operations of one microcode word before ports are allocated.

    Operands are unit names ('alu0', 'logic', 'zero', ...) or ('r', n) for
    register n, which is given a register-file read port. Registers listed in
    `reads` take the first ports in that order, so that an operand can name a
    port directly ('rf0' to 'rf3').
    """

    def __init__(self):
        self.units = {}
        self.writes = []
        self.ctrl = None
        self.imm = None
        self.seq = "next"
        self.notes = []
        self.reads = []

    def unit(self, name, *fields):
        assert name not in self.units, "%s used twice (%s)" % (name, self.notes)
        self.units[name] = fields

    def write(self, register, source):
        self.writes.append((register, source))

    def write_imm(self, register, value):
        assert self.imm is None or self.imm == value
        self.imm = value & 0xFFFF
        self.writes.append((register, "imm"))

    def control(self, op, value=0):
        assert self.ctrl is None and self.imm is None
        self.ctrl = (op, value)

    def merge(self, other):
        for name, fields in other.units.items():
            self.unit(name, *fields)
        for register, source in other.writes:
            self.writes.append((register, source))
        if other.imm is not None:
            assert self.imm is None or self.imm == other.imm
            self.imm = other.imm
        if other.ctrl is not None:
            self.control(*other.ctrl)
        if other.seq != "next":
            self.seq = other.seq
        self.notes += other.notes

    def assemble(self):
        reads = list(self.reads)

        def operand(value):
            if isinstance(value, tuple):
                register = value[1]
                if register not in reads:
                    reads.append(register)
                assert len(reads) <= 4, "more than four register reads: %s" % self.notes
                return "rf%d" % reads.index(register)
            return value

        fields = {}
        for name, values in self.units.items():
            fields[name] = tuple(operand(value) for value in values)

        imm_writes = [w for w in self.writes if w[1] == "imm"]
        other_writes = [w for w in self.writes if w[1] != "imm"]
        assert len(self.writes) <= 2, "more than two register writes: %s" % self.notes
        assert len(imm_writes) <= 1
        ports = [None, None]
        if imm_writes:
            ports[0] = imm_writes[0]
        for write in other_writes:
            register, source = write
            write = (register, operand(source) if isinstance(source, tuple) else source)
            ports[ports.index(None)] = write
        targets = [p[0] for p in ports if p is not None]
        assert len(set(targets)) == len(targets), "two writes to one register: %s" % self.notes

        ctrl = self.ctrl
        if self.imm is not None:
            assert ctrl is None, "immediate write in a control word: %s" % self.notes
            ctrl = ("nop", self.imm)
        seq = self.seq
        if ctrl is not None:
            assert seq == "next", "loop end in a control word: %s" % self.notes
        return asm.assemble(seq=seq, rf=reads, w0=ports[0], w1=ports[1], ctrl=ctrl, **fields)


def word(**kwargs):
    """Shorthand for a word with operands given as in Slot."""
    slot = Slot()
    for name in ("alu0", "alu1", "fma0", "fma1", "ls0", "ls1", "logic", "mul"):
        if name in kwargs:
            slot.unit(name, *kwargs.pop(name))
    for register, source in kwargs.pop("writes", ()):
        if source == "imm":
            slot.write_imm(register, kwargs["imm"])
        else:
            slot.write(register, source)
    kwargs.pop("imm", None)
    if "ctrl" in kwargs:
        slot.control(*kwargs.pop("ctrl"))
    if "seq" in kwargs:
        slot.seq = kwargs.pop("seq")
    assert not kwargs, kwargs
    return slot.assemble()


def r(number):
    return ("r", number)


def emit_loop(slots, first, period, count, loop="a"):
    """Assemble slots, folding `count` identical periods from `first` into a loop.

    The slot before `first` carries the loop set-up and the last slot of the
    first period carries the loop end.
    """
    words = [slot.assemble() for slot in slots]
    periods = [words[first + period * k: first + period * (k + 1)] for k in range(count)]
    assert all(p == periods[0] for p in periods), "loop periods differ"

    setup = slots[first - 1]
    setup.control("loopa" if loop == "a" else "loopb", count)
    head = words[:first - 1] + [setup.assemble()]
    end = slots[first + period - 1]
    end.seq = "enda" if loop == "a" else "endb"
    body = words[first:first + period - 1] + [end.assemble()]
    return head + body + words[first + period * count:]


class Timeline:
    """Slots keyed by cycle, assembled in order from the first to the last used."""

    def __init__(self):
        self.slots = {}

    def at(self, t):
        if t not in self.slots:
            self.slots[t] = Slot()
        return self.slots[t]

    def ordered(self, first=None, last=None):
        first = min(self.slots) if first is None else first
        last = max(self.slots) if last is None else last
        return [self.slots.get(t) or Slot() for t in range(first, last + 1)]

    def words(self, first=None, last=None):
        return [slot.assemble() for slot in self.ordered(first, last)]


def immediates(pairs):
    """One control word per register constant (16 bits, zero-extended)."""
    return [asm.assemble(imm=value, w0=(register, "imm")) for register, value in pairs]


def finish(flags):
    """Give result buffers back and halt, after the load/store pipes are empty."""
    words = [asm.IDLE_WORD] * 3
    words += [asm.assemble(ctrl=("clrf", flag)) for flag in flags]
    return words + [asm.assemble(ctrl=("halt", 0))]
