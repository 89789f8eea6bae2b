# =============================================================================
# zaurak_model.py  bit-exact, cycle-exact model of zaurak-ics
# =============================================================================
"""Reference model of the zaurak-ics core at its ports.

The model advances one core cycle per call::

    from model import CoreIn, HostIn, RegisterHost, ZaurakModel

    model = ZaurakModel(lanes=4)              # clamp=True: the clamped revision
    host = RegisterHost()
    host.reset(2)
    host.write(0x01, 1)
    status = host.read(0x02)
    while model.cycle < 2000:
        core_in = CoreIn(rst_n=int(model.cycle >= 4))
        record = model.step(core_in, host(model) if model.host_cycle else None)

``step(core_in, host_in)`` takes the core inputs of cycle ``k =
model.cycle`` and, when ``k = 3m`` (``model.host_cycle``), the host inputs of
register cycle ``m``; it must be None otherwise. It returns a ``Cycle`` with
those inputs, ``accept`` (1 when the cycle's strobe is accepted) and the
outputs ``tx_valid``, ``tx_i``, ``tx_q`` and, on register cycles,
``reg_ack`` and ``reg_rdata``. Outputs never depend on the same cycle's
inputs, so a driver may read ``model.tx_valid``, ``model.tx_i``,
``model.tx_q`` (core cycle ``k``) and ``model.reg_ack``, ``model.reg_rdata``
(register cycle ``k // 3``) before it chooses them. An unknown value is
None, and the case writer clears its check bit.

Both resets must be asserted at the start of a run, overlapping, since
until then every output is unknown. Sample buses are integers with element
``e`` in bits ``12e+11:12e`` (receive) or ``16e+15:16e`` (transmit), and
``pack_rx``, ``unpack_rx``, ``pack_tx`` and ``unpack_tx`` convert to and
from lists of ``(I, Q)`` pairs.

``RegisterHost`` is a four-phase host for the ``host_in`` argument. Its
``read``, ``write``, ``pause``, ``wait_until``, ``reset`` and ``call``
queue operations, and ``reset_now`` abandons the transfer in progress. Each
read or write returns a ``Transfer`` that records the register cycles in
which ``reg_req`` rose (``raised``), ``reg_ack`` was first seen high
(``acknowledged``) and low again (``released``), and the read data
(``value``). With the handshake idle, a request raised in register cycle
``m`` is first seen by the core in cycle ``3m + 5``, and a read or an
applied write is acknowledged in register cycle ``m + 4``. In the first 15
cycles after a core reset ends the core sees no request.

With ``clamp=True`` the model is the clamped revision: CLAMP (0x04) holds a
9-bit limit ``L``, copied with the coefficient step in ``f = -1``, and a
frame's scaled error is ``clampL(e) >> step_c`` for ``L > 0``, with each part
of ``e`` limited to ``-L`` to ``L``. The cancelled signal is not clamped. In
the base revision CLAMP reads 0 and ignores writes.

``model.cases.write_case`` runs a scenario and writes its case files.

``model.frame_log`` keeps the finished frames (``Frame``: receive set,
copies taken, ``clamp`` among them, ``error``, ``scaled``, ``transmit``,
``weights``). Tests may
read or set the datapath state between frames: ``coefficients_i`` and
``coefficients_q`` (tap ``k`` of filter ``(r, t)`` at ``(4r + t) taps +
k``), ``reference[t][m]`` (``x_t[m]``), ``frame_index`` (``n`` of the next
frame), ``scaled``, ``weights`` and ``matrix[t][r]``.
"""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
ELEMENTS = 4
CLEAR_CYCLES = 256
LATENCY = 267
SETTLE_CYCLES = 15

ID_VALUE = 0x7A01
STEP_RESET = 0x88
UNITY = 0x7FFF

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_STEP = 0x03
ADDRESS_CLAMP = 0x04
ADDRESS_DONOR = 0x08
ADDRESS_STEER = 0x10
ADDRESS_WEIGHT = 0x18
ADDRESS_FRAMES = 0x20

