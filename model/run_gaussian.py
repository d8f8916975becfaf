import sys

import gaussian
import pcc_model


def run(model, blocks, program=None, max_cycles=None, verbose=False):
    """Score `blocks` (list of (words, image)) with the host refilling buffers.

    Returns (result images per block, cycle of each input-buffer CLRF, cluster).
    """
    cluster = pcc_model.Cluster()
    for index, word in enumerate(program or gaussian.program()):
        cluster.host_write(5, index, word)
    cluster.load_space(2, model.param_image())
    for buffer in (0, 1):
        cluster.load_space(3 + buffer, [0] * 256)
    for buffer in range(min(2, len(blocks))):
        cluster.load_space(buffer, blocks[buffer][1])
    cluster.set_flags(0x10 | 0x5 | (0xA if len(blocks) > 1 else 0))
    cluster.start()

    results = []
    clrf_cycles = []
    next_block = 2
    seen = 0
    limit = max_cycles or (len(blocks) + 1) * 5400
    while len(results) < len(blocks) and cluster.t < limit:
        cluster.step()
        while seen < len(cluster.clrf_log):
            cycle, flag = cluster.clrf_log[seen]
            seen += 1
            if flag in (0, 1):
                clrf_cycles.append(cycle)
            if flag in (2, 3):
                buffer = flag - 2
                results.append(cluster.read_space(3 + buffer))
                if next_block < len(blocks):
                    assert not cluster.owned(buffer)
                    cluster.load_space(buffer, blocks[next_block][1])
                    cluster.load_space(3 + buffer, [0] * 256)
                    cluster.set_flags((1 << buffer) | (4 << buffer))
                    next_block += 1
        if cluster.errors:
            break
    return results, clrf_cycles, cluster


def main():
    model = gaussian.Model(1)
    blocks = [gaussian.make_block(model, 100 + k) for k in range(int(sys.argv[1]) if len(sys.argv) > 1 else 2)]
    results, cycles, cluster = run(model, blocks)
    print("errors", cluster.errors[:5], "err", cluster.err)
    print("clrf cycles", cycles)
    for k, result in enumerate(results):
        expected = gaussian.expected_results(model, blocks[k][0])
        bad = [i for i in range(256) if result[i] != expected[i]]
        print("block", k, "mismatches", len(bad), bad[:12])
        if bad:
            for i in bad[:5]:
                print("  row %d got %08x expected %08x" % (i, result[i], expected[i]))


if __name__ == "__main__":
    main()
