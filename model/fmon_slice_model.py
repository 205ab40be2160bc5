"""Cycle-exact reference model of the fmon_slice partition.

Public API (import with ``from fmon_slice_model import ...``):

``Packet``          builds one Ethernet frame (TCP over IPv4 or IPv6, or a deliberately broken one).
``beats()``         cuts a frame into 32-byte ingress beats (tdata, tkeep, tlast).
``parse()``         classifies one frame and checks its TCP checksum (a ``Parsed``).
``flow_key()``      the 37-byte hash key of a flow, ``flow_hash()`` its (set, tag).
``FlowTable``       the ways of one slice with their compare-and-update and sweep rules.
``Cycle``           the values at the slice's input pins in one clock cycle.
``SliceModel``      ``run(cycles)`` turns a list of ``Cycle`` into a list of ``Expect``, one per cycle.
``AmbiguousCase``   raised when a stimulus depends on a detail that the interface leaves open.

Cycle t of a stimulus is the clock period whose closing edge samples ``cycles[t]``; ``Expect[t]`` is what the
output pins show during that same period. Nothing is predicted before a reset has acted.
"""

import itertools
import zlib
from dataclasses import dataclass, field

SETS = 128
WAYS = 8
LATENCY = 10
BEAT_BYTES = 32
CREDIT_MAX = 63

EVENTS = ("packet", "in_order", "syn", "evict", "closed", "behind", "ahead", "untracked", "not_tcp", "gap",
          "no_credit", "bad_checksum")
EVENT_BIT = {name: 1 << index for index, name in enumerate(EVENTS)}

FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10

TPIDS = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD

# a clear that starts in cycle S covers slots S to S + 127; slot S + 128 is free; later slots see an empty table
CLEAR_CYCLES = 128
EXPIRED_WINDOW = 5
# a sweep served in slot u pulses event_expired at the pins in cycle u + 3
EXPIRED_DELAY = 3


class AmbiguousCase(Exception):
    """The outcome of this stimulus is not fixed by the interface; change the stimulus."""


def be16(value):
    return (value & 0xFFFF).to_bytes(2, "big")


def be32(value):
    return (value & 0xFFFFFFFF).to_bytes(4, "big")


def ones_complement_sum(data, total=0):
    if len(data) % 2:
        data = bytes(data) + b"\0"
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def serial_before(a, b, bits):
    """True when a lies strictly before b in serial-number arithmetic of the given width."""
    return (a - b) % (1 << bits) >= 1 << (bits - 1)


# frames