# frame cycles of the events
F_BOUNDARY = -2
F_COPY = -1
F_LAST_RUN = 255
F_ERROR = 255
F_BACK_TO_BACK = 253
F_TRANSMIT = 263
F_WEIGHTS = 299
F_LAST_TAIL = 319


# -----------------------------------------------------------------------------
# Numerics
# -----------------------------------------------------------------------------
def sat16(x: int) -> int:
    if x > 32767:
        return 32767
    if x < -32768:
        return -32768
    return x


def rnd(x: int, k: int) -> int:
    return (x + (1 << (k - 1))) >> k


def csgn(x: int) -> int:
    return (x > 0) - (x < 0)


def clamp_limit(x: int, limit: int) -> int:
    """x limited to -limit to limit; a limit of 0 leaves x as it is."""
    if limit == 0:
        return x
    return max(-limit, min(limit, x))


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_rx(samples) -> tuple[int, int]:
    bus_i = 0
    bus_q = 0
    for element, (i, q) in enumerate(samples):
        bus_i |= (i & 0xFFF) << (12 * element)
        bus_q |= (q & 0xFFF) << (12 * element)
    return bus_i, bus_q


def unpack_rx(bus_i: int, bus_q: int) -> list[tuple[int, int]]:
    return [(signed(bus_i >> (12 * e), 12), signed(bus_q >> (12 * e), 12)) for e in range(ELEMENTS)]


def pack_tx(samples) -> tuple[int, int]:
    bus_i = 0
    bus_q = 0
    for element, (i, q) in enumerate(samples):
        bus_i |= (i & 0xFFFF) << (16 * element)
        bus_q |= (q & 0xFFFF) << (16 * element)
    return bus_i, bus_q


def unpack_tx(bus_i: int, bus_q: int) -> list[tuple[int, int]]:
    return [(signed(bus_i >> (16 * e), 16), signed(bus_q >> (16 * e), 16)) for e in range(ELEMENTS)]


def steering_matrix(steer, weights):
    matrix = []
    for g_i, g_q in steer:
        row = []
        for w_i, w_q in weights:
            row.append((sat16(rnd(g_i * w_i + g_q * w_q, 15)), sat16(rnd(g_q * w_i - g_i * w_q, 15))))
        matrix.append(row)
    return matrix


# -----------------------------------------------------------------------------
# Three-valued logic
# -----------------------------------------------------------------------------
# None stands for an unknown bit or word, as X does in a four-state simulator.
def logic_not(a):
    return None if a is None else 1 - a


def logic_and(*values):
    result = 1
    for value in values:
        if value == 0:
            return 0
        if value is None:
            result = None
    return result


def logic_mux(select, when_one, when_zero):
    if select is None:
        return when_one if when_one == when_zero else None
    return when_one if select else when_zero


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class CoreIn:
    rst_n: int = 1
    rx_valid: int = 0
    rx_i: int = 0
    rx_q: int = 0


@dataclass(frozen=True)
class HostIn:
    reg_rst_n: int = 1
    reg_req: int = 0
    reg_we: int = 0
    reg_addr: int = 0
    reg_wdata: int = 0


@dataclass
class Cycle:
    cycle: int
    core_in: CoreIn
    accept: int | None
    tx_valid: int | None
    tx_i: int | None
    tx_q: int | None
    host_in: HostIn | None = None
    reg_ack: int | None = None
    reg_rdata: int | None = None


@dataclass
class Frame:
    index: int
    start: int
    rx: list
    adapt: int | None = None
    step_c: int | None = None
    clamp: int | None = None
    step_b: int | None = None
    steer_adapt: int | None = None
    donor: list | None = None
    steer: list | None = None
    error: list | None = None
    scaled: list | None = None
    transmit: list | None = None
    weights: list | None = None


