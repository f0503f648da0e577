import dataclasses
from collections import deque

# FRAME AND UNIT SIZES
WORDS_PER_BASIC_FRAME = 32
BASIC_FRAMES_PER_HYPERFRAME = 256
CYCLES_PER_HYPERFRAME = 8192
HYPERFRAME_NUMBERS = 150
BFN_NUMBERS = 4096
TU_PER_CYCLE = 1280
TU_PER_STEP = 640
LATENCY = 11
DELAY_MIN = 64
DELAY_MAX = 4028
EAST_START_LATENCY = 12
PAIR_LIMIT = 65536
KEPT_TRANSMIT = 8
PORTS = 4
EAST_K285_WORD = 0x50BC
K285_LOW_BYTE = 0xBC
HFN_BASIC_FRAME = 64
DECISION_LEAD = 7              # decision cycle before the east basic frame start
LOCK_DECISION_DELAY = 2        # lock taken or lost in cycle P counts from decision P + 2
FILL_DECISION = 2018           # decision cycle after the first counted receive frame start
READ_LEAD = 6                  # bank read before a sample's first word at the east pins
STOP_LATENCY = 8               # east words are zero from W + 8
MBIST_START_EDGES = 3
MBIST_END_EDGES = 5
CALC_LAST_BASIC_FRAME = 72
COPY_BASIC_FRAMES = 4
RESET_SYNC_CYCLES = 2

# REGISTER ADDRESSES
LDC_ID = 0x0000
EAST_CTRL = 0x0001
EAST_OFFSET = 0x0002
RING_TARGET = 0x0003
SWAP = 0x0004
STATUS = 0x0005
CYCLE = 0x0006
PORT_BASE = 0x0100
PORT_STRIDE = 0x10
PORT_STATUS = 0
TOFFSET = 1
ASYM = 2
T14 = 3
CABLE = 4
COMP = 5
OPEN = 6
MAP_BASE = 0x1000
MAP_ENTRIES = 64


# RELEASES
# Each release, LDC16 among them, sets the identification and the container count.

@dataclasses.dataclass(frozen=True)
class Release:
    id_base: int             # LDC_ID above the revision byte
    revision: int            # low byte of LDC_ID
    idcode_part: int         # part number field of IDCODE
    idcode_version: int      # version field of IDCODE
    lock_loss_clear: bool    # a write to PORT_STATUS clears lock_losses
    containers: int          # N_CONTAINERS


RELEASES = {
    "1.2": Release(id_base=0x4C4401, revision=0x00, idcode_part=0x4C44, idcode_version=0x1,
                   lock_loss_clear=False, containers=12),
    "1.3": Release(id_base=0x4C4401, revision=0x01, idcode_part=0x4C44, idcode_version=0x2,
                   lock_loss_clear=True, containers=12),
    "2.0": Release(id_base=0x4C4402, revision=0x00, idcode_part=0x4C44, idcode_version=0x3,
                   lock_loss_clear=True, containers=12),
    "16": Release(id_base=0x4C4416, revision=0x00, idcode_part=0x4C16, idcode_version=0x0,
                  lock_loss_clear=True, containers=16),
}


def ldc_id(release="2.0"):
    return RELEASES[release].id_base << 8 | RELEASES[release].revision


def idcode(release="2.0", manufacturer_id=0):
    config = RELEASES[release]
    return config.idcode_version << 28 | config.idcode_part << 12 | (manufacturer_id & 0x7FF) << 1 | 1


def port_register(port, index):
    return PORT_BASE + PORT_STRIDE * port + index


def map_address(port, entry):
    return MAP_BASE + MAP_ENTRIES * port + entry


# ARITHMETIC HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# STREAM FORMAT

