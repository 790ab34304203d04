# PTD reference model

from dataclasses import dataclass

STREAMS = 4
RANGE_LIMIT = 65535
WINDOW_BYTES = 16384
MASK32 = 0xFFFFFFFF

# Packet headers
IDLE_HEADER = 0x00
BRANCH_HEADER = 0x01
EXCEPTION_HEADER = 0x02
CYCLES_HEADER = 0x03
SYNC_HEADER = 0x08

# Entry kinds, numbered as in the unit interfaces
ATOMS = 0
BRANCH = 1
EXCEPTION = 2
CYCLES = 3
SYNC = 4
ERROR = 5

# Record kinds
KIND_RANGE = 0
KIND_EXCEPTION = 1
KIND_CYCLES = 2
KIND_CONTROL = 3

# Error codes
MALFORMED = 1
CONDITIONAL_WITHOUT_ATOM = 2
INDIRECT_WITHOUT_ADDRESS = 3
EXCEPTION_WITHOUT_HANDLER = 4

# Instruction classes
ORDINARY = "ordinary"
CONDITIONAL = "conditional"
DIRECT = "direct"
INDIRECT = "indirect"

MRET = 0x30200073

# Highest address bit carried by a compressed address of 1 to 5 bytes
ADDRESS_TOP_BIT = (7, 14, 21, 28, 31)


@dataclass(frozen=True)
class Packet:
    kind: str
    value: int = 0
    length: int = 0
    cause: int = 0


@dataclass(frozen=True)
class Entry:
    kind: int
    value: int = 0
    code: int = 0


@dataclass(frozen=True)
class Instruction:
    address: int
    length: int
    kind: str
    target: int = 0


@dataclass(frozen=True)
class Record:
    kind: str
    value: int = 0
    address: int = 0


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit(value, position):
    return (value >> position) & 1


# Split formatter words into streams

def split_words(words, stream_enable=0xF):
    streams = [bytearray() for _ in range(STREAMS)]
    for word in words:
        stream = (word >> 30) & 3
        count = (word >> 24) & 3
        if not (stream_enable >> stream) & 1:
            continue
        for lane in range(count):
            streams[stream].append((word >> (8 * lane)) & 0xFF)
    return [bytes(data) for data in streams]


# Parse packets

def read_address(data, position):
    """Return (bits, byte count, next position), or None when bytes are missing."""
    bits = 0
    for index in range(4):
        if position + index >= len(data):
            return None
        byte = data[position + index]
        bits |= (byte & 0x7F) << (1 + 7 * index)
        if not byte & 0x80:
            return bits, index + 1, position + index + 1
    if position + 4 >= len(data):
        return None
    bits |= (data[position + 4] & 0x7) << 29
    return bits, 5, position + 5


def read_count(data, position):
    """Return (count, malformed, next position), or None when bytes are missing."""
    count = 0
    for index in range(4):
        if position + index >= len(data):
            return None
        byte = data[position + index]
        count |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            return count, False, position + index + 1
    return count, True, position + 4


def parse_packets(data):
    """Decode one stream's bytes. An unfinished last packet gives nothing."""
    packets = []
    synced = False
    position = 0
    while position < len(data):
        header = data[position]
        position += 1

        # Hunt for a sync header
        if not synced and header != SYNC_HEADER:
            continue

        if header == IDLE_HEADER:
            continue

        if header == SYNC_HEADER:
            if position + 4 > len(data):
                break
            address = int.from_bytes(data[position:position + 4], "little") & ~1
            position += 4
            packets.append(Packet("sync", address))
            synced = True
            continue

        if header == BRANCH_HEADER:
            field = read_address(data, position)
            if field is None:
                break
            bits, length, position = field
            packets.append(Packet("branch", bits, length))
            continue

        if header == EXCEPTION_HEADER:
            if position >= len(data):
                break
            cause = data[position]
            field = read_address(data, position + 1)
            if field is None:
                break
            bits, length, position = field
            packets.append(Packet("exception", bits, length, cause))
            continue

        if header == CYCLES_HEADER:
            field = read_count(data, position)
            if field is None:
                break
            count, malformed, position = field
            if malformed:
                # Report a bad fourth count byte
                packets.append(Packet("malformed"))
                synced = False
            else:
                packets.append(Packet("cycles", count))
            continue

        if 0x40 <= header <= 0x7F:
            count = ((header >> 4) & 3) + 1
            packets.append(Packet("atoms", header & 0xF, count))
            continue

        # Report a reserved header
        packets.append(Packet("malformed"))
        synced = False
    return packets


