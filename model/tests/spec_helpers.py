# ============================================================================
# spec_helpers.py : field, hash and symbol helpers for spec tests
# ============================================================================

NO_STUB = 0x3FFF

# Lane symbol fields
K_FLAG     = 0x100
ERROR_FLAG = 0x200
IDLE       = K_FLAG | 0xBC
SOF        = K_FLAG | 0xFB
EOF        = K_FLAG | 0xFD

MARKER     = 0xA


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Stub table
def stub_bank(stub_id):
    low = stub_id & 7
    for shift in (3, 6, 9):
        low ^= (stub_id >> shift) & 7
    return low ^ ((stub_id >> 12) & 3)


# Candidate and track fields
def track_word(invpt=0, phi0=0, tanl=0, z0=0, chi2=0, quality=0):
    return (unsigned(invpt, 12)
            | unsigned(phi0, 12) << 12
            | unsigned(tanl, 12) << 24
            | unsigned(z0, 12) << 36
            | unsigned(chi2, 4) << 48
            | unsigned(quality, 4) << 52)


def candidate_bits(stubs, track=0, reserved=0):
    stubs = list(stubs) + [NO_STUB] * (6 - len(stubs))
    value = 0
    for index, stub in enumerate(stubs):
        value |= unsigned(stub, 14) << (14 * index)
    return value | unsigned(track, 56) << 84 | unsigned(reserved, 4) << 140


def lane_bytes(candidate):
    return [[(candidate >> (48 * lane + 8 * j)) & 0xFF for j in range(6)]
            for lane in range(3)]


# Output words
def header_word(event=0, count=0, bank=0, present=0, late=0, lost=0, error=0,
                overflow=0, truncation=0, lookup_cut=0, incomplete=0):
    return (unsigned(event, 16)
            | unsigned(count, 7) << 16
            | unsigned(bank, 1) << 23
            | unsigned(present, 8) << 24
            | unsigned(late, 8) << 32
            | unsigned(lost, 8) << 40
            | unsigned(error, 8) << 48
            | unsigned(overflow, 1) << 56
            | unsigned(truncation, 1) << 57
            | unsigned(lookup_cut, 1) << 58
            | unsigned(incomplete, 1) << 59
            | MARKER << 60)


def output_track_word(track, score):
    return unsigned(track, 56) | unsigned(score, 8) << 56


# Frames and lane rows
def frame_lanes(candidates, event_number=0, announced=None):
    announced = len(candidates) if announced is None else announced
    lanes = []
    for lane in range(3):
        symbols = [SOF, event_number & 0xFF, announced]
        for candidate in candidates:
            symbols += lane_bytes(candidate)[lane]
        symbols.append(EOF)
        lanes.append(symbols)
    return lanes


def lane_rows(frames, preamble, length):
    rows = [[IDLE] * 24 for _ in range(length)]
    for source, (start, lanes, *skew) in frames.items():
        skew = skew[0] if skew else (0, 0, 0)
        for lane, symbols in enumerate(lanes):
            for index, symbol in enumerate(symbols):
                rows[preamble + start + skew[lane] + index][3 * source + lane] = symbol
    return rows


# Graph with a chosen edge set
def chain_pairs():
    pairs = [(i, i + 1) for i in range(62)]
    pairs += [(i, i + 2) for i in range(61)]
    pairs += [(i, i + 3) for i in range(5)]
    return pairs


def stubs_for_pairs(pairs, nodes):
    # Each pair owns one stub ID, and a node lists its later-end stubs first, by earlier end
    stub_of = {pair: 1 + index for index, pair in enumerate(pairs)}
    stub_lists = {}
    for node in range(nodes):
        as_later = [stub_of[pair] for pair in sorted(pairs) if pair[1] == node]
        as_earlier = [stub_of[pair] for pair in sorted(pairs) if pair[0] == node]
        stub_lists[node] = as_later + as_earlier
    return stub_lists
