"""Tests of the reference model."""

import itertools
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import vpu_model as vm  # noqa: E402

EXTREMES = [-32768, -32767, -1, 0, 1, 32767]


def clean_samples(seed):
    generator = vm.Generator(seed)
    return vm.random_samples(generator)


def model_with_coefficients(num_acc=4, seed=7):
    model = vm.VpuModel(num_acc)
    generator = vm.Generator(seed)
    for n in range(vm.BLOCK):
        model.write_coefficient(n, generator.word())
    return model


def uniform_block(word):
    return [sum(word << (32 * i) for i in range(vm.SLICES))] * vm.BLOCK


# Lane A and lane B forms

def test_products_agree_on_extremes():
    for x_real, x_imag, c_real, c_imag in itertools.product(EXTREMES, repeat=4):
        sample = vm.join(x_real, x_imag)
        coef = vm.join(c_real, c_imag)
        assert vm.product_three(sample, coef) == vm.product_four(sample, coef)


def test_products_agree_on_random_operands():
    rng = random.Random(1)
    for _ in range(20000):
        sample = rng.getrandbits(32)
        coef = rng.getrandbits(32)
        assert vm.product_three(sample, coef) == vm.product_four(sample, coef)


@pytest.mark.parametrize("op", [vm.CMUL, vm.MAGSQ, vm.CMAC])
def test_lanes_agree_bit_for_bit_in_a_block(op):
    # Slice.run compares every lane B word with the complement of lane A's.
    corners = [vm.join(real, imag) for real, imag in itertools.product(EXTREMES, repeat=2)]
    samples = [sum(corners[(n + i) % len(corners)] << (32 * i) for i in range(vm.SLICES)) for n in range(vm.BLOCK)]
    model = vm.VpuModel(4)
    for n in range(vm.BLOCK):
        model.write_coefficient(n, corners[(3 * n) % len(corners)])
    for integrate in (0, 1, 1):
        attempts = model.run_block(op, integrate, samples)
        assert [attempt.commit for attempt in attempts] == [True]


# Signature constant

def polynomial_k():
    # K = ones(x) * (1 + x + ... + x^255) mod P, in GF(2), independent of the MISR simulation.
    modulus = (1 << 64) | vm.TAPS

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            a <<= 1
            if a >> 64:
                a ^= modulus
            b >>= 1
        return product

    series = 0
    power = 1
    for _ in range(vm.BLOCK):
        series ^= power
        power = multiply(power, 2)
    return multiply(vm.MASK64, series)


def test_k_value_and_clean_block():
    print(f"K = 0x{vm.K:016X}")
    assert vm.K == polynomial_k() == 0x5555_5555_5552_7527
    model = model_with_coefficients()
    attempts = model.run_block(vm.CMUL, 0, clean_samples(11))
    assert len(attempts) == 1 and attempts[0].commit
    for sig_a, sig_b in attempts[0].signatures:
        assert sig_a == sig_b ^ vm.K
        assert sig_a != sig_b


def test_misr_step_matches_the_definition():
    rng = random.Random(3)
    for _ in range(200):
        state = rng.getrandbits(64)
        data = rng.getrandbits(64)
        expected = 0
        for i in range(64):
            bit = ((state >> (i - 1)) & 1 if i else 0) ^ ((data >> i) & 1)
            if i in (0, 1, 3, 4):
                bit ^= state >> 63
            expected |= bit << i
        assert vm.misr_step(state, data) == expected


# Rollback, replay and fatal

@pytest.mark.parametrize("lane,slot", [(vm.LANE_A, 0), (vm.LANE_B, 17), (vm.LANE_A, 255)])
def test_injected_block_fails_and_replay_commits_identical_words(lane, slot):
    samples = [clean_samples(21), clean_samples(22)]
    clean = model_with_coefficients()
    injected = model_with_coefficients()
    expected = [clean.run_block(vm.CMUL, 1, block)[-1] for block in samples]

    first = injected.run_block(vm.CMUL, 1, samples[0])
    assert first[0].commit
    injected.arm_injection(lane, slot, 1)
    attempts = injected.run_block(vm.CMUL, 1, samples[1])
    assert [attempt.commit for attempt in attempts] == [False, True]
    assert attempts[0].matches == [False] * vm.SLICES
    assert injected.last_fail == 0xF
    assert attempts[0].beats[-1][2:] == (True, False)
    assert attempts[1].beats == expected[1].beats
    assert attempts[1].signatures == expected[1].signatures
    for index in range(vm.SLICES):
        for which in (vm.LANE_A, vm.LANE_B):
            assert injected.scratchpad(index, which) == clean.scratchpad(index, which)


