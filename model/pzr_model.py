import functools
import itertools
from dataclasses import dataclass, field, replace

STRIPS = 48
LINKS = 8
MEM_WORDS = 512
LATENCY = 14

OKAY = 0
SLVERR = 2

# register map, addr[7:2]
REG_CONTROL = 0
REG_THRESHOLD = 1
REG_PEAK_CUT = 2
REG_TOLERANCE = 3
REG_MARGIN = 4
REG_CORE_CUT = 5
REG_DELAY = 6
REG_STATUS = 7
REG_TRIG_COUNT = 8
REG_LINK_MASK = 9
REG_BIST_CONTROL = 10
REG_BIST_STATUS = 11
REG_BIST_FAIL = 12
REG_SPY_CONTROL = 13
REG_SPY_ADDRESS = 14
REG_SPY_DATA = 15

REG_MASKS = {
    REG_THRESHOLD: 0xFFFF,
    REG_PEAK_CUT: 0x1FF,
    REG_TOLERANCE: 0x1FF,
    REG_MARGIN: 0xFFF,
    REG_CORE_CUT: 0x3FF,
    REG_DELAY: 0x7F,
    REG_LINK_MASK: 0xFF,
    REG_SPY_ADDRESS: 0x71FF,
}

REG_DEFAULTS = {
    REG_THRESHOLD: 0x0404,
    REG_PEAK_CUT: 12,
    REG_TOLERANCE: 32,
    REG_MARGIN: 16,
    REG_CORE_CUT: 40,
    REG_DELAY: 0,
    REG_LINK_MASK: 0,
    REG_SPY_ADDRESS: 0,
}

# SPY_CONTROL word number before the first link_start
UNSYNCED_NUMBER = 3


class ModelAmbiguity(Exception):
    """stimulus reaches a case that the specification leaves open"""


@dataclass(frozen=True)
class Config:
    thr_x: int = 4
    thr_y: int = 4
    peak_cut: int = 12
    tolerance: int = 32
    margin: int = 16
    needs_core: int = 0
    core_cut: int = 40
    delay: int = 0
    link_mask: int = 0

    @staticmethod
    def from_registers(regs):
        return Config(
            thr_x=regs[REG_THRESHOLD] & 0xFF,
            thr_y=(regs[REG_THRESHOLD] >> 8) & 0xFF,
            peak_cut=regs[REG_PEAK_CUT],
            tolerance=regs[REG_TOLERANCE],
            margin=regs[REG_MARGIN] & 0x7FF,
            needs_core=regs[REG_MARGIN] >> 11 & 1,
            core_cut=regs[REG_CORE_CUT],
            delay=regs[REG_DELAY],
            link_mask=regs[REG_LINK_MASK],
        )


# arithmetic

@dataclass(frozen=True)
class Slot:
    present: int = 0
    e3: int = 0
    clip: int = 0
    strip: int = 0


def find_peaks(energies, threshold, peak_cut):
    e = [0] + list(energies) + [0]
    peaks = []
    for s in range(STRIPS):
        left, mid, right = e[s], e[s + 1], e[s + 2]
        e3u = left + mid + right
        e3 = min(e3u, 511)
        if mid > threshold and mid > left and mid >= right and e3 >= peak_cut:
            peaks.append(Slot(1, e3, int(e3u > 511), s))
    return peaks


def select_peaks(peaks, slots):
    ranked = sorted(peaks, key=lambda p: (-p.e3, p.strip))[:slots]
    return ranked + [Slot()] * (slots - len(ranked))


@functools.lru_cache(maxsize=None)
def kept_permutations(nx, ny, slots):
    seen = set()
    kept = []
    need = min(nx, ny)
    for index, p in enumerate(itertools.permutations(range(slots))):
        cls = frozenset((i, p[i]) for i in range(slots) if i < nx and p[i] < ny)
        if len(cls) == need and cls not in seen:
            seen.add(cls)
            kept.append(index)
    return kept


def assignment_sums(xs, ys, slots, plain_minimum=False):
    nx = sum(s.present for s in xs)
    ny = sum(s.present for s in ys)
    perms = list(itertools.permutations(range(slots)))
    mism = [[abs(xs[i].e3 - ys[j].e3) for j in range(slots)] for i in range(slots)]
    sums = [sum(mism[i][p[i]] for i in range(slots)) for p in perms]
    kept = list(range(len(perms))) if plain_minimum else kept_permutations(nx, ny, slots)
    best = min(kept, key=lambda k: (sums[k], k))
    others = [sums[k] for k in kept if k != best]
    second = min(others) if others else None
    return perms[best], sums[best], second, nx, ny, mism


def identity_first(xs, ys, slots, search=assignment_sums):
    """the search picks the identity, as sorted lists make it a least sum and its number 0 wins ties"""
    return tuple(search(xs, ys, slots)[0]) == tuple(range(slots))


def pair_planes(xs, ys, slots, tolerance, margin, core_cut, plain_minimum=False, needs_core=0, gate="core"):
    p, best, second, nx, ny, mism = assignment_sums(xs, ys, slots, plain_minimum)
    return decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut, needs_core, gate)


def decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut, needs_core=0, gate="core"):
    cores = []
    pairs = {"present": 0, "close": 0, "strong": 0}
    for i in range(len(p)):
        j = p[i]
        present = i < nx and j < ny
        close = present and mism[i][j] <= tolerance
        strong = present and xs[i].e3 + ys[j].e3 >= core_cut
        pairs["present"] += present
        pairs["close"] += close
        pairs["strong"] += strong
        if close and strong:
            cores.append((xs[i].e3 + ys[j].e3, xs[i].strip, ys[j].strip))
    cores.sort(key=lambda c: (-c[0], c[1]))

    # the gates other than a core stand for faulty designs
    pairs["core"] = len(cores)
    pairs["two"] = int(len(cores) >= 2)
    ambiguity = int(second is not None and second - best < margin and (not needs_core or pairs[gate] > 0))
    return ambiguity, cores


def list_clip(xs, ys):
    return int(any(s.present and s.clip for s in xs + ys))


def assemble_word(ambiguity, cores, clip):
    count = min(len(cores), 2)
    word = count << 46 | ambiguity << 45 | clip << 44
    if len(cores) >= 2:
        lead, second = cores[0], cores[1]
        word |= abs(lead[1] - second[1]) << 38 | abs(lead[2] - second[2]) << 32
        word |= second[0] << 12
    if cores:
        lead = cores[0]
        word |= lead[0] << 22 | lead[1] << 6 | lead[2]
    return word


