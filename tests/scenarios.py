#!/usr/bin/env python3
# =============================================================================
# scenarios.py  testbench runs of zaurak-ics on the reference model
# =============================================================================
"""Runs of the top-level testbench, played on the reference model to write
their case files into tests/cases, and those of the clamped revision into
tests/cases_clamp."""

from __future__ import annotations

import argparse
import cmath
import inspect
import math
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import CoreIn, HostIn, Transfer, pack_rx, rnd, sat16, signed, unpack_tx  # noqa: E402
from model.cases import CASES, write_case  # noqa: E402

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
STEP = 0x03
CLAMP = 0x04
DONOR = 0x08
STEER = 0x10
WEIGHT = 0x18
FRAMES = 0x20

RUN = 0x1
ADAPT = 0x2
STEER_ADAPT = 0x4
CLEAR = 0x8

READY = 0x1
BUSY = 0x2
OVERRUN = 0x4

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
FRAME = 256
LATENCY = 267

# A request raised in register cycle m is held at reg_clk edge m+1 and seen
# by the core in cycle 3m+5, when the handshake was idle. The core sees no
# request in the first SETTLE cycles after a core reset.
SEEN_DELAY = 5
SETTLE = 15

# The power-up reset: rst_n low in core cycles 0 to 3, reg_rst_n low in
# register cycles 0 and 1. The clear pass then runs in cycles 6 to 261.
POWER_UP_CORE = 4
POWER_UP_HOST = 2


def raise_for(seen: int) -> int:
    """Core cycle from which a request must be raised to be seen in cycle seen."""
    if seen % 3 != 2:
        raise ValueError(f"a request cannot be seen in core cycle {seen}")
    return seen - SEEN_DELAY


def next_seen(cycle: int) -> int:
    """First core cycle from cycle on in which a request can be seen."""
    return cycle + (2 - cycle % 3) % 3


def frame_cycle(strobe: int, f: int) -> int:
    """Core cycle of frame cycle f of the frame whose strobe is in cycle strobe."""
    return strobe + 3 + f


def aligned(cycle: int, f: int, residue: int = 2) -> int:
    """First strobe cycle from cycle on whose frame cycle f falls on residue mod 3."""
    while frame_cycle(cycle, f) % 3 != residue:
        cycle += 1
    return cycle


def q15(value: complex) -> tuple[int, int]:
    def limit(x):
        return max(-32768, min(32767, round(32767 * x)))
    return limit(value.real), limit(value.imag)


def q11(value: complex) -> tuple[int, int]:
    def limit(x):
        return max(-2048, min(2047, round(2048 * x)))
    return limit(value.real), limit(value.imag)


# -----------------------------------------------------------------------------
# Core driver
# -----------------------------------------------------------------------------
class Traffic:
    """Core reset windows and receive strobes, called once per core cycle."""

    def __init__(self, seed: int, amplitude: int = 600, hold: bool = False):
        self.random = random.Random(seed)
        self.amplitude = amplitude
        self.hold = hold
        self.resets = [(0, POWER_UP_CORE)]
        self.strobes: dict[int, object] = {}
        self.transmits: list[tuple[int, list]] = []
        self.last = [(0, 0)] * 4

    def reset(self, at: int, cycles: int):
        self.resets.append((at, cycles))

    def strobe(self, cycle: int, samples=None):
        self.strobes[cycle] = samples if samples is not None else self.random_samples

    def frames(self, start: int, count: int, spacing: int = FRAME, samples=None) -> list[int]:
        cycles = [start + n * spacing for n in range(count)]
        for cycle in cycles:
            self.strobe(cycle, samples)
        return cycles

    def random_samples(self, cycle):
        a = self.amplitude
        return [(self.random.randint(-a, a), self.random.randint(-a, a)) for _ in range(4)]

    def __call__(self, model) -> CoreIn:
        cycle = model.cycle
        if model.tx_valid == 1:
            self.transmits.append((cycle, unpack_tx(model.tx_i, model.tx_q)))

        rst_n = 0 if any(start <= cycle < start + length for start, length in self.resets) else 1
        source = self.strobes.get(cycle)
        if source is None:
            # Between strobes the samples are held, or changed so that a
            # capture outside the strobe cycle shows.
            samples = self.last if self.hold else self.random_samples(cycle)
            bus_i, bus_q = pack_rx(samples)
            return CoreIn(rst_n, 0, bus_i, bus_q)

        samples = source(cycle) if callable(source) else source
        self.last = samples
        bus_i, bus_q = pack_rx(samples)
        return CoreIn(rst_n, 1, bus_i, bus_q)


# -----------------------------------------------------------------------------
# Host driver
# -----------------------------------------------------------------------------
class Host:
    """Four-phase host running queued steps, called once per register cycle.

    A step starts no earlier than its core cycle ``at``. The host raises reg_req,
    holds it until it sees reg_ack, drops it in that cycle and starts the
    next step once reg_ack is low. ``cut_in`` asserts reg_rst_n at a core
    cycle whatever the host is doing, abandoning the transfer in progress.
    With ``hold``, reg_req and the fields of a request in progress stay up
    through the reset.
    """

    def __init__(self):
        self.steps = deque()
        self.transfers: list[Transfer] = []
        self.abandoned: list[Transfer] = []
        self.cut_ins: list[tuple[int, int, bool]] = []
        self.phase = "reset"
        self.remaining = POWER_UP_HOST
        self.current: Transfer | None = None
        self.held: Transfer | None = None

    def write(self, address: int, data: int, at=0) -> Transfer:
        transfer = Transfer(True, address & 0xFF, data & 0xFFFF)
        self.steps.append((at, transfer))
        return transfer

    def read(self, address: int, at=0) -> Transfer:
        transfer = Transfer(False, address & 0xFF)
        self.steps.append((at, transfer))
        return transfer

    def reset(self, cycles: int, at=0):
        self.steps.append((at, ("reset", cycles)))

    def cut_in(self, at: int, cycles: int, hold: bool = False):
        self.cut_ins.append((at, cycles, hold))
        self.cut_ins.sort()

    def __call__(self, model) -> HostIn:
        register_cycle = model.cycle // 3
        ack = model.reg_ack

        if self.cut_ins and model.cycle >= self.cut_ins[0][0]:
            _, cycles, hold = self.cut_ins.pop(0)
            if self.current is not None:
                self.abandoned.append(self.current)
            self.held = self.current if hold and self.phase == "request" else None
            self.current = None
            self.phase = "reset"
            self.remaining = cycles

        while True:
            if self.phase == "reset":
                if self.remaining > 0:
                    self.remaining -= 1
                    if self.held is not None:
                        held = self.held
                        return HostIn(0, 1, int(held.write), held.address, held.data)
                    return HostIn(reg_rst_n=0)
                self.phase = "idle"
                self.held = None

            if self.phase == "request":
                transfer = self.current
                if ack == 1:
                    transfer.acknowledged = register_cycle
                    if not transfer.write:
                        transfer.value = model.reg_rdata
                    self.phase = "release"
                    return HostIn()
                return HostIn(1, 1, int(transfer.write), transfer.address, transfer.data)

            if self.phase == "release":
                if ack != 0:
                    return HostIn()
                self.current.released = register_cycle
                self.current = None
                self.phase = "idle"

            if not self.steps:
                return HostIn()
            at, step = self.steps[0]
            if model.cycle < at:
                return HostIn()
            self.steps.popleft()

            if isinstance(step, Transfer):
                step.raised = register_cycle
                self.transfers.append(step)
                self.current = step
                self.phase = "request"
            else:
                self.phase = "reset"
                self.remaining = step[1]


def configure(host: Host, control=None, step=None, donor=None, steer=None, at=0):
    """Queue the usual writes of a run, CONTROL last."""
    if donor is not None:
        for r, (i, q) in enumerate(donor):
            host.write(DONOR + 2 * r, i, at)
            host.write(DONOR + 2 * r + 1, q, at)
    if steer is not None:
        for t, (i, q) in enumerate(steer):
            host.write(STEER + 2 * t, i, at)
            host.write(STEER + 2 * t + 1, q, at)
    if step is not None:
        host.write(STEP, step, at)
    if control is not None:
        return host.write(CONTROL, control, at)
    return None


# -----------------------------------------------------------------------------
# Scenario checks
# -----------------------------------------------------------------------------
class ScenarioError(Exception):
    pass


def expect(condition: bool, text: str):
    if not condition:
        raise ScenarioError(text)


def accepted(records) -> list[int]:
    return [record.cycle for record in records if record.accept == 1]


def transmitted(records) -> list[int]:
    return [record.cycle for record in records if record.tx_valid == 1]


def expect_strobes(records, wanted, refused=()):
    taken = set(accepted(records))
    for cycle in wanted:
        expect(cycle in taken, f"the strobe in cycle {cycle} was not accepted")
    for cycle in refused:
        expect(cycle not in taken, f"the strobe in cycle {cycle} was accepted")


def expect_done(host: Host, cycles: int):
    expect(not host.steps, f"{len(host.steps)} host steps never started")
    for transfer in host.transfers:
        if transfer not in host.abandoned:
            expect(transfer.released is not None and 3 * transfer.released < cycles,
                   f"transfer to 0x{transfer.address:02x} did not finish")


def expect_value(transfer: Transfer, value: int, mask: int = 0xFFFF):
    expect(transfer.value is not None and transfer.value & mask == value & mask,
           f"read of 0x{transfer.address:02x} gave {transfer.value!r}, wanted 0x{value:04x}")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
SCENARIOS = {}


def scenario(function):
    SCENARIOS[function.__name__] = function
    return function


