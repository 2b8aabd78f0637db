# ============================================================================
# test_gen_generator.py : generated events, determinism and occupancy
# ============================================================================

import numpy as np
import pytest

from rouen_model import generator
from rouen_model.event import collect
from rouen_model.formats import NO_STUB

SEEDS = range(700_000, 700_400)


@pytest.fixture(scope="module")
def events():
    return [generator.generate_event(seed) for seed in SEEDS]


def frames(event):
    return [(frame.offset, frame.candidates) if frame else None
            for frame in event.event_input().sources]


def test_same_seed_same_event():
    for seed in (0, 17, 1_000_000):
        first, second = generator.generate_event(seed), generator.generate_event(seed)
        assert frames(first) == frames(second)
        assert first.event_input().truth == second.event_input().truth


def test_seeds_differ():
    assert frames(generator.generate_event(1)) != frames(generator.generate_event(2))


def test_candidate_fields(events):
    for event in events:
        for source, candidates in enumerate(event.sources):
            assert len(candidates) <= generator.SOURCE_CAP
            for candidate in candidates:
                present = [stub for stub in candidate.stubs if stub != NO_STUB]
                assert len(present) >= generator.MIN_STUBS
                for layer, stub in enumerate(candidate.stubs):
                    assert 0 <= stub <= NO_STUB
                    if stub != NO_STUB:
                        assert stub // generator.LAYER_IDS == layer
                candidate.packed()


def test_occupancy(events):
    counts = np.array([event.count() for event in events])
    assert 20 <= np.median(counts) <= 50
    assert np.mean((counts >= 20) & (counts <= 50)) > 0.6
    assert np.any(counts == 64)


def test_duplicates_share_stubs(events):
    multiplicity = {}
    shared = []
    for event in events:
        by_particle = {}
        for candidate in event.slots().values():
            if candidate.particle >= 0:
                by_particle.setdefault(candidate.particle, []).append(candidate)
        for group in by_particle.values():
            multiplicity[len(group)] = multiplicity.get(len(group), 0) + 1
            for i, first in enumerate(group):
                for second in group[:i]:
                    common = set(first.stubs) & set(second.stubs) - {NO_STUB}
                    shared.append(len(common))
    shared = np.array(shared)
    assert multiplicity.get(2, 0) > 0.2 * multiplicity[1]
    assert multiplicity.get(3, 0) > 0
    assert np.mean((shared >= 3) & (shared <= 6)) > 0.85
    assert 0.005 < np.mean(shared == 0) < 0.05
    assert np.mean((shared >= 1) & (shared <= 2)) > 0.02


def test_fakes(events):
    fakes = [c for e in events for c in e.slots().values() if c.particle < 0]
    trues = [c for e in events for c in e.slots().values() if c.particle >= 0]
    assert 0.05 < len(fakes) / (len(fakes) + len(trues)) < 0.3
    assert np.mean([c.chi2 for c in fakes]) > np.mean([c.chi2 for c in trues]) + 3
    assert np.mean([c.nstub() for c in fakes]) < np.mean([c.nstub() for c in trues])
    assert all(c.true_stubs == 0 for c in fakes)


def test_all_candidates_collected(events):
    settings = generator.run_settings()
    for event in events[:50]:
        event_input = event.event_input()
        collected = collect(event_input, settings)
        assert len(collected.cands) == event.count()
        assert collected.late == 0 and not collected.truncation
        truth = collected.truth(event_input)
        for slot, candidate in event.slots().items():
            assert truth[slot] == candidate.particle