def trigger_word(x_energies, y_energies, cfg, slots=4, plain_minimum=False, gate="core"):
    x_energies, y_energies = mask_links(x_energies, y_energies, cfg.link_mask)
    xs = select_peaks(find_peaks(x_energies, cfg.thr_x, cfg.peak_cut), slots)
    ys = select_peaks(find_peaks(y_energies, cfg.thr_y, cfg.peak_cut), slots)
    ambiguity, cores = pair_planes(xs, ys, slots, cfg.tolerance, cfg.margin, cfg.core_cut, plain_minimum,
                                   cfg.needs_core, gate)
    return assemble_word(ambiguity, cores, list_clip(xs, ys))


# link packing

def pack_crossing(x_energies, y_energies):
    """three cycles of eight link words for one crossing"""
    words = []
    for w in range(3):
        cycle = []
        for link in range(LINKS):
            plane = x_energies if link < 4 else y_energies
            value = 0
            for b in range(4):
                value |= (plane[16 * w + 4 * (link % 4) + b] & 0xFF) << (8 * b)
            cycle.append(value)
        words.append(tuple(cycle))
    return words


def link_strips(link):
    """plane and strips of the three words of one link"""
    return link // 4, [16 * w + 4 * (link % 4) + b for w in range(3) for b in range(4)]


def mask_links(x_energies, y_energies, mask):
    """the planes as the peak finder sees them, with the strips of masked links at zero"""
    planes = [list(x_energies), list(y_energies)]
    for link in range(LINKS):
        if mask >> link & 1:
            plane, strips = link_strips(link)
            for s in strips:
                planes[plane][s] = 0
    return planes[0], planes[1]


def unpack_crossing(words):
    x = [0] * STRIPS
    y = [0] * STRIPS
    for w in range(3):
        for link in range(LINKS):
            plane = x if link < 4 else y
            for b in range(4):
                plane[16 * w + 4 * (link % 4) + b] = (words[w][link] >> (8 * b)) & 0xFF
    return x, y


# memory test

BIST_EDGES = 10253
BIST_FIRST_EDGE = 2
BIST_DONE = 10256
BACKGROUND_EDGES = 5126
ELEMENT_STARTS = (0, 513, 1538, 2563, 3588, 4613)
BACKGROUND_WORDS = (0x00000000, 0x55555555)
WORD_MASK = 0xFFFFFFFF

WRITE = 1
READ = 2

STUCK_AT_0 = 1
STUCK_AT_1 = 2
RISING_TRANSITION = 3
FALLING_TRANSITION = 4
DECODER_NEXT = 5
DECODER_PREVIOUS = 6
WORD_COUPLING_UP = 7
WORD_COUPLING_DOWN = 8
BIT_COUPLING_UP = 9
BIT_COUPLING_DOWN = 10


@dataclass(frozen=True)
class Operation:
    kind: int
    address: int = 0
    word: int = 0
    background: int = 0
    element: int = 0


@functools.lru_cache(maxsize=None)
def march_schedule():
    """operations of each bank edge of a run, one tuple an edge"""
    edges = [()] * BIST_EDGES
    for background, zero in enumerate(BACKGROUND_WORDS):
        one = zero ^ WORD_MASK
        for element, start in enumerate(ELEMENT_STARTS):
            first = background * BACKGROUND_EDGES + start + 1
            for i in range(MEM_WORDS):
                address = MEM_WORDS - 1 - i if element in (3, 4) else i
                if element == 0:
                    edges[first + i] = (Operation(WRITE, address, zero, background, element),)
                elif element == 5:
                    edges[first + i] = (Operation(READ, address, zero, background, element),)
                else:
                    expected = zero if element in (1, 3) else one
                    edges[first + 2 * i] = (Operation(READ, address, expected, background, element),)
                    edges[first + 2 * i + 1] = (Operation(WRITE, address, expected ^ WORD_MASK, background, element),)
    return tuple(edges)


def fail_word(operation, mask):
    """BIST_FAIL of a failing read"""
    bank = (mask & -mask).bit_length() - 1
    return operation.address | operation.element << 9 | operation.background << 12 | bank << 13


@dataclass(frozen=True)
class BankFault:
    kind: int
    bank: int
    address: int
    bit: int


def check_fault(fault):
    """raise on a placement that the fault cannot have"""
    last = MEM_WORDS - 1
    impossible = {
        DECODER_NEXT: fault.address == last,
        DECODER_PREVIOUS: fault.address == 0,
        WORD_COUPLING_UP: fault.address == last,
        WORD_COUPLING_DOWN: fault.address == 0,
        BIT_COUPLING_UP: fault.bit == 31,
        BIT_COUPLING_DOWN: fault.bit == 0,
    }
    if not STUCK_AT_0 <= fault.kind <= BIT_COUPLING_DOWN:
        raise ValueError(f"unknown fault type in {fault}")
    if not (0 <= fault.bank < LINKS and 0 <= fault.address <= last and 0 <= fault.bit < 32):
        raise ValueError(f"fault outside the banks: {fault}")
    if impossible.get(fault.kind):
        raise ValueError(f"fault with no victim: {fault}")


