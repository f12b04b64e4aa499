#!/usr/bin/env python3
"""Transaction-level reference model of the vector unit (vpu_top)."""

import argparse
import sys

BLOCK = 256
SLICES = 4
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK42 = (1 << 42) - 1
MASK64 = (1 << 64) - 1
SEED = 0x0123_4567_89AB_CDEF
TAPS = 0x1B

CMUL = 0
MAGSQ = 1
CMAC = 2
OP_NAMES = {CMUL: "CMUL", MAGSQ: "MAGSQ", CMAC: "CMAC"}

LANE_A = 0
LANE_B = 1


# Number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split(word):
    return signed(word >> 16, 16), signed(word, 16)


def join(real, imag):
    return ((real & MASK16) << 16) | (imag & MASK16)


def invert(word):
    return ~word & MASK32


def round_part(value):
    return saturate((value + (1 << 14)) >> 15, 16)


def add_parts(old, new):
    old_real, old_imag = split(old)
    new_real, new_imag = split(new)
    return join(saturate(old_real + new_real, 16), saturate(old_imag + new_imag, 16))


def add_word(old, new):
    return saturate(signed(old, 32) + signed(new, 32), 32) & MASK32


# Signature register

def misr_step(state, data):
    feedback = state >> 63
    state = ((state << 1) & MASK64) ^ (data & MASK64)
    if feedback:
        state ^= TAPS
    return state


def misr_k():
    # Response to 256 all-ones inputs from zero, simulated rather than derived.
    state = 0
    for _ in range(BLOCK):
        state = misr_step(state, MASK64)
    return state


K = misr_k()


# Lane arithmetic

def product_three(sample, coef):
    x_real, x_imag = split(sample)
    c_real, c_imag = split(coef)
    sum_x = x_real + x_imag
    diff_c = c_imag - c_real
    sum_c = c_real + c_imag
    assert fits(sum_x, 17) and fits(diff_c, 17) and fits(sum_c, 17)
    k1 = c_real * sum_x
    k2 = x_real * diff_c
    k3 = x_imag * sum_c
    assert fits(k1, 34) and fits(k2, 34) and fits(k3, 34)
    return k1 - k3, k1 + k2


def product_four(sample, coef):
    x_real, x_imag = split(sample)
    c_real, c_imag = split(coef)
    return x_real * c_real - x_imag * c_imag, x_real * c_imag + x_imag * c_real


def magnitude(sample):
    x_real, x_imag = split(sample)
    return min(x_real * x_real + x_imag * x_imag, (1 << 31) - 1)


class Lane:
    """One lane's memories, accumulators and MISR. Lane B keeps every word complemented."""

    def __init__(self, lane, num_acc):
        self.lane = lane
        self.num_acc = num_acc
        self.reset()

    def reset(self):
        clear = 0 if self.lane == LANE_A else MASK32
        self.scratch = [clear] * BLOCK
        self.checkpoint = [clear] * BLOCK
        self.source_committed = True
        self.start_attempt()

    def start_attempt(self):
        # The copy engine moves the previous block's words into the checkpoint while this block runs.
        if self.source_committed:
            self.checkpoint = list(self.scratch)
        self.source_committed = False
        zero = 0 if self.lane == LANE_A else MASK42
        self.acc = [[zero, zero] for _ in range(self.num_acc)]
        self.misr = SEED

    def commit(self):
        self.source_committed = True

    def rollback(self):
        self.scratch = list(self.checkpoint)
        self.source_committed = True

    def slot(self, op, integrate, n, sample, coef, inject):
        """Returns (scratchpad word, output word or None), both as this lane holds them."""
        if self.lane == LANE_B:
            sample = invert(sample)
            coef = invert(coef)
            old = invert(self.scratch[n])
        else:
            old = self.scratch[n]

        if op == MAGSQ:
            new = magnitude(sample)
        else:
            if self.lane == LANE_A:
                real, imag = product_three(sample, coef)
            else:
                real, imag = product_four(sample, coef)
            new = join(round_part(real), round_part(imag))

        if integrate:
            new = add_word(old, new) if op == MAGSQ else add_parts(old, new)

        out = None
        if op == CMAC:
            index = n % self.num_acc
            accumulator = self.acc[index]
            for part, value in enumerate((real, imag)):
                if self.lane == LANE_A:
                    accumulator[part] = signed(accumulator[part] + value, 42) & MASK42
                else:
                    accumulator[part] = ~(signed(~accumulator[part], 42) + value) & MASK42
            if n >= BLOCK - self.num_acc:
                if self.lane == LANE_A:
                    totals = [signed(part, 42) for part in accumulator]
                else:
                    totals = [signed(~part, 42) for part in accumulator]
                out = join(round_part(totals[0]), round_part(totals[1]))
        else:
            out = new

        if self.lane == LANE_B:
            new = invert(new)
            out = None if out is None else invert(out)
        self.scratch[n] = new

        absent = 0 if self.lane == LANE_A else MASK32
        data = ((absent if out is None else out) << 32) | new
        if inject:
            data ^= 1
        self.misr = misr_step(self.misr, data)
        return new, out


