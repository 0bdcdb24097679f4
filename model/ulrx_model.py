from dataclasses import dataclass, field

LANE_CONTEXTS = 12
LANES = 4
STREAMS = 4
USERS = 64
PAGE_LINES = 128
LINE_BYTES = 16

SIGNATURE = 0x4E
MPDU_MIN_BYTES = 14
MPDU_MAX_BYTES = 11454
FCS_RESIDUE = 0xDEBB20E3
CRC32_POLYNOMIAL = 0xEDB88320

SEQUENCE_SPACE = 4096
WINDOW = 1024
SCOREBOARD_LINES = 8
SCOREBOARD_LINE_BITS = 128


# DELIMITER

def delimiter_crc(bits):
    register = 0xFF
    for i in range(16):
        feedback = ((register >> 7) ^ (bits >> i)) & 1
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07

    # register bit 7 goes to field bit 0
    inverted = ~register & 0xFF
    return int(f"{inverted:08b}"[::-1], 2)


def delimiter_length_bits(length):
    return ((length >> 12) & 0x3) << 2 | (length & 0xFFF) << 4


def delimiter_word(length, eof=0, signature=SIGNATURE, crc=None):
    bits = delimiter_length_bits(length) | (eof & 1)
    if crc is None:
        crc = delimiter_crc(bits)
    return signature << 24 | crc << 16 | bits


def delimiter_length(word):
    return ((word >> 2) & 0x3) << 12 | (word >> 4) & 0xFFF


def delimiter_good(word):
    length = delimiter_length(word)
    return (word >> 24 == SIGNATURE
            and (word >> 16) & 0xFF == delimiter_crc(word & 0xFFFF)
            and (length == 0 or MPDU_MIN_BYTES <= length <= MPDU_MAX_BYTES))


PADDING_DELIMITER = delimiter_word(0)


# FCS

def crc32_update(register, data):
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (CRC32_POLYNOMIAL if register & 1 else 0)
    return register


def fcs(data):
    return (crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF).to_bytes(4, "little")


def fcs_good(mpdu):
    return crc32_update(0xFFFFFFFF, mpdu) == FCS_RESIDUE


# MAC HEADER

def field_value(data, offset, size):
    # a field not wholly received reads as zero
    if offset + size > len(data):
        return 0
    return int.from_bytes(data[offset:offset + size], "little")


@dataclass
class Status:
    length: int
    fcs_ok: bool
    truncated: bool
    frame_control: int
    sequence_control: int
    qos_control: int
    ht_control: int
    qos: bool
    htc: bool
    addr4: bool
    bsr: bool

    @property
    def frame_type(self):
        return (self.frame_control >> 2) & 0x3

    @property
    def subtype(self):
        return (self.frame_control >> 4) & 0xF

    @property
    def type_subtype(self):
        return self.frame_type << 4 | self.subtype

    @property
    def tid(self):
        return self.qos_control & 0xF

    @property
    def sequence_number(self):
        return self.sequence_control >> 4

    @property
    def writes_bsr(self):
        return self.bsr and self.fcs_ok and not self.truncated

    @property
    def bsr_entry(self):
        if not self.writes_bsr:
            return 0
        power_management = (self.frame_control >> 12) & 1
        return 1 << 27 | power_management << 26 | self.ht_control >> 6

    @property
    def line(self):
        return (self.length
                | self.fcs_ok << 14
                | self.truncated << 15
                | self.frame_control << 16
                | self.sequence_control << 32
                | self.qos_control << 48
                | self.ht_control << 64
                | self.qos << 96
                | self.htc << 97
                | self.addr4 << 98
                | self.bsr << 99)


def parse_mpdu(data, truncated=False):
    frame_control = field_value(data, 0, 2)
    frame_type = (frame_control >> 2) & 0x3
    subtype = (frame_control >> 4) & 0xF
    addr4 = bool(frame_control >> 8 & 1 and frame_control >> 9 & 1)
    qos = frame_type == 2 and bool(subtype & 0x8)
    htc = bool(frame_control >> 15 & 1) and (qos or frame_type == 0)

    qos_offset = 30 if addr4 else 24
    qos_control = field_value(data, qos_offset, 2) if qos else 0
    htc_offset = 24 + 6 * addr4 + 2 * qos
    ht_control = field_value(data, htc_offset, 4) if htc else 0
    bsr = htc and ht_control & 0x3 == 3 and (ht_control >> 2) & 0xF == 3

    return Status(
        length=len(data),
        fcs_ok=not truncated and fcs_good(data),
        truncated=truncated,
        frame_control=frame_control,
        sequence_control=field_value(data, 22, 2),
        qos_control=qos_control,
        ht_control=ht_control,
        qos=qos,
        htc=htc,
        addr4=addr4,
        bsr=bsr)


