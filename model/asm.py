SOURCES = {
    "alu0": 0, "alu1": 1, "logic": 2, "mul": 3, "ls0": 4, "ls1": 5,
    "fma0": 6, "fma1": 7, "rf0": 8, "rf1": 9, "rf2": 10, "rf3": 11,
    "zero": 12, "ldr0": 12, "ldr1": 13, "imm": 14,
}
SOURCE_NAMES = ["alu0", "alu1", "logic", "mul", "ls0", "ls1", "fma0", "fma1",
                "rf0", "rf1", "rf2", "rf3", "zero", "zero", "zero", "-"]
WRITE_SOURCE_NAMES = SOURCE_NAMES[:12] + ["ldr0", "ldr1", "imm", "-"]

SEQ = {"next": 0, "enda": 1, "endb": 2, "ctrl": 3}
ALU_OPS = {
    "add": 0, "sub": 1, "eq0": 2, "lt0": 3, "ltu0": 4, "eq1": 5, "lt1": 6, "ltu1": 7,
    "sel0": 8, "sel1": 9, "max": 10, "min": 11, "mov": 12,
}
LOGIC_OPS = {"and": 0, "or": 1, "xor": 2, "andn": 3, "bsel": 4, "bmerge": 5, "sext8": 6, "sext16": 7}
MUL_OPS = {"mulu": 0, "muls": 1}
FMA_OPS = {"madd": 0, "nmadd": 1, "msub": 2, "nmsub": 3}
LS_OPS = {"ld": 0, "ldr": 1, "ldp": 2, "st": 3}
CTRL_OPS = {
    "nop": 0, "wait": 1, "setf": 2, "clrf": 3, "loopa": 4, "loopb": 5,
    "br": 6, "brt": 7, "brf": 8, "halt": 9,
}

IDLE = 15

# (name, lsb, width) of every field
FIELDS = [
    ("seq", 126, 2),
    ("raddr0", 122, 4), ("raddr1", 118, 4), ("raddr2", 114, 4), ("raddr3", 110, 4),
    ("waddr0", 106, 4), ("wsrc0", 102, 4), ("waddr1", 98, 4), ("wsrc1", 94, 4),
    ("alu0_a", 90, 4), ("alu0_b", 86, 4), ("alu0_op", 82, 4),
    ("alu1_a", 78, 4), ("alu1_b", 74, 4), ("alu1_op", 70, 4),
    ("fma0_a", 66, 4), ("fma0_b", 62, 4), ("fma0_c", 58, 4), ("fma0_op", 56, 2),
    ("fma1_a", 52, 4), ("fma1_b", 48, 4), ("fma1_c", 44, 4), ("fma1_op", 42, 2),
    ("ls0_addr", 38, 4), ("ls0_data", 34, 4), ("ls0_op", 31, 3),
    ("ls1_addr", 27, 4), ("ls1_data", 23, 4), ("ls1_op", 20, 3),
    ("logic_a", 16, 4), ("logic_b", 12, 4), ("logic_op", 9, 3),
    ("mul_a", 5, 4), ("mul_b", 1, 4), ("mul_op", 0, 1),
    ("ctrl_op", 16, 4), ("imm", 0, 16),
]
FIELD_MAP = {name: (lsb, width) for name, lsb, width in FIELDS}
NORMAL_ONLY = ("logic_a", "logic_b", "logic_op", "mul_a", "mul_b", "mul_op")
CONTROL_ONLY = ("ctrl_op", "imm")


def source(value):
    if value is None:
        return IDLE
    if isinstance(value, int):
        return value
    return SOURCES[value]


def opcode(table, value):
    return value if isinstance(value, int) else table[value]


def put(word, name, value):
    lsb, width = FIELD_MAP[name]
    assert 0 <= value < (1 << width), (name, value)
    mask = ((1 << width) - 1) << lsb
    return (word & ~mask) | (value << lsb)


def get(word, name):
    lsb, width = FIELD_MAP[name]
    return (word >> lsb) & ((1 << width) - 1)


def idle_word():
    word = 0
    for name in ("alu0_a", "alu0_b", "alu1_a", "alu1_b",
                 "fma0_a", "fma0_b", "fma0_c", "fma1_a", "fma1_b", "fma1_c",
                 "ls0_addr", "ls0_data", "ls1_addr", "ls1_data",
                 "logic_a", "logic_b", "mul_a", "mul_b", "wsrc0", "wsrc1"):
        word = put(word, name, IDLE)
    return word


IDLE_WORD = idle_word()


