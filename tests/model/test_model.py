# =============================================================================
# test_model.py  tests of the zaurak-ics reference model
# =============================================================================
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import LATENCY, CoreIn, RegisterHost, ZaurakModel, csgn, pack_rx, rnd, sat16, unpack_tx  # noqa: E402
from model.cases import write_case  # noqa: E402

IDENTIFIER = 0x00
CONTROL = 0x01
STATUS = 0x02
STEP = 0x03
CLAMP = 0x04
DONOR = 0x08
STEER = 0x10
WEIGHT = 0x18
FRAMES = 0x20

RESET_LOW = 4
CLEAR_START = RESET_LOW + 2
READY = CLEAR_START + 256
SETTLE = 15


# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------
class Harness:
    def __init__(self, lanes=4, reset_low=RESET_LOW, port_reset=2):
        self.model = ZaurakModel(lanes)
        self.host = RegisterHost()
        self.host.reset(port_reset)
        self.core_reset = set(range(reset_low))
        self.strobes = {}
        self.records = []

    def strobe(self, cycle, samples=None):
        self.strobes[cycle] = samples if samples is not None else [(0, 0)] * 4

    def step(self):
        model = self.model
        cycle = model.cycle
        samples = self.strobes.get(cycle)
        rx_i, rx_q = pack_rx(samples) if samples is not None else (0, 0)
        core_in = CoreIn(int(cycle not in self.core_reset), int(samples is not None), rx_i, rx_q)
        self.records.append(model.step(core_in, self.host(model) if model.host_cycle else None))
        return self.records[-1]

    def run_to(self, cycle):
        while self.model.cycle < cycle:
            self.step()

    def run_until(self, condition, limit=100000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise AssertionError("condition not reached")

    def finish(self, *transfers):
        self.run_until(lambda: all(transfer.complete for transfer in transfers))

    def boot(self, control=1, step=None):
        if step is not None:
            self.host.write(STEP, step)
        last = self.host.write(CONTROL, control)
        self.finish(last)
        self.run_until(lambda: self.host.idle)
        assert self.model.cycle > READY

    def read(self, address):
        transfer = self.host.read(address)
        self.finish(transfer)
        return transfer.value

    def transfer_seen_at(self, cycle, address, data=None):
        """Queue a transfer, raised in register cycle m so that it is first seen in cycle 3m + 5."""
        assert self.host.idle and cycle % 3 == 2
        assert 3 * ((cycle - 5) // 3) >= self.model.cycle
        self.host.wait_until((cycle - 5) // 3)
        transfer = self.host.read(address) if data is None else self.host.write(address, data)
        self.run_until(lambda: transfer.raised is not None)
        assert transfer.raised == (cycle - 5) // 3
        return transfer

    def tx_valid_cycles(self):
        return [record.cycle for record in self.records if record.tx_valid]

    def accepted(self):
        return [record.cycle for record in self.records if record.accept]


def random_samples(rng, bits=12):
    top = (1 << (bits - 1)) - 1
    return [(rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(4)]


# -----------------------------------------------------------------------------
# Numerics
# -----------------------------------------------------------------------------
def test_sat16_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(10**12) == 32767
    assert sat16(-(10**12)) == -32768


def test_rnd_rounds_half_up():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(1 << 14, 15) == 1
    assert rnd((1 << 14) - 1, 15) == 0
    assert rnd(-(1 << 14), 15) == 0
    assert rnd(-(1 << 14) - 1, 15) == -1


def test_csgn_of_zero_is_zero():
    assert csgn(0) == 0
    assert csgn(1) == 1
    assert csgn(32767) == 1
    assert csgn(-1) == -1
    assert csgn(-32768) == -1


# -----------------------------------------------------------------------------
# Slow frame recomputation
# -----------------------------------------------------------------------------
def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def slow_frame(coefficients, reference, scaled, rx, matrix, n, taps, adapt, step_c):
    def x(t, m):
        return reference[t][m] if m >= 0 else (0, 0)

    errors = []
    for r in range(4):
        total = (0, 0)
        for t in range(4):
            for k in range(taps):
                sign = tuple((part > 0) - (part < 0) for part in x(t, n - 2 - k))
                h = coefficients[(r, t, k)]
                if adapt:
                    d = cmul(scaled[r], conj(sign))
                    h = (sat16(h[0] + d[0]), sat16(h[1] + d[1]))
                product = cmul(h, x(t, n - 1 - k))
                total = (total[0] + product[0], total[1] + product[1])
        accumulator = [rx[r][part] * 2**19 + 2**14 - total[part] for part in range(2)]
        error = tuple(sat16(value >> 15) for value in accumulator)
        assert error == tuple(sat16(rnd(rx[r][part] * 2**19 - total[part], 15)) for part in range(2))
        errors.append(error)

    transmit = []
    for t in range(4):
        total = (0, 0)
        for r in range(4):
            product = cmul(matrix[t][r], errors[r])
            total = (total[0] + product[0], total[1] + product[1])
        transmit.append((sat16(rnd(total[0], 15)), sat16(rnd(total[1], 15))))
    scaled_next = [(e[0] >> step_c, e[1] >> step_c) for e in errors]
    return errors, transmit, scaled_next


def coefficient(rng):
    choice = rng.random()
    if choice < 0.03:
        return 32767
    if choice < 0.06:
        return -32768
    return rng.randint(-3000, 3000)


def reference(rng):
    return 0 if rng.random() < 0.15 else rng.randint(-4000, 4000)


@pytest.mark.parametrize("lanes", [4, 3])
def test_frame_matches_slow_recomputation(lanes):
    rng = random.Random(lanes)
    bench = Harness(lanes)
    bench.boot(control=0b011, step=0x35)
    model = bench.model
    taps = model.taps
    assert taps == 16 * lanes

    # random state between frames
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
    expected_errors, expected_transmit, expected_scaled = slow_frame(
        coefficients, model.reference, model.scaled, rx, model.matrix, n, taps, True, 5)

    start = model.cycle + 1
    bench.strobe(start, rx)
    bench.run_to(start + 330)

    frame = model.frame_log[-1]
    assert frame.index == n
    assert frame.error == expected_errors
    assert frame.scaled == expected_scaled
    record = bench.records[start + 267]
    assert record.tx_valid == 1
    assert unpack_tx(record.tx_i, record.tx_q) == expected_transmit

    # both saturated and unsaturated values are compared
    parts = [part for sample in expected_errors + expected_transmit for part in sample]
    assert any(part in (32767, -32768) for part in parts)
    assert sum(abs(part) < 32767 for part in parts) >= 8


def test_coefficient_update_saturates():
    bench = Harness()
    bench.boot(control=0b011, step=0x80)
    model = bench.model
    taps = model.taps
    model.frame_index = 2
    model.reference = [[(100, -100), (-5, 7)] for _ in range(4)]
    model.scaled = [(300, 200)] * 4
    model.coefficients_i = [32700] * (16 * taps)
    model.coefficients_q = [-32700] * (16 * taps)

    start = model.cycle + 1
    bench.strobe(start)
    bench.run_to(start + 330)

    # tap 0 takes the sign of x[0] = (100, -100)
    index = 0
    assert model.coefficients_i[index] == sat16(32700 + 300 - 200)
    assert model.coefficients_q[index] == sat16(-32700 + 200 + 300)
    # tap 1 uses the sign of x[-1] = 0, which is zero, so it keeps its value
    assert model.coefficients_i[1] == 32700
    assert model.coefficients_q[1] == -32700


def test_taps_hold_while_the_reference_is_zero():
    rng = random.Random(3)
    bench = Harness()
    bench.boot(control=0b011, step=0x84)
    for t in range(4):
        bench.host.write(STEER + 2 * t, 0)
    bench.run_until(lambda: bench.host.idle)
    model = bench.model
    taps = model.taps
    model.matrix = [[(0, 0)] * 4 for _ in range(4)]
    model.frame_index = 70
    model.reference = [[(0, 0)] * 70 for _ in range(4)]
    model.scaled = [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(4)]
    coefficients_i = [rng.randint(-3000, 3000) for _ in range(16 * taps)]
    coefficients_q = [rng.randint(-3000, 3000) for _ in range(16 * taps)]
    model.coefficients_i = list(coefficients_i)
    model.coefficients_q = list(coefficients_q)

    # the small alternating errors that made the taps drift by -1 LSB a frame
    start = model.cycle + 1
    for n in range(6):
        bench.strobe(start + 256 * n, [(1, 1) if n % 2 else (-1, -1)] * 4)
    bench.run_to(start + 256 * 5 + 330)
    assert [frame.adapt for frame in model.frame_log] == [1] * 6
    assert [frame.scaled[0] for frame in model.frame_log] == [(-1, -1), (1, 1)] * 3
    assert all(frame.transmit == [(0, 0)] * 4 for frame in model.frame_log)
    assert model.coefficients_i == coefficients_i
    assert model.coefficients_q == coefficients_q


def test_zero_part_of_the_reference_holds_its_share():
    bench = Harness()
    bench.boot(control=0b011, step=0x80)
    model = bench.model
    taps = model.taps
    model.frame_index = 2
    model.reference = [[(0, 900), (-5, 0)] for _ in range(4)]
    model.scaled = [(300, 200)] * 4
    model.coefficients_i = [1000] * (16 * taps)
    model.coefficients_q = [-1000] * (16 * taps)

    start = model.cycle + 1
    bench.strobe(start)
    bench.run_to(start + 330)

    # tap 0 takes csgn(x[0]) = 0 + j: d = u conj(j) = 200 - 300j
    assert (model.coefficients_i[0], model.coefficients_q[0]) == (1000 + 200, -1000 - 300)
    # tap 1 takes csgn(x[-1]) = 0 and holds
    assert (model.coefficients_i[1], model.coefficients_q[1]) == (1000, -1000)


def slow_frost(weights, errors, donor, step_b):
    z = (0, 0)
    for w, e in zip(weights, errors):
        product = cmul(conj(w), e)
        z = (z[0] + product[0], z[1] + product[1])
    z = (sat16(rnd(z[0], 15)), sat16(rnd(z[1], 15)))
    projected = []
    for w, e in zip(weights, errors):
        product = cmul(e, conj(z))
        projected.append((sat16(w[0] - rnd(product[0], 15 + step_b)), sat16(w[1] - rnd(product[1], 15 + step_b))))
    c = (0, 0)
    for a, v in zip(donor, projected):
        product = cmul(conj(a), v)
        c = (c[0] + product[0], c[1] + product[1])
    c = (rnd(c[0], 15), rnd(c[1], 15))
    updated = []
    for a, v in zip(donor, projected):
        product = cmul(a, (c[0] - 2**15, c[1]))
        updated.append((sat16(v[0] - rnd(product[0], 17)), sat16(v[1] - rnd(product[1], 17))))
    return updated


def slow_matrix(steer, weights):
    return [[tuple(sat16(rnd(part, 15)) for part in cmul(g, conj(w))) for w in weights] for g in steer]


@pytest.mark.parametrize("steer_adapt", [1, 0])
def test_weight_update_matches_slow_recomputation(steer_adapt):
    rng = random.Random(11 + steer_adapt)
    bench = Harness()
    bench.boot(control=0b001 | steer_adapt << 2, step=0x38)
    donor = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    steer = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
    for index in range(4):
        for part in range(2):
            bench.host.write(DONOR + 2 * index + part, donor[index][part] & 0xFFFF)
            bench.host.write(STEER + 2 * index + part, steer[index][part] & 0xFFFF)
    bench.run_until(lambda: bench.host.idle)
    model = bench.model
    weights = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(4)]
    model.weights = list(weights)

    first = model.cycle + 5
    bench.strobe(first, random_samples(rng))
    bench.run_to(first + 330)
    errors = model.frame_log[0].error
    expected = slow_frost(weights, errors, donor, 3) if steer_adapt else weights
    reads = [bench.host.read(WEIGHT + offset) for offset in range(8)]
    bench.finish(*reads)
    assert [transfer.value for transfer in reads] == [part & 0xFFFF for w in expected for part in w]
    if steer_adapt:
        assert expected != weights

    # the next frame's transmit set uses the new matrix
    second = model.cycle + 5
    bench.strobe(second, random_samples(rng))
    bench.run_to(second + 330)
    matrix = slow_matrix(steer, expected)
    errors = model.frame_log[1].error
    transmit = []
    for t in range(4):
        total = (0, 0)
        for r in range(4):
            product = cmul(matrix[t][r], errors[r])
            total = (total[0] + product[0], total[1] + product[1])
        transmit.append((sat16(rnd(total[0], 15)), sat16(rnd(total[1], 15))))
    assert model.frame_log[1].transmit == transmit
    record = bench.records[second + 267]
    assert unpack_tx(record.tx_i, record.tx_q) == transmit


# -----------------------------------------------------------------------------
# Strobe timing
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("lanes", [4, 3])
def test_latency_is_267_cycles(lanes):
    assert LATENCY == 267
    bench = Harness(lanes)
    bench.boot()
    first = bench.model.cycle + 5
    strobes = [first, first + 400, first + 1000]
    for cycle in strobes:
        bench.strobe(cycle)
    bench.run_to(strobes[-1] + 600)
    assert bench.accepted() == strobes
    assert bench.tx_valid_cycles() == [cycle + 267 for cycle in strobes]


@pytest.mark.parametrize("offset, accepted", [(252, False), (253, True), (254, False), (256, True)])
def test_second_strobe_acceptance(offset, accepted):
    bench = Harness()
    bench.boot()
    first = bench.model.cycle + 5
    second = first + 3 + offset
    bench.strobe(first)
    bench.strobe(second)
    bench.run_to(second + 600)

    assert bench.accepted() == ([first, second] if accepted else [first])
    expected_tx = [first + 267] + ([second + 267] if accepted else [])
    assert bench.tx_valid_cycles() == expected_tx
    status = bench.read(STATUS)
    assert status == (0b001 if accepted else 0b101)


def test_back_to_back_spacing():
    bench = Harness()
    bench.boot()
    first = bench.model.cycle + 5
    strobes = [first + 256 * i for i in range(6)]
    for cycle in strobes:
        bench.strobe(cycle)
    bench.run_to(strobes[-1] + 400)
    assert bench.accepted() == strobes
    assert bench.tx_valid_cycles() == [cycle + 267 for cycle in strobes]
    assert bench.read(FRAMES) == 6
    assert bench.read(STATUS) == 0b001


def test_strobes_ignored_while_stopped_or_clearing():
    bench = Harness()
    for cycle in (2, 5, 100, READY - 1):
        bench.strobe(cycle)
    bench.run_to(READY + 20)
    bench.boot(control=0)
    bench.strobe(bench.model.cycle + 3)
    bench.run_to(bench.model.cycle + 10)
    assert bench.accepted() == []
    assert bench.read(STATUS) == 0b001

    # a host clear with the run bit set: strobes are ignored during the pass
    bench.boot(control=1)
    applied = bench.model.cycle + 30
    applied += (2 - applied) % 3
    transfer = bench.transfer_seen_at(applied, CONTROL, 0b1001)
    for cycle in (applied, applied + 1, applied + 100, applied + 256, applied + 257):
        bench.strobe(cycle)
    bench.finish(transfer)
    bench.run_to(applied + 300)
    assert bench.accepted() == [applied + 257]
    # the strobe in the cycle the clear is applied meets a waiting CONTROL write
    assert bench.read(STATUS) == 0b111


# -----------------------------------------------------------------------------
# Configuration writes
# -----------------------------------------------------------------------------
def step_write_run(strobe_offset, early_write=False, write=True):
    """Three back-to-back frames with a STEP write raised so that it is first
    seen at f = strobe_offset of the second."""
    rng = random.Random(7)
    bench = Harness()
    bench.boot(control=0b011, step=0x88)
    if early_write:
        bench.host.write(STEP, 0x82)
        bench.run_until(lambda: bench.host.idle)
    first = bench.model.cycle + 20
    while (first + 256 + 3 + strobe_offset) % 3 != 2:
        first += 1
    for n in range(3):
        bench.strobe(first + 256 * n, random_samples(rng, 10))
    seen = first + 256 + 3 + strobe_offset
    bench.transfer_seen_at(seen, STEP if write else IDENTIFIER, 0x82 if write else None)
    steps = {}
    while bench.model.cycle < first + 512 + 330:
        bench.step()
        steps[bench.model.cycle] = bench.model.step_register
    return bench, seen, steps


def test_write_at_boundary_reaches_the_frame():
    on_time, seen, steps = step_write_run(-2)
    assert steps[seen] == 0x88 and steps[seen + 1] == 0x82
    late, seen_late, steps_late = step_write_run(-1)
    assert steps_late[seen_late + 1] == 0x88
    before, _, _ = step_write_run(-2, early_write=True)
    none, _, _ = step_write_run(-2, write=False)

    assert [frame.step_c for frame in on_time.model.frame_log] == [8, 2, 2]
    assert [frame.step_c for frame in late.model.frame_log] == [8, 8, 2]
    assert [frame.step_c for frame in before.model.frame_log] == [2, 2, 2]
    assert [frame.step_c for frame in none.model.frame_log] == [8, 8, 8]

    # Frame 1's step scales the error that adapts frame 2. Frame 0's step is
    # never seen, since frame 1 adapts against the zero references before it.
    def third_tx(bench):
        return [(record.tx_i, record.tx_q) for record in bench.records if record.tx_valid][2]

    assert third_tx(on_time) == third_tx(before)
    assert third_tx(late) == third_tx(none)
    assert third_tx(on_time) != third_tx(none)


@pytest.mark.parametrize("back_to_back", [True, False])
def test_beamformer_copy_takes_writes_before_263(back_to_back):
    rng = random.Random(5)
    bench = Harness()
    bench.boot(control=0b111, step=0x28)
    model = bench.model
    first = model.cycle + 40
    first += (2 - (first + 257)) % 3
    bench.strobe(first, random_samples(rng))
    if back_to_back:
        bench.strobe(first + 256, random_samples(rng))
        seen = first + 257
    else:
        seen = first + 3 + 281
        seen += (2 - seen) % 3
    transfer = bench.transfer_seen_at(seen, STEP, 0x58)
    bench.finish(transfer)
    bench.run_to(first + 600)

    # a write at the next frame's f = -2 reaches the copy; one in the tail waits for it to end
    frame = model.frame_log[0]
    step_b = 5 if back_to_back else 2
    assert frame.step_b == step_b
    weights = [(0x7FFF >> 2, 0)] * 4
    assert frame.weights == slow_frost(weights, frame.error, [(0x7FFF, 0)] * 4, step_b)
    assert model.step_register == 0x58


def test_control_write_in_traffic_keeps_every_strobe():
    rng = random.Random(9)
    bench = Harness()
    bench.boot(control=0b011, step=0x44)
    model = bench.model
    first = model.cycle + 30
    while (first + 3 + 100 + 256) % 3 != 2:
        first += 1
    strobes = [first + 256 * n for n in range(6)]
    for cycle in strobes:
        bench.strobe(cycle, random_samples(rng, 9))

    # adapt cleared, then steer_adapt set, seen at f = 100 and 101
    adapt_off = bench.transfer_seen_at(first + 256 + 103, CONTROL, 0b001)
    bench.finish(adapt_off)
    steer_on = bench.transfer_seen_at(first + 3 * 256 + 104, CONTROL, 0b101)
    bench.finish(steer_on)
    bench.run_to(strobes[-1] + 330)

    assert bench.accepted() == strobes
    assert bench.tx_valid_cycles() == [cycle + 267 for cycle in strobes]
    assert bench.read(STATUS) == 0b001
    # each is applied at the next f = -2, so adapt changes from the next
    # frame and steer_adapt from the running frame's weight update
    assert 3 * adapt_off.acknowledged > first + 2 * 256 + 1
    assert [frame.adapt for frame in model.frame_log] == [1, 1, 0, 0, 0, 0]
    assert [frame.steer_adapt for frame in model.frame_log] == [0, 0, 0, 1, 1, 1]


@pytest.mark.parametrize("control, stopping", [(0b0000, True), (0b1001, True), (0b0011, False), (0b0111, False)])
def test_only_a_stopping_control_write_refuses_strobes(control, stopping):
    bench = Harness()
    bench.boot(control=0b001)
    first = bench.model.cycle + 30
    while (first + 3 + 100) % 3 != 2:
        first += 1
    bench.strobe(first)
    bench.strobe(first + 256)
    transfer = bench.transfer_seen_at(first + 3 + 100, CONTROL, control)
    bench.finish(transfer)
    bench.run_to(first + 256 + 600)

    # a run 1 to 0 write or a clear waits for the tail and refuses the strobe at f = 253
    if stopping:
        assert bench.accepted() == [first]
        assert 3 * transfer.acknowledged > first + 3 + 320
    else:
        assert bench.accepted() == [first, first + 256]
        assert first + 256 < 3 * transfer.acknowledged < first + 256 + 20
    assert bench.read(STATUS) & 0b100 == (0b100 if stopping else 0)


def test_control_write_waits_and_blocks_strobes():
    bench = Harness()
    bench.boot(control=1)
    first = bench.model.cycle + 5
    for i in range(4):
        bench.strobe(first + 256 * i)
    bench.run_to(first + 100)
    transfer = bench.host.write(CONTROL, 0b1000)
    bench.finish(transfer)
    during = bench.host.read(CONTROL)
    bench.run_to(first + 256 * 4 + 600)
    assert during.value == 0b1000

    # the clear write waits for the tail, and no strobe is taken meanwhile
    assert bench.accepted() == [first]
    assert bench.tx_valid_cycles() == [first + 267]
    applied = first + 3 + 320
    assert bench.records[applied + 1].tx_i == bench.records[applied].tx_i
    assert bench.records[applied + 2].tx_i == 0 and bench.records[applied + 2].tx_q == 0
    assert bench.read(STATUS) == 0b101
    assert bench.read(FRAMES) == 1


def test_overrun_wins_over_clear_in_same_cycle():
    bench = Harness()
    bench.boot()
    first = bench.model.cycle + 5
    bench.strobe(first)
    bench.strobe(first + 256)
    bench.strobe(first + 257)
    bench.run_to(first + 50)

    # the W1C waits for the second frame's f = -2, the cycle of the refused strobe
    transfer = bench.host.write(STATUS, 0b100)
    bench.run_until(lambda: transfer.raised is not None)
    assert first < 3 * transfer.raised + 5 < first + 256
    bench.finish(transfer)
    bench.run_to(first + 600)
    assert bench.accepted() == [first, first + 256]
    assert bench.read(STATUS) == 0b101
    bench.host.write(STATUS, 0b100)
    assert bench.read(STATUS) == 0b001


# -----------------------------------------------------------------------------
# Register port
# -----------------------------------------------------------------------------
def test_reset_release_and_clear_pass():
    bench = Harness(reset_low=30, port_reset=2)
    control = bench.host.read(CONTROL)
    status = bench.host.read(STATUS)
    weight = bench.host.read(WEIGHT)
    bench.finish(control, status, weight)
    out_of_reset = 32

    # the first request waited through the reset and the 15 cycles after it
    assert 3 * control.raised + 5 < out_of_reset
    assert control.acknowledged == -(-(out_of_reset + SETTLE + 1) // 3) + 2
    assert control.value == 0b1000
    assert status.value == 0b010
    assert weight.value == 0x1FFF
    bench.run_to(out_of_reset + 300)
    assert bench.records[0].tx_valid is None
    assert all(record.tx_valid == 0 for record in bench.records[1:])
    assert all(record.tx_i is None for record in bench.records[:out_of_reset + 1])
    assert bench.records[out_of_reset + 1].tx_i == 0
    assert bench.records[out_of_reset + 1].tx_q == 0


def test_weight_read_after_power_up_sees_the_clear():
    model = ZaurakModel()
    host = RegisterHost()
    host.reset(2)
    weight = host.read(WEIGHT)
    for cycle in range(90):
        core_in = CoreIn(rst_n=int(cycle >= 30))
        record = model.step(core_in, host(model) if model.host_cycle else None)
        if cycle == 0:
            assert record.reg_ack is None and record.reg_rdata is None and record.tx_valid is None
        if cycle == 31:
            assert model.weights is None
    # the read waits out the settle window, by which the pass has set the weights
    assert weight.complete
    assert weight.value == 0x1FFF


def test_read_served_in_the_first_cycle_seen():
    bench = Harness()
    bench.boot()
    reads = {}
    for offset in (0, -1):
        for address in (STATUS, FRAMES):
            bench.run_until(lambda: bench.host.idle)
            bench.host.pause(2)
            transfer = bench.host.read(address)
            bench.run_until(lambda: transfer.raised is not None)
            strobe = 3 * transfer.raised + 5 + offset
            bench.strobe(strobe)
            bench.finish(transfer)
            bench.run_to(strobe + 400)
            reads[(offset, address)] = transfer.value
    # served in the strobe's own cycle: idle, old count; one cycle later: busy, new count
    assert reads[(0, STATUS)] == 0b001
    assert reads[(0, FRAMES)] == 1
    assert reads[(-1, STATUS)] == 0b011
    assert reads[(-1, FRAMES)] == 4


def test_weight_read_around_the_update():
    values = {}
    for offset in (299, 300):
        bench = Harness()
        bench.boot(control=0b111, step=0x10)
        strobe = bench.model.cycle + 10
        while (strobe + 3 + offset) % 3 != 2:
            strobe += 1
        bench.strobe(strobe, [(1000, -700), (-300, 200), (50, 900), (-1200, -400)])
        transfer = bench.transfer_seen_at(strobe + 3 + offset, WEIGHT)
        bench.finish(transfer)
        values[offset] = transfer.value
        assert bench.model.weights[0][0] & 0xFFFF != 0x1FFF
    assert values[299] == 0x1FFF
    assert values[300] == bench.model.weights[0][0] & 0xFFFF


def test_register_map():
    bench = Harness()
    bench.boot(control=0b101)
    bench.host.write(CLAMP, 0x1FF)
    bench.host.write(DONOR + 3, 0x8001)
    bench.host.write(STEER + 6, 0x1234)
    bench.host.write(STEP, 0xABCD)
    bench.host.write(0x05, 0xFFFF)
    reads = {address: bench.host.read(address)
             for address in [0x00, CONTROL, STATUS, STEP, CLAMP, 0x05, 0x07, DONOR, DONOR + 1, DONOR + 3,
                             STEER + 6, STEER + 7, WEIGHT, WEIGHT + 1, FRAMES, 0x21, 0xFF]}
    bench.run_until(lambda: bench.host.idle)
    values = {address: transfer.value for address, transfer in reads.items()}
    assert values == {0x00: 0x7A01, CONTROL: 0b101, STATUS: 0b001, STEP: 0xCD, CLAMP: 0, 0x05: 0, 0x07: 0,
                      DONOR: 0x7FFF, DONOR + 1: 0, DONOR + 3: 0x8001, STEER + 6: 0x1234, STEER + 7: 0,
                      WEIGHT: 0x1FFF, WEIGHT + 1: 0, FRAMES: 0, 0x21: 0, 0xFF: 0}


def test_handshake_cycles():
    bench = Harness()
    bench.boot()
    transfer = bench.host.read(IDENTIFIER)
    acks_core = {}
    while not transfer.complete:
        bench.step()
        acks_core[bench.model.cycle] = bench.model.ack_core
    m = transfer.raised
    assert min(cycle for cycle, ack in acks_core.items() if ack) == 3 * m + 6
    assert transfer.acknowledged == m + 4
    assert transfer.released == m + 5
    acks = [record.reg_ack for record in bench.records if record.host_in is not None]
    assert acks[m:m + 6] == [0, 0, 0, 0, 1, 0]
    rdata = [record.reg_rdata for record in bench.records if record.host_in is not None]
    assert rdata[m + 4] == 0x7A01


def test_core_reset_mid_traffic():
    bench = Harness()
    bench.boot(control=0b011, step=0x34)
    first = bench.model.cycle + 5
    for i in range(3):
        bench.strobe(first + 256 * i)
    reset_at = first + 256 + 100
    bench.core_reset.update(range(reset_at, reset_at + 3))
    bench.run_to(reset_at - 4)
    control = bench.host.read(CONTROL)
    bench.run_until(lambda: control.raised is not None)
    assert reset_at <= 3 * control.raised + 5 < reset_at + 5
    bench.finish(control)
    bench.run_to(first + 256 * 3 + 600)

    # the waiting read is served in the first cycle out of reset, in the clear pass
    assert control.value == 0b1000
    assert bench.accepted() == [first, first + 256]
    assert bench.tx_valid_cycles() == [first + 267]
    assert all(record.tx_valid == 0 for record in bench.records[reset_at + 1:])
    assert bench.read(STEP) == 0x88
    assert bench.read(FRAMES) == 0
    assert bench.read(CONTROL) == 0


def test_reset_in_transmit_cycle_keeps_the_set():
    bench = Harness()
    bench.boot(control=0b001)
    first = bench.model.cycle + 5
    bench.strobe(first, [(100, 200)] * 4)
    bench.strobe(first + 256, [(-300, 50)] * 4)
    reset_at = first + 256 + 3 + 263
    bench.core_reset.update(range(reset_at, reset_at + 2))
    bench.run_to(reset_at + 10)
    assert bench.tx_valid_cycles() == [first + 267]
    held = bench.records[first + 267]
    clear_start = reset_at + 4
    assert held.tx_i != 0
    assert all((record.tx_i, record.tx_q) == (held.tx_i, held.tx_q)
               for record in bench.records[first + 267:clear_start + 1])
    assert bench.records[clear_start + 1].tx_i == 0


@pytest.mark.parametrize("pass_start", ["core reset", "host clear"])
@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_reset_around_the_first_cycle_of_a_clear_pass(pass_start, offset):
    bench = Harness()
    bench.boot(control=0b001)
    first = bench.model.cycle + 5
    bench.strobe(first, [(900, -600), (-800, 400), (300, 1100), (-1400, -200)])
    bench.run_to(first + 300)
    held = (bench.model.tx_i, bench.model.tx_q)
    assert all(unpack_tx(*held)[t][part] for t in range(4) for part in (0, 1))

    if pass_start == "core reset":
        bench.core_reset.update(range(first + 300, first + 302))
        clear_start = first + 304
    else:
        seen = first + 340
        seen += (2 - seen) % 3
        bench.transfer_seen_at(seen, CONTROL, 0b1001)
        clear_start = seen + 1
    reset_at = clear_start + offset
    bench.core_reset.update(range(reset_at, reset_at + 2))
    bench.run_to(reset_at + 300)

    # The set is held through both resets, or until the clear pass zeroes it
    # in its first cycle, and zeroed again by the pass after the second reset
    zeroed = clear_start + 1 if offset == 1 else max(clear_start, reset_at + 4) + 1
    assert all((record.tx_i, record.tx_q) == held for record in bench.records[first + 267:zeroed])
    assert all((record.tx_i, record.tx_q) == (0, 0) for record in bench.records[zeroed:])
    assert bench.tx_valid_cycles() == [first + 267]


def test_reset_in_weight_load_cycle_leaves_weights_unknown():
    bench = Harness()
    bench.boot(control=0b111, step=0x10)
    first = bench.model.cycle + 5
    bench.strobe(first, [(1000, -700), (-300, 200), (50, 900), (-1200, -400)])
    reset_at = first + 3 + 299
    bench.core_reset.update(range(reset_at, reset_at + 2))
    bench.run_to(reset_at - 4)
    weight = bench.host.read(WEIGHT)
    bench.run_to(reset_at + 4)
    assert bench.model.weights is None

    # seen during the reset and served once the core has settled, after the
    # clear pass's first cycle has set the weights again
    bench.finish(weight)
    assert reset_at <= 3 * weight.raised + 5 < reset_at + 4
    assert 3 * weight.acknowledged > reset_at + 4 + SETTLE
    assert weight.value == 0x1FFF


def test_request_waits_out_the_settle_window():
    bench = Harness()
    bench.boot()
    reset_at = bench.model.cycle + 30
    reset_at += (2 - reset_at) % 3
    bench.core_reset.update(range(reset_at, reset_at + 2))
    out_of_reset = reset_at + 4
    transfer = bench.transfer_seen_at(reset_at, IDENTIFIER)
    acks_core = {}
    while not transfer.complete:
        bench.step()
        acks_core[bench.model.cycle] = bench.model.ack_core

    # raised in the reset, served in the sixteenth cycle after it
    assert 3 * transfer.raised + 5 < out_of_reset
    assert min(cycle for cycle, ack in acks_core.items() if ack) == out_of_reset + SETTLE + 1
    assert transfer.value == 0x7A01


def acknowledge_phase_reset(offset, address, data=None, frames=0, length=2):
    """A transfer seen in an idle core, and a core reset starting offset cycles later."""
    bench = Harness()
    bench.boot(control=0b001)
    first = bench.model.cycle + 5
    for n in range(frames):
        bench.strobe(first + 400 * n)
    seen = first + 400 * frames + 20
    seen += (2 - seen) % 3
    transfer = bench.transfer_seen_at(seen, address, data)
    reset_at = seen + offset
    bench.core_reset.update(range(reset_at, reset_at + length))
    bench.finish(transfer)
    bench.run_to(reset_at + length + 2 + 256 + 30)
    return bench, transfer, reset_at


def acknowledges(bench, transfer):
    """Rising edges of reg_ack from the register cycle in which transfer was raised."""
    acks = [record.reg_ack for record in bench.records if record.host_in is not None][transfer.raised:]
    return sum(1 for before, after in zip(acks, acks[1:]) if after == 1 and before == 0)


@pytest.mark.parametrize("offset", range(1, 11))
def test_core_reset_after_an_acknowledged_write(offset):
    bench, transfer, reset_at = acknowledge_phase_reset(offset, CONTROL, 0b011)

    # the port has taken the acknowledge, so the write stands acknowledged
    # once and is not applied again after the reset
    assert transfer.acknowledged is not None
    assert acknowledges(bench, transfer) == 1
    assert bench.model.run == 0
    assert bench.read(CONTROL) == 0


@pytest.mark.parametrize("offset", range(1, 11))
def test_core_reset_after_a_served_read(offset):
    bench, transfer, reset_at = acknowledge_phase_reset(offset, FRAMES, frames=3)

    # the read is not served again, so the host gets the count before the reset
    assert transfer.value == 3
    assert acknowledges(bench, transfer) == 1
    assert bench.read(FRAMES) == 0


@pytest.mark.parametrize("length", [2, 3])
def test_core_reset_before_the_acknowledge_crosses(length):
    bench = Harness()
    bench.boot(control=0b000)

    # a run write waits through a host clear and is applied in the first
    # cycle after the pass, off the phase in which the port samples it
    clear = bench.host.write(CONTROL, 0b1000)
    bench.finish(clear)
    run = bench.host.write(CONTROL, 0b001)
    bench.run_until(lambda: bench.model.clear_index is None)
    applied = bench.model.cycle
    assert applied % 3 == 1 and bench.model.run == 0
    bench.core_reset.update(range(applied + 1, applied + 1 + length))
    bench.finish(run)

    # the acknowledge never reached the port, so the write is applied once
    # the clear pass after the reset has ended, with one acknowledge
    out_of_reset = applied + 1 + length + 2
    assert 3 * run.acknowledged > out_of_reset + 256
    assert bench.model.run == 1
    assert acknowledges(bench, run) == 1
    assert bench.read(CONTROL) == 0b001


def test_port_reset_withdraws_waiting_write():
    bench = Harness()
    bench.boot()
    first = bench.model.cycle + 5
    bench.strobe(first)
    bench.strobe(first + 256)
    bench.run_to(first + 20)

    # a CONTROL write waits while the frame runs and is withdrawn by the reset
    transfer = bench.host.write(CONTROL, 0b011)
    bench.run_to(first + 150)
    assert transfer.raised is not None and transfer.acknowledged is None
    bench.host.reset_now(3)
    bench.run_to(first + 700)
    assert bench.accepted() == [first, first + 256]
    assert bench.read(CONTROL) == 0b001

    # a write applied before the reset stays
    transfer = bench.host.write(STEP, 0x22)
    bench.run_until(lambda: transfer.raised is not None)
    bench.run_to(3 * transfer.raised + 7)
    bench.host.reset_now(3)
    bench.run_to(bench.model.cycle + 30)
    assert transfer.acknowledged is None
    assert bench.read(STEP) == 0x22


# -----------------------------------------------------------------------------
# Closed loop
# -----------------------------------------------------------------------------
def closed_loop(control, frames=700):
    """Residual power per frame of a loop with a coupling of 0.95 at two frames' delay."""
    rng = random.Random(1)
    amplitude = 0.04
    coupling = 0.95 / 4
    donor = [complex(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
             for _ in range(frames)]
    transmitted = []

    def receive(n):
        samples = []
        for _ in range(4):
            value = donor[n]
            if n >= 2:
                value += coupling * sum(transmitted[n - 2])
            samples.append((round(value.real * 2048), round(value.imag * 2048)))
        return samples

    bench = Harness()
    bench.boot(control=control, step=0x87)
    model = bench.model
    start = model.cycle + 5
    n = 0
    while n < frames or model.frames:
        if model.tx_valid:
            transmitted.append([complex(i, q) / 32768 for i, q in unpack_tx(model.tx_i, model.tx_q)])
        if n < frames and model.cycle == start + 256 * n:
            bench.strobe(model.cycle, receive(n))
            n += 1
        bench.step()
    assert bench.accepted() == [start + 256 * i for i in range(frames)]
    return [sum(abs(complex(*error) / 32768 - donor[frame.index]) ** 2 for error in frame.error)
            for frame in model.frame_log]


def test_cancellation_converges():
    """Adapting filters leave a tenth of the residual power of fixed ones, and the residual falls."""
    adapting = closed_loop(0b011)
    fixed = closed_loop(0b001)
    assert sum(fixed[-150:]) > 10 * sum(adapting[-150:])
    assert sum(adapting[25:175]) > 5 * sum(adapting[-150:])


# -----------------------------------------------------------------------------
# Case writer
# -----------------------------------------------------------------------------
def test_case_files(tmp_path):
    host = RegisterHost()
    host.reset(2)
    host.write(CONTROL, 1)
    host.read(STATUS)

    def core(model):
        return CoreIn(rst_n=int(model.cycle >= 3), rx_valid=int(model.cycle == 300), rx_i=0xFFF001, rx_q=0x800)

    write_case("sample", 700, core, host, directory=tmp_path)
    core_lines = (tmp_path / "sample.core").read_text().splitlines()
    host_lines = (tmp_path / "sample.host").read_text().splitlines()
    assert core_lines[0] == "# generated by model/cases.py from scenario sample; do not edit"
    assert host_lines[0] == core_lines[0]
    assert len(core_lines) == 701
    assert len(host_lines) == 1 + (700 + 2) // 3

    widths = [1, 1, 1, 12, 12, 1, 1, 16, 16]
    for line in core_lines[1:]:
        assert [len(field) for field in line.split()] == widths
    assert core_lines[1].split()[5] == "0"
    assert core_lines[300 + 1].split()[:5] == ["1", "1", "1", "000000fff001", "000000000800"]
    assert core_lines[300 + 267 + 1].split()[5:7] == ["3", "1"]
    for line in host_lines[1:]:
        assert [len(field) for field in line.split()] == [1, 1, 1, 2, 4, 1, 1, 4]
    assert host_lines[1].split()[5] == "0"
    assert host_lines[2].split()[5:] == ["3", "0", "0000"]


def test_case_writer_refuses_unchecked_run(tmp_path):
    def core(model):
        return CoreIn(rst_n=1)

    with pytest.raises(ValueError):
        write_case("unreset", 30, core, RegisterHost(), directory=tmp_path)
    assert not (tmp_path / "unreset.core").exists()