# Expand packets into entries

def expand_address(bits, length, last):
    top = ADDRESS_TOP_BIT[length - 1]
    carried = ((1 << (top + 1)) - 1) & ~1
    return ((last & ~carried) | (bits & carried)) & MASK32 & ~1


def packets_to_entries(packets):
    entries = []
    last = 0
    for packet in packets:
        if packet.kind == "sync":
            last = packet.value
            entries.append(Entry(SYNC, packet.value))
        elif packet.kind == "branch":
            last = expand_address(packet.value, packet.length, last)
            entries.append(Entry(BRANCH, last))
        elif packet.kind == "exception":
            last = expand_address(packet.value, packet.length, last)
            entries.append(Entry(EXCEPTION, last, packet.cause))
        elif packet.kind == "cycles":
            entries.append(Entry(CYCLES, packet.value))
        elif packet.kind == "atoms":
            entries.append(Entry(ATOMS, packet.value, packet.length))
        elif packet.kind == "malformed":
            entries.append(Entry(ERROR, 0, MALFORMED))
        else:
            raise ValueError(f"unknown packet {packet.kind}")
    return entries


# Read the code image

def image_fetch(base, words):
    """Return a fetch function over one 16 KiB window of 2048 64-bit words."""
    def fetch(address):
        offset = (address - base) & MASK32
        if offset >= WINDOW_BYTES:
            return 0
        return words[offset >> 3]
    return fetch


def read_halfword(fetch, address):
    address &= MASK32
    word = fetch(address & ~7 & MASK32)
    return (word >> (8 * (address & 6))) & 0xFFFF


# Classify RV32IC instructions

def decode(fetch, address):
    low = read_halfword(fetch, address)
    if low & 3 == 3:
        word = low | (read_halfword(fetch, address + 2) << 16)
        return decode_32(address, word)
    return decode_16(address, low)


def decode_32(address, word):
    opcode = word & 0x7F
    funct3 = (word >> 12) & 7
    if opcode == 0x63 and funct3 in (0, 1, 4, 5, 6, 7):
        offset = (bit(word, 31) << 12) | (bit(word, 7) << 11) \
            | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
        return Instruction(address, 4, CONDITIONAL, (address + sign_extend(offset, 13)) & MASK32)
    if opcode == 0x6F:
        offset = (bit(word, 31) << 20) | (((word >> 12) & 0xFF) << 12) \
            | (bit(word, 20) << 11) | (((word >> 21) & 0x3FF) << 1)
        return Instruction(address, 4, DIRECT, (address + sign_extend(offset, 21)) & MASK32)
    if (opcode == 0x67 and funct3 == 0) or word == MRET:
        return Instruction(address, 4, INDIRECT)
    return Instruction(address, 4, ORDINARY)


def decode_16(address, half):
    quadrant = half & 3
    funct3 = half >> 13
    if quadrant == 1 and funct3 in (1, 5):
        offset = (bit(half, 12) << 11) | (bit(half, 11) << 4) | (((half >> 9) & 3) << 8) \
            | (bit(half, 8) << 10) | (bit(half, 7) << 6) | (bit(half, 6) << 7) \
            | (((half >> 3) & 7) << 1) | (bit(half, 2) << 5)
        return Instruction(address, 2, DIRECT, (address + sign_extend(offset, 12)) & MASK32)
    if quadrant == 1 and funct3 in (6, 7):
        offset = (bit(half, 12) << 8) | (((half >> 10) & 3) << 3) | (((half >> 5) & 3) << 6) \
            | (((half >> 3) & 3) << 1) | (bit(half, 2) << 5)
        return Instruction(address, 2, CONDITIONAL, (address + sign_extend(offset, 9)) & MASK32)
    rs1 = (half >> 7) & 0x1F
    rs2 = (half >> 2) & 0x1F
    if quadrant == 2 and funct3 == 4 and rs1 != 0 and rs2 == 0:
        return Instruction(address, 2, INDIRECT)
    return Instruction(address, 2, ORDINARY)


# Walk entries into records