# -----------------------------------------------------------------------------
# Core and register port
# -----------------------------------------------------------------------------
class ZaurakModel:
    def __init__(self, lanes: int = 4, clamp: bool = False):
        if lanes not in (3, 4):
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.clamped = clamp
        self.taps = 16 * lanes
        self.cycle = 0
        self.frame_log: list[Frame] = []

        # core clock domain
        self.reset_sync = [None, None]
        self.request_sync = [None, None]
        self.frame_index = 0
        self._poison()

        # datapath
        self.coefficients_i = None
        self.coefficients_q = None
        self.reference = None
        self.scaled = None
        self.matrix = None

        # register clock domain
        self.port_sync = [None, None]
        self.ack_sync = [None, None]
        self.req_held = None
        self.done = None
        self.rdata_reg = None
        self.fields = None
        self.host_in = HostIn()

    # outputs of the current cycle ------------------------------------------
    @property
    def host_cycle(self) -> bool:
        return self.cycle % 3 == 0

    @property
    def tx_valid(self):
        return self.tx_valid_reg

    @property
    def tx_i(self):
        return self._tx_bus[0]

    @property
    def tx_q(self):
        return self._tx_bus[1]

    @property
    def tx_set(self):
        return self._tx_set

    @tx_set.setter
    def tx_set(self, value):
        self._tx_set = value
        self._tx_bus = (None, None) if value is None else pack_tx(value)

    @property
    def reg_ack(self):
        return self.done

    @property
    def reg_rdata(self):
        return self.rdata_reg

    @property
    def coefficients(self):
        """Coefficient h of filter (r, t) tap k is at index (4 r + t) taps + k."""
        if self.coefficients_i is None:
            return None
        return list(zip(self.coefficients_i, self.coefficients_q))

    # one core cycle ---------------------------------------------------------
    def step(self, core_in: CoreIn, host_in: HostIn | None = None) -> Cycle:
        if self.host_cycle:
            if host_in is None:
                raise ValueError(f"cycle {self.cycle} needs the host inputs of register cycle {self.cycle // 3}")
            self.host_in = host_in
        elif host_in is not None:
            raise ValueError(f"cycle {self.cycle} is not a register cycle")

        record = Cycle(self.cycle, core_in, None, self.tx_valid, self.tx_i, self.tx_q)
        if self.host_cycle:
            record.host_in = host_in
            record.reg_ack = self.done
            record.reg_rdata = self.rdata_reg

        record.accept = self._clock_core(core_in)
        self.cycle += 1
        if self.host_cycle:
            self._clock_port(self.host_in)
        return record

    # core clock edge ----------------------------------------------------------
    def _clock_core(self, core_in: CoreIn):
        reset = 1 if core_in.rst_n == 0 else logic_not(self.reset_sync[1])
        request_seen = self.request_sync[1]

        # synchronizers
        if core_in.rst_n == 0:
            next_reset_sync = [0, 0]
        else:
            next_reset_sync = [1, self.reset_sync[0]]
        next_request_sync = [self.req_held, self.request_sync[0]]

        if reset == 1:
            self._reset_core(asserted=self.reset_sync[1] == 1)
            accept = 0
        elif reset is None or not self.known:
            self._poison()
            accept = None
        else:
            accept = self._run_cycle(core_in, request_seen)

        self.reset_sync = next_reset_sync
        self.request_sync = next_request_sync
        return accept

    def _poison(self):
        self.known = False
        self.ack_core = None
        self.settle = None
        self.read_data = None
        self.tx_valid_reg = None
        self.tx_set = None
        self.frames = []
        self.clear_index = None
        self.run = self.adapt = self.steer_adapt = None
        self.step_register = None
        self.clamp_register = None
        self.donor = None
        self.steer = None
        self.overrun = None
        self.frames_count = None
        self.weights = None

    def _reset_core(self, asserted: bool):
        # A reset asserted in a cycle that would load the weights leaves them
        # undefined, since that load need not be qualified by the reset. The
        # transmit set is held in every reset cycle, the clear pass's first
        # included, because the ports show it.
        if self.known and asserted:
            if self.clear_index == 0:
                self.weights = None
            for frame in self.frames:
                if self._frame_cycle(frame) == F_WEIGHTS and frame.steer_adapt:
                    self.weights = None

        self.known = True
        self.run = 0
        self.adapt = 0
        self.steer_adapt = 0
        self.step_register = STEP_RESET
        self.clamp_register = 0
        self.donor = [(UNITY, 0)] * ELEMENTS
        self.steer = [(UNITY, 0)] * ELEMENTS
        self.overrun = 0
        self.frames_count = 0
        self.ack_core = 0
        self.settle = 0
        self.tx_valid_reg = 0
        self.frames = []
        self.clear_index = 0

    def _frame_cycle(self, frame: Frame) -> int:
        return self.cycle - frame.start - 3

    def _run_cycle(self, core_in: CoreIn, request_seen):
        cycle = self.cycle

        # sequencer state in this cycle
        running = boundary = back_to_back = tail = False
        for frame in self.frames:
            f = cycle - frame.start - 3
            if F_BOUNDARY <= f <= F_LAST_RUN:
                running = True
            elif f > F_LAST_RUN:
                tail = True
            if f == F_BOUNDARY:
                boundary = True
            if f == F_BACK_TO_BACK:
                back_to_back = True
        clearing = self.clear_index is not None
        busy = running or tail or clearing
        ready = not clearing

        # register request, held off while the core settles after a reset
        settled = int(self.settle == SETTLE_CYCLES)
        seen = logic_and(request_seen, logic_not(self.ack_core), settled)
        if seen is None or (seen and self.fields is None):
            self._poison()
            return None
        served = False
        control_waiting = False
        write = None
        if seen:
            write_enable, address, data = self.fields
            if not write_enable:
                served = True
                self.read_data = self._read(address, busy, ready, clearing)
            elif address == ADDRESS_CONTROL and (data & 8 or (not data & 1 and self.run)):
                # A stopping CONTROL write holds off strobes while it waits
                control_waiting = True
                if not busy:
                    served = True
                    write = (address, data)
            elif not busy or boundary:
                served = True
                write = (address, data)

        # receive strobe
        accept = 0
        overrun_set = False
        if core_in.rx_valid and ready and self.run:
            if not control_waiting and (not running or back_to_back):
                accept = 1
            else:
                overrun_set = True

        # frame events, with the configuration as it is in this cycle
        next_tx_valid = 0
        for frame in self.frames:
            f = cycle - frame.start - 3
            if f == F_COPY:
                frame.adapt = self.adapt
                frame.step_c = self.step_register & 0xF
                frame.clamp = self.clamp_register
            elif f == F_ERROR:
                self._cancel(frame)
            elif f == F_TRANSMIT:
                self._transmit(frame)
                next_tx_valid = 1
            elif f == F_WEIGHTS:
                self._update_weights(frame)
        for frame in [frame for frame in self.frames if cycle - frame.start - 3 == F_LAST_TAIL]:
            self.frames.remove(frame)
            self.frame_log.append(frame)
        self.tx_valid_reg = next_tx_valid

        if accept:
            self.frames.append(Frame(self.frame_index, cycle, unpack_rx(core_in.rx_i, core_in.rx_q)))
            self.frame_index += 1
            self.frames_count = (self.frames_count + 1) & 0xFFFF

        # clear pass
        if clearing:
            if self.clear_index == 0:
                self._clear_datapath()
            self.clear_index += 1
            if self.clear_index == CLEAR_CYCLES:
                self.clear_index = None

        # write application
        clear_overrun = False
        if write is not None:
            clear_overrun = self._write(*write)
        self.overrun = 1 if overrun_set else (0 if clear_overrun else self.overrun)

        # acknowledge
        if served:
            self.ack_core = 1
        elif request_seen == 0:
            self.ack_core = 0
        elif request_seen is None and self.ack_core != 0:
            self.ack_core = None
        self.settle = min(self.settle + 1, SETTLE_CYCLES)
        return accept

    # register clock edge ------------------------------------------------------
    def _clock_port(self, host_in: HostIn):
        reset = 1 if host_in.reg_rst_n == 0 else logic_not(self.port_sync[1])
        if host_in.reg_rst_n == 0:
            next_port_sync = [0, 0]
        else:
            next_port_sync = [1, self.port_sync[0]]
        ack = self.ack_sync[1]
        next_ack_sync = [self.ack_core, self.ack_sync[0]]

        request = host_in.reg_req
        start = logic_and(request, logic_not(self.done), logic_not(self.req_held), logic_not(ack))
        held = logic_mux(ack, 0, logic_mux(start, 1, self.req_held))
        fields = logic_mux(start, (host_in.reg_we, host_in.reg_addr & 0xFF, host_in.reg_wdata & 0xFFFF), self.fields)
        # A request dropped before its acknowledge clears done; the clear wins
        finish = logic_and(self.req_held, ack, request)
        done = logic_mux(finish, 1, logic_mux(logic_not(request), 0, self.done))
        was_read = None if self.fields is None else logic_not(self.fields[0])
        rdata = logic_mux(logic_and(finish, was_read), self.read_data, self.rdata_reg)

        self.req_held = logic_mux(reset, 0, held)
        self.done = logic_mux(reset, 0, done)
        self.rdata_reg = logic_mux(reset, 0, rdata)
        self.fields = logic_mux(reset, self.fields, fields)
        self.port_sync = next_port_sync
        self.ack_sync = next_ack_sync

    # registers ----------------------------------------------------------------
    def _read(self, address: int, busy: bool, ready: bool, clearing: bool):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.run | self.adapt << 1 | self.steer_adapt << 2 | int(clearing) << 3
        if address == ADDRESS_STATUS:
            return int(ready) | int(busy) << 1 | self.overrun << 2
        if address == ADDRESS_STEP:
            return self.step_register
        if address == ADDRESS_CLAMP:
            return self.clamp_register if self.clamped else 0
        if ADDRESS_DONOR <= address < ADDRESS_DONOR + 8:
            return self.donor[(address - ADDRESS_DONOR) >> 1][address & 1] & 0xFFFF
        if ADDRESS_STEER <= address < ADDRESS_STEER + 8:
            return self.steer[(address - ADDRESS_STEER) >> 1][address & 1] & 0xFFFF
        if ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 8:
            if self.weights is None:
                return None
            return self.weights[(address - ADDRESS_WEIGHT) >> 1][address & 1] & 0xFFFF
        if address == ADDRESS_FRAMES:
            return self.frames_count
        return 0

    def _write(self, address: int, data: int) -> bool:
        if address == ADDRESS_CONTROL:
            self.run = data & 1
            self.adapt = data >> 1 & 1
            self.steer_adapt = data >> 2 & 1
            if data & 8:
                self.clear_index = 0
        elif address == ADDRESS_STATUS:
            return bool(data & 4)
        elif address == ADDRESS_STEP:
            self.step_register = data & 0xFF
        elif address == ADDRESS_CLAMP and self.clamped:
            self.clamp_register = data & 0x1FF
        elif ADDRESS_DONOR <= address < ADDRESS_DONOR + 8:
            self.donor = self._set_part(self.donor, address - ADDRESS_DONOR, data)
        elif ADDRESS_STEER <= address < ADDRESS_STEER + 8:
            self.steer = self._set_part(self.steer, address - ADDRESS_STEER, data)
        return False

    @staticmethod
    def _set_part(vector, offset: int, data: int):
        vector = list(vector)
        i, q = vector[offset >> 1]
        if offset & 1:
            q = signed(data, 16)
        else:
            i = signed(data, 16)
        vector[offset >> 1] = (i, q)
        return vector

    # datapath -----------------------------------------------------------------
    def _clear_datapath(self):
        size = ELEMENTS * ELEMENTS * self.taps
        self.coefficients_i = [0] * size
        self.coefficients_q = [0] * size
        self.reference = [[] for _ in range(ELEMENTS)]
        self.scaled = [(0, 0)] * ELEMENTS
        self.frame_index = 0
        self.tx_set = [(0, 0)] * ELEMENTS
        self.weights = [(a_i >> 2, a_q >> 2) for a_i, a_q in self.donor]
        self.matrix = steering_matrix(self.steer, self.weights)

    def reference_sample(self, t: int, m: int) -> tuple[int, int]:
        if m < 0:
            return (0, 0)
        return self.reference[t][m]

    def _cancel(self, frame: Frame):
        n = frame.index
        taps = self.taps
        coefficients_i = self.coefficients_i
        coefficients_q = self.coefficients_q
        adapt = frame.adapt
        accumulators = [[rx_i * (1 << 19) + (1 << 14), rx_q * (1 << 19) + (1 << 14)] for rx_i, rx_q in frame.rx]

        for t in range(ELEMENTS):
            for k in range(taps):
                x_i, x_q = self.reference_sample(t, n - 1 - k)
                sign_i, sign_q = self.reference_sample(t, n - 2 - k)
                s_i = csgn(sign_i)
                s_q = csgn(sign_q)
                for r in range(ELEMENTS):
                    index = (4 * r + t) * taps + k
                    h_i = coefficients_i[index]
                    h_q = coefficients_q[index]
                    if adapt:
                        u_i, u_q = self.scaled[r]
                        h_i = sat16(h_i + s_i * u_i + s_q * u_q)
                        h_q = sat16(h_q + s_i * u_q - s_q * u_i)
                        coefficients_i[index] = h_i
                        coefficients_q[index] = h_q
                    accumulator = accumulators[r]
                    accumulator[0] -= h_i * x_i - h_q * x_q
                    accumulator[1] -= h_i * x_q + h_q * x_i

        frame.error = [(sat16(a_i >> 15), sat16(a_q >> 15)) for a_i, a_q in accumulators]
        limit = frame.clamp
        frame.scaled = [(clamp_limit(e_i, limit) >> frame.step_c, clamp_limit(e_q, limit) >> frame.step_c)
                        for e_i, e_q in frame.error]
        self.scaled = frame.scaled

    def _transmit(self, frame: Frame):
        frame.donor = list(self.donor)
        frame.steer = list(self.steer)
        frame.step_b = self.step_register >> 4
        frame.steer_adapt = self.steer_adapt

        transmit = []
        for t in range(ELEMENTS):
            sum_i = 0
            sum_q = 0
            for (m_i, m_q), (e_i, e_q) in zip(self.matrix[t], frame.error):
                sum_i += m_i * e_i - m_q * e_q
                sum_q += m_i * e_q + m_q * e_i
            transmit.append((sat16(rnd(sum_i, 15)), sat16(rnd(sum_q, 15))))
        frame.transmit = transmit
        self.tx_set = transmit
        for t in range(ELEMENTS):
            self.reference[t].append(transmit[t])

    def _update_weights(self, frame: Frame):
        if frame.steer_adapt:
            self.weights = frost_update(self.weights, frame.error, frame.donor, frame.step_b)
        frame.weights = self.weights
        self.matrix = steering_matrix(frame.steer, self.weights)