def test_retry_limit_raises_fatal_and_clear_resumes():
    model = model_with_coefficients()
    model.retry_limit = 3
    model.arm_injection(vm.LANE_A, 255, 3)
    samples = clean_samples(31)
    attempts = model.run_block(vm.CMUL, 0, samples)
    assert [attempt.commit for attempt in attempts] == [False] * 3
    assert model.fatal and attempts[-1].fatal
    with pytest.raises(AssertionError):
        model.attempt(vm.CMUL, 0, samples)
    model.clear_fatal()
    attempts = model.run_block(vm.CMUL, 0, samples)
    assert [attempt.commit for attempt in attempts] == [True]
    assert model.mismatch_count == 3 and model.commit_count == 1


def test_retry_limit_zero_acts_as_one():
    model = model_with_coefficients()
    model.retry_limit = 0
    model.arm_injection(vm.LANE_B, 3, 1)
    attempts = model.run_block(vm.MAGSQ, 0, clean_samples(41))
    assert len(attempts) == 1 and model.fatal


# Operations

@pytest.mark.parametrize("num_acc", range(2, 9))
def test_cmac_outputs_only_in_last_slots(num_acc):
    model = model_with_coefficients(num_acc)
    samples = clean_samples(51)
    attempts = model.run_block(vm.CMAC, 0, samples)
    beats = attempts[0].beats
    assert [slot for slot, _, _, _ in beats] == list(range(vm.BLOCK - num_acc, vm.BLOCK))
    for slot, data, _, _ in beats:
        for index in range(vm.SLICES):
            totals = [0, 0]
            for n in range(slot % num_acc, vm.BLOCK, num_acc):
                sample = (samples[n] >> (32 * index)) & vm.MASK32
                real, imag = vm.product_four(sample, model.coefs[n])
                totals[0] += real
                totals[1] += imag
            expected = vm.join(vm.round_part(totals[0]), vm.round_part(totals[1]))
            assert (data >> (32 * index)) & vm.MASK32 == expected


def test_integrate_saturates_each_part():
    for word, single, saturated in ((vm.join(32767, 0), 32766, 32767), (vm.join(-32768, 0), -32767, -32768)):
        model = vm.VpuModel(4)
        for n in range(vm.BLOCK):
            model.write_coefficient(n, vm.join(32767, 32767))
        samples = uniform_block(word)
        parts = []
        for _ in range(3):
            attempts = model.run_block(vm.CMUL, 1, samples)
            assert [attempt.commit for attempt in attempts] == [True]
            parts.append(vm.split(attempts[0].beats[9][1] & vm.MASK32))
        assert parts == [(single, single), (saturated, saturated), (saturated, saturated)]


def test_integrate_saturates_magnitude():
    model = vm.VpuModel(4)
    corner = uniform_block(vm.join(-32768, -32768))
    first = model.run_block(vm.MAGSQ, 1, corner)[0]
    assert first.beats[0][1] & vm.MASK32 == (1 << 31) - 1
    second = model.run_block(vm.MAGSQ, 1, uniform_block(vm.join(3, 4)))[0]
    assert second.beats[0][1] & vm.MASK32 == (1 << 31) - 1


def test_rounding_and_saturation_of_the_product():
    assert vm.round_part(1 << 14) == 1
    assert vm.round_part((1 << 14) - 1) == 0
    assert vm.round_part(-(1 << 14)) == 0
    assert vm.round_part(-(1 << 14) - 1) == -1
    product = vm.product_three(vm.join(-32768, 0), vm.join(-32768, 0))
    assert [vm.round_part(part) for part in product] == [32767, 0]


def test_command_line_prints_k(capsys):
    assert vm.main(["k"]) == 0
    assert capsys.readouterr().out.strip() == f"K 0x{vm.K:016X}"


def test_command_line_case_runs(capsys):
    assert vm.main(["case", "inject_once"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert "attempt 0 verdict rollback fatal 0" in lines
    assert "attempt 1 verdict commit fatal 0" in lines
