#!/usr/bin/env python3
# ==========================================================================
# run.py: demodulator chain test against the bit-exact model
# ==========================================================================

import argparse
import os
import random
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import air  # noqa: E402
import demod  # noqa: E402
import gfsk_stim  # noqa: E402

BUILD = os.path.join(ROOT, "build", "demod")
MODULES = ["rf_rx", "chan_filter", "freq_disc", "timing_rec", "slicer",
           "sync_corr"]
RTL = [os.path.join(ROOT, "rtl", name + ".sv") for name in MODULES]
CELLS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                     "sg13g2_stdcell", "verilog")
GATE = [os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(CELLS, "sg13g2_stdcell.v"),
        os.path.join(ROOT, "rtl", "clock_gate.sv")]
TAPS_ALL = list(range(demod.TAPS_MIN, demod.TAPS_MAX + 1))
THREADS = 3


# ==========================================================================
# Stimulus
# ==========================================================================

def random_body(generator, words):
    return [generator.getrandbits(1) for _ in range(32 * words)]


def air_burst(generator, frames):
    # Uplink frames from the frame builder and modulator, zeros between
    table = air.phase_pulse_table()
    samples = [(0, 0)] * generator.randrange(20, 60)
    sent = []
    for _ in range(frames):
        body = random_body(generator, generator.randrange(1, 9))
        bits = air.frame_bits(body, generator.getrandbits(8))
        start = generator.randrange(6)
        count = (len(bits) * air.TICKS_PER_BIT + start) // 6 + 1
        amplitude = generator.randrange(20, 32)
        first = len(samples)
        samples += air.modulate(bits, start, count, generator.randrange(64),
                                table, amplitude)
        last = first + (start + len(bits) * air.TICKS_PER_BIT - 1) // 6
        sent.append((bits, last))
        samples += [(0, 0)] * generator.randrange(30, 200)
    return samples, sent


def offset_burst(generator, frames, environment, noise):
    # Frames with carrier offset and noise; the carrier or zeros between
    rng = np.random.default_rng(generator.getrandbits(32))
    samples = []
    sent = []
    for _ in range(frames):
        body = random_body(generator, generator.randrange(1, 9))
        bits = air.frame_bits(body, generator.getrandbits(8))
        lead = generator.randrange(40, 200)
        first = len(samples)
        samples += gfsk_stim.modulate(
            bits, rng, generator.uniform(20.0, 31.0),
            generator.uniform(-30e3, 30e3), lead, 40, environment, noise)
        last = first + lead + int(len(bits) * gfsk_stim.BIT_S
                                  * gfsk_stim.SAMPLE_HZ)
        sent.append((bits, last))
    return samples, sent


# ==========================================================================
# Expected values
# ==========================================================================

def expected(samples, sent, taps, threshold, search):
    filtered = demod.chan_filter(samples, taps)
    freqs = demod.freq_disc(filtered)
    soft = demod.timing_rec(freqs)
    bits = demod.slicer(soft)
    found = demod.sync_corr(bits, threshold) if search else []
    # Every frame must come out whole after one of the sync detections
    decoded = 0
    last_bit = -1
    for frame, _ in sent:
        body = frame[40:]
        for index in found:
            if bits[index + 1:index + 1 + len(body)] == body:
                decoded += 1
                last_bit = index + len(body)
                break
    return filtered, freqs, soft, bits, found, decoded, last_bit


def burst_words(samples, sent, taps, threshold, search, gap):
    filtered, freqs, soft, bits, found, decoded, last_bit = expected(
        samples, sent, taps, threshold, search)
    last_sample = sent[-1][1] if search else -1
    words = [len(samples), threshold, int(search), gap, len(soft),
             len(found), last_sample & 0xFFFFFFFF, last_bit & 0xFFFFFFFF]
    words += [((i & 0x3F) << 6) | (q & 0x3F) for i, q in samples]
    words += [((i & 0x7F) << 7) | (q & 0x7F) for i, q in filtered]
    words += [value & 0x3FF for value in freqs]
    words += [value & 0x3FF for value in soft]
    words += bits
    words += found
    return words, decoded