@scenario
def workload(notes):
    """Back-to-back frames in a closed loop through a coupling channel."""
    rng = random.Random(1)
    frames = 130
    amplitude = 0.3
    delays = (2, 3, 4)
    strength = (1.0, 0.5, 0.25)

    # donor direction and coupling channel, per receive and transmit element
    donor = [cmath.exp(0.9j * r) for r in range(4)]
    coupling = {}
    for delay, gain in zip(delays, strength):
        vector = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)]
        norm = math.sqrt(sum(abs(v) ** 2 for v in vector) / 4)
        for r in range(4):
            for t in range(4):
                coupling[r, t, delay] = vector[r] / norm * gain / 4 * cmath.exp(0.2j * t)

    host = Host()
    control = configure(host, RUN | ADAPT | STEER_ADAPT | CLEAR, step=0x2A,
                        donor=[q15(a) for a in donor])
    start = 800

    traffic = Traffic(seed=2, hold=True)
    donor_samples = []
    couplings = []

    def channel(cycle):
        n = len(donor_samples)
        s = complex(rng.choice((-1, 1)) * rng.uniform(0.5, 1), rng.choice((-1, 1)) * rng.uniform(0.5, 1))
        s *= amplitude
        donor_samples.append(s)
        sent = [[complex(i, q) / 32768 for i, q in samples] for _, samples in traffic.transmits]
        samples = []
        coupled = []
        for r in range(4):
            c = sum(coupling[r, t, d] * sent[n - d][t]
                    for t in range(4) for d in delays if 0 <= n - d < len(sent))
            coupled.append(c)
            noise = complex(rng.gauss(0, 0.002), rng.gauss(0, 0.002))
            samples.append(q11(donor[r] * s + c + noise))
        couplings.append(coupled)
        return samples

    strobes = traffic.frames(start, frames, samples=channel)

    # weight and status reads while the frames run
    readings = []
    counts = []
    for block in range(1, frames // 10 + 1):
        at = frame_cycle(start + (10 * block - 1) * FRAME, 120)
        counts.append(host.read(FRAMES, at))
        readings.append([host.read(WEIGHT + n, at) for n in range(8)])
        host.read(STATUS, at)

    cycles = strobes[-1] + LATENCY + 60
    model, records = yield cycles, traffic, host

    expect(3 * control.released < start, "configuration not done before the first strobe")
    expect_strobes(records, strobes)
    expect_done(host, cycles)
    for block, count in enumerate(counts, 1):
        expect_value(count, 10 * block)

    # transmit error against the donor's own signal, in blocks of ten frames
    def decibels(values):
        return 10 * math.log10(sum(values) / len(values) + 1e-15)

    error = []
    residual = []
    for frame in model.frame_log:
        s = donor_samples[frame.index]
        error.append(sum(abs(complex(i, q) / 32768 - s) ** 2 for i, q in frame.transmit) / 4)
        residual.append(sum(abs(complex(*frame.error[r]) / 32768 - donor[r] * s) ** 2 for r in range(4)) / 4)
    expect(len(error) == frames, "frames missing from the model's log")
    notes.append("transmit error power (dB re full scale), frames in tens: "
                 + " ".join(f"{decibels(error[b:b + 10]):.1f}" for b in range(0, frames, 10)))
    notes.append("residual power in the cancelled signals (dB):             "
                 + " ".join(f"{decibels(residual[b:b + 10]):.1f}" for b in range(0, frames, 10)))
    notes.append("coupled power before cancellation (dB):                  "
                 + " ".join(f"{decibels([sum(abs(c) ** 2 for c in couplings[n]) / 4 for n in range(b, b + 10)]):.1f}"
                            for b in range(0, frames, 10)))
    for block, reading in enumerate(readings, 1):
        values = [transfer.value for transfer in reading]
        weights = [complex(signed(values[2 * r], 16), signed(values[2 * r + 1], 16)) / 32768 for r in range(4)]
        notes.append(f"WEIGHT after frame {10 * block - 1}: "
                     + " ".join(f"{w.real:+.3f}{w.imag:+.3f}j" for w in weights))
    first = decibels(error[:10])
    last = decibels(error[-10:])
    expect(last < first - 3.0, f"transmit error power did not fall ({first:.1f} to {last:.1f} dB)")


@scenario
def idle_start(notes):
    """Single frames from idle with gaps, and reads around each frame."""
    host = Host()
    steer = [q15(0.9 * cmath.exp(0.5j * t)) for t in range(4)]
    donor = [q15(cmath.exp(-0.4j * r)) for r in range(4)]
    control = configure(host, RUN | ADAPT | STEER_ADAPT, step=0x36, donor=donor, steer=steer)
    traffic = Traffic(seed=3)

    # spacings: a strobe in the first cycle of the tail, one in its last
    # cycle, one in the first cycle after it, and long gaps
    first = aligned(700, 299)
    strobes = [first]
    for gap in (259, 322, 323, 600, 410):
        strobes.append(strobes[-1] + gap)
    for cycle in strobes:
        traffic.strobe(cycle)

    # reads of STATUS, FRAMES and CONTROL while idle and while busy
    host.read(STATUS, at=first - 60)
    host.read(FRAMES, at=first - 40)
    host.read(STATUS, at=frame_cycle(first, 40))
    host.read(CONTROL, at=frame_cycle(first, 80))

    # WEIGHT in the cycle of its load and the cycles after it
    weight_reads = []
    for strobe in strobes:
        for f in (299, 300, 301):
            seen = frame_cycle(strobe, f)
            if seen % 3 == 2:
                weight_reads.append((f, host.read(WEIGHT + 1, at=raise_for(seen))))
                break
    host.read(STATUS, at=strobes[-1] + 400)
    host.read(FRAMES, at=strobes[-1] + 420)

    cycles = strobes[-1] + 480
    model, records = yield cycles, traffic, host

    expect(3 * control.released < first, "configuration not done before the first strobe")
    expect_strobes(records, strobes)
    expect_done(host, cycles)
    notes.append("WEIGHT reads at frame cycles " + ", ".join(str(f) for f, _ in weight_reads))
    expect({f for f, _ in weight_reads} >= {299, 300}, "no WEIGHT read in the cycle of the load")


@scenario
def strobe_timing(notes):
    """Strobes before, at and after the back-to-back slot, during the clear
    pass and with the run bit clear, with the overrun status read and
    cleared."""
    host = Host()
    control = configure(host, RUN | ADAPT, step=0x77)
    traffic = Traffic(seed=4)

    # frame A from idle, dropped strobes inside it, B back to back at 253
    a = 700
    dropped = [frame_cycle(a, f) for f in (-2, -1, 100, 252)]
    b = frame_cycle(a, 253)
    dropped += [frame_cycle(b, f) for f in (254, 255)]
    # C in the first tail cycle of B, D in the last tail cycle of C
    c = frame_cycle(b, 256)
    d = frame_cycle(c, 319)
    for cycle in [a, b, c, d] + dropped:
        traffic.strobe(cycle)

    status_after_drop = host.read(STATUS, at=frame_cycle(a, 20))
    host.write(STATUS, OVERRUN, at=frame_cycle(a, 60))
    status_cleared = host.read(STATUS, at=frame_cycle(a, 120))
    # the overrun comes back at the end of B
    status_again = host.read(STATUS, at=frame_cycle(c, 40))

    # A W1C applied at the boundary of E, where a dropped strobe sets the
    # overrun in the same cycle, which wins.
    e = aligned(d + 700, -2)
    clash = frame_cycle(e, -2)
    traffic.strobe(e)
    traffic.strobe(clash)
    host.write(STATUS, OVERRUN, at=raise_for(clash))
    status_clash = host.read(STATUS, at=frame_cycle(e, 30))
    host.write(STATUS, OVERRUN, at=frame_cycle(e, 60))
    status_quiet = host.read(STATUS, at=frame_cycle(e, 100))

    # clear pass from idle, strobes in it and at both of its ends
    clear_seen = next_seen(e + 700)
    host.write(CONTROL, RUN | ADAPT | CLEAR, at=raise_for(clear_seen))
    pass_start = clear_seen + 1
    ignored = [pass_start, pass_start + 100, pass_start + 255]
    after = pass_start + 256
    for cycle in ignored + [after]:
        traffic.strobe(cycle)
    control_during = host.read(CONTROL, at=pass_start + 30)
    status_during = host.read(STATUS, at=pass_start + 60)
    status_after_pass = host.read(STATUS, at=after + 30)

    # run bit clear: strobes ignored, FRAMES unchanged
    stop = host.write(CONTROL, ADAPT, at=after + 500)
    quiet = [after + 700, after + 701, after + 900]
    for cycle in quiet:
        traffic.strobe(cycle)
    frames_stopped = host.read(FRAMES, at=after + 950)
    status_stopped = host.read(STATUS, at=after + 980)

    cycles = after + 1050
    model, records = yield cycles, traffic, host

    expect(3 * control.released < a, "configuration not done before the first strobe")
    expect(3 * stop.released < quiet[0], "run bit not cleared before the late strobes")
    expect_strobes(records, [a, b, c, d, e, after], dropped + [clash] + ignored + quiet)
    expect_done(host, cycles)
    expect_value(status_after_drop, OVERRUN, OVERRUN)
    expect_value(status_cleared, 0, OVERRUN)
    expect_value(status_again, OVERRUN, OVERRUN)
    expect_value(status_clash, OVERRUN, OVERRUN)
    expect_value(status_quiet, 0, OVERRUN)
    expect_value(control_during, RUN | ADAPT | CLEAR)
    expect_value(status_during, BUSY)
    expect_value(status_after_pass, BUSY | READY)
    expect_value(frames_stopped, 6)
    expect_value(status_stopped, READY)


@scenario
def host_clear(notes):
    """A host clear in mid-frame under back-to-back strobes, the run bit
    cleared while frames run, adapt and steer_adapt changed while frames
    run, and writes and reads after the strobes stop."""
    host = Host()
    control = configure(host, RUN | ADAPT | STEER_ADAPT, step=0x46)
    traffic = Traffic(seed=5)

    start = 600
    strobes = traffic.frames(start, 32)

    # The clear waits for frame 3's tail. Strobes meet it at f = 253, in the
    # tail, in the cycle it is applied (f = 320) and in its pass.
    clear = host.write(CONTROL, RUN | ADAPT | STEER_ADAPT | CLEAR, at=frame_cycle(strobes[3], 100))
    refused = [strobes[4]] + [frame_cycle(strobes[3], f) for f in (256, 300, 319, 320)]
    ignored = [frame_cycle(strobes[3], f) for f in (321, 500)] + [strobes[5]]
    for cycle in refused + ignored:
        traffic.strobe(cycle)
    restarted = strobes[6:11]

    status_after_clear = host.read(STATUS, at=strobes[6] + 100)
    frames_after_clear = host.read(FRAMES, at=strobes[6] + 120)
    weight_after_clear = host.read(WEIGHT, at=strobes[6] + 140)

    # run bit cleared in mid-frame, then set again
    stop = host.write(CONTROL, ADAPT | STEER_ADAPT, at=frame_cycle(strobes[10], 30))
    stopped = [strobes[11]] + [frame_cycle(strobes[10], f) for f in (260, 320)]
    quiet = [frame_cycle(strobes[10], 321)] + strobes[12:14]
    for cycle in stopped + quiet:
        traffic.strobe(cycle)
    control_stopped = host.read(CONTROL, at=strobes[12] + 30)
    status_stopped = host.read(STATUS, at=strobes[12] + 60)
    host.write(STATUS, OVERRUN, at=strobes[12] + 90)
    host.write(CONTROL, RUN | ADAPT | STEER_ADAPT, at=strobes[13] + 60)
    resumed = strobes[14:]

    # adapt, then steer_adapt, cleared in mid-frame: neither write stops the
    # core, so each is applied at the next boundary and no strobe is lost
    adapt_off = host.write(CONTROL, RUN | STEER_ADAPT, at=frame_cycle(strobes[16], 100))
    steer_off = host.write(CONTROL, RUN, at=frame_cycle(strobes[18], 100))
    status_running = host.read(STATUS, at=frame_cycle(strobes[20], 100))

    # adapt set again at a boundary. Slot 0 of the new frame updates tap 15
    # of filter (0, 0) with the sign of the transmit sample 17 frames back,
    # so only a frame at least 17 frames after the clear shows whether the
    # copy of adapt is taken in f = -1.
    adapt_on = host.write(CONTROL, RUN | ADAPT, at=frame_cycle(strobes[27], 100))

    # The strobes stop after the last frame. A STEP write waits for a
    # boundary that never comes and is applied when the tail has drained.
    status_late = host.read(STATUS, at=frame_cycle(strobes[-1], 100))
    step_late = host.write(STEP, 0x35)
    frames_late = host.read(FRAMES)
    step_read = host.read(STEP)
    status_idle = host.read(STATUS)

    cycles = strobes[-1] + 450
    model, records = yield cycles, traffic, host

    expect(3 * control.released < start, "configuration not done before the first strobe")
    expect_strobes(records, strobes[:4] + restarted + resumed, refused + ignored + stopped + quiet)
    expect_done(host, cycles)
    expect(3 * clear.acknowledged > frame_cycle(strobes[3], 320), "the clear did not wait for the tail")
    expect(3 * stop.acknowledged > frame_cycle(strobes[10], 320), "the run-bit write did not wait")
    expect_value(status_after_clear, OVERRUN | BUSY | READY)
    expect_value(frames_after_clear, 5)
    expect_value(control_stopped, ADAPT | STEER_ADAPT)
    expect_value(status_stopped, OVERRUN | READY)
    expect(weight_after_clear.value is not None, "WEIGHT unknown after the clear")

    by_start = {frame.start: frame for frame in model.frame_log}
    boundary = frame_cycle(strobes[17], -2)
    expect(boundary < 3 * adapt_off.acknowledged < boundary + 15, "the adapt write was not applied at the boundary")
    expect([by_start[strobe].adapt for strobe in strobes[15:19]] == [1, 1, 0, 0], "adapt changed in the wrong frame")
    boundary = frame_cycle(strobes[19], -2)
    expect(boundary < 3 * steer_off.acknowledged < boundary + 15, "the steer_adapt write was not applied at the boundary")
    expect([by_start[strobe].steer_adapt for strobe in strobes[16:20]] == [1, 1, 0, 0],
           "steer_adapt changed in the wrong weight update")
    expect_value(status_running, BUSY | READY)

    boundary = frame_cycle(strobes[28], -2)
    expect(boundary < 3 * adapt_on.acknowledged < boundary + 15, "the adapt write was not applied at the boundary")
    expect([by_start[strobe].adapt for strobe in strobes[26:30]] == [0, 0, 1, 1], "adapt set in the wrong frame")
    frame = by_start[strobes[28]]
    since_clear = {older.index: older for older in model.frame_log if older.start > strobes[5]}
    sign_frame = since_clear.get(frame.index - 17)
    expect(sign_frame is not None and all(sign_frame.transmit[0]), "no reference sign for tap 15 of filter (0, 0)")
    expect(all(since_clear[frame.index - 1].scaled[0]), "no scaled error for filter (0, 0)")

    tail_end = frame_cycle(strobes[-1], 320)
    expect(tail_end < 3 * step_late.acknowledged < tail_end + 15, "the STEP write was not applied as the tail ended")
    expect_value(status_late, BUSY | READY)
    expect_value(frames_late, 4 + len(restarted) + len(resumed))
    expect_value(step_read, 0x35)
    expect_value(status_idle, READY)


@scenario
def config_boundary(notes):
    """STEP, DONOR, STEER and CLAMP writes at the frame boundary and in the
    weight update."""
    host = Host()
    donor = [q15(cmath.exp(0.3j * r)) for r in range(4)]
    control = configure(host, RUN | ADAPT | STEER_ADAPT, step=0x35, donor=donor)
    traffic = Traffic(seed=6, amplitude=900)
    timed = []

    def timed_write(address, data, seen):
        seen = next_seen(seen)
        timed.append((host.write(address, data, at=raise_for(seen)), seen))
        return seen

    # from idle: STEP writes seen in the strobe cycle, at f = -2 and at f = -1
    idle = []
    cycle = 700
    for f, step in ((-3, 0x24), (-2, 0x43), (-1, 0x52)):
        strobe = aligned(cycle, f)
        idle.append(strobe)
        traffic.strobe(strobe)
        timed_write(STEP, step, frame_cycle(strobe, f))
        cycle = strobe + 420

    # back to back: writes seen in the first E stage, exactly at a boundary,
    # one cycle after a boundary, at the beamformer copy and in the weight
    # update
    run = traffic.frames(aligned(cycle, 255), 13)

    def frame_for(first, f):
        return next(k for k in range(first, len(run)) if frame_cycle(run[k], f) % 3 == 2)

    timed_write(STEP, 0x16, frame_cycle(run[0], 255))
    boundary = frame_for(3, -2)
    timed_write(DONOR + 2, q15(cmath.exp(0.6j))[0], frame_cycle(run[boundary], -2))
    late = frame_for(boundary + 1, -1)
    timed_write(STEP, 0x25, frame_cycle(run[late], -1))
    timed_write(DONOR + 3, q15(cmath.exp(0.6j))[1], frame_cycle(run[late + 1], 263))
    timed_write(STEER + 1, 0x2000, frame_cycle(run[late + 3], 299))
    expect(late + 5 < len(run), "too few back-to-back frames for the writes")

    # an isolated frame: a DONOR write seen in its weight update, then one
    # in the last cycle of a tail, and a STEP write after it
    single = run[-1] + 800
    traffic.strobe(single)
    timed_write(DONOR + 6, 0x6000, frame_cycle(single, 270))
    after = [aligned(single + 700, 319)]
    traffic.strobe(after[0])
    timed_write(DONOR + 7, 0x1000, frame_cycle(after[0], 319))
    timed_write(STEP, 0x61, frame_cycle(after[0], 345))

    # A frame started in the tail of the one before applies the write that
    # waits for it at its own f = -2, which falls in the older frame's weight
    # update. The older frame keeps the copies it took at f = 263, so a copy
    # that follows the registers shows one frame early at the transmit port.
    links = [(257, STEER, 0x4000), (263, STEER, 0x5A82), (264, DONOR + 3, 0x2000),
             (271, STEER + 3, 0xD000), (285, STEER, 0xA000), (298, STEER + 4, 0x1800),
             (299, STEER + 7, 0x4000), (306, DONOR, 0x7000), (319, STEER + 1, 0xE000)]
    chain = [after[0] + 700]
    chained = []
    for f, address, data in links:
        chained.append((host.write(address, data, at=frame_cycle(chain[-1], 100)), f))
        chain.append(frame_cycle(chain[-1], f - 1))
    for strobe in chain:
        traffic.strobe(strobe)

    # CLAMP written at the boundary between two back-to-back frames. The
    # base revision ignores it, and the clamped one applies it to the second
    # frame only, although the first frame's E stages follow the write.
    last = traffic.frames(aligned(chain[-1] + 700, 254), 2)
    timed_write(CLAMP, 64, frame_cycle(last[1], -2))
    readback = [host.read(STEP, at=last[-1] + 300), host.read(DONOR + 6), host.read(DONOR + 7),
                host.read(CLAMP)]

    cycles = last[-1] + 420
    model, records = yield cycles, traffic, host

    expect(3 * control.released < idle[0], "configuration not done before the first strobe")
    expect_strobes(records, idle + run + [single] + after + chain + last)
    expect_done(host, cycles)
    for transfer, seen in timed:
        expect(3 * transfer.raised == raise_for(seen), f"write to 0x{transfer.address:02x} raised late")
    def copied(frame, address):
        table = frame.steer if address >= STEER else frame.donor
        return table[(address & 7) >> 1][address & 1] & 0xFFFF

    by_start = {frame.start: frame for frame in model.frame_log}
    for (transfer, f), older, newer in zip(chained, chain, chain[1:]):
        boundary = frame_cycle(older, f)
        expect(boundary < 3 * transfer.acknowledged < boundary + 15,
               f"write to 0x{transfer.address:02x} not applied at f = {f} of the frame before")
        expect(copied(by_start[newer], transfer.address) == transfer.data,
               f"the frame after f = {f} missed the write")
        expect((copied(by_start[older], transfer.address) == transfer.data) == (f < 263),
               f"the write applied at f = {f} reached the wrong copy")
    expect_value(readback[0], 0x61)
    expect_value(readback[1], 0x6000)
    expect_value(readback[2], 0x1000)
    expect_value(readback[3], 64 if model.clamped else 0)
    expect([by_start[strobe].clamp for strobe in last] == [0, 64 if model.clamped else 0],
           "the CLAMP write reached the wrong frame")
    copies = [(frame.index, frame.step_c, frame.step_b) for frame in model.frame_log]
    notes.append("copies (frame, step_c, step_b): " + " ".join(f"{n}:{c},{b}" for n, c, b in copies))
    expect(copies[0][1:] == (4, 2), "the write seen in the strobe cycle missed frame 0")
    expect(copies[1][1:] == (3, 4), "the write seen at f = -2 missed frame 1")
    expect(copies[2][1:] == (3, 4), "the write seen at f = -1 reached frame 2")


@scenario
def clear_after_adapt(notes):
    """A host clear after adaptation has built large coefficients and errors."""
    host = Host()
    control = configure(host, RUN | ADAPT | STEER_ADAPT, step=0x20)
    traffic = Traffic(seed=7, amplitude=1800)

    start = 600
    before = traffic.frames(start, 8)
    clear = host.write(CONTROL, RUN | ADAPT | STEER_ADAPT | CLEAR, at=frame_cycle(before[-1], 150))

    # the clear starts after the tail, so the next frames follow its pass
    after = traffic.frames(frame_cycle(before[-1], 320) + 300, 6)
    weight_read = host.read(WEIGHT + 2, at=after[0] - 100)

    cycles = after[-1] + LATENCY + 40
    model, records = yield cycles, traffic, host

    expect(3 * control.released < start, "configuration not done before the first strobe")
    expect_strobes(records, before + after)
    expect_done(host, cycles)
    expect(3 * clear.released > frame_cycle(before[-1], 319), "the clear did not wait for the tail")
    largest = max(max(abs(e) for pair in frame.scaled for e in pair) for frame in model.frame_log[:8])
    notes.append(f"largest scaled error before the clear: {largest}")
    expect(largest > 4000, "the scaled errors before the clear are small")
    expect(weight_read.value is not None, "WEIGHT unknown after the clear")


@scenario
def zero_reference(notes):
    """Adaptation while the transmit signal is muted, then the steering
    restored and full traffic."""
    host = Host()
    control = configure(host, RUN | ADAPT | CLEAR, step=0x45, steer=[(0, 0)] * 4)
    traffic = Traffic(seed=12)

    # STEER zero makes every transmit set and reference zero. Receive
    # samples of +1 - 1j and -1 + 1j give errors of +-16, which step_c 5
    # shifts to 0 and -1, the small alternating errors of the muted case.
    start = 1000

    def alternating(cycle):
        sign = 1 if (cycle - start) // FRAME % 2 else -1
        return [(sign, -sign)] * 4

    muted = traffic.frames(start, 16, samples=alternating)

    # Steering restored while idle, then full traffic
    restore = muted[-1] + 400
    for t in range(4):
        host.write(STEER + 2 * t, 0x7FFF, at=restore)
    readback = [host.read(STEER + 2 * t) for t in range(4)]
    loud = traffic.frames(restore + 500, 10)

    cycles = loud[-1] + LATENCY + 40
    model, records = yield cycles, traffic, host

    expect(3 * control.released + 256 < start, "the clear pass had not ended before the first strobe")
    expect(3 * readback[-1].released < loud[0], "the steering was not restored before the traffic")
    expect_strobes(records, muted + loud)
    expect_done(host, cycles)
    for transfer in readback:
        expect_value(transfer, 0x7FFF)

    frames = model.frame_log
    scaled = {pair for frame in frames[:16] for pair in frame.scaled}
    expect(scaled == {(0, -1), (-1, 0)}, f"the muted frames' scaled errors were {sorted(scaled)}")

    # The first loud frame still transmits through the cleared matrix, the
    # second does not. The third multiplies that set by tap 0 alone, and no
    # update has touched a tap, so its errors stay 16 rx exactly.
    expect(all(frame.transmit == [(0, 0)] * 4 for frame in frames[:17]), "a muted frame transmitted")
    expect(any(frame.transmit != [(0, 0)] * 4 for frame in frames[17:18]), "the restored steering sent nothing")
    largest = max(abs(part) for sample in frames[17].transmit for part in sample)
    notes.append(f"largest part of the first restored transmit set: {largest}")
    expect(largest > 4000, "the first restored transmit set is too small to show the taps")
    expect(frames[18].error == [(16 * i, 16 * q) for i, q in frames[18].rx], "a tap drifted while the reference was zero")
    expect(frames[19].error != [(16 * i, 16 * q) for i, q in frames[19].rx], "the taps never acted on the restored signal")


@scenario
def core_reset(notes, clamp=False):
    """Core resets alone in mid-traffic and in mid-transfer, with accesses
    in the first cycle after each, resets across the round trip of an
    acknowledge, resets around the transmit set's load and around the first
    cycle of a clear pass. In the clamped revision, resets 1 and 3 meet a
    limit."""
    host = Host()
    donor = [q15(cmath.exp(-0.7j * r)) for r in range(4)]
    steer = [q15(0.8 * cmath.exp(1.1j * t)) for t in range(4)]
    setup = RUN | ADAPT | STEER_ADAPT
    limit = 0x1C0
    if clamp:
        host.write(CLAMP, limit)
    control = configure(host, setup, step=0x5A, donor=donor, steer=steer)
    traffic = Traffic(seed=8)

    # Reset 1 in mid-frame. A read raised during the reset reaches the core
    # in the first cycle after it, is served once the core has settled, and
    # the configuration reads its reset values.
    first = traffic.frames(700, 3)
    out_one = next_seen(frame_cycle(first[2], 150))
    reset_one = out_one - 5
    traffic.reset(reset_one, 3)
    step_one = host.read(STEP, at=raise_for(out_one))
    control_one = host.read(CONTROL)
    donor_one = host.read(DONOR + 3)
    frames_one = host.read(FRAMES)
    clamp_one = host.read(CLAMP) if clamp else None
    configure(host, setup, step=0x5A, donor=donor, steer=steer)

    # Reset 2 right after a waiting STEP write has been applied at a
    # boundary. A reg_clk edge samples the acknowledge 5 ns after clk edges
    # 3m only, so the boundary is placed off those edges and the reset
    # clears the acknowledge before it crosses. The write is then applied
    # after the reset, once the clear pass has ended.
    start = out_one + 900
    if frame_cycle(start + 2 * FRAME, -2) % 3 == 2:
        start += 1
    second = traffic.frames(start, 3)
    boundary = frame_cycle(second[2], -2)
    step_write = host.write(STEP, 0x3C, at=frame_cycle(second[1], 100))
    reset_two = boundary + 1
    traffic.reset(reset_two, 4)
    out_two = reset_two + 6
    step_two = host.read(STEP, at=out_two + 300)
    if clamp:
        host.write(CLAMP, 0x011)
    configure(host, setup)

    # Reset 3 while the acknowledge of a served FRAMES read crosses: the
    # read completes with the count from before the reset.
    third = traffic.frames(out_two + 700, 2)
    served = next_seen(frame_cycle(third[1], 100))
    frames_read = host.read(FRAMES, at=raise_for(served))
    reset_three = served + 3
    traffic.reset(reset_three, 2)
    out_three = reset_three + 4
    configure(host, setup)

    # Reset 4 right after a clear write, waiting for a tail, has been
    # applied and before its acknowledge crossed: it is applied after the
    # reset's clear pass and starts a second pass.
    fourth = out_three + 600
    while frame_cycle(fourth, 320) % 3 == 2:
        fourth += 1
    traffic.strobe(fourth)
    clear_write = host.write(CONTROL, setup | CLEAR, at=frame_cycle(fourth, 150))
    applied = frame_cycle(fourth, 320)
    reset_four = applied + 1
    traffic.reset(reset_four, 3)
    out_four = reset_four + 5
    ignored = [out_four + 256 + 10, out_four + 2 * 256]
    for cycle in ignored:
        traffic.strobe(cycle)
    control_four = host.read(CONTROL, at=out_four + 300)
    clamp_four = host.read(CLAMP) if clamp else None
    last = traffic.frames(out_four + 2 * 256 + 1, 2)

    # Resets 5 and 6 one and two cycles after a FRAMES read was served. The
    # port takes the acknowledge, and the read is not served again after
    # the reset, so the host gets the count from before it.
    crossing_reads = []
    cycle = last[-1] + 400
    for offset in (1, 2):
        frames_before = traffic.frames(cycle, 2)
        served = next_seen(frame_cycle(frames_before[-1], 330))
        crossing_reads.append(host.read(FRAMES, at=raise_for(served)))
        traffic.reset(served + offset, 2)
        out = served + offset + 4
        configure(host, setup, at=out + 20)
        cycle = out + 400

    # Resets 7 to 13 across the round trip of a run write's acknowledge,
    # from the cycle after the write is applied to the cycle in which the
    # core drops its acknowledge. Each reset leaves run at 0, so the next
    # write finds the core stopped and applies at once. The port has taken
    # every one of these acknowledges, so the write is not applied again,
    # and the strobe after the pass is ignored.
    round_trip = []
    traffic.reset(cycle, 2)
    cycle += 4 + 256 + 30
    for offset in (1, 2, 3, 4, 5, 7, 9):
        seen = next_seen(cycle)
        write = host.write(CONTROL, setup, at=raise_for(seen))
        traffic.reset(seen + offset, 2)
        out = seen + offset + 4
        check = host.read(CONTROL, at=out + 256 + 10)
        traffic.strobe(out + 256 + 40)
        round_trip.append((offset, seen, write, check, out + 256 + 40))
        cycle = out + 256 + 100

    # Reset 14 one cycle after a run write, waiting through a host clear, is
    # applied off the port's sampling phase: the acknowledge never crosses,
    # and the write is applied after the reset's clear pass.
    clear_seen = next_seen(cycle)
    host.write(CONTROL, CLEAR, at=raise_for(clear_seen))
    run_write = host.write(CONTROL, setup)
    applied = clear_seen + 1 + 256
    traffic.reset(applied + 1, 2)
    out_run = applied + 5
    run_read = host.read(CONTROL, at=out_run + 256 + 30)
    resumed = traffic.frames(out_run + 256 + 60, 2)

    # Resets 15 to 30 in f = 261 to 265, around the transmit set's load.
    # Reset 15 meets a frame with the run bit alone and reset values, the
    # others the first frame after a clear pass (a zero set held), a frame
    # from idle after a completed one, and the second of three back-to-back
    # frames, where a third is in flight. The configuration is written again
    # after each reset and applied after its clear pass.
    loud = Traffic(seed=16, amplitude=1800)
    rng = random.Random(17)

    def reconfigure(at):
        donor = [q15(cmath.exp(1j * rng.uniform(-math.pi, math.pi))) for _ in range(4)]
        steer = [q15(rng.uniform(0.5, 0.9) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))) for _ in range(4)]
        return configure(host, setup, step=rng.choice((0x23, 0x34, 0x45)), donor=donor, steer=steer, at=at)

    holds = []
    late_start = frame_cycle(resumed[-1], 320)
    plain = host.write(CONTROL, RUN, at=late_start)
    strobe = late_start + 300
    traffic.strobe(strobe, [(1000, -700), (-900, 500), (300, 1200), (-1500, -200)])
    at = frame_cycle(strobe, 263)
    traffic.reset(at, 3)
    holds.append(("plain", 263, 3, plain, [strobe], strobe, at))
    out = at + 3 + 2

    plan = [(f, kind) for f in (261, 262, 263, 264, 265) for kind in ("cleared", "idle", "back_to_back")]
    for number, (f, kind) in enumerate(plan):
        configured = reconfigure(at)
        start = out + 256 + 600
        if kind == "cleared":
            strobes = traffic.frames(start, 1, samples=loud.random_samples)
        elif kind == "idle":
            strobes = traffic.frames(start, 2, spacing=400, samples=loud.random_samples)
        else:
            strobes = traffic.frames(start, 3, samples=loud.random_samples)
        target = strobes[0] if kind == "cleared" else strobes[1]
        length = (2, 3, 4)[(number + number // 3) % 3]
        at = frame_cycle(target, f)
        traffic.reset(at, length)
        holds.append((kind, f, length, configured, strobes, target, at))
        out = at + length + 2

    # Resets 31 to 39 meet a clear pass in the cycle before it, in its first
    # cycle or in its second, while tx_i and tx_q hold a completed frame's
    # set. The pass follows a reset in the frame's tail (f = 280) or a host
    # clear written while idle. Its load of zeros must wait for the pass
    # after the new reset.
    passes = []
    for source in ("reset", "host clear"):
        for offset in (-1, 0, 1):
            configured = reconfigure(at)
            strobe = traffic.frames(out + 256 + 600, 1, samples=loud.random_samples)[0]
            host_clear = None
            if source == "reset":
                tail_reset = frame_cycle(strobe, 280)
                traffic.reset(tail_reset, 2)
                clear_start = tail_reset + 4
            else:
                seen = next_seen(frame_cycle(strobe, 340))
                host_clear = host.write(CONTROL, CLEAR, at=raise_for(seen))
                clear_start = seen + 1
            at = clear_start + offset
            length = 3 if offset == 0 else 2
            traffic.reset(at, length)
            passes.append((source, offset, configured, strobe, clear_start, at, length, host_clear))
            out = at + length + 2
            if host_clear is not None and offset < 0:
                out += 256

    # the last frames run to the end
    reconfigure(at)
    final = traffic.frames(out + 256 + 600, 3, samples=loud.random_samples)

    # the run bit in every cycle, to place each write's application; the
    # set that each reset's frame would load, at the reset; the clear pass's
    # cycle and the reset synchronizer's output at each late reset
    run_bits = {}
    loads = {}
    targets = {at: target for _, _, _, _, _, target, at in holds}
    probes = {}
    probed = {reset_four} | {at for _, _, _, _, _, at, _, _ in passes}

    def core(model):
        run_bits[model.cycle] = model.run
        target = targets.get(model.cycle)
        if target is not None:
            frame = next(frame for frame in model.frames if frame.start == target)
            loads[model.cycle] = transmit_set(model.matrix, frame.error)
        if model.cycle in probed:
            probes[model.cycle] = (model.clear_index, model.reset_sync[1])
        return traffic(model)

    cycles = final[-1] + LATENCY + 40
    model, records = yield cycles, core, host

    def parts(record):
        if record.tx_i is None or record.tx_q is None:
            return [None] * 8
        return [part for pair in unpack_tx(record.tx_i, record.tx_q) for part in pair]

    expect(3 * control.released < first[0], "configuration not done before the first strobe")
    expect_strobes(records, first + second + third + last)
    expect_done(host, cycles)
    expect(3 * step_one.raised == raise_for(out_one), "the read after reset 1 was raised late")
    expect(3 * step_one.acknowledged > out_one + SETTLE + 6, "the read after reset 1 was served before the core settled")
    expect(3 * step_one.acknowledged < out_one + SETTLE + 15, "the read after reset 1 was not served once the core settled")
    expect_value(step_one, 0x88)
    expect_value(control_one, CLEAR)
    expect_value(donor_one, 0)
    expect_value(frames_one, 0)
    if clamp:
        expect_value(clamp_one, 0)
        expect_value(clamp_four, 0)
        clamps = {frame.start: frame.clamp for frame in model.frame_log}
        expect([clamps.get(strobe) for strobe in first[:2] + second[:1] + third[:1]] == [limit] * 2 + [0, 0x011],
               "the frames did not take the limits written around resets 1 and 3")
    expect(3 * step_write.acknowledged > out_two + 256, "the STEP write was not applied again")
    expect_value(step_two, 0x3C)
    expect(3 * frames_read.acknowledged < out_three + 30, "the FRAMES read was not completed")
    expect_value(frames_read, len(third))
    expect(3 * clear_write.acknowledged > out_four + 256, "the clear write was not applied after the reset")
    expect(probes[reset_four] == (0, 1) and all(parts(records[reset_four])),
           "reset 4 did not meet the first cycle of a clear pass with a nonzero set held")
    expect(all(parts(record) == parts(records[reset_four]) for record in records[reset_four:out_four + 1]),
           "the model did not hold the set through reset 4")
    expect_value(control_four, setup | CLEAR)
    expect_value(crossing_reads[0], len(last) + 2)
    expect_value(crossing_reads[1], 2)
    for offset, seen, write, check, strobe in round_trip:
        expect(3 * write.raised == raise_for(seen), f"the run write before the reset at +{offset} was raised late")
        expect(run_bits[seen] == 0 and run_bits[seen + 1] == 1, f"the run write was not applied {offset} cycles before the reset")
        expect(write.acknowledged is not None and 3 * write.acknowledged < seen + 30,
               f"the run write before the reset at +{offset} was not acknowledged at once")
        expect_value(check, 0)
        expect_strobes(records, [], [strobe])
    expect(run_bits[applied] == 0 and run_bits[applied + 1] == 1, "the run write was not applied before reset 14")
    expect(3 * run_write.acknowledged > out_run + 256, "the run write was not applied after the reset")
    expect_value(run_read, setup)
    expect_strobes(records, resumed)
    expect_strobes(records, [fourth], ignored)

    # The abandoned frame's set differs from the one before it in every
    # part, so a load at the reset shows whatever the values, and so does a
    # set zeroed or turned back.
    sent = []
    for kind, f, length, configured, strobes, target, at in holds:
        expect(3 * configured.released < strobes[0], f"configuration not done before the strobe of f = {f}, {kind}")
        expect(all(3 * transfer.released < at for transfer in host.transfers if transfer.raised is not None
                   and 3 * transfer.raised < at), f"a transfer was in flight at the reset in f = {f}")
        expect_strobes(records, strobes)
        sent += [strobe + LATENCY for strobe in strobes if strobe < target or (strobe == target and f >= 264)]
        out = at + length + 2
        before = parts(records[frame_cycle(target, 263)])
        load = [part for pair in loads[at] for part in pair]
        held = parts(records[at])
        expect(all(load), f"the set of the frame reset in f = {f}, {kind}, has a zero part")
        expect(all(a != b for a, b in zip(load, before)), f"the set of the frame reset in f = {f}, {kind}, "
               "equals the set before it in a part")
        if kind not in ("plain", "cleared"):
            expect(all(before), f"the set held before the reset in f = {f}, {kind}, has a zero part")
        expect(held == (load if f >= 264 else before), f"the model's set at the reset in f = {f}, {kind}")
        expect(all(parts(record) == held for record in records[at:out + 1]),
               f"the model did not hold the set through the reset in f = {f}, {kind}")
        expect(parts(records[out + 1]) == [0] * 8,
               f"the clear pass after the reset in f = {f}, {kind}, did not zero the set")
        notes.append(f"f = {f} {kind:12} {length} cycles  held " + " ".join(f"{p & 0xFFFF:04x}" for p in held)
                     + "  load " + " ".join(f"{p & 0xFFFF:04x}" for p in load))

    # The set on tx_i and tx_q is nonzero in every part, so the clear pass's
    # load of zeros shows in each, and it must not happen before the pass
    # that follows the new reset.
    for source, offset, configured, strobe, clear_start, at, length, host_clear in passes:
        name = f"the reset {offset:+d} from the {source}'s clear pass"
        expect(3 * configured.released < strobe, f"configuration not done before the strobe of {name}")
        expect_strobes(records, [strobe])
        sent.append(strobe + LATENCY)
        if host_clear is not None:
            expect(3 * host_clear.raised == raise_for(clear_start - 1),
                   f"the clear write before {name} was raised late")
            if offset < 0:
                expect(3 * host_clear.acknowledged > at + length + 2 + 256,
                       f"the clear write met by {name} was not applied after its pass")
            else:
                expect(run_bits[clear_start - 1] == 1 and run_bits[clear_start] == 0,
                       f"the clear write before {name} was not applied in the cycle before the pass")
        wanted = {-1: (0, 0), 0: (0, 1), 1: (1, 1)}[offset]
        if source == "host clear" and offset < 0:
            wanted = (None, 1)
        expect(probes[at] == wanted, f"{name} met the core in state {probes[at]}")
        held = parts(records[frame_cycle(strobe, 264)])
        expect(all(held), f"the set held at {name} has a zero part")
        zeroed = clear_start + 1 if offset > 0 else at + length + 3
        expect(all(parts(record) == held for record in records[frame_cycle(strobe, 264):zeroed]),
               f"the model did not hold the set through {name}")
        expect(all(parts(record) == [0] * 8 for record in records[zeroed:at + length + 2 + 256]),
               f"the clear pass after {name} did not zero the set")
        notes.append(f"{source:10} {offset:+d}  held " + " ".join(f"{p & 0xFFFF:04x}" for p in held)
                     + f"  zero from cycle {zeroed}")

    expect_strobes(records, final)
    sent += [strobe + LATENCY for strobe in final]
    expect([cycle for cycle in transmitted(records) if cycle > late_start] == sorted(sent),
           "transmit strobes other than those of the frames completed after reset 14")


def transmit_set(matrix, error) -> list[tuple[int, int]]:
    """Transmit set of a frame, formed from its errors and the matrix."""
    result = []
    for row in matrix:
        sum_i = sum(m_i * e_i - m_q * e_q for (m_i, m_q), (e_i, e_q) in zip(row, error))
        sum_q = sum(m_i * e_q + m_q * e_i for (m_i, m_q), (e_i, e_q) in zip(row, error))
        result.append((sat16(rnd(sum_i, 15)), sat16(rnd(sum_q, 15))))
    return result


@scenario
def port_reset(notes, clamp=False):
    """Register-port resets alone in mid-traffic and in mid-transfer, with
    accesses in the first cycle after each, and resets with reg_req held
    high while a write waits for the boundary. In the clamped revision the
    frames run with a limit, which the resets keep."""
    host = Host()
    limit = 0x0C8
    if clamp:
        host.write(CLAMP, limit)
    control = configure(host, RUN | ADAPT, step=0x57)
    traffic = Traffic(seed=9)

    start = 600
    strobes = traffic.frames(start, 20)

    # a port reset with no transfer; frames go on
    host.cut_in(frame_cycle(strobes[1], 100), 3)
    host.read(STEP, at=frame_cycle(strobes[1], 100) + 9)
    clamp_kept = host.read(CLAMP) if clamp else None

    # a waiting CONTROL write withdrawn by the reset; strobes go on
    host.write(CONTROL, ADAPT, at=frame_cycle(strobes[3], 40))
    host.cut_in(frame_cycle(strobes[3], 120), 2)
    control_kept = host.read(CONTROL, at=frame_cycle(strobes[3], 180))

    # a STEP write applied at the boundary, reset before its acknowledge
    boundary = frame_cycle(strobes[6], -2)
    host.write(STEP, 0x31, at=raise_for(boundary) if boundary % 3 == 2 else boundary - 30)
    host.cut_in(boundary + 4, 2)
    step_kept = host.read(STEP, at=boundary + 60)

    # a read in flight, reset before it is seen, then an access in the
    # first cycle after the reset
    host.read(FRAMES, at=frame_cycle(strobes[9], 50))
    host.cut_in(frame_cycle(strobes[9], 50) + 3, 2)
    first_after = host.read(ID, at=frame_cycle(strobes[9], 50) + 3)
    # a port reset from the host's own queue and a read raised in the
    # first register cycle out of reset
    quiet = 3 * (frame_cycle(strobes[10], 10) // 3 + 1)
    host.reset(3, at=quiet)
    out = quiet + 3 * (3 + 2)
    first_out = host.read(STEP, at=out)
    host.read(STATUS)

    # A STEER write waits for the boundary and a port reset withdraws it
    # long before, with reg_req held high through the reset. A different
    # request follows at once, so the held fields change as soon as the
    # port leaves its reset.
    dropped = host.write(STEER + 1, 0x1234, at=frame_cycle(strobes[12], 60))
    host.cut_in(frame_cycle(strobes[12], 150), 2, hold=True)
    dropped_read = host.read(STEER + 1, at=frame_cycle(strobes[12], 150))
    host.write(STEP, 0x46)
    dropped_later = host.read(STEER + 1, at=frame_cycle(strobes[13], 100))

    # The same, with the reset landing while the core still sees the request
    # at the boundary, so the write is applied but never acknowledged.
    late = next(k for k in (16, 17) if frame_cycle(strobes[k], -2) % 3 != 2)
    boundary = frame_cycle(strobes[late], -2)
    reset_edge = boundary - 3 - boundary % 3
    kept = host.write(STEER + 3, 0x5678, at=frame_cycle(strobes[late - 1], 60))
    host.cut_in(reset_edge, 2, hold=True)
    kept_read = host.read(STEER + 3, at=reset_edge)
    step_read = host.read(STEP)

    # A CLAMP write waiting for the boundary, withdrawn by a port reset,
    # and a CLAMP read raised in the first register cycle after the reset
    if clamp:
        withdrawn = host.write(CLAMP, 0x1FF, at=frame_cycle(strobes[18], 60))
        host.cut_in(frame_cycle(strobes[18], 150), 2)
        clamp_after = host.read(CLAMP, at=frame_cycle(strobes[18], 150))

    cycles = strobes[-1] + LATENCY + 40
    model, records = yield cycles, traffic, host

    expect(3 * control.released < start, "configuration not done before the first strobe")
    expect_strobes(records, strobes)
    expect_done(host, cycles)
    expect(len(host.abandoned) >= 2, "no transfer was cut by a port reset")
    expect_value(control_kept, RUN | ADAPT)
    expect_value(step_kept, 0x31)
    expect_value(first_after, 0x7A01)
    expect(3 * first_out.raised == out, "the read after the last port reset was raised late")
    expect_value(first_out, 0x31)
    expect(dropped in host.abandoned and kept in host.abandoned, "a held write was not cut by its port reset")
    expect(dropped_read.raised == -(-frame_cycle(strobes[12], 150) // 3) + 2,
           "the request after the held reset was late")
    expect_value(dropped_read, 0)
    expect_value(dropped_later, 0)
    expect_value(kept_read, 0x5678)
    expect_value(step_read, 0x46)
    if clamp:
        expect_value(clamp_kept, limit)
        expect(withdrawn in host.abandoned, "the CLAMP write was not cut by its port reset")
        expect(clamp_after.raised == -(-frame_cycle(strobes[18], 150) // 3) + 2,
               "the CLAMP read after the port reset was late")
        expect_value(clamp_after, limit)
        expect(all(frame.clamp == limit for frame in model.frame_log), "a frame ran without the limit")


@scenario
def saturation(notes):
    """Full-range donor and steering in every beamformer unit, then
    full-scale inputs that saturate coefficients, errors, weights and
    transmit samples."""
    host = Host()
    traffic = Traffic(seed=10, amplitude=2047)

    # With adapt clear the filters stay zero, so e_r = 16 rx_r exactly. A frame
    # with one element at full scale then sends tx_t = rnd(M(t, s) e_s, 15),
    # which shows every unit's M(t, s) to within its last bit.
    def column(s):
        return [(2047, -2048) if r == s else (0, 0) for r in range(4)]

    # Steering that puts, in every unit, one product g_t conj(w_s) of the
    # matrix within 32 LSBs above a rounding boundary, so that a small error
    # in a unit's multiplier moves M. Unit 2's product also holds a Booth
    # digit of -1 over an odd multiplicand, which random data seldom meets.
    boundary_donor = [q15(cmath.exp(1j * (0.35 + 1.1 * r))) for r in range(4)]
    boundary_steer = [(-23499, 733), (28593, 26076), (5474, 21939), (26497, 28630)]

    # Full-scale corners, where the Booth digits and the sign rows are extreme
    corner_donor = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]
    corner_steer = [(-32768, -32768), (-32768, 32767), (32767, -32768), (-32768, 0)]

    sections = []
    cycle = 0
    for donor, steer in ((boundary_donor, boundary_steer), (corner_donor, corner_steer)):
        control = configure(host, RUN | CLEAR, donor=donor, steer=steer, at=cycle)
        start = cycle + 1100
        strobes = [start + s * FRAME for s in range(4)]
        for s, strobe in enumerate(strobes):
            traffic.strobe(strobe, column(s))
        sections.append((control, start, strobes))
        cycle = strobes[-1] + 330
    readout = [strobe for _, _, strobes in sections for strobe in strobes]

    # Random full-range donor and steering, adapting with full-scale errors
    rng = random.Random(13)

    def full_range():
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)

    control = configure(host, RUN | ADAPT | STEER_ADAPT | CLEAR, step=0x31,
                        donor=[full_range() for _ in range(4)], steer=[full_range() for _ in range(4)], at=cycle)
    start = cycle + 1100
    adapting = traffic.frames(start, 8)
    sections.append((control, start, adapting))
    cycle = adapting[-1] + 330

    # Saturation at both ends with step_c and step_b 0
    donor = [(0x7FFF, 0x7FFF), (-32768, 0x7FFF), (-32768, -32768), (0x7FFF, -32768)]
    steer = [(0x7FFF, 0x7FFF), (-32768, 0x7FFF), (0x7FFF, -32768), (-32768, -32768)]
    control = configure(host, RUN | ADAPT | STEER_ADAPT | CLEAR, step=0x00, donor=donor, steer=steer, at=cycle)
    full = [(2047, 2047)] * 4
    low = [(-2048, -2048)] * 4
    mixed = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]
    patterns = [full, full, low, mixed, full, low, low, mixed, full, None, None, low, full, mixed]
    start = cycle + 1100
    strobes = []
    for n, pattern in enumerate(patterns):
        strobe = start + n * FRAME
        traffic.strobe(strobe, pattern)
        strobes.append(strobe)
    sections.append((control, start, strobes))
    reads = [host.read(WEIGHT + n, at=strobes[-1] + 330) for n in range(8)]

    cycles = strobes[-1] + 500
    model, records = yield cycles, traffic, host

    expect_done(host, cycles)
    for control, start, section in sections:
        expect(3 * control.released + 256 < start, "the clear pass had not ended before the first strobe")
        expect_strobes(records, section)

    weights = [(a_i >> 2, a_q >> 2) for a_i, a_q in boundary_donor]
    for t, (g_i, g_q) in enumerate(boundary_steer):
        parts = [g_i * w_i + g_q * w_q for w_i, w_q in weights] + [g_q * w_i - g_i * w_q for w_i, w_q in weights]
        expect(any((part + (1 << 14)) % (1 << 15) < 32 for part in parts),
               f"no product of unit {t} lies on a rounding boundary")
    frames = {frame.start: frame for frame in model.frame_log}
    for strobe in readout:
        values = [v for pair in frames[strobe].transmit for v in pair]
        expect(all(-32768 < v < 32767 for v in values), "a read-out transmit sample saturated")

    extremes = {32767, -32768}
    errors = {v for strobe in adapting for pair in frames[strobe].error for v in pair}
    expect(errors & extremes == extremes, "the adapting frames' errors did not reach full scale both ways")
    coefficients = {v for pair in model.coefficients for v in pair}
    errors = {v for strobe in strobes if strobe in frames for pair in frames[strobe].error for v in pair}
    transmits = {v for strobe in strobes if strobe in frames for pair in frames[strobe].transmit for v in pair}
    weights = {signed(transfer.value, 16) for transfer in reads}
    expect(coefficients & extremes == extremes, "coefficients did not saturate both ways")
    expect(errors & extremes == extremes, "errors did not saturate both ways")
    expect(transmits & extremes == extremes, "transmit samples did not saturate both ways")
    expect(bool(weights & extremes), "no weight saturated")


@scenario
def registers(notes, clamp=False):
    """Reads of every register, writes to read-only and unused addresses,
    and read-back of every writable register."""
    host = Host()
    traffic = Traffic(seed=11)
    known = [ID, CONTROL, STATUS, STEP, CLAMP, DONOR, STEER, WEIGHT, FRAMES]

    # reset values
    resets = {address: host.read(address) for address in range(0x28)}

    # aliases on the upper address bits
    for address in known + [DONOR + 7, STEER + 7, WEIGHT + 7]:
        for bit in (3, 4, 5, 6, 7):
            host.read(address ^ (1 << bit))

    # every writable register, all ones, then a pattern
    writable = [STEP] + [CLAMP] * clamp + list(range(DONOR, DONOR + 8)) + list(range(STEER, STEER + 8))
    patterns = {}
    for address in writable:
        host.write(address, 0xFFFF)
        patterns[address, 0xFFFF] = host.read(address)
        value = (0x1234 * (address + 1)) & 0xFFFF
        host.write(address, value)
        patterns[address, value] = host.read(address)

    # CONTROL bits one by one, the clear bit last
    for value in (RUN, ADAPT, STEER_ADAPT, 0xFFF7 & 0xFFF0, 0):
        host.write(CONTROL, value)
        patterns[CONTROL, value] = host.read(CONTROL)

    # Read-only and unused addresses ignore writes, and so does CLAMP in the
    # base revision
    for address in (ID, STATUS, CLAMP, 0x05, 0x07, WEIGHT, WEIGHT + 5, FRAMES, 0x21, 0xFF):
        host.write(address, 0xFFFF & ~OVERRUN if address == STATUS else 0xFFFF)
    after_writes = {address: host.read(address) for address in (ID, STATUS, CLAMP, 0x05, 0x07, WEIGHT,
                                                                  WEIGHT + 5, FRAMES, 0x21, 0xFF)}

    # a clear pass seen through CONTROL and STATUS, then frames for FRAMES
    # and WEIGHT
    clear = host.write(CONTROL, RUN | STEER_ADAPT | CLEAR)
    during = [host.read(CONTROL), host.read(STATUS)]
    start = 5400
    strobes = traffic.frames(start, 3)
    final_frames = host.read(FRAMES, at=strobes[-1] + 100)
    final_weights = [host.read(address, at=strobes[-1] + 400) for address in range(WEIGHT, WEIGHT + 8)]
    host.read(STATUS)

    cycles = strobes[-1] + 600
    model, records = yield cycles, traffic, host

    expect(3 * clear.released + 256 < start, "the clear pass had not ended before the first strobe")
    expect_done(host, cycles)
    expect(len(accepted(records)) == 3, "the frames after the clear were not accepted")
    expected_resets = {ID: 0x7A01, CONTROL: CLEAR, STATUS: READY | BUSY, STEP: 0x88, CLAMP: 0, FRAMES: 0}
    for address in range(DONOR, DONOR + 8):
        expected_resets[address] = 0x7FFF if address % 2 == 0 else 0
    for address in range(STEER, STEER + 8):
        expected_resets[address] = 0x7FFF if address % 2 == 0 else 0
    notes.append("reset reads: " + " ".join(f"{a:02x}={t.value:04x}" if t.value is not None else f"{a:02x}=?"
                                            for a, t in resets.items()))
    for address, value in ((ID, 0x7A01), (STEP, 0x88), (CLAMP, 0), (FRAMES, 0)):
        expect_value(resets[address], value)
    for (address, value), transfer in patterns.items():
        if address == STEP:
            expect_value(transfer, value & 0xFF)
        elif address == CLAMP:
            expect_value(transfer, value & 0x1FF)
        elif address == CONTROL:
            expect_value(transfer, value & 0x7)
        else:
            expect_value(transfer, value)
    expect_value(after_writes[ID], 0x7A01)
    expect_value(after_writes[CLAMP], 0x1FF if clamp else 0)
    expect_value(after_writes[0x05], 0)
    expect_value(after_writes[0xFF], 0)
    expect_value(during[0], RUN | STEER_ADAPT | CLEAR)
    expect_value(final_frames, 3)
    expect(all(transfer.value is not None for transfer in final_weights), "WEIGHT unknown after the frames")


@scenario
def clamp_limits(notes):
    """The clamped revision's limits from 1 to 511 under several steps, each
    written at the boundary of back-to-back frames, errors driven past the
    limits and past saturation, and CLAMP writes from idle, in a weight
    update and during a clear pass."""
    host = Host()
    traffic = Traffic(seed=14)
    rng = random.Random(15)
    timed = []

    def timed_write(address, data, seen):
        seen = next_seen(seen)
        timed.append((host.write(address, data, at=raise_for(seen)), seen))
        return seen

    # Receive parts of very different sizes, so that every limit meets
    # errors inside it and beyond it on both sides
    def spread(cycle):
        return [(rng.randint(-m, m), rng.randint(-m, m)) for m in (rng.choice((4, 24, 400, 2047)) for _ in range(4))]

    # Back-to-back frames. Each write is made in mid-frame and waits for
    # the next boundary, f = 254 of the frame before, whose E stages follow.
    host.write(CLAMP, 37)
    control = configure(host, RUN | ADAPT | STEER_ADAPT, step=0x30)
    writes = [(CLAMP, 1), (CLAMP, 511), (STEP, 0x31), (CLAMP, 2), (CLAMP, 256), (STEP, 0x34), (CLAMP, 255),
              (CLAMP, 0), (CLAMP, 100), (STEP, 0x38), (CLAMP, 510), (STEP, 0x3F), (CLAMP, 3), (STEP, 0x32),
              (CLAMP, 64), (CLAMP, 1), (STEP, 0x37), (CLAMP, 511)]
    run = traffic.frames(800, len(writes) + 2, samples=spread)
    for k, (address, data) in enumerate(writes):
        host.write(address, data, at=frame_cycle(run[k], 100))
    limits_read = host.read(CLAMP, at=frame_cycle(run[-1], 100))

    # Saturated errors with the clamp on. A clear and step_c 0 let the taps
    # grow on full-scale samples until the errors saturate, and a limit is
    # then written at a boundary.
    cycle = run[-1] + 600
    host.write(CLAMP, 0, at=cycle)
    clear = configure(host, RUN | ADAPT | STEER_ADAPT | CLEAR, step=0x00)
    full = [(2047, 2047)] * 4
    low = [(-2048, -2048)] * 4
    mixed = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]
    patterns = [full, full, low, mixed, full, low, low, mixed, full, low, full, mixed]
    loud = []
    for n, pattern in enumerate(patterns):
        loud.append(cycle + 1100 + n * FRAME)
        traffic.strobe(loud[-1], pattern)
    host.write(CLAMP, 400, at=frame_cycle(loud[5], 100))
    host.write(STEP, 0x03, at=frame_cycle(loud[8], 100))

    # The same from idle with the limit on from the clear. The taps grow by
    # at most the limit a frame, so the errors saturate while the taps stay
    # moderate, and the clamped saturated errors of each frame, which E
    # loads at the tail of the scaled-error ring, change the next frame's.
    cycle = loud[-1] + 330
    host.write(CLAMP, 300, at=cycle)
    host.write(STEP, 0x00)
    host.write(CONTROL, RUN | ADAPT | STEER_ADAPT | CLEAR)
    slow = [cycle + 700 + 400 * n for n in range(10)]
    for strobe, pattern in zip(slow, (full, low, mixed, full, low, mixed, low, full, mixed, low)):
        traffic.strobe(strobe, pattern)

    # From idle, after a clear that leaves the saturated taps behind: a
    # write seen at f = -2 reaches the frame, and one seen at f = -1 waits
    # for the tail to drain
    host.write(CONTROL, RUN | ADAPT | STEER_ADAPT | CLEAR, at=slow[-1] + 330)
    host.write(STEP, 0x03)
    cycle = slow[-1] + 700
    idle = []
    for f, data in ((-2, 301), (-1, 5)):
        strobe = aligned(cycle, f)
        idle.append(strobe)
        traffic.strobe(strobe, spread(strobe))
        timed_write(CLAMP, data, frame_cycle(strobe, f))
        cycle = strobe + 420
    host.write(STEP, 0x32, at=cycle - 100)

    # A write seen in an isolated frame's weight update is applied when the
    # tail drains. One that waits for a frame started in the tail of the
    # one before is applied at that frame's f = -2, inside the older frame's
    # weight update, and reaches only the newer frame.
    single = cycle
    traffic.strobe(single, spread(single))
    timed_write(CLAMP, 130, frame_cycle(single, 270))
    drained = timed[-1][0]
    chain = [single + 800]
    for f, data in ((281, 17), (300, 450)):
        host.write(CLAMP, data, at=frame_cycle(chain[-1], 100))
        chain.append(frame_cycle(chain[-1], f - 1))
    for strobe in chain:
        traffic.strobe(strobe, spread(strobe))

    # A write made during a clear pass waits for its end, while reads are
    # answered at once
    clear_at = chain[-1] + 700
    host.write(CONTROL, RUN | ADAPT | STEER_ADAPT | CLEAR, at=clear_at)
    during = host.read(CLAMP)
    cleared = host.write(CLAMP, 0x0F0)
    after = traffic.frames(clear_at + 400, 3, samples=spread)
    final = host.read(CLAMP, at=after[-1] + 300)

    # Errors exactly at, one inside and one beyond a limit. After a clear
    # the taps stay zero through frame 1, so its errors are 16 rx exactly.
    # Its scaled errors move tap 0 by the sign of frame 0's transmit set, and
    # frame 1's own transmit set is zero, so they show alone in frame 3,
    # where tap 0 meets frame 2's full-scale transmit set.
    opening = [(5, 9), (-7, 3), (11, -6), (-4, -13)]
    exact = []
    cycle = after[-1] + 500
    for limit, step, near, far in ((47, 0, 3, 2), (48, 0, 3, 2), (49, 0, 3, 2), (1, 0, 1, 0), (511, 0, 32, 31),
                                   (17, 0, 1, 2), (47, 4, 3, 2)):
        host.write(CLAMP, limit, at=cycle)
        host.write(STEP, 0x30 | step)
        host.write(CONTROL, RUN | ADAPT | CLEAR)
        edge = [(near, -near), (-near, near), (far, -far), (-far, far)]
        strobes = [cycle + 500 + n * FRAME for n in range(4)]
        for strobe, samples in zip(strobes, (opening, edge, full, None)):
            traffic.strobe(strobe, samples)
        exact.append((limit, edge, strobes))
        cycle = strobes[-1] + 500

    cycles = cycle
    model, records = yield cycles, traffic, host

    expect(3 * control.released < run[0], "configuration not done before the first strobe")
    expect(3 * clear.released + 256 < loud[0], "the clear pass had not ended before the loud frames")
    expect_strobes(records, run + loud + slow + idle + [single] + chain + after
                   + [strobe for _, _, strobes in exact for strobe in strobes])
    expect_done(host, cycles)
    for transfer, seen in timed:
        expect(3 * transfer.raised == raise_for(seen), f"write to 0x{transfer.address:02x} raised late")

    by_start = {frame.start: frame for frame in model.frame_log}
    limits = [37]
    steps = [0]
    for address, data in writes + [(None, None)]:
        limits.append(data if address == CLAMP else limits[-1])
        steps.append(data & 0xF if address == STEP else steps[-1])
    expect([by_start[strobe].clamp for strobe in run] == limits[:len(run)], "a limit reached the wrong frame")
    expect([by_start[strobe].step_c for strobe in run] == steps[:len(run)], "a step reached the wrong frame")
    expect_value(limits_read, 511)
    expect([by_start[strobe].clamp for strobe in loud] == [0] * 6 + [400] * 6, "the loud frames' limits")
    expect([by_start[strobe].clamp for strobe in idle] == [301, 301], "the writes from idle reached the wrong frame")
    expect(by_start[single].clamp == 5, "the write at f = -1 did not wait")
    tail_end = frame_cycle(single, 320)
    expect(tail_end < 3 * drained.acknowledged < tail_end + 15,
           "the write in the weight update was not applied as the tail drained")
    expect([by_start[strobe].clamp for strobe in chain] == [130, 17, 450], "the chained frames' limits")
    expect_value(during, 450)
    expect(3 * cleared.acknowledged > clear_at + 256, "the CLAMP write did not wait for the clear pass")
    expect([by_start[strobe].clamp for strobe in after] == [0x0F0] * 3, "the frames after the clear pass")
    expect_value(final, 0x0F0)

    # Every limit of the back-to-back frames met errors beyond it on both
    # sides, the extremes among them, and the wider ones errors inside them
    # too. Every other limit met errors beyond it.
    beyond = set()
    inside = set()
    for frame in model.frame_log:
        if frame.clamp:
            for part in (v for pair in frame.error for v in pair):
                if part > frame.clamp:
                    beyond.add((frame.clamp, 1))
                elif part < -frame.clamp:
                    beyond.add((frame.clamp, -1))
                elif part:
                    inside.add(frame.clamp)
    used = sorted({frame.clamp for frame in model.frame_log if frame.clamp})
    notes.append("limits: " + " ".join(str(limit) for limit in used))
    notes.append("limits with errors inside: " + " ".join(str(limit) for limit in sorted(inside)))
    for limit in used:
        both = limit in limits
        expect((limit, 1) in beyond and (limit, -1) in beyond if both else (limit, 1) in beyond or (limit, -1) in beyond,
               f"errors did not pass the limit {limit}" + " both ways" * both)
    expect({1, 511} <= set(used), "the extreme limits were not used")
    expect({100, 510, 511} <= inside and len(inside) >= 6, "errors did not stay inside the limits")
    for limit, edge, strobes in exact:
        frame = by_start[strobes[1]]
        expect(frame.clamp == limit and frame.error == [(16 * i, 16 * q) for i, q in edge],
               f"the errors at the limit {limit} were not exact")
        expect(by_start[strobes[1]].transmit == [(0, 0)] * 4, "frame 1's transmit set was not zero")
        expect(by_start[strobes[3]].error != [(16 * i, 16 * q) for i, q in by_start[strobes[3]].rx],
               f"the scaled errors at the limit {limit} did not act")
    parts = {(frame.clamp, v) for frame in (by_start[strobes[1]] for _, _, strobes in exact)
             for pair in frame.error for v in pair}
    for offset in (-1, 0, 1):
        expect(any((limit, sign * (limit + offset)) in parts for limit in (47, 48, 49) for sign in (1, -1)),
               f"no error at {offset} from a limit")
    saturated = {v for strobe in loud[6:] for pair in by_start[strobe].error for v in pair}
    expect({32767, -32768} <= saturated, "the errors did not saturate both ways with the clamp on")


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
def build(name: str, directory=None, clamp: bool = False) -> list[str]:
    """Run one scenario on the model, write its case files, return notes."""
    notes: list[str] = []
    function = SCENARIOS[name]
    if clamp and "clamp" in inspect.signature(function).parameters:
        plan = function(notes, clamp=True)
    else:
        plan = function(notes)
    cycles, core, host = next(plan)
    model, records = write_case(name, cycles, core, host, directory, clamp=clamp)

    # A run that does not do what it is meant to leaves no case files
    try:
        plan.send((model, records))
    except StopIteration:
        pass
    except ScenarioError:
        for suffix in (".core", ".host"):
            (Path(directory) if directory else CASES).joinpath(name + suffix).unlink(missing_ok=True)
        raise
    strobes = accepted(records)
    sent = transmitted(records)
    notes.insert(0, f"{cycles} core cycles, {len(strobes)} accepted strobes, {len(sent)} transmit strobes, "
                    f"{len(host.transfers)} transfers")
    return notes


# The clamped revision replays the base cases of the runs that never write
# CLAMP, since with CLAMP at its reset value it must behave as the base.
# Its own cases are written to tests/cases_clamp.
CLAMP_ONLY = ["clamp_limits"]
BASE_RUNS = [name for name in SCENARIOS if name not in CLAMP_ONLY]
SHARED_RUNS = ["workload", "idle_start", "strobe_timing", "host_clear", "clear_after_adapt", "zero_reference",
               "saturation"]
CLAMP_RUNS = ["config_boundary", "core_reset", "port_reset", "registers"] + CLAMP_ONLY
CLAMP_CASES = CASES.parent / "cases_clamp"


def main() -> int:
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("names", nargs="*", help="runs to write (default: every run of the revision)")
    parser.add_argument("-o", "--out", "-d", "--directory", dest="directory",
                        help="output directory (default: tests/cases, or tests/cases_clamp)")
    parser.add_argument("--revision", choices=("base", "clamp"), default="base",
                        help="the base or the clamped revision (default: base)")
    arguments = parser.parse_args()

    clamp = arguments.revision == "clamp"
    directory = arguments.directory or (CLAMP_CASES if clamp else None)
    names = arguments.names or (CLAMP_RUNS if clamp else BASE_RUNS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error("unknown runs: " + ", ".join(unknown))

    failed = False
    for name in names:
        try:
            notes = build(name, directory, clamp)
        except ScenarioError as error:
            print(f"{name}: FAILED: {error}")
            failed = True
            continue
        print(f"{name}: {notes[0]}")
        for note in notes[1:]:
            print(f"    {note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