class Slice:
    def __init__(self, num_acc):
        self.lanes = [Lane(LANE_A, num_acc), Lane(LANE_B, num_acc)]

    def reset(self):
        for lane in self.lanes:
            lane.reset()

    def run(self, op, integrate, samples, coefs, inject):
        """One block attempt; inject is (lane, slot) or None. Returns lane A's output words by slot."""
        lane_a, lane_b = self.lanes
        lane_a.start_attempt()
        lane_b.start_attempt()
        outputs = {}
        for n in range(BLOCK):
            flip_a = inject is not None and inject == (LANE_A, n)
            flip_b = inject is not None and inject == (LANE_B, n)
            word_a, out_a = lane_a.slot(op, integrate, n, samples[n], coefs[n], flip_a)
            word_b, out_b = lane_b.slot(op, integrate, n, invert(samples[n]), invert(coefs[n]), flip_b)
            assert word_b == invert(word_a), f"lanes disagree at slot {n}"
            assert (out_a is None) == (out_b is None)
            if out_a is not None:
                assert out_b == invert(out_a), f"lane outputs disagree at slot {n}"
                outputs[n] = out_a
        return outputs

    def signatures(self):
        return self.lanes[0].misr, self.lanes[1].misr

    def matches(self):
        sig_a, sig_b = self.signatures()
        return sig_a == sig_b ^ K


class Attempt:
    def __init__(self, number, signatures, matches, commit, beats, fatal):
        self.number = number
        self.signatures = signatures
        self.matches = matches
        self.commit = commit
        self.beats = beats
        self.fatal = fatal


class VpuModel:
    """The block seen from its ports: coefficient table, configuration, injection, verdict and result stream."""

    def __init__(self, num_acc=4):
        assert 2 <= num_acc <= 8
        self.num_acc = num_acc
        self.coefs = [0] * BLOCK
        self.slices = [Slice(num_acc) for _ in range(SLICES)]
        self.retry_limit = 3
        self.reset()

    def reset(self):
        """Core reset: memories cleared, core-domain state cleared, coefficient tables kept."""
        for one in self.slices:
            one.reset()
        self.retry_count = 0
        self.fatal = False
        self.mismatch_flag = False
        self.mismatch_count = 0
        self.commit_count = 0
        self.last_fail = 0
        self.inject_lane = LANE_A
        self.inject_slot = 0
        self.inject_count = 0

    def write_coefficient(self, n, value):
        self.coefs[n] = value & MASK32

    def arm_injection(self, lane, slot, count):
        self.inject_lane = lane
        self.inject_slot = slot
        self.inject_count = count

    def clear_fatal(self):
        self.fatal = False
        self.retry_count = 0

    def attempt(self, op, integrate, samples):
        """One attempt of a block. samples holds 256 words of 128 bits (slice i in bits 32i+31..32i)."""
        assert not self.fatal, "no block is accepted while FATAL is set"
        inject = None
        if self.inject_count > 0:
            inject = (self.inject_lane, self.inject_slot)
            self.inject_count -= 1

        outputs = []
        for index, one in enumerate(self.slices):
            words = [(beat >> (32 * index)) & MASK32 for beat in samples]
            outputs.append(one.run(op, integrate, words, self.coefs, inject))
        signatures = [one.signatures() for one in self.slices]
        matches = [one.matches() for one in self.slices]
        commit = all(matches)

        if commit:
            for one in self.slices:
                for lane in one.lanes:
                    lane.commit()
            self.retry_count = 0
            self.commit_count = (self.commit_count + 1) & MASK32
        else:
            for one in self.slices:
                for lane in one.lanes:
                    lane.rollback()
            self.mismatch_flag = True
            self.mismatch_count = (self.mismatch_count + 1) & MASK32
            self.last_fail = sum(1 << i for i, match in enumerate(matches) if not match)
            self.retry_count += 1
            if self.retry_count >= max(self.retry_limit, 1):
                self.fatal = True

        slots = sorted(outputs[0])
        beats = []
        for n in slots:
            data = 0
            for index in range(SLICES):
                data |= outputs[index][n] << (32 * index)
            last = n == BLOCK - 1
            beats.append((n, data, last, commit if last else False))
        return signatures, matches, commit, beats

    def run_block(self, op, integrate, samples):
        """Attempts of one block until it commits or FATAL is raised."""
        attempts = []
        while True:
            signatures, matches, commit, beats = self.attempt(op, integrate, samples)
            attempts.append(Attempt(len(attempts), signatures, matches, commit, beats, self.fatal))
            if commit or self.fatal:
                return attempts

    def scratchpad(self, slice_index, lane=LANE_A):
        return list(self.slices[slice_index].lanes[lane].scratch)