def sample_width(n_containers):
    return min(16, 240 // n_containers)


def first_word(k, n_containers):
    width = sample_width(n_containers)
    return 2 + (2 * width * k) // 16


def last_word(k, n_containers):
    width = sample_width(n_containers)
    return 2 + (2 * width * k + 2 * width - 1) // 16


def is_k285(data, k):
    return k == 0b01 and (data & 0xFF) == K285_LOW_BYTE


def east_control_word(basic_frame, hfn, bfn):
    """Return (word 0, cmb_k of word 0, word 1) of an east basic frame."""
    if basic_frame == 0:
        return EAST_K285_WORD, 0b01, 0
    if basic_frame == 64:
        return hfn, 0b00, 0
    if basic_frame == 128:
        return bfn & 0xFF, 0b00, 0
    if basic_frame == 192:
        return (bfn >> 8) & 0xF, 0b00, 0
    return 0, 0b00, 0


def pack_payload(samples, n_containers):
    """Pack (I, Q) per container into the 30 payload words 2 to 31."""
    width = sample_width(n_containers)
    mask = (1 << width) - 1
    bits = 0
    for k, (i_value, q_value) in enumerate(samples):
        bits |= ((i_value & mask) | ((q_value & mask) << width)) << (2 * width * k)
    return [(bits >> (16 * index)) & 0xFFFF for index in range(30)]


def unpack_payload(words, n_containers):
    """Inverse of pack_payload; words are payload words 2 to 31."""
    width = sample_width(n_containers)
    bits = 0
    for index, word in enumerate(words):
        bits |= (word & 0xFFFF) << (16 * index)
    samples = []
    for k in range(n_containers):
        field = bits >> (2 * width * k)
        samples.append((to_signed(field, width), to_signed(field >> width, width)))
    return samples


# DELAY CALCULATION

@dataclasses.dataclass(frozen=True)
class Compensation:
    delta: int   # cycles
    t14: int     # tu
    t12: int     # tu
    age: int     # tu
    d: int       # tu
    comp: int    # steps


def pair_delta(rx, tx, fill):
    return (rx - fill - tx) % (1 << 32)


def t14(rx, tx, comma, phase, fill):
    """T14 in tu, or None when the pairing fails on its span."""
    delta = pair_delta(rx, tx, fill)
    if delta >= PAIR_LIMIT:
        return None
    return delta * TU_PER_CYCLE + comma * 64 + phase


def comp(rx, tx, comma, phase, fill, toffset, asym, ring_target):
    """Full calculation for one pairing, or None when it fails.

    rx and tx are 32-bit counter values, asym is signed, toffset and
    ring_target are unsigned. The counter difference rx - tx in age is
    taken modulo 2**32, as delta is.
    """
    round_trip = t14(rx, tx, comma, phase, fill)
    if round_trip is None:
        return None
    delta = pair_delta(rx, tx, fill)
    cable = (round_trip - toffset + asym) // 2
    age = ((rx - tx) % (1 << 32)) * TU_PER_CYCLE - cable
    distance = ring_target - age - LATENCY * TU_PER_CYCLE
    steps = saturate((distance + TU_PER_STEP // 2) // TU_PER_STEP, 16)
    return Compensation(delta, round_trip, cable, age, distance, steps)


def pair(kept, hfn, rx, comma, phase, fill, toffset, asym, ring_target):
    """Pair a receive timestamp with the kept (number, tx) list, newest last."""
    for number, tx in reversed(list(kept)):
        if number == hfn:
            return comp(rx, tx, comma, phase, fill, toffset, asym, ring_target)
    return None


# APPLIED DELAY AND INTERPOLATION

def interpolate(a, b, f, width):
    return saturate(a + ((f * (b - a) + 32) >> 6), width)


def clamp_target(comp_steps, offset):
    return max(DELAY_MIN, min(DELAY_MAX, comp_steps + offset))


def locate(east_start, delay, receive_start):
    """Return (A, f) for an east basic frame start and an applied delay.

    receive_start is any receive basic frame start of the port.
    """
    lowest = (delay + 1) // 2
    span = (east_start - LATENCY - receive_start - lowest) % WORDS_PER_BASIC_FRAME
    distance = lowest + span
    return east_start - LATENCY - distance, 2 * distance - delay


def receive_phase(east_start, receive_start):
    return (east_start - receive_start - 6) % WORDS_PER_BASIC_FRAME


def fraction(phase, delay):
    return (2 * phase - 10 - delay) % 64


def east_cycle_of_sample(west_cycle, delay):
    """East cycle of a sample's first word, for delay a multiple of 64 and f = 0."""
    return west_cycle + LATENCY + delay // 2


# EXACT CYCLES

def mbist_start_cycle(tck_edge_cycle):
    """S for a tck edge leaving Update-DR in cycle c, well apart from clk_core edges."""
    return tck_edge_cycle + MBIST_START_EDGES


def mbist_end_cycle(tck_edge_cycle):
    return tck_edge_cycle + MBIST_END_EDGES


def first_counted_start(receive_start, cycle):
    """First receive basic frame start in cycle or later, for any start of the port."""
    return cycle + (receive_start - cycle) % WORDS_PER_BASIC_FRAME


def fill_decision(first_start):
    return first_start + FILL_DECISION


def lock_loss_frame(east_start, loss_cycle):
    """First east basic frame start that a lock loss in cycle P closes."""
    return first_counted_start(east_start, loss_cycle + LOCK_DECISION_DELAY + DECISION_LEAD)


def sample_refused(first_word_cycle, mbist_start):
    return first_word_cycle - READ_LEAD >= mbist_start


# SLACK CHECKERS

def step_allowed(previous_delay, delay, targets):
    """One east basic frame of stepping, against the targets that may apply.

    targets holds the target at this east basic frame start and at the one
    before, because a target change starts moving within two frames.
    """
    if abs(delay - previous_delay) > 1:
        return False
    for target in targets:
        expected = previous_delay + (target > previous_delay) - (target < previous_delay)
        if delay == expected:
            return True
    return False


def in_window(cycle, window):
    return window.earliest <= cycle <= window.latest


@dataclasses.dataclass
class Window:
    kind: str
    port: int
    earliest: int
    latest: int
    applied: int   # cycle the model applied it in


@dataclasses.dataclass
class RegisterAccess:
    write: bool
    address: int
    data: int = 0
    issued: int = 0
    done: bool = False
    withdrawn: bool = False
    rdata: int = None
    cycle: int = None


# PORT STATE

class _Port:
    def __init__(self, n_containers):
        self.n_containers = n_containers
        self.map = [0] * MAP_ENTRIES   # SRAM contents, kept over resets
        self.reset()

    def reset(self):
        n = self.n_containers

        # lock
        self.locked = False
        self.candidate = None
        self.hf_start = None
        self.next_start = None
        self.frame_base = None
        self.fill_from = None
        self.history = deque([(False, False)] * (WORDS_PER_BASIC_FRAME + 3),
                             maxlen=WORDS_PER_BASIC_FRAME + 3)
        self.rx_stamp = None
        self.frames = {}
        self.frame_order = deque()

        # transmit
        self.tx_previous = 0
        self.tx_length = 0
        self.tx_start = 0
        self.tx_synced = False
        self.tx_number = 0
        self.kept = deque(maxlen=KEPT_TRANSMIT)

        # results
        self.t14 = 0
        self.t14_valid = False
        self.cable = 0
        self.cable_valid = False
        self.comp = 0
        self.comp_valid = False
        self.pair_error = False
        self.pending_calc = None
        self.lock_losses = 0
        self.loss_cycle = None
        self.last_hfn = 0
        self.phase = 0
        self.toffset = 0
        self.asym = 0

        # map and containers
        self.active = 0
        self.swap_pending = False
        self.swap_taken = False
        self.copy_done = None
        self.open = [False] * n
        self.delay = [0] * n
        self.snapshot = None
        self.decision = None
        self.plan = [None] * n
        self.payload = 0

    def lose_lock(self, t, candidate):
        self.loss_cycle = t
        self.locked = False
        self.candidate = candidate
        self.hf_start = None
        self.next_start = None
        self.comp_valid = False
        self.pending_calc = None
        self.lock_losses = min(255, self.lock_losses + 1)

    def clear_lock_losses(self, t):
        # A loss at the pins in cycle P counts from P + 2, so a clear served in cycle W keeps only a
        # loss of cycle W - 1; the loss of W - 2 meets the clear at the same edge and is dropped.
        self.lock_losses = int(self.loss_cycle == t - 1)


class LdcModel:
    """Behavioural pin-level model of Pieris-LDC.

    Call step() once per clk_core cycle with the west inputs of that cycle;
    it returns the four east words (data, k) driven in that cycle. Register
    accesses are transactions: read() and write() queue one, and it takes
    effect at the start of a later step(), in order, one at a time, after
    reg_latency cycles and once any map hold has cleared. The clk_reg
    handshake itself is not modelled cycle by cycle, nor are the TAP, scan,
    test_mode and the MBIST algorithm; set_mbist_run() stands for the run
    bit as it reaches the core: the next cycle stepped is S when it is set
    and X when it is cleared (mbist_start_cycle() and mbist_end_cycle() give
    them from the tck edge).

    Containers decide once per east basic frame, 7 cycles before it starts,
    on the lock and comp_valid of two cycles before, the fill, MBIST and
    the east timing. A sample read 6 cycles before its first word in cycle
    S or later is zero, and an east stop written in cycle W leaves the east
    words as they were up to W + 7. These are exact in both modes.

    release names an entry of RELEASES: "2.0" (default) and "16" (LDC16)
    for the RTL of release 2.0 at 12 and 16 containers, "1.3" or "1.2". It
    sets the container count, LDC_ID, idcode() and whether a write to
    PORT_STATUS clears lock_losses. A write is served in the step of the
    cycle W in which it takes effect, before that cycle's west inputs, so a
    clear keeps only a loss of cycle W - 1 (see clear_lock_losses). The
    model has no held map entries: in every release the containers take
    their map entries as the map stands at the decision cycle.

    The specification leaves slack in a few places. slack="earliest" takes
    the earliest allowed behaviour and slack="latest" the latest:

    * new T14, CABLE and COMP (and pair_error) appear in the cycle after
      the hyperframe number is received, or at the last cycle of receive
      basic frame 72, so comp_valid rises at either end of that bound;
    * a change of an enable bit or a target is used at the next decision
      cycle, or at the one after it (the latest mode takes the map one east
      basic frame behind);
    * swap_pending clears at the east hyperframe start, or four east basic
      frames later, and map accesses wait during the copy. An east stop
      during the copy leaves that window as it is. A restart before the
      copy is done can delay it by up to one east basic frame more, which
      is not modelled.

    Every such event is also logged in windows with both ends, so a
    testbench can accept any cycle in between with in_window(). Stepping
    can be checked with step_allowed().
    """

    def __init__(self, release="2.0", slack="earliest", reg_latency=0):
        if slack not in ("earliest", "latest"):
            raise ValueError(slack)
        if release not in RELEASES:
            raise ValueError(release)
        self.release = RELEASES[release]
        self.release_name = release
        n_containers = self.release.containers
        self.n_containers = n_containers
        self.width = sample_width(n_containers)
        self.slack = slack
        self.reg_latency = reg_latency
        self.ports = [_Port(n_containers) for _ in range(PORTS)]
        self.queue = deque()
        self.windows = []
        self.mbist_run = False
        self.cycle = 0

        # container fields
        self.fields = []
        for k in range(n_containers):
            low = 2 * self.width * k
            self.fields.append((first_word(k, n_containers), last_word(k, n_containers), low % 16))
        self.first_at = [[] for _ in range(WORDS_PER_BASIC_FRAME)]
        for k in range(n_containers):
            self.first_at[first_word(k, n_containers)].append(k)

        self.reset_hold = 0
        self._core_reset()

    # RESETS

    def _core_reset(self):
        for port in self.ports:
            port.reset()
        self.counter = 0
        self.east_enable = False
        self.east_source = 0
        self.east_offset = 0
        self.ring_target = 0
        self.east_armed = False
        self.east_started = False
        self.east_origin = None
        self.east_halt = None
        self.mbist_running = False
        self.mbist_start = None
        self.mbist_end = None

    def reset_reg(self):
        """rst_reg_n asserted: every access not yet taken by the core is withdrawn."""
        while self.queue:
            access = self.queue.popleft()
            access.withdrawn = True

    def reset_tap(self):
        """trst_n asserted: MBIST run cleared."""
        self.set_mbist_run(False)

    def set_mbist_run(self, run):
        """MBIST_CTRL.run as it reaches the core, from the next cycle stepped on."""
        if self.mbist_run and not run:
            self._mbist_end()
        if run and not self.mbist_run and self.reset_hold == 0:
            self.mbist_start = self.cycle
            self.mbist_end = None
        self.mbist_run = run
        self.mbist_running = run and self.reset_hold == 0

    def _mbist_end(self):
        end = self.cycle
        self.mbist_end = end
        for port in self.ports:
            port.map = [0] * MAP_ENTRIES
            if port.locked:
                first = first_counted_start(port.hf_start, end - 1)
                port.fill_from = max(port.fill_from, fill_decision(first))

    def _read_refused(self, cycle):
        if self.mbist_start is None or cycle < self.mbist_start:
            return False
        return self.mbist_end is None or cycle < self.mbist_end

    # REGISTER PORT

    def read(self, address):
        access = RegisterAccess(False, address, issued=self.cycle)
        self.queue.append(access)
        return access

    def write(self, address, data):
        access = RegisterAccess(True, address, data & 0xFFFFFFFF, issued=self.cycle)
        self.queue.append(access)
        return access

    def _map_blocked(self, access):
        if not MAP_BASE <= access.address < MAP_BASE + PORTS * MAP_ENTRIES:
            return False
        port = self.ports[(access.address - MAP_BASE) // MAP_ENTRIES]
        if port.copy_done is not None:
            return True
        return access.write and port.swap_pending

    def _service(self):
        if not self.queue:
            return
        access = self.queue[0]
        if self.cycle < access.issued + self.reg_latency:
            return
        if self._map_blocked(access):
            return
        self.queue.popleft()
        if access.write:
            self._register_write(access.address, access.data)
        else:
            access.rdata = self._register_read(access.address)
        access.done = True
        access.cycle = self.cycle

    def idcode(self, manufacturer_id=0):
        return idcode(self.release_name, manufacturer_id)

    def _register_read(self, address):
        if address == LDC_ID:
            return ldc_id(self.release_name)
        if address == EAST_CTRL:
            return int(self.east_enable) | (self.east_source << 4)
        if address == EAST_OFFSET:
            return self.east_offset
        if address == RING_TARGET:
            return self.ring_target
        if address == SWAP:
            return sum(int(port.swap_pending) << n for n, port in enumerate(self.ports))
        if address == STATUS:
            value = 0
            for n, port in enumerate(self.ports):
                value |= int(port.locked) << n
                value |= int(port.comp_valid) << (4 + n)
                value |= int(port.swap_pending) << (8 + n)
                value |= int(port.tx_synced) << (12 + n)
            value |= int(self.east_started) << 16
            value |= int(self.mbist_running) << 17
            return value
        if address == CYCLE:
            return self.counter
        if PORT_BASE <= address < PORT_BASE + PORTS * PORT_STRIDE:
            n, index = divmod(address - PORT_BASE, PORT_STRIDE)
            return self._port_read(self.ports[n], index)
        if MAP_BASE <= address < MAP_BASE + PORTS * MAP_ENTRIES:
            if self.mbist_running:
                return 0
            n, entry = divmod(address - MAP_BASE, MAP_ENTRIES)
            return self.ports[n].map[entry]
        return 0

    def _port_read(self, port, index):
        if index == PORT_STATUS:
            return (int(port.locked) | int(port.comp_valid) << 1 | int(port.tx_synced) << 2
                    | int(port.pair_error) << 3 | port.active << 4 | int(port.swap_pending) << 5
                    | port.lock_losses << 8 | port.phase << 16 | port.last_hfn << 24)
        if index == TOFFSET:
            return port.toffset
        if index == ASYM:
            return port.asym
        if index == T14:
            return port.t14 | int(port.t14_valid) << 31
        if index == CABLE:
            return (port.cable & 0xFFFFFFF) | int(port.cable_valid) << 31
        if index == COMP:
            return (port.comp & 0xFFFF) | int(port.comp_valid) << 31
        if index == OPEN:
            return sum(int(is_open) << k for k, is_open in enumerate(port.open))
        return 0

    def _register_write(self, address, data):
        if address == EAST_CTRL:
            enable = bool(data & 1)
            self.east_source = (data >> 4) & 0x3
            if enable and not self.east_enable:
                self.east_armed = True
            if not enable:
                self._east_halt()
            self.east_enable = enable
        elif address == EAST_OFFSET:
            self.east_offset = data & 0x1FFF
        elif address == RING_TARGET:
            self.ring_target = data & 0xFFFFFFF
        elif address == SWAP:
            for n, port in enumerate(self.ports):
                if data >> n & 1 and not port.swap_pending:
                    port.swap_pending = True
                    port.swap_taken = False
        elif PORT_BASE <= address < PORT_BASE + PORTS * PORT_STRIDE:
            n, index = divmod(address - PORT_BASE, PORT_STRIDE)
            if index == PORT_STATUS and self.release.lock_loss_clear:
                self.ports[n].clear_lock_losses(self.cycle)
            elif index == TOFFSET:
                self.ports[n].toffset = data & 0xFFFFFF
            elif index == ASYM:
                self.ports[n].asym = data & 0xFFFFFF
        elif MAP_BASE <= address < MAP_BASE + PORTS * MAP_ENTRIES:
            if not self.mbist_running:
                n, entry = divmod(address - MAP_BASE, MAP_ENTRIES)
                self.ports[n].map[entry] = data & 0x1FFFF

    # EAST TIMING

    def _east_halt(self):
        self.east_armed = False
        self.east_started = False
        if self.east_origin is None:
            self._east_stop()
        elif self.east_halt is None:
            self.east_halt = self.cycle + STOP_LATENCY

    def _east_stop(self):
        self.east_armed = False
        self.east_started = False
        self.east_origin = None
        self.east_halt = None
        for port in self.ports:
            port.open = [False] * self.n_containers
            port.plan = [None] * self.n_containers
            port.snapshot = None
            port.decision = None

    def east_position(self, cycle=None):
        """(hyperframe count, basic frame, word) at the east pins, or None."""
        cycle = self.cycle if cycle is None else cycle
        if self.east_origin is None or cycle < self.east_origin:
            return None
        hyperframes, position = divmod(cycle - self.east_origin, CYCLES_PER_HYPERFRAME)
        return hyperframes, position // WORDS_PER_BASIC_FRAME, position % WORDS_PER_BASIC_FRAME

    # CYCLE

    def step(self, rx, txhf, rst_core_n=1):
        """One clk_core cycle; rx is four (data, k, comma, phase, fill) tuples."""
        if not rst_core_n:
            self._core_reset()
            self.reset_hold = RESET_SYNC_CYCLES
            self.mbist_running = False
            self.cycle += 1
            return [(0, 0)] * PORTS
        if self.reset_hold:
            self.reset_hold -= 1
            if self.reset_hold == 0:
                self.mbist_running = self.mbist_run
                if self.mbist_run:
                    self.mbist_start = self.cycle + 1
            self.cycle += 1
            return [(0, 0)] * PORTS

        t = self.cycle
        self._due_events(t)
        self._service()

        for n, port in enumerate(self.ports):
            self._front_end(n, port, t, rx[n])
            port.history.append((port.locked, port.comp_valid))
        self._transmit(t, txhf)
        outputs = self._east(t)

        self.counter = (self.counter + 1) & 0xFFFFFFFF
        self.cycle += 1
        return outputs

    def _due_events(self, t):
        for n, port in enumerate(self.ports):
            if port.pending_calc is not None and port.pending_calc[0] <= t:
                self._apply_calc(port, port.pending_calc[1])
                port.pending_calc = None
            if port.copy_done is not None and port.copy_done <= t:
                port.copy_done = None
                port.swap_pending = False

    # FRONT END

    def _front_end(self, n, port, t, inputs):
        data, k, comma, phase, fill = inputs
        k285 = k == 0b01 and (data & 0xFF) == K285_LOW_BYTE

        if port.locked:
            if t == port.next_start:
                if not k285:
                    port.lose_lock(t, None)
                    return
                self._hyperframe_start(port, t, comma, phase, fill)
            elif k285:
                port.lose_lock(t, t)
                return
        elif k285:
            if port.candidate is not None and t - port.candidate == CYCLES_PER_HYPERFRAME:
                port.locked = True
                port.candidate = None
                port.fill_from = fill_decision(t + WORDS_PER_BASIC_FRAME)
                self._hyperframe_start(port, t, comma, phase, fill)
            else:
                port.candidate = t
            if not port.locked:
                return
        else:
            return

        position = t - port.hf_start
        word = position % WORDS_PER_BASIC_FRAME
        start = t - word
        if word == 0:
            port.frames[start] = [0] * WORDS_PER_BASIC_FRAME
            port.frame_order.append(start)
            if len(port.frame_order) > 80:
                del port.frames[port.frame_order.popleft()]
        port.frames[start][word] = data

        if position == HFN_BASIC_FRAME * WORDS_PER_BASIC_FRAME:
            self._received_number(n, port, t, data & 0xFF)

    def _hyperframe_start(self, port, t, comma, phase, fill):
        port.hf_start = t
        port.frame_base = t
        port.next_start = t + CYCLES_PER_HYPERFRAME
        port.rx_stamp = (self.counter, comma, phase, fill)

    def _received_number(self, n, port, t, hfn):
        port.last_hfn = hfn
        rx, comma, phase, fill = port.rx_stamp
        result = pair(port.kept, hfn, rx, comma, phase, fill, port.toffset,
                      to_signed(port.asym, 24), self.ring_target)
        earliest = t + 1
        latest = port.hf_start + (CALC_LAST_BASIC_FRAME + 1) * WORDS_PER_BASIC_FRAME - 1
        applied = earliest if self.slack == "earliest" else latest
        port.pending_calc = (applied, result)
        self.windows.append(Window("calc", n, earliest, latest, applied))

    def _apply_calc(self, port, result):
        if result is None:
            port.pair_error = True
            return
        port.pair_error = False
        port.t14 = result.t14
        port.t14_valid = True
        port.cable = result.t12
        port.cable_valid = True
        port.comp = result.comp
        port.comp_valid = True

    # TRANSMIT STROBES

    def _transmit(self, t, txhf):
        for n, port in enumerate(self.ports):
            high = txhf >> n & 1
            if high and not port.tx_previous:
                port.tx_start = self.counter
                port.tx_length = 1
                if self.east_armed and n == self.east_source:
                    self.east_armed = False
                    self.east_started = True
                    self.east_origin = t + self.east_offset + EAST_START_LATENCY
            elif high:
                port.tx_length += 1
                if port.tx_length == 2:
                    port.tx_synced = True
                    port.tx_number = 0
                    port.kept.append((0, port.tx_start))
            elif port.tx_previous and port.tx_length == 1 and port.tx_synced:
                port.tx_number = (port.tx_number + 1) % HYPERFRAME_NUMBERS
                port.kept.append((port.tx_number, port.tx_start))
            port.tx_previous = high

    # EAST STREAMS

    def _east(self, t):
        origin = self.east_origin
        if self.east_halt is not None and t >= self.east_halt:
            self._east_stop()
            return [(0, 0)] * PORTS
        if origin is None or t < origin:
            return [(0, 0)] * PORTS
        hyperframes, position = divmod(t - origin, CYCLES_PER_HYPERFRAME)
        basic_frame, word = divmod(position, WORDS_PER_BASIC_FRAME)

        if word == WORDS_PER_BASIC_FRAME - DECISION_LEAD:
            for port in self.ports:
                self._decide(port, t)
        if word == 0:
            for n, port in enumerate(self.ports):
                self._east_frame_start(n, port, t, basic_frame == 0)
            hfn = hyperframes % HYPERFRAME_NUMBERS
            bfn = (hyperframes // HYPERFRAME_NUMBERS) % BFN_NUMBERS
            data, k, _ = east_control_word(basic_frame, hfn, bfn)
            return [(data, k)] * PORTS
        if word == 1:
            return [(0, 0)] * PORTS

        refused = self._read_refused(t - READ_LEAD)
        outputs = []
        for port in self.ports:
            for k in self.first_at[word]:
                if port.plan[k] is not None and not refused:
                    port.payload |= self._east_sample(port, k) << (2 * self.width * k)
            outputs.append(((port.payload >> (16 * (word - 2))) & 0xFFFF, 0))
        return outputs

    def _decide(self, port, t):
        """Decision cycle t of the east basic frame that starts in cycle t + 7."""
        locked, comp_valid = port.history[-1 - LOCK_DECISION_DELAY]
        _, comp_valid_before = port.history[-1 - LOCK_DECISION_DELAY - WORDS_PER_BASIC_FRAME]
        ready = (self.east_started and locked and comp_valid and comp_valid_before
                 and port.fill_from is not None and t >= port.fill_from and not self.mbist_running)
        base = port.active * 32
        current = []
        for k in range(self.n_containers):
            entry = port.map[base + k]
            current.append((bool(entry >> 16 & 1), clamp_target(port.comp, to_signed(entry, 16))))
        if self.slack == "earliest":
            chosen = current
        else:
            chosen = port.snapshot
            port.snapshot = current
        port.decision = (ready, chosen)

    def _east_frame_start(self, n, port, t, hyperframe_start):
        # swap
        if hyperframe_start and port.swap_pending and not port.swap_taken:
            port.swap_taken = True
            port.active ^= 1
            new = port.active * 32
            shadow = (port.active ^ 1) * 32
            port.map[shadow:shadow + 32] = port.map[new:new + 32]
            earliest = t
            latest = t + COPY_BASIC_FRAMES * WORDS_PER_BASIC_FRAME
            applied = earliest if self.slack == "earliest" else latest
            self.windows.append(Window("swap", n, earliest, latest, applied))
            if applied <= t:
                port.swap_pending = False
            else:
                port.copy_done = applied

        if port.locked:
            port.phase = receive_phase(t, port.hf_start)

        # open, close and step on the decision of this frame
        decision = port.decision
        port.decision = None
        port.payload = 0
        for k in range(self.n_containers):
            allowed, target = False, 0
            if decision is not None and decision[0] and decision[1] is not None:
                allowed, target = decision[1][k]
            if not allowed:
                port.open[k] = False
                port.plan[k] = None
                continue
            if not port.open[k]:
                port.open[k] = True
                port.delay[k] = target
            elif port.delay[k] < target:
                port.delay[k] += 1
            elif port.delay[k] > target:
                port.delay[k] -= 1
            port.plan[k] = locate(t, port.delay[k], port.frame_base)

    def _east_sample(self, port, k):
        start, f = port.plan[k]
        older = port.frames.get(start)
        newer = port.frames.get(start + WORDS_PER_BASIC_FRAME) if start is not None else None
        first, last, shift = self.fields[k]
        mask = (1 << self.width) - 1
        samples = []
        for words in (older, newer):
            if words is None:
                samples.append((0, 0))
                continue
            bits = 0
            for index in range(first, last + 1):
                bits |= words[index] << (16 * (index - first))
            bits >>= shift
            samples.append((to_signed(bits, self.width), to_signed(bits >> self.width, self.width)))
        (a_i, a_q), (b_i, b_q) = samples
        y_i = interpolate(a_i, b_i, f, self.width)
        y_q = interpolate(a_q, b_q, f, self.width)
        return (y_i & mask) | ((y_q & mask) << self.width)


# STIMULUS

class RemoteStream:
    """West inputs of one port: our transmit hyperframes echoed after a round trip.

    Transmit hyperframe h starts at tx_origin + 8192 h with number
    (first_number + h) mod 150, and arrives back round_trip cycles later
    with that number in Z.64.0. Hyperframes listed in missing arrive
    without their K28.5, and those in bad_number carry 200 in Z.64.0.
    """

    def __init__(self, n_containers=12, tx_origin=100, first_number=0, round_trip=3000,
                 comma=0, phase=0, fill=0, missing=(), bad_number=(), long_pulse=2, seed=1):
        self.n_containers = n_containers
        self.width = sample_width(n_containers)
        self.tx_origin = tx_origin
        self.first_number = first_number
        self.round_trip = round_trip
        self.comma = comma
        self.phase = phase
        self.fill = fill
        self.missing = set(missing)
        self.bad_number = set(bad_number)
        self.long_pulse = long_pulse
        self.seed = seed
        self.cached_frame = None
        self.cached_words = None

    def number(self, hyperframe):
        return (self.first_number + hyperframe) % HYPERFRAME_NUMBERS

    def tx_start(self, hyperframe):
        return self.tx_origin + CYCLES_PER_HYPERFRAME * hyperframe

    def frame_start(self, frame):
        return self.tx_origin + self.round_trip + WORDS_PER_BASIC_FRAME * frame

    def txhf(self, t):
        hyperframe, position = divmod(t - self.tx_origin, CYCLES_PER_HYPERFRAME)
        if t < self.tx_origin:
            return 0
        if position == 0:
            return 1
        return int(self.number(hyperframe) == 0 and position < self.long_pulse)

    def sample(self, frame, k):
        value = (frame * 7919 + k * 104729 + self.seed * 15485863) * 2654435761
        value = (value >> 7) & 0xFFFFFFFF
        half = 1 << (self.width - 1)
        return (value & ((1 << self.width) - 1)) - half, ((value >> 16) & ((1 << self.width) - 1)) - half

    def payload(self, frame):
        if frame != self.cached_frame:
            samples = [self.sample(frame, k) for k in range(self.n_containers)]
            self.cached_words = pack_payload(samples, self.n_containers)
            self.cached_frame = frame
        return self.cached_words

    def rx(self, t):
        frame, word = divmod(t - self.tx_origin - self.round_trip, WORDS_PER_BASIC_FRAME)
        hyperframe, basic_frame = divmod(frame, BASIC_FRAMES_PER_HYPERFRAME)
        if word == 0 and basic_frame == 0:
            if hyperframe in self.missing:
                return (0, 0, self.comma, self.phase, self.fill)
            return (EAST_K285_WORD, 0b01, self.comma, self.phase, self.fill)
        if word == 0 and basic_frame == HFN_BASIC_FRAME:
            number = 200 if hyperframe in self.bad_number else self.number(hyperframe)
            return (number, 0, self.comma, self.phase, self.fill)
        if word < 2:
            return (0, 0, self.comma, self.phase, self.fill)
        return (self.payload(frame)[word - 2], 0, self.comma, self.phase, self.fill)


IDLE_INPUT = (0, 0, 0, 0, 0)
