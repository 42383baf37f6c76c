import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lz4  # noqa: E402

PAGE_MAGIC = 0x4C5A3450
PAGE_BYTES = 8192
PAGE_WORDS = PAGE_BYTES // 8
MAX_BLOCKS = 16
MAX_PAGE_BEATS = 256
BEAT_BYTES = 32
LINK_BYTES = 16
NUM_LANES = 4
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "dse_pkg.sv"

OP_EQ, OP_NE, OP_LT, OP_LE, OP_GT, OP_GE = range(6)
OP_NAMES = ["=", "!=", "<", "<=", ">", ">=", "false", "false"]

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_ROW_LEN = 0x008
REG_KEY_SEL = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_PAGES_IN = 0x018
REG_PAGES_OUT = 0x01C
REG_BLOCKS_DROPPED = 0x020
REG_MALFORMED_PAGES = 0x024
REG_ROWS_PASSED = 0x028
REG_ID = 0x02C
REG_TERM_BASE = 0x100
REG_TABLE_BASE = 0x200

MASK64 = (1 << 64) - 1
WIDTHS = [1, 2, 4, 8]


def ceil_div(value, divisor):
    return -(-value // divisor)


def as_signed(value, bits=64):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def extend(value, width, signed):
    """A field of width bytes as a 64-bit pattern, sign- or zero-extended."""
    bits = 8 * width
    value &= (1 << bits) - 1
    return (as_signed(value, bits) if signed else value) & MASK64


def compare_value(pattern, signed):
    return as_signed(pattern) if signed else pattern & MASK64


# number of terms, taken from the package so that cases follow the built engine

def package_terms(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+NUM_TERMS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"{path}: no NUM_TERMS")
    return int(match.group(1))


def use_terms(count):
    # whole table words, all of them below 0x300
    global NUM_TERMS, TABLE_ENTRIES, ENGINE_ID
    assert 5 <= count <= 11, f"{count} terms"
    NUM_TERMS = count
    TABLE_ENTRIES = 1 << count
    ENGINE_ID = (0x0D5E << 16) | (NUM_LANES << 8) | count


use_terms(package_terms())


# terms and configuration

class Term:
    def __init__(self, offset=0, width=1, signed=False, op=OP_EQ, const=0):
        self.offset = offset
        self.width = width
        self.signed = signed
        self.op = op
        self.const = const & MASK64

    def cfg_word(self):
        return (self.offset & 31) | (WIDTHS.index(self.width) << 5) | (int(self.signed) << 7) | (self.op << 8)

    def field_offset(self):
        return (self.offset & 31) & ~(self.width - 1)

    def field(self, row):
        start = self.field_offset()
        data = row[start:start + self.width]
        if any(byte is None for byte in data):
            return None
        return extend(int.from_bytes(bytes(data), "little"), self.width, self.signed)

    def holds(self, pattern):
        """The term on a 64-bit pattern (field or key value)."""
        if self.op >= 6:
            return False
        value = compare_value(pattern, self.signed)
        const = compare_value(self.const, self.signed)
        return [value == const, value != const, value < const, value <= const, value > const, value >= const][self.op]

    def false_over(self, low, high):
        """The header's rule: the term is false for every value in [low, high] (patterns, low <= high)."""
        if self.op >= 6:
            return True
        low = compare_value(low, self.signed)
        high = compare_value(high, self.signed)
        const = compare_value(self.const, self.signed)
        if self.op == OP_EQ:
            return const < low or const > high
        if self.op == OP_NE:
            return low == high == const
        if self.op == OP_LT:
            return low >= const
        if self.op == OP_LE:
            return low > const
        if self.op == OP_GT:
            return high <= const
        return high < const


class Config:
    def __init__(self, row_len=32, terms=None, table=None, key_term=0, key_enable=False):
        assert 32 <= row_len <= 256 and row_len % 8 == 0, "row length"
        self.row_len = row_len
        self.terms = list(terms) if terms else [Term() for _ in range(NUM_TERMS)]
        self.table = list(table) if table else [1] * TABLE_ENTRIES
        assert len(self.terms) == NUM_TERMS and len(self.table) == TABLE_ENTRIES, "terms or table of another size"
        self.key_term = key_term
        self.key_enable = key_enable

    def key_sel_word(self):
        return self.key_term | (int(self.key_enable) << 8)

    def writes(self):
        """Register writes that set this configuration (engine disabled and drained)."""
        out = [(REG_ROW_LEN, self.row_len), (REG_KEY_SEL, self.key_sel_word())]
        for number, term in enumerate(self.terms):
            base = REG_TERM_BASE + 16 * number
            out += [(base, term.cfg_word()), (base + 4, term.const & 0xFFFFFFFF), (base + 8, term.const >> 32)]
        for word in range(TABLE_ENTRIES // 32):
            out.append((REG_TABLE_BASE + 4 * word, self.table_word(word)))
        return out

    def table_word(self, word):
        return sum(self.table[32 * word + bit] << bit for bit in range(32))

    def key_droppable(self):
        if self.key_term >= NUM_TERMS:
            return False
        return not any(self.table[index] for index in range(TABLE_ENTRIES) if not (index >> self.key_term) & 1)

    def drops(self, key_min, key_max, clen):
        term = self.terms[self.key_term]
        if not (self.key_enable and self.key_droppable() and clen > 0):
            return False
        if compare_value(key_min, term.signed) > compare_value(key_max, term.signed):
            return False
        return term.false_over(key_min, key_max)

    def row_index(self, row):
        index = 0
        for number, term in enumerate(self.terms):
            pattern = term.field(row)
            if pattern is None:
                return None
            index |= int(term.holds(pattern)) << number
        return index

    def row_passes(self, row):
        if all(self.table):
            return True
        index = self.row_index(row)
        if index is None:
            raise ValueError("a row with unknown bytes in a field meets a table that does not pass every row")
        return bool(self.table[index])


# page building

class Block:
    """One LZ4 block: its decoded rows, or explicit sequences, or raw bytes, with index overrides."""

    def __init__(self, data=None, sequences=None, compressed=None, clen=None, dec_len=None,
                 key_min=None, key_max=None, min_sequence=8):
        if compressed is None:
            if sequences is None:
                sequences = lz4.compress(data, min_sequence=min_sequence)
            compressed = lz4.encode_sequences(sequences)
            if data is None:
                data, _ = lz4.expand(sequences)
        self.sequences = sequences
        self.data = data
        self.compressed = bytes(compressed)
        self.clen = len(self.compressed) if clen is None else clen
        self.dec_len = (len(data) if data is not None else 0) if dec_len is None else dec_len
        self.key_min = key_min
        self.key_max = key_max


class KeyField:
    def __init__(self, offset, width, signed):
        self.offset = offset
        self.width = width
        self.signed = signed

    def value(self, row):
        raw = int.from_bytes(bytes(row[self.offset:self.offset + self.width]), "little")
        return extend(raw, self.width, self.signed)


class Page:
    def __init__(self, sequence, blocks, key=None, count=None, page_len=None, magic=PAGE_MAGIC,
                 cut=None, row_len=32, extra_beats=0, padding=bytes(BEAT_BYTES)):
        self.sequence = sequence
        self.blocks = blocks
        self.count = len(blocks) if count is None else count
        self.magic = magic
        self.cut = cut
        self.extra_beats = extra_beats
        self.padding = padding
        for block in blocks:
            if block.key_min is None:
                if key is None or not block.data:
                    block.key_min = block.key_max = 0
                else:
                    rows = [block.data[start:start + row_len] for start in range(0, len(block.data), row_len)]
                    values = [compare_value(key.value(row), key.signed) for row in rows]
                    block.key_min = min(values) & MASK64
                    block.key_max = max(values) & MASK64
        self.full_beats = 1 + len(blocks) + sum(ceil_div(block.clen, BEAT_BYTES) for block in blocks) + extra_beats
        self.page_len = BEAT_BYTES * self.full_beats if page_len is None else page_len

    def beats(self):
        """The page as (32 bytes, last) beats."""
        header = bytearray(BEAT_BYTES)
        header[0:4] = self.magic.to_bytes(4, "little")
        header[4:6] = (self.sequence & 0xFFFF).to_bytes(2, "little")
        header[6] = self.count & 0xFF
        header[8:12] = (self.page_len & 0xFFFFFFFF).to_bytes(4, "little")
        out = [bytes(header)]
        for block in self.blocks:
            entry = bytearray(BEAT_BYTES)
            entry[0:4] = block.clen.to_bytes(4, "little")
            entry[4:8] = block.dec_len.to_bytes(4, "little")
            entry[8:16] = (block.key_min & MASK64).to_bytes(8, "little")
            entry[16:24] = (block.key_max & MASK64).to_bytes(8, "little")
            out.append(bytes(entry))
        for block in self.blocks:
            size = ceil_div(block.clen, BEAT_BYTES) * BEAT_BYTES
            fill = size - len(block.compressed[:size])
            body = block.compressed[:size] + (self.padding * ceil_div(fill, len(self.padding)))[:fill]
            out += [body[start:start + BEAT_BYTES] for start in range(0, size, BEAT_BYTES)]
        out += [bytes(BEAT_BYTES)] * self.extra_beats
        if self.cut is not None:
            out = out[:self.cut]
        return [(beat, number == len(out) - 1) for number, beat in enumerate(out)]


def blocks_from_rows(rows, rows_per_block, **options):
    out = []
    start = 0
    for count in rows_per_block:
        data = b"".join(rows[start:start + count])
        out.append(Block(data, **options))
        start += count
    assert start == len(rows), "rows left over"
    return out


# header unit

class OpenedPage:
    def __init__(self, lane, sequence, count, page_len):
        self.lane = lane
        self.sequence = sequence
        self.count = count
        self.page_len = page_len
        self.beats = 1
        self.index = []
        self.link_blocks = []
        self.dropped = 0
        self.malformed = False
        self.findings = []
        self.closed = False


def header_unit(lane, beats, config, keep_open=False):
    """Pages that a lane context opens from its beats, with their link blocks and header findings.
    With keep_open, a page still open after the last beat comes last, without findings."""
    pages = []
    state = "idle"
    page = None
    plan = []
    for data, last in beats:
        if state == "discard":
            if last:
                state = "idle"
            continue
        if state == "idle":
            magic = int.from_bytes(data[0:4], "little")
            count = data[6]
            if magic == PAGE_MAGIC and 1 <= count <= MAX_BLOCKS:
                page = OpenedPage(lane, int.from_bytes(data[4:6], "little"), count,
                                  int.from_bytes(data[8:12], "little"))
                plan = []
                state = "page"
            elif not last:
                state = "discard"
            if state == "page" and last:
                _close(page, config)
                pages.append(page)
                state = "idle"
            continue
        page.beats += 1
        if len(page.index) < page.count:
            clen = int.from_bytes(data[0:4], "little")
            dec_len = int.from_bytes(data[4:8], "little")
            key_min = int.from_bytes(data[8:16], "little")
            key_max = int.from_bytes(data[16:24], "little")
            drop = config.drops(key_min, key_max, clen)
            page.dropped += int(drop)
            page.index.append((clen, dec_len, key_min, key_max, drop))
            for _ in range(ceil_div(clen, BEAT_BYTES)):
                plan.append((len(page.index) - 1, not drop and clen > 0))
        elif plan:
            number, kept = plan.pop(0)
            if kept:
                clen, dec_len = page.index[number][0:2]
                if not page.link_blocks or page.link_blocks[-1][0] != number:
                    page.link_blocks.append([number, bytearray(), min(dec_len, PAGE_BYTES)])
                block = page.link_blocks[-1]
                block[1] += data[:clen - len(block[1])]
        if last:
            _close(page, config)
            pages.append(page)
            state = "idle"
    if keep_open and state == "page":
        pages.append(page)
    return pages


def _close(page, config):
    page.closed = True
    expected = 1 + page.count + sum(ceil_div(entry[0], BEAT_BYTES) for entry in page.index)
    if page.page_len != BEAT_BYTES * page.beats:
        page.findings.append("page length")
    if len(page.index) < page.count or expected != page.beats:
        page.findings.append("beat count")
    signed = config.terms[config.key_term].signed if config.key_term < NUM_TERMS else False
    total = 0
    for clen, dec_len, key_min, key_max, _ in page.index:
        total += dec_len
        if dec_len == 0 or dec_len > PAGE_BYTES:
            page.findings.append("decoded length")
        if compare_value(key_min, signed) > compare_value(key_max, signed):
            page.findings.append("minimum above maximum")
        if clen == 0:
            page.findings.append("compressed length 0")
    if total > PAGE_BYTES:
        page.findings.append("page decoded length")
    page.malformed = bool(page.findings)


# lane

def lane_decode(page, config):
    """Decoded words of one page (8 bytes each, None where unknown) and the lane's findings."""
    window = []
    findings = []
    row_bytes = config.row_len
    for _, compressed, dec_len in page.link_blocks:
        sequences, truncated = lz4.parse(bytes(compressed))
        decoded, found = lz4.expand(sequences, window)
        findings += found
        if truncated:
            findings.append("sequence past the block end")
        if len(decoded) != dec_len or truncated:
            findings.append("decoded length")
        if dec_len % row_bytes:
            findings.append("not whole rows")
        # a block is taken to start after the previous block's indexed length; every case keeps
        # its blocks self-contained, so a short or long block does not make this choice show
        emitted = decoded[:dec_len] + [0] * (dec_len - len(decoded))
        emitted += [None] * (-len(emitted) % 8)
        window += emitted
    if len(window) > PAGE_BYTES:
        findings.append("page over 8192 bytes")
        window = window[:PAGE_BYTES]
    words = [window[start:start + 8] for start in range(0, len(window), 8)]
    return words, findings


def open_page_words(page):
    """Whole words of an open page that the lane must emit without more input: every block before
    the newest one, and the whole sequences of the newest. A block that ends with the input may keep
    its last word until the next block or the page end shows."""
    window = []
    for position, (number, compressed, dec_len) in enumerate(page.link_blocks):
        clen = page.index[number][0]
        if position < len(page.link_blocks) - 1:
            sequences, _ = lz4.parse(bytes(compressed))
            decoded, _ = lz4.expand(sequences, window)
            emitted = decoded[:dec_len] + [0] * (dec_len - len(decoded))
            emitted += [None] * (-len(emitted) % 8)
            window += emitted
            continue
        sequences, truncated = lz4.parse(bytes(compressed))
        whole = len(compressed) == clen and not truncated
        if not whole:
            sequences = [sequence for sequence in sequences if sequence.offset is not None]
        decoded, _ = lz4.expand(sequences, window)
        decoded = decoded[:dec_len]
        window += decoded[:len(decoded) - len(decoded) % 8]
        if whole and len(window) >= 8:
            window = window[:-8]
    return [window[start:start + 8] for start in range(0, len(window), 8)]


def settled_words(lane, beats, config):
    """Row words of a lane that have left once its input stops after these beats, when the output
    is never held: all rows of the pages that ended and the passing whole rows of the open page."""
    count = 0
    for page in header_unit(lane, beats, config, keep_open=True):
        words = lane_decode(page, config)[0] if page.closed else open_page_words(page)
        count += len(filter_page(words, config))
    return count


# filter

def filter_page(words, config):
    row_words = config.row_len // 8
    passed = []
    for start in range(0, len(words) - row_words + 1, row_words):
        row_words_list = words[start:start + row_words]
        row = [byte for word in row_words_list for byte in word]
        if config.row_passes(row):
            passed += row_words_list
    return passed


def status_word(lane, malformed, dropped, rows, sequence):
    return lane | (int(malformed) << 2) | (dropped << 3) | ((rows & 0x1FF) << 8) | ((sequence & 0x7FFF) << 17)


class LaneResult:
    def __init__(self):
        self.words = []
        self.statuses = []
        self.pages = []


def run_lane(lane, beats, config):
    """Expected slot words (with unknown bytes) and statuses of one lane's beat stream."""
    result = LaneResult()
    for page in header_unit(lane, beats, config):
        words, findings = lane_decode(page, config)
        passed = filter_page(words, config)
        malformed = page.malformed or bool(findings)
        result.words += passed
        rows = len(passed) // (config.row_len // 8)
        result.statuses.append((status_word(lane, malformed, page.dropped, rows, page.sequence), len(result.words)))
        result.pages.append((page, findings, rows))
    return result


# self-checks

def _check_lz4(rng):
    samples = [bytes(64), bytes(range(256)) * 4, b"abcd" * 100 + bytes(rng.randrange(256) for _ in range(300))]
    for _ in range(40):
        size = rng.randrange(16, 2048)
        alphabet = rng.randrange(2, 256)
        samples.append(bytes(rng.randrange(alphabet) for _ in range(size)))
    for data in samples:
        for minimum in (4, 8):
            sequences = lz4.compress(data, min_sequence=minimum)
            assert all(sequence.decoded_len() >= minimum for sequence in sequences) or len(data) < minimum
            decoded, findings = lz4.decode(lz4.encode_sequences(sequences))
            assert bytes(decoded) == data and not findings, "lz4 round trip"
    # worked by hand: 4 literals "abcd", offset 4, match 16, then 5 literals
    block = bytes([0x4C]) + b"abcd" + bytes([4, 0]) + bytes([0x50]) + b"efghi"
    decoded, findings = lz4.decode(block)
    assert bytes(decoded) == b"abcd" * 5 + b"efghi" and not findings
    # 20 literals and a 300-byte match use both length extensions
    block = bytes([0xFF, 5]) + bytes(range(20)) + bytes([1, 0, 255, 26]) + bytes([0x10]) + b"z"
    decoded, findings = lz4.decode(block)
    assert bytes(decoded) == bytes(range(20)) + bytes([19]) * 300 + b"z" and not findings
    assert lz4.encode_sequences([lz4.Sequence(bytes(range(20)), 1, 300), lz4.Sequence(b"z")]) == block
    # a source before the page start reads zero, also for replicated short offsets
    decoded, findings = lz4.decode(lz4.encode_sequences([lz4.Sequence(b"ab", 3, 7), lz4.Sequence(b"c")]))
    assert decoded == [97, 98, 0, 97, 98, 0, 97, 98, 0, 99] and findings == ["match before the page start"]
    truncated = lz4.encode_sequences([lz4.Sequence(b"x" * 40, 8, 20), lz4.Sequence(b"y" * 9)])[:-3]
    assert lz4.parse(truncated)[1]


def _check_drop_rule(rng):
    for _ in range(4000):
        signed = rng.random() < 0.5
        width = 1
        low_raw, high_raw = sorted((rng.randrange(256), rng.randrange(256)))
        values = [extend(v, width, signed) for v in range(256)]
        low, high = extend(low_raw, width, signed), extend(high_raw, width, signed)
        if compare_value(low, signed) > compare_value(high, signed):
            low, high = high, low
        term = Term(0, width, signed, rng.randrange(8), extend(rng.randrange(256), width, signed))
        inside = [v for v in values if compare_value(low, signed) <= compare_value(v, signed) <= compare_value(high, signed)]
        assert term.false_over(low, high) == (not any(term.holds(v) for v in inside)), "drop rule"


def _check_filter(rng):
    for _ in range(500):
        width = rng.choice(WIDTHS)
        signed = rng.random() < 0.5
        offset = rng.randrange(32)
        row = [rng.randrange(256) for _ in range(32)]
        term = Term(offset, width, signed, rng.randrange(6), rng.getrandbits(64))
        start = offset - offset % width
        raw = sum(row[start + k] << (8 * k) for k in range(width))
        if signed and raw >> (8 * width - 1):
            raw -= 1 << (8 * width)
        const = term.const - (1 << 64) if signed and term.const >> 63 else term.const
        expected = [raw == const, raw != const, raw < const, raw <= const, raw > const, raw >= const][term.op]
        assert term.holds(term.field(row)) == expected, "term compare"
    config = Config(table=[int(i & 4 != 0) for i in range(TABLE_ENTRIES)], key_term=2)
    assert config.key_droppable()
    config.table[1] = 1
    assert not config.key_droppable()


def _check_pages(rng):
    config = Config()
    rows = [bytes(rng.randrange(4) for _ in range(32)) for _ in range(64)]
    page = Page(7, blocks_from_rows(rows, [16, 16, 32]))
    result = run_lane(1, page.beats(), config)
    assert [byte for word in result.words for byte in word] == list(b"".join(rows))
    assert result.statuses == [(status_word(1, False, 0, 64, 7), 256)]
    assert not result.pages[0][0].findings and not result.pages[0][1]
    cut = Page(8, blocks_from_rows(rows, [32, 32]), cut=4)
    assert run_lane(0, cut.beats(), config).pages[0][0].findings == ["page length", "beat count"]


def self_check(seed=1):
    rng = random.Random(seed)
    _check_lz4(rng)
    _check_drop_rule(rng)
    _check_filter(rng)
    _check_pages(rng)


if __name__ == "__main__":
    self_check()
    print("model self-checks passed")
