# ============================================================================
# generator.py : generated events with duplicates, fakes and planted cases
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .event import EventInput, RunSettings, SourceFrame
from .formats import make_track, pack_candidate
from .vectors import nominal_offset

# ----------------------------------------------------------------------------
# Detector and track finders
# ----------------------------------------------------------------------------

LAYER_RADII    = np.array([25.0, 35.0, 50.0, 68.0, 88.0, 108.0])
LAYERS         = 6
PHI_BINS       = 2048
FINE_BINS      = 1 << 14
NO_STUB        = 0x3FFF
SOURCES        = 8
SOURCE_CAP     = 8
SOURCE_STARTS  = (0, 2, 5, 7, 10, 12, 14, 16)
SECTOR_WIDTH   = 2.0 * np.pi / SOURCES
SECTOR_OVERLAP = 0.20
BEND           = 0.0057
MIN_STUBS      = 4

LAYER_EFFICIENCY  = 0.985
FINDER_EFFICIENCY = 0.98
STUB_DROP         = 0.03
STUB_SWAP         = 0.04
GHOST_RATE        = 0.08
FAKE_BORROW       = 0.6
JET_SPREAD        = 0.01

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


def stub_bank(stub):
    return ((stub & 7) ^ ((stub >> 3) & 7) ^ ((stub >> 6) & 7)
            ^ ((stub >> 9) & 7) ^ ((stub >> 12) & 3))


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

    def slots(self):
        """Candidates by slot as sent, before the collection window."""
        table = {}
        for source, candidates in enumerate(self.sources):
            for position, candidate in enumerate(candidates[:SOURCE_CAP]):
                table[8 * position + source] = candidate
        return table

    def count(self):
        return sum(min(len(candidates), SOURCE_CAP) for candidates in self.sources)

    def event_input(self):
        frames = [SourceFrame(start, [candidate.packed() for candidate in candidates])
                  for start, candidates in zip(self.starts, self.sources)]
        truth = {(source, position): candidate.particle
                 for source, candidates in enumerate(self.sources)
                 for position, candidate in enumerate(candidates)}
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
    present: np.ndarray
    stubs: np.ndarray = None


def make_particle(rng, invpt, phi0, tanl, z0):
    return Particle(invpt, wrap_turn(phi0), tanl, z0, stub_phi(phi0, invpt),
                    rng.random(LAYERS) < LAYER_EFFICIENCY)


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


def fine_bin(phi):
    return np.floor(wrap_turn(phi) / (2.0 * np.pi) * FINE_BINS).astype(np.int64) % FINE_BINS


class StubCatalogue:
    """Stubs of one event. A stub ID is its layer and its index in the layer's phi order."""

    def __init__(self, rng, particles, noise_mean):
        self.hits = []
        self.noise = []
        for layer in range(LAYERS):
            own = [fine_bin(particle.phis[layer]) for particle in particles if particle.present[layer]]
            noise = rng.integers(0, FINE_BINS, int(rng.poisson(noise_mean)))
            self.hits.append(np.unique(np.concatenate([np.array(own, dtype=np.int64), noise])))
            self.noise.append(np.unique(noise))

        for particle in particles:
            particle.stubs = np.array([self.stub_at(layer, particle.phis[layer])
                                       for layer in range(LAYERS)])

    def stub(self, layer, index):
        return layer * PHI_BINS + index % len(self.hits[layer])

    def stub_at(self, layer, phi):
        return self.stub(layer, int(np.searchsorted(self.hits[layer], fine_bin(phi))))

    def neighbour(self, stub, shift):
        layer, index = divmod(int(stub), PHI_BINS)
        return self.stub(layer, index + shift)

    def noise_near(self, layer, phi):
        """Nearest noise stub, or the nearest stub of any kind when the layer has no noise."""
        noise = self.noise[layer]
        if len(noise) == 0:
            return self.stub_at(layer, phi)
        target = fine_bin(phi)
        distance = np.abs((noise - target + FINE_BINS // 2) % FINE_BINS - FINE_BINS // 2)
        nearest = noise[int(np.argmin(distance))]
        return self.stub(layer, int(np.searchsorted(self.hits[layer], nearest)))


# ----------------------------------------------------------------------------
# Track finders
# ----------------------------------------------------------------------------

def in_sector(phis, source):
    return np.abs(wrap_signed(phis - sector_center(source))) <= SECTOR_WIDTH / 2 + SECTOR_OVERLAP


def fitted_candidate(rng, particle, index, stubs, errors):
    nstub = sum(1 for stub in stubs if stub != NO_STUB)
    spread = np.sqrt(LAYERS / nstub) * (1.0 + 1.5 * errors)
    true_stubs = sum(1 for layer, stub in enumerate(stubs)
                     if stub != NO_STUB and stub == particle.stubs[layer])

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
    stubs = np.full(LAYERS, NO_STUB, dtype=np.int64)
    stubs[layers] = particle.stubs[layers]
    errors = 0

    # missed and swapped stubs
    for layer in layers:
        if rng.random() < STUB_DROP and np.count_nonzero(stubs != NO_STUB) > MIN_STUBS:
            stubs[layer] = NO_STUB
            errors += 1
        elif rng.random() < STUB_SWAP:
            shift = int(rng.integers(1, 3)) * (1 if rng.random() < 0.5 else -1)
            stubs[layer] = catalogue.neighbour(stubs[layer], shift)
            errors += 1

    return stubs, errors


def find_tracks(rng, catalogue, particles, source):
    found = []
    for index, particle in enumerate(particles):
        layers = np.flatnonzero(particle.present & in_sector(particle.phis, source))
        if len(layers) < MIN_STUBS or rng.random() > FINDER_EFFICIENCY:
            continue

        stubs, errors = finder_stubs(rng, catalogue, particle, layers)
        found.append(fitted_candidate(rng, particle, index, stubs, errors))

        if rng.random() < GHOST_RATE:
            stubs, errors = finder_stubs(rng, catalogue, particle, layers)
            found.append(fitted_candidate(rng, particle, index, stubs, errors + 1))

    return found


def fake_candidate(rng, catalogue, particles, source):
    nstub = int(rng.choice([4, 5, 6], p=[0.5, 0.35, 0.15]))
    layers = np.sort(rng.choice(LAYERS, size=nstub, replace=False))
    center = sector_center(source) + rng.uniform(-0.5, 0.5) * SECTOR_WIDTH
    invpt = rng.uniform(-0.5, 0.5)
    phis = stub_phi(center, invpt) + rng.normal(0.0, 0.01, LAYERS)
    stubs = np.full(LAYERS, NO_STUB, dtype=np.int64)
    for layer in layers:
        stubs[layer] = catalogue.noise_near(layer, phis[layer])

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

    sources = []
    for source in range(SOURCES):
        candidates = find_tracks(rng, catalogue, particles, source)
        candidates += [fake_candidate(rng, catalogue, particles, source)
                       for _ in range(int(rng.poisson(fake_rate)))]
        candidates.sort(key=lambda candidate: sector_order(candidate, source))
        sources.append(candidates[:SOURCE_CAP])

    return GeneratedEvent(seed=seed, sources=sources, particles=len(particles))


def generate_events(first_seed, count):
    return [generate_event(seed) for seed in range(first_seed, first_seed + count)]
