# =============================================================================
# test_clamp.py  tests of the clamped revision of the reference model
# =============================================================================
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import ZaurakModel, clamp_limit  # noqa: E402
from test_model import (CLAMP, CONTROL, STEP, Harness, coefficient, random_samples,  # noqa: E402
                        reference, slow_frame)


def clamped_bench(**options):
    bench = Harness(**options)
    bench.model = ZaurakModel(bench.model.lanes, clamp=True)
    return bench


# -----------------------------------------------------------------------------
# Numerics
# -----------------------------------------------------------------------------
def test_clamp_limit():
    assert clamp_limit(1000, 0) == 1000
    assert clamp_limit(-32768, 0) == -32768
    assert clamp_limit(1000, 511) == 511
    assert clamp_limit(-1000, 511) == -511
    assert clamp_limit(511, 511) == 511
    assert clamp_limit(-511, 511) == -511
    assert clamp_limit(5, 1) == 1
    assert clamp_limit(-5, 1) == -1
    assert clamp_limit(0, 1) == 0


def test_shifted_limits_equal_the_clamp_before_the_shift():
    """E selects L >> step or (-L) >> step in place of e >> step, which equals
    clamping e before the shift because an arithmetic shift keeps order."""
    rng = random.Random(3)
    errors = list(range(-1100, 1100)) + [32767, -32768] + [rng.randint(-32768, 32767) for _ in range(2000)]
    for limit in (1, 2, 3, 100, 255, 256, 510, 511):
        for step in range(16):
            for error in errors:
                if error > limit:
                    selected = limit >> step
                elif error < -limit:
                    selected = (-limit) >> step
                else:
                    selected = error >> step
                assert selected == clamp_limit(error, limit) >> step


# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("limit, step", [(1, 0), (37, 3), (511, 15), (256, 1), (0, 5)])
def test_clamped_frame_matches_slow_recomputation(limit, step):
    rng = random.Random(limit + 16 * step)
    bench = clamped_bench()
    bench.host.write(CLAMP, limit)
    bench.boot(control=0b011, step=0x30 | step)
    model = bench.model
    taps = model.taps

    n = 70
    model.frame_index = n
    model.reference = [[(reference(rng), reference(rng)) for _ in range(n)] for _ in range(4)]
    coefficients = {}
    for r in range(4):
        for t in range(4):
            for k in range(taps):
                coefficients[(r, t, k)] = (coefficient(rng), coefficient(rng))
                index = (4 * r + t) * taps + k
                model.coefficients_i[index], model.coefficients_q[index] = coefficients[(r, t, k)]
    model.scaled = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(4)]
    model.matrix = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)] for _ in range(4)]
    rx = random_samples(rng)
    expected_errors, expected_transmit, _ = slow_frame(
        coefficients, model.reference, model.scaled, rx, model.matrix, n, taps, True, step)

    start = model.cycle + 1
    bench.strobe(start, rx)
    bench.run_to(start + 330)

    # The cancelled signal and the transmit set are not clamped
    frame = model.frame_log[-1]
    assert frame.clamp == limit
    assert frame.error == expected_errors
    assert frame.transmit == expected_transmit
    expected_scaled = [tuple(min(max(part, -limit), limit) >> step if limit else part >> step for part in error)
                       for error in expected_errors]
    assert frame.scaled == expected_scaled
    assert model.scaled == expected_scaled
    if limit:
        parts = [part for error in expected_errors for part in error]
        assert any(part > limit for part in parts) and any(part < -limit for part in parts)


def test_limit_zero_is_the_base_revision():
    rng = random.Random(9)
    benches = [Harness(), clamped_bench()]
    for bench in benches:
        bench.boot(control=0b111, step=0x21)
    start = benches[0].model.cycle + 5
    assert benches[1].model.cycle + 5 == start
    for n in range(12):
        samples = random_samples(rng)
        for bench in benches:
            bench.strobe(start + 256 * n, samples)
    for bench in benches:
        bench.run_to(start + 256 * 12 + 400)
    assert benches[0].records == benches[1].records
    assert all(frame.clamp == 0 for bench in benches for frame in bench.model.frame_log)
    assert any(abs(part) > 511 for frame in benches[0].model.frame_log for error in frame.error for part in error)


# -----------------------------------------------------------------------------
# Register and copy
# -----------------------------------------------------------------------------
def test_clamp_register_in_each_revision():
    clamped = clamped_bench()
    clamped.boot()
    assert clamped.read(CLAMP) == 0
    clamped.host.write(CLAMP, 0xFFFF)
    assert clamped.read(CLAMP) == 0x1FF
    clamped.host.write(CLAMP, 0x0A5)
    assert clamped.read(CLAMP) == 0x0A5

    base = Harness()
    base.boot()
    base.host.write(CLAMP, 0x0A5)
    assert base.read(CLAMP) == 0
    assert base.model.clamp_register == 0


def clamp_write_run(f):
    """Back-to-back frames 0 to 2 and a CLAMP write seen at frame cycle f of frame 1."""
    rng = random.Random(4)
    bench = clamped_bench()
    bench.boot(control=0b011, step=0x30)
    first = bench.model.cycle + 30
    while (first + 256 + 3 + f) % 3 != 2:
        first += 1
    for n in range(3):
        bench.strobe(first + 256 * n, random_samples(rng))
    transfer = bench.transfer_seen_at(first + 256 + 3 + f, CLAMP, 100)
    bench.run_to(first + 256 * 3 + 400)
    assert transfer.complete
    return bench


def test_clamp_write_at_boundary_reaches_the_next_frame():
    """The DR-11 case: a write applied at f = -2 of frame 1, which is f = 254
    of frame 0, must not clamp frame 0's errors, whose E stages follow it."""
    on_time = clamp_write_run(-2)
    late = clamp_write_run(-1)
    assert [frame.clamp for frame in on_time.model.frame_log] == [0, 100, 100]
    assert [frame.clamp for frame in late.model.frame_log] == [0, 0, 100]
    frame = on_time.model.frame_log[0]
    assert frame.scaled == frame.error
    assert any(abs(part) > 100 for error in frame.error for part in error)


def test_core_reset_returns_the_limit_to_zero():
    bench = clamped_bench()
    bench.host.write(CLAMP, 300)
    bench.boot(control=0b011)
    first = bench.model.cycle + 5
    bench.strobe(first)
    reset_at = first + 100
    bench.core_reset.update(range(reset_at, reset_at + 3))
    bench.run_to(reset_at + 400)
    assert bench.read(CLAMP) == 0
    assert bench.read(CONTROL) == 0


def test_port_reset_keeps_the_limit():
    bench = clamped_bench()
    bench.host.write(CLAMP, 300)
    bench.boot(control=0b011)
    first = bench.model.cycle + 5
    bench.strobe(first)
    bench.run_to(first + 20)

    # a waiting CLAMP write is withdrawn, and the applied limit stays
    transfer = bench.host.write(CLAMP, 77)
    bench.run_to(first + 150)
    assert transfer.raised is not None and transfer.acknowledged is None
    bench.host.reset_now(3)
    bench.run_to(first + 700)
    assert bench.read(CLAMP) == 300
    assert [frame.clamp for frame in bench.model.frame_log] == [300]


def test_clamp_and_step_are_apart():
    bench = clamped_bench()
    bench.boot(step=0x5A)
    bench.host.write(CLAMP, 0x1FF)
    assert bench.read(STEP) == 0x5A
    bench.host.write(STEP, 0x11)
    assert bench.read(CLAMP) == 0x1FF