class Banks:
    """the eight banks, with faults that act on every write and hold stuck bits from the start"""

    def __init__(self, faults=()):
        self.words = [[None] * MEM_WORDS for _ in range(LINKS)]
        # core edge of the last write of each word, set by the caller through now
        self.written = [[None] * MEM_WORDS for _ in range(LINKS)]
        self.now = 0
        self.faults = [dict() for _ in range(LINKS)]
        for fault in faults:
            check_fault(fault)
            self.faults[fault.bank].setdefault(fault.address, []).append(fault)

    def read(self, address):
        return tuple(words[address] for words in self.words)

    def write(self, address, values):
        for bank, value in enumerate(values):
            if self.faults[bank]:
                self.faulty_write(bank, address, value)
            else:
                self.words[bank][address] = value
                self.written[bank][address] = self.now

    def test_edge(self, operations):
        """one bank edge of a run in all banks: reads first, then writes; gives the failing banks and BIST_FAIL"""
        mask = 0
        record = 0
        for operation in operations:
            if operation.kind != READ:
                continue
            for bank, words in enumerate(self.words):
                word = words[operation.address]
                if word is None:
                    raise RuntimeError(f"the test reads unwritten word {operation.address} of bank {bank}")
                if word != operation.word:
                    mask |= 1 << bank
            if mask:
                record = fail_word(operation, mask)
        for operation in operations:
            if operation.kind == WRITE:
                self.write(operation.address, (operation.word,) * LINKS)
        return mask, record

    def forced(self, bank, address, word):
        if word is None:
            return None
        for fault in self.faults[bank].get(address, ()):
            if fault.kind == STUCK_AT_0:
                word &= ~(1 << fault.bit)
            elif fault.kind == STUCK_AT_1:
                word |= 1 << fault.bit
        return word

    def faulty_write(self, bank, address, value):
        targets = [address]
        for fault in self.faults[bank].get(address, ()):
            if fault.kind == DECODER_NEXT:
                targets.append(address + 1)
            elif fault.kind == DECODER_PREVIOUS:
                targets.append(address - 1)
        for target in targets:
            self.store(bank, target, value)

    def store(self, bank, address, value):
        words = self.words[bank]
        old = words[address]
        new = value
        victims = []
        # an unknown old word has no transition to fail or to couple
        if new is not None and old is not None:
            for fault in self.faults[bank].get(address, ()):
                bit = 1 << fault.bit
                if fault.kind == RISING_TRANSITION and not old & bit:
                    new &= ~bit
                elif fault.kind == FALLING_TRANSITION and old & bit:
                    new |= bit
            raised = ~old & new
            for fault in self.faults[bank].get(address, ()):
                bit = 1 << fault.bit
                if not raised & bit:
                    continue
                if fault.kind == WORD_COUPLING_UP:
                    victims.append((address + 1, bit))
                elif fault.kind == WORD_COUPLING_DOWN:
                    victims.append((address - 1, bit))
                elif fault.kind == BIT_COUPLING_UP:
                    new |= bit << 1
                elif fault.kind == BIT_COUPLING_DOWN:
                    new |= bit >> 1
        words[address] = self.forced(bank, address, new)
        self.written[bank][address] = self.now
        for victim, bit in victims:
            if words[victim] is not None:
                words[victim] = self.forced(bank, victim, words[victim] ^ bit)
                self.written[bank][victim] = self.now


def march(banks, schedule=None):
    """every bank edge of a run on its own: the failing reads as (bank edge, failing banks, BIST_FAIL)"""
    failures = []
    for edge, operations in enumerate(schedule or march_schedule()):
        mask, record = banks.test_edge(operations)
        if mask:
            failures.append((edge, mask, record))
    return failures


# stimulus and the testbench's axi master

@dataclass
class Cycle:
    core_rst_n: int = 1
    axi_rst_n: int = 1
    link_start: int = 0
    links: tuple = (0,) * LINKS


@dataclass
class WriteOp:
    t: int
    addr: int
    data: int
    strb: int = 0xF
    aw_off: int = 0
    w_off: int = 0
    b_off: int = 0


@dataclass
class ReadOp:
    t: int
    addr: int
    r_off: int = 0


class Master:
    """reactive axi4-lite master; outputs for axi edge j from the state after edge j-1"""

    def __init__(self, writes, reads):
        self.writes = writes
        self.reads = reads
        self.aw = self.w = self.b = self.ar = self.r = 0
        self.restarts = 0

    def drive(self, j, rst_n=1):
        out = dict(awvalid=0, awaddr=0, wvalid=0, wdata=0, wstrb=0, bready=0, arvalid=0, araddr=0, rready=0)
        if not rst_n:
            return out
        if self.aw < len(self.writes) and j >= self.writes[self.aw].t + self.writes[self.aw].aw_off:
            out["awvalid"] = 1
            out["awaddr"] = self.writes[self.aw].addr
        if self.w < len(self.writes) and j >= self.writes[self.w].t + self.writes[self.w].w_off:
            out["wvalid"] = 1
            out["wdata"] = self.writes[self.w].data
            out["wstrb"] = self.writes[self.w].strb
        if self.b < len(self.writes) and j >= self.writes[self.b].t + self.writes[self.b].b_off:
            out["bready"] = 1
        if self.ar < len(self.reads) and j >= self.reads[self.ar].t:
            out["arvalid"] = 1
            out["araddr"] = self.reads[self.ar].addr
        if self.r < len(self.reads) and j >= self.reads[self.r].t + self.reads[self.r].r_off:
            out["rready"] = 1
        return out

    def advance(self, hs, rst_n=1):
        self.aw += hs["aw"]
        self.w += hs["w"]
        self.b += hs["b"]
        self.ar += hs["ar"]
        self.r += hs["r"]
        # a transfer cut by an axi reset is issued again from its start
        if not rst_n:
            if (self.aw, self.w) != (self.b, self.b) or self.ar != self.r:
                self.restarts += 1
            self.aw = self.w = self.b
            self.ar = self.r

    def done(self):
        return (self.aw, self.w, self.b) == (len(self.writes),) * 3 and (self.ar, self.r) == (len(self.reads),) * 2


# block state

@dataclass
class AxiState:
    rst_q: int = 0
    regs: dict = field(default_factory=lambda: dict(REG_DEFAULTS))
    aw_full: int = 0
    aw_addr: int = 0
    w_full: int = 0
    w_data: int = 0
    w_strb: int = 0
    awready: int = 0
    wready: int = 0
    bvalid: int = 0
    bresp: int = 0
    arready: int = 0
    rvalid: int = 0
    rdata: int = 0
    rresp: int = 0
    commit_wait: int = 0
    commit_req: int = 0
    start_req: int = 0
    start_armed: int = 0
    spy_req: int = 0
    spy_freeze: int = 0
    spy_flight: int = 0
    spy_flight_target: tuple = None


@dataclass
class Crossing:
    r: int
    delay: int
    marker: int
    fill_valid: int
    words: list = field(default_factory=list)
    truncated: int = 0
    flushed: int = 0
    lost: int = 0
    word0_lost: int = 0
    pf_cfg: Config = None
    pair_cfg: Config = None
    spy_hit: int = 0


