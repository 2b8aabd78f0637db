# ============================================================================
# physics.py : duplicate removal and candidate loss on generated events
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .event import select
from .network import pack_batch, run_network_batch
from .train import designated_slots, prepare


@dataclass
class Tally:
    events: int = 0
    candidates: int = 0
    particles: int = 0
    lost_particles: int = 0
    duplicates: int = 0
    removed_duplicates: int = 0
    fakes: int = 0
    rejected_fakes: int = 0
    kept: int = 0
    overflow_events: int = 0
    lookup_cut_events: int = 0
    merged_particles: int = 0
    multiplicity: dict = field(default_factory=dict)

    def add(self, item, kept):
        """Count one prepared event whose kept slots are given."""
        self.events += 1
        self.candidates += len(item.candidates)
        self.kept += len(kept)
        self.overflow_events += int(item.graph.overflow)
        self.lookup_cut_events += int(item.graph.lookup_cut)
        kept = set(kept)

        per_particle = {}
        for slot, candidate in item.candidates.items():
            if candidate.particle < 0:
                self.fakes += 1
                self.rejected_fakes += int(slot not in kept)
            else:
                per_particle.setdefault(candidate.particle, []).append(slot)

        # particles sharing a component with another particle
        owners = {}
        for particle, slots in per_particle.items():
            for slot in slots:
                owners.setdefault(item.graph.labels[slot], set()).add(particle)
        crowded = {particle for group in owners.values() if len(group) > 1 for particle in group}
        self.merged_particles += len(crowded)

        for particle, slots in per_particle.items():
            count = len(slots)
            held = sum(1 for slot in slots if slot in kept)
            self.multiplicity[count] = self.multiplicity.get(count, 0) + 1
            self.particles += 1
            self.lost_particles += int(held == 0)
            self.duplicates += count - 1
            self.removed_duplicates += count - max(held, 1)

    def figures(self):
        return {
            "duplicate removal rate": self.removed_duplicates / max(self.duplicates, 1),
            "true-candidate loss rate": self.lost_particles / max(self.particles, 1),
            "fake rejection rate": self.rejected_fakes / max(self.fakes, 1),
        }


def kept_slots(prepared, weights, threshold):
    """Kept slots of every event by the bit-exact network and the grouping rule."""
    arrays = pack_batch([(item.node_x, item.edges) for item in prepared])
    scores = run_network_batch(**arrays, weights=weights)
    kept = []
    for b, item in enumerate(prepared):
        by_slot = {slot: int(scores[b, slot]) for slot in item.node_x}
        kept.append(select(by_slot, item.graph.labels, threshold))
    return kept, scores


def oracle_slots(prepared):
    """Kept slots if every component kept exactly its designated candidate."""
    return [designated_slots(item.candidates, item.graph.labels) for item in prepared]


def measure(events, weights, threshold, chunk=500, oracle=False):
    tally = Tally()
    for start in range(0, len(events), chunk):
        prepared = [prepare(event) for event in events[start:start + chunk]]
        kept = oracle_slots(prepared) if oracle else kept_slots(prepared, weights, threshold)[0]
        for item, slots in zip(prepared, kept):
            tally.add(item, slots)
    return tally