# Named cases for cross-checking the testbench

class Generator:
    """64-bit LCG (Knuth's MMIX constants); the upper 32 bits of each state are one word."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def word(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) & MASK64
        return self.state >> 32


def random_samples(generator):
    return [sum(generator.word() << (32 * i) for i in range(SLICES)) for _ in range(BLOCK)]


def corner_samples():
    values = [0x8000, 0x7FFF, 0x0000, 0xFFFF]
    beats = []
    for n in range(BLOCK):
        beat = 0
        for i in range(SLICES):
            real = values[(n + i) % 4]
            imag = values[(n // 4 + i) % 4]
            beat |= join(real, imag) << (32 * i)
        beats.append(beat)
    return beats


def build_case(name, num_acc=4):
    """Returns (model, list of (op, integrate, samples, injection or None))."""
    model = VpuModel(num_acc)
    generator = Generator(0x5EED)
    for n in range(BLOCK):
        model.write_coefficient(n, generator.word())
    if name == "cmul":
        blocks = [(CMUL, 0, random_samples(generator), None)]
    elif name == "magsq_corners":
        blocks = [(MAGSQ, 0, corner_samples(), None)]
    elif name == "cmac":
        blocks = [(CMAC, 0, random_samples(generator), None)]
    elif name == "integrate":
        blocks = [(CMUL, 1, random_samples(generator), None) for _ in range(3)]
    elif name == "inject_once":
        blocks = [(CMUL, 0, random_samples(generator), (LANE_B, 17, 1))]
    elif name == "fatal":
        blocks = [(CMUL, 0, random_samples(generator), (LANE_A, 255, 3))]
    else:
        raise ValueError(f"unknown case {name}")
    return model, blocks


CASES = ["cmul", "magsq_corners", "cmac", "integrate", "inject_once", "fatal"]


def print_case(name, num_acc, show_inputs, out):
    model, blocks = build_case(name, num_acc)
    print(f"case {name} num_acc {num_acc}", file=out)
    print(f"K 0x{K:016X}", file=out)
    if show_inputs:
        for n, coef in enumerate(model.coefs):
            print(f"coef {n} 0x{coef:08X}", file=out)
    for number, (op, integrate, samples, injection) in enumerate(blocks):
        print(f"block {number} op {OP_NAMES[op]} integrate {integrate}", file=out)
        if show_inputs:
            for n, beat in enumerate(samples):
                print(f"sample {n} 0x{beat:032X}", file=out)
        if injection is not None:
            lane, slot, count = injection
            model.arm_injection(lane, slot, count)
            print(f"inject lane {'AB'[lane]} slot {slot} count {count}", file=out)
        for attempt in model.run_block(op, integrate, samples):
            verdict = "commit" if attempt.commit else "rollback"
            print(f"attempt {attempt.number} verdict {verdict} fatal {int(attempt.fatal)}", file=out)
            for index, (sig_a, sig_b) in enumerate(attempt.signatures):
                print(f"sig slice {index} a 0x{sig_a:016X} b 0x{sig_b:016X} match {int(attempt.matches[index])}",
                      file=out)
            for slot, data, last, ok in attempt.beats:
                print(f"beat {slot} 0x{data:032X} last {int(last)} ok {int(ok)}", file=out)
        if model.fatal:
            break
    print(f"counts commit {model.commit_count} mismatch {model.mismatch_count} last_fail 0x{model.last_fail:X}",
          file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("k", help="print the lane B correction constant")
    sub.add_parser("list", help="list the named cases")
    case = sub.add_parser("case", help="print expected signatures and result beats of a named case")
    case.add_argument("name", choices=CASES)
    case.add_argument("--num-acc", type=int, default=4)
    case.add_argument("--inputs", action="store_true", help="also print coefficients and samples")
    args = parser.parse_args(argv)

    if args.command == "k":
        print(f"K 0x{K:016X}")
    elif args.command == "list":
        print("\n".join(CASES))
    else:
        print_case(args.name, args.num_acc, args.inputs, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