class Walker:
    """One stream's opcode walker, driven by its queue of entries."""

    def __init__(self, fetch, step_limit=None):
        self.fetch = fetch
        self.step_limit = step_limit
        self.records = []
        self.synced = False
        self.address = 0
        self.range_start = 0
        self.range_count = 0
        self.atoms_used = 0
        self.retired = 0

    def close_range(self):
        if self.range_count:
            self.records.append(Record("range", self.range_count, self.range_start))
        self.range_count = 0

    def retire(self, instruction, next_address, taken):
        if self.range_count == 0:
            self.range_start = instruction.address
        self.range_count += 1
        self.retired += 1
        self.address = next_address & MASK32
        if taken or self.range_count == RANGE_LIMIT:
            self.close_range()

    def fail(self, code):
        self.close_range()
        self.records.append(Record("error", code, self.address))
        self.synced = False
        self.atoms_used = 0

    def run(self, entries):
        head = 0
        steps = 0
        while head < len(entries):
            entry = entries[head]

            # Remove entries up to a sync, error entries included
            if not self.synced and entry.kind != SYNC:
                head += 1
                continue

            if entry.kind == SYNC:
                self.close_range()
                self.records.append(Record("sync", 0, entry.value))
                self.address = entry.value
                self.synced = True
                self.atoms_used = 0
                head += 1
                continue

            if entry.kind == CYCLES:
                self.close_range()
                self.records.append(Record("cycles", entry.value))
                head += 1
                continue

            if entry.kind == ERROR:
                self.close_range()
                self.records.append(Record("error", entry.code, self.address))
                self.synced = False
                head += 1
                continue

            # Take an exception at its return address
            if entry.kind == EXCEPTION and self.address == entry.value:
                self.close_range()
                self.records.append(Record("exception", entry.code, entry.value))
                head += 1
                if head == len(entries):
                    break
                if entries[head].kind != BRANCH:
                    self.fail(EXCEPTION_WITHOUT_HANDLER)
                    continue
                self.address = entries[head].value
                head += 1
                continue

            # Walk one instruction
            steps += 1
            if self.step_limit is not None and steps > self.step_limit:
                raise RuntimeError(f"walker passed {self.step_limit} instructions at {self.address:#010x}")
            instruction = decode(self.fetch, self.address)
            sequential = self.address + instruction.length

            if instruction.kind == ORDINARY:
                self.retire(instruction, sequential, False)
            elif instruction.kind == DIRECT:
                self.retire(instruction, instruction.target, True)
            elif instruction.kind == CONDITIONAL:
                if entry.kind != ATOMS:
                    self.fail(CONDITIONAL_WITHOUT_ATOM)
                    continue
                taken = (entry.value >> self.atoms_used) & 1
                self.atoms_used += 1
                if self.atoms_used == entry.code:
                    self.atoms_used = 0
                    head += 1
                self.retire(instruction, instruction.target if taken else sequential, bool(taken))
            else:
                if entry.kind != BRANCH:
                    self.fail(INDIRECT_WITHOUT_ADDRESS)
                    continue
                self.retire(instruction, entry.value, True)
                head += 1
        return self.records


def walk(entries, fetch, step_limit=None):
    return Walker(fetch, step_limit).run(entries)


# Encode record words

def record_words(records, stream):
    words = []
    top = stream << 30
    for record in records:
        if record.kind == "range":
            words.append(top | (KIND_RANGE << 28) | record.value)
            words.append(record.address)
        elif record.kind == "exception":
            words.append(top | (KIND_EXCEPTION << 28) | record.value)
            words.append(record.address)
        elif record.kind == "cycles":
            words.append(top | (KIND_CYCLES << 28) | (record.value & 0xFFFFFFF))
        elif record.kind == "sync":
            words.append(top | (KIND_CONTROL << 28))
            words.append(record.address)
        elif record.kind == "error":
            words.append(top | (KIND_CONTROL << 28) | (1 << 27) | record.value)
            words.append(record.address)
        else:
            raise ValueError(f"unknown record {record.kind}")
    return words


# Run the whole decompressor

def stream_records(data, fetch, step_limit=None):
    return walk(packets_to_entries(parse_packets(data)), fetch, step_limit)


def run(words, stream_enable, fetches, step_limit=None):
    """Return the expected record words of each stream."""
    streams = split_words(words, stream_enable)
    result = []
    for stream in range(STREAMS):
        if not (stream_enable >> stream) & 1:
            result.append([])
            continue
        records = stream_records(streams[stream], fetches[stream], step_limit)
        result.append(record_words(records, stream))
    return result