class Packet:
    """One Ethernet frame. Defaults give a well-formed TCP/IPv4 segment with a good checksum.

    Addresses are bytes (4 for IPv4, 16 for IPv6). The options that break a header on purpose are ``ihl``,
    ``data_offset``, ``version_field``, ``total_length``, ``payload_length``, ``protocol``, ``next_header``,
    ``extension``, ``more_fragments``, ``fragment_offset``, ``dont_fragment``, ``ethertype``, ``bad_checksum``, ``checksum``,
    ``pad_to``/``pad_bytes`` (Ethernet padding after the IP packet) and ``truncate`` (cut the frame).
    """

    def __init__(self, version=4, src=None, dst=None, sport=1024, dport=80, seq=0, ack=0, flags=ACK,
                 payload=b"", vlans=(), ihl=5, data_offset=5, protocol=6, next_header=6, extension=None,
                 more_fragments=False, fragment_offset=0, dont_fragment=False, total_length=None, payload_length=None,
                 version_field=None, ethertype=None, bad_checksum=False, checksum=None, pad_to=0,
                 pad_bytes=None, truncate=None, window=0xFFFF, mac=(b"\x02\x00\x00\x00\x00\x01",
                                                                  b"\x02\x00\x00\x00\x00\x02")):
        self.version = version
        self.src = src if src is not None else (bytes([10, 0, 0, 1]) if version == 4 else bytes(15) + b"\x01")
        self.dst = dst if dst is not None else (bytes([10, 0, 0, 2]) if version == 4 else bytes(15) + b"\x02")
        self.sport = sport
        self.dport = dport
        self.seq = seq & 0xFFFFFFFF
        self.ack = ack
        self.flags = flags
        self.payload = bytes(payload)
        self.vlans = list(vlans)
        self.ihl = ihl
        self.data_offset = data_offset
        self.protocol = protocol
        self.next_header = next_header
        self.extension = extension
        self.more_fragments = more_fragments
        self.fragment_offset = fragment_offset
        self.dont_fragment = dont_fragment
        self.total_length = total_length
        self.payload_length = payload_length
        self.version_field = version_field
        self.ethertype = ethertype
        self.bad_checksum = bad_checksum
        self.checksum = checksum
        self.pad_to = pad_to
        self.pad_bytes = pad_bytes
        self.truncate = truncate
        self.window = window
        self.mac = mac

    def _tcp(self, checksum):
        options = bytes([1] * max(0, (self.data_offset - 5) * 4))
        return (be16(self.sport) + be16(self.dport) + be32(self.seq) + be32(self.ack)
                + bytes([(self.data_offset & 15) << 4, self.flags & 0xFF]) + be16(self.window)
                + be16(checksum) + be16(0) + options + self.payload)

    def _frame(self, checksum):
        ethernet = self.mac[0] + self.mac[1]
        for tpid, vid in self.vlans:
            ethernet += be16(tpid) + be16(vid)
        if self.version == 4:
            ethernet += be16(self.ethertype if self.ethertype is not None else ETHERTYPE_IPV4)
            segment = self._tcp(checksum)
            header_bytes = max(self.ihl, 0) * 4
            header_bytes = max(header_bytes, 20)
            total = self.total_length if self.total_length is not None else header_bytes + len(segment)
            version = self.version_field if self.version_field is not None else 4
            fragment = ((0x4000 if self.dont_fragment else 0) | (0x2000 if self.more_fragments else 0)
                        | (self.fragment_offset & 0x1FFF))
            header = (bytes([(version << 4) | (self.ihl & 15), 0]) + be16(total) + be16(0x1234) + be16(fragment)
                      + bytes([64, self.protocol]) + be16(0) + self.src + self.dst)
            header += bytes([1] * (header_bytes - len(header)))
            header_sum = ones_complement_sum(header)
            header = header[:10] + be16(~header_sum) + header[12:]
            return ethernet + header + segment
        ethernet += be16(self.ethertype if self.ethertype is not None else ETHERTYPE_IPV6)
        segment = self._tcp(checksum)
        next_header = self.next_header
        extension = b""
        if self.extension is not None:
            extension = bytes([self.next_header, 0]) + bytes(6)
            next_header = self.extension
        length = self.payload_length if self.payload_length is not None else len(extension) + len(segment)
        version = self.version_field if self.version_field is not None else 6
        header = (bytes([version << 4, 0, 0, 0]) + be16(length) + bytes([next_header, 64]) + self.src + self.dst)
        return ethernet + header + extension + segment

    def frame(self):
        """The frame as bytes, checksum filled in, padded and truncated as asked."""
        frame = self._frame(0)
        if self.checksum is not None:
            value = self.checksum
        else:
            info = parse(frame)
            if info.ip_end is not None and info.tcp_start is not None:
                total = _segment_sum(frame, info)
                value = ~total & 0xFFFF
            else:
                value = 0
            if self.bad_checksum:
                value ^= 0x0100
        frame = self._frame(value)
        if len(frame) < self.pad_to:
            fill = self.pad_bytes if self.pad_bytes is not None else bytes(self.pad_to - len(frame))
            frame += bytes(fill[:self.pad_to - len(frame)]).ljust(self.pad_to - len(frame), b"\0")
        if self.truncate is not None:
            frame = frame[:self.truncate]
        return frame


