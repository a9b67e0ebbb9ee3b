#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dce_model.py
# Reference model of the Dassie-CE receive path
# -----------------------------------------------------------------------------

import random
import sys

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

PAD = 0
ZERO = 1
ZRUN = 2
B8D1 = 3
B8D2 = 4
B8D4 = 5
RAW = 6
RESERVED = 7

CODE_WORDS = {PAD: 1, ZERO: 1, ZRUN: 1, B8D1: 4, B8D2: 5, B8D4: 7, RAW: 9}

CODE_SLOTS = 14
BLOCKS_PER_CHUNK = 32
SLOT_ROWS = 32
CHUNK_BYTES = 1024
BLOCK_BYTES = 32
COPIES = 32

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK43 = (1 << 43) - 1


def block_words(block):
    """Eight 32-bit words of a 256-bit row, word 0 lowest."""
    return [(block >> (32 * j)) & MASK32 for j in range(8)]


def block_elements(block):
    return [(block >> (64 * i)) & MASK64 for i in range(4)]


def join_elements(elements):
    row = 0
    for i, element in enumerate(elements):
        row |= (element & MASK64) << (64 * i)
    return row


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def code_header(kind, count=1):
    word = kind & 0x7
    if kind == ZRUN:
        word |= ((count - 1) & 0x1F) << 4
    return word


# -----------------------------------------------------------------------------
# CRC-32
# -----------------------------------------------------------------------------

def crc32_words(words):
    """CRC-32/BZIP2 over 32-bit words, each most significant bit first."""
    crc = MASK32
    for word in words:
        crc ^= word & MASK32
        for _ in range(32):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc ^ MASK32


def crc32_bytes(data):
    crc = MASK32
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc ^ MASK32


# -----------------------------------------------------------------------------
# Block compression
# -----------------------------------------------------------------------------

def delta_width(elements):
    """Smallest signed delta width in bytes (1, 2 or 4) from element 0, or 0."""
    base = elements[0]
    deltas = [sign_extend(e - base, 64) for e in elements]
    for width in (1, 2, 4):
        low = -(1 << (8 * width - 1))
        high = (1 << (8 * width - 1)) - 1
        if all(low <= d <= high for d in deltas):
            return width
    return 0


def encode_block(block):
    """Code words of one block on its own (ZERO, B8D1, B8D2, B8D4 or RAW)."""
    if block == 0:
        return [code_header(ZERO)]
    elements = block_elements(block)
    width = delta_width(elements)
    if width == 0:
        return [code_header(RAW)] + block_words(block)
    base = elements[0]
    words = [0, base & MASK32, base >> 32]
    deltas = [(e - base) & MASK64 for e in elements]
    if width == 1:
        words[0] = code_header(B8D1)
        packed = 0
        for i, d in enumerate(deltas):
            packed |= (d & 0xFF) << (8 * i)
        words.append(packed)
    elif width == 2:
        words[0] = code_header(B8D2)
        packed = 0
        for i, d in enumerate(deltas):
            packed |= (d & 0xFFFF) << (16 * i)
        words += [packed & MASK32, packed >> 32]
    else:
        words[0] = code_header(B8D4)
        words += [d & MASK32 for d in deltas]
    return words


def compress_chunk(blocks):
    """Codes of a chunk as (first block, block count, words), zero runs merged."""
    codes = []
    index = 0
    while index < len(blocks):
        if blocks[index] == 0:
            run = 1
            while index + run < len(blocks) and blocks[index + run] == 0 and run < 32:
                run += 1
            if run == 1:
                codes.append((index, 1, [code_header(ZERO)]))
            else:
                codes.append((index, run, [code_header(ZRUN, run)]))
            index += run
        else:
            codes.append((index, 1, encode_block(blocks[index])))
            index += 1
    return codes


