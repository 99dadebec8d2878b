#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys
import zlib

# SIZES
REMOTES_PER_SLICE = 64
SLICES = 4
REMOTES = SLICES * REMOTES_PER_SLICE
PORTS = 64
FLOWS_PER_PORT = 16
FLOWS = PORTS * FLOWS_PER_PORT
CLASSES = 8
WINDOW = 4
MAX_RECORDS = 16
MAX_PAIRS = 4
OPEN_SLOTS = 8
FLOW_BANKS = 4
AUDIT_QUEUE_DEPTH = 8
REISSUE_CREDITS = 2
REQUEST_CREDITS = 2
FRAME_BUFFER_WORDS = 128
FRAME_BUFFER_RESERVE = OPEN_SLOTS + SLICES * REISSUE_CREDITS
REQUESTS_AHEAD = 4
BACKLOG_LIMIT = 4095
OUTSTANDING_LIMIT = 65535
SEQUENCE_MASK = 0xFFFF
CREDIT_MASK = 0xFFFF
GRANTED_MASK = 0xFFFFFF

# REGISTER RESET VALUES
BUNDLE_AGE_RESET = 32
AUDIT_TIMEOUT_RESET = 0x0100

# MESSAGE AND FRAME TYPES
TYPE_REQUEST = 1
TYPE_AUDIT = 2
TYPE_BUNDLE = 3
TYPE_AUDIT_REQUEST = 4
RECORD_NEW = 1
RECORD_REISSUE = 2

EVENTS = (
    "request", "grant", "bundle", "frame", "audit", "crc_error", "format_error",
    "reissue", "audit_request", "reconciled", "reclaimed", "mismatch", "stale",
    "ecc_corrected", "ecc_uncorrectable", "timeout", "request_overflow", "grant_return",
)

IRQ_BITS = {"crc_error": 0, "format_error": 1, "stale": 2, "mismatch": 3}


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def remote_slice(remote):
    return remote & 3


def remote_local(remote):
    return remote >> 2


def make_remote(local, slice_index):
    return (local << 2) | slice_index


def flow_port(flow):
    return flow >> 4


def flow_bank(flow):
    return flow_port(flow) & 3


def sequence_distance(a, b):
    return (a - b) & SEQUENCE_MASK


# FRAME LAYOUT
def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def seal_message(value):
    body = (value >> 32).to_bytes(12, "big")
    return (value & ~0xFFFFFFFF) | crc32(body)


def pack_request(flow, credits):
    value = (TYPE_REQUEST << 124) | ((flow & 0x3FF) << 104) | ((credits & 0xFFF) << 80)
    return seal_message(value)


def pack_audit(remote, sequence, received_map, credits):
    value = (TYPE_AUDIT << 124) | ((remote & 0xFF) << 112) | ((sequence & SEQUENCE_MASK) << 96)
    value |= ((received_map & 0xF) << 92) | ((credits & CREDIT_MASK) << 64)
    return seal_message(value)


def parse_message(tdata, tkeep=0xFFFF, tlast=1, tuser=0, remotes=REMOTES):
    """Returns (kind, fields) for a receive beat, kind being request, audit, crc_error or format_error."""
    if tuser:
        return "crc_error", None
    if crc32((tdata >> 32).to_bytes(12, "big")) != tdata & 0xFFFFFFFF:
        return "crc_error", None
    if tkeep != 0xFFFF or not tlast:
        return "format_error", None
    message_type = tdata >> 124
    if message_type == TYPE_REQUEST:
        return "request", {"flow": (tdata >> 104) & 0x3FF, "credits": (tdata >> 80) & 0xFFF}
    if message_type == TYPE_AUDIT:
        remote = (tdata >> 112) & 0xFF
        if remote >= remotes:
            return "format_error", None
        return "audit", {
            "remote": remote,
            "sequence": (tdata >> 96) & SEQUENCE_MASK,
            "map": (tdata >> 92) & 0xF,
            "credits": (tdata >> 64) & CREDIT_MASK,
        }
    return "format_error", None


def bundle_beats(count):
    return math.ceil((80 + 12 * count) / 128)