def assemble(seq="next", rf=None, w0=None, w1=None, alu0=None, alu1=None,
             fma0=None, fma1=None, ls0=None, ls1=None, logic=None, mul=None,
             ctrl=None, imm=None):
    """Build one 128-bit word.

    rf: up to four read addresses; w0, w1: (register, source); alu: (a, b, op);
    fma: (a, b, c, op); ls: (address, data, op) with data None for loads;
    logic, mul: (a, b, op); ctrl: (op, imm) selects the control format.
    A unit given as None stays idle.
    """
    word = IDLE_WORD
    if ctrl is not None:
        assert logic is None and mul is None, "control format has no logic unit or multiplier"
        seq = "ctrl"
    if imm is not None and ctrl is None:
        ctrl = ("nop", imm)
        seq = "ctrl"
    word = put(word, "seq", SEQ[seq] if isinstance(seq, str) else seq)

    for port, address in enumerate(rf or ()):
        if address is not None:
            word = put(word, "raddr%d" % port, address)
    for port, write in enumerate((w0, w1)):
        if write is not None:
            word = put(word, "waddr%d" % port, write[0])
            word = put(word, "wsrc%d" % port, source(write[1]))

    for unit, fields in (("alu0", alu0), ("alu1", alu1)):
        if fields is not None:
            a, b, op = fields
            word = put(word, unit + "_a", source(a))
            word = put(word, unit + "_b", source(b))
            word = put(word, unit + "_op", opcode(ALU_OPS, op))
    for unit, fields in (("fma0", fma0), ("fma1", fma1)):
        if fields is not None:
            a, b, c, op = fields
            word = put(word, unit + "_a", source(a))
            word = put(word, unit + "_b", source(b))
            word = put(word, unit + "_c", source(c))
            word = put(word, unit + "_op", opcode(FMA_OPS, op))
    for unit, fields in (("ls0", ls0), ("ls1", ls1)):
        if fields is not None:
            address, data, op = fields
            word = put(word, unit + "_addr", source(address))
            word = put(word, unit + "_data", source(data))
            word = put(word, unit + "_op", opcode(LS_OPS, op))

    if ctrl is not None:
        op, value = ctrl
        word = put(word, "ctrl_op", opcode(CTRL_OPS, op))
        word = put(word, "imm", value & 0xFFFF)
    else:
        if logic is not None:
            a, b, op = logic
            word = put(word, "logic_a", source(a))
            word = put(word, "logic_b", source(b))
            word = put(word, "logic_op", opcode(LOGIC_OPS, op))
        if mul is not None:
            a, b, op = mul
            word = put(word, "mul_a", source(a))
            word = put(word, "mul_b", source(b))
            word = put(word, "mul_op", opcode(MUL_OPS, op))
    return word


def decode(word):
    fields = {name: get(word, name) for name, lsb, width in FIELDS}
    control = fields["seq"] == 3
    for name in (CONTROL_ONLY if not control else NORMAL_ONLY):
        del fields[name]
    if control:
        fields["logic_a"] = IDLE
        fields["mul_a"] = IDLE
    else:
        fields["ctrl_op"] = 0
    fields["imm"] = word & 0xFFFF
    return fields


def disassemble(word):
    f = decode(word)
    parts = []
    seq = ("", "enda", "endb", "")[f["seq"]]
    if seq:
        parts.append(seq)
    if f["seq"] == 3:
        name = [k for k, v in CTRL_OPS.items() if v == f["ctrl_op"]]
        parts.append("%s %d" % (name[0] if name else "nop", f["imm"]))
    parts.append("rf %d %d %d %d" % (f["raddr0"], f["raddr1"], f["raddr2"], f["raddr3"]))
    for port in (0, 1):
        if f["wsrc%d" % port] != IDLE:
            parts.append("r%d<-%s" % (f["waddr%d" % port], WRITE_SOURCE_NAMES[f["wsrc%d" % port]]))
    for unit in ("alu0", "alu1"):
        if f[unit + "_a"] != IDLE:
            op = [k for k, v in ALU_OPS.items() if v == f[unit + "_op"]]
            parts.append("%s %s(%s,%s)" % (unit, op[0] if op else "mov", SOURCE_NAMES[f[unit + "_a"]],
                                           SOURCE_NAMES[f[unit + "_b"]]))
    for unit in ("fma0", "fma1"):
        if f[unit + "_a"] != IDLE:
            parts.append("%s %d(%s,%s,%s)" % (unit, f[unit + "_op"], SOURCE_NAMES[f[unit + "_a"]],
                                              SOURCE_NAMES[f[unit + "_b"]], SOURCE_NAMES[f[unit + "_c"]]))
    for unit in ("ls0", "ls1"):
        if f[unit + "_addr"] != IDLE:
            op = ["ld", "ldr", "ldp", "st", "nop", "nop", "nop", "nop"][f[unit + "_op"]]
            parts.append("%s %s[%s]%s" % (unit, op, SOURCE_NAMES[f[unit + "_addr"]],
                                          "=" + SOURCE_NAMES[f[unit + "_data"]] if op == "st" else ""))
    if f["seq"] != 3:
        if f["logic_a"] != IDLE:
            parts.append("logic %d(%s,%s)" % (f["logic_op"], SOURCE_NAMES[f["logic_a"]], SOURCE_NAMES[f["logic_b"]]))
        if f["mul_a"] != IDLE:
            parts.append("mul %d(%s,%s)" % (f["mul_op"], SOURCE_NAMES[f["mul_a"]], SOURCE_NAMES[f["mul_b"]]))
    return "  ".join(parts)
