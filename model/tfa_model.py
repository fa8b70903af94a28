from collections import deque
from dataclasses import dataclass, field

# SIZES
LANES = 3
PORTS = 4
QUEUES = 8
BEAT_DW = 32
ROW_DW = 32
QUEUE_DW = 1024
MAX_PAYLOAD_DW = 256
REQ_SLOTS = 32
RUNS = 4
RUN_TAGS = 16
STAGE_CHARGED = 8
STAGE_DEADLINE = 2
STAGE_INSERTS_PER_PART = 2
ROWS_PER_PART = 1
FIFO_ENTRIES = 4
FIFO_CHARGED = 3
HEADER_BYTES = 24
BEAT_BYTES = 128
VERSION = 1
FLAG_TRUNC = 1
ID_VALUE = 0x54464131

# REGISTER MAP
GLOBAL_REGS = {
    "ID": 0x0000,
    "STATUS": 0x0001,
    "FRAME_LIMIT_P0": 0x0002,
    "DROP_UNROUTED": 0x0010,
    "DROP_MALFORMED": 0x0011,
    "TRUNCATED": 0x0012,
    "LONG": 0x0013,
    "TLPS_IN": 0x0014,
    "ROUTE_KEY_0": 0x0020,
    "ROUTE_DEST_0": 0x0040,
}
PORT_REGS = {
    "DEADLINE": 0x00,
    "MAC_DA_LO": 0x01,
    "MAC_DA_HI": 0x02,
    "MAC_SA_LO": 0x03,
    "MAC_SA_HI": 0x04,
    "ETHERTYPE": 0x05,
    "ECC_INJECT": 0x06,
    "FRAMES_SENT": 0x10,
    "TLPS_SENT": 0x11,
    "ECC_CORRECTED": 0x12,
    "ECC_UNCORRECTABLE": 0x13,
    "ERR_FRAMES": 0x14,
    "TRUNC_FRAMES": 0x15,
    "MAC_RESET_DROPS": 0x16,
}
PORT_RW_MASK = {0x00: 0xFFFF, 0x01: 0xFFFFFFFF, 0x02: 0xFFFF, 0x03: 0xFFFFFFFF, 0x04: 0xFFFF, 0x05: 0xFFFF, 0x06: 0x3}
PORT_RESET = {0x00: 1024, 0x05: 0x88B5}
PORT_WINDOW = 0x1000
PORT_STRIDE = 0x100
GLOBAL_COUNTERS = ("DROP_UNROUTED", "DROP_MALFORMED", "TRUNCATED", "LONG", "TLPS_IN")
PORT_COUNTERS = ("FRAMES_SENT", "TLPS_SENT", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "ERR_FRAMES", "TRUNC_FRAMES",
                 "MAC_RESET_DROPS")


def clamp_frame_limit(value):
    return min(max(value, 16), 512)


def clamp_deadline(value):
    value &= 0xFFFF
    return max(value, 64)


# TLP HEADERS
KINDS = {
    "mrd32": (0b000, 0b00000),
    "mrd64": (0b001, 0b00000),
    "mwr32": (0b010, 0b00000),
    "mwr64": (0b011, 0b00000),
    "msg": (0b001, 0b10000),
    "msgd": (0b011, 0b10000),
    "cpl": (0b000, 0b01010),
    "cpld": (0b010, 0b01010),
}


def header_length(dw0):
    fmt = dw0 >> 29 & 7
    length = dw0 & 0x3FF
    h = 3 + (fmt & 1)
    p = (length or 1024) if fmt & 2 else 0
    d = dw0 >> 15 & 1
    return h, p, h + p + d


def is_posted(dw0):
    fmt = dw0 >> 29 & 7
    kind = dw0 >> 24 & 0x1F
    return (fmt & 2 and kind == 0) or (kind >> 3) == 0b10