def beats(frame, filler=None):
    """Cut a frame into beats: a list of (tdata, tkeep, tlast). ``filler`` gives the bytes beyond tkeep."""
    result = []
    count = max(1, (len(frame) + BEAT_BYTES - 1) // BEAT_BYTES)
    for index in range(count):
        chunk = frame[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        tail = BEAT_BYTES - len(chunk)
        if tail:
            chunk = chunk + (bytes(filler[:tail]) if filler is not None else bytes(tail))
        result.append((int.from_bytes(chunk, "little"), keep, int(index == count - 1)))
    return result


# parsing and checksum

@dataclass
class Parsed:
    """What the slice extracts from one frame. ``tcp`` is False for every frame that is not a TCP segment."""
    tcp: bool = False
    reason: str = ""
    version: int = 0
    src: bytes = b""
    dst: bytes = b""
    sport: int = 0
    dport: int = 0
    seq: int = 0
    flags: int = 0
    ip_payload: int = 0
    payload_length: int = 0
    tcp_start: int = None
    ip_end: int = None
    pseudo_sum: int = 0
    checksum_ok: bool = None
    key: bytes = b""
    set: int = 0
    tag: int = 0
    next: int = 0


def _byte(frame, offset):
    return frame[offset] if 0 <= offset < len(frame) else 0


def _word(frame, offset):
    return (_byte(frame, offset) << 8) | _byte(frame, offset + 1)


def _segment_sum(frame, info):
    return ones_complement_sum(frame[info.tcp_start:info.ip_end], info.pseudo_sum)


def flow_key(version, src, dst, sport, dport):
    """The 37-byte hash key: addresses widened to 16 bytes, ports big-endian, then 0x04 or 0x06."""
    width = bytes(12) if version == 4 else b""
    return width + bytes(src) + width + bytes(dst) + be16(sport) + be16(dport) + bytes([4 if version == 4 else 6])


def flow_hash(key):
    """(set, tag) of a key: h = zlib.crc32(key), set = h[6:0], tag = h[29:7]."""
    value = zlib.crc32(bytes(key))
    return value & 0x7F, (value >> 7) & 0x7FFFFF


def parse_header(frame, ended=True):
    """Classify from the first 96 bytes; ``ended`` tells whether ``frame`` is the whole frame."""
    info = Parsed()
    offset = 12
    tags = 0
    ethertype = _word(frame, offset)
    while ethertype in TPIDS:
        tags += 1
        offset += 4
        ethertype = _word(frame, offset)
        if tags > 2:
            info.reason = "third tag"
            return info
    ip = offset + 2
    if ethertype == ETHERTYPE_IPV4:
        info.version = 4
        if _byte(frame, ip) >> 4 != 4:
            info.reason = "ip version"
            return info
        ihl = _byte(frame, ip) & 15
        if ihl < 5:
            info.reason = "ihl"
            return info
        total = _word(frame, ip + 2)
        fragment = _word(frame, ip + 6)
        protocol = _byte(frame, ip + 9)
        info.src = bytes(frame[ip + 12:ip + 16])
        info.dst = bytes(frame[ip + 16:ip + 20])
        info.tcp_start = ip + ihl * 4
        info.ip_end = ip + total
        info.ip_payload = total - ihl * 4
        if protocol != 6:
            info.reason = "protocol"
            return info
        if fragment & 0x3FFF:
            info.reason = "fragment"
            return info
        if total < ihl * 4 + 20:
            info.reason = "total length"
            return info
        info.pseudo_sum = ones_complement_sum(info.src + info.dst + bytes([0, 6]) + be16(info.ip_payload))
    elif ethertype == ETHERTYPE_IPV6:
        info.version = 6
        if _byte(frame, ip) >> 4 != 6:
            info.reason = "ip version"
            return info
        length = _word(frame, ip + 4)
        next_header = _byte(frame, ip + 6)
        info.src = bytes(frame[ip + 8:ip + 24])
        info.dst = bytes(frame[ip + 24:ip + 40])
        info.tcp_start = ip + 40
        info.ip_end = ip + 40 + length
        info.ip_payload = length
        if next_header != 6:
            info.reason = "next header"
            return info
        if length < 20:
            info.reason = "payload length"
            return info
        info.pseudo_sum = ones_complement_sum(info.src + info.dst + be32(length) + bytes([0, 0, 0, 6]))
    else:
        info.reason = "ethertype"
        return info
    tcp = info.tcp_start
    if ended and len(frame) <= tcp + 13:
        info.reason = "truncated"
        return info
    data_offset = _byte(frame, tcp + 12) >> 4
    if data_offset < 5 or data_offset * 4 > info.ip_payload:
        info.reason = "data offset"
        return info
    info.sport = _word(frame, tcp)
    info.dport = _word(frame, tcp + 2)
    info.seq = (_word(frame, tcp + 4) << 16) | _word(frame, tcp + 6)
    info.flags = _byte(frame, tcp + 13)
    info.payload_length = info.ip_payload - data_offset * 4
    info.key = flow_key(info.version, info.src, info.dst, info.sport, info.dport)
    info.set, info.tag = flow_hash(info.key)
    info.next = (info.seq + info.payload_length + (1 if info.flags & SYN else 0)
                 + (1 if info.flags & FIN else 0)) & 0xFFFFFFFF
    info.tcp = True
    info.reason = "tcp"
    return info


def checksum_ok(frame, info):
    """True when the segment's ones'-complement sum with its pseudo-header folds to 0xFFFF."""
    if len(frame) < info.ip_end:
        return False
    return _segment_sum(frame, info) == 0xFFFF


def parse(frame, gap=False):
    """Classify a whole frame. ``gap`` marks a tvalid gap within beats 0 to 2 (never TCP)."""
    info = parse_header(frame, True)
    if gap:
        info.tcp = False
        info.reason = "gap"
    if info.tcp:
        info.checksum_ok = checksum_ok(frame, info)
    return info


# flow table

@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    ages: frozenset = frozenset([0])
    expected: int = 0


@dataclass
class Lookup:
    outcome: str
    way: int = None
    evict: bool = False
    closed: bool = False


class FlowTable:
    """All ways of one slice. An age is kept as the set of epochs that the slice may have written (normally
    one); a decision that differs between them raises AmbiguousCase."""

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.sets = [[Way() for _ in range(ways)] for _ in range(SETS)]

    def clear(self):
        for row in self.sets:
            for way in row:
                way.valid = False

    def find(self, index, tag):
        for number, way in enumerate(self.sets[index]):
            if way.valid and way.tag == tag:
                return number
        return None

    def oldest(self, index):
        row = self.sets[index]
        choices = [sorted(way.ages) for way in row]
        victims = set()
        for ages in itertools.product(*choices):
            victim = 0
            for i in range(self.ways):
                if not any(serial_before(ages[j], ages[i], 8) for j in range(self.ways)):
                    victim = i
                    break
            victims.add(victim)
            if len(victims) > 1:
                raise AmbiguousCase(f"set {index}: oldest way depends on the epoch a write used")
        return victims.pop()

    def lookup(self, index, tag, seq, next_expected, flags, epochs):
        """Compare-and-update for one TCP segment; ``epochs`` are the epochs the slot may use."""
        row = self.sets[index]
        hit = self.find(index, tag)
        epochs = frozenset(epochs)
        if flags & SYN:
            evict = False
            if hit is not None:
                way = hit
            else:
                free = [number for number, entry in enumerate(row) if not entry.valid]
                if free:
                    way = free[0]
                else:
                    way = self.oldest(index)
                    evict = True
            row[way] = Way(True, tag, epochs, next_expected)
            return Lookup("syn", way, evict=evict)
        if hit is None:
            return Lookup("untracked")
        entry = row[hit]
        if seq == entry.expected:
            closed = bool(flags & (FIN | RST))
            row[hit] = Way(not closed, tag, epochs, next_expected)
            return Lookup("in_order", hit, closed=closed)
        if serial_before(seq, entry.expected, 32):
            return Lookup("behind", hit)
        return Lookup("ahead", hit)

    def sweep(self, index, expires):
        """Free every valid way whose age is at or before the expire epoch; return the number freed."""
        freed = 0
        for number, entry in enumerate(self.sets[index]):
            if not entry.valid:
                continue
            verdicts = {(expire - age) % 256 < 128 for age in entry.ages for expire in expires}
            if len(verdicts) > 1:
                raise AmbiguousCase(f"set {index} way {number}: sweep result depends on the epoch used")
            if verdicts.pop():
                entry.valid = False
                freed += 1
        return freed


# cycle model

@dataclass
class Cycle:
    """Input pins in one cycle (scan_enable and scan_in are always 0)."""
    tvalid: int = 0
    tdata: int = 0
    tkeep: int = 0
    tlast: int = 0
    rst_n: int = 1
    credit: int = 0
    enable: int = 0
    client_enable: int = 0
    age_timeout: int = 0
    sweep_valid: int = 0
    sweep_set: int = 0
    epoch: int = 0


@dataclass
class Expect:
    """Output pins in one cycle. Nothing is judged while ``judge`` is False. ``data_source`` is the cycle of
    the ingress beat whose tdata and tkeep egress and client show (None: unknown). A sweep accepted at the
    pins in this cycle has ``sweep`` set; its event_expired pulse, ``expired`` ways (none if 0), comes in one
    of the cycles ``expired_first`` to ``expired_window`` after this one, and is not judged when
    ``expired_known`` is False. A known sweep has both bounds on the cycle of its pulse."""
    judge: bool = False
    egress_valid: int = 0
    egress_last: int = 0
    egress_user: int = 0
    client_valid: int = 0
    client_last: int = 0
    client_user: int = 0
    events: int = 0
    sweep: bool = False
    expired: int = 0
    expired_known: bool = True
    expired_window: int = EXPIRED_WINDOW
    data_source: int = None
    expired_first: int = 1


@dataclass
class Record:
    """One packet as the model saw it."""
    start: int
    enable: int
    client_enable: int
    frame: bytearray = field(default_factory=bytearray)
    cycles: list = field(default_factory=list)
    last_cycle: int = None
    gap: bool = False
    info: Parsed = None
    checksum_bad: bool = False
    lookup: bool = False
    outcome: str = None
    result: Lookup = None
    forward: bool = True
    copy: bool = False
    no_credit: bool = False
    events: int = 0
    killed: bool = False


@dataclass
class SweepRecord:
    cycle: int
    set: int
    slot: int = None
    expired: int = 0
    known: bool = True


class SliceModel:
    """Cycle model of one slice. ``run(cycles)`` returns one ``Expect`` per cycle and leaves ``packets``
    (Record per accepted packet), ``sweeps`` (SweepRecord) and ``table`` for inspection.

    The defaults follow the interface. ``expired_window`` is the last cycle after a sweep pulse that may
    carry its event_expired when the model does not know the sweep's slot (a reset or the end of the run cut
    it off), ``age_cycle`` the packet cycle whose epoch register a lookup writes, and ``data_through_reset``
    whether a beat taken before a reset still reaches the data pins 10 cycles later (False: a reset clears
    every stage's beat-present bit, so the data pins keep the beat that the output register last loaded)."""

    def __init__(self, ways=WAYS, expired_window=EXPIRED_WINDOW, age_cycle=5, data_through_reset=False):
        self.ways = ways
        self.expired_window = expired_window
        self.age_cycle = age_cycle
        self.data_through_reset = data_through_reset

    def run(self, cycles):
        count = len(cycles)
        if not any(not cycle.rst_n for cycle in cycles):
            raise ValueError("the stimulus holds no reset")
        self.cycles = cycles
        self.reset_q = [False] + [not cycles[t - 1].rst_n for t in range(1, count)]
        self.last_reset = []
        latest = -(1 << 30)
        for t in range(count):
            if self.reset_q[t]:
                latest = t
            self.last_reset.append(latest)
        self.packets = []
        self.sweeps = []
        self.beat_packet = {}
        self.by_event = {}
        self.by_last = {}
        self.by_slot = {}
        self.by_decision = {}
        self.by_classify = {}
        self.table = FlowTable(self.ways)
        self._restart(0)
        self._data_line()
        expects = []
        started = False
        for t in range(count):
            expects.append(self._outputs(t) if started else Expect())
            if self.reset_q[t]:
                started = True
                self._reset(t)
                continue
            if not started:
                continue
            self._step(t)
        self._finish_sweeps(expects)
        return expects

    # state

    def _restart(self, t):
        self.table.clear()
        self.clear_start = t + 1
        self.discarding = True
        self.current = None
        self.live = []
        self.credits = 0
        self.effective_enable = 0
        self.pending_sweep = None

    def _reset(self, t):
        for record in self.live:
            record.killed = True
        if self.current is not None:
            self.current.killed = True
        for sweep in self.sweeps:
            if sweep.cycle >= t - 6:
                sweep.known = False
        self._restart(t)

    def clear_state(self, t):
        age = t - self.clear_start
        if age < CLEAR_CYCLES:
            return "clear"
        if age == CLEAR_CYCLES:
            return "open"
        return "done"

    def _accepted(self, t):
        return t >= 0 and not self.reset_q[t] and self.last_reset[t] > -(1 << 30)

    def _data_line(self):
        """Source cycle of the tdata and tkeep in every delay stage. Each stage loads behind the present bit
        of the stage before it, also at the edge that ends a reset cycle."""
        self.data_at = [None] * len(self.cycles)
        present = [False] * LATENCY
        source = [None] * LATENCY
        started = False
        for t, cycle in enumerate(self.cycles):
            self.data_at[t] = source[-1]
            reset = self.reset_q[t]
            if not started:
                if reset:
                    started = True
                continue
            accept = bool(cycle.tvalid) and not reset
            source = [t if accept else source[0]] + [source[k - 1] if present[k - 1] else source[k]
                                                     for k in range(1, LATENCY)]
            keep = not reset or self.data_through_reset
            present = [accept] + [present[k - 1] and keep for k in range(1, LATENCY)]

    # one cycle

    def _step(self, t):
        cycles = self.cycles
        self._slot(t)
        self._decide(t)

        # credit count
        copy = any(record.copy for record in self.by_decision.get(t, ()) if not record.killed)
        credit = 1 if self._accepted(t - 1) and cycles[t - 1].credit else 0
        if credit and not copy:
            self.credits = min(CREDIT_MAX, self.credits + 1)
        elif copy and not credit:
            self.credits -= 1

        # effective configuration for the next cycle
        previous = self.beat_packet.get(t - 1, "none") if self._accepted(t - 1) else "none"
        holds_first = previous != "none" and previous is not None and previous.start == t - 1
        if previous == "none" or holds_first:
            loaded = cycles[t - 1].enable if self._accepted(t - 1) else 0
        else:
            loaded = self.effective_enable
        if loaded and not self.effective_enable:
            self.table.clear()
            self.clear_start = t + 1
        self.effective_enable = loaded

        self._ingress(t)

        # sweep request, eligible from the next cycle
        if cycles[t].sweep_valid:
            if self.pending_sweep is not None:
                raise AmbiguousCase(f"cycle {t}: sweep request while another is pending")
            for sweep in self.sweeps[-1:]:
                if t - sweep.cycle < 4:
                    raise AmbiguousCase(f"cycle {t}: sweep requests closer than 4 cycles")
            self.pending_sweep = SweepRecord(t, cycles[t].sweep_set & 0x7F)
            self.sweeps.append(self.pending_sweep)

    def _registered(self, t, name):
        return getattr(self.cycles[t - 1], name) if t >= 1 else 0

    def _slot(self, t):
        lookups = [record for record in self.by_slot.get(t, ()) if not record.killed and record.lookup]
        if lookups:
            record = lookups[0]
            info = record.info
            state = self.clear_state(t)
            if state == "open":
                raise AmbiguousCase(f"cycle {t}: lookup in the slot where the table clear ends")
            if state != "done":
                record.result = Lookup("untracked")
            else:
                epoch = self._registered(record.start + self.age_cycle, "epoch")
                record.result = self.table.lookup(info.set, info.tag, info.seq, info.next, info.flags, [epoch])
            record.outcome = record.result.outcome
            return
        sweep = self.pending_sweep
        if sweep is None or sweep.cycle >= t:
            return
        self.pending_sweep = None
        sweep.slot = t
        state = self.clear_state(t)
        if state == "open":
            raise AmbiguousCase(f"cycle {t}: sweep in the slot where the table clear ends")
        if state != "done":
            sweep.expired = 0
            return
        expire = (self._registered(t, "epoch") - self._registered(t, "age_timeout")) % 256
        sweep.expired = self.table.sweep(sweep.set, [expire])

    def _decide(self, t):
        for record in self.by_decision.get(t, ()):
            if record.killed:
                continue
            info = record.info
            events = EVENT_BIT["packet"]
            if not info.tcp:
                record.outcome = "not_tcp"
                events |= EVENT_BIT["not_tcp"]
                if record.gap:
                    events |= EVENT_BIT["gap"]
            elif not record.lookup:
                record.outcome = "untracked"
                events |= EVENT_BIT["untracked"]
            else:
                events |= EVENT_BIT[record.outcome]
                if record.result.evict:
                    events |= EVENT_BIT["evict"]
                if record.result.closed:
                    events |= EVENT_BIT["closed"]
            record.forward = record.outcome not in ("behind", "ahead")
            if record.outcome in ("in_order", "syn") and record.client_enable:
                if self.credits > 0:
                    record.copy = True
                else:
                    record.no_credit = True
                    events |= EVENT_BIT["no_credit"]
            record.events = events

    def _ingress(self, t):
        beat = self.cycles[t]
        if self.discarding:
            if not beat.tvalid:
                self.discarding = False
            else:
                self.beat_packet[t] = None
                if beat.tlast:
                    self.discarding = False
        elif beat.tvalid:
            record = self.current
            if record is None:
                record = Record(t, beat.enable, beat.client_enable)
                self.current = record
                self.packets.append(record)
                self.live.append(record)
                self.by_classify.setdefault(t + 2, []).append(record)
                self.by_slot.setdefault(t + 5, []).append(record)
                self.by_decision.setdefault(t + 7, []).append(record)
                self.by_event.setdefault(t + 8, []).append(record)
            record.frame += beat.tdata.to_bytes(BEAT_BYTES, "little")[:bin(beat.tkeep).count("1")]
            record.cycles.append(t)
            self.beat_packet[t] = record
            if beat.tlast:
                record.last_cycle = t
                self.current = None
                self.by_last.setdefault(t + LATENCY, []).append(record)
                self._checksum(record)
        elif self.current is not None and len(self.current.cycles) in (1, 2):
            self.current.gap = True
        for record in self.by_classify.get(t, ()):
            if record.killed:
                continue
            ended = record.last_cycle is not None
            info = parse_header(bytes(record.frame), ended)
            if record.gap:
                info.tcp = False
                info.reason = "gap"
            record.info = info
            record.lookup = info.tcp and bool(record.enable)
            self._checksum(record)
        self.live = [record for record in self.live if record.start + 12 > t or record.last_cycle is None]

    def _checksum(self, record):
        if record.info is None or record.last_cycle is None:
            return
        if record.info.tcp:
            record.info.checksum_ok = checksum_ok(bytes(record.frame), record.info)
            record.checksum_bad = not record.info.checksum_ok

    def _outputs(self, t):
        expect = Expect(judge=True)
        horizon = self.last_reset[t - 1] if t >= 1 else -(1 << 30)
        origin = t - LATENCY
        if origin >= 0 and origin in self.beat_packet and horizon < origin:
            record = self.beat_packet[origin]
            if record is not None:
                last = int(record.last_cycle == origin)
                user = int(last and record.info.tcp and record.checksum_bad)
                if record.forward:
                    expect.egress_valid = 1
                    expect.egress_last = last
                    expect.egress_user = user
                if record.copy:
                    expect.client_valid = 1
                    expect.client_last = last
                    expect.client_user = user
        expect.data_source = self.data_at[t]
        for record in self.by_event.get(t, ()):
            if horizon < record.start and not record.killed:
                expect.events |= record.events
        for record in self.by_last.get(t, ()):
            if horizon < record.start and not record.killed and record.info.tcp and record.checksum_bad:
                expect.events |= EVENT_BIT["bad_checksum"]
        return expect

    def _finish_sweeps(self, expects):
        count = len(self.cycles)
        for sweep in self.sweeps:
            if sweep.cycle + 5 > count:
                sweep.known = False
            expects[sweep.cycle].sweep = True
            expects[sweep.cycle].expired = sweep.expired
            expects[sweep.cycle].expired_known = sweep.known
            expects[sweep.cycle].expired_window = self.expired_window
            if sweep.known and sweep.slot is not None:
                delay = sweep.slot + EXPIRED_DELAY - sweep.cycle
                expects[sweep.cycle].expired_first = delay
                expects[sweep.cycle].expired_window = delay
