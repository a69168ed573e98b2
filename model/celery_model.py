"""Reference model of the Celery-HSUM command and candidate streams."""

import copy
from dataclasses import dataclass

MASK64 = (1 << 64) - 1
MEMORY_BYTES = 1 << 20
BEAT_BYTES = 32
MEMORY_BEATS = MEMORY_BYTES // BEAT_BYTES
ADDRESS_LIMIT = 1 << 40

OPCODE_TEMPLATE = 1
OPCODE_THRESH = 2
OPCODE_SCALE = 3
OPCODE_CORR = 4
OPCODE_HARM = 5
PAYLOAD_LENGTH = {
    OPCODE_TEMPLATE: 16,
    OPCODE_THRESH: 2,
    OPCODE_SCALE: 0,
    OPCODE_CORR: 3,
    OPCODE_HARM: 9,
}

RECORD_CANDIDATE = 1
RECORD_DONE = 2
RECORD_ERROR = 3
RECORD_BAD_PACKET = 4

CHANNEL_R = 0
CHANNEL_B = 1
RESP_SLVERR = 2
RESP_DECERR = 3

TRIALS = 32
TEMPLATE_TAPS = 64
TILE_BINS = 1024
SEGMENT_FUNDAMENTALS = 64
HARMONICS = 8
FUNDAMENTAL_LIMIT = 1 << 20
THRESHOLD_RESET = 0xFFFFF
POINT_MAX = 0xFFFF

# ARQOS of every AR by job kind
ARQOS = {"corr": 0, "harm": 8}


