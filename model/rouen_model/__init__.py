# ============================================================================
# __init__.py : bit-exact reference model of the track-candidate cleaner
# ============================================================================

from .formats import (NO_STUB, header_fields, header_word, make_track, output_track_fields,
                      pack_candidate, track_fields, track_output_word, unpack_candidate)
from .graph import Graph, build_graph, stub_address, stub_bank
from .network import (edge_inputs, engine_cycles, graph_inputs, node_inputs, pack_batch,
                      run_network, run_network_batch)
from .weights import Weights, load_bank, save_bank
from .event import (Collected, EventInput, EventResult, RunSettings, SourceFrame, collect,
                    evaluate_event, process_event, run, select)