@dataclass
class CoreState:
    rst_q: int = 0
    rst_late: int = 0
    in_start_q: int = 0
    in_link_q: tuple = (0,) * LINKS
    wptr: int = 0
    exp_phase: int = 0
    synced: int = 0
    sync_error: int = 0
    restart: int = 0
    core_set: Config = Config()
    link_delay: int = 0
    pf_cfg: Config = Config()
    pair_cfg: Config = Config()
    commit_taken: int = 0
    commit_live: int = 0
    commit_ack: int = 0
    marker_pending: int = 0
    trig_valid: int = 0
    trig_word: int = 0
    trig_count: int = 0
    filled: int = 0
    read_address: int = 256
    start_answer: int = 0
    start_resp: int = 0
    bist_busy: int = 0
    bist_done: int = 0
    bist_fails: int = 0
    bist_fail_word: int = 0
    bist_start: int = 0
    bist_results: tuple = ()
    refill_from: int = None
    spy_answer: int = 0
    spy_resp: int = 0
    spy_on: int = 0
    frozen: int = 0
    spy_pointer: int = 0
    spy_number: int = 0
    spy_word: int = None
    spy_target: tuple = None
    spy_stale: int = 0


class PzrModel:
    """cycle model on core_clk; axi edges at even core edges"""

    def __init__(self, slots=4, faults=(), bank_faults=()):
        self.slots = slots
        self.faults = set(faults)
        self.bank_faults = tuple(bank_faults)

    def run(self, stim, writes, reads):
        self.master = Master(writes, reads)
        core = CoreState()
        axi = AxiState()
        banks = Banks(self.bank_faults)
        self.live_banks = banks
        schedule = march_schedule()
        flight = []
        current = None
        last_read = None
        clear_edge = None
        staging_log = []
        core_log = []
        pf_log = []
        pair_log = []
        self.trig = []
        self.trig_check = []
        self.axi_out = []
        self.axi_check = []
        self.words = []
        self.crossings = []
        self.events = []
        self.ports = []
        self.spy_addresses = []
        core_known = False
        axi_known = False

        for n, cyc in enumerate(stim):
            # the port reset registers are unknown before edge 0
            in_reset = not core.rst_q
            if n >= 1 and stim[n - 1].core_rst_n == 0:
                core_known = True
            banks.now = n
            staging = Config.from_registers(axi.regs)
            staging_log.append(staging)
            req_seen = axi.commit_req
            # the core sees a START only while an address handshake since the last core reset arms it, and a reset
            # disarms it at every axi edge from the first one in reset up to the one at which the core runs again
            start_seen = axi.start_req and axi.start_armed
            self.spy_view = axi
            nxt = replace(core)

            # axi edge
            axi_next = None
            if n % 2 == 0:
                j = n // 2
                if j >= 1 and stim[n - 2].axi_rst_n == 0:
                    axi_known = True
                drive = self.master.drive(j, cyc.axi_rst_n)
                axi_next, hs, write_event = self.axi_edge(axi, core, drive, cyc.axi_rst_n, j)
                axi_resets = not axi.rst_q
                if write_event == "status_clear":
                    clear_edge = n + 1
                self.master.advance(hs, cyc.axi_rst_n)

            # port registers
            nxt.rst_q = cyc.core_rst_n
            nxt.rst_late = core.rst_q
            nxt.in_start_q = cyc.link_start
            nxt.in_link_q = cyc.links

            # a run owns both ports from its first bank edge to the last, a reset edge included
            bank_edge = n - core.bist_start - BIST_FIRST_EDGE
            testing = core.bist_busy and 0 <= bank_edge < BIST_EDGES
            # the spy owns them from F0 to U0 - 1, one edge behind frozen
            spying = core.frozen
            if testing:
                operations = schedule[bank_edge]
                failed, record = banks.test_edge(operations)
                if failed:
                    nxt.bist_results = core.bist_results + ((n + 3, failed, record),)
                write = [op.address for op in operations if op.kind == WRITE]
                read = [op.address for op in operations if op.kind == READ]
                ports = (write[0] if write else None, read[0] if read else None)
            elif spying:
                if "spy_port_a_writes" in self.faults:
                    banks.write(core.wptr, core.in_link_q)
                ports = (None, self.spy_read(n, core, nxt, banks))
            else:
                banks.write(core.wptr, core.in_link_q)
                ports = (core.wptr, self.port_b_address(core))
            self.read_address_step(core, nxt, in_reset)

            if in_reset:
                nxt.wptr = 0
                nxt.exp_phase = 0
                nxt.synced = 0
                nxt.sync_error = 0
                nxt.restart = 0
                nxt.core_set = Config()
                nxt.link_delay = 0
                nxt.pf_cfg = Config()
                nxt.pair_cfg = Config()
                nxt.commit_taken = 0
                nxt.commit_live = 0
                nxt.marker_pending = 0
                nxt.commit_ack = req_seen
                nxt.trig_valid = 0
                nxt.trig_word = 0
                nxt.trig_count = 0
                nxt.filled = 0
                self.unit_reset(n, core, nxt, start_seen)
                for c in flight:
                    if c.marker:
                        self.events.append(("marker_lost_reset", n, c.r))
                flight = []
                current = None
                last_read = None
            else:
                self.core_edge(n, core, nxt, staging, staging_log, req_seen, clear_edge)
                boundary, realign, tracking, marker_now = self.edge_info

                # realign invalidates every crossing in the pipeline
                moved = False
                if realign:
                    for c in flight:
                        if c.r < n <= c.r + LATENCY:
                            c.flushed = 1
                            if n <= c.r + 2:
                                c.truncated = 1
                                if c.marker and "marker_stays" not in self.faults:
                                    c.marker = 0
                                    moved = True
                                    self.events.append(("marker_moved", n, c.r))

                # port b read at a boundary
                if boundary:
                    for c in flight:
                        if n <= c.r + 2:
                            c.truncated = 1
                    # the banks hold the test's words once a run has handed them back
                    if core.refill_from is not None and n >= core.refill_from:
                        nxt.refill_from = None
                        if "no_refill" not in self.faults:
                            nxt.restart = n
                            self.events.append(("refill", n))
                    if tracking:
                        delay = nxt.link_delay
                    elif marker_now:
                        delay = core.core_set.delay
                        if delay != core.link_delay:
                            nxt.restart = n
                            self.events.append(("delay_restart", n, delay))
                        nxt.link_delay = delay
                    else:
                        delay = core.link_delay
                    fill_valid = int(n - 3 * (delay + 1) >= nxt.restart)
                    current = Crossing(r=n, delay=delay, marker=int(marker_now or moved), fill_valid=fill_valid)
                    flight.append(current)
                    if marker_now:
                        self.events.append(("marker", n))

                # s1 tag takes the word read at the previous edge
                # STATUS.filled stays 1 for a crossing that loses only a later word to a run or the spy. The
                # fault clears it for a crossing with any word that the spy takes, known from frozen and the freeze.
                if last_read is not None and n == last_read.r + 1 and "spy_filled_any_word" in self.faults:
                    last_read.spy_hit |= core.frozen or core.spy_on
                nxt.filled = int(last_read is not None and last_read.fill_valid and not last_read.word0_lost
                                 and not last_read.spy_hit and not realign)
                last_read = None
                if current is not None and current.r <= n <= current.r + 2:
                    address = (core.wptr - 3 * (current.delay + 1)) % MEM_WORDS
                    current.words.append(banks.read(address))
                    if testing or (spying and "spy_no_invalid" not in self.faults):
                        current.lost = 1
                        if n == current.r:
                            current.word0_lost = 1
                        if spying and "spy_filled_any_word" in self.faults:
                            current.spy_hit = 1
                    elif not spying:
                        ports = (ports[0], address)
                    last_read = current

                # unit copies load as the marked crossing passes
                if "early_copies" not in self.faults:
                    for c in flight:
                        if c.marker and n == c.r + 2:
                            nxt.pf_cfg = core.core_set
                        if c.marker and n == c.r + 9:
                            nxt.pair_cfg = core.core_set

                # output registers
                nxt.trig_valid = 0
                nxt.trig_word = 0
                for c in [c for c in flight if c.r + LATENCY == n]:
                    if c.truncated:
                        continue
                    if c.fill_valid and not c.flushed and not c.lost:
                        self.emit(c, n, nxt, core, (staging_log, core_log, pf_log, pair_log))
                    if c.marker:
                        if req_seen and core.commit_live:
                            nxt.commit_ack = 1
                        elif req_seen:
                            self.events.append(("marker_unanswered", n))
                        nxt.commit_taken = 0
                        self.events.append(("marker_done", n))
                flight = [c for c in flight if c.r + LATENCY > n]
                if not tracking and core.commit_ack and not req_seen:
                    nxt.commit_ack = 0

                self.unit_edge(n, core, nxt, start_seen)

            if axi_next is not None and axi_resets and "axi_reset_clears_result" in self.faults:
                nxt.bist_fails = nxt.bist_fail_word = 0
            if axi_next is not None and axi_resets and "spy_axi_reset_release" in self.faults and nxt.spy_on:
                nxt.spy_on = 0
                nxt.refill_from = n + 2
            if axi_next is not None and axi_resets and "needs_core_axi_reset_core" in self.faults:
                nxt.core_set = replace(nxt.core_set, needs_core=0)
                nxt.pair_cfg = replace(nxt.pair_cfg, needs_core=0)
            self.ports.append(ports)
            self.spy_addresses.append(axi.regs[REG_SPY_ADDRESS] if axi_next is None else axi_next.regs[REG_SPY_ADDRESS])
            core_log.append(nxt.core_set)
            pf_log.append(nxt.pf_cfg)
            pair_log.append(nxt.pair_cfg)
            self.trig.append((nxt.trig_valid, nxt.trig_word))
            self.trig_check.append(int(core_known))
            if axi_next is not None:
                self.axi_out.append(axi_next)
                self.axi_check.append(int(axi_known))
                axi = axi_next
            core = nxt

        self.final_core = core
        self.final_axi = axi
        self.banks = banks
        return self

    def port_b_address(self, core):
        """port b before the crossing read of the edge is known: the read address register until synchronized"""
        if core.synced and "read_address_unreset" not in self.faults:
            return (core.wptr - 3 * (core.link_delay + 1)) % MEM_WORDS
        return core.read_address

    def read_address_step(self, core, nxt, in_reset):
        # without its reset value the register keeps loading the next address, 3(d + 1) words behind the writes
        if "read_address_unreset" in self.faults:
            nxt.read_address = (core.wptr + 1 - 3 * (core.link_delay + 1)) % MEM_WORDS
        elif in_reset:
            nxt.read_address = 256
        else:
            nxt.read_address = (core.read_address + 1) % MEM_WORDS

    def start_request(self, n, core, nxt, start_seen, in_reset):
        """the answer to a START, given at the first core edge that sees the request"""
        if not start_seen or core.start_answer:
            nxt.start_answer = int(start_seen and core.start_answer)
            return False
        busy = core.bist_busy and "restart_when_busy" not in self.faults
        if busy and n == core.bist_start + BIST_DONE:
            raise ModelAmbiguity(f"START answered at the done edge {n}")
        frozen = core.spy_on and "spy_start_when_frozen" not in self.faults
        taken = not busy and not frozen and (not in_reset or "start_in_reset_okay" in self.faults)
        nxt.start_answer = 1
        nxt.start_resp = OKAY if taken else SLVERR
        self.events.append(("start", n, nxt.start_resp))
        return taken and not in_reset

    def unit_reset(self, n, core, nxt, start_seen):
        if core.bist_busy:
            self.events.append(("bist_abort", n))
        nxt.bist_busy = nxt.bist_done = nxt.bist_fails = nxt.bist_fail_word = 0
        nxt.bist_results = ()
        nxt.refill_from = None
        self.start_request(n, core, nxt, start_seen, True)
        if core.spy_on:
            self.events.append(("spy_reset", n))
        nxt.spy_on = nxt.frozen = nxt.spy_pointer = nxt.spy_number = 0
        self.spy_request(n, core, nxt, True)

    def unit_edge(self, n, core, nxt, start_seen):
        if core.bist_busy:
            for edge, failed, record in core.bist_results:
                if edge == n:
                    if not nxt.bist_fails:
                        nxt.bist_fail_word = record
                    nxt.bist_fails |= failed
            nxt.bist_results = tuple(result for result in nxt.bist_results if result[0] > n)
            if n == core.bist_start + BIST_DONE:
                nxt.bist_busy = 0
                nxt.bist_done = 1
                self.events.append(("bist_done", n))
        if self.start_request(n, core, nxt, start_seen, False):
            nxt.bist_busy = 1
            nxt.bist_done = nxt.bist_fails = nxt.bist_fail_word = 0
            nxt.bist_results = ()
            nxt.bist_start = n
            nxt.refill_from = n + BIST_FIRST_EDGE + BIST_EDGES
            self.events.append(("bist_start", n))
            if core.spy_stale:
                # a fail bit that a spy read set stays up into the run, as a failure at element 0, address 0
                bank = (core.spy_stale & -core.spy_stale).bit_length() - 1
                nxt.bist_results = ((n + 3, core.spy_stale, bank << 13),)
                nxt.spy_stale = 0

        # the spy: frozen follows the freeze one edge later, and the edge after the freeze captures port A's word
        nxt.frozen = core.spy_on
        if core.spy_on and not core.frozen:
            tracking, phase, syncing = self.phase_info
            nxt.spy_pointer = core.wptr
            if "spy_pointer_early" in self.faults:
                nxt.spy_pointer = (core.wptr - 1) % MEM_WORDS
            # the word sampled with the first link_start is word 0, every word before it has no number
            unnumbered = tracking and (not syncing or "spy_number_at_sync" in self.faults)
            nxt.spy_number = UNSYNCED_NUMBER if unnumbered and "spy_number_unsynced" not in self.faults else phase
        self.spy_request(n, core, nxt, False)

    def spy_request(self, n, core, nxt, in_reset):
        """the answer to a write of SPY_CONTROL, given at the first core edge that sees it"""
        axi = self.spy_view
        seen = axi.spy_req and (axi.start_armed or "spy_unarmed" in self.faults)
        if not seen or core.spy_answer:
            nxt.spy_answer = int(seen and core.spy_answer)
            return
        freeze = axi.spy_freeze
        resp = OKAY
        if in_reset:
            if "spy_reset_release_okay" not in self.faults or freeze:
                resp = SLVERR
        elif freeze and core.spy_on:
            if axi.spy_flight and "spy_freeze_waits" in self.faults:
                nxt.spy_answer = 0
                return
        elif freeze and core.bist_busy and "spy_freeze_when_busy" not in self.faults:
            resp = SLVERR
        elif freeze:
            nxt.spy_on = 1
            self.events.append(("spy_freeze", n))
        elif core.spy_on:
            # a release waits for a SPY_DATA read in flight, which must find the banks still frozen at its answer
            if axi.spy_flight and "spy_release_in_flight" not in self.faults:
                nxt.spy_answer = 0
                self.events.append(("spy_wait", n))
                return
            nxt.spy_on = 0
            if "spy_no_refill" not in self.faults:
                nxt.refill_from = n if "spy_refill_at_release" in self.faults else n + 2
            self.events.append(("spy_release", n))
        nxt.spy_answer = 1
        nxt.spy_resp = resp
        self.events.append(("spy", n, resp, freeze))

    def spy_read(self, n, core, nxt, banks):
        """port B of the bank named in SPY_ADDRESS, as it stood two edges back; gives the word address"""
        address = self.spy_addresses[n - 2]
        bank = address >> 12 & 7
        word = address & (MEM_WORDS - 1)
        nxt.spy_word = banks.words[bank][word]
        nxt.spy_target = (bank, word, banks.written[bank][word])
        if "spy_arms_comparison" in self.faults and nxt.spy_word:
            nxt.spy_stale = core.spy_stale | 1 << bank
        return word

    def core_edge(self, n, core, nxt, staging, staging_log, req_seen, clear_edge):
        nxt.wptr = (core.wptr + 1) % MEM_WORDS
        cur_phase = 0 if core.in_start_q else core.exp_phase
        nxt.exp_phase = (cur_phase + 1) % 3
        tracking = not core.synced
        boundary = False
        realign = False
        sync_set = False
        marker_now = False
        if tracking:
            if core.in_start_q:
                boundary = True
                nxt.synced = 1
                nxt.restart = n
                self.events.append(("sync", n))
        else:
            boundary = cur_phase == 0
            if core.in_start_q and core.exp_phase != 0:
                sync_set = True
                self.events.append(("realign", n))
                if "no_realign" not in self.faults:
                    realign = True
                    nxt.restart = n
            if not core.in_start_q and core.exp_phase == 0:
                sync_set = True
                self.events.append(("missing", n))

        # sticky status, a new set wins over the clear
        if sync_set:
            nxt.sync_error = 1
            if clear_edge == n:
                self.events.append(("set_on_clear", n))
        elif clear_edge == n:
            nxt.sync_error = 0

        if tracking:
            implied = staging
            if "needs_core_no_implied" in self.faults:
                implied = replace(staging, needs_core=core.core_set.needs_core)
            if "stale_after_reset" not in self.faults:
                nxt.core_set = implied
                nxt.link_delay = staging.delay
                nxt.pf_cfg = implied
                nxt.pair_cfg = implied
            nxt.commit_ack = req_seen
            nxt.commit_taken = 0
            nxt.commit_live = 0
            nxt.marker_pending = 0
            if boundary and n >= 1 and staging_log[n - 1] != staging:
                raise ModelAmbiguity(f"staging changes at the sync edge {n}")
        else:
            if boundary and core.marker_pending:
                marker_now = True
                nxt.marker_pending = 0
            # the answer goes only to a request that stayed up since it was taken
            if not req_seen and "no_commit_live" not in self.faults:
                nxt.commit_live = 0
            if boundary and req_seen and not core.commit_taken and not core.commit_ack:
                nxt.core_set = staging
                nxt.commit_taken = 1
                nxt.commit_live = 1
                nxt.marker_pending = 1
                self.events.append(("commit_taken", n))
                if "early_copies" in self.faults:
                    nxt.pf_cfg = staging
                    nxt.pair_cfg = staging
        self.edge_info = (boundary, realign, tracking, marker_now)
        self.phase_info = (tracking, cur_phase, tracking and core.in_start_q)

    def emit(self, c, n, nxt, core, logs):
        staging_log, core_log, pf_log, pair_log = logs
        if any(word is None for group in c.words for word in group):
            if not self.faults:
                raise RuntimeError(f"valid crossing read at {c.r} uses unwritten bank words")
            # a faulty design may emit what the banks hold; any value stands for it
            c.words = [tuple(word or 0 for word in group) for group in c.words]
        pf = pf_log[c.r + 2]
        pair = pair_log[c.r + 9]
        if not self.faults and (pf_log[c.r + 3] != pf or pf_log[c.r + 4] != pf):
            raise ModelAmbiguity(f"peak finder copy changes under the crossing read at {c.r}")
        if not self.faults and (pair_log[c.r + 10] != pair or pair_log[c.r + 11] != pair):
            raise ModelAmbiguity(f"pairing copy changes under the crossing read at {c.r}")
        cfg = replace(pf, tolerance=pair.tolerance, margin=pair.margin, core_cut=pair.core_cut,
                      link_mask=self.crossing_mask(c, pf_log), needs_core=self.crossing_needs_core(c, logs))
        x, y = unpack_crossing(c.words)
        nxt.trig_valid = 1
        gate = next((fault[len("gate_"):] for fault in self.faults if fault.startswith("gate_")), "core")
        nxt.trig_word = trigger_word(x, y, cfg, self.slots, "plain_minimum" in self.faults, gate)
        self.crossings.append((x, y, cfg))
        nxt.trig_count = (core.trig_count + 1) & 0xFFFFFFFF
        self.words.append((n, c.r - 1 - 3 * (c.delay + 1), c.delay))

    def crossing_mask(self, c, pf_log):
        """the mask of the crossing read at c.r, or the one that a design with the fault would use"""
        mask = pf_log[c.r + 2].link_mask
        if "mask_ignored" in self.faults:
            return 0
        if "mask_early" in self.faults:
            return pf_log[c.r + 5].link_mask
        if "mask_late" in self.faults:
            return pf_log[c.r - 1].link_mask
        if "mask_rotate" in self.faults:
            return (mask << 1 | mask >> 7) & 0xFF
        for fault in self.faults:
            if fault.startswith("mask_xor_"):
                step = int(fault[len("mask_xor_"):])
                return sum(1 << (link ^ step) for link in range(LINKS) if mask >> link & 1)
        return mask

    def crossing_needs_core(self, c, logs):
        """needs_core of the crossing read at c.r, or the one that a design with the fault would use"""
        staging_log, core_log, pf_log, pair_log = logs
        if "needs_core_ignored" in self.faults:
            return 0
        if "needs_core_late" in self.faults:
            return pair_log[c.r + 6].needs_core
        if "needs_core_core_set" in self.faults:
            return core_log[c.r + 11].needs_core
        if "needs_core_staging" in self.faults:
            return staging_log[c.r + 12].needs_core
        return pair_log[c.r + 9].needs_core

    def read_value(self, axi, core, index):
        regs = axi.regs
        if index == REG_CONTROL:
            return 0, OKAY
        if index == REG_MARGIN and "needs_core_unread" in self.faults:
            return regs[index] & 0x7FF, OKAY
        if index in REG_MASKS:
            return regs[index], OKAY
        if index == REG_STATUS:
            value = core.sync_error | core.synced << 1 | core.filled << 2 | axi.commit_req << 3
            return value, OKAY
        if index == REG_TRIG_COUNT:
            return core.trig_count, OKAY
        if index == REG_BIST_CONTROL:
            return 0, OKAY
        if index == REG_BIST_STATUS:
            value = core.bist_busy | core.bist_done << 1 | int(core.bist_fails != 0) << 2 | core.bist_fails << 8
            return value, OKAY
        if index == REG_BIST_FAIL:
            return core.bist_fail_word, OKAY
        if index == REG_SPY_CONTROL:
            # the pointer and word number show only while frozen
            return (core.frozen | core.spy_number << 4 | core.spy_pointer << 8) if core.frozen else 0, OKAY
        return 0, SLVERR

    def spy_data(self, axi, core, j):
        """the answer to a SPY_DATA read handshaken at the axi edge before j"""
        frozen = core.frozen or "spy_data_frozen_once" in self.faults
        if not frozen:
            return 0, SLVERR
        bank, word, written = core.spy_target
        if "spy_address_at_read" in self.faults:
            # the selection follows a write performed at the read's handshake
            address = axi.regs[REG_SPY_ADDRESS]
            return self.live_banks.words[address >> 12 & 7][address & (MEM_WORDS - 1)] or 0, OKAY
        if self.faults:
            return core.spy_word or 0, OKAY
        if (bank, word) != axi.spy_flight_target:
            raise RuntimeError(f"the SPY_DATA read answered at axi edge {j} took bank {bank}, word {word}, "
                               f"not the address {axi.spy_flight_target} of its handshake")
        # the first two edges of a stimulus write where the block left its pointer, which the model cannot know
        if written is None or written < 2:
            raise RuntimeError(f"SPY_DATA read at axi edge {j} of bank {bank}, word {word}, which the stimulus "
                               f"did not write")
        # the words that a wrong bank or one wrong address bit would have given
        words = self.live_banks.words
        others = tuple(words[other][word] for other in range(LINKS) if other != bank)
        others += tuple(words[bank][word ^ 1 << bit] for bit in range(9))
        others += tuple(words[bank ^ 1 << bit][word] for bit in range(3))
        self.events.append(("spy_data", j - 1, bank, word, core.spy_word, others))
        return core.spy_word, OKAY

    def axi_edge(self, axi, core, drive, rst_n, j):
        nxt = replace(axi, regs=dict(axi.regs))
        hs = dict(aw=0, w=0, b=0, ar=0, r=0)
        event = None
        nxt.rst_q = rst_n
        if not axi.rst_q:
            nxt.regs = dict(REG_DEFAULTS) if "stale_axi_reset" not in self.faults else dict(axi.regs)
            if "needs_core_kept_axi_reset" in self.faults:
                nxt.regs[REG_MARGIN] |= axi.regs[REG_MARGIN] & 0x800
            nxt.aw_full = nxt.w_full = 0
            nxt.aw_addr = nxt.w_data = nxt.w_strb = 0
            nxt.awready = nxt.wready = nxt.bvalid = nxt.arready = nxt.rvalid = 0
            nxt.bresp = nxt.rresp = nxt.rdata = 0
            nxt.commit_wait = nxt.commit_req = nxt.start_req = nxt.start_armed = 0
            nxt.spy_req = nxt.spy_freeze = nxt.spy_flight = 0
            nxt.spy_flight_target = None
            if "spy_address_kept_axi_reset" in self.faults:
                nxt.regs[REG_SPY_ADDRESS] = axi.regs[REG_SPY_ADDRESS]
            for key in ("awvalid", "wvalid", "arvalid"):
                if drive[key]:
                    self.events.append(("valid_in_reset", j, key))
            return nxt, hs, event
        run = rst_n and axi.rst_q
        hs["aw"] = drive["awvalid"] and axi.awready
        hs["w"] = drive["wvalid"] and axi.wready
        hs["b"] = drive["bready"] and axi.bvalid
        hs["ar"] = drive["arvalid"] and axi.arready
        hs["r"] = drive["rready"] and axi.rvalid
        if not rst_n and any(hs.values()):
            self.events.append(("handshake_as_reset_starts", j))
        do_write = axi.aw_full and axi.w_full
        # a SPY_DATA read handshaken while frozen is answered an edge later, and a write of SPY_ADDRESS waits for it
        spy_data_read = hs["ar"] and (drive["araddr"] >> 2) & 0x3F == REG_SPY_DATA and core.frozen
        if do_write and spy_data_read and (axi.aw_addr >> 2) & 0x3F == REG_SPY_ADDRESS:
            if "spy_address_at_read" not in self.faults:
                do_write = False
                self.events.append(("spy_address_held", j))
        commit = False
        start = False
        spy = False
        ack_seen = core.commit_ack
        if do_write:
            index = (axi.aw_addr >> 2) & 0x3F
            self.events.append(("do_write", j, axi.aw_addr, axi.w_data, axi.w_strb))
            resp = OKAY
            if index == REG_CONTROL:
                commit = bool(axi.w_strb & 1 and axi.w_data & 1)
            elif index == REG_BIST_CONTROL:
                start = bool(axi.w_strb & 1 and axi.w_data & 1)
            elif index == REG_SPY_CONTROL:
                spy = bool(axi.w_strb & 1)
                resp = OKAY if spy else SLVERR
                nxt.spy_freeze = axi.w_data & 1 if spy else axi.spy_freeze
            elif index in REG_MASKS:
                old = axi.regs[index]
                new = old
                for b in range(4):
                    if axi.w_strb >> b & 1:
                        new = (new & ~(0xFF << 8 * b)) | (axi.w_data & (0xFF << 8 * b))
                if index == REG_MARGIN and "needs_core_wrong_lane" in self.faults:
                    new = (new & ~0x800) | ((axi.w_data if axi.w_strb & 1 else old) & 0x800)
                nxt.regs[index] = new & REG_MASKS[index]
            elif index == REG_STATUS:
                if axi.w_strb & 1 and axi.w_data & 1:
                    event = "status_clear"
            else:
                resp = SLVERR
            if not commit and not start and not spy:
                nxt.bresp = resp
        release = axi.commit_wait and ack_seen
        if release:
            nxt.bresp = OKAY
            self.events.append(("release", j))
        # a request that a core reset has disarmed is answered here, since the core no longer sees it
        answer = axi.start_req and (core.start_answer or not axi.start_armed)
        if answer:
            nxt.bresp = core.start_resp if core.start_answer else SLVERR
            self.events.append(("start_resp", j, nxt.bresp))
        spy_armed = axi.start_armed or "spy_unarmed" in self.faults
        spy_answer = axi.spy_req and (core.spy_answer or not spy_armed)
        if spy_answer:
            nxt.bresp = core.spy_resp if core.spy_answer else SLVERR
            self.events.append(("spy_resp", j, nxt.bresp, axi.spy_freeze))
        if hs["aw"]:
            nxt.aw_addr = drive["awaddr"]
        if hs["w"]:
            nxt.w_data = drive["wdata"]
            nxt.w_strb = drive["wstrb"]
        nxt.aw_full = int((axi.aw_full or hs["aw"]) and not do_write)
        nxt.w_full = int((axi.w_full or hs["w"]) and not do_write)
        # both valids drop with the readies at the edge that samples the reset
        valid_run = run or "late_valids_axi_reset" in self.faults
        plain_write = do_write and not commit and not start and not spy
        nxt.bvalid = int(valid_run and ((axi.bvalid and not hs["b"]) or plain_write or release or answer or spy_answer))
        nxt.commit_wait = int((axi.commit_wait and not ack_seen) or (do_write and commit))
        nxt.commit_req = int((axi.commit_req and not release) or (do_write and commit))
        nxt.start_req = int((axi.start_req and not answer) or (do_write and start))
        nxt.spy_req = int((axi.spy_req and not spy_answer) or (do_write and spy))
        # A one-cycle core reset sampled at an axi edge shows in rst_q between two axi edges only, so rst_late, one
        # core edge later, disarms too. An address handshake at the edge that sees rst_late alone is after the reset.
        held_armed = axi.start_armed and (core.rst_late or "short_reset_armed" in self.faults)
        nxt.start_armed = int(core.rst_q and (held_armed or hs["aw"]))
        if do_write and commit:
            self.events.append(("commit_req", j))
        if do_write and start:
            self.events.append(("start_req", j))
        if do_write and spy:
            self.events.append(("spy_req", j, nxt.spy_freeze))
        held = nxt.bvalid or nxt.commit_wait or nxt.start_req or nxt.spy_req
        nxt.awready = int(run and not nxt.aw_full and not held)
        nxt.wready = int(run and not nxt.w_full and not held)
        # a SPY_DATA read is answered one edge after its handshake, from the read registers
        nxt.spy_flight = int(spy_data_read)
        if spy_data_read:
            address = axi.regs[REG_SPY_ADDRESS]
            nxt.spy_flight_target = (address >> 12 & 7, address & (MEM_WORDS - 1))
        if axi.spy_flight:
            value, resp = self.spy_data(axi, core, j)
            nxt.rdata = value
            nxt.rresp = resp
            self.events.append(("read", j - 1, 4 * REG_SPY_DATA, value, resp))
        elif hs["ar"] and not spy_data_read:
            value, resp = self.read_value(axi, core, (drive["araddr"] >> 2) & 0x3F)
            nxt.rdata = value
            nxt.rresp = resp
            self.events.append(("read", j, drive["araddr"], value, resp))
        nxt.rvalid = int(valid_run and ((axi.rvalid and not hs["r"]) or (hs["ar"] and not spy_data_read)
                                        or axi.spy_flight))
        nxt.arready = int(run and not nxt.rvalid and not nxt.spy_flight)
        if hs["b"]:
            self.events.append(("bresp", j, axi.bresp))
        return nxt, hs, event