def frost_update(weights, error, donor, step_b):
    z_i = 0
    z_q = 0
    for (w_i, w_q), (e_i, e_q) in zip(weights, error):
        z_i += w_i * e_i + w_q * e_q
        z_q += w_i * e_q - w_q * e_i
    z_i = sat16(rnd(z_i, 15))
    z_q = sat16(rnd(z_q, 15))

    shift = 15 + step_b
    projected = []
    for (w_i, w_q), (e_i, e_q) in zip(weights, error):
        projected.append((sat16(w_i - rnd(e_i * z_i + e_q * z_q, shift)),
                          sat16(w_q - rnd(e_q * z_i - e_i * z_q, shift))))

    c_i = 0
    c_q = 0
    for (a_i, a_q), (v_i, v_q) in zip(donor, projected):
        c_i += a_i * v_i + a_q * v_q
        c_q += a_i * v_q - a_q * v_i
    c_i = rnd(c_i, 15) - (1 << 15)
    c_q = rnd(c_q, 15)

    updated = []
    for (a_i, a_q), (v_i, v_q) in zip(donor, projected):
        updated.append((sat16(v_i - rnd(a_i * c_i - a_q * c_q, 17)),
                        sat16(v_q - rnd(a_i * c_q + a_q * c_i, 17))))
    return updated


