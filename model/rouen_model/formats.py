# ============================================================================
# formats.py : candidate, track and output word layouts
# ============================================================================

# ============================================================================
# Sizes and constants
# ============================================================================
NO_STUB          = 0x3FFF
STUBS            = 6
STUB_BITS        = 14
TRACK_BITS       = 56
CANDIDATE_BITS   = 144
TRACK_SHIFT      = 84
RESERVED_SHIFT   = 140
MARKER           = 0xA

TRACK_FIELDS = (
    # name       shift  width  signed
    ("invpt",    0,     12,    True),
    ("phi0",     12,    12,    False),
    ("tanl",     24,    12,    True),
    ("z0",       36,    12,    True),
    ("chi2",     48,    4,     False),
    ("quality",  52,    4,     False),
)

HEADER_FIELDS = (
    # name          shift  width
    ("event",       0,     16),
    ("track_count", 16,    7),
    ("bank",        23,    1),
    ("present",     24,    8),
    ("late",        32,    8),
    ("lost",        40,    8),
    ("error",       48,    8),
    ("overflow",    56,    1),
    ("truncation",  57,    1),
    ("lookup_cut",  58,    1),
    ("incomplete",  59,    1),
    ("marker",      60,    4),
)


# ============================================================================
# Bit helpers
# ============================================================================
def mask(bits):
    return (1 << bits) - 1


def to_unsigned(value, bits):
    return int(value) & mask(bits)


def to_signed(value, bits):
    value = int(value) & mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(name, value, bits, signed):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, mask(bits))
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


# ============================================================================
# Candidate
# ============================================================================
def pack_candidate(stubs, track, reserved=0):
    stubs = list(stubs)
    if len(stubs) != STUBS:
        raise ValueError(f"a candidate has {STUBS} stub IDs, got {len(stubs)}")
    value = 0
    for index, stub in enumerate(stubs):
        check_range(f"stub {index}", stub, STUB_BITS, False)
        value |= stub << (STUB_BITS * index)
    check_range("track word", track, TRACK_BITS, False)
    check_range("reserved", reserved, 4, False)
    return value | track << TRACK_SHIFT | reserved << RESERVED_SHIFT


def unpack_candidate(candidate):
    stubs = [(candidate >> (STUB_BITS * index)) & mask(STUB_BITS) for index in range(STUBS)]
    return stubs, candidate_track(candidate)


def candidate_stubs(candidate):
    return unpack_candidate(candidate)[0]


def candidate_track(candidate):
    return (candidate >> TRACK_SHIFT) & mask(TRACK_BITS)


def candidate_reserved(candidate):
    return (candidate >> RESERVED_SHIFT) & 0xF


# ============================================================================
# Track word
# ============================================================================
def track_fields(track):
    fields = {}
    for name, shift, width, signed in TRACK_FIELDS:
        raw = (track >> shift) & mask(width)
        fields[name] = to_signed(raw, width) if signed else raw
    return fields


def make_track(invpt=0, phi0=0, tanl=0, z0=0, chi2=0, quality=0):
    values = dict(invpt=invpt, phi0=phi0, tanl=tanl, z0=z0, chi2=chi2, quality=quality)
    track = 0
    for name, shift, width, signed in TRACK_FIELDS:
        check_range(name, int(values[name]), width, signed)
        track |= to_unsigned(values[name], width) << shift
    return track


# ============================================================================
# Output words
# ============================================================================
def header_word(event, track_count, bank=0, present=0, late=0, lost=0, error=0,
                overflow=0, truncation=0, lookup_cut=0, incomplete=0):
    if not 0 <= track_count <= 64:
        raise ValueError(f"track count {track_count} outside 0..64")
    values = dict(event=event & 0xFFFF, track_count=track_count, bank=bank,
                  present=present, late=late, lost=lost, error=error,
                  overflow=int(bool(overflow)), truncation=int(bool(truncation)),
                  lookup_cut=int(bool(lookup_cut)), incomplete=int(bool(incomplete)),
                  marker=MARKER)
    word = 0
    for name, shift, width in HEADER_FIELDS:
        check_range(name, values[name], width, False)
        word |= values[name] << shift
    return word


def header_fields(word):
    return {name: (word >> shift) & mask(width) for name, shift, width in HEADER_FIELDS}


def track_output_word(track, score):
    check_range("track word", track, TRACK_BITS, False)
    check_range("score", score, 8, False)
    return track | score << 56


def output_track_fields(word):
    return word & mask(TRACK_BITS), word >> 56


# ============================================================================
# Lane striping
# ============================================================================
def candidate_lane_bytes(candidate):
    """Bytes of a candidate as sent, [lane][j] for data byte j of lane l."""
    return [[(candidate >> (48 * lane + 8 * j)) & 0xFF for j in range(6)] for lane in range(3)]


def candidate_from_lane_bytes(lane_bytes):
    value = 0
    for lane in range(3):
        for j in range(6):
            value |= (lane_bytes[lane][j] & 0xFF) << (48 * lane + 8 * j)
    return value
