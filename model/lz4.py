MIN_MATCH = 4


class Sequence:
    """One LZ4 sequence: literals, then a match of match_len bytes at offset (None in the last sequence)."""

    def __init__(self, literals, offset=None, match_len=None):
        self.literals = bytes(literals)
        self.offset = offset
        self.match_len = match_len

    def decoded_len(self):
        return len(self.literals) + (self.match_len or 0)

    def __repr__(self):
        return f"Sequence({len(self.literals)} literals, offset={self.offset}, match_len={self.match_len})"


def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode_sequences(sequences):
    """Block bytes for the given sequences, as written: offsets and lengths are not checked, so bad blocks can be built."""
    out = bytearray()
    for sequence in sequences:
        literal_count = len(sequence.literals)
        match_code = 0 if sequence.offset is None else sequence.match_len - MIN_MATCH
        out.append((min(literal_count, 15) << 4) | min(match_code, 15))
        if literal_count >= 15:
            out += _length_bytes(literal_count - 15)
        out += sequence.literals
        if sequence.offset is None:
            continue
        out += (sequence.offset & 0xFFFF).to_bytes(2, "little")
        if match_code >= 15:
            out += _length_bytes(match_code - 15)
    return bytes(out)


def parse(block):
    """Sequences of a block and whether it ran past its bytes: (sequences, truncated)."""
    sequences = []
    position = 0
    size = len(block)
    while position < size:
        token = block[position]
        position += 1
        literal_count = token >> 4
        if literal_count == 15:
            while True:
                if position >= size:
                    return sequences, True
                extra = block[position]
                position += 1
                literal_count += extra
                if extra != 255:
                    break
        if position + literal_count > size:
            sequences.append(Sequence(block[position:size]))
            return sequences, True
        literals = block[position:position + literal_count]
        position += literal_count
        if position == size:
            sequences.append(Sequence(literals))
            return sequences, False
        if position + 2 > size:
            sequences.append(Sequence(literals))
            return sequences, True
        offset = int.from_bytes(block[position:position + 2], "little")
        position += 2
        match_len = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            while True:
                if position >= size:
                    sequences.append(Sequence(literals))
                    return sequences, True
                extra = block[position]
                position += 1
                match_len += extra
                if extra != 255:
                    break
        sequences.append(Sequence(literals, offset, match_len))
    # a block that ends after a match has no last sequence
    return sequences, True


def expand(sequences, history=None):
    """Decoded bytes of the sequences after history (bytes before this block in the page).

    A source before the page start gives a zero byte. Offset 0 gives unknown bytes (None).
    Returns (decoded bytes, list of findings)."""
    out = list(history or [])
    start = len(out)
    findings = []
    for sequence in sequences:
        out += list(sequence.literals)
        if sequence.offset is None:
            continue
        if sequence.offset == 0:
            findings.append("offset 0")
            out += [None] * sequence.match_len
            continue
        destination = len(out)
        if destination - sequence.offset < 0:
            findings.append("match before the page start")
        for k in range(sequence.match_len):
            source = destination + k - sequence.offset
            out.append(out[source] if source >= 0 else 0)
    return out[start:], findings


def decode(block, history=None):
    """Decode one block: (decoded byte list, findings). Unknown bytes are None."""
    sequences, truncated = parse(block)
    decoded, findings = expand(sequences, history)
    if truncated:
        findings.append("sequence past the block end")
    return decoded, findings


def compress(data, min_sequence=8, min_match=MIN_MATCH, max_offset=65535, tail=8):
    """Greedy hash-chain compressor. Every sequence decodes to at least min_sequence bytes,
    and the last tail bytes (at least) are literals, so that the last sequence meets min_sequence too."""
    data = bytes(data)
    size = len(data)
    table = {}
    sequences = []
    anchor = 0
    position = 0
    limit = size - max(tail, 5)
    while position + min_match <= limit:
        key = data[position:position + min_match]
        best_len = 0
        best_offset = 0
        for candidate in reversed(table.get(key, [])[-16:]):
            offset = position - candidate
            if offset > max_offset:
                break
            length = 0
            while position + length < limit and data[candidate + length] == data[position + length]:
                length += 1
            if length > best_len:
                best_len = length
                best_offset = offset
        table.setdefault(key, []).append(position)
        if best_len >= min_match and (position - anchor) + best_len >= min_sequence:
            sequences.append(Sequence(data[anchor:position], best_offset, best_len))
            for step in range(1, best_len):
                table.setdefault(data[position + step:position + step + min_match], []).append(position + step)
            position += best_len
            anchor = position
        else:
            position += 1
    sequences.append(Sequence(data[anchor:]))
    return sequences