def pack_bundle_frame(remote, traffic_class, sequence, records):
    """Packs a bundle frame into 128-bit beats, beat 0 first. A record is (kind, flow)."""
    count = len(records)
    check(1 <= count <= MAX_RECORDS, "bundle of %d records" % count)
    beats = bundle_beats(count)
    width = 128 * beats
    value = (TYPE_BUNDLE << (width - 4)) | ((remote & 0xFF) << (width - 16))
    value |= ((traffic_class & 7) << (width - 20)) | ((count & 0x1F) << (width - 32))
    value |= (sequence & SEQUENCE_MASK) << (width - 48)
    for index, (kind, flow) in enumerate(records):
        value |= (((kind & 3) << 10) | (flow & 0x3FF)) << (width - 60 - 12 * index)
    body = (value >> 32).to_bytes(width // 8 - 4, "big")
    value |= crc32(body)
    return [(value >> (128 * (beats - 1 - beat))) & ((1 << 128) - 1) for beat in range(beats)]


def pack_audit_request(remote, sequence):
    value = (TYPE_AUDIT_REQUEST << 124) | ((remote & 0xFF) << 112) | ((sequence & SEQUENCE_MASK) << 80)
    return [seal_message(value)]


def unpack_frame(beats):
    """Reads a transmit frame back from its beats and checks its CRC."""
    width = 128 * len(beats)
    value = 0
    for beat in beats:
        value = (value << 128) | beat
    body = (value >> 32).to_bytes(width // 8 - 4, "big")
    frame = {"crc_good": crc32(body) == value & 0xFFFFFFFF, "type": value >> (width - 4)}
    frame["remote"] = (value >> (width - 16)) & 0xFF
    if frame["type"] == TYPE_BUNDLE:
        count = (value >> (width - 32)) & 0x1F
        frame["class"] = (value >> (width - 20)) & 7
        frame["count"] = count
        frame["sequence"] = (value >> (width - 48)) & SEQUENCE_MASK
        frame["records"] = []
        for index in range(count):
            record = (value >> (width - 60 - 12 * index)) & 0xFFF
            frame["records"].append((record >> 10, record & 0x3FF))
        frame["beats_good"] = len(beats) == bundle_beats(count)
    elif frame["type"] == TYPE_AUDIT_REQUEST:
        frame["sequence"] = (value >> 80) & SEQUENCE_MASK
        frame["beats_good"] = len(beats) == 1
    return frame


# REMOTE BEHAVIOUR
class Remote:
    """A remote as Tsavorite-FCS interface, Remote behaviour, describes it."""

    def __init__(self, number):
        self.number = number
        self.sequence = 0
        self.received = set()
        self.credits = 0
        self.accepted_ids = set()
        self.accepted_flows = collections.Counter()
        self.unaudited = 0

    def take_bundle(self, frame, credit_ids):
        ahead = sequence_distance(frame["sequence"], self.sequence)
        if not frame["crc_good"] or not (0 < ahead < 0x8000):
            return False
        self.sequence = frame["sequence"]
        self.received = {s for s in self.received if sequence_distance(self.sequence, s) < WINDOW}
        self.received.add(self.sequence)
        self.credits = (self.credits + frame["count"]) & CREDIT_MASK
        for credit in credit_ids:
            check(credit not in self.accepted_ids, "remote %d received credit %d twice" % (self.number, credit))
            self.accepted_ids.add(credit)
        for _, flow in frame["records"]:
            self.accepted_flows[flow] += 1
        self.unaudited += 1
        return True

    def take_request(self, frame):
        if not frame["crc_good"]:
            return False
        if 0 < sequence_distance(frame["sequence"], self.sequence) < 0x8000:
            self.sequence = frame["sequence"]
            self.received = {s for s in self.received if sequence_distance(self.sequence, s) < WINDOW}
        return True

    def audit(self):
        received_map = 0
        for bit in range(WINDOW):
            if ((self.sequence - bit) & SEQUENCE_MASK) in self.received:
                received_map |= 1 << bit
        self.unaudited = 0
        return pack_audit(self.number, self.sequence, received_map, self.credits)


# LEDGER SLICE
class InFlight:
    __slots__ = ("sequence", "traffic_class", "count", "pairs", "credit_ids")

    def __init__(self, sequence, traffic_class, count, pairs, credit_ids):
        self.sequence = sequence
        self.traffic_class = traffic_class
        self.count = count
        self.pairs = pairs
        self.credit_ids = credit_ids


class RemoteState:
    def __init__(self):
        self.last = 0
        self.audited = 0
        self.total = 0
        self.transmitted = 0
        self.timer = 0
        self.inflight = collections.OrderedDict()
        self.log = {}
        self.reissuing = 0


class LedgerWord:
    __slots__ = ("outstanding", "granted", "reclaimed", "saturated")

    def __init__(self):
        self.outstanding = 0
        self.granted = 0
        self.reclaimed = 0
        self.saturated = False


class Slice:
    def __init__(self, device, index):
        self.device = device
        self.index = index
        self.remotes = [RemoteState() for _ in range(REMOTES_PER_SLICE)]
        self.ledger = [[LedgerWord() for _ in range(CLASSES)] for _ in range(REMOTES_PER_SLICE)]
        self.audits = collections.deque()
        self.walk = None
        self.reissue_credits = REISSUE_CREDITS
        self.request_credits = REQUEST_CREDITS
        self.audit_timeout = AUDIT_TIMEOUT_RESET
        self.timing = set()
        self.expired = collections.deque()
        self.walk_holds = 0

    def remote_number(self, local):
        return make_remote(local, self.index)

    def take_bundle(self, local, traffic_class, pairs, credit_ids):
        state = self.remotes[local]
        sequence = (state.last + 1) & SEQUENCE_MASK
        check(sequence_distance(sequence, state.audited) <= WINDOW,
              "remote %d: fifth bundle in flight" % self.remote_number(local))
        slot = sequence & (WINDOW - 1)
        holder = state.log.get(slot)
        check(holder is None, "remote %d: log word of bundle %d overwritten by %d"
              % (self.remote_number(local), holder if holder is not None else -1, sequence))
        count = sum(number for _, number in pairs)
        state.inflight[sequence] = InFlight(sequence, traffic_class, count, pairs, credit_ids)
        state.log[slot] = sequence
        state.last = sequence
        word = self.ledger[local][traffic_class]
        word.outstanding = min(OUTSTANDING_LIMIT, word.outstanding + count)
        word.saturated = word.saturated or word.outstanding == OUTSTANDING_LIMIT
        word.granted = (word.granted + count) & GRANTED_MASK
        return sequence

    def bundle_sent(self, local):
        state = self.remotes[local]
        unaudited = sequence_distance(state.last, state.audited)
        check(state.transmitted < unaudited, "transmitted notice with no bundle waiting")
        state.transmitted += 1
        state.timer = 0
        self.timing.add(local)

    def step(self):
        self.step_timers()
        self.step_audit_lane()

    def step_timers(self):
        limit = self.audit_timeout * 16
        if limit:
            for local in list(self.timing):
                state = self.remotes[local]
                if state.transmitted == 0:
                    self.timing.discard(local)
                    continue
                state.timer += 1
                if state.timer >= limit and local not in self.expired:
                    self.expired.append(local)
                    self.device.count("timeout")
                    state.timer = 0
        while self.expired and self.request_credits:
            local = self.expired.popleft()
            state = self.remotes[local]
            if state.transmitted == 0:
                continue
            self.request_credits -= 1
            sequence = (state.audited + state.transmitted) & SEQUENCE_MASK
            self.device.scheduler.take_audit_request(self, self.remote_number(local), sequence)

    def step_audit_lane(self):
        if self.walk is None and self.audits:
            self.start_audit(self.audits.popleft())
            return
        if self.walk is not None:
            self.reconcile_one()

    def start_audit(self, audit):
        local = remote_local(audit["remote"])
        state = self.remotes[local]
        distance = sequence_distance(audit["sequence"], state.audited)
        if 1 <= distance <= state.transmitted:
            self.walk = {"local": local, "audit": audit, "length": distance, "step": 1, "found": 0}
            self.reconcile_one()
        elif distance == 0:
            if audit["credits"] != state.total:
                self.device.count("mismatch")
            state.total = audit["credits"]
            state.timer = 0
        else:
            self.device.count("stale")

    def reconcile_one(self):
        walk = self.walk
        local = walk["local"]
        state = self.remotes[local]
        sequence = (state.audited + 1) & SEQUENCE_MASK
        bundle = state.inflight[sequence]
        received = (walk["audit"]["map"] >> (walk["length"] - walk["step"])) & 1
        if not received and self.reissue_credits == 0:
            # A lost bundle holds the walk until a reissue credit is free, so that its log word is read
            # before any new bundle can take it.
            self.walk_holds += 1
            return
        del state.inflight[sequence]
        del state.log[sequence & (WINDOW - 1)]
        word = self.ledger[local][bundle.traffic_class]
        check(word.outstanding >= bundle.count or word.saturated,
              "remote %d: decrement below zero" % self.remote_number(local))
        word.outstanding = max(0, word.outstanding - bundle.count)
        remote = self.remote_number(local)
        if received:
            walk["found"] += bundle.count
            self.device.count("reconciled")
            self.device.scheduler.release(remote)
        else:
            word.reclaimed = (word.reclaimed + bundle.count) & CREDIT_MASK
            self.device.count("reclaimed")
            self.reissue_credits -= 1
            state.reissuing += 1
            self.device.scheduler.take_reissue(self, remote, bundle)
        state.audited = sequence
        state.transmitted -= 1
        if walk["step"] == walk["length"]:
            audit = walk["audit"]
            if (state.total + walk["found"]) & CREDIT_MASK != audit["credits"]:
                self.device.count("mismatch")
            state.total = audit["credits"]
            state.timer = 0
            self.walk = None
        else:
            walk["step"] += 1

    def reissue_answered(self, local):
        self.remotes[local].reissuing -= 1
        self.reissue_credits += 1

    # REMOTE_STATE: last audited sequence, bundles in flight and window entries held
    def remote_state(self, local):
        state = self.remotes[local]
        in_flight = len(state.inflight)
        held = in_flight + state.reissuing
        return state.audited | (in_flight << 16) | (held << 24)

    def check_ledger(self):
        for local, state in enumerate(self.remotes):
            sums = collections.Counter()
            for bundle in state.inflight.values():
                sums[bundle.traffic_class] += bundle.count
            for traffic_class in range(CLASSES):
                word = self.ledger[local][traffic_class]
                if not word.saturated:
                    check(word.outstanding == sums[traffic_class],
                          "remote %d class %d: outstanding %d, unaudited %d"
                          % (self.remote_number(local), traffic_class, word.outstanding, sums[traffic_class]))
            check(len(state.inflight) <= WINDOW, "more than a window in flight")


# SCHEDULER
class Bundle:
    __slots__ = ("remote", "traffic_class", "records", "pairs", "credit_ids", "age", "kind", "sequence")

    def __init__(self, remote, traffic_class, kind):
        self.remote = remote
        self.traffic_class = traffic_class
        self.records = []
        self.pairs = collections.OrderedDict()
        self.credit_ids = []
        self.age = 0
        self.kind = kind
        self.sequence = None


class Scheduler:
    def __init__(self, device):
        self.device = device
        self.enable = True
        self.bundle_age = BUNDLE_AGE_RESET
        self.flow_enable = [False] * FLOWS
        self.flow_remote = [0] * FLOWS
        self.flow_class = [0] * FLOWS
        self.flow_quantum = [0] * FLOWS
        self.backlog = [0] * FLOWS
        self.current = [0] * PORTS
        self.served = [0] * PORTS
        self.rate = [0] * PORTS
        self.bucket = [0] * PORTS
        self.tokens = [1] * PORTS
        self.fraction = [0] * PORTS
        self.pointer = 0
        self.held = [0] * REMOTES
        self.open = []
        self.frames = collections.deque()
        self.request_frames = collections.deque()
        self.requests_passed = 0
        self.reissues = collections.deque()
        self.reissue_latency = 4
        self.sending = None
        self.eligibility_delay = 0
        self.room_history = collections.deque()
        self.bank_accesses = [0] * FLOW_BANKS
        self.loaded = [set() for _ in range(PORTS)]

    # REGISTERS
    def write_flow(self, flow, enable, remote, traffic_class, quantum):
        self.flow_enable[flow] = enable
        self.flow_remote[flow] = remote
        self.flow_class[flow] = traffic_class
        self.flow_quantum[flow] = quantum

    def write_shaper(self, port, rate, bucket):
        self.rate[port] = rate
        self.bucket[port] = bucket
        self.tokens[port] = min(self.tokens[port], max(bucket, 1))

    def request(self, flow, credits):
        total = self.backlog[flow] + credits
        if total > BACKLOG_LIMIT:
            self.device.count("request_overflow")
        added = min(total, BACKLOG_LIMIT) - self.backlog[flow]
        self.backlog[flow] += added
        self.device.requested[flow] += added
        port = flow_port(flow)
        if (flow & 15) not in self.loaded[port]:
            self.bank_accesses[flow_bank(flow)] += 2

    # ELIGIBILITY
    def active(self, flow):
        return self.flow_enable[flow] and self.flow_remote[flow] < REMOTES and self.backlog[flow] > 0

    def room_now(self):
        rooms = {}
        for bundle in self.open:
            if len(bundle.records) < MAX_RECORDS:
                rooms[(bundle.remote, bundle.traffic_class)] = (len(bundle.pairs), frozenset(bundle.pairs))
        return list(self.held), rooms

    def has_room(self, flow, view):
        held, rooms = view
        remote = self.flow_remote[flow]
        if held[remote] < WINDOW:
            return True
        room = rooms.get((remote, self.flow_class[flow]))
        return room is not None and (flow in room[1] or room[0] < MAX_PAIRS)

    def candidate(self, port, view):
        base = port * FLOWS_PER_PORT
        start = self.current[port]
        for offset in range(FLOWS_PER_PORT):
            index = (start + offset) & 15
            flow = base + index
            if self.active(flow) and self.has_room(flow, view):
                return index
        return None

    def pick(self, port_ready):
        self.room_history.append(self.room_now())
        while len(self.room_history) > self.eligibility_delay + 1:
            self.room_history.popleft()
        view = self.room_history[0]
        if not self.enable or FRAME_BUFFER_WORDS - len(self.frames) < FRAME_BUFFER_RESERVE:
            return None
        for offset in range(PORTS):
            port = (self.pointer + offset) % PORTS
            if not port_ready[port] or (self.rate[port] and self.tokens[port] == 0):
                continue
            index = self.candidate(port, view)
            if index is None:
                continue
            self.pointer = (port + 1) % PORTS
            return port, index
        return None

    def grant(self, port, index):
        flow = port * FLOWS_PER_PORT + index
        if index != self.current[port]:
            self.current[port] = index
            self.served[port] = 0
        self.backlog[flow] -= 1
        if self.rate[port]:
            self.tokens[port] -= 1
        self.served[port] += 1
        self.device.count("grant")
        self.device.grants_by_port[port] += 1
        credit = self.device.new_credit(flow)
        if self.served[port] >= max(self.flow_quantum[flow], 1) or self.backlog[flow] == 0:
            self.current[port] = (index + 1) & 15
            self.served[port] = 0
            self.bank_accesses[flow_bank(flow)] += 2
        self.loaded[port] = {self.current[port], (self.current[port] + 1) & 15}
        if not self.build(flow, credit):
            self.backlog[flow] += 1
            self.device.count("grant_return")
            self.device.credit_returned(credit)

    # BUNDLE BUILDER
    def build(self, flow, credit):
        remote = self.flow_remote[flow]
        traffic_class = self.flow_class[flow]
        bundle = next((b for b in self.open if b.remote == remote and b.traffic_class == traffic_class), None)
        if bundle is not None and (flow in bundle.pairs or len(bundle.pairs) < MAX_PAIRS):
            self.add_record(bundle, flow, credit)
            if len(bundle.records) == MAX_RECORDS:
                self.close(bundle)
            return True
        if bundle is not None:
            self.close(bundle)
        if self.held[remote] >= WINDOW:
            return False
        if len(self.open) == OPEN_SLOTS:
            self.close(max(self.open, key=lambda b: b.age))
        bundle = Bundle(remote, traffic_class, RECORD_NEW)
        self.held[remote] += 1
        self.open.append(bundle)
        self.add_record(bundle, flow, credit)
        return True

    def add_record(self, bundle, flow, credit):
        bundle.records.append((RECORD_NEW, flow))
        bundle.pairs[flow] = bundle.pairs.get(flow, 0) + 1
        bundle.credit_ids.append(credit)

    def close(self, bundle):
        if bundle in self.open:
            self.open.remove(bundle)
        slice_unit = self.device.slices[remote_slice(bundle.remote)]
        pairs = list(bundle.pairs.items())
        bundle.sequence = slice_unit.take_bundle(remote_local(bundle.remote), bundle.traffic_class, pairs,
                                                 bundle.credit_ids)
        self.frames.append(bundle)
        check(len(self.frames) <= FRAME_BUFFER_WORDS, "frame buffer overflow")
        self.device.count("bundle")
        if bundle.kind == RECORD_REISSUE:
            self.device.count("reissue")

    def age_bundles(self):
        limit = max(self.bundle_age, 1)
        for bundle in list(self.open):
            bundle.age += 1
            if bundle.age >= limit:
                self.close(bundle)

    # SLICE REQUESTS
    def release(self, remote):
        check(self.held[remote] > 0, "release for remote %d with no window entry" % remote)
        self.held[remote] -= 1

    def take_reissue(self, slice_unit, remote, lost):
        self.reissues.append((self.device.cycle + self.reissue_latency, slice_unit, remote, lost))

    def take_audit_request(self, slice_unit, remote, sequence):
        self.request_frames.append((remote, sequence))
        slice_unit.request_credits += 1

    def close_reissue(self):
        if not self.reissues or self.reissues[0][0] > self.device.cycle:
            return
        _, slice_unit, remote, lost = self.reissues.popleft()
        bundle = Bundle(remote, lost.traffic_class, RECORD_REISSUE)
        for flow, count in lost.pairs:
            bundle.pairs[flow] = count
            bundle.records.extend([(RECORD_REISSUE, flow)] * count)
        bundle.credit_ids = list(lost.credit_ids)
        self.close(bundle)
        slice_unit.reissue_answered(remote_local(remote))

    # SHAPERS
    def refill(self):
        for port in range(PORTS):
            if self.rate[port]:
                self.fraction[port] += self.rate[port]
                if self.fraction[port] >= 65536:
                    self.fraction[port] -= 65536
                    self.tokens[port] = min(self.tokens[port] + 1, max(self.bucket[port], 1))

    # TRANSMITTER
    def transmit(self, ready):
        if self.sending is None:
            # A request goes ahead of the waiting bundle frames, but at most four in a row pass one.
            if self.request_frames and not (self.frames and self.requests_passed == REQUESTS_AHEAD):
                if self.frames:
                    self.requests_passed += 1
                remote, sequence = self.request_frames.popleft()
                self.sending = {"kind": TYPE_AUDIT_REQUEST, "remote": remote,
                                "beats": pack_audit_request(remote, sequence), "next": 0, "bundle": None}
            elif self.frames:
                self.requests_passed = 0
                bundle = self.frames.popleft()
                beats = pack_bundle_frame(bundle.remote, bundle.traffic_class, bundle.sequence, bundle.records)
                self.sending = {"kind": TYPE_BUNDLE, "remote": bundle.remote, "beats": beats, "next": 0,
                                "bundle": bundle}
        if self.sending is None or not ready:
            return
        self.sending["next"] += 1
        if self.sending["next"] < len(self.sending["beats"]):
            return
        frame, self.sending = self.sending, None
        if frame["kind"] == TYPE_BUNDLE:
            bundle = frame["bundle"]
            self.device.count("frame")
            self.device.slices[remote_slice(bundle.remote)].bundle_sent(remote_local(bundle.remote))
            self.device.frame_sent(frame["beats"], bundle)
        else:
            self.device.count("audit_request")
            self.device.frame_sent(frame["beats"], None)


# DEVICE AND TESTBENCH SIDE
class Device:
    """The device, its remotes and the fabric between them, stepped one core cycle at a time."""

    def __init__(self, seed=1, link_delay=8, audit_every=2, audit_hold=64):
        self.random = random.Random(seed)
        self.cycle = 0
        self.counters = collections.Counter()
        self.irq_status = 0
        self.scheduler = Scheduler(self)
        self.slices = [Slice(self, index) for index in range(SLICES)]
        self.remotes = [Remote(number) for number in range(REMOTES)]
        self.requested = [0] * FLOWS
        self.sent_new = [0] * FLOWS
        self.grants_by_port = [0] * PORTS
        self.credit_flow = {}
        self.next_credit = 0
        self.returned = set()
        self.link_delay = link_delay
        self.audit_every = audit_every
        self.audit_hold = audit_hold
        self.to_remote = collections.deque()
        self.receive_queue = collections.deque()
        self.pending_audits = []
        self.port_ready = [True] * PORTS
        self.tx_ready = lambda cycle: True
        self.drop_frame = lambda remote, frame: False
        self.drop_audit = lambda remote, beat: False
        self.silent = set()
        self.audit_wait = {}
        self.sent_sequences = collections.defaultdict(list)

    def count(self, event):
        check(event in EVENTS, "unknown event %s" % event)
        self.counters[event] += 1
        if event in IRQ_BITS:
            self.irq_status |= 1 << IRQ_BITS[event]

    def new_credit(self, flow):
        credit = self.next_credit
        self.next_credit += 1
        self.credit_flow[credit] = flow
        return credit

    def credit_returned(self, credit):
        self.returned.add(credit)

    # FABRIC
    def send_request(self, flow, credits):
        self.receive_queue.append(pack_request(flow, credits))

    def frame_sent(self, beats, bundle):
        frame = unpack_frame(beats)
        check(frame["crc_good"] and frame["beats_good"], "transmit frame layout")
        if bundle is not None:
            for kind, flow in bundle.records:
                if kind == RECORD_NEW:
                    self.sent_new[flow] += 1
            self.sent_sequences[bundle.remote].append(bundle.sequence)
        credit_ids = bundle.credit_ids if bundle is not None else []
        if self.drop_frame(frame["remote"], frame):
            return
        self.to_remote.append((self.cycle + self.link_delay, frame, credit_ids))

    def step_remotes(self):
        while self.to_remote and self.to_remote[0][0] <= self.cycle:
            _, frame, credit_ids = self.to_remote.popleft()
            remote = self.remotes[frame["remote"]]
            if frame["remote"] in self.silent:
                continue
            if frame["type"] == TYPE_BUNDLE:
                if remote.take_bundle(frame, credit_ids):
                    self.audit_wait.setdefault(remote.number, self.cycle)
                    if self.audit_every and remote.unaudited >= self.audit_every:
                        self.send_audit(remote)
            elif remote.take_request(frame):
                self.send_audit(remote)
        if self.audit_hold:
            for number, since in list(self.audit_wait.items()):
                if self.cycle - since >= self.audit_hold:
                    self.send_audit(self.remotes[number])

    def send_audit(self, remote):
        self.audit_wait.pop(remote.number, None)
        beat = remote.audit()
        if self.drop_audit(remote.number, beat):
            return
        self.pending_audits.append((self.cycle + self.link_delay, beat))

    def step_receive(self):
        if self.pending_audits:
            arrived = [item for item in self.pending_audits if item[0] <= self.cycle]
            if arrived:
                self.pending_audits = [item for item in self.pending_audits if item[0] > self.cycle]
                self.receive_queue.extend(beat for _, beat in sorted(arrived, key=lambda item: item[0]))
        if not self.receive_queue:
            return
        kind, fields = parse_message(self.receive_queue[0])
        if kind == "audit":
            slice_unit = self.slices[remote_slice(fields["remote"])]
            if len(slice_unit.audits) >= AUDIT_QUEUE_DEPTH:
                return
            self.receive_queue.popleft()
            self.count("audit")
            slice_unit.audits.append(fields)
            return
        self.receive_queue.popleft()
        if kind == "request":
            self.count("request")
            self.scheduler.request(fields["flow"], fields["credits"])
        else:
            self.count(kind)

    # CYCLE
    def step(self):
        scheduler = self.scheduler
        scheduler.close_reissue()
        picked = scheduler.pick(self.port_ready)
        if picked is not None:
            scheduler.grant(*picked)
        scheduler.age_bundles()
        scheduler.refill()
        self.step_receive()
        for slice_unit in self.slices:
            slice_unit.step()
        scheduler.transmit(self.tx_ready(self.cycle))
        self.step_remotes()
        self.cycle += 1

    def run(self, cycles, check_every=256):
        for _ in range(cycles):
            self.step()
            if self.cycle % check_every == 0:
                self.check()

    # CHECKS
    def unsent_new(self):
        unsent = collections.Counter()
        for bundle in list(self.scheduler.open) + list(self.scheduler.frames):
            if bundle.kind == RECORD_NEW:
                for _, flow in bundle.records:
                    unsent[flow] += 1
        if self.scheduler.sending is not None and self.scheduler.sending["bundle"] is not None:
            bundle = self.scheduler.sending["bundle"]
            if bundle.kind == RECORD_NEW:
                for _, flow in bundle.records:
                    unsent[flow] += 1
        return unsent

    def check(self):
        unsent = self.unsent_new()
        for flow in range(FLOWS):
            held = self.scheduler.backlog[flow] + self.sent_new[flow] + unsent[flow]
            check(self.requested[flow] == held,
                  "flow %d: requested %d, backlog + sent + unsent %d" % (flow, self.requested[flow], held))
        for remote in range(REMOTES):
            check(self.scheduler.held[remote] <= WINDOW, "remote %d holds more than a window" % remote)
        opened = collections.Counter(bundle.remote for bundle in self.scheduler.open)
        for slice_unit in self.slices:
            slice_unit.check_ledger()
            for local in range(REMOTES_PER_SLICE):
                remote = slice_unit.remote_number(local)
                held = slice_unit.remote_state(local) >> 24
                check(held == self.scheduler.held[remote] - opened[remote],
                      "remote %d: REMOTE_STATE holds %d entries, the window %d less %d open"
                      % (remote, held, self.scheduler.held[remote], opened[remote]))

    def delivered_once(self):
        """Every credit granted and not given back has reached its remote exactly once."""
        accepted = set()
        for remote in self.remotes:
            overlap = accepted & remote.accepted_ids
            check(not overlap, "credit accepted by two remotes")
            accepted |= remote.accepted_ids
        granted = set(self.credit_flow) - self.returned
        missing = granted - accepted
        return len(missing)

    def idle(self):
        no_flight = all(not state.inflight for slice_unit in self.slices for state in slice_unit.remotes)
        return (no_flight and not self.scheduler.open and not self.scheduler.frames
                and not self.scheduler.reissues and self.scheduler.sending is None)


# WORKLOAD HELPERS
def other_remote(flow, excluded):
    remote = flow % (REMOTES - 1)
    return remote + 1 if remote >= excluded else remote


def setup_flows(device, assignment, quantum=4, credits=2000):
    """assignment maps a flow to (remote, class); each flow is enabled and given a backlog."""
    for flow, (remote, traffic_class) in assignment.items():
        device.scheduler.write_flow(flow, True, remote, traffic_class, quantum)
        if credits:
            device.scheduler.request(flow, credits)


def keep_backlog(device, flows, low=64, credits=512):
    for flow in flows:
        if device.scheduler.backlog[flow] < low and len(device.receive_queue) < 4:
            device.send_request(flow, credits)


def measure_rate(device, cycles, flows=None, refill=True):
    start_grants = device.counters["grant"]
    for _ in range(cycles):
        if refill and flows is not None and device.cycle % 16 == 0:
            keep_backlog(device, flows)
        device.step()
        if device.cycle % 256 == 0:
            device.check()
    return (device.counters["grant"] - start_grants) * 1000 // cycles


def drain(device, cycles=20000):
    """Stops new grants and runs until every bundle is audited or the cycles run out."""
    device.scheduler.enable = False
    for _ in range(cycles):
        device.step()
        if device.idle():
            break
    device.check()


# SCENARIOS
def scenario_workload(seed):
    device = Device(seed)
    assignment = {flow: (flow % REMOTES, (flow // REMOTES) % CLASSES) for flow in range(FLOWS)}
    setup_flows(device, assignment)
    device.run(2000)
    rate = measure_rate(device, 8000, list(assignment))
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    drain(device)
    check(device.delivered_once() == 0, "credits not delivered")
    return {"grants_per_kcycle": rate, "bundles": device.counters["bundle"]}


def scenario_r1(seed):
    # Two remotes of slice 0 in all eight classes over the 64 ports: 16 (remote, class) pairs.
    device = Device(seed)
    remotes = [make_remote(0, 0), make_remote(1, 0)]
    assignment = {flow: (remotes[flow_port(flow) % 2], (flow_port(flow) // 2) % CLASSES) for flow in range(FLOWS)}
    setup_flows(device, assignment)
    device.run(2000)
    rate = measure_rate(device, 8000, list(assignment))
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    drain(device)
    check(device.delivered_once() == 0, "credits not delivered")
    return {"grants_per_kcycle": rate, "records_per_bundle": device.counters["grant"] // device.counters["bundle"]}


def scenario_r1_one_record(seed):
    # Sixteen remotes of slice 0 in one class, so the pairs outnumber the open slots and every grant
    # closes a one-record bundle: the slice takes a notice and reconciles a bundle every cycle.
    device = Device(seed)
    remotes = [make_remote(local, 0) for local in range(16)]
    assignment = {flow: (remotes[flow_port(flow) % 16], 0) for flow in range(FLOWS)}
    setup_flows(device, assignment)
    device.run(2000)
    start_bundles = device.counters["bundle"]
    start_reconciled = device.counters["reconciled"]
    rate = measure_rate(device, 8000, list(assignment))
    bundles = (device.counters["bundle"] - start_bundles) * 1000 // 8000
    reconciled = (device.counters["reconciled"] - start_reconciled) * 1000 // 8000
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    check(bundles >= 990, "%d bundles per kcycle" % bundles)
    drain(device)
    check(device.delivered_once() == 0, "credits not delivered")
    return {"grants_per_kcycle": rate, "bundles_per_kcycle": bundles, "reconciled_per_kcycle": reconciled}


def scenario_r3(seed):
    # Remote 5 answers nothing; its flows sit at index 0 of ports 0 to 7. The rest keep the full rate.
    device = Device(seed)
    device.silent.add(5)
    assignment = {flow: (other_remote(flow, 5), flow % CLASSES) for flow in range(FLOWS)}
    for port in range(8):
        assignment[port * FLOWS_PER_PORT] = (5, 0)
    setup_flows(device, assignment)
    device.run(2000)
    rate = measure_rate(device, 6000, list(assignment))
    check(device.scheduler.held[5] == WINDOW, "silent remote does not hold its window")
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    return {"grants_per_kcycle": rate, "timeouts": device.counters["timeout"]}


def scenario_r4(seed):
    # Transmit stalls three times longer than the audit timer, every second audit is dropped and
    # every seventh frame is lost, reissues included.
    device = Device(seed)
    assignment = {port * FLOWS_PER_PORT: (port % 32, 0) for port in range(PORTS)}
    setup_flows(device, assignment, credits=200)
    for slice_unit in device.slices:
        slice_unit.audit_timeout = 2
    device.tx_ready = lambda cycle: not (1000 <= cycle < 1100)
    dropped = [0]

    def drop_audit(remote, beat):
        dropped[0] += 1
        return dropped[0] % 2 == 0

    def drop_frame(remote, frame):
        dropped[1] += 1
        return dropped[1] % 7 == 0

    dropped.append(0)
    device.drop_audit = drop_audit
    device.drop_frame = drop_frame
    device.run(3000)
    device.drop_audit = lambda remote, beat: False
    device.drop_frame = lambda remote, frame: False
    drain(device, 40000)
    missing = device.delivered_once()
    check(missing == 0, "%d credits not delivered" % missing)
    check(device.counters["timeout"] > 0, "no audit timer expired")
    return {"timeouts": device.counters["timeout"], "reissues": device.counters["reissue"]}


def scenario_r5(seed):
    # Requests for port 5's head flow arrive while it is served.
    device = Device(seed)
    flow = 5 * FLOWS_PER_PORT
    setup_flows(device, {flow: (9, 1)}, quantum=8, credits=2)
    for cycle in range(400):
        if cycle % 3 == 0:
            device.send_request(flow, 10)
        device.step()
        device.check()
    drain(device)
    check(device.delivered_once() == 0, "credits not delivered")
    check(device.requested[flow] == device.scheduler.backlog[flow] + device.sent_new[flow], "backlog lost")
    return {"requested": device.requested[flow], "sent": device.sent_new[flow]}


def scenario_r6(seed):
    # One-credit quanta and one-credit requests for flows that are not loaded.
    device = Device(seed)
    assignment = {flow: (flow % REMOTES, 0) for flow in range(FLOWS)}
    setup_flows(device, assignment, quantum=1, credits=64)
    device.run(500)
    device.scheduler.bank_accesses = [0] * FLOW_BANKS
    start = device.counters["grant"]
    for cycle in range(4000):
        device.send_request(device.random.randrange(FLOWS), 1)
        device.step()
    device.check()
    rate = (device.counters["grant"] - start) * 1000 // 4000
    mean = sum(device.scheduler.bank_accesses) * 1000 // (4000 * FLOW_BANKS)
    busiest = max(device.scheduler.bank_accesses) * 1000 // 4000
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    check(mean <= 1000, "flow banks need %d accesses per kcycle each" % mean)
    return {"grants_per_kcycle": rate, "bank_accesses_per_kcycle": mean, "busiest_bank": busiest}


def scenario_r7(seed):
    # Port 3 alone is eligible, with a bucket of one token and a slow refill.
    device = Device(seed)
    device.scheduler.write_shaper(3, 1000, 1)
    setup_flows(device, {3 * FLOWS_PER_PORT: (7, 0)}, credits=1000)
    cycles = 5000
    device.run(cycles)
    bound = 1 + math.ceil(1000 * cycles / 65536)
    check(device.grants_by_port[3] <= bound, "port 3 got %d grants, bound %d" % (device.grants_by_port[3], bound))
    return {"grants": device.grants_by_port[3], "bound": bound}


def scenario_s1(seed):
    # Remote 12 is dead and every port's flow 0 goes to it.
    device = Device(seed)
    device.silent.add(12)
    assignment = {flow: (other_remote(flow, 12), flow % CLASSES) for flow in range(FLOWS)}
    for port in range(PORTS):
        assignment[port * FLOWS_PER_PORT] = (12, 0)
    setup_flows(device, assignment)
    device.run(2000)
    rate = measure_rate(device, 6000, list(assignment))
    check(rate == 1000, "grant rate %d per kcycle" % rate)
    return {"grants_per_kcycle": rate, "dead_remote_window": device.scheduler.held[12]}


def scenario_s2(seed):
    # The last two bundles sent to remote 6 are lost and nothing more is sent to it.
    device = Device(seed)
    flow = 2 * FLOWS_PER_PORT
    setup_flows(device, {flow: (6, 0)}, quantum=1, credits=4)
    device.scheduler.bundle_age = 1
    device.audit_every = 0
    device.audit_hold = 0
    device.slices[remote_slice(6)].audit_timeout = 2
    lost = []

    def drop_frame(remote, frame):
        if frame["type"] == TYPE_BUNDLE and frame["sequence"] in (3, 4) and frame["records"][0][0] == RECORD_NEW:
            lost.append(frame["sequence"])
            return True
        return False

    device.drop_frame = drop_frame
    device.run(600)
    drain(device)
    missing = device.delivered_once()
    check(lost == [3, 4], "lost %s" % lost)
    check(missing == 0, "%d credits not delivered" % missing)
    check(device.counters["reissue"] == 2, "%d reissues" % device.counters["reissue"])
    return {"reissues": device.counters["reissue"], "audit_requests": device.counters["audit_request"]}


def scenario_s3(seed):
    # Three bundles of remote 10 are covered by one audit, and the middle one is lost.
    device = Device(seed)
    flow = 4 * FLOWS_PER_PORT
    setup_flows(device, {flow: (10, 2)}, quantum=1, credits=3)
    device.scheduler.bundle_age = 1
    device.audit_every = 2
    device.audit_hold = 0
    device.drop_frame = lambda remote, frame: frame["type"] == TYPE_BUNDLE and frame["sequence"] == 2
    device.run(200)
    drain(device)
    reissued = device.sent_sequences[10]
    check(device.counters["reclaimed"] == 1, "%d bundles reclaimed" % device.counters["reclaimed"])
    check(reissued == [1, 2, 3, 4], "sequences sent %s" % reissued)
    check(device.delivered_once() == 0, "credits not delivered")
    return {"reclaimed": device.counters["reclaimed"], "sequences": reissued}


def scenario_s4(seed):
    # A bundle of 16 records over four flows is lost; its reissue repeats the flows and counts.
    device = Device(seed)
    flows = [port * FLOWS_PER_PORT for port in (0, 1, 2, 3)]
    setup_flows(device, {flow: (20, 3) for flow in flows}, quantum=4, credits=4)
    device.drop_frame = lambda remote, frame: frame["type"] == TYPE_BUNDLE and frame["sequence"] == 1
    device.run(400)
    drain(device)
    accepted = device.remotes[20].accepted_flows
    check(all(accepted[flow] == 4 for flow in flows), "flows delivered %s" % dict(accepted))
    check(device.counters["reissue"] == 1, "%d reissues" % device.counters["reissue"])
    check(device.delivered_once() == 0, "credits not delivered")
    return {"reissues": device.counters["reissue"], "records": sum(accepted.values())}


def scenario_s5(seed):
    # Every bundle goes to one ledger word, so increments and decrements meet on one bank every cycle.
    device = Device(seed, link_delay=2, audit_every=1)
    assignment = {flow: (make_remote(3, 1), 5) for flow in range(0, FLOWS, 4)}
    setup_flows(device, assignment, quantum=1, credits=100)
    device.scheduler.bundle_age = 1
    device.run(3000)
    drain(device)
    word = device.slices[1].ledger[3][5]
    check(word.outstanding == 0 and not word.saturated, "outstanding %d" % word.outstanding)
    check(word.granted == device.counters["grant"] - device.counters["grant_return"], "granted %d" % word.granted)
    check(device.delivered_once() == 0, "credits not delivered")
    return {"granted": word.granted, "bundles": device.counters["bundle"]}


def scenario_s6(seed):
    # Ports 0 and 1 both serve remote 30, which has one window entry left, while eligibility lags.
    device = Device(seed, link_delay=40, audit_every=4, audit_hold=200)
    device.scheduler.eligibility_delay = 4
    assignment = {0: (30, 0), 16: (30, 1), 32: (30, 2), 48: (30, 3)}
    setup_flows(device, assignment, quantum=1, credits=50)
    device.scheduler.bundle_age = 2
    for _ in range(3000):
        device.step()
        device.check()
    drain(device)
    check(device.counters["grant_return"] > 0, "no grant was given back")
    check(device.delivered_once() == 0, "credits not delivered")
    return {"grant_returns": device.counters["grant_return"], "grants": device.counters["grant"]}


def scenario_m1(seed):
    # Three remotes of slice 0 each lose three bundles in a row, so lost bundles wait for reissue credits.
    device = Device(seed, audit_every=2)
    remotes = [make_remote(local, 0) for local in (1, 2, 3)]
    assignment = {port * FLOWS_PER_PORT: (remotes[port % 3], 0) for port in range(6)}
    setup_flows(device, assignment, quantum=1, credits=40)
    device.scheduler.bundle_age = 1
    device.drop_frame = lambda remote, frame: (frame["type"] == TYPE_BUNDLE and remote in remotes
                                               and frame["sequence"] in (5, 6, 7))
    device.run(1500)
    drain(device)
    check(device.slices[0].walk_holds > 0, "no walk waited for a reissue credit")
    check(device.delivered_once() == 0, "credits not delivered")
    return {"walk_holds": device.slices[0].walk_holds, "reissues": device.counters["reissue"]}


SCENARIOS = collections.OrderedDict([
    ("workload", ("sustained rate with every port ready", scenario_workload)),
    ("R1", ("two remotes of one slice in all classes", scenario_r1)),
    ("R1-one-record", ("one-record bundles every cycle in one slice", scenario_r1_one_record)),
    ("R3", ("silent remote holds its window, others keep the rate", scenario_r3)),
    ("R4", ("transmit stall and dropped audits issue no credit twice", scenario_r4)),
    ("R5", ("requests for the served flow are kept", scenario_r5)),
    ("R6", ("one-credit quanta and requests within the bank budget", scenario_r6)),
    ("R7", ("one port with one token is held to its shaper", scenario_r7)),
    ("S1", ("dead remote on every port stops no port", scenario_s1)),
    ("S2", ("last bundles lost are found by the audit request", scenario_s2)),
    ("S3", ("the received map names the lost bundle", scenario_s3)),
    ("S4", ("a reissue repeats four flows and their counts", scenario_s4)),
    ("S5", ("increments and decrements on one word", scenario_s5)),
    ("S6", ("two ports granted the last place of one remote", scenario_s6)),
    ("M1", ("lost bundles wait for reissue credits", scenario_m1)),
])

NOT_MODELLED = collections.OrderedDict([
    ("R2", "AXI4-Lite clock phase: testbench run axil"),
    ("R8", "audit latency in cycles: testbench run workload"),
    ("R9", "IR drop: power grid run"),
    ("SEC-DED", "ledger error correction: testbench run ecc"),
])


def run_scenario(name, seed=1):
    _, function = SCENARIOS[name]
    return function(seed)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tsavorite-FCS reference model scenarios")
    parser.add_argument("scenarios", nargs="*", help="scenario names (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="list the scenarios and exit")
    arguments = parser.parse_args(argv)
    if arguments.list:
        for name, (title, _) in SCENARIOS.items():
            print("%-16s %s" % (name, title))
        for name, where in NOT_MODELLED.items():
            print("%-16s not modelled (%s)" % (name, where))
        return 0
    names = arguments.scenarios or list(SCENARIOS)
    failed = 0
    for name in names:
        if name not in SCENARIOS:
            print("%-16s unknown scenario" % name)
            failed += 1
            continue
        try:
            figures = run_scenario(name, arguments.seed)
            text = " ".join("%s=%s" % item for item in figures.items())
            print("%-16s PASS %s" % (name, text))
        except ModelError as error:
            failed += 1
            print("%-16s FAIL %s" % (name, error))
    if not arguments.scenarios:
        for name, where in NOT_MODELLED.items():
            print("%-16s not modelled (%s)" % (name, where))
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
