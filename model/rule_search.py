"""Runs candidate provisioning rules through the reference model on random full loads that keep them."""

import argparse
import json
import os
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arrangements import (assignment_of, lower_cell_capacity, lower_cell_layout, provision, random_assignment,
                          random_full_load)
from fxs_model import (ENTRY_LEAD, FIRST_UPPER_CELL, HOLD, PACKET_BUFFER, POSITIONS, READ_AHEAD, RING_ENTRIES,
                       RING_HOLD, SLOT_POSITION, SUB_BANKS, Switch)
from provisioning import RULES, check_rules, failed, legal
from test_model import example_tables
from traffic import Client, Ingress, Tables, make_frame, seeded


def parse_candidate(text):
    """read=14:2,walk=2,cells=1,ring=10,ringhold=9,lanes=own,key=deadline and the like, with any field left out taken
    from the defaults."""
    candidate = {"read": RULES["read"], "write": RULES["write"], "walk": RULES["walk"], "cells": RULES["cells"],
                 "scheme": "ring", "ring": RING_ENTRIES, "ringhold": RING_HOLD, "lanes": "bank", "order": "any",
                 "ringstart": "starved", "key": "deadline", "arbitration": "speculative", "choices": 1,
                 "lead": ENTRY_LEAD, "entries": PACKET_BUFFER, "ahead": READ_AHEAD, "hold": HOLD, "start": "held",
                 "policy": "deadline"}
    for field in filter(None, text.split(",")):
        name, value = field.split("=")
        if name in ("read", "write"):
            candidate[name] = tuple(int(v) for v in value.split(":"))
        elif name in ("start", "policy", "scheme", "lanes", "order", "ringstart", "key", "arbitration"):
            candidate[name] = value
        elif name in candidate:
            candidate[name] = int(value)
        else:
            raise ValueError(f"unknown field {name!r} in candidate {text!r}")
    return candidate


def run_one(job):
    candidate, seed, rounds, shape = job
    rules = {"read": candidate["read"], "write": candidate["write"], "walk": candidate["walk"],
             "cells": candidate["cells"]}
    started = time.time()
    assignment, arrangement = random_full_load(seed, rules, rounds=rounds, shape=shape)
    if arrangement is None:
        return {"seed": seed, "shape": shape or "random", "description": assignment.description, "provisioned": False,
                "underruns": 0, "aborts": {}, "refused": 0, "overflows": 0, "read_conflicts": 0,
                "end_without_length": 0, "peak_cells": 0, "buffer_peak": 0, "seconds": time.time() - started}
    tables = arrangement.tables
    findings = check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, 8, arrangement.longest_cells, rules)
    if not legal(findings):
        raise RuntimeError(f"seed {seed} breaks its own rules: {failed(findings)}")
    switch = Switch(classes=8, policy=candidate["policy"], entry_lead=candidate["lead"], buffer_entries=candidate["entries"],
                    frame_start=candidate["start"], read_ahead=candidate["ahead"], hold=candidate["hold"],
                    scheme=candidate["scheme"], ring_entries=candidate["ring"], ring_hold=candidate["ringhold"],
                    packet_lanes=candidate["lanes"], cell_order=candidate["order"],
                    ring_start=candidate["ringstart"], read_key=candidate["key"],
                    arbitration=candidate["arbitration"], lane_choices=candidate["choices"])
    tables.apply(switch)
    result = switch.run(rounds * POSITIONS, arrangement.ingress)
    counters = result.counters
    aborts = {}
    for reasons in result.abort_reasons:
        for reason, count in reasons.items():
            aborts[reason] = aborts.get(reason, 0) + count
    return {"seed": seed, "shape": shape or "random", "description": arrangement.description, "provisioned": True,
            "underruns": counters["controller.UNDERRUNS"], "aborts": aborts,
            "refused": counters["controller.REFUSED_READS"], "overflows": result.buffer_overflows,
            "read_conflicts": counters["controller.TDM_READ_CONFLICTS"],
            "end_without_length": result.end_without_length, "peak_cells": max(result.peak_cells),
            "buffer_peak": max(result.ahead_peak),
            "first_loss": min((f.end_cycle // POSITIONS for frames in result.frames.values() for f in frames
                               if f.status != "ok"), default=None), "seconds": time.time() - started}


