#!/usr/bin/env python3
# Falcon-SISO test case generator

import argparse
import cmath
import math
import os
import random
import sys
import time

import falcon_model as model

# BM_SHIFT 11 gives the fewest bit errors at SM_W 9; strong uses 8 to hit the clamps
CASES = {
    "nominal": dict(seed=101, blocks=3, bm_shift=11, magnitude=(40.0, 80.0), noise=10.0, rule=model.ldpc_nominal),
    "saturated": dict(seed=202, blocks=2, bm_shift=11, magnitude=(40.0, 80.0), noise=10.0, rule=model.ldpc_saturated),
    "strong": dict(seed=303, blocks=1, bm_shift=8, magnitude=(70.0, 80.0), noise=3.0, rule=model.ldpc_nominal),
}

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def saturate_byte(value):
    return model.clamp(int(round(value)), -128, 127)


def random_channel(rng, magnitude_range):
    magnitude = rng.uniform(*magnitude_range)
    phase = rng.uniform(-math.pi, math.pi)
    h = cmath.rect(magnitude, phase)
    return (saturate_byte(h.real), saturate_byte(h.imag))


def waveform(u, a):
    symbol = a ^ (u & 1)
    turn = 1j ** u
    return [turn * complex(*model.WAVEFORM[symbol][n]) for n in range(2)]


def make_block(rng, magnitude_range, noise):
    bits = [rng.getrandbits(1) for _ in range(model.BITS)]
    h1 = random_channel(rng, magnitude_range)
    h2 = random_channel(rng, magnitude_range)
    gain1 = complex(*h1) / 32.0
    gain2 = complex(*h2) / 32.0

    u1 = rng.randrange(4)
    u2 = rng.randrange(4)
    samples = []
    for t in range(model.STEPS):
        b0 = bits[2 * t]
        b1 = bits[2 * t + 1]
        for a1, a2 in ((b0, 1 - b1), (b1, b0)):
            sent1 = waveform(u1, a1)
            sent2 = waveform(u2, a2)
            u1 = model.next_quadrant(u1, a1)
            u2 = model.next_quadrant(u2, a2)
            pair = []
            for n in range(2):
                value = gain1 * sent1[n] + gain2 * sent2[n]
                value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
                pair.append((saturate_byte(value.real), saturate_byte(value.imag)))
            samples.append(tuple(pair))
    return bits, h1, h2, samples


def byte(value):
    return value & 0xFF


def sample_lines(h1, h2, samples):
    header = (1 << 32) | byte(h1[0]) | byte(h1[1]) << 8 | byte(h2[0]) << 16 | byte(h2[1]) << 24
    lines = ["%09x" % header]
    for pair in samples:
        word = byte(pair[0][0]) | byte(pair[0][1]) << 8 | byte(pair[1][0]) << 16 | byte(pair[1][1]) << 24
        lines.append("%09x" % word)
    return lines


