# ============================================================================
# test_gen_physics.py : physics figure definitions
# ============================================================================

from types import SimpleNamespace

from rouen_model import physics
from rouen_model.generator import Candidate


def candidate(particle, chi2=1):
    return Candidate(stubs=(1, 2, 3, 4, 5, 6), invpt=0, phi0=0, tanl=0, z0=0, chi2=chi2,
                     quality=8, particle=particle, true_stubs=6 if particle >= 0 else 0)


def item(particles, labels):
    return SimpleNamespace(
        candidates={slot: candidate(particle) for slot, particle in particles.items()},
        graph=SimpleNamespace(labels=labels, overflow=False, lookup_cut=False))


def test_counts():
    # particle 0 three candidates, two kept; particle 1 two candidates, none kept;
    # particle 2 alone and kept; two fakes, one kept
    event = item({0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 2, 6: -1, 7: -1},
                 {0: 0, 1: 0, 2: 2, 3: 3, 4: 3, 5: 5, 6: 6, 7: 7})
    tally = physics.Tally()
    tally.add(event, [0, 2, 5, 7])
    assert (tally.particles, tally.lost_particles) == (3, 1)
    assert (tally.duplicates, tally.removed_duplicates) == (3, 2)
    assert (tally.fakes, tally.rejected_fakes) == (2, 1)
    figures = tally.figures()
    assert figures["duplicate removal rate"] == 2 / 3
    assert figures["true-candidate loss rate"] == 1 / 3
    assert figures["fake rejection rate"] == 1 / 2
    assert tally.multiplicity == {3: 1, 2: 1, 1: 1}


def test_merged_particles():
    event = item({0: 0, 1: 1, 2: 2}, {0: 0, 1: 0, 2: 2})
    tally = physics.Tally()
    tally.add(event, [0, 2])
    assert tally.merged_particles == 2 and tally.lost_particles == 1
