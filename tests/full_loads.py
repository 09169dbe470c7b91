"""Writes random full loads that keep the provisioning rules, and the example full load, as testbench input."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

from arrangements import random_full_load
from fxs_model import (BANKS, CLIENTS, EGRESSES, ENTRY_PACKET, ENTRY_TDM, IDLE, POSITIONS, SLOTS, Switch,
                       decode_slot_entry)
from provisioning import check_rules, failed
from test_model import example_ingress, example_tables
from traffic import Client, Ingress, make_frame_of_blocks, seeded

SHAPES = {"random": None, "full": "full", "burst": "burst", "clustered": "clustered"}
SHAPE_CODES = {"random": 0, "full": 1, "burst": 2, "clustered": 3, "example": 4}
EXAMPLE_SEED = 11
LOAD_MARK = 0x10AD
END_MARK = 0xE0F
PLAN = 384
SHORTER = 16


class Load:
    def __init__(self, shape, seed, tables, clients, longest_cells):
        self.shape = shape
        self.seed = seed
        self.tables = tables
        self.clients = clients
        self.longest_cells = longest_cells
        self.rounds = 0
        self.window = 0


def clients_of(tables):
    """(bank, client) to its slots, from table set A."""
    clients = {}
    for b in range(BANKS):
        for s in range(SLOTS):
            kind, _, client, _, _ = decode_slot_entry(tables.slot_maps[0][b][s], 8)
            if kind == ENTRY_PACKET:
                clients.setdefault((b, client), []).append(s)
    return clients


def frames_for(lengths, slots, rounds):
    """The frames a client sends in the given rounds, and one more.

    The longest frame goes first and the others are made at least SHORTER blocks shorter, so that the stream lags
    its client by that frame and finds the next frame complete when one ends. With equal lengths the stream runs out
    now and then long after its start, and idle slots would count against the sustained slots.
    """
    longest = max(lengths)
    kept = []
    blocks = 0
    for length in [longest] + lengths:
        kept.append(longest if not kept else max(10, min(length, longest - SHORTER)))
        blocks += kept[-1]
        if blocks > slots * rounds:
            return kept
    raise SystemExit(f"a client of {slots} slots has frames for only {blocks} blocks, fewer than {rounds} rounds take")


def random_load(shape, seed, rounds):
    assignment, arrangement = random_full_load(seed, shape=SHAPES[shape])
    if arrangement is None:
        raise SystemExit(f"{shape} load of seed {seed}: software found no provisioning ({assignment.description})")
    tables = arrangement.tables
    clients = {}
    for (b, client), slots in clients_of(tables).items():
        source = arrangement.ingress.sources[b][slots[0]]
        lengths = [len(frame) for frame in arrangement.offered[(b, client)]]
        clients[(b, client)] = (source.delay, frames_for(lengths, len(slots), rounds))
    return Load(shape, seed, tables, clients, arrangement.longest_cells)


def example_load(rounds):
    tables = example_tables()
    _, frames = example_ingress(seeded(EXAMPLE_SEED))
    clients = {}
    for (b, client), slots in clients_of(tables).items():
        clients[(b, client)] = (len(slots), frames_for([len(frame) for frame in frames[b]], len(slots), rounds))
    longest = [{client: tables.quotas[b][client] for (bank, client) in clients if bank == b} for b in range(BANKS)]
    return Load("example", EXAMPLE_SEED, tables, clients, longest)


def model_run(load, rounds, **options):
    """The load's traffic through the reference model: underruns, aborted frames, and the non-idle east blocks of
    every round."""
    rng = seeded(load.seed)
    ingress = Ingress(marker_cycle=0)
    for b in range(BANKS):
        ingress.tdm(b, [s for s in range(SLOTS) if load.tables.slot_maps[0][b][s] & 3 == ENTRY_TDM])
    slots = clients_of(load.tables)
    for (b, client), (delay, lengths) in load.clients.items():
        ingress.client(b, slots[(b, client)], Client([make_frame_of_blocks(n, rng) for n in lengths], delay=delay))
    switch = Switch(classes=8, **options)
    load.tables.apply(switch)
    result = switch.run(rounds * POSITIONS, ingress)
    per_round = []
    for c in range(rounds * POSITIONS):
        words = [result.east[e][c] for e in range(EGRESSES)]
        if words[0] is None or not words[0].valid:
            continue
        if words[0].marker:
            per_round.append(0)
        if per_round:
            per_round[-1] += sum(1 for word in words for block in (word.block0, word.block1)[:word.valid.bit_length()]
                                 if block != IDLE)
    aborts = sum(sum(reasons.values()) for reasons in result.abort_reasons)
    lost = [f.end_cycle // POSITIONS for frames in result.frames.values() for f in frames if f.status != "ok"]
    return result.counters["controller.UNDERRUNS"], aborts, min(lost, default=None), per_round


def load_words(load):
    words = [(LOAD_MARK, f"{load.shape} load, seed {load.seed}"), (SHAPE_CODES[load.shape], None), (load.seed, None),
             (load.rounds, "rounds"), (load.window, "rounds measured")]
    for b in range(BANKS):
        words += [(v, f"slot map of bank {b}" if s == 0 else None) for s, v in enumerate(load.tables.slot_maps[0][b])]
    for e in range(EGRESSES):
        words += [(v, f"slot owners of egress {e}" if s == 0 else None) for s, v in enumerate(load.tables.owners[0][e])]
    for b in range(BANKS):
        words += [(load.tables.quotas[b][c], f"quotas of bank {b}" if c == 0 else None) for c in range(CLIENTS)]
    words.append((len(load.clients), "clients"))
    for (b, client), (delay, lengths) in sorted(load.clients.items()):
        words.append((b << 16 | client << 8 | delay, f"bank {b} client {client}: delay, frame count and lengths"))
        words.append((len(lengths), None))
        words += [(n, None) for n in lengths]
    return words


def steady_round(per_round):
    """First round from which every round carries 80 blocks, the last (partial) round left out."""
    full = per_round[:-1]
    start = len(full)
    while start > 0 and full[start - 1] == 80:
        start -= 1
    return start


def position_zero_shows(tables):
    """A TDM slot in position 0 of some egress, which the testbench needs to see a table switch."""
    return any(tables.owners[0][e][s] & 3 == ENTRY_TDM for e in range(EGRESSES) for s in (0, 1))


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="file for $readmemh")
    parser.add_argument("--shapes", default="random,full,burst,clustered", help="shapes drawn in turn")
    parser.add_argument("--loads", type=int, default=16, help="random loads, the shapes taken in turn")
    parser.add_argument("--first-seed", type=int, default=10001)
    parser.add_argument("--window", type=int, default=20, help="last rounds of each load measured")
    parser.add_argument("--settle", type=int, default=5, help="rounds between the model's steady round and the window")
    parser.add_argument("--least", type=int, default=100, help="fewest rounds a load")
    parser.add_argument("--most", type=int, default=225, help="most rounds a load")
    parser.add_argument("--limit", type=int, default=600, help="rounds of the model run that finds the steady round")
    parser.add_argument("--check", action="store_true", help="also run every load through the model's entry scheme")
    options = parser.parse_args(arguments)

    shapes = options.shapes.split(",")
    loads = [example_load(options.limit)]
    for n in range(options.loads):
        loads.append(random_load(shapes[n % len(shapes)], options.first_seed + n, options.limit))
    for load in loads:
        problems = failed(check_rules(load.tables.slot_maps[0], load.tables.owners[0], load.tables.quotas, 8,
                                      load.longest_cells))
        if problems:
            raise SystemExit(f"{load.shape} load of seed {load.seed} breaks the rules: {problems}")
        if not position_zero_shows(load.tables):
            raise SystemExit(f"{load.shape} load of seed {load.seed} has no TDM slot in position 0 of any egress")

    # each load runs until the model's run of the same traffic has carried 80 blocks a round for a while, and a load
    # that takes longer than the most rounds runs for those and is not measured
    for load in loads:
        underruns, aborts, _, per_round = model_run(load, options.limit)
        if underruns or aborts:
            raise SystemExit(f"{load.shape} load of seed {load.seed}: the model gives {underruns} underruns and "
                             f"{aborts} aborts")
        steady = steady_round(per_round)
        load.rounds = max(options.least, steady + options.settle + options.window)
        load.window = options.window if load.rounds <= options.most else 0
        load.rounds = min(load.rounds, options.most)
        slots = clients_of(load.tables)
        for key, (delay, lengths) in load.clients.items():
            kept = []
            for length in lengths:
                kept.append(length)
                if sum(kept) > len(slots[key]) * load.rounds:
                    break
            if len(kept) > PLAN:
                raise SystemExit(f"{load.shape} load of seed {load.seed}: bank {key[0]} client {key[1]} needs "
                                 f"{len(kept)} frames, more than the testbench plans")
            load.clients[key] = (delay, kept)
        line = f"{load.shape} load, seed {load.seed}: {load.rounds} rounds, model steady from round {steady}"
        if load.window:
            window = per_round[load.rounds - load.window:load.rounds]
            line += f", {min(window)} to {max(window)} blocks a round in the window"
        else:
            line += ", not measured"
        if options.check:
            old = model_run(load, load.rounds, scheme="entries")
            line += f"; entry scheme: {old[0]} underruns, {old[1]} aborts, first loss in round {old[2]}"
        print(line, flush=True)
    print(f"{len(loads)} loads, {sum(1 for load in loads if load.window)} measured, "
          f"{sum(load.rounds for load in loads)} rounds")

    command = " ".join(["python3", "tests/full_loads.py"] + (arguments if arguments is not None else sys.argv[1:]))
    lines = [f"// generated by {command}; edit the generator, not this file",
             f"{len(loads):x} // loads"]
    for load in loads:
        for value, comment in load_words(load):
            lines.append(f"{value:x}" + (f" // {comment}" if comment else ""))
    lines.append(f"{END_MARK:x} // end")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