def vectors(taps, seed):
    generator = random.Random(seed * 100 + taps)
    plan = [
        (air_burst(generator, 3), 2, True),
        (offset_burst(generator, 3, "carrier", 0.5), 2, True),
        (offset_burst(generator, 2, "zero", 0.0), 0, True),
        (offset_burst(generator, 1, "carrier", 0.0), 2, False),
    ]
    words = [len(plan)]
    problems = []
    for number, ((samples, sent), threshold, search) in enumerate(plan):
        samples = samples + [(0, 0)] * 40
        burst, decoded = burst_words(samples, sent, taps, threshold, search,
                                     generator.randrange(20, 300))
        words += burst
        if search and decoded != len(sent):
            problems.append("burst %d: model decoded %d of %d frames"
                            % (number, decoded, len(sent)))
    return words, problems


# ==========================================================================
# Deliberate faults
# ==========================================================================

def break_model(kind):
    if kind == "coef":
        original = demod.coefficients

        def flipped(taps):
            real, imag = original(taps)
            real = list(real)
            middle = (taps - 1) // 2
            real[middle] = -real[middle]
            return real, imag

        demod.coefficients = flipped
    elif kind == "sync":
        demod.SYNC_WORD ^= 0x00010000


# ==========================================================================
# Build and run
# ==========================================================================

def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT)
    with open(log) as handle:
        return result.returncode, handle.read()


def lint():
    failures = []
    waivers = os.path.join(HERE, "lint.vlt")
    for name, path in zip(MODULES, RTL):
        settings = [["-GTAPS=%d" % taps] for taps in TAPS_ALL] \
            if name == "chan_filter" else [[]]
        for extra in settings:
            # The parser warns of the kit's specify blocks before any
            # waiver file applies
            code, text = run(["verilator", "--lint-only", "-Wall",
                              "-Wno-SPECIFYIGN", "--top-module", name] + extra
                             + [waivers] + GATE + [path],
                             os.path.join(BUILD, "lint.log"))
            if code != 0 or "%Warning" in text or "%Error" in text:
                failures.append("lint %s %s" % (name, " ".join(extra)))
    return failures


def simulate(taps, seed):
    folder = os.path.join(BUILD, "taps_%d" % taps)
    os.makedirs(folder, exist_ok=True)
    words, problems = vectors(taps, seed)
    path = os.path.join(folder, "vectors.hex")
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))
    code, text = run(["verilator", "--binary", "--timing", "--assert",
                      "-Wno-fatal", "--timescale", "1ns/1ps",
                      "-j", str(THREADS), "--top-module", "demod_tb",
                      "-GTAPS=%d" % taps, "-Mdir", os.path.join(folder, "obj")]
                     + GATE + RTL + [os.path.join(HERE, "demod_tb.sv")],
                     os.path.join(folder, "build.log"))
    if code != 0:
        return False, ["TAPS %d: build failed, see %s/build.log" % (taps, folder)], None
    code, text = run([os.path.join(folder, "obj", "Vdemod_tb"),
                      "+vectors=" + path], os.path.join(folder, "sim.log"))
    latency = None
    for line in text.splitlines():
        if line.startswith("LATENCY max"):
            latency = int(line.split()[2])
    passed = code == 0 and ("DEMOD TEST PASS TAPS=%d" % taps) in text
    if not passed:
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        problems.append("TAPS %d: RTL differs from the model (%s)"
                        % (taps, "; ".join(errors[:3]) or "no pass line"))
    return passed and not problems, problems, latency


def main():
    parser = argparse.ArgumentParser()
    # The short set holds the smallest and largest filters and the three
    # that use cycle 14; "all" runs 12 to 24
    parser.add_argument("--taps", default="12,15,16,18,22,24")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="fault", choices=["coef", "sync"])
    options = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    if options.fault:
        break_model(options.fault)

    passed = 0
    failed = 0
    for failure in lint():
        print("FAIL", failure)
        failed += 1
    if options.taps == "all":
        taps_list = TAPS_ALL
    else:
        taps_list = [int(value) for value in options.taps.split(",")]
    for taps in taps_list:
        good, problems, latency = simulate(taps, options.seed)
        for problem in problems:
            print("FAIL", problem)
        print("%s TAPS %d, receive latency %s cycles"
              % ("PASS" if good else "FAIL", taps, latency))
        passed += good
        failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
