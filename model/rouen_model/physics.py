# ============================================================================
# physics.py : duplicate removal and candidate loss on generated events
# ============================================================================

from dataclasses import dataclass, field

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


def network_scores(prepared, weights, network=run_network_batch):
    """Scores by the bit-exact batch network, one dict per event."""
    arrays = pack_batch([(item.node_x, item.edges) for item in prepared])
    scores = network(**arrays, weights=weights)
    return [{slot: int(scores[b, slot]) for slot in item.node_x} for b, item in enumerate(prepared)]


def oracle_slots(item):
    """Kept slots if every component kept exactly its designated candidate."""
    return designated_slots(item.candidates, item.graph.labels)


def sweep(events, weights, thresholds, chunk=500, network=run_network_batch):
    """Tally per threshold, by the network scores and the board's grouping rule."""
    tallies = {threshold: Tally() for threshold in thresholds}
    for start in range(0, len(events), chunk):
        prepared = [prepare(event) for event in events[start:start + chunk]]
        for item, scores in zip(prepared, network_scores(prepared, weights, network)):
            for threshold, tally in tallies.items():
                tally.add(item, select(scores, item.graph.labels, threshold))
    return tallies


def measure(events, weights, threshold, chunk=500, network=run_network_batch):
    return sweep(events, weights, [threshold], chunk, network)[threshold]


def measure_oracle(events):
    tally = Tally()
    for event in events:
        item = prepare(event)
        tally.add(item, oracle_slots(item))
    return tally