def payload_word(seed, index):
    x = (seed * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    return x


def make_tlp(kind, requester, key, length=1, td=False, seed=0):
    """DWs of one TLP as they stand on the fabric bus (PCIe byte 0 in bits 31:24)."""
    fmt, kind_bits = KINDS[kind]
    dw0 = fmt << 29 | kind_bits << 24 | int(td) << 15 | (length & 0x3FF)
    h, p, total = header_length(dw0)
    words = [dw0, (requester & 0xFFFF) << 16 | (seed & 0xFF) << 8 | 0xFF, (key & 0xFFFF) << 16 | (seed >> 8 & 0xFFFC)]
    if h == 4:
        words.append(payload_word(seed, 1000) & ~3)
    words += [payload_word(seed, i) for i in range(p)]
    if td:
        words.append(payload_word(seed, 2000))
    assert len(words) == total
    return words


# PARSED TLP
@dataclass
class Tlp:
    index: int
    beat: int
    dw: int
    words: list = field(default_factory=list)
    h: int = 3
    p: int = 0
    length: int = 3
    posted: bool = False
    requester: int = 0
    key: int = 0
    end_beat: int = -1
    status: str = "open"
    reason: str = ""
    truncated: bool = False
    long: bool = False
    admitted: bool = False
    port: int = -1
    queue: int = -1
    ordinal: int = 0
    fenced: bool = False
    tag: tuple = None
    waits: list = field(default_factory=list)
    frame: object = None

    @property
    def gqueue(self):
        return self.port * QUEUES + self.queue


# FRAME
@dataclass
class Frame:
    port: int
    queue: int
    seq: int
    tlps: list
    trunc: bool
    fence: bool
    tag: tuple
    waits: list
    da: int
    sa: int
    ethertype: int
    reason: str
    err: bool = False
    sent: bool = False
    dropped: bool = False

    @property
    def payload(self):
        return [w for t in self.tlps for w in t.words]

    @property
    def dw_count(self):
        return sum(len(t.words) for t in self.tlps)

    @property
    def tlp_count(self):
        return len(self.tlps)

    def header(self):
        out = bytearray(self.da.to_bytes(6, "big"))
        out += self.sa.to_bytes(6, "big")
        out += self.ethertype.to_bytes(2, "big")
        out.append(VERSION << 4 | (FLAG_TRUNC if self.trunc else 0))
        out.append(self.port << 3 | self.queue)
        out += (self.seq & 0xFFFF).to_bytes(2, "big")
        out += self.tlp_count.to_bytes(2, "big")
        out += self.dw_count.to_bytes(2, "big")
        out += bytes(2)
        return bytes(out)

    def to_bytes(self):
        out = bytearray(self.header())
        for w in self.payload:
            out += w.to_bytes(4, "little")
        return bytes(out)

    def beats(self):
        """MAC beats as (data, sof, eof, empty), byte k of a beat in data bits 8k+7:8k."""
        raw = self.to_bytes()
        count = -(-len(raw) // BEAT_BYTES)
        out = []
        for b in range(count):
            chunk = raw[b * BEAT_BYTES:(b + 1) * BEAT_BYTES]
            empty = BEAT_BYTES - len(chunk) if b == count - 1 else 0
            out.append((int.from_bytes(chunk, "little"), b == 0, b == count - 1, empty))
        return out

    def key(self):
        return (self.port, self.queue, self.seq)


# ORDER TRACKER
@dataclass
class Run:
    gqueue: int
    end: int
    tag: int


class Tracker:
    def __init__(self, slots=REQ_SLOTS, runs=RUNS):
        self.size = slots
        self.depth = runs
        self.requester = [None] * slots
        self.runs = [deque() for _ in range(slots)]
        self.counter = [0] * slots

    def find(self, requester):
        for s in range(self.size):
            if self.requester[s] == requester:
                return s
        return None

    def head(self, slot):
        return self.runs[slot][0].tag if self.runs[slot] else self.counter[slot]

    def full(self):
        return all(r is not None for r in self.requester)

    def write(self, requester, gqueue, end):
        """Returns None when the write must be held, else (slot, fenced, tag, waits, close_gqueue)."""
        slot = self.find(requester)
        if slot is None:
            free = [s for s in range(self.size) if self.requester[s] is None]
            if not free:
                return None
            slot = free[0]
            self.requester[slot] = requester
            tag = self.counter[slot]
            self.counter[slot] = (tag + 1) % RUN_TAGS
            self.runs[slot].append(Run(gqueue, end, tag))
            return slot, False, tag, [], None
        runs = self.runs[slot]
        if runs[-1].gqueue == gqueue:
            runs[-1].end = end
            return slot, False, runs[-1].tag, [], None
        if len(runs) == self.depth:
            return None
        waits = [(r.gqueue, r.end) for r in runs]
        close = runs[-1].gqueue
        tag = self.counter[slot]
        self.counter[slot] = (tag + 1) % RUN_TAGS
        runs.append(Run(gqueue, end, tag))
        return slot, True, tag, waits, close

    def retire(self, sent_count):
        for s in range(self.size):
            runs = self.runs[s]
            while runs and sent_count[runs[0].gqueue] >= runs[0].end:
                runs.popleft()
            if not runs and self.requester[s] is not None:
                self.requester[s] = None


# QUEUE
class Queue:
    def __init__(self, port, queue):
        self.port = port
        self.queue = queue
        self.open = []
        self.open_dw = 0
        self.limit = 512
        self.in_progress = False
        self.seq = 0
        self.frames = []
        self.fifo = deque()
        self.admitted = 0
        self.sent = 0


# MODEL
class TfaModel:
    """Transaction model of the aggregator as seen at its fabric, MAC and register ports.

    It sends nothing on its own: call send(), deadline() or idle() where the stimulus leaves the
    block time to drain. Frame contents are exact for that schedule. A deadline can close a frame at
    any TLP end in hardware, so a bench that does not control time checks boundaries with
    split_faults() and the order of fenced frames with check_order().

    Choices the model makes where the rules leave room:
    - a tracker close applies after the segments of the beat that raised it, or after the TLP in
      progress on that queue when that TLP has not ended;
    - a held posted write closes every open frame and waits until all closed frames are sent;
    - the lowest free requester slot is taken, and a slot's run counter is never cleared;
    - a fault counts once, malformed before unrouted, and LONG and TRUNCATED count admitted TLPs;
    - a TLP ended by a start at DW 0 of the next beat ends inside its own last beat;
    - a frame lost in a MAC reset counts in MAC_RESET_DROPS, not in FRAMES_SENT or TLPS_SENT;
    - header fields are taken when the frame is sent, as the builder samples them per frame, and
      FRAME_LIMIT when the frame opens.
    """

    def __init__(self):
        self.route_key = [0] * 32
        self.route_dest = [0] * 32
        self.frame_limit = [512] * PORTS
        self.port_regs = [dict(PORT_RESET) for _ in range(PORTS)]
        self.counters = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.port_counters = [dict.fromkeys(PORT_COUNTERS, 0) for _ in range(PORTS)]
        self.queues = [Queue(g // QUEUES, g % QUEUES) for g in range(PORTS * QUEUES)]
        self.tracker = Tracker()
        self.tlps = []
        self.current = None
        self.deferred = None
        self.long_watch = None
        self.beat_index = -1
        self.pending_closes = []
        self.sent_order = [[] for _ in range(PORTS)]
        self.sent_log = []
        self.round_robin = [0] * PORTS
        self.close_all_count = 0
        self.tracker_close_count = 0

    # REGISTERS
    def write(self, addr, value):
        value &= 0xFFFFFFFF
        if addr >= PORT_WINDOW and addr < PORT_WINDOW + PORTS * PORT_STRIDE:
            port = (addr - PORT_WINDOW) // PORT_STRIDE
            offset = addr & 0xFF
            if offset == 0x00:
                self.port_regs[port][offset] = clamp_deadline(value)
            elif offset in PORT_RW_MASK:
                self.port_regs[port][offset] = value & PORT_RW_MASK[offset]
        elif 0x0002 <= addr <= 0x0005:
            self.frame_limit[addr - 2] = clamp_frame_limit(value)
        elif 0x0020 <= addr < 0x0040:
            self.route_key[addr - 0x20] = value
        elif 0x0040 <= addr < 0x0060:
            self.route_dest[addr - 0x40] = value & 0x11F

    def read(self, addr):
        if addr >= PORT_WINDOW and addr < PORT_WINDOW + PORTS * PORT_STRIDE:
            port = (addr - PORT_WINDOW) // PORT_STRIDE
            offset = addr & 0xFF
            for name, a in PORT_REGS.items():
                if a == offset and name in PORT_COUNTERS:
                    return self.port_counters[port][name] & 0xFFFFFFFF
            return self.port_regs[port].get(offset, 0)
        if addr == 0x0000:
            return ID_VALUE
        if addr == 0x0001:
            return int(self.tracker.full())
        if 0x0002 <= addr <= 0x0005:
            return self.frame_limit[addr - 2]
        for name in GLOBAL_COUNTERS:
            if GLOBAL_REGS[name] == addr:
                return self.counters[name] & 0xFFFFFFFF
        if 0x0020 <= addr < 0x0040:
            return self.route_key[addr - 0x20]
        if 0x0040 <= addr < 0x0060:
            return self.route_dest[addr - 0x40]
        return 0

    def route(self, entry, key, mask, port, queue, valid=True):
        self.write(0x20 + entry, (mask & 0xFFFF) << 16 | (key & 0xFFFF))
        self.write(0x40 + entry, int(valid) << 8 | (port & 3) << 3 | (queue & 7))

    def set_header(self, port, da, sa, ethertype=0x88B5):
        base = PORT_WINDOW + PORT_STRIDE * port
        self.write(base + 0x01, da & 0xFFFFFFFF)
        self.write(base + 0x02, da >> 32)
        self.write(base + 0x03, sa & 0xFFFFFFFF)
        self.write(base + 0x04, sa >> 32)
        self.write(base + 0x05, ethertype)

    def lookup(self, key):
        for e in range(32):
            dest = self.route_dest[e]
            mask = self.route_key[e] >> 16
            if dest >> 8 & 1 and ((key ^ self.route_key[e]) & mask) == 0:
                return dest >> 3 & 3, dest & 7
        return None

    def port_header(self, port):
        regs = self.port_regs[port]
        da = regs.get(0x02, 0) << 32 | regs.get(0x01, 0)
        sa = regs.get(0x04, 0) << 32 | regs.get(0x03, 0)
        return da, sa, regs[0x05]

    # FABRIC
    def beat(self, data, sop=0, eop=0):
        """One accepted fabric beat: data as 32 DW values or one 1024-bit integer."""
        if isinstance(data, int):
            words = [data >> (32 * i) & 0xFFFFFFFF for i in range(BEAT_DW)]
        else:
            words = list(data) + [0] * (BEAT_DW - len(data))
        self.beat_index += 1
        b = self.beat_index
        for i in range(BEAT_DW):
            if i == 0 and self.deferred is not None:
                t = self.deferred
                self.deferred = None
                if not sop & 1:
                    self._admit(t)
            if sop >> i & 1:
                if self.current is not None:
                    t = self.current
                    self.current = None
                    self._end(t)
                self.long_watch = None
                self.current = Tlp(index=len(self.tlps), beat=b, dw=i)
                self.tlps.append(self.current)
            t = self.current
            if t is None:
                if eop >> i & 1 and self.long_watch is not None:
                    self.long_watch.long = True
                    self.counters["LONG"] += 1
                    self.long_watch = None
                continue
            t.words.append(words[i])
            t.end_beat = b
            if len(t.words) == 1:
                t.h, t.p, t.length = header_length(words[i])
            if len(t.words) == t.h and t.beat < b:
                self._admit(t)
            if len(t.words) == t.length:
                self.current = None
                self._end(t)
                if not eop >> i & 1 and t.status == "done":
                    self.long_watch = t
            elif eop >> i & 1:
                self.current = None
                self._end(t)

        # A TLP still open at the beat end is admitted once the next beat shows no start at DW 0,
        # because such a start would end it early inside its first beat.
        t = self.current
        if t is not None and t.beat == b and len(t.words) >= t.h:
            self.deferred = t
        if self.current is None:
            self._apply_closes(b)

    def _classify(self, t):
        if len(t.words) < t.h or t.p > MAX_PAYLOAD_DW:
            return "malformed"
        if t.end_beat == t.beat and len(t.words) < t.length and self.current is not t:
            return "malformed"
        t.requester = t.words[1] >> 16
        t.key = t.words[2] >> 16
        t.posted = bool(is_posted(t.words[0]))
        dest = self.lookup(t.key)
        if dest is None:
            return "unrouted"
        t.port, t.queue = dest
        return "ok"

    def _admit(self, t):
        if t.admitted or t.status != "open":
            return
        status = self._classify(t)
        if status != "ok":
            t.status = "dropped"
            self.counters["DROP_MALFORMED" if status == "malformed" else "DROP_UNROUTED"] += 1
            t.reason = status
            return
        self._apply_closes(t.beat - 1)
        q = self.queues[t.gqueue]
        end = q.admitted + 1
        if t.posted:
            result = self.tracker.write(t.requester, t.gqueue, end)
            if result is None:
                self._close_all()
                self._drain()
                result = self.tracker.write(t.requester, t.gqueue, end)
                assert result is not None
            slot, fenced, tag, waits, close = result
            if fenced:
                t.fenced = True
                t.tag = (slot, tag)
                t.waits = waits
            if close is not None:
                self.pending_closes.append((t.beat, close, "tracker"))
                self.tracker_close_count += 1
        if t.fenced and q.open:
            self._close(q, "fence")
        elif q.open and q.open_dw + t.length > q.limit:
            self._close(q, "size")
        if not q.open:
            q.limit = self.frame_limit[q.port]
        q.open.append(t)
        q.open_dw += t.length
        q.admitted = end
        q.in_progress = True
        t.ordinal = end
        t.admitted = True
        self.counters["TLPS_IN"] += 1

    def _end(self, t):
        if t.status == "open" and not t.admitted:
            self._admit(t)
        if t.status == "dropped":
            return
        t.status = "done"
        q = self.queues[t.gqueue]
        q.in_progress = False
        if len(t.words) < t.length:
            t.truncated = True
            self.counters["TRUNCATED"] += 1
            self._close(q, "trunc", trunc=True)

    def _apply_closes(self, upto):
        keep = []
        for beat, g, reason in self.pending_closes:
            q = self.queues[g]
            if beat <= upto and not q.in_progress:
                self._close(q, reason)
            else:
                keep.append((beat, g, reason))
        self.pending_closes = keep

    def _close(self, q, reason, trunc=False):
        if not q.open:
            return None
        first = q.open[0]
        frame = Frame(port=q.port, queue=q.queue, seq=q.seq, tlps=q.open, trunc=trunc, fence=first.fenced,
                      tag=first.tag, waits=first.waits, da=0, sa=0, ethertype=0, reason=reason)
        for t in q.open:
            t.frame = frame
        q.seq = (q.seq + 1) & 0xFFFF
        q.frames.append(frame)
        q.fifo.append(frame)
        q.open = []
        q.open_dw = 0
        return frame

    def _close_all(self):
        self.close_all_count += 1
        self.pending_closes = []
        for q in self.queues:
            if not q.in_progress:
                self._close(q, "close-all")

    # TIME
    def deadline(self, port=None, queue=None):
        """Deadline close of open frames whose last TLP has ended."""
        self._settle()
        for q in self.queues:
            if (port is None or q.port == port) and (queue is None or q.queue == queue) and not q.in_progress:
                self._close(q, "deadline")

    def may_send(self, frame):
        if not frame.fence:
            return True
        slot, tag = frame.tag
        return self.tracker.head(slot) == tag

    def send(self, port=None, count=None):
        """Sends closed frames in round-robin order over each port's queues, while any may go."""
        self._settle()
        sent = []
        progress = True
        while progress and (count is None or len(sent) < count):
            progress = False
            for p in range(PORTS) if port is None else [port]:
                frame = self._pick(p)
                if frame is not None:
                    self._sent(frame)
                    sent.append(frame)
                    progress = True
                    if count is not None and len(sent) >= count:
                        break
        return sent

    def drop(self, port, queue):
        """The queue's head frame is lost in a MAC reset: it counts as sent to the tracker."""
        q = self.queues[port * QUEUES + queue]
        frame = q.fifo[0]
        frame.dropped = True
        self._sent(frame)
        return frame

    def idle(self):
        """A long gap: every deadline expires and every frame drains."""
        self._settle()
        self.deadline()
        return self.send()

    def _settle(self):
        if self.deferred is not None:
            self._admit(self.deferred)
            self.deferred = None
        if self.current is None:
            self._apply_closes(self.beat_index)

    def _drain(self):
        progress = True
        while progress:
            progress = False
            for p in range(PORTS):
                frame = self._pick(p)
                if frame is not None:
                    self._sent(frame)
                    progress = True

    def _pick(self, port):
        for k in range(QUEUES):
            qi = (self.round_robin[port] + k) % QUEUES
            q = self.queues[port * QUEUES + qi]
            if q.fifo and self.may_send(q.fifo[0]):
                self.round_robin[port] = (qi + 1) % QUEUES
                return q.fifo[0]
        return None

    def _sent(self, frame):
        q = self.queues[frame.port * QUEUES + frame.queue]
        assert q.fifo[0] is frame
        q.fifo.popleft()
        frame.da, frame.sa, frame.ethertype = self.port_header(frame.port)
        q.sent += frame.tlp_count
        counters = self.port_counters[frame.port]
        if frame.dropped:
            counters["MAC_RESET_DROPS"] += 1
        else:
            frame.sent = True
            counters["FRAMES_SENT"] += 1
            counters["TLPS_SENT"] += frame.tlp_count
            counters["TRUNC_FRAMES"] += int(frame.trunc)
            counters["ERR_FRAMES"] += int(frame.err)
        self.sent_order[frame.port].append(frame)
        self.sent_log.append(frame)
        self.tracker.retire([x.sent for x in self.queues])

    # RESULTS
    def frames(self, port=None, queue=None):
        out = []
        for q in self.queues:
            if (port is None or q.port == port) and (queue is None or q.queue == queue):
                out += q.frames
        return out

    def open_frames(self):
        return {(q.port, q.queue): list(q.open) for q in self.queues if q.open}

    def predecessors(self, frame):
        """Frames that must be sent in full before the fenced frame's first beat."""
        out = []
        for g, end in frame.waits:
            q = self.queues[g]
            for f in q.frames:
                if any(t.ordinal == end for t in f.tlps):
                    out.append(f)
        return out

    def check_order(self, events):
        """events: {(port, queue, seq): (first_beat_time, last_beat_time)}. Returns a list of faults."""
        faults = []
        for f in self.frames():
            if f.key() not in events:
                continue
            first = events[f.key()][0]
            for p in self.predecessors(f):
                if p.key() not in events or events[p.key()][1] >= first:
                    faults.append(f"frame {f.key()} started before {p.key()} was sent")
            q = self.queues[f.port * QUEUES + f.queue]
            if f.seq > 0:
                before = q.frames[f.seq - 1].key()
                if before in events and events[before][1] >= first:
                    faults.append(f"frame {f.key()} overtook {before}")
        return faults


# FRAME SPLIT RULES
def split_faults(tlps, sizes, limit, fenced=(), truncated=()):
    """Checks one queue's frame boundaries that timing may move (deadline, tracker and close-all).

    tlps: header lengths in queue order; sizes: TLPs in each observed frame; fenced and truncated:
    indices of such TLPs. Size, fence and truncation closes must stand where the rules put them, and
    every other boundary is one that a deadline or a close request may have made.
    """
    faults = []
    if sum(sizes) != len(tlps):
        return [f"frames hold {sum(sizes)} TLPs, queue has {len(tlps)}"]
    index = 0
    for n, size in enumerate(sizes):
        if size == 0:
            faults.append(f"frame {n} is empty")
            continue
        open_dw = 0
        for k in range(index, index + size):
            if k > index and (k in fenced or open_dw + tlps[k] > limit):
                faults.append(f"frame {n} runs over TLP {k}, which must open a frame")
            if k < index + size - 1 and k in truncated:
                faults.append(f"frame {n} continues after truncated TLP {k}")
            open_dw += tlps[k]
        index += size
    return faults


# PORT ADMISSION
@dataclass
class Segment:
    queue: int
    dws: int
    start: bool = True
    length: int = 0
    end: bool = True
    fence: bool = False
    trunc: bool = False
    tag: tuple = None
    close: bool = False
    tlp: int = -1

    def copy(self):
        return Segment(**self.__dict__)


class PortAdmission:
    """Admission for one port: queue space, frame FIFO credit, staging credit and lanes.

    A part completes at most one row of the port and makes at most two charged staging inserts.
    """

    def __init__(self, limit=512, lanes=LANES):
        self.limit = limit
        self.lanes = lanes
        self.wr_pos = [0] * QUEUES
        self.pending = [0] * QUEUES
        self.rd_row = [0] * QUEUES
        self.open_start = [0] * QUEUES
        self.fifo_used = [0] * QUEUES
        self.stage_credit = STAGE_CHARGED
        self.requests = deque()

    def request_close(self, queue):
        self.requests.append(queue)

    def fits(self, queue, length):
        return self.wr_pos[queue] + self.pending[queue] + length <= ROW_DW * self.rd_row[queue] + QUEUE_DW

    def part(self, segments):
        """Takes the admitted prefix of segments. Returns (part, closes, rest)."""
        part = []
        charged = 0
        starts = 0
        wr_pos = list(self.wr_pos)
        pending = list(self.pending)
        open_start = list(self.open_start)
        fifo_used = list(self.fifo_used)
        room = min(STAGE_INSERTS_PER_PART, self.stage_credit)
        filled = 0
        for seg in segments:
            q = seg.queue
            close = False
            if seg.start:
                if starts == self.lanes:
                    break
                if wr_pos[q] + pending[q] + seg.length > ROW_DW * self.rd_row[q] + QUEUE_DW:
                    break
                open_dw = wr_pos[q] + pending[q] - open_start[q]
                close = open_dw > 0 and (seg.fence or open_dw + seg.length > self.limit)
            closes = int(close) + int(seg.trunc)
            rows = (wr_pos[q] + seg.dws) // ROW_DW - wr_pos[q] // ROW_DW
            if fifo_used[q] + closes > FIFO_CHARGED or charged + closes + rows > room or filled + rows > ROWS_PER_PART:
                break
            filled += rows
            charged += closes + rows
            fifo_used[q] += closes
            if seg.start:
                starts += 1
                if close:
                    open_start[q] = wr_pos[q]
                pending[q] += seg.length
            wr_pos[q] += seg.dws
            pending[q] -= seg.dws
            if seg.end:
                pending[q] = 0
                if seg.trunc:
                    open_start[q] = wr_pos[q]
            taken = seg.copy()
            taken.close = close
            part.append(taken)

        # close requests follow the segments and never close a TLP in progress
        issued = []
        while self.requests:
            q = self.requests[0]
            if pending[q] > 0 or fifo_used[q] >= FIFO_CHARGED or charged + 1 > room:
                break
            self.requests.popleft()
            if wr_pos[q] + pending[q] > open_start[q]:
                fifo_used[q] += 1
                charged += 1
                open_start[q] = wr_pos[q]
                issued.append(q)

        self.wr_pos, self.pending, self.open_start, self.fifo_used = wr_pos, pending, open_start, fifo_used
        self.stage_credit -= charged
        return part, issued, segments[len(part):]

    def release_row(self, queue):
        self.rd_row[queue] += 1

    def stage_free(self, count):
        self.stage_credit += count
        assert self.stage_credit <= STAGE_CHARGED

    def fifo_free(self, queue, count=1):
        self.fifo_used[queue] -= count
        assert self.fifo_used[queue] >= 0

    def deadline_close(self, queue, position):
        """A deadline report carries the ring position where the closed frame ends."""
        top = self.wr_pos[queue] + self.pending[queue]
        end = top - (top - position) % QUEUE_DW
        self.open_start[queue] = max(self.open_start[queue], end)


# PORT SIMULATION
@dataclass
class SimFrame:
    queue: int
    start: int
    dws: int
    tlps: int
    charged: bool
    deadline: bool
    trunc: bool = False
    closed_at: int = 0
    sent_at: int = -1
    age: int = 0
    ended: bool = False


class PortSim:
    """Cycle-level sketch of one port behind its admission, for credit and liveness cases.

    It counts rows and frames, not data. Each staging row takes one bank cycle, a frame's rows are
    read in cycles where staging is empty, and a MAC beat takes two core cycles when the MAC is ready.
    Credits reach admission report_delay cycles after the port frees them, and a deadline report
    one cycle later, because admission registers it twice.
    """

    def __init__(self, limit=512, deadline=1024, lanes=LANES, report_delay=2, mac_ready=None):
        self.admission = PortAdmission(limit, lanes)
        self.deadline = deadline
        self.report_delay = report_delay
        self.deadline_delay = report_delay + 1
        self.mac_ready = mac_ready or (lambda cycle: True)
        self.cycle = 0
        self.fill = [0] * QUEUES
        self.open = [None] * QUEUES
        self.fifo = [deque() for _ in range(QUEUES)]
        self.staging = deque()
        self.max_staging = 0
        self.max_fifo = 0
        self.reports = deque()
        self.frames = []
        self.sent = []
        self.current = None
        self.tlps_in = 0
        self.parts = []
        self.segments = deque()
        self.released = [0] * QUEUES

    def _report(self, action, *args):
        delay = self.deadline_delay if action == "deadline" else self.report_delay
        self.reports.append((self.cycle + delay, action, args))

    def _stage(self, queue, charged):
        self.staging.append(charged)
        self.max_staging = max(self.max_staging, len(self.staging))
        assert len(self.staging) <= STAGE_CHARGED + STAGE_DEADLINE, "staging overflow"

    def _close(self, queue, charged, deadline=False, trunc=False):
        frame = self.open[queue]
        if frame is None:
            if charged:
                self._report("stage", 1)
                self._report("fifo", queue)
            return
        frame.charged = charged
        frame.deadline = deadline
        frame.trunc = trunc
        frame.closed_at = self.cycle
        self.open[queue] = None
        self.fifo[queue].append(frame)
        self.max_fifo = max(self.max_fifo, len(self.fifo[queue]))
        assert len(self.fifo[queue]) <= FIFO_ENTRIES, "frame FIFO overflow"
        if self.fill[queue] % ROW_DW:
            self._stage(queue, charged)
        elif charged:
            self._report("stage", 1)
        if deadline:
            self._report("deadline", queue, (frame.start + frame.dws) % QUEUE_DW)

    def offer(self, segments):
        self.segments.extend(segments)

    def step(self):
        adm = self.admission
        due = [report for report in self.reports if report[0] <= self.cycle]
        self.reports = deque(report for report in self.reports if report[0] > self.cycle)
        for _, action, args in due:
            if action == "stage":
                adm.stage_free(args[0])
            elif action == "fifo":
                adm.fifo_free(args[0])
            elif action == "row":
                adm.release_row(args[0])
            elif action == "deadline":
                adm.deadline_close(*args)

        # admission and packing
        part, closes, rest = adm.part(list(self.segments))
        self.segments = deque(rest)
        rows = 0
        fill = list(self.fill)
        for seg in part:
            rows += (fill[seg.queue] + seg.dws) // ROW_DW - fill[seg.queue] // ROW_DW
            fill[seg.queue] += seg.dws
        if part or closes:
            charged = rows + len(closes) + sum(int(s.close) + int(s.trunc) for s in part)
            self.parts.append({"cycle": self.cycle, "segments": part, "closes": closes, "rows": rows,
                               "charged": charged})
        for seg in part:
            q = seg.queue
            if seg.close:
                self._close(q, True)
            if self.open[q] is None:
                self.open[q] = SimFrame(q, self.fill[q], 0, 0, False, False)
            frame = self.open[q]
            rows = (self.fill[q] + seg.dws) // ROW_DW - self.fill[q] // ROW_DW
            for _ in range(rows):
                self._stage(q, True)
            self.fill[q] += seg.dws
            frame.dws += seg.dws
            frame.ended = seg.end
            if seg.start:
                frame.tlps += 1
                self.tlps_in += 1
            if seg.trunc:
                self._close(q, True, trunc=True)
        for q in closes:
            self._close(q, True)

        # deadline closes
        for q in range(QUEUES):
            frame = self.open[q]
            if frame is None:
                continue
            frame.age += 1
            waiting = any(f.deadline for f in self.fifo[q])
            reserved = sum(1 for c in self.staging if c is False)
            if frame.age >= self.deadline and frame.ended and not waiting and reserved < STAGE_DEADLINE:
                self._close(q, False, deadline=True)

        # bank
        bank_busy = bool(self.staging)
        if self.staging:
            charged = self.staging.popleft()
            if charged:
                self._report("stage", 1)

        # builder and MAC
        if self.current is None:
            order = sorted(range(QUEUES), key=lambda q: (self.fifo[q][0].closed_at if self.fifo[q] else 1 << 30, q))
            for q in order:
                if self.fifo[q]:
                    frame = self.fifo[q].popleft()
                    raw = HEADER_BYTES + 4 * frame.dws
                    first_row = frame.start // ROW_DW
                    last_row = (frame.start + frame.dws - 1) // ROW_DW
                    self.current = [frame, last_row - first_row + 1, -(-raw // BEAT_BYTES), 0]
                    break
        if self.current is not None:
            frame, reads, beats, done = self.current
            if reads and not bank_busy:
                self.current[1] -= 1
            elif not reads and self.cycle % 2 == 0 and self.mac_ready(self.cycle):
                self.current[3] += 1
                if self.current[3] == beats:
                    self._finish(frame)
                    self.current = None
        self.cycle += 1

    def _finish(self, frame):
        frame.sent_at = self.cycle
        self.sent.append(frame)
        q = frame.queue
        if frame.charged:
            self._report("fifo", q)
        end_row = (frame.start + frame.dws) // ROW_DW
        while self.released[q] < end_row:
            self.released[q] += 1
            self._report("row", q)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def busy(self):
        return bool(self.segments or self.admission.requests or self.current or self.staging
                    or any(self.fifo) or any(f is not None for f in self.open))


# REQUESTER SLOTS
def slot_residency(frame_dw=16, tracker_delay=5, close_to_first_beat=16, core_per_mac=2):
    """Core cycles a requester slot stays in use after close-all closes its write's frame."""
    beats = -(-(HEADER_BYTES + 4 * frame_dw) // BEAT_BYTES)
    return close_to_first_beat + core_per_mac * beats + tracker_delay


def requester_rate_limit(slots, residency, writes_per_beat):
    """Beats a cycle that the slot table allows when every write comes from a new requester."""
    return min(1.0, slots / (residency * writes_per_beat))


def requester_rate_sim(slots, residency, writes_per_beat, requesters=256, cycles=20000):
    """Beats a cycle with each slot held residency cycles, requesters taken round robin."""
    busy_until = {}
    free = slots
    releases = deque()
    beats = 0
    done_in_beat = 0
    writer = 0
    for cycle in range(cycles):
        while releases and releases[0][0] <= cycle:
            _, requester = releases.popleft()
            del busy_until[requester]
            free += 1
        while done_in_beat < writes_per_beat:
            requester = writer % requesters
            if requester not in busy_until:
                if free == 0:
                    break
                free -= 1
                busy_until[requester] = cycle + residency
                releases.append((cycle + residency, requester))
            writer += 1
            done_in_beat += 1
        if done_in_beat == writes_per_beat:
            beats += 1
            done_in_beat = 0
    return beats / cycles
