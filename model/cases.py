import asm
import pcc_model


class Case:
    """One program with its memories and how a testbench drives it."""

    def __init__(self, name, ucode, param=None, in0=None, in1=None, flags_start=0,
                 flags_wait=0, description=""):
        self.name = name
        self.ucode = list(ucode) + [asm.IDLE_WORD] * (256 - len(ucode))
        assert len(self.ucode) == 256
        self.param = param or [0] * 512
        self.in0 = in0 or [0] * 256
        self.in1 = in1 or [0] * 256
        self.flags_start = flags_start
        self.flags_wait = flags_wait
        self.description = description


def run_case(case, max_cycles=20000):
    """Run a case on the model the way the testbench does; return the outcome."""
    cluster = pcc_model.Cluster()
    for index, word in enumerate(case.ucode):
        assert cluster.host_write(5, index, word)
    cluster.load_space(2, case.param)
    cluster.load_space(0, case.in0)
    cluster.load_space(1, case.in1)
    cluster.load_space(3, [0] * 256)
    cluster.load_space(4, [0] * 256)
    cluster.set_flags(case.flags_start)
    assert cluster.start()

    waited = False
    while not cluster.done and cluster.t < max_cycles:
        cluster.step()
        if cluster.state == "waiting" and not waited and case.flags_wait:
            waited = True
            cluster.set_flags(case.flags_wait)
    assert cluster.done, "%s did not halt" % case.name

    compare = 0
    results = []
    for buffer in (0, 1):
        if not cluster.owned(pcc_model.FLAG_RES0 + buffer):
            compare |= 1 << buffer
            results.append(cluster.read_space(3 + buffer))
        else:
            results.append([0] * 256)
    stalled = bool(case.flags_wait)
    return {
        "err": cluster.err,
        "flags": cluster.flags,
        "done": int(cluster.done),
        "compare": compare,
        "results": results,
        "halt_cycle": 0 if stalled else cluster.halt_cycle,
        "quiet_cycle": 0 if stalled else cluster.quiet_cycle,
        "errors": cluster.errors,
        "warnings": cluster.warnings,
        "cluster": cluster,
    }