def survey_one(job):
    """Draw one full assignment and provision it; (shape, legal under the whole-round rules, provisioned)."""
    rules, seed, shape = job
    rng = seeded(seed)
    assignment = random_assignment(rng, 8, shape)
    whole_round = all(choice.whole_round_feasible() for choice in assignment.choices(rules))
    sub_banks = provision(assignment, rng, rules)
    return shape or "random", seed, whole_round, sub_banks is not None


def survey(pool, rules, count, first_seed):
    """Provision count random full assignments of each shape, and the assignment of the example case."""
    jobs = [(rules, seed, shape) for shape in (None, "full", "burst", "clustered")
            for seed in range(first_seed, first_seed + count)]
    records = pool.map(survey_one, jobs)
    lines = []
    for shape in ("random", "full", "burst", "clustered"):
        mine = [r for r in records if r[0] == shape]
        legal_now = [r for r in mine if r[2]]
        lines.append(f"{shape}: {len(mine)} assignments, {len(legal_now)} with a whole-round provisioning, "
                     f"{sum(1 for r in legal_now if r[3])} of them provisioned, "
                     f"{sum(1 for r in mine if r[3] and not r[2])} provisioned without one")
    missed = [(r[0], r[1]) for r in records if not r[3]]
    example = assignment_of(example_tables())
    chosen = provision(example, seeded(first_seed), rules)
    lines.append(f"example case: {'provisioned' if chosen is not None else 'not provisioned'}")
    return lines, missed or chosen is None


