# ============================================================================
# generator.py : generated events with duplicates, fakes and planted cases
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .event import BankWrite, EventInput, RunSettings, SourceFrame
from .formats import NO_STUB, make_track, pack_candidate
from .graph import build_graph, stub_bank
from .vectors import PREAMBLE, nominal_offset

# ----------------------------------------------------------------------------
# Detector and track finders
# ----------------------------------------------------------------------------

LAYER_RADII    = np.array([25.0, 35.0, 50.0, 68.0, 88.0, 108.0])    # cm
LAYERS         = 6
LAYER_IDS      = 2048                                               # stub IDs per layer
PHI_BINS       = 1 << 14                                            # per turn
MODULE_LENGTH  = 5.0                                                # cm
Z_MODULES      = 128
Z_HALF         = 270.0                                              # cm
BEND           = 0.0057                                             # rad per cm at 1/pT = 1 per GeV
SOURCES        = 8
SOURCE_CAP     = 8
SOURCE_STARTS  = (0, 2, 5, 7, 10, 12, 14, 16)                       # symbols after t0
SECTOR_WIDTH   = 2.0 * np.pi / SOURCES
SECTOR_OVERLAP = 0.20                                               # rad on each side
MIN_STUBS      = 4

LAYER_EFFICIENCY  = 0.985
FINDER_EFFICIENCY = 0.98
STUB_DROP         = 0.03
STUB_SWAP         = 0.04
SWAP_NEIGHBOUR    = 0.03
GHOST_RATE        = 0.08
FAKE_BORROW       = 0.6
JET_SPREAD        = 0.01                                            # rad
DUPLICATE_MISS    = 0.10
STUB_MISS         = 0.70

# ----------------------------------------------------------------------------
# Field codings
# ----------------------------------------------------------------------------

INVPT_SCALE = 4096.0
PHI_SCALE   = 4096.0 / (2.0 * np.pi)
TANL_SCALE  = 512.0
Z0_SCALE    = 128.0


def code_invpt(invpt):
    return int(np.clip(np.rint(invpt * INVPT_SCALE), -2047, 2047))


def code_phi0(phi):
    return int(np.rint(wrap_turn(phi) * PHI_SCALE)) % 4096


def code_tanl(tanl):
    return int(np.clip(np.rint(tanl * TANL_SCALE), -2047, 2047))


def code_z0(z0):
    return int(np.clip(np.rint(z0 * Z0_SCALE), -2047, 2047))


def wrap_turn(phi):
    return np.mod(phi, 2.0 * np.pi)


def wrap_signed(phi):
    return np.mod(phi + np.pi, 2.0 * np.pi) - np.pi


def stub_phi(phi0, invpt):
    return wrap_turn(phi0 - BEND * LAYER_RADII * invpt)


def sector_center(source):
    return (source + 0.5) * SECTOR_WIDTH


# ----------------------------------------------------------------------------
# Event records
# ----------------------------------------------------------------------------

@dataclass
class Candidate:
    stubs: tuple
    invpt: int
    phi0: int
    tanl: int
    z0: int
    chi2: int
    quality: int
    particle: int = -1
    true_stubs: int = 0

    def nstub(self):
        return sum(1 for stub in self.stubs if stub != NO_STUB)

    def track(self):
        return make_track(self.invpt, self.phi0, self.tanl, self.z0, self.chi2, self.quality)

    def packed(self):
        return pack_candidate(self.stubs, self.track())


@dataclass
class GeneratedEvent:
    seed: int
    sources: list
    particles: int = 0
    starts: list = field(default_factory=lambda: list(SOURCE_STARTS))
    skews: list = field(default_factory=lambda: [(0, 0, 0)] * SOURCES)

    def slots(self):
        """Candidates by slot as sent, before the collection window."""
        table = {}
        for source, candidates in enumerate(self.sources):
            for position, candidate in enumerate((candidates or [])[:SOURCE_CAP]):
                table[8 * position + source] = candidate
        return table

    def count(self):
        return sum(min(len(candidates or []), SOURCE_CAP) for candidates in self.sources)

    def event_input(self):
        frames = [None if candidates is None else
                  SourceFrame(start, [candidate.packed() for candidate in candidates], lane_skew=skew)
                  for start, skew, candidates in zip(self.starts, self.skews, self.sources)]
        truth = {(source, position): candidate.particle
                 for source, candidates in enumerate(self.sources)
                 for position, candidate in enumerate(candidates or [])}
        return EventInput(sources=frames, truth=truth)

    def origin(self, source, position):
        return self.sources[source][position]