# RECEIVE PATH

@dataclass
class TableEntry:
    enable: bool
    lane: int
    context: int

    @property
    def value(self):
        return self.enable << 6 | self.lane << 4 | self.context


@dataclass
class Word:
    stream: int
    user: int
    first: bool
    last: bool
    data: int

    @property
    def entry(self):
        return (self.stream << 40 | self.user << 34 | self.first << 33
                | self.last << 32 | self.data)


@dataclass
class LaneCounters:
    mpdus: int = 0
    fcs_errors: int = 0
    delimiter_errors: int = 0
    truncated: int = 0
    context_errors: int = 0

    def values(self):
        return [self.mpdus, self.fcs_errors, self.delimiter_errors,
                self.truncated, self.context_errors]


@dataclass
class Mpdu:
    user: int
    lane: int
    context: int
    data: bytes
    status: Status


DELIMITER = "delimiter"
HUNT = "hunt"
BODY = "body"


@dataclass
class ContextState:
    mode: str = DELIMITER
    open: bool = False
    length: int = 0
    data: bytearray = field(default_factory=bytearray)


class Receiver:
    def __init__(self, table):
        self.table = table
        self.counters = [LaneCounters() for _ in range(LANES)]
        self.dropped_words = [0] * STREAMS
        self.mpdus = []

        # State is kept per user, so two users bound to one context are
        # not merged as the lane would merge them.
        self.states = {}

    def run(self, words):
        for word in words:
            self.receive(word)
        return self

    def receive(self, word):
        entry = self.table[word.user]
        if not entry.enable:
            self.dropped_words[word.stream] += 1
            return
        if entry.context >= LANE_CONTEXTS:
            self.counters[entry.lane].context_errors += 1
            return

        state = self.states.setdefault(word.user, ContextState())
        if word.first and state.open:
            self.close(word.user, entry, state)
        state.open = True

        if state.mode == BODY:
            take = min(4, state.length - len(state.data))
            state.data += word.data.to_bytes(4, "little")[:take]
            if len(state.data) == state.length:
                self.finish(word.user, entry, state, truncated=False)
        elif delimiter_good(word.data):
            state.length = delimiter_length(word.data)
            state.mode = BODY if state.length else DELIMITER
        else:
            if state.mode == DELIMITER:
                self.counters[entry.lane].delimiter_errors += 1
            state.mode = HUNT

        if word.last:
            self.close(word.user, entry, state)

    def close(self, user, entry, state):
        # A close right after a good delimiter reports nothing, because an
        # MPDU opens only with its first byte.
        if state.mode == BODY and state.data:
            self.finish(user, entry, state, truncated=True)
        state.data = bytearray()
        state.mode = DELIMITER
        state.open = False

    def finish(self, user, entry, state, truncated):
        status = parse_mpdu(bytes(state.data), truncated)
        counters = self.counters[entry.lane]
        counters.mpdus += 1
        if truncated:
            counters.truncated += 1
        elif not status.fcs_ok:
            counters.fcs_errors += 1
        self.mpdus.append(Mpdu(user, entry.lane, entry.context,
                               bytes(state.data), status))
        state.data = bytearray()
        state.mode = DELIMITER


# PAGE SEGMENTATION

@dataclass
class Descriptor:
    mpdu_end: bool
    page_end: bool
    user: int
    address: int
    lines: int
    status: Status = None
    dropped: bool = False

    @property
    def value(self):
        value = (self.mpdu_end << 63 | self.page_end << 62 | self.user << 56
                 | self.address << 37 | self.lines << 29)
        if self.mpdu_end:
            status = self.status
            value |= (status.fcs_ok << 28 | status.truncated << 27
                      | self.dropped << 26 | status.tid << 22
                      | status.sequence_number << 10
                      | status.type_subtype << 4
                      | status.length % LINE_BYTES)
        return value


