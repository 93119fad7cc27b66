from dataclasses import dataclass, field
from itertools import accumulate
from typing import NamedTuple

from .arith import signed
from .descriptor import BANK_WORDS, PACKET_BEATS, Bank
from .engine import PORTS, RX, SUBBANDS, evaluate

CHANNEL = 0
CONFIGURATION = 1
HEADER = 2
RESERVED = 3

OCCASION_BEATS = SUBBANDS * PORTS
RELEASES = ("1.0", "1.1", "2.1")

# HEADER BEAT FLAGS
HEADER_ONLY = 1 << 32
ORDER_ERROR = 1 << 33
EARLY_HEADER = 1 << 34
CONFIG_ERROR = 1 << 35
NO_CONFIG = 1 << 36
RESERVED_SEEN = 1 << 37

# EVENT KINDS
RESET = 1
IDLE = 2


class Beat(NamedTuple):
    tuser: int
    tdata: int
    tlast: int = 0

    @property
    def type(self):
        return (self.tuser >> 10) & 3


class Event(NamedTuple):
    kind: int
    count: int              # report beats received before the event
    index: int              # stimulus beat that the event follows (reset) or precedes (idle)


def reserved_beat(tdata, tuser=0, tlast=0):
    return Beat((RESERVED << 10) | (tuser & 0x3FF), tdata, tlast)


def channel_beat(subband, port, samples):
    tdata = 0
    for rx, (i, q) in enumerate(samples):
        tdata |= (i & 0xFFFF) << (32 * rx)
        tdata |= (q & 0xFFFF) << (32 * rx + 16)
    return Beat((CHANNEL << 10) | ((port & 31) << 4) | (subband & 15), tdata)


def header_beat(occasion):
    return Beat(HEADER << 10, occasion & 0xFFFF)


def configuration_beats(words, length=PACKET_BEATS):
    """A packet of the given length; beats past the bank image repeat its last beat."""
    beats = []
    for j in range(length):
        source = min(j, PACKET_BEATS - 1)
        tdata = words[2 * source] | (words[2 * source + 1] << 64)
        beats.append(Beat(CONFIGURATION << 10, tdata, int(j == length - 1)))
    return beats


def channel_samples(tdata):
    return [(signed(tdata >> (32 * rx), 16), signed(tdata >> (32 * rx + 16), 16)) for rx in range(RX)]


# REPORT PACKING

def header_word(occasion, flags, bank=None):
    word = (occasion & 0xFFFF) | flags
    if bank is not None:
        word |= (bank.hypotheses - 1) << 16
        word |= bank.co_users << 19
        word |= bank.rank1_count << 21
        word |= bank.rank2_count << 25
    return word


def block_words(hypothesis, block, floored, saturated=False):
    words = [(hypothesis & 7) | ((block.rank - 1) << 3) | (block.position << 4)
             | (block.metric << 7) | (int(floored) << 21) | (int(saturated) << 22)]
    codes = block.codes
    for start in range(0, len(codes), 4):
        word = 0
        for n, code in enumerate(codes[start:start + 4]):
            word |= code << (16 * n)
        words.append(word)
    return words


@dataclass
class Report:
    occasion: int
    words: list
    end_index: int          # stimulus index of the beat that ended the occasion
    bank: Bank = None
    results: list = None

    @property
    def processed(self):
        return len(self.words) > 1

    @property
    def beats(self):
        return [(word, int(n == len(self.words) - 1)) for n, word in enumerate(self.words)]


# PORT MODEL

@dataclass
class Occasion:
    number: int
    valid: bool
    count: int = 0
    order_error: bool = False