def apriori_lines(apriori):
    lines = []
    for w in range(model.WINDOWS):
        for j in range(model.WINDOW // 2):
            t = model.WINDOW * w + model.WINDOW - 1 - 2 * j
            values = (apriori[2 * t], apriori[2 * t + 1], apriori[2 * t - 2], apriori[2 * t - 1])
            word = 0
            for k, value in enumerate(values):
                word |= (value & 63) << (6 * k)
            lines.append("%06x" % word)
    return lines


def extrinsic_lines(extrinsic):
    return ["%03x" % ((extrinsic[2 * t] & 63) | (extrinsic[2 * t + 1] & 63) << 6) for t in range(model.STEPS)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_trace(folder, block, detector, records, clip_records):
    digits = (model.STATES * detector.sm_width + 3) // 4
    cross_path = os.path.join(folder, "b%d_cross.hex" % block)
    write_lines(cross_path, ["%024x" % detector.cross_word(records[0].cross)])
    for record in records:
        stem = os.path.join(folder, "b%d_p%d" % (block, record.number))
        write_lines(stem + "_bm.hex", ["%032x" % word for word in record.bm_words])
        write_lines(stem + "_alpha.hex", ["%0*x" % (digits, detector.pack(pair[0])) for pair in record.alpha])
        write_lines(stem + "_beta.hex", ["%0*x" % (digits, detector.pack(pair[0])) for pair in record.beta])
        write_lines(stem + "_ext.hex", extrinsic_lines(record.extrinsic))
        write_lines(stem + "_ext_clip.hex", extrinsic_lines(clip_records[record.number - 1].extrinsic))
        boundary = [record.boundary[w][0] for w in range(1, model.WINDOWS)]
        write_lines(stem + "_bnd.hex", ["%0*x" % (digits, detector.pack(metrics)) for metrics in boundary])


def bit_errors(records, bits):
    counts = []
    for record in records:
        hard = model.decisions(record)
        counts.append(sum(1 for k in range(model.BITS) if hard[k] != bits[k]))
    return counts


def generate(name, settings, sm_width, output, trace):
    print("case %s: %d blocks, BM_SHIFT %d, SM_W %d" % (name, settings["blocks"], settings["bm_shift"], sm_width))
    rng = random.Random(settings["seed"])
    detector = model.Detector(settings["bm_shift"], sm_width)
    clip_detector = model.Detector(settings["bm_shift"], sm_width, ext_clip=True)
    folder = os.path.join(output, name)
    os.makedirs(folder, exist_ok=True)
    trace_folder = None
    if trace:
        trace_folder = os.path.join(trace, name)
        os.makedirs(trace_folder, exist_ok=True)

    samples_out = []
    apriori_out = []
    extrinsic_out = []
    clip_out = []
    bits_out = []
    cross_out = []
    for block in range(settings["blocks"]):
        bits, h1, h2, samples = make_block(rng, settings["magnitude"], settings["noise"])
        records = detector.run_block(h1, h2, samples, settings["rule"])

        # Report bit errors per pass
        errors = bit_errors(records, bits)
        rates = " ".join("p%d %.4f" % (k + 1, errors[k] / model.BITS) for k in range(len(errors)))
        print("  block %d: h1 %s h2 %s, cross %s" % (block, h1, h2, records[0].cross))
        print("  block %d: bit error rate %s" % (block, rates))

        samples_out += sample_lines(h1, h2, samples)
        for record in records[1:]:
            apriori_out += apriori_lines(record.apriori)
        for record in records:
            extrinsic_out += extrinsic_lines(record.extrinsic)

        # Replay the same a-priori values with EXT_CLIP set
        clip_records = clip_detector.replay_block(h1, h2, samples, [record.apriori for record in records])
        for record in clip_records:
            clip_out += extrinsic_lines(record.extrinsic)

        bits_out += ["%x" % bit for bit in bits]
        cross_out.append("%024x" % detector.cross_word(records[0].cross))
        if trace_folder:
            write_trace(trace_folder, block, detector, records, clip_records)

    write_lines(os.path.join(folder, "cfg.hex"), ["%x" % settings["blocks"], "%x" % settings["bm_shift"], "%x" % sm_width])
    write_lines(os.path.join(folder, "smp.hex"), samples_out)
    write_lines(os.path.join(folder, "apr.hex"), apriori_out)
    write_lines(os.path.join(folder, "ext.hex"), extrinsic_out)
    write_lines(os.path.join(folder, "ext_clip.hex"), clip_out)
    write_lines(os.path.join(folder, "bits.hex"), bits_out)
    write_lines(os.path.join(folder, "cross.hex"), cross_out)
    print(detector.statistics.report(sm_width))
    clip_statistics = clip_detector.statistics
    print("extrinsics clipped (EXT_CLIP) %d of %d" % (clip_statistics.extrinsic_clips, clip_statistics.extrinsics))


def bit_error_rate(blocks, sm_width):
    settings = CASES["nominal"]
    low, high = settings["magnitude"]
    print("bit error rate of case nominal: %d blocks, %d bits, seed %d, BM_SHIFT %d, SM_W %d, estimate magnitude %g to %g, noise %g"
          % (blocks, blocks * model.BITS, settings["seed"], settings["bm_shift"], sm_width, low, high, settings["noise"]))
    print("a-priori values of passes 2 to 4 from La = clamp(2 Le, -32, 31) and decisions from Le + La/2, both on the extrinsics that leave the block")
    rng = random.Random(settings["seed"])
    detectors = [model.Detector(settings["bm_shift"], sm_width, ext_clip=clip) for clip in (False, True)]
    errors = [[], []]
    changed = 0
    start = time.time()
    for block in range(blocks):
        bits, h1, h2, samples = make_block(rng, settings["magnitude"], settings["noise"])
        final = []
        for index, detector in enumerate(detectors):
            records = detector.run_block(h1, h2, samples, settings["rule"])
            errors[index].append(bit_errors(records, bits))
            final.append(model.decisions(records[-1]))
        changed += sum(1 for k in range(model.BITS) if final[0][k] != final[1][k])
        if (block + 1) % 10 == 0 or block + 1 == blocks:
            print("  %d of %d blocks, %.0f s" % (block + 1, blocks, time.time() - start))

    # Report each pass, and the spread of the final pass over the blocks
    bits_counted = blocks * model.BITS
    for index in range(2):
        totals = [sum(counts[number] for counts in errors[index]) for number in range(model.PASSES)]
        rates = " ".join("p%d %.5f" % (number + 1, totals[number] / bits_counted) for number in range(model.PASSES))
        final = [counts[-1] / model.BITS for counts in errors[index]]
        mean = sum(final) / blocks
        deviation = math.sqrt(sum((rate - mean) ** 2 for rate in final) / max(blocks - 1, 1))
        print("EXT_CLIP %d: bit error rate %s" % (index, rates))
        print("EXT_CLIP %d: final pass %.5f (%d errors in %d bits, standard error %.5f over blocks)"
              % (index, totals[-1] / bits_counted, totals[-1], bits_counted, deviation / math.sqrt(blocks)))
    print("final-pass decisions that differ between EXT_CLIP 0 and 1: %d" % changed)
    clipped = detectors[1].statistics
    print("extrinsics clipped (EXT_CLIP) %d of %d" % (clipped.extrinsic_clips, clipped.extrinsics))
    print("These rates are estimates from the reference model and its LDPC stand-in alone, not from the RTL or a real decoder.")


def main():
    parser = argparse.ArgumentParser(description="Generate the Falcon-SISO test cases")
    parser.add_argument("--case", choices=sorted(CASES), action="append", help="generate only this case")
    parser.add_argument("--sm-width", type=int, default=9, help="state-metric width SM_W")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"), help="case folder")
    parser.add_argument("--trace", help="folder for internal traces, outside the repository")
    parser.add_argument("--ber", action="store_true", help="report the bit error rate with EXT_CLIP 0 and 1, write no files")
    parser.add_argument("--blocks", type=int, default=150, help="blocks for --ber")
    arguments = parser.parse_args()

    if arguments.ber:
        try:
            bit_error_rate(arguments.blocks, arguments.sm_width)
        except model.ModelError as error:
            print("FAIL: %s" % error)
            return 1
        return 0

    names = arguments.case or ["nominal", "saturated", "strong"]
    try:
        for name in names:
            generate(name, CASES[name], arguments.sm_width, arguments.output, arguments.trace)
    except model.ModelError as error:
        print("FAIL: %s" % error)
        return 1
    print("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