class ModelError(Exception):
    """Raised for a stream whose outcome depends on timing or on undefined state."""


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def round_up(value, step):
    return -(-value // step) * step


# Data formats

def pack_bin(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def unpack_bin(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_tap(real, imag):
    return (real & 0xFF) | ((imag & 0xFF) << 8)


def unpack_tap(word):
    return to_signed(word, 8), to_signed(word >> 8, 8)


# Command packets

def header(opcode, length, fields=0):
    return ((fields << 16) | ((length & 0xFF) << 8) | (opcode & 0xF)) & MASK64


def template_packet(trial, taps):
    if len(taps) != TEMPLATE_TAPS:
        raise ValueError("a template packet carries 64 taps")
    words = [header(OPCODE_TEMPLATE, 16, trial)]
    for word_index in range(16):
        word = 0
        for slot in range(4):
            word |= pack_tap(*taps[4 * word_index + slot]) << (16 * slot)
        words.append(word)
    return words


def thresh_packet(t1, t2, t4, t8):
    return [header(OPCODE_THRESH, 2), t1 | (t2 << 32), t4 | (t8 << 32)]


def scale_packet(scale):
    return [header(OPCODE_SCALE, 0, scale)]


def corr_packet(tag, taps, bins, trials, tiles, spectrum_base, plane_base, row_stride):
    fields = tag | (taps << 8) | (bins << 16) | ((trials - 1) << 27) | (tiles << 32)
    return [header(OPCODE_CORR, 3, fields), spectrum_base, plane_base, row_stride]


def harm_packet(tag, segments, f0, row_bases):
    if len(row_bases) != HARMONICS:
        raise ValueError("a harmonic packet carries eight row bases")
    return [header(OPCODE_HARM, 9, tag | (segments << 8)), f0] + list(row_bases)


# Candidate stream records

def candidate_record(mask, tag, fundamental, best):
    return (RECORD_CANDIDATE << 60) | (mask << 56) | (tag << 48) | ((fundamental & 0xFFFFF) << 28) | best


def done_record(opcode, tag, count):
    return (RECORD_DONE << 60) | (opcode << 56) | (tag << 48) | count


def error_record(channel, resp, tag):
    return (RECORD_ERROR << 60) | (channel << 58) | (resp << 56) | (tag << 48)


def bad_packet_record(head):
    return (RECORD_BAD_PACKET << 60) | (head & 0xFFFF)


# Arithmetic

def correlate(spectrum, taps):
    real = 0
    imag = 0
    for (spectrum_real, spectrum_imag), (tap_real, tap_imag) in zip(spectrum, taps):
        real += spectrum_real * tap_real - spectrum_imag * tap_imag
        imag += spectrum_real * tap_imag + spectrum_imag * tap_real
    return real, imag


def power_point(power, scale):
    return min(POINT_MAX, power >> scale)


def harmonic_sums(points):
    s1 = points[0]
    s2 = s1 + points[1]
    s4 = s2 + points[2] + points[3]
    s8 = s4 + points[4] + points[5] + points[6] + points[7]
    return s1, s2, s4, s8


def evaluate(sums, thresholds):
    mask = 0
    best = 0
    for level, (total, limit) in enumerate(zip(sums, thresholds)):
        if total > limit:
            mask |= 1 << level
            best = total
    return mask, best


def address_ranges(addresses):
    """Merge beat addresses into (first, last) ranges of beat addresses."""
    ranges = []
    for address in sorted(set(addresses)):
        if ranges and ranges[-1][1] == address - BEAT_BYTES:
            ranges[-1][1] = address
        else:
            ranges.append([address, address])
    return [tuple(item) for item in ranges]


def beat_ranges(beats):
    ranges = []
    for beat in sorted(beats):
        if ranges and ranges[-1][1] == beat - 1:
            ranges[-1][1] = beat
        else:
            ranges.append([beat, beat])
    return [tuple(item) for item in ranges]


# Memory image

class Memory:
    """A 1 MiB window of the address space starting at a 1 MiB aligned base."""

    def __init__(self, image=None, base=None):
        if base is None:
            base = image.base if isinstance(image, Memory) else 0
        if base % MEMORY_BYTES or base + MEMORY_BYTES > ADDRESS_LIMIT:
            raise ValueError("the memory base must be 1 MiB aligned and below 2^40")
        self.base = base
        self.data = bytearray(MEMORY_BYTES)
        if image is None:
            return
        if isinstance(image, Memory):
            self.data[:] = image.data
        elif isinstance(image, (bytes, bytearray)):
            if len(image) > MEMORY_BYTES:
                raise ValueError("the memory image is larger than 1 MiB")
            self.data[:len(image)] = image
        elif isinstance(image, dict):
            for index, value in image.items():
                self.set_beat(index, value)
        else:
            for index, value in enumerate(image):
                self.set_beat(index, value)

    def beat(self, index):
        return int.from_bytes(self.data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)], "little")

    def set_beat(self, index, value):
        self.data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)] = value.to_bytes(BEAT_BYTES, "little")

    def holds(self, address):
        return 0 <= address - self.base < MEMORY_BYTES

    def beat_of(self, address):
        return (address - self.base) // BEAT_BYTES

    def read16(self, address):
        offset = address - self.base
        if not 0 <= offset <= MEMORY_BYTES - 2:
            return 0
        return self.data[offset] | (self.data[offset + 1] << 8)

    def write16(self, address, value):
        offset = address - self.base
        self.data[offset] = value & 0xFF
        self.data[offset + 1] = value >> 8

    def read_bin(self, address):
        offset = address - self.base
        if not 0 <= offset <= MEMORY_BYTES - 4:
            return 0, 0
        return unpack_bin(int.from_bytes(self.data[offset:offset + 4], "little"))

    def nonzero_beats(self):
        beats = {}
        for index in range(MEMORY_BEATS):
            chunk = self.data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
            if any(chunk):
                beats[index] = int.from_bytes(chunk, "little")
        return beats


@dataclass
class ErrorWindow:
    first: int
    last: int
    resp: int

    def covers(self, address):
        return self.first <= address <= self.last


# Jobs