@dataclass
class PortModel:
    release: str = "1.0"    # block header bit 22 from release 1.1 on, header bit 37 from release 2.1
    banks: list = field(default_factory=lambda: [[0] * BANK_WORDS, [0] * BANK_WORDS])
    port_channel: list = field(default_factory=lambda: [[[(0, 0)] * RX for _ in range(PORTS)]
                                                        for _ in range(SUBBANDS)])

    def __post_init__(self):
        if self.release not in RELEASES:
            raise ValueError(f"release must be one of {', '.join(RELEASES)}, not {self.release}")
        self.reset()

    def reset(self):
        self.active = 0
        self.pending = False
        self.valid = False
        self.packet_length = None       # beats of the packet in progress, None outside a packet
        self.config_error = False
        self.reserved_seen = False
        self.occasion = None

    # CONFIGURATION

    def _configuration(self, beat):
        if self.packet_length is None:
            self.packet_length = 0
            self.pending = False
        j = self.packet_length
        if j < PACKET_BEATS:
            shadow = self.banks[1 - self.active]
            shadow[2 * j] = beat.tdata & ((1 << 64) - 1)
            shadow[2 * j + 1] = beat.tdata >> 64
        self.packet_length += 1
        if beat.tlast:
            if self.packet_length == PACKET_BEATS:
                self.pending = True
            else:
                self.config_error = True
            self.packet_length = None

    def _end_packet_short(self):
        if self.packet_length is not None:
            self.config_error = True
            self.packet_length = None

    # OCCASIONS

    # The beat that ends an occasion takes both flags, so they follow stream order
    def _take_flags(self):
        flags = CONFIG_ERROR if self.config_error else 0
        if self.reserved_seen and self.release == "2.1":
            flags |= RESERVED_SEEN
        self.config_error = False
        self.reserved_seen = False
        return flags

    def _header_only(self, occasion, flags, index):
        if not occasion.valid:
            flags |= NO_CONFIG
        flags |= HEADER_ONLY | self._take_flags()
        return Report(occasion.number, [header_word(occasion.number, flags)], index)

    def _finish(self, index):
        occasion = self.occasion
        self.occasion = None
        if occasion.order_error or not occasion.valid:
            return self._header_only(occasion, ORDER_ERROR if occasion.order_error else 0, index)
        bank = Bank(tuple(self.banks[self.active]))
        if bank.rank1_count + bank.rank2_count == 0:
            return self._header_only(occasion, 0, index)

        channel = [[[self.port_channel[sb][port][rx] for port in range(PORTS)] for rx in range(RX)]
                   for sb in range(SUBBANDS)]
        results = evaluate(bank, channel)
        words = [header_word(occasion.number, self._take_flags(), bank)]
        saturation_flag = self.release != "1.0"
        for result in results:
            for block in result.blocks:
                words.extend(block_words(result.hypothesis, block, result.floored,
                                         saturation_flag and result.saturated))
        return Report(occasion.number, words, index, bank, results)

    def _header(self, beat, index):
        reports = []
        self._end_packet_short()
        if self.occasion is not None:
            early = self.occasion
            self.occasion = None
            flags = EARLY_HEADER | (ORDER_ERROR if early.order_error else 0)
            reports.append(self._header_only(early, flags, index))
        if self.pending:
            self.active = 1 - self.active
            self.pending = False
            self.valid = True
        self.occasion = Occasion(beat.tdata & 0xFFFF, self.valid)
        return reports

    def _channel(self, beat, index):
        self._end_packet_short()
        if self.occasion is None:
            return []
        occasion = self.occasion
        subband = beat.tuser & 15
        port = (beat.tuser >> 4) & 31
        expected = occasion.count
        if (subband, port) != (expected // PORTS, expected % PORTS):
            occasion.order_error = True
        self.port_channel[subband][port] = channel_samples(beat.tdata)
        occasion.count += 1
        if occasion.count == OCCASION_BEATS:
            return [self._finish(index)]
        return []

    def push(self, beat, index=None):
        kind = beat.type
        if kind == CONFIGURATION:
            self._configuration(beat)
            return []
        if kind == HEADER:
            return self._header(beat, index)
        if kind == CHANNEL:
            return self._channel(beat, index)
        self.reserved_seen = True
        return []

    def run(self, beats, events=()):
        """Reports in the order they are sent. A reset event drops every report after its count."""
        resets = {}
        for event in events:
            if event.kind == RESET:
                resets.setdefault(event.index, []).append(event.count)
            elif event.kind != IDLE:
                raise ValueError(f"unknown event kind {event.kind}")

        reports = []
        for index, beat in enumerate(beats):
            reports.extend(self.push(beat, index))
            for count in resets.get(index, []):
                reports = reports[:sent_reports(reports, count)]
                self.reset()
        return reports


def sent_reports(reports, count):
    """How many reports make up the first count report beats, which must end a report."""
    ends = [0] + list(accumulate(len(report.words) for report in reports))
    if count not in ends:
        raise ValueError(f"{count} report beats do not end a report")
    return ends.index(count)


def report_stream(reports):
    return [beat for report in reports for beat in report.beats]
