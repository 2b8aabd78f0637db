# ============================================================================
# graph.py : stub table, edge list and component labels
# ============================================================================

from dataclasses import dataclass, field

from .formats import NO_STUB, candidate_stubs

STUB_BANKS    = 8
LOOKUP_BUDGET = 96
EDGE_CAP      = 128


# ============================================================================
# Stub table addressing
# ============================================================================
def stub_bank(stub_id):
    bank = stub_id & 7
    for shift in (3, 6, 9):
        bank ^= (stub_id >> shift) & 7
    return bank ^ ((stub_id >> 12) & 3)


def stub_address(stub_id):
    return stub_id >> 3


# ============================================================================
# Graph of one event
# ============================================================================
@dataclass
class Graph:
    edges: list = field(default_factory=list)        # kept (L, X, count) in edge-number order
    found_edges: int = 0
    overflow: bool = False
    lookup_cut: bool = False
    bank_loads: list = field(default_factory=lambda: [0] * STUB_BANKS)
    dropped_lookups: int = 0
    labels: dict = field(default_factory=dict)       # slot -> lowest slot of its component

    @property
    def nodes(self):
        return sorted(self.labels)

    def node_mask(self):
        return sum(1 << slot for slot in self.labels)


def build_graph(cands, budget=LOOKUP_BUDGET, cap=EDGE_CAP):
    graph = Graph()
    table = {}
    found = []

    # Lookups in slot order, then stub order
    for slot in sorted(cands):
        owners = {}
        for stub in candidate_stubs(cands[slot]):
            if stub == NO_STUB:
                continue
            bank = stub_bank(stub)
            graph.bank_loads[bank] += 1
            if graph.bank_loads[bank] > budget:
                graph.lookup_cut = True
                graph.dropped_lookups += 1
                continue
            owner = table.get(stub)
            table[stub] = slot
            if owner is None or owner == slot:
                continue
            owners[owner] = owners.get(owner, 0) + 1

        # Edges of this slot, in order of first finding
        found.extend((owner, slot, count) for owner, count in owners.items())

    graph.found_edges = len(found)
    graph.overflow = len(found) > cap
    graph.edges = found[:cap]

    # Components over kept edges
    parent = {slot: slot for slot in cands}

    def root(slot):
        while parent[slot] != slot:
            parent[slot] = parent[parent[slot]]
            slot = parent[slot]
        return slot

    for low, high, _ in graph.edges:
        a, b = root(low), root(high)
        if a != b:
            parent[max(a, b)] = min(a, b)
    graph.labels = {slot: root(slot) for slot in sorted(cands)}
    return graph