@dataclass
class CorrJob:
    head: int
    tag: int
    taps: int
    bins: int
    trials: int
    tiles: int
    spectrum_base: int
    plane_base: int
    row_stride: int

    @classmethod
    def from_packet(cls, words):
        head = words[0]
        return cls(
            head=head,
            tag=bits(head, 23, 16),
            taps=bits(head, 30, 24),
            bins=bits(head, 42, 32),
            trials=bits(head, 47, 43) + 1,
            tiles=bits(head, 63, 48),
            spectrum_base=bits(words[1], 39, 0),
            plane_base=bits(words[2], 39, 0),
            row_stride=bits(words[3], 39, 0),
        )

    def valid(self, lanes):
        return (
            8 <= self.taps <= 64
            and self.taps % 8 == 0
            and self.taps >= lanes
            and self.bins > 0
            and self.bins % 16 == 0
            and self.bins % lanes == 0
            and self.bins + self.taps <= TILE_BINS
            and self.tiles >= 1
            and self.spectrum_base % BEAT_BYTES == 0
            and self.plane_base % BEAT_BYTES == 0
            and self.row_stride % BEAT_BYTES == 0
        )

    def tile_beats(self):
        return -(-(self.bins + self.taps - 1) // 8)

    def reads(self):
        return [
            self.spectrum_base + 4 * tile * self.bins + BEAT_BYTES * index
            for tile in range(self.tiles)
            for index in range(self.tile_beats())
        ]

    def writes(self):
        beats_per_tile = self.bins // 16
        return [
            self.plane_base + trial * self.row_stride + BEAT_BYTES * index
            for tile in range(self.tiles)
            for trial in range(self.trials)
            for index in range(tile * beats_per_tile, (tile + 1) * beats_per_tile)
        ]

    def plane_beats(self):
        return self.trials * self.tiles * self.bins // 16


@dataclass
class HarmJob:
    head: int
    tag: int
    segments: int
    f0: int
    row_bases: tuple

    @classmethod
    def from_packet(cls, words):
        head = words[0]
        return cls(
            head=head,
            tag=bits(head, 23, 16),
            segments=bits(head, 39, 24),
            f0=bits(words[1], 19, 0),
            row_bases=tuple(bits(word, 39, 0) for word in words[2:10]),
        )

    def valid(self):
        return (
            self.segments >= 1
            and self.f0 % 16 == 0
            and all(base % BEAT_BYTES == 0 for base in self.row_bases)
        )

    def fundamentals(self):
        return range(self.f0, self.f0 + SEGMENT_FUNDAMENTALS * self.segments)

    def reads(self):
        addresses = []
        for segment in range(self.segments):
            first = self.f0 + SEGMENT_FUNDAMENTALS * segment
            for harmonic in range(1, HARMONICS + 1):
                start = self.row_bases[harmonic - 1] + 2 * harmonic * first
                addresses.extend(start + BEAT_BYTES * index for index in range(4 * harmonic))
        return addresses


@dataclass
class JobSummary:
    kind: str
    tag: int
    job: object
    error: tuple
    candidates: int

    def arqos(self):
        return ARQOS[self.kind]

    def read_ranges(self):
        return address_ranges(self.job.reads())


@dataclass
class Result:
    memory: Memory
    records: list
    written: list
    dont_care: list
    jobs: list
    pending_words: int


class CeleryModel:
    def __init__(self, lanes=6, memory=None, read_error=None, write_error=None, base=None):
        if not 4 <= lanes <= 8:
            raise ValueError("LANES must be 4 to 8")
        self.lanes = lanes
        self.memory = Memory(memory, base)
        self.read_error = read_error
        self.write_error = write_error
        self.templates = [None] * TRIALS
        self.thresholds = [THRESHOLD_RESET] * 4
        self.scale = 0
        self.records = []
        self.written = set()
        self.dont_care = set()
        self.touched = set()
        self.jobs = []
        self.buffer = []

    def copy(self):
        return copy.deepcopy(self)

    # Packet decode

    def feed(self, words):
        self.buffer.extend(word & MASK64 for word in words)
        position = 0
        while position < len(self.buffer):
            head = self.buffer[position]
            length = bits(head, 15, 8)
            if position + 1 + length > len(self.buffer):
                break
            payload = self.buffer[position + 1:position + 1 + length]
            position += 1 + length
            self.packet(head, payload)
        del self.buffer[:position]
        return self

    def packet(self, head, payload):
        opcode = bits(head, 3, 0)
        if PAYLOAD_LENGTH.get(opcode) != len(payload):
            self.bad_packet(head)
        elif opcode == OPCODE_TEMPLATE:
            taps = []
            for word in payload:
                taps.extend(unpack_tap(word >> (16 * slot)) for slot in range(4))
            self.templates[bits(head, 20, 16)] = taps
        elif opcode == OPCODE_THRESH:
            self.thresholds = [
                bits(payload[0], 19, 0),
                bits(payload[0], 51, 32),
                bits(payload[1], 19, 0),
                bits(payload[1], 51, 32),
            ]
        elif opcode == OPCODE_SCALE:
            self.scale = bits(head, 21, 16)
        elif opcode == OPCODE_CORR:
            job = CorrJob.from_packet([head] + payload)
            if job.valid(self.lanes):
                self.run_corr(job)
            else:
                self.bad_packet(head)
        else:
            job = HarmJob.from_packet([head] + payload)
            if job.valid():
                self.run_harm(job)
            else:
                self.bad_packet(head)

    def bad_packet(self, head):
        self.records.append((False, bad_packet_record(head)))

    # AXI responses

    def access_error(self, reads, writes):
        found = set()
        for channel, addresses, window in (
            (CHANNEL_R, reads, self.read_error),
            (CHANNEL_B, writes, self.write_error),
        ):
            for address in addresses:
                if address >= ADDRESS_LIMIT:
                    raise ModelError("address 0x%x does not fit in 40 bits" % address)
                if not self.memory.holds(address):
                    found.add((channel, RESP_DECERR))
                elif window is not None and window.covers(address):
                    found.add((channel, window.resp))
        if len(found) > 1:
            raise ModelError("one job meets %s, so its record depends on timing" % sorted(found))
        if found:
            return found.pop()
        return None

    def check_reads(self, reads):
        for address in reads:
            beat = self.memory.beat_of(address)
            if self.memory.holds(address) and beat in self.dont_care:
                raise ModelError("beat 0x%x is read after an aborted job left it undefined" % beat)

    def mark(self, addresses):
        self.touched.update(self.memory.beat_of(address) for address in addresses if self.memory.holds(address))

    # Correlation

    def check_templates(self, job):
        for trial in range(job.trials):
            if self.templates[trial] is None:
                raise ModelError("trial %d is used before its template is written" % trial)

    def correlation_powers(self, job):
        self.check_templates(job)
        spectrum = [
            self.memory.read_bin(job.spectrum_base + 4 * index)
            for index in range(job.tiles * job.bins + job.taps - 1)
        ]
        for tile in range(job.tiles):
            for trial in range(job.trials):
                taps = self.templates[trial][:job.taps]
                row = job.plane_base + trial * job.row_stride
                for offset in range(job.bins):
                    output = tile * job.bins + offset
                    real, imag = correlate(spectrum[output:output + job.taps], taps)
                    yield row + 2 * output, real * real + imag * imag

    def run_corr(self, job):
        reads = job.reads()
        writes = job.writes()
        read_beats = {address // BEAT_BYTES for address in reads}
        if read_beats & {address // BEAT_BYTES for address in writes}:
            raise ModelError("job %d writes its plane over its own spectrum" % job.tag)
        error = self.access_error(reads, writes)
        self.check_templates(job)
        self.check_reads(reads)
        self.mark(reads + writes)
        beats = {self.memory.beat_of(address) for address in writes if self.memory.holds(address)}
        if error is None:
            for address, power in self.correlation_powers(job):
                self.memory.write16(address, power_point(power, self.scale))
            self.written |= beats
            self.dont_care -= beats
            self.records.append((False, done_record(OPCODE_CORR, job.tag, job.plane_beats())))
        else:
            self.dont_care |= beats
            self.written -= beats
            self.records.append((False, error_record(error[0], error[1], job.tag)))
        self.jobs.append(JobSummary("corr", job.tag, job, error, 0))

    # Harmonic sums

    def harmonic_table(self, job):
        if job.f0 + SEGMENT_FUNDAMENTALS * job.segments > FUNDAMENTAL_LIMIT:
            raise ModelError("job %d runs past the 20-bit fundamental field" % job.tag)
        table = []
        for fundamental in job.fundamentals():
            points = [
                self.memory.read16(job.row_bases[harmonic - 1] + 2 * harmonic * fundamental)
                for harmonic in range(1, HARMONICS + 1)
            ]
            table.append((fundamental, harmonic_sums(points)))
        return table

    def run_harm(self, job):
        reads = job.reads()
        table = self.harmonic_table(job)
        error = self.access_error(reads, [])
        self.check_reads(reads)
        self.mark(reads)
        candidates = []
        for fundamental, sums in table:
            mask, best = evaluate(sums, self.thresholds)
            if mask:
                candidates.append(candidate_record(mask, job.tag, fundamental, best))

        # An aborted job may stop anywhere, so its candidates are optional
        optional = error is not None
        self.records.extend((optional, record) for record in candidates)
        if error is None:
            self.records.append((False, done_record(OPCODE_HARM, job.tag, len(candidates))))
        else:
            self.records.append((False, error_record(error[0], error[1], job.tag)))
        self.jobs.append(JobSummary("harm", job.tag, job, error, len(candidates)))

    def result(self):
        return Result(
            memory=self.memory,
            records=list(self.records),
            written=sorted(self.written),
            dont_care=beat_ranges(self.dont_care),
            jobs=list(self.jobs),
            pending_words=len(self.buffer),
        )


def run(commands, memory=None, lanes=6, read_error=None, write_error=None, base=None):
    model = CeleryModel(lanes, memory, read_error, write_error, base)
    model.feed(commands)
    return model.result()
