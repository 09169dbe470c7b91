"""Runs the reference model on a JSON case and writes its expected outputs as text files."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fxs_model import (BANKS, EGRESSES, Switch, Word, parity_event, realign_event, reset_event,
                       switch_event, write_event)
from traffic import Client, Ingress, Tables, make_frame, seeded


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def load_tables(case):
    tables = Tables()
    for index, name in enumerate("AB"):
        for b, row in enumerate(case.get("slot_maps", {}).get(name, [])):
            tables.slot_maps[index][b] = [number(v) for v in row]
        for e, row in enumerate(case.get("owners", {}).get(name, [])):
            tables.owners[index][e] = [number(v) for v in row]
    for b, row in enumerate(case.get("quotas", [])):
        tables.quotas[b] = [number(v) for v in row]
    return tables


def load_events(case):
    events = []
    for event in case.get("events", []):
        kind = event["kind"]
        cycle = number(event["cycle"])
        if kind == "switch":
            events.append(switch_event(cycle))
        elif kind == "realign":
            events.append(realign_event(cycle))
        elif kind == "reset":
            events.append(reset_event(cycle, number(event["length"])))
        elif kind == "parity":
            events.append(parity_event(cycle, number(event["egress_mask"])))
        elif kind == "write":
            events.append(write_event(cycle, number(event["address"]), number(event["data"])))
        else:
            raise ValueError(f"unknown event kind {kind!r}")
    return events


def read_words(path):
    words = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{line_number}: expected 7 fields, found {len(fields)}")
            cycle, instance, valid, slot, marker = (int(f, 0) for f in fields[:5])
            words[(cycle, instance)] = Word(valid, slot, marker, int(fields[6], 16), int(fields[5], 16))
    return lambda c: [words.get((c, i)) for i in range(BANKS)]


def build_traffic(spec):
    rng = seeded(number(spec.get("seed", 1)))
    ingress = Ingress(marker_cycle=number(spec.get("marker_cycle", 0)))
    for bank, slots in spec.get("tdm", {}).items():
        ingress.tdm(int(bank), [number(s) for s in slots])
    for client in spec.get("clients", []):
        frames = [make_frame(number(size), rng) for size in client["frame_bytes"]]
        ingress.client(number(client["bank"]), [number(s) for s in client["slots"]],
                       Client(frames, gap=number(client.get("gap", 0)), delay=number(client.get("delay", 0))))
    return ingress


def word_line(cycle, index, word):
    return f"{cycle} {index} {word.valid} {word.slot} {word.marker} {word.block1:017x} {word.block0:017x}\n"


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="JSON case file")
    parser.add_argument("output", help="directory for the expected outputs")
    options = parser.parse_args(arguments)

    with open(options.case) as handle:
        case = json.load(handle)
    cycles = number(case["cycles"])
    source = case["ingress"]
    if "words" in source:
        ingress = read_words(os.path.join(os.path.dirname(options.case), source["words"]))
    else:
        ingress = build_traffic(source["traffic"])

    switch = Switch(classes=number(case.get("classes", 8)))
    load_tables(case).apply(switch)
    words = [ingress(c) for c in range(cycles)]
    result = switch.run(cycles, lambda c: words[c], load_events(case))

    os.makedirs(options.output, exist_ok=True)
    with open(os.path.join(options.output, "ingress.txt"), "w") as handle:
        for c, row in enumerate(words):
            for i, word in enumerate(row):
                if word is not None:
                    handle.write(word_line(c, i, word))
    with open(os.path.join(options.output, "east.txt"), "w") as handle:
        for c in range(cycles):
            for e in range(EGRESSES):
                word = result.east[e][c]
                if word is not None:
                    handle.write(word_line(c, e, word))
    with open(os.path.join(options.output, "counters.txt"), "w") as handle:
        for name in sorted(result.counters):
            handle.write(f"{name} {result.counters[name]}\n")
    with open(os.path.join(options.output, "latencies.txt"), "w") as handle:
        for key, values in sorted(result.latencies().items()):
            for value in sorted(values):
                handle.write(" ".join(str(v) for v in key) + f" {value}\n")
    with open(os.path.join(options.output, "occupancy.txt"), "w") as handle:
        for c in range(cycles):
            handle.write(f"{c} " + " ".join(str(result.occupancy[b][c]) for b in range(BANKS)) + "\n")
    with open(os.path.join(options.output, "frames.txt"), "w") as handle:
        for (e, b), frames in sorted(result.frames.items()):
            for frame in frames:
                blocks = " ".join(f"{block:017x}" for block in frame.blocks)
                handle.write(f"{e} {b} {frame.client} {frame.sequence} {frame.status} {frame.end_cycle} {blocks}\n")
    refused = ", ".join(f"{c}:{address:#x}" for c, address in result.refused_writes) or "none"
    print(f"{options.case}: {cycles} cycles, {sum(len(f) for f in result.frames.values())} frames sent, "
          f"refused writes {refused}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
