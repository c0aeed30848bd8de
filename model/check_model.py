#!/usr/bin/env python3
# Falcon-SISO model cross-check

import argparse
import os
import sys

import falcon_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def field(word, low, width):
    return signed(word >> low, width)


def complex_multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


class BruteForce:

    def __init__(self, bm_shift, sm_width):
        self.bm_shift = bm_shift
        self.sm_width = sm_width
        self.bound = (((1 << (sm_width - 1)) - 1) // 4 - 32) // 6
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        if self.failures <= 10:
            print("  mismatch: %s" % message)

    # Path correlation of one antenna over the step's two bits

    def path(self, h, samples, u, bits):
        total = 0
        for k in range(2):
            symbol = bits[k] ^ (u & 1)
            turn = ((1, 0), (0, -1), (-1, 0), (0, 1))[u]
            for n in range(2):
                product = complex_multiply((h[0], -h[1]), samples[k][n])
                y = (product[0] >> 6, product[1] >> 6)
                rotated = complex_multiply(turn, y)
                expected = model.WAVEFORM[symbol][n]
                total += rotated[0] * expected[0] + rotated[1] * expected[1]
            u = (u + symbol) % 4
        return total

    # Sent waveform of one antenna as complex values, four per step

    @staticmethod
    def sent(u, bits):
        values = []
        for bit in bits:
            symbol = bit ^ (u & 1)
            turn = ((1, 0), (0, 1), (-1, 0), (0, -1))[u]
            for n in range(2):
                values.append(complex_multiply(turn, model.WAVEFORM[symbol][n]))
            u = (u + symbol) % 4
        return values

    def cross(self, h1, h2, last1, last2, b0, b1):
        c = complex_multiply(h1, (h2[0], -h2[1]))
        total = 0
        for s1, s2 in zip(self.sent(last1, (b0, b1)), self.sent(last2, (1 - b1, b0))):
            v = complex_multiply(s1, (s2[0], -s2[1]))
            total += complex_multiply(c, v)[0]
        value = (-total + (1 << (10 + self.bm_shift))) >> (11 + self.bm_shift)
        return max(-self.bound, min(self.bound, value))

    def cross_table(self, h1, h2):
        return [self.cross(h1, h2, i >> 3, (i >> 2) & 1, (i >> 1) & 1, i & 1) for i in range(16)]

    def component(self, h, samples, last, bits):
        value = (self.path(h, samples, last, bits) + (1 << (self.bm_shift - 1))) >> self.bm_shift
        return max(-self.bound, min(self.bound, value))

    def branches(self, h1, h2, cross, samples, la0, la1):
        table = []
        for s in range(16):
            u1 = s >> 2
            u2 = s & 3
            for b0 in (0, 1):
                for b1 in (0, 1):
                    bits1 = (b0, b1)
                    bits2 = (1 - b1, b0)
                    value = self.component(h1, samples, u1 & 1, bits1)
                    if u1 >= 2:
                        value = -value
                    other = self.component(h2, samples, u2 & 1, bits2)
                    if u2 >= 2:
                        other = -other
                    value += other + b0 * (la0 >> 1) + b1 * (la1 >> 1)
                    term = cross[8 * (u1 & 1) + 4 * (u2 & 1) + 2 * b0 + b1]
                    if (u1 >= 2) != (u2 >= 2):
                        term = -term
                    value += term

                    # Follow both antennas through the step
                    v1 = u1
                    v2 = u2
                    for a1, a2 in zip(bits1, bits2):
                        v1 = (v1 + (a1 ^ (v1 & 1))) % 4
                        v2 = (v2 + (a2 ^ (v2 & 1))) % 4
                    table.append((s, b0, b1, 4 * v1 + v2, value))
        return table

    def unpack(self, word):
        return [(word >> (self.sm_width * s)) & ((1 << self.sm_width) - 1) for s in range(16)]

    def forward(self, alpha, table):
        base = alpha[0]
        relative = [signed(value - base, self.sm_width) for value in alpha]
        best = [None] * 16
        for s, b0, b1, target, value in table:
            candidate = relative[s] + value
            if best[target] is None or candidate > best[target]:
                best[target] = candidate
        return [(base + value) % (1 << self.sm_width) for value in best]

    def backward(self, beta, table):
        base = beta[0]
        relative = [signed(value - base, self.sm_width) for value in beta]
        best = [None] * 16
        for s, b0, b1, target, value in table:
            candidate = value + relative[target]
            if best[s] is None or candidate > best[s]:
                best[s] = candidate
        return [(base + value) % (1 << self.sm_width) for value in best]

    def extrinsic(self, alpha, beta, table, la0, la1, clip=False):
        alpha_relative = [signed(value - alpha[0], self.sm_width) for value in alpha]
        beta_relative = [signed(value - beta[0], self.sm_width) for value in beta]
        sums = [(b0, b1, alpha_relative[s] + value + beta_relative[target]) for s, b0, b1, target, value in table]
        results = []
        for j, apriori in ((0, la0), (1, la1)):
            one = max(total for b0, b1, total in sums if (b0, b1)[j] == 1)
            zero = max(total for b0, b1, total in sums if (b0, b1)[j] == 0)
            value = max(-32, min(31, one - zero - (apriori >> 1)))
            if clip:
                value = max(-8, min(7, value))
            results.append(value)
        return (results[0] & 63) | (results[1] & 63) << 6


def load_case(folder):
    config = read_hex(os.path.join(folder, "cfg.hex"))
    samples = read_hex(os.path.join(folder, "smp.hex"))
    apriori = read_hex(os.path.join(folder, "apr.hex"))
    extrinsic = read_hex(os.path.join(folder, "ext.hex"))
    clipped = read_hex(os.path.join(folder, "ext_clip.hex"))
    cross = read_hex(os.path.join(folder, "cross.hex"))
    return config, samples, apriori, extrinsic, clipped, cross


def block_inputs(samples, apriori, block):
    beats = samples[2049 * block:2049 * (block + 1)]
    header = beats[0]
    if header >> 32 != 1 or any(beat >> 32 for beat in beats[1:]):
        raise model.ModelError("sample framing of block %d" % block)
    h1 = (field(header, 0, 8), field(header, 8, 8))
    h2 = (field(header, 16, 8), field(header, 24, 8))
    bits = []
    for beat in beats[1:]:
        bits.append(((field(beat, 0, 8), field(beat, 8, 8)), (field(beat, 16, 8), field(beat, 24, 8))))

    # Unpack the a-priori beats of passes 2 to 4
    passes = [[0] * model.BITS]
    for number in range(3):
        values = [None] * model.BITS
        offset = 1536 * block + 512 * number
        for index in range(512):
            beat = apriori[offset + index]
            w = index // 64
            t = 128 * w + 127 - 2 * (index % 64)
            for k, bit in enumerate((2 * t, 2 * t + 1, 2 * t - 2, 2 * t - 1)):
                values[bit] = field(beat, 6 * k, 6)
        passes.append(values)
    return h1, h2, bits, passes


def extrinsic_words(record):
    return [(record.extrinsic[2 * t] & 63) | (record.extrinsic[2 * t + 1] & 63) << 6 for t in range(model.STEPS)]


def model_traces(config, h1, h2, bits, passes):
    detector = model.Detector(config[1], config[2])
    clip_detector = model.Detector(config[1], config[2], ext_clip=True)
    records = detector.replay_block(h1, h2, bits, passes)
    clip_records = clip_detector.replay_block(h1, h2, bits, passes)
    traces = []
    for record, clip_record in zip(records, clip_records):
        traces.append({
            "cross": [detector.cross_word(record.cross)],
            "bm": record.bm_words,
            "alpha": [detector.pack(pair[0]) for pair in record.alpha],
            "beta": [detector.pack(pair[0]) for pair in record.beta],
            "ext": extrinsic_words(record),
            "bnd": [detector.pack(record.boundary[w][0]) for w in range(1, 8)],
            "clip_bm": clip_record.bm_words,
            "clip_alpha": [detector.pack(pair[0]) for pair in clip_record.alpha],
            "clip_beta": [detector.pack(pair[0]) for pair in clip_record.beta],
            "ext_clip": extrinsic_words(clip_record),
        })
    return traces


def file_traces(folder, block):
    traces = []
    for number in range(1, 5):
        stem = os.path.join(folder, "b%d_p%d" % (block, number))
        trace = dict((kind, read_hex("%s_%s.hex" % (stem, kind))) for kind in ("bm", "alpha", "beta", "ext", "bnd"))
        trace["cross"] = read_hex(os.path.join(folder, "b%d_cross.hex" % block))
        trace["ext_clip"] = read_hex("%s_ext_clip.hex" % stem)
        traces.append(trace)
    return traces


def check_block(config, h1, h2, bits, passes, extrinsic, clipped, cross_words, block, traces):
    brute = BruteForce(config[1], config[2])
    cross = brute.cross_table(h1, h2)
    print("  cross terms %s" % cross)

    # Check the cross table against cross.hex and the trace
    cross_word = 0
    for i in range(16):
        cross_word |= (cross[i] & 63) << (6 * i)
    if cross_words[block] != cross_word:
        brute.fail("cross.hex line %d is %024x, brute force %024x" % (block, cross_words[block], cross_word))
    for number in range(4):
        trace = traces[number]
        previous = traces[number - 1] if number else None
        apriori = passes[number]
        print("  pass %d" % (number + 1))
        if trace["cross"] != [cross_word]:
            brute.fail("pass %d cross table differs" % (number + 1))

        # Compare the whole pass with the case file
        expected = extrinsic[4096 * block + 1024 * number:4096 * block + 1024 * (number + 1)]
        if trace["ext"] != expected:
            brute.fail("pass %d extrinsics differ from ext.hex" % (number + 1))
        if trace["ext_clip"] != clipped[4096 * block + 1024 * number:4096 * block + 1024 * (number + 1)]:
            brute.fail("pass %d clipped extrinsics differ from ext_clip.hex" % (number + 1))

        # Check that the clip leaves the metrics alone
        for kind in ("bm", "alpha", "beta"):
            if "clip_" + kind in trace and trace["clip_" + kind] != trace[kind]:
                brute.fail("pass %d %s changes with EXT_CLIP" % (number + 1, kind))

        if trace["alpha"][0] != 0:
            brute.fail("pass %d alpha(0) is not zero" % (number + 1))

        for t in range(model.STEPS):
            la0 = apriori[2 * t]
            la1 = apriori[2 * t + 1]
            table = brute.branches(h1, h2, cross, bits[2 * t:2 * t + 2], la0, la1)

            # Check the branch-metric word fields
            word = trace["bm"][t]
            for s, b0, b1, target, value in table:
                u1 = s >> 2
                u2 = s & 3
                a1 = field(word, 6 * (4 * (u1 & 1) + 2 * b0 + b1), 6)
                a2 = field(word, 48 + 6 * (4 * (u2 & 1) + 2 * (1 - b1) + b0), 6)
                term = field(trace["cross"][0], 6 * (8 * (u1 & 1) + 4 * (u2 & 1) + 2 * b0 + b1), 6)
                rebuilt = (a1 if u1 < 2 else -a1) + (a2 if u2 < 2 else -a2)
                rebuilt += term if (u1 < 2) == (u2 < 2) else -term
                rebuilt += b0 * (field(word, 96, 6) >> 1) + b1 * (field(word, 102, 6) >> 1)
                if rebuilt != value:
                    brute.fail("pass %d step %d branch %d%d from state %d: word gives %d, brute force %d"
                               % (number + 1, t, b0, b1, s, rebuilt, value))
                    break
            if word >> 108:
                brute.fail("pass %d step %d: branch-metric word bits above 107 set" % (number + 1, t))

            # Check both recursions and the extrinsics
            alpha = brute.unpack(trace["alpha"][t])
            beta = brute.unpack(trace["beta"][t])
            if t < 1023 and brute.forward(alpha, table) != brute.unpack(trace["alpha"][t + 1]):
                brute.fail("pass %d alpha(%d)" % (number + 1, t + 1))
            window_start = t % 128 == 0
            new_beta = brute.backward(beta, table)
            if t > 0 and not window_start and new_beta != brute.unpack(trace["beta"][t - 1]):
                brute.fail("pass %d beta(%d)" % (number + 1, t))
            if t > 0 and window_start and new_beta != brute.unpack(trace["bnd"][t // 128 - 1]):
                brute.fail("pass %d boundary %d" % (number + 1, t // 128))
            if brute.extrinsic(alpha, beta, table, la0, la1) != trace["ext"][t]:
                brute.fail("pass %d extrinsics of step %d" % (number + 1, t))
            if brute.extrinsic(alpha, beta, table, la0, la1, clip=True) != trace["ext_clip"][t]:
                brute.fail("pass %d clipped extrinsics of step %d" % (number + 1, t))

            # Check the window's starting metrics
            if t % 128 == 127:
                if previous is None or t == 1023:
                    start = 0
                else:
                    start = previous["bnd"][t // 128]
                if trace["beta"][t] != start:
                    brute.fail("pass %d beta(%d) is not the boundary" % (number + 1, t + 1))
    return brute.failures


def main():
    parser = argparse.ArgumentParser(description="Check the Falcon-SISO model by brute force")
    parser.add_argument("--case", default=os.path.join(REPOSITORY, "tests", "cases", "nominal"), help="case folder")
    parser.add_argument("--block", type=int, default=0, help="block of the case")
    parser.add_argument("--trace", help="check this trace folder instead of running the model")
    arguments = parser.parse_args()

    # Check the trellis properties
    model.check_trellis()
    print("trellis: 4 successors, 4 predecessors, every state reaches every state in exactly 3 steps, not 2")

    # Check the metric bound and the refused width
    bounds = dict((width, model.metric_bound(width)) for width in (9, 10))
    if bounds != {9: 5, 10: 15}:
        print("FAIL: metric bounds %s" % bounds)
        return 1
    try:
        model.metric_bound(8)
        print("FAIL: SM_W 8 accepted")
        return 1
    except model.ModelError:
        print("metric bound: M = 5 at SM_W 9, 15 at SM_W 10, SM_W 8 refused")

    config, samples, apriori, extrinsic, clipped, cross_words = load_case(arguments.case)
    h1, h2, bits, passes = block_inputs(samples, apriori, arguments.block)
    if arguments.trace:
        print("block %d of %s against the traces in %s" % (arguments.block, arguments.case, arguments.trace))
        traces = file_traces(arguments.trace, arguments.block)
    else:
        print("block %d of %s against the model" % (arguments.block, arguments.case))
        traces = model_traces(config, h1, h2, bits, passes)

    failures = check_block(config, h1, h2, bits, passes, extrinsic, clipped, cross_words, arguments.block, traces)
    if failures:
        print("FAIL: %d mismatches" % failures)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