# -----------------------------------------------------------------------------
# Host driver
# -----------------------------------------------------------------------------
@dataclass
class Transfer:
    write: bool
    address: int
    data: int = 0
    raised: int | None = None
    acknowledged: int | None = None
    released: int | None = None
    value: int | None = None

    @property
    def complete(self) -> bool:
        return self.released is not None


@dataclass
class _Pause:
    cycles: int


@dataclass
class _Reset:
    cycles: int


@dataclass
class _Until:
    register_cycle: int


@dataclass
class _Call:
    function: object


@dataclass
class RegisterHost:
    """Four-phase host, called with the model in every register cycle.

    It raises reg_req with the transfer's fields, holds it until it sees
    reg_ack high, takes reg_rdata in that cycle, drops reg_req and waits
    for reg_ack low. The next operation starts in the cycle that sees
    reg_ack low.
    """

    queue: deque = field(default_factory=deque)
    transfers: list = field(default_factory=list)
    current: Transfer | None = None
    phase: str = "idle"
    remaining: int = 0

    def write(self, address: int, data: int) -> Transfer:
        transfer = Transfer(True, address & 0xFF, data & 0xFFFF)
        self.queue.append(transfer)
        return transfer

    def read(self, address: int) -> Transfer:
        transfer = Transfer(False, address & 0xFF)
        self.queue.append(transfer)
        return transfer

    def pause(self, cycles: int):
        self.queue.append(_Pause(cycles))

    def reset(self, cycles: int):
        self.queue.append(_Reset(cycles))

    def wait_until(self, register_cycle: int):
        """Stay idle until the given register cycle."""
        self.queue.append(_Until(register_cycle))

    def call(self, function):
        """Queue function(model), run when the host reaches it."""
        self.queue.append(_Call(function))

    def reset_now(self, cycles: int):
        self.current = None
        self.phase = "reset"
        self.remaining = cycles

    @property
    def idle(self) -> bool:
        return self.phase == "idle" and not self.queue

    def __call__(self, model: ZaurakModel) -> HostIn:
        m = model.cycle // 3
        ack = model.reg_ack
        while True:
            if self.phase == "reset":
                if self.remaining > 0:
                    self.remaining -= 1
                    return HostIn(reg_rst_n=0)
                self.phase = "idle"
            if self.phase == "pause":
                if self.remaining > 0:
                    self.remaining -= 1
                    return HostIn()
                self.phase = "idle"
            if self.phase == "until":
                if m < self.remaining:
                    return HostIn()
                self.phase = "idle"
            if self.phase == "request":
                transfer = self.current
                if ack == 1:
                    transfer.acknowledged = m
                    if not transfer.write:
                        transfer.value = model.reg_rdata
                    self.phase = "release"
                    return HostIn()
                return HostIn(1, 1, int(transfer.write), transfer.address, transfer.data)
            if self.phase == "release":
                if ack != 0:
                    return HostIn()
                self.current.released = m
                self.current = None
                self.phase = "idle"
            if not self.queue:
                return HostIn()
            operation = self.queue.popleft()
            if isinstance(operation, Transfer):
                operation.raised = m
                self.transfers.append(operation)
                self.current = operation
                self.phase = "request"
            elif isinstance(operation, _Pause):
                self.phase = "pause"
                self.remaining = operation.cycles
            elif isinstance(operation, _Reset):
                self.phase = "reset"
                self.remaining = operation.cycles
            elif isinstance(operation, _Until):
                self.phase = "until"
                self.remaining = operation.register_cycle
            else:
                operation.function(model)