def page_descriptors(user, statuses, pages):
    # pages holds one entry per page request of the context, None when the
    # prefetch queue is empty at that request
    pages = iter(pages)
    descriptors = []
    page = None
    next_line = 0

    for status in statuses:
        dropped = False
        segment_address = 0
        segment_lines = 0

        for _ in range((status.length + LINE_BYTES - 1) // LINE_BYTES):
            if dropped:
                continue
            if page is None or next_line == PAGE_LINES:
                if segment_lines:
                    descriptors.append(Descriptor(False, True, user,
                                                  segment_address, segment_lines))
                    segment_lines = 0
                page = next(pages, None)
                next_line = 0
                if page is None:
                    dropped = True
                    continue
            if segment_lines == 0:
                segment_address = page << 7 | next_line
            segment_lines += 1
            next_line += 1

        if segment_lines == 0:
            segment_address = 0
        page_end = segment_lines > 0 and next_line == PAGE_LINES
        descriptors.append(Descriptor(True, page_end, user, segment_address,
                                      segment_lines, status, dropped))
    return descriptors


# BLOCK-ACK SCOREBOARD

class BlockAckSession:
    def __init__(self, user=0, tid=0, start=0, enable=True):
        self.user = user
        self.tid = tid
        self.enable = enable
        self.start = start
        self.bits = 0

    def accepts(self, user, status, dropped=False):
        return (self.enable and user == self.user and status.tid == self.tid
                and status.qos and status.fcs_ok and not status.truncated
                and not dropped)

    def update(self, sequence_number):
        distance = (sequence_number - self.start) % SEQUENCE_SPACE
        if distance >= 2 * WINDOW:
            return
        if distance >= WINDOW:
            for cleared in range(self.start + WINDOW, self.start + distance):
                self.bits &= ~(1 << cleared % WINDOW)
            self.start = (sequence_number - (WINDOW - 1)) % SEQUENCE_SPACE
        self.bits |= 1 << sequence_number % WINDOW

    def line(self, index):
        return (self.bits >> (index * SCOREBOARD_LINE_BITS)) & ((1 << SCOREBOARD_LINE_BITS) - 1)

    def lines(self):
        return [self.line(i) for i in range(SCOREBOARD_LINES)]


# PSDU BUILDER

def mac_frame(frame_control, body, sequence_control=0, qos_control=0,
              ht_control=0, duration=0, addresses=(b"\x00" * 6,) * 4):
    # a body given as a length is a counting pattern
    if isinstance(body, int):
        body = bytes(i & 0xFF for i in range(body))

    frame_type = (frame_control >> 2) & 0x3
    qos = frame_type == 2 and bool(frame_control >> 7 & 1)
    header = bytearray(frame_control.to_bytes(2, "little"))
    header += duration.to_bytes(2, "little")
    header += addresses[0] + addresses[1] + addresses[2]
    header += sequence_control.to_bytes(2, "little")
    if frame_control >> 8 & 1 and frame_control >> 9 & 1:
        header += addresses[3]
    if qos:
        header += qos_control.to_bytes(2, "little")
    if frame_control >> 15 & 1 and (qos or frame_type == 0):
        header += ht_control.to_bytes(4, "little")
    return with_fcs(bytes(header) + body)


def with_fcs(data):
    return data + fcs(data)


@dataclass
class Subframe:
    mpdu: bytes
    fault: str = None           # "signature", "crc8" or "fcs"
    length: int = None          # delimiter length when not len(mpdu)


@dataclass
class Padding:
    count: int = 1
    eof: int = 0


def build_psdu(items, pad_byte=0x00, cut_words=None):
    data = bytearray()
    for item in items:
        if isinstance(item, Padding):
            for _ in range(item.count):
                data += delimiter_word(0, eof=item.eof).to_bytes(4, "little")
            continue

        mpdu = bytearray(item.mpdu)
        length = len(mpdu) if item.length is None else item.length
        bits = delimiter_length_bits(length)
        signature = SIGNATURE
        crc = delimiter_crc(bits)
        if item.fault == "signature":
            signature ^= 0x01
        elif item.fault == "crc8":
            crc ^= 0x80
        elif item.fault == "fcs":
            mpdu[-1] ^= 0x01
        data += delimiter_word(length, signature=signature, crc=crc).to_bytes(4, "little")
        data += mpdu
        data += bytes([pad_byte]) * (-len(mpdu) % 4)

    words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    if cut_words is not None:
        words = words[:cut_words]
    return words


def psdu_words(stream, user, words, last=True):
    return [Word(stream, user, i == 0, last and i == len(words) - 1, data)
            for i, data in enumerate(words)]