def decode_code(words):
    """Rows of one complete, well-formed code."""
    kind = words[0] & 0x7
    payload = words[1:]
    if kind == ZERO:
        return [0]
    if kind == ZRUN:
        return [0] * (((words[0] >> 4) & 0x1F) + 1)
    if kind == RAW:
        row = 0
        for j in range(8):
            row |= payload[j] << (32 * j)
        return [row]
    base = payload[0] | (payload[1] << 32)
    if kind == B8D1:
        deltas = [sign_extend(payload[2] >> (8 * i), 8) for i in range(4)]
    elif kind == B8D2:
        packed = payload[2] | (payload[3] << 32)
        deltas = [sign_extend(packed >> (16 * i), 16) for i in range(4)]
    else:
        deltas = [sign_extend(payload[2 + i], 32) for i in range(4)]
    return [join_elements([base + d for d in deltas])]


# -----------------------------------------------------------------------------
# Flit packing
# -----------------------------------------------------------------------------

def flit_header(copy, chunk, row, continuation):
    return ((copy & 0x1F) | ((chunk & 0xFFFF) << 5) | ((row & 0x7F) << 21)
            | ((continuation & 0xF) << 28))


def pack_chunk(codes, copy, chunk, slot):
    """Flits of one chunk (lists of 16 words), codes continuing across flits.

    Also returns, for each flit, the blocks whose code words lie in it.
    """
    stream = []
    starts = []
    for first, count, words in codes:
        starts.append((len(stream), len(words), first, count))
        stream += words
    flit_count = max(1, -(-len(stream) // CODE_SLOTS))
    flits = []
    members = []
    for f in range(flit_count):
        low = f * CODE_SLOTS
        high = low + CODE_SLOTS
        opening = [s for s in starts if low <= s[0] < high]
        if opening:
            continuation = opening[0][0] - low
            row = slot * SLOT_ROWS + opening[0][2]
        else:
            # No code starts here: only the finish of the last code, then PAD
            continuation = min(len(stream) - low, CODE_SLOTS)
            row = slot * SLOT_ROWS
        body = stream[low:high]
        body += [0] * (CODE_SLOTS - len(body))
        words = [flit_header(copy, chunk, row, continuation)] + body
        words.append(crc32_words(words))
        flits.append(words)
        blocks = []
        for position, length, first, count in starts:
            if position < high and position + length > low:
                blocks += range(first, first + count)
        members.append(blocks)
    return flits, members


# -----------------------------------------------------------------------------
# Receive decode
# -----------------------------------------------------------------------------

class Receiver:
    """Flit check and unpack of one port, as seen at its staging writes and
    flit credits."""

    def __init__(self):
        self.lost = False
        self.pending = None
        self.held = False
        self.writes = []
        self.maybe = []
        self.crc_errors = 0
        self.code_errors = 0
        self.credits = 0

    def receive(self, words):
        if crc32_words(words[:15]) != words[15]:
            self.crc_errors += 1
            self.credits += 1
            self.vanish()
            return
        lost = self.lost
        self.lost = False
        self.unpack(words, lost)

    def vanish(self):
        """A flit lost on the way, by a CRC drop or cut short by a marker pair.

        The next flit stored is marked lost. An unfinished code is discarded
        at once, and the flit that holds it returns its credit without
        waiting for a later flit.
        """
        self.lost = True
        self.pending = None
        self.release()

    def release(self):
        if self.held:
            self.held = False
            self.credits += 1

    def unpack(self, words, lost):
        header = words[0]
        copy = header & 0x1F
        chunk = (header >> 5) & 0xFFFF
        row = (header >> 21) & 0x7F
        continuation = (header >> 28) & 0xF
        position = 1
        self.release()
        if lost or self.pending is None:
            self.pending = None
            position = 1 + continuation
        while position < 15:
            if self.pending is not None:
                need = self.pending["length"] - len(self.pending["words"])
                take = min(need, 15 - position)
                self.pending["words"] += words[position:position + take]
                position += take
                if len(self.pending["words"]) == self.pending["length"]:
                    self.finish()
                continue
            kind = words[position] & 0x7
            if kind == PAD:
                break
            count = 1
            if kind == ZRUN:
                count = ((words[position] >> 4) & 0x1F) + 1
            block = row & 0x1F
            if kind == RESERVED or (kind == ZRUN and count == 1) or block + count > 32:
                # A ZRUN past the slot end may write rows of its own slot first
                if kind == ZRUN and count > 1:
                    for k in range(32 - block):
                        self.maybe.append((copy, chunk, row + k, 0))
                self.code_errors += 1
                self.credits += 1
                self.lost = True
                self.pending = None
                return
            self.pending = {"copy": copy, "chunk": chunk, "row": row,
                            "length": CODE_WORDS[kind], "words": []}
            row += count
        if self.pending is None:
            self.credits += 1
        else:
            self.held = True

    def finish(self):
        code = self.pending
        self.pending = None
        for k, data in enumerate(decode_code(code["words"])):
            self.writes.append((code["copy"], code["chunk"], code["row"] + k, data))


def decode_flits(flits):
    receiver = Receiver()
    for words in flits:
        receiver.receive(words)
    return receiver


# -----------------------------------------------------------------------------
# Drain and completion
# -----------------------------------------------------------------------------

def fabric_address(base, chunk, row):
    return (base + chunk * CHUNK_BYTES + (row & 0x1F) * BLOCK_BYTES) & MASK43


class Channel:
    """Row pick of one channel: round robin over its two ports, then over the
    slots of the port, then the lowest valid row of the slot."""

    def __init__(self, channel):
        self.ports = (2 * channel, 2 * channel + 1)
        self.next_port = 0
        self.next_slot = {port: 0 for port in self.ports}

    def pick(self, valid):
        """valid maps a port to its set of valid rows; the picked row is removed."""
        for k in range(2):
            port = self.ports[(self.next_port + k) % 2]
            for j in range(4):
                slot = (self.next_slot[port] + j) % 4
                rows = sorted(r for r in valid[port] if r >> 5 == slot)
                if rows:
                    valid[port].discard(rows[0])
                    self.next_port = (self.next_port + k + 1) % 2
                    self.next_slot[port] = (slot + 1) % 4
                    return port, rows[0]
        return None


class Completion:
    """Blocks accepted per copy against the programmed length in chunks."""

    def __init__(self):
        self.length = [0] * COPIES
        self.count = [0] * COPIES
        self.done = [False] * COPIES

    def program(self, copy, chunks):
        self.length[copy] = chunks
        self.count[copy] = 0
        self.done[copy] = False

    def accept(self, copy):
        self.count[copy] += 1
        if self.length[copy] and self.count[copy] == self.length[copy] * BLOCKS_PER_CHUNK:
            self.done[copy] = True


# -----------------------------------------------------------------------------
# Random data
# -----------------------------------------------------------------------------

def random_block(rng, kind):
    """A block whose own code is exactly the given kind."""
    if kind == ZERO:
        return 0
    while True:
        base = rng.getrandbits(64)
        if kind == RAW:
            block = rng.getrandbits(256)
        else:
            bits = {B8D1: 8, B8D2: 16, B8D4: 32}[kind]
            deltas = [0] + [sign_extend(rng.getrandbits(bits), bits) for _ in range(3)]
            rng.shuffle(deltas)
            block = join_elements([base + d for d in deltas])
        if block != 0 and encode_block(block)[0] & 0x7 == kind:
            return block


def random_chunk(rng, weights):
    kinds = list(weights)
    return [random_block(rng, rng.choices(kinds, [weights[k] for k in kinds])[0])
            for _ in range(BLOCKS_PER_CHUNK)]


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test(corrupt=False):
    """Round trip and CRC checks. With corrupt set, a flit bit is flipped and
    the checks must fail."""
    failures = []
    if crc32_bytes(b"123456789") != 0xFC891918:
        failures.append("CRC-32/BZIP2 check value")
    text = b"123456789abc"
    words = [int.from_bytes(text[i:i + 4], "big") for i in range(0, 12, 4)]
    if crc32_words(words) != crc32_bytes(text):
        failures.append("word and byte CRC differ")

    # Check flits of the interface description
    examples = [([0] * 15, 0x10914820),
                ([0x04000023, 0x000001F2] + [0] * 13, 0xFF0BD54E),
                ([0x08A000E5, 0x00000003, 0x00001000, 0, 0x807FFF01] + [0] * 10, 0x59A2F012)]
    for words, crc in examples:
        if crc32_words(words) != crc:
            failures.append(f"CRC of example flit {words[0]:08x}")
    writes = decode_flits([examples[2][0] + [examples[2][1]]]).writes
    if writes != [(5, 7, 0x45, join_elements([0x1001, 0x0FFF, 0x107F, 0x0F80]))]:
        failures.append("decode of the B8D1 example flit")

    # Drain order, addresses and completion of two full slots on channel 1
    channel = Channel(1)
    valid = {2: set(range(0, 32)), 3: set(range(64, 96))}
    completion = Completion()
    completion.program(9, 2)
    order = []
    while (picked := channel.pick(valid)) is not None:
        order.append(picked)
        completion.accept(9)
    if order[:4] != [(2, 0), (3, 64), (2, 1), (3, 65)] or len(order) != 64:
        failures.append("drain order")
    if not completion.done[9] or fabric_address(0x400, 3, 0x45) != 0x400 + 3 * 1024 + 5 * 32:
        failures.append("completion or address")

    rng = random.Random(1)
    weights = {ZERO: 3, B8D1: 2, B8D2: 2, B8D4: 2, RAW: 2}
    for trial in range(40):
        blocks = random_chunk(rng, weights)
        slot = trial % 4
        codes = compress_chunk(blocks)
        flits, _ = pack_chunk(codes, trial % COPIES, trial, slot)
        if corrupt and trial == 7:
            flits[0][3] ^= 0x100
        receiver = decode_flits(flits)
        expected = [(trial % COPIES, trial, slot * 32 + b, blocks[b]) for b in range(32)]
        if receiver.writes != expected or receiver.crc_errors:
            failures.append(f"round trip of chunk {trial}")
        if receiver.credits != len(flits):
            failures.append(f"flit credits of chunk {trial}")

    # Last flit of 32 RAW blocks dropped for its CRC: the flit before it ends
    # inside a RAW, and its credit returns with the drop
    blocks = [random_block(rng, RAW) for _ in range(BLOCKS_PER_CHUNK)]
    flits, _ = pack_chunk(compress_chunk(blocks), 3, 9, 1)
    flits[-1][7] ^= 0x400
    receiver = decode_flits(flits)
    if receiver.credits != len(flits) or len(receiver.writes) != 31 or receiver.held:
        failures.append("credit of the flit before a dropped last flit")

    # Flit cut short by a marker pair between a flit that ends inside a RAW
    # and a flit of another chunk: row 0x3F is never written
    first = [flit_header(2, 5, 0x20, 0), code_header(ZRUN, 29),
             code_header(B8D1), 0x11110000, 0, 0x01020304,
             code_header(B8D1), 0x22220000, 0, 0x01020304,
             code_header(RAW), 0xAAAA0001, 0xAAAA0002, 0xAAAA0003, 0xAAAA0004]
    after = [flit_header(7, 9, 0x40, 0), code_header(ZERO)] + [0] * 13
    receiver = Receiver()
    for words in (first, after):
        words.append(crc32_words(words))
    receiver.receive(first)
    receiver.vanish()
    receiver.receive(after)
    rows = [row for _, _, row, _ in receiver.writes]
    if 0x3F in rows or 0x40 not in rows or rows[:29] != list(range(0x20, 0x3D)):
        failures.append("cut flit between a spanning code and the next chunk")
    return failures


if __name__ == "__main__":
    problems = self_test(corrupt="--corrupt" in sys.argv[1:])
    for problem in problems:
        print(f"FAIL {problem}")
    print("MODEL FAIL" if problems else "MODEL PASS")
    sys.exit(1 if problems else 0)