def lower_cell_run(job):
    """Bank 0 with two clients of back-to-back 1,518-byte frames on its packet slots and TDM writes elsewhere."""
    packet, sub_banks, rounds = job
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    rng = seeded(len(packet))
    halves = (packet[0::2], packet[1::2])
    for client, slots in enumerate(halves):
        tables.client(0, slots, client, 0, 0)
        ingress.client(0, slots, Client([make_frame(1518, rng) for _ in range(rounds // 80 + 2)], gap=0,
                                        delay=len(slots)))
    tables.packet_slots(0, 0, packet)
    for slot, sub_bank in sub_banks.items():
        tables.connect(0, slot, sub_bank, 1, slot)
    ingress.tdm(0, list(sub_banks))
    switch = Switch(classes=8)
    tables.apply(switch)
    result = switch.run(rounds * POSITIONS, ingress)
    return {"aborts": sum(result.abort_reasons[0].values()), "reasons": result.abort_reasons[0],
            "peak_cells": max(result.occupancy[0]), "lower_cells": result.lower_cells_allocated[0]}


def lower_cell_search(pool, write_rule, samples, simulated, rounds, first_seed):
    """Sample bank layouts that keep the write rule, rank them by lower-cell capacity less the cells arriving,
    and run the worst through the model."""
    rng = seeded(first_seed)
    layouts = []
    for _ in range(samples):
        layout = lower_cell_layout(rng, rng.choice([2, 4, 6, 8, 10, 12]), write_rule)
        if layout is None:
            continue
        packet, sub_banks = layout
        busy = [[0] * POSITIONS for _ in range(SUB_BANKS)]
        for slot, sub_bank in sub_banks.items():
            busy[sub_bank][SLOT_POSITION[slot]] = 1
        layouts.append((lower_cell_capacity(busy) - len(packet) / 2, packet, sub_banks))
    if not layouts:
        return f"write={write_rule[0]}:{write_rule[1]}: no layout of {samples} samples keeps the rule", []
    layouts.sort(key=lambda layout: layout[0])
    worst = layouts[:simulated]
    records = pool.map(lower_cell_run, [(packet, sub_banks, rounds) for _, packet, sub_banks in worst])
    failing = [r for r in records if r["aborts"]]
    line = (f"write={write_rule[0]}:{write_rule[1]}: {len(layouts)} layouts keep the rule, least margin "
            f"{layouts[0][0]:+.1f} cells a round; the {len(worst)} worst run for {rounds} rounds: {len(failing)} with "
            f"aborts, peak cells {max(r['peak_cells'] for r in records)}, "
            f"{sum(1 for r in records if r['peak_cells'] > FIRST_UPPER_CELL)} above {FIRST_UPPER_CELL}")
    return line, failing


def summarize(name, records, rounds):
    failing = [r for r in records if r["underruns"] or r["aborts"] or r["refused"] or r["overflows"] or
               r["read_conflicts"] or r["end_without_length"] or not r["provisioned"]]
    aborts = sum(sum(r["aborts"].values()) for r in records)
    line = (f"{name}: {len(records)} arrangements x {rounds} rounds, {len(failing)} failing, "
            f"{sum(1 for r in records if not r['provisioned'])} not provisioned, "
            f"underruns {sum(r['underruns'] for r in records)}, aborts {aborts}, "
            f"peak cells {max(r['peak_cells'] for r in records)}, buffer entries {max(r['buffer_peak'] for r in records)}")
    worst = sorted(failing, key=lambda r: -(r["underruns"] + sum(r["aborts"].values())))[:5]
    return line, [f"  seed {r['seed']} {r['description']} ({r['shape']}): underruns {r['underruns']}, "
                  f"aborts {r['aborts']}" for r in worst]


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("candidates", nargs="+", help="candidate such as read=8:1,walk=0,lead=14,entries=29")
    parser.add_argument("--arrangements", type=int, default=60, help="random arrangements per candidate")
    parser.add_argument("--write-only", action="store_true", help="run only the lower-cell layouts")
    parser.add_argument("--full", type=int, default=0, help="extra arrangements of the full-load shape")
    parser.add_argument("--burst", type=int, default=0, help="extra arrangements with a 12-slot stream from one bank")
    parser.add_argument("--clustered", type=int, default=0, help="extra arrangements with TDM reads in runs")
    parser.add_argument("--rounds", type=int, default=300)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--records", help="file for one JSON line per arrangement")
    parser.add_argument("--lower-cells", type=int, default=0, metavar="SAMPLES",
                        help="also rank this many single-bank layouts by lower-cell write margin")
    parser.add_argument("--lower-cell-runs", type=int, default=12, help="worst layouts run through the model")
    parser.add_argument("--survey", type=int, default=0, metavar="COUNT",
                        help="only provision COUNT random full assignments of each shape, without running them")
    options = parser.parse_args(arguments)

    exit_status = 0
    with Pool(options.workers) as pool:
        for text in options.candidates:
            candidate = parse_candidate(text)
            if options.survey:
                rules = {name: candidate[name] for name in ("read", "write", "walk", "cells")}
                lines, missed = survey(pool, rules, options.survey, options.first_seed)
                for line in lines:
                    print(f"{text or 'defaults'}: {line}", flush=True)
                if missed:
                    print(f"  not provisioned: {missed}", flush=True)
                    exit_status = 1
                continue
            seeds = range(options.first_seed, options.first_seed + options.arrangements)
            jobs = [(candidate, seed, options.rounds, None) for seed in seeds]
            jobs += [(candidate, seed, options.rounds, "full") for seed in range(options.first_seed,
                                                                                 options.first_seed + options.full)]
            jobs += [(candidate, seed, options.rounds, "burst") for seed in range(options.first_seed,
                                                                                  options.first_seed + options.burst)]
            jobs += [(candidate, seed, options.rounds, "clustered")
                     for seed in range(options.first_seed, options.first_seed + options.clustered)]
            if options.write_only:
                jobs = []
            started = time.time()
            records = pool.map(run_one, jobs)
            if records:
                line, worst = summarize(text, records, options.rounds)
                print(f"{line}, {time.time() - started:.0f} s", flush=True)
                for entry in worst:
                    print(entry, flush=True)
            if options.records:
                with open(options.records, "a") as handle:
                    for record in records:
                        handle.write(json.dumps(dict(record, candidate=text)) + "\n")
            if any(r["underruns"] or r["aborts"] for r in records):
                exit_status = 1
            if options.lower_cells:
                line, failing = lower_cell_search(pool, candidate["write"], options.lower_cells,
                                                  options.lower_cell_runs, 420, options.first_seed)
                print(line, flush=True)
                if failing:
                    exit_status = 1
    return exit_status


if __name__ == "__main__":
    sys.exit(main())