def run_settings(weights=None, threshold=128, starts=SOURCE_STARTS):
    """Settings whose offset registers match the nominal source starts."""
    banks = {} if weights is None else {0: weights}
    return RunSettings(threshold=threshold, offsets=[nominal_offset(start) for start in starts],
                       banks=banks)


# ----------------------------------------------------------------------------
# Particles and stubs
# ----------------------------------------------------------------------------

@dataclass
class Particle:
    invpt: float
    phi0: float
    tanl: float
    z0: float
    phis: np.ndarray
    zs: np.ndarray
    present: np.ndarray
    stubs: np.ndarray = None


def make_particle(rng, invpt, phi0, tanl, z0):
    return Particle(invpt, wrap_turn(phi0), tanl, z0, stub_phi(phi0, invpt),
                    z0 + LAYER_RADII * tanl, rng.random(LAYERS) < LAYER_EFFICIENCY)


def draw_particles(rng, count):
    particles = []
    for _ in range(count):
        invpt = rng.uniform(-0.5, 0.5)
        phi0 = rng.uniform(0.0, 2.0 * np.pi)
        tanl = rng.uniform(-2.5, 2.5)
        z0 = float(np.clip(rng.normal(0.0, 5.0), -15.0, 15.0))
        particles.append(make_particle(rng, invpt, phi0, tanl, z0))
    return particles


def draw_jet(rng, size):
    axis_phi = rng.uniform(0.0, 2.0 * np.pi)
    axis_tanl = rng.uniform(-2.0, 2.0)
    vertex = float(np.clip(rng.normal(0.0, 5.0), -14.0, 14.0))
    particles = []
    for _ in range(size):
        invpt = rng.uniform(-0.15, 0.15)
        phi0 = axis_phi + rng.normal(0.0, JET_SPREAD)
        tanl = axis_tanl + rng.normal(0.0, 0.03)
        z0 = vertex + rng.normal(0.0, 0.05)
        particles.append(make_particle(rng, invpt, phi0, tanl, z0))
    return particles


