import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import dense
import gaussian
import run_gaussian
import sched
import sweep

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")
HEADER = "// python3 model/gen_cases.py"
BLOCKS = 8
STORE_SETS = 4


def write_hex(path, values, digits):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case):
    outcome = cases.run_case(case)
    assert not outcome["warnings"], (case.name, outcome["warnings"])
    folder = os.path.join(OUT, case.name)
    write_hex(os.path.join(folder, "ucode.hex"), case.ucode, 32)
    write_hex(os.path.join(folder, "param.hex"), case.param, 16)
    write_hex(os.path.join(folder, "in0.hex"), case.in0, 16)
    write_hex(os.path.join(folder, "in1.hex"), case.in1, 16)
    write_hex(os.path.join(folder, "res0.hex"), outcome["results"][0], 8)
    write_hex(os.path.join(folder, "res1.hex"), outcome["results"][1], 8)
    control = [case.flags_start, case.flags_wait, outcome["err"], outcome["flags"], outcome["done"],
               outcome["compare"], outcome["halt_cycle"], outcome["quiet_cycle"]]
    write_hex(os.path.join(folder, "case.hex"), control + [0] * 8, 8)
    print("%-22s err %d flags %02x compare %d halt %4d quiet %4d  %s" % (
        case.name, outcome["err"], outcome["flags"], outcome["compare"], outcome["halt_cycle"],
        outcome["quiet_cycle"], "; ".join(e[2] for e in outcome["errors"][:3])))
    return outcome


def dense_case():
    layer = dense.Layer(7)
    case = cases.Case("dense", dense.program(), param=layer.param_image(), in0=layer.input_image(),
                      flags_start=0x15, description="dense layer with relu")
    outcome = write_case(case)
    assert outcome["results"][0] == layer.expected(), "dense results differ from the reference"
    assert outcome["err"] == 0


def print_preparation(model):
    print("gaussian parameters: w = -1/(2 var), s = sqrt(-w) truncated to 13 significant bits,")
    print("r = -s mu rounded to FP32, C = log(weight) - sum log(2 pi var) / 2 as FP32")
    print("   g  d        mu       var          w          s   s bits          r      C")
    for g, d in ((0, 0), (0, 38), (9, 17)):
        print("  %2d %2d %9.5f %9.5f %10.6f %10.6f %08x %10.6f %8.3f" % (
            g, d, gaussian.f32_value(model.mu[g][d]), gaussian.f32_value(model.var[g][d]),
            gaussian.f32_value(model.w[g][d]), gaussian.f32_value(model.s[g][d]), model.s[g][d],
            gaussian.f32_value(model.r[g][d]), gaussian.f32_value(model.c[g])))


def gaussian_cases():
    model = gaussian.Model(1)
    print_preparation(model)
    blocks = [gaussian.make_block(model, 100 + k) for k in range(BLOCKS)]
    results, clrf_cycles, cluster = run_gaussian.run(model, blocks)
    assert cluster.err == 0, cluster.errors
    assert len(results) == BLOCKS

    folder = os.path.join(OUT, "gaussian")
    write_hex(os.path.join(folder, "ucode.hex"), gaussian.program(), 32)
    write_hex(os.path.join(folder, "param.hex"), model.param_image(), 16)
    for k, (words, image) in enumerate(blocks):
        expected = gaussian.expected_results(model, words)
        assert results[k] == expected, "block %d differs from the reference" % k
        write_hex(os.path.join(folder, "in_b%02d.hex" % k), image, 16)
        write_hex(os.path.join(folder, "res_b%02d.hex" % k), results[k], 8)
    write_hex(os.path.join(folder, "cycles.hex"), clrf_cycles, 8)

    per_block = [b - a for a, b in zip(clrf_cycles, clrf_cycles[1:])]
    mean = sum(per_block) / len(per_block) / (gaussian.GAUSSIANS * gaussian.FRAMES)
    print("gaussian: input-buffer CLRF at cycles %s" % clrf_cycles)
    print("gaussian: %s cycles per block, %.2f cycles per score" % (sorted(set(per_block)), mean))

    # parameter store for the fan-out tests
    store = []
    folder = os.path.join(OUT, "store")
    for s in range(STORE_SETS):
        set_model = model if s == 0 else gaussian.Model(1 + s)
        store += set_model.param_words()
        if s == 0:
            scores = results[0]
        else:
            scores, _, check = run_gaussian.run(set_model, blocks[:1])
            scores = scores[0]
            assert check.err == 0
            assert scores == gaussian.expected_results(set_model, blocks[0][0])
        write_hex(os.path.join(folder, "res_set%d.hex" % s), scores, 8)
    write_hex(os.path.join(folder, "store.hex"), store, 8)


def main():
    for case in sweep.all_cases() + sched.all_cases():
        write_case(case)
    dense_case()
    gaussian_cases()


if __name__ == "__main__":
    main()
