import asm
from builder import Slot, finish, immediates, r
from cases import Case

ONE_HIGH = 0x3F80


def word(build):
    slot = Slot()
    build(slot)
    return slot.assemble()


def fma_then_wait(store):
    program = [asm.assemble(imm=ONE_HIGH, w1=(1, "imm"))]
    program += immediates([(2, 0x800)])
    program.append(asm.IDLE_WORD)
    program.append(word(lambda s: s.unit("fma0", r(1), r(1), r(1), "madd")))
    program.append(asm.assemble(ctrl=("wait", 5)))
    program += [asm.IDLE_WORD] * 3
    if store:
        program.append(word(lambda s: s.unit("ls0", r(2), "fma0", "st")))
    program += finish([2, 5])
    return program


def wait_fma_set():
    return Case("sched/wait_fma_set", fma_then_wait(True), flags_start=0x24,
                description="wait on a set flag with an FMA in flight")


def wait_fma_clear():
    return Case("sched/wait_fma_clear", fma_then_wait(False), flags_start=0x04, flags_wait=0x20,
                description="wait on a clear flag with an FMA in flight")


def clrf_load():
    program = immediates([(1, 0x003), (2, 0x203), (3, 0x800), (4, 0x801)])
    program.append(word(lambda s: s.unit("ls0", r(1), None, "ld")))
    program.append(asm.assemble(ctrl=("clrf", 0)))
    program += [asm.IDLE_WORD]
    program.append(word(lambda s: s.unit("ls0", r(3), "ls0", "st")))
    program += [asm.IDLE_WORD] * 3

    # a load in the clearing word itself
    clear = Slot()
    clear.unit("ls1", r(2), None, "ld")
    clear.control("clrf", 1)
    program.append(clear.assemble())
    program += [asm.IDLE_WORD] * 2
    program.append(word(lambda s: s.unit("ls1", r(4), "ls1", "st")))
    program += finish([2])
    in0 = [0x1111 << 32 | 0xA0A0A0A0] * 256
    in1 = [0x2222 << 32 | 0xB0B0B0B0] * 256
    return Case("sched/clrf_load", program, in0=in0, in1=in1, flags_start=0x07,
                description="clear of an input-buffer flag with a load in flight or in its word")


def setf_owner():
    program = [asm.assemble(ctrl=("setf", 2)), asm.assemble(ctrl=("setf", 4)),
               asm.assemble(ctrl=("setf", 6)), asm.assemble(ctrl=("setf", 7)),
               asm.assemble(ctrl=("clrf", 7)), asm.assemble(ctrl=("halt", 0))]
    return Case("sched/setf_owner", program, flags_start=0x00,
                description="set of owner flags 2 and 4 is refused; software flags 6 and 7 work")


def port_conflict():
    program = immediates([(1, 0x004), (2, 0x006), (3, 0x800), (4, 0x801), (5, 0x802),
                          (6, 0x803), (7, 0x1234), (8, 0x5678)])
    both = Slot()
    both.unit("ls0", r(1), None, "ld")
    both.unit("ls1", r(2), None, "ld")
    program.append(both.assemble())
    program += [asm.IDLE_WORD] * 2
    program.append(word(lambda s: s.unit("ls0", r(3), "ls0", "st")))
    program.append(word(lambda s: s.unit("ls1", r(4), "ls1", "st")))
    stores = Slot()
    stores.unit("ls0", r(5), r(7), "st")
    stores.unit("ls1", r(6), r(8), "st")
    program.append(stores.assemble())
    program += finish([0, 2])
    in0 = [(0x5000 + i) << 32 | (0x4000 + i) for i in range(256)]
    return Case("sched/port_conflict", program, in0=in0, flags_start=0x05,
                description="both ports on input buffer 0, then on result buffer 0, in one cycle")


def not_owned():
    program = immediates([(1, 0x203), (2, 0xA00), (3, 0x004), (4, 0x805), (5, 0x400),
                          (6, 0x900), (7, 0x800), (8, 1), (9, 0x7777)])
    program.append(word(lambda s: s.unit("alu0", r(7), "zero", "mov")))

    def load_and_store(address, kind="ld", lanes=("ls0",)):
        words = [word(lambda s: s.unit("ls0", r(address), None, kind))]
        words += [asm.IDLE_WORD] * 2
        for lane in lanes:
            def store(s, lane=lane):
                s.unit("ls0", "alu0", lane, "st")
                s.unit("alu0", "alu0", r(8), "add")
            words.append(word(store))
        return words

    program += load_and_store(1)
    program += load_and_store(2)
    program.append(word(lambda s: s.unit("ls0", r(3), r(9), "st")))
    program.append(word(lambda s: s.unit("ls1", r(5), r(9), "st")))
    program += load_and_store(3)
    program += load_and_store(4, "ldp", ("ls0", "ls1"))
    program += load_and_store(6)
    program += finish([0, 2])
    in0 = [(0xC000 + i) << 32 | (0xD000 + i) for i in range(256)]
    in1 = [0xEEEEEEEE_EEEEEEEE] * 256
    return Case("sched/not_owned", program, in0=in0, in1=in1, flags_start=0x05,
                description="loads from input buffer 1, an unmapped address, result buffers; "
                            "stores to input buffer 0 and the parameter space")


def delay_slot():
    code = [asm.IDLE_WORD] * 16
    code[0] = asm.assemble(ctrl=("br", 4))
    code[1] = asm.assemble(ctrl=("halt", 0))
    code[2] = asm.assemble(ctrl=("wait", 3))
    code[5] = asm.assemble(ctrl=("br", 9))
    code[6] = asm.assemble(ctrl=("br", 12))
    code[9] = asm.assemble(ctrl=("halt", 0))
    code[12] = asm.assemble(ctrl=("halt", 0))
    return Case("sched/delay_slot", code, flags_start=0x00,
                description="halt, wait and branch in delay slots act as no-ops")


def clrf_param():
    program = immediates([(1, 0x401), (2, 0x800)])
    program.append(word(lambda s: s.unit("ls0", r(1), None, "ld")))
    program += [asm.IDLE_WORD] * 2
    program.append(word(lambda s: s.unit("ls0", r(2), "ls0", "st")))
    program += finish([4, 2])
    param = [0x600DF00D_5EED1234] + [0] * 511
    return Case("sched/clrf_param", program, param=param, flags_start=0x14,
                description="a load from the parameter space, then the space is given back with CLRF 4")


def all_cases():
    return [wait_fma_set(), wait_fma_clear(), clrf_load(), setf_owner(), port_conflict(),
            not_owned(), delay_slot(), clrf_param()]