def position_key(phi, z):
    """Stub position as phi bin and module number along z."""
    phi_bin = int(np.floor(wrap_turn(phi) / (2.0 * np.pi) * PHI_BINS)) % PHI_BINS
    module = int(np.clip(np.floor(z / MODULE_LENGTH), -Z_MODULES // 2, Z_MODULES // 2 - 1))
    return phi_bin * Z_MODULES + module + Z_MODULES // 2


class StubCatalogue:
    """Stubs of one event by layer and position.

    Candidates are built on position keys, and finish() turns them into stub
    IDs, the layer and the stub's index in the layer's position order.
    """

    def __init__(self, rng, particles, noise_mean):
        self.hits = [set() for _ in range(LAYERS)]
        for particle in particles:
            particle.stubs = np.array([position_key(phi, z) for phi, z in zip(particle.phis, particle.zs)])
            for layer in np.flatnonzero(particle.present):
                self.hits[layer].add(int(particle.stubs[layer]))
        for layer in range(LAYERS):
            for _ in range(int(rng.poisson(noise_mean))):
                self.hits[layer].add(position_key(rng.uniform(0.0, 2.0 * np.pi),
                                                  rng.uniform(-Z_HALF, Z_HALF)))
        self.initial = [np.array(sorted(hits), dtype=np.int64) for hits in self.hits]

    def add(self, layer, phi, z):
        key = position_key(phi, z)
        self.hits[layer].add(key)
        return key

    def neighbour(self, layer, key, shift):
        hits = self.initial[layer]
        return int(hits[(int(np.searchsorted(hits, key)) + shift) % len(hits)])

    def finish(self, candidates):
        order = [{key: index for index, key in enumerate(sorted(hits))} for hits in self.hits]
        if max(len(hits) for hits in self.hits) > LAYER_IDS:
            raise ValueError("more stubs on one layer than stub IDs")

        def ids(keys):
            return tuple(NO_STUB if key < 0 else layer * LAYER_IDS + order[layer][int(key)]
                         for layer, key in enumerate(keys))

        for candidate in candidates:
            candidate.stubs = ids(candidate.stubs)


# ----------------------------------------------------------------------------
# Track finders
# ----------------------------------------------------------------------------

def in_sector(phis, source):
    return np.abs(wrap_signed(phis - sector_center(source))) <= SECTOR_WIDTH / 2 + SECTOR_OVERLAP


def fitted_candidate(rng, particle, index, stubs, errors):
    nstub = int(np.count_nonzero(stubs >= 0))
    spread = np.sqrt(LAYERS / nstub) * (1.0 + 1.5 * errors)
    true_stubs = int(np.count_nonzero((stubs >= 0) & (stubs == particle.stubs) & particle.present))

    chi2 = int(rng.exponential(1.5)) + sum(int(rng.integers(2, 6)) for _ in range(errors))
    quality = int(np.rint(rng.normal(8.0 + true_stubs - 4, 2.0)))

    return Candidate(
        stubs=tuple(int(stub) for stub in stubs),
        invpt=code_invpt(particle.invpt + rng.normal(0.0, 0.004 * spread)),
        phi0=code_phi0(particle.phi0 + rng.normal(0.0, 0.002 * spread)),
        tanl=code_tanl(particle.tanl + rng.normal(0.0, 0.005 * spread)),
        z0=code_z0(particle.z0 + rng.normal(0.0, 0.1 * spread)),
        chi2=min(chi2, 15),
        quality=int(np.clip(quality, 0, 15)),
        particle=index,
        true_stubs=true_stubs,
    )


def finder_stubs(rng, catalogue, particle, layers):
    stubs = np.full(LAYERS, -1, dtype=np.int64)
    stubs[layers] = particle.stubs[layers]
    errors = 0

    # missed and swapped stubs
    for layer in layers:
        if rng.random() < STUB_DROP and np.count_nonzero(stubs >= 0) > MIN_STUBS:
            stubs[layer] = -1
            errors += 1
        elif rng.random() < STUB_SWAP:
            if rng.random() < SWAP_NEIGHBOUR:
                shift = 1 if rng.random() < 0.5 else -1
                stubs[layer] = catalogue.neighbour(layer, stubs[layer], shift)
            else:
                offset = rng.uniform(0.0005, 0.005) * (1 if rng.random() < 0.5 else -1)
                stubs[layer] = catalogue.add(layer, particle.phis[layer] + offset, particle.zs[layer])
            errors += 1

    return stubs, errors


def missed_stubs(rng, catalogue, particle, stubs):
    """Stubs of a duplicate that missed some of its particle's stubs.

    Each stub is missed with probability STUB_MISS. A missed stub is dropped
    while more than MIN_STUBS remain, and otherwise replaced by a stub near the
    particle's position, so the duplicate can share no stub with its sibling.
    The fit quality is left as it was, because the replacement lies on the
    particle's own path within a few milliradians.
    """
    stubs = stubs.copy()
    for layer in np.flatnonzero(stubs >= 0):
        if rng.random() >= STUB_MISS:
            continue
        if np.count_nonzero(stubs >= 0) > MIN_STUBS:
            stubs[layer] = -1
        else:
            offset = rng.uniform(0.0005, 0.005) * (1 if rng.random() < 0.5 else -1)
            stubs[layer] = catalogue.add(layer, particle.phis[layer] + offset, particle.zs[layer])
    return stubs


def find_tracks(rng, catalogue, particles, source, seen=None, miss_rng=None):
    """Candidates of one source. A candidate of a particle in seen is a duplicate."""
    seen = set() if seen is None else seen
    found = []

    def duplicate(particle, stubs, errors):
        if miss_rng is not None and miss_rng.random() < DUPLICATE_MISS:
            return missed_stubs(miss_rng, catalogue, particle, stubs), errors
        return stubs, errors

    for index, particle in enumerate(particles):
        layers = np.flatnonzero(particle.present & in_sector(particle.phis, source))
        if len(layers) < MIN_STUBS or rng.random() > FINDER_EFFICIENCY:
            continue

        stubs, errors = finder_stubs(rng, catalogue, particle, layers)
        if index in seen:
            stubs, errors = duplicate(particle, stubs, errors)
        found.append(fitted_candidate(rng, particle, index, stubs, errors))
        seen.add(index)

        if rng.random() < GHOST_RATE:
            stubs, errors = finder_stubs(rng, catalogue, particle, layers)
            stubs, errors = duplicate(particle, stubs, errors)
            found.append(fitted_candidate(rng, particle, index, stubs, errors + 1))

    return found


def fake_candidate(rng, catalogue, particles, source):
    nstub = int(rng.choice([4, 5, 6], p=[0.5, 0.35, 0.15]))
    layers = np.sort(rng.choice(LAYERS, size=nstub, replace=False))
    center = sector_center(source) + rng.uniform(-0.5, 0.5) * SECTOR_WIDTH
    invpt = rng.uniform(-0.5, 0.5)
    phis = stub_phi(center, invpt) + rng.normal(0.0, 0.01, LAYERS)
    zs = rng.uniform(-15.0, 15.0) + LAYER_RADII * rng.uniform(-2.5, 2.5)
    stubs = np.full(LAYERS, -1, dtype=np.int64)
    for layer in layers:
        stubs[layer] = catalogue.add(layer, phis[layer], zs[layer])

    # stubs borrowed from one real track
    nearby = [particle for particle in particles
              if np.abs(wrap_signed(particle.phis[2] - phis[2])) < 0.1]
    if nearby and rng.random() < FAKE_BORROW:
        donor = nearby[int(rng.integers(len(nearby)))]
        borrowed = rng.choice(layers, size=int(rng.integers(1, 4)), replace=False)
        for layer in borrowed:
            if donor.present[layer]:
                stubs[layer] = donor.stubs[layer]

    chi2 = int(rng.exponential(2.0)) if rng.random() < 0.15 else 5 + int(rng.exponential(4.0))
    return Candidate(
        stubs=tuple(int(stub) for stub in stubs),
        invpt=code_invpt(invpt + rng.normal(0.0, 0.02)),
        phi0=code_phi0(center + rng.normal(0.0, 0.01)),
        tanl=code_tanl(rng.uniform(-2.5, 2.5)),
        z0=code_z0(rng.uniform(-15.0, 15.0)),
        chi2=min(chi2, 15),
        quality=int(np.clip(np.rint(rng.normal(5.0, 2.5)), 0, 15)),
    )


def sector_order(candidate, source):
    low_edge = sector_center(source) - SECTOR_WIDTH / 2 - SECTOR_OVERLAP
    return wrap_turn(candidate.phi0 / PHI_SCALE - low_edge)


# ----------------------------------------------------------------------------
# Ordinary events
# ----------------------------------------------------------------------------

def generate_event(seed):
    rng = np.random.default_rng(seed)

    # occupancy
    if rng.random() < 0.06:
        mean = rng.uniform(40.0, 60.0)
    else:
        mean = rng.uniform(8.0, 26.0)
    particles = draw_particles(rng, int(rng.poisson(mean)))
    for _ in range(int(rng.poisson(0.5))):
        particles += draw_jet(rng, int(rng.integers(3, 8)))
    catalogue = StubCatalogue(rng, particles, rng.uniform(20.0, 60.0))
    fake_rate = rng.uniform(0.3, 1.0)

    # Missed stubs of duplicates are drawn from a stream of their own, so that
    # every other draw of the event stays the same as without them.
    miss_rng = np.random.default_rng([seed, 1])
    seen = set()

    sources = []
    for source in range(SOURCES):
        candidates = find_tracks(rng, catalogue, particles, source, seen, miss_rng)
        candidates += [fake_candidate(rng, catalogue, particles, source)
                       for _ in range(int(rng.poisson(fake_rate)))]
        candidates.sort(key=lambda candidate: sector_order(candidate, source))
        sources.append(candidates[:SOURCE_CAP])
    catalogue.finish([candidate for candidates in sources for candidate in candidates])

    return GeneratedEvent(seed=seed, sources=sources, particles=len(particles))


# ----------------------------------------------------------------------------
# Planted cases
# ----------------------------------------------------------------------------

PLANTED_SEED     = 3_000_000
FULL_SKEW        = (0, 16, 16, 16, 16, 16, 16, 16)
ALL_LATE         = (16,) * SOURCES
FALLING          = (0, 16, 14, 12, 10, 8, 6, 4)  # nominal starts against slot order
LATE_SOURCE      = 7
LAST_FULL_START  = 18           # latest start that still delivers a full frame, lane skew included
MAX_LANE_SKEW    = 2
BANK_CASE_EVENTS = 18
ACTION_EVENT     = 4
LATER_ACTIVATION = 14           # a block write takes 16.4 us, about eight event periods


def full_event(first_seed, skip=0):
    """The first generated event from first_seed on with 64 candidates."""
    seed = first_seed
    while True:
        event = generate_event(seed)
        if event.count() == SOURCES * SOURCE_CAP:
            if skip == 0:
                return event
            skip -= 1
        seed += 1


def event_from_slots(candidates, starts=SOURCE_STARTS, seed=-1):
    """Generated event from candidates by slot."""
    sources = [[] for _ in range(SOURCES)]
    for slot in sorted(candidates):
        source, position = slot % SOURCES, slot // SOURCES
        if position != len(sources[source]):
            raise ValueError(f"slot {slot} leaves a gap in source {source}")
        sources[source].append(candidates[slot])
    return GeneratedEvent(seed=seed, sources=sources, starts=list(starts))


def layer_ids(layer, bank=None, exclude=None):
    """Stub IDs of one layer, optionally only those of one stub bank or not of another."""
    ids = np.arange(layer * LAYER_IDS, (layer + 1) * LAYER_IDS)
    banks = stub_bank(ids)
    keep = np.ones(len(ids), dtype=bool)
    if bank is not None:
        keep &= banks == bank
    if exclude is not None:
        keep &= banks != exclude
    return [int(stub) for stub in ids[keep]]


def with_stubs(candidate, stubs, particle=None):
    return Candidate(stubs=tuple(int(stub) for stub in stubs), invpt=candidate.invpt,
                     phi0=candidate.phi0, tanl=candidate.tanl, z0=candidate.z0,
                     chi2=candidate.chi2, quality=candidate.quality,
                     particle=candidate.particle if particle is None else particle,
                     true_stubs=candidate.true_stubs)


def balanced_ids(groups):
    """One stub ID per (layer, key, load) group, spreading the loads over the stub banks."""
    loads = [0] * 8
    chosen = {}
    for layer, key, load in sorted(groups, key=lambda group: -group[2]):
        bank = int(np.argmin(loads))
        free = [stub for stub in layer_ids(layer, bank) if stub not in chosen.values()]
        chosen[layer, key] = free[0]
        loads[bank] += load
    return chosen


def chained_event(base, layers, limit=None):
    """Candidates of base whose stub on layer L is shared with the candidate L + 2 places
    earlier in slot order.

    Every candidate then finds one new owner per chained layer. With a limit,
    stubs are chained one at a time in slot order only while the edges found stay
    at or below it, and the rest of the stubs are unique.
    """
    slots = base.slots()
    order = sorted(slots)
    loads = {}
    for layer in layers:
        for index in range(len(order)):
            key = (layer, index % (layer + 2))
            loads[key] = loads.get(key, 0) + 1
    shared = balanced_ids([(layer, key, load) for (layer, key), load in loads.items()])

    taken = set(shared.values())
    spare = {layer: iter(stub for stub in layer_ids(layer) if stub not in taken) for layer in range(LAYERS)}
    unique = {slot: [next(spare[layer]) for layer in range(LAYERS)] for slot in order}

    candidates = {}
    for index, slot in enumerate(order):
        stubs = list(unique[slot])
        for layer in layers:
            trial = list(stubs)
            trial[layer] = shared[layer, index % (layer + 2)]
            if limit is not None:
                packed = {key: value.packed() for key, value in candidates.items()}
                packed[slot] = with_stubs(slots[slot], trial, -1).packed()
                if build_graph(packed).found_edges > limit:
                    continue
            stubs = trial
        candidates[slot] = with_stubs(slots[slot], stubs, -1)
    return event_from_slots(candidates, base.starts)


def planted_overflow():
    """Edges past the cap of 128, from a full and from a half-full event."""
    full = chained_event(full_event(PLANTED_SEED), range(LAYERS))
    half = generate_event(PLANTED_SEED + 1)
    while half.count() < 40:
        half = generate_event(half.seed + 1)
    return [generate_event(PLANTED_SEED + 2), full, chained_event(half, (0, 1, 2, 3)),
            generate_event(PLANTED_SEED + 3)]


def planted_announced_nine():
    """One source announces and sends nine candidates, so the ninth is cut."""
    event = full_event(PLANTED_SEED + 10)
    extra = generate_event(PLANTED_SEED + 11).sources[3][0]
    event.sources[3] = event.sources[3] + [extra]
    return [generate_event(PLANTED_SEED + 12), event, generate_event(PLANTED_SEED + 13)]


def planted_window_edge():
    """The late source's full frame ends on the window close, then one symbol after it.

    Lane skew counts as a later start, so the last two events repeat the edge
    with the legal offset of 16 symbols and skew on one lane.
    """
    events = [generate_event(PLANTED_SEED + 20)]
    edges = ((LAST_FULL_START, (0, 0, 0)), (LAST_FULL_START + 1, (0, 0, 0)),
             (16, (0, LAST_FULL_START - 16, 0)), (17, (0, 0, LAST_FULL_START - 16)))
    for index, (start, skew) in enumerate(edges):
        event = full_event(PLANTED_SEED + 21, index)
        event.starts[LATE_SOURCE] = start
        event.skews[LATE_SOURCE] = skew
        events.append(event)
    return events


def planted_one_bank():
    """Five of the six stub IDs of every candidate lie in stub bank 0."""
    base = full_event(PLANTED_SEED + 30)
    mapping = {}
    spare = {layer: iter(layer_ids(layer, 0)) for layer in range(LAYERS - 1)}
    other = iter(layer_ids(LAYERS - 1, exclude=0))

    def remap(layer, stub):
        if (layer, stub) not in mapping:
            mapping[layer, stub] = next(spare[layer]) if layer < LAYERS - 1 else next(other)
        return mapping[layer, stub]

    candidates = {}
    for slot, candidate in base.slots().items():
        stubs = [remap(layer, stub if stub != NO_STUB else ("fresh", slot))
                 for layer, stub in enumerate(candidate.stubs)]
        candidates[slot] = with_stubs(candidate, stubs)
    return [generate_event(PLANTED_SEED + 31), event_from_slots(candidates, base.starts),
            generate_event(PLANTED_SEED + 32)]


def planted_empty():
    """Frames without candidates from every source, then no frames at all."""
    empty = GeneratedEvent(seed=-1, sources=[[] for _ in range(SOURCES)])
    silent = GeneratedEvent(seed=-1, sources=[None] * SOURCES)
    return [generate_event(PLANTED_SEED + 40), empty, silent, generate_event(PLANTED_SEED + 41)]


def three_way(rng):
    """Candidates A (slot 2), B (slot 3) and C (slot 10) of one particle.

    A and C carry the same six stubs and B five of them, so C finds B on five
    stubs and A on the sixth only.
    """
    particle = make_particle(rng, 0.12, sector_center(2) + SECTOR_WIDTH / 2 + 0.05, 0.4, 1.0)
    particle.present[:] = True
    stubs = [layer * LAYER_IDS + 700 + 3 * layer for layer in range(LAYERS)]
    particle.stubs = np.array(stubs)
    first = fitted_candidate(rng, particle, 0, np.array(stubs), 0)
    swapped = list(stubs)
    swapped[LAYERS - 1] = stubs[LAYERS - 1] + 1
    second = fitted_candidate(rng, particle, 0, np.array(swapped), 1)
    third = fitted_candidate(rng, particle, 0, np.array(stubs), 0)
    return {2: first, 3: second, 10: third}


def planted_three_way():
    """The three-way duplicate alone and among isolated candidates."""
    rng = np.random.default_rng(PLANTED_SEED + 50)
    alone = event_from_slots(three_way(rng))
    crowd = three_way(rng)
    for slot in (0, 1, 4, 5, 6, 7, 8, 9, 11):
        stubs = [layer * LAYER_IDS + 1200 + 40 * slot + layer for layer in range(LAYERS)]
        particle = make_particle(rng, rng.uniform(-0.4, 0.4), rng.uniform(0, 2 * np.pi),
                                 rng.uniform(-2, 2), rng.normal(0, 5))
        particle.stubs = np.array(stubs)
        crowd[slot] = fitted_candidate(rng, particle, slot, np.array(stubs), 0)
    return [generate_event(PLANTED_SEED + 51), alone, event_from_slots(crowd),
            generate_event(PLANTED_SEED + 52)]


def planted_full_skew():
    """Full events with source 0 at t0 and the others 16 symbols later, one at the edge cap."""
    events = [full_event(PLANTED_SEED + 60, skip) for skip in range(2)]
    events.append(chained_event(full_event(PLANTED_SEED + 60, 2), range(LAYERS), limit=128))
    for event in events:
        event.starts = list(FULL_SKEW)
    return events


def planted_generated():
    return [generate_event(PLANTED_SEED + 70 + index) for index in range(6)]


def planted_offsets():
    """One full event repeated with the frame starts moved around the legal window.

    Slots 0, 1 and 8 share a stub and the other stubs are chained across
    sources, so a lookup order that followed arrival would change the edges.
    The lane skews stay with their sources, because a link keeps its skew.
    The nominal starts fall from source 1 to source 7, so the sources arrive
    against slot order, and every start lies between the nominal one and the
    deadline 4 symbols later, lane skew included. Each event has a source on
    its nominal start, so the event's first input word stays at t0, and in
    the first event source 0 alone starts at t0 and takes the timebase.
    """
    base = chained_event(full_event(PLANTED_SEED + 80), (0, 1, 2), limit=100)
    slots = base.slots()
    for slot in (1, 8):
        stubs = list(slots[slot].stubs)
        stubs[LAYERS - 1] = slots[0].stubs[LAYERS - 1]
        slots[slot] = with_stubs(slots[slot], stubs)
    base = event_from_slots(slots)

    skews = [(0, 0, 0)] * SOURCES
    skews[2], skews[5] = (2, 0, 1), (0, 1, 2)
    patterns = [
        list(FALLING),
        [0, 18, 14, 14, 10, 10, 6, 6],
        [2, 16, 16, 12, 12, 8, 8, 4],
        [0, 17, 15, 13, 11, 9, 7, 5],
        [1, 16, 14, 13, 12, 8, 7, 6],
        [0, 18, 16, 14, 12, 10, 8, 6],
    ]
    events = []
    for starts in patterns:
        events.append(GeneratedEvent(seed=base.seed, sources=base.sources, starts=list(starts),
                                     skews=list(skews)))
    return events


def planted_offsets16():
    """Every source at the largest nominal offset, full frames at and near the edge cap."""
    events = [full_event(PLANTED_SEED + 90),
              chained_event(full_event(PLANTED_SEED + 90, 1), range(LAYERS), limit=128),
              chained_event(full_event(PLANTED_SEED + 90, 2), range(LAYERS), limit=120),
              full_event(PLANTED_SEED + 90, 3)]
    for event in events:
        event.starts = list(ALL_LATE)
    return events


def bank_ids(bank):
    """Stub IDs of one stub bank by layer, in ID order."""
    return {layer: iter(layer_ids(layer, bank)) for layer in range(LAYERS)}


def planted_worst_bank():
    """Every stub in one stub bank, so the lookup budget cuts the event.

    The stubs are shared as in the edge-overflow case, so the event would pass
    the edge cap without the budget. The last two events sit at the budget,
    with 96 lookups in one bank and then 97.
    """
    base = chained_event(full_event(PLANTED_SEED + 100), range(LAYERS))
    spare = bank_ids(0)
    mapping = {}
    candidates = {}
    for slot, candidate in base.slots().items():
        stubs = []
        for layer, stub in enumerate(candidate.stubs):
            if (layer, stub) not in mapping:
                mapping[layer, stub] = next(spare[layer])
            stubs.append(mapping[layer, stub])
        candidates[slot] = with_stubs(candidate, stubs)
    worst = event_from_slots(candidates, base.starts)

    edges = []
    for extra in (0, 1):
        spare = bank_ids(5)
        other = {layer: iter(layer_ids(layer, exclude=5)) for layer in range(LAYERS)}
        source = generate_event(PLANTED_SEED + 101 + extra).slots()
        cands = {}
        for slot in range(16 + extra):
            layers_in_bank = LAYERS if slot < 16 else 1
            stubs = [next(spare[layer]) if layer < layers_in_bank else next(other[layer])
                     for layer in range(LAYERS)]
            cands[slot] = with_stubs(source[min(source)], stubs, -1)
        edges.append(event_from_slots(cands))
    return [generate_event(PLANTED_SEED + 102), worst] + edges


def planted_chained_merge():
    """Slots 0 to 31 share no stubs, and slot 32 + k shares one stub with slot k and
    one with slot k + 1, so 62 edges join slots 0 to 62 into one component."""
    base = full_event(PLANTED_SEED + 110)
    ids = {}
    for layer in range(LAYERS):
        pools = [iter(layer_ids(layer, bank)) for bank in range(8)]
        ids[layer] = [next(pools[(slot + layer) % 8]) for slot in range(SOURCES * SOURCE_CAP)]
    candidates = {}
    for slot, candidate in base.slots().items():
        stubs = [ids[layer][slot] for layer in range(LAYERS)]
        if 32 <= slot < 63:
            stubs[0] = ids[0][slot - 32]
            stubs[1] = ids[1][slot - 31]
        candidates[slot] = with_stubs(candidate, stubs, -1)
    return [generate_event(PLANTED_SEED + 111), event_from_slots(candidates),
            generate_event(PLANTED_SEED + 112)]


def planted_bank_traffic():
    return [generate_event(PLANTED_SEED + 120 + index) for index in range(BANK_CASE_EVENTS)]


# ----------------------------------------------------------------------------
# Bank actions of the planted cases
# ----------------------------------------------------------------------------

def activate_then_write(settings, spares):
    """Bank 1 is activated for an event and then written, so the write is refused busy."""
    settings.banks[1] = spares[0]
    settings.activations[ACTION_EVENT] = 1
    settings.writes.append(BankWrite(1, ACTION_EVENT, spares[1], "busy"))


def activate_during_write(settings, spares):
    """Bank 1 is written while bank 0 is active, an activation inside the write is
    refused, and a later one brings in the written image."""
    settings.banks[1] = spares[0]
    settings.writes.append(BankWrite(1, ACTION_EVENT, spares[1], "ok"))
    settings.refused[ACTION_EVENT] = 1
    settings.activations[LATER_ACTIVATION] = 1


PLANTED = {
    "generated":                 (planted_generated, SOURCE_STARTS),
    "edge_overflow":             (planted_overflow, SOURCE_STARTS),
    "announced_nine":            (planted_announced_nine, SOURCE_STARTS),
    "window_edge":               (planted_window_edge, SOURCE_STARTS),
    "one_bank":                  (planted_one_bank, SOURCE_STARTS),
    "empty":                     (planted_empty, SOURCE_STARTS),
    "three_way":                 (planted_three_way, SOURCE_STARTS),
    "full_skew":                 (planted_full_skew, FULL_SKEW),
    "r11_offsets":               (planted_offsets, FALLING),
    "r12_offsets16":             (planted_offsets16, ALL_LATE),
    "r12_worst_bank":            (planted_worst_bank, SOURCE_STARTS),
    "r13_chained_merge":         (planted_chained_merge, SOURCE_STARTS),
    "r14_activate_then_write":   (planted_bank_traffic, SOURCE_STARTS),
    "r14_activate_during_write": (planted_bank_traffic, SOURCE_STARTS),
}

BANK_ACTIONS = {
    "r14_activate_then_write":   activate_then_write,
    "r14_activate_during_write": activate_during_write,
}


# The top-level testbench loads up to two banks and the registers during the
# preamble, which takes up to 55 us, so the cases it runs start 70 us in.
TESTBENCH_PREAMBLE = 2800
TESTBENCH_CASES = {"r11_offsets", "r12_offsets16", "r12_worst_bank", "r13_chained_merge",
                   "r14_activate_then_write", "r14_activate_during_write"}


def planted_preamble(name):
    """Preamble of a planted case in symbols."""
    return TESTBENCH_PREAMBLE if name in TESTBENCH_CASES else PREAMBLE


def planted_inputs(name):
    """EventInputs and nominal source starts of a planted case."""
    build, starts = PLANTED[name]
    return [event.event_input() for event in build()], starts


def planted_settings(name, weights, threshold, spares=()):
    """Settings of a planted case. Cases with bank actions need two spare bank images."""
    _, starts = PLANTED[name]
    settings = run_settings(weights, threshold, starts)
    if name in BANK_ACTIONS:
        if len(spares) < 2:
            raise ValueError(f"{name} needs two spare bank images")
        BANK_ACTIONS[name](settings, spares)
    return settings
