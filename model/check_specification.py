"""Works the specification's figures and provisioning rules through the reference model.

Prints every figure with its derivation and exits with status 1 when a figure breaks its stated bound.
"""

import os
import re
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arrangements import fixed_arrangement, lower_cell_capacity, random_full_load
from fxs_model import (AHEAD_RELEASE, BANKS, BUFFER_WRITE_DELAY, CELLS, EAST_DELAY, EGRESSES, ENTRY_SCHEME, ERROR,
                       FIRST_SLOT, FIRST_UPPER_CELL, IDLE, K, PACKET_LANES, POSITIONS, RING_ENTRIES, RING_HOLD,
                       READ_PIPELINE, SLOT_POSITION, SLOTS, SUB_BANKS, TDM_READ_OFFSET, UNKNOWN_LENGTH_READS, VALID,
                       WRITE_PIPELINE, Switch, realign_event, switch_event, write_event)
from provisioning import QUOTA_CELLS, RULES, check_rules, failed, legal, write_profile
from traffic import (Client, Ingress, Tables, TdmClient, make_frame, seeded, tdm_client_block, tdm_origin)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMETERS = os.path.join(REPOSITORY, "rtl", "fxs_parameters.vh")

# the scheme of entries in slot order and egress lanes shared with TDM, for comparison
EARLIER = ENTRY_SCHEME
RANDOM_SEEDS = tuple(range(2001, 2010))
FULL_SHAPE_SEEDS = tuple(range(3001, 3004))
RANDOM_ROUNDS = 250


class Report:
    def __init__(self):
        self.failures = []
        self.figures = 0

    def section(self, title):
        print()
        print(title)

    def figure(self, name, value, passed, bound, derivation=()):
        self.figures += 1
        print(f"  [{'PASS' if passed else 'FAIL'}] {name}: {value} ({bound})")
        for line in derivation:
            print(f"         {line}")
        if not passed:
            self.failures.append(name)

    def note(self, text):
        print(f"         {text}")


def word_slots(position):
    first = FIRST_SLOT[position]
    return [first, first + 1] if VALID[position] == 3 else [first]


def read_classes():
    """CLASSES as the RTL sets it; the check cannot run without it."""
    with open(PARAMETERS) as handle:
        match = re.search(r"localparam\s+integer\s+CLASSES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError(f"no CLASSES setting in {PARAMETERS}")
    return int(match.group(1))


def rules_figure(report, name, tables, classes, longest_cells=None, expect_legal=True):
    findings = check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, classes, longest_cells)
    kept = legal(findings)
    report.figure(f"{name}, provisioning rules", "kept" if kept else "broken", kept == expect_legal,
                  "the case must keep every rule" if expect_legal else "the rules must refuse this case",
                  failed(findings) or [f"{len(findings)} rule instances kept"])
    return kept


def delivery(result, offered):
    """Compare every frame sent east with the frame its client offered, by client sequence number."""
    intact = broken = 0
    statuses = {}
    order_faults = 0
    for (e, b), frames in result.frames.items():
        last = {}
        for frame in frames:
            statuses[frame.status] = statuses.get(frame.status, 0) + 1
            source = offered.get((frame.bank, frame.client))
            if frame.status == "ok" and source is not None and frame.sequence < len(source) and \
                    frame.blocks == tuple(source[frame.sequence]):
                intact += 1
            else:
                broken += 1
            if last.get(frame.client, -1) >= frame.sequence:
                order_faults += 1
            last[frame.client] = frame.sequence
    return intact, broken, statuses, order_faults


def east_rounds(result, first_cycle, last_cycle):
    """Non-idle blocks per egress round on all four east instances, rounds wholly inside the window."""
    counts = []
    errors = 0
    current = None
    for u in range(first_cycle, last_cycle):
        word = result.east[0][u]
        if word is not None and word.marker:
            if current is not None:
                counts.append(current)
            current = 0
        if current is None:
            continue
        for e in range(EGRESSES):
            word = result.east[e][u]
            if word is None:
                continue
            for j in range(2 if word.valid == 3 else 1):
                block = word.block0 if j == 0 else word.block1
                if block == ERROR:
                    errors += 1
                elif block != IDLE:
                    current += 1
    return counts, errors


def total(counters, name):
    return sum(value for key, value in counters.items() if key.endswith("." + name))


def loss_counters(result):
    counters = result.counters
    return {
        "aborted": total(counters, "FRAMES_ABORTED"),
        "runts": total(counters, "RUNTS"),
        "underruns": counters["controller.UNDERRUNS"],
        "refused": counters["controller.REFUSED_READS"],
        "read conflicts": counters["controller.TDM_READ_CONFLICTS"],
        "write conflicts": total(counters, "TDM_WRITE_CONFLICTS"),
        "calendar errors": total(counters, "CALENDAR_ERRORS"),
    }


def tdm_integrity(result, first_word):
    """TDM blocks read after the first full round: each source slot's rounds arrive once and in order."""
    seen = {}
    faults = 0
    for read in result.tdm:
        seen.setdefault((read.egress, read.slot), []).append(read.written)
    for writes in seen.values():
        writes = [w for w in writes if w >= first_word]
        for earlier, later in zip(writes, writes[1:]):
            if later - earlier != POSITIONS:
                faults += 1
    return faults


def calendar_figures(report):
    report.section("Calendar and rates")
    blocks = sum(bin(v).count("1") for v in VALID)
    covered = [s for p in range(POSITIONS) for s in word_slots(p)]
    report.figure("blocks per round per instance", blocks, blocks == 20 and covered == list(range(SLOTS)),
                  "stated 20, slots 0 to 19 once each in order",
                  [f"valid pattern {''.join('11' if v == 3 else '01' for v in VALID)} over 14 positions"])
    report.figure("blocks per round, four instances", 4 * blocks, 4 * blocks == 80, "stated 80")
    rate = 4 * blocks / POSITIONS
    report.figure("blocks per cycle", f"{rate:.2f}", f"{rate:.2f}" == "5.71", "stated 5.71",
                  ["80 blocks / 14 cycles"])
    report.figure("K", K, K == 8, "stated W + R = 3 + 5 = 8",
                  [f"write pipeline {WRITE_PIPELINE}, read pipeline {READ_PIPELINE}"])


def counter_start_figures(report, classes):
    report.section("Round counter start")
    tables = Tables()
    tables.connect(0, 0, 0, 1, 19)
    tables.connect(2, 7, 1, 3, 0)
    ingress = Ingress(marker_cycle=3)
    ingress.tdm(0, [0])
    ingress.tdm(2, [7])
    switch = Switch(classes=classes)
    tables.apply(switch)
    early_write = write_event(5, 0x200 + 4 * 5, 1)
    result = switch.run(10 * POSITIONS, ingress, events=[early_write])
    timeline = result.timeline
    start = timeline.running.index(True)
    first_east = min(u for e in range(EGRESSES) for u, word in enumerate(result.east[e]) if word is not None)
    report.figure("counter start", f"round 0 starts at cycle {start}", start == 3 + POSITIONS and
                  timeline.position[start] == 0 and timeline.round[start] == 0,
                  "the next position 0 after the marker of instance 0, round 0",
                  ["marker of instance 0 at in_* in cycle 3; calendar_valid rises with the word of cycle 17"])
    expected_east = start + POSITIONS + K + 1
    report.figure("first valid east word", f"cycle {first_east}", first_east == expected_east,
                  "east valid 00 through round 0, the first word of round 1 at the ports K + 1 cycles later",
                  [f"round 1 starts at in_* cycle {start + POSITIONS}; K + 1 = {K + 1}"])
    errors = sum(1 for e in range(EGRESSES) for word in result.east[e] if word is not None and
                 ERROR in (word.block0, word.block1 if word.valid == 3 else None))
    report.figure("error blocks from round 1 on", errors, errors == 0,
                  "none: round 1 reads the rows that round 0 wrote",
                  [f"{len(result.tdm)} TDM reads, round-tag flops reset to 2'b11"])
    report.figure("table write before the counter runs", "accepted" if not result.refused_writes else "refused",
                  not result.refused_writes, "writes to either set are accepted while the counter is stopped",
                  ["SLOT_MAP_A[5] of bank 0 written in cycle 5, set A being the set in use"])


def latency_figures(report, classes):
    report.section("TDM latency and the two-round region")
    pairs = [(pi, pe) for pi in range(POSITIONS) for pe in range(POSITIONS)]
    latencies = [POSITIONS + pe - pi + K for pi, pe in pairs]
    distances = [POSITIONS + pe - pi for pi, pe in pairs]
    low, high = min(latencies), max(latencies)
    report.figure("TDM latency range, all position pairs", f"{low} to {high} cycles", low == 9 and high == 35,
                  "stated 9 to 35", ["14 + (egress position - ingress position) + K, positions 0 to 13"])
    report.figure("TDM latency bound", f"{high} cycles", high < 2 * POSITIONS + 12, "stated under 40",
                  ["two rounds plus 12 cycles = 28 + 12 = 40"])
    report.figure("read after write, all position pairs", f"{min(distances)} to {max(distances)} cycles",
                  min(distances) == 1 and max(distances) == 27, "stated 1 to 27",
                  ["read samples the macro at in_* + 2 + 1 of the egress word of round r + 1,",
                   "the write was at in_* + 3 of the ingress word of round r: 14 + pe - pi"])
    rewrite = 2 * POSITIONS
    report.figure("row rewritten after", f"{rewrite} cycles", max(distances) < rewrite,
                  "every read must come before the rewrite",
                  ["row 20 x (r mod 2) + s is written again in round r + 2"])

    # connections of every bank to one egress with shifts 0, 13, 1 and 7 positions
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    expected = {}
    for e, shift in enumerate((0, 13, 1, 7)):
        for pi in range(POSITIONS):
            pe = (pi + shift) % POSITIONS
            tables.connect(e, FIRST_SLOT[pi], pi % 2, e, FIRST_SLOT[pe])
            expected[(e, FIRST_SLOT[pe], e, FIRST_SLOT[pi])] = POSITIONS + pe - pi + K
        ingress.tdm(e, FIRST_SLOT)
    rules_figure(report, "latency run", tables, classes)
    switch = Switch(classes=classes)
    tables.apply(switch)
    cycles = 40 * POSITIONS
    started = time.time()
    result = switch.run(cycles, ingress)
    measured = {}
    for e in range(EGRESSES):
        for u, word in enumerate(result.east[e]):
            if word is None:
                continue
            for j in range(2 if word.valid == 3 else 1):
                block = word.block0 if j == 0 else word.block1
                if block in (IDLE, ERROR):
                    continue
                bank, source_slot, round_index = tdm_origin(block)
                written = round_index * POSITIONS + SLOT_POSITION[source_slot]
                measured.setdefault((e, word.slot + j, bank, source_slot), set()).add(u - 1 - written)
    wrong = [key for key, value in expected.items() if measured.get(key) != {value}]
    values = sorted({v for s in measured.values() for v in s})
    report.figure("latency run, latency per connection", f"{len(measured)} connections, values {values}",
                  not wrong and len(measured) == len(expected),
                  "constant per connection and equal to the formula",
                  ["from the east cycle of every TDM block and the west cycle of the round it names,",
                   f"56 connections, 40 rounds, {time.time() - started:.1f} s"] +
                  [f"connection {key}: measured {measured.get(key)}, expected {expected[key]}" for key in wrong])
    distances = [read.distance for read in result.tdm]
    report.figure("latency run, read after write", f"{min(distances)} to {max(distances)} cycles",
                  min(distances) >= 1 and max(distances) <= 27 and result.read_write_collisions == 0,
                  "1 to 27, no read of a row at its write edge",
                  [f"{len(distances)} TDM reads, {result.read_write_collisions} collisions"])
    faults = tdm_integrity(result, 2 * POSITIONS)
    counts, errors = east_rounds(result, 2 * POSITIONS, cycles - POSITIONS)
    report.figure("latency run, TDM blocks lost or repeated", faults, faults == 0 and errors == 0,
                  "stated none", [f"error blocks from round 1 on: {errors}"])


def buffer_depth_figures(report):
    report.section("Packet buffer")
    written = -1 + BUFFER_WRITE_DELAY
    report.figure("packet read deadline", "T - 1", written < BUFFER_WRITE_DELAY,
                  "stated one cycle before the TDM read time",
                  [f"a read at T - 1 writes the buffer at the end of T + {written}, and the egress stage register",
                   f"takes the slot's block at the end of T + {BUFFER_WRITE_DELAY}, as for a TDM read at T; the east",
                   f"word is at the ports in T + {EAST_DELAY}, {TDM_READ_OFFSET + EAST_DELAY} cycles after its in_* cycle"])
    total = BANKS * RING_ENTRIES
    report.figure("packet buffer per egress", f"{total} entries", total == 80,
                  f"stated 80: a ring of {RING_ENTRIES} for each of the 4 streams",
                  [f"{RING_ENTRIES} entries for each source bank, entry 32 x bank + n"])
    free_read = AHEAD_RELEASE
    written = free_read + BUFFER_WRITE_DELAY
    report.figure("ring entry reuse", f"read at T + {free_read}, written at T + {written}",
                  written > BUFFER_WRITE_DELAY, "after the egress stage takes the old block",
                  [f"a slot's block is sent by the egress stage register at the end of T + {BUFFER_WRITE_DELAY};",
                   f"its entry takes a new read from T + {free_read} on, whose block is written at the end of "
                   f"T + {written}"])
    scheme = Switch().packet_lanes
    report.figure("packet lanes", f"{PACKET_LANES}, {scheme} lanes by default", PACKET_LANES == 8 and scheme == "bank",
                  "stated 8, one for each sub-bank lane, a ring written from its own bank's two",
                  [f"{BANKS} banks x {SUB_BANKS} sub-bank lanes; every lane winner can go to one egress, so an egress "
                   f"takes up to {PACKET_LANES} packet blocks a cycle"])
    report.figure("hold after a stream ran out of frames", f"{RING_HOLD} blocks", RING_HOLD == UNKNOWN_LENGTH_READS,
                  "stated 9, the reads of a frame whose length is not known")


MIXED_CLIENTS = (
    (0, 0, [3, 16, 8], 3, 0, 1518),
    (0, 1, [4, 17, 18], 3, 0, 1518),
    (1, 2, [10, 11], 3, 1, 1518),
    (1, 3, [2, 12], 2, 0, 1518),
    (2, 4, [0, 6, 13, 5], 3, 2, 1200),
    (2, 5, [1, 7, 14, 9], 3, 2, 1200),
    (2, 7, [15, 19], 3, 0, 512),
    (3, 6, [2, 12], 3, 3, 1518),
)


def build_full_load(classes, rounds):
    """Each ingress 16 TDM and 4 packet slots, all packets to egress 0 (4 TDM and 16 packet slots)."""
    return random_full_load(11, RULES, classes, rounds, shape="full")[1]


def build_mixed(classes, rounds):
    """TDM with packet clients that share queues, one all-packet egress, frames of 64 to 1,518 bytes."""
    egress_packet = {e: {} for e in range(EGRESSES)}
    for bank, _, slots, egress, _, _ in MIXED_CLIENTS:
        for slot in slots:
            egress_packet[egress][slot] = bank
    return fixed_arrangement(24, list(MIXED_CLIENTS), egress_packet, RULES, classes, rounds)


def sustained(report, name, rebuild, classes, rounds, warm_rounds):
    arrangement = rebuild()
    tables = arrangement.tables
    rules_figure(report, name, tables, classes, arrangement.longest_cells)
    switch = Switch(classes=classes)
    tables.apply(switch)
    cycles = rounds * POSITIONS
    west = [0] * rounds

    def counted(c):
        words = arrangement.ingress(c)
        for word in words:
            west[c // POSITIONS] += (word.block0 != IDLE) + (word.valid == 3 and word.block1 != IDLE)
        return words

    started = time.time()
    result = switch.run(cycles, counted)
    elapsed = time.time() - started
    counts, errors = east_rounds(result, warm_rounds * POSITIONS, cycles)
    losses = loss_counters(result)
    intact, broken, statuses, order = delivery(result, arrangement.offered)
    mean = sum(counts) / len(counts)
    offered = sum(west[warm_rounds - 1:warm_rounds - 1 + len(counts)]) / len(counts)
    report.figure(f"{name}, non-idle blocks per round", f"east mean {mean:.2f}, west mean {offered:.2f}",
                  mean >= offered - 1 and not errors, "stated 80 sustained: within one block a round of the west",
                  [arrangement.description,
                   f"{len(counts)} east rounds after round {warm_rounds}, against the west a round earlier, {rounds}"
                   f" rounds simulated in {elapsed:.1f} s",
                   "the west falls short of 80 only while a client starts; the east lags while the buffers fill,",
                   f"since a frame leaves only when it is whole; error blocks in the window {errors}"])
    report.figure(f"{name}, losses", ", ".join(f"{k} {v}" for k, v in losses.items()),
                  not any(losses.values()) and errors == 0, "none allowed under the rules")
    report.figure(f"{name}, frames", f"{intact} intact, {broken} not", broken == 0 and order == 0 and intact > 0,
                  "every frame sent is the offered frame, in client order",
                  [f"status counts {statuses}, order faults {order}"])
    report.figure(f"{name}, reads into a frame of unknown length", result.end_without_length,
                  result.end_without_length == 0, f"at most {UNKNOWN_LENGTH_READS}, so the end read has its length",
                  ["the 10th read of a 10-block frame is its last and carries end"])
    report.figure(f"{name}, peak cells", f"{max(result.peak_cells)} (banks {result.peak_cells})",
                  max(result.peak_cells) <= CELLS, f"at most {CELLS}")
    report.figure(f"{name}, ring entries in use", f"peak {max(result.ahead_peak)}",
                  max(result.ahead_peak) <= RING_ENTRIES, f"at most {RING_ENTRIES} for a stream",
                  [f"peak per egress {result.ahead_peak}"])
    switch = Switch(classes=classes, **EARLIER)
    tables.apply(switch)
    earlier = switch.run(cycles, rebuild().ingress)
    losses = loss_counters(earlier)
    report.note(f"same load with entries in slot order and egress lanes shared with TDM: " +
                (", ".join(f"{k} {v}" for k, v in losses.items() if v) or "no loss"))
    return result


def full_load(report, classes):
    report.section("Sustained full load")
    rounds = 500
    sustained(report, "full load", lambda: build_full_load(classes, rounds), classes, rounds, warm_rounds=150)


def mixed_load(report, classes):
    report.section("Sustained mixed load")
    rounds = 600
    sustained(report, "mixed load", lambda: build_mixed(classes, rounds), classes, rounds, warm_rounds=200)


def random_run(job):
    seed, shape, classes, options = job
    arrangement = random_full_load(seed, RULES, classes, RANDOM_ROUNDS, shape)[1]
    tables = arrangement.tables
    findings = check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, classes, arrangement.longest_cells)
    switch = Switch(classes=classes, **options)
    tables.apply(switch)
    result = switch.run(RANDOM_ROUNDS * POSITIONS, arrangement.ingress)
    return {"seed": seed, "shape": shape or "random", "kept": legal(findings),
            "underruns": result.counters["controller.UNDERRUNS"],
            "aborts": total(result.counters, "FRAMES_ABORTED"), "peak": max(result.peak_cells),
            "entries": max(result.ahead_peak), "overflows": result.buffer_overflows}


def random_arrangements(report, classes):
    report.section("Random legal arrangements")
    jobs = [(seed, None) for seed in RANDOM_SEEDS] + [(seed, "full") for seed in FULL_SHAPE_SEEDS]
    started = time.time()
    with Pool(3) as pool:
        decided = pool.map(random_run, [(seed, shape, classes, {}) for seed, shape in jobs])
        earlier = pool.map(random_run, [(seed, shape, classes, EARLIER) for seed, shape in jobs])
    elapsed = time.time() - started
    broken = [r["seed"] for r in decided if not r["kept"]]
    report.figure("random arrangements, rules kept", f"{len(jobs) - len(broken)} of {len(jobs)}", not broken,
                  "the generator keeps every rule", [f"seeds breaking a rule: {broken or 'none'}"])
    for name, records in (("with rings", decided), ("with entries in slot order", earlier)):
        failing = [r for r in records if r["underruns"] or r["aborts"] or r["overflows"]]
        if name == "with entries in slot order":
            report.note(f"with entries in slot order: {len(failing)} of {len(records)} with losses; "
                        f"underruns/aborts per "
                        f"seed: " + ", ".join(f"{r['seed']} {r['underruns']}/{r['aborts']}" for r in records))
            continue
        report.figure(f"random arrangements, {name}",
                      f"{len(failing)} of {len(records)} with losses", not failing, "no underrun and no abort",
                      [f"{len(RANDOM_SEEDS)} random full loads (seeds {RANDOM_SEEDS[0]} to {RANDOM_SEEDS[-1]}) and "
                       f"{len(FULL_SHAPE_SEEDS)} of the full-load shape, {RANDOM_ROUNDS} rounds each,",
                       f"peak cells {max(r['peak'] for r in records)}, entries {max(r['entries'] for r in records)}; "
                       "underruns/aborts per seed:",
                       ", ".join(f"{r['seed']} {r['underruns']}/{r['aborts']}" for r in records)] +
                      [f"both runs took {elapsed:.0f} s on 3 processes"])


def buffer_sizing(report, classes):
    report.section("Buffer sizing")
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    rng = seeded(31)
    offered = {}
    offsets = (0, 48, 96, 143)
    for b in range(BANKS):
        plan = {0: [b, b + 10], 1: [b + 5, b + 15]}
        tables.packet_slots(0, b, [s for s in range(SLOTS) if s % 5 == b])
        for client, slots in plan.items():
            tables.client(b, slots, client, 0, 0)
            frames = [make_frame(1518, rng) for _ in range(7)]
            offered[(b, client)] = frames
            delay = 4 + (offsets[b] if client == 1 else 0)
            ingress.client(b, slots, Client(frames, gap=0, delay=delay))
    rules_figure(report, "buffer sizing", tables, classes)
    switch = Switch(classes=classes)
    tables.apply(switch)
    rounds = 720
    started = time.time()
    result = switch.run(rounds * POSITIONS, ingress)
    peaks = [max(occupancy) for occupancy in result.occupancy]
    aborts = total(result.counters, "FRAMES_ABORTED")
    intact, broken, statuses, order = delivery(result, offered)
    report.figure("buffer sizing, peak cells per bank", f"{max(peaks)} (banks {peaks})",
                  max(peaks) <= CELLS and aborts == 0, f"at most {CELLS} with no abort",
                  ["two clients of 2 slots per bank, back-to-back 1,518-byte frames (191 blocks, 96 cells),",
                   "one class of egress 0, 4 egress-0 slots per bank; the second client starts",
                   f"{', '.join(str(o) for o in offsets)} blocks behind the first in banks 0 to 3",
                   f"quota rule: 96 + 96 = 192 cells; aborts {aborts}, reasons {result.abort_reasons}",
                   f"{rounds} rounds in {time.time() - started:.1f} s"])
    report.figure("buffer sizing, frames", f"{intact} intact, {broken} not", broken == 0 and order == 0,
                  "every frame sent is the offered frame", [f"status counts {statuses}"])


def lower_cell_case(tables, ingress, rng, bunched):
    """Bank 0 with one TDM slot in every word and 6 packet slots for two clients of 1,518-byte frames.

    The TDM slots alternate sub-banks word by word, or fill sub-bank 0 in positions 0 to 6 and sub-bank 1 in
    positions 7 to 13. Egress 1 reads them with alternating sub-banks in both cases.
    """
    packet = {0: [1, 7, 14], 1: [4, 11, 17]}
    offered = {}
    for position in range(POSITIONS):
        if bunched:
            source = position // 2 if position % 2 == 0 else 7 + position // 2
            sub_bank = int(source >= 7)
        else:
            source = position
            sub_bank = source % 2
        tables.connect(0, FIRST_SLOT[source], sub_bank, 1, FIRST_SLOT[position])
    ingress.tdm(0, FIRST_SLOT)
    for client, slots in packet.items():
        tables.client(0, slots, client, 0, 0)
        tables.packet_slots(0, 0, slots)
        frames = [make_frame(1518, rng) for _ in range(6)]
        offered[(0, client)] = frames
        ingress.client(0, slots, Client(frames, gap=0, delay=6))
    return offered


def lower_cells(report, classes):
    report.section("Lower cells")
    for bunched in (False, True):
        name = "lower cells, sub-banks " + ("in two runs of 7 positions" if bunched else "alternating")
        tables = Tables()
        ingress = Ingress(marker_cycle=0)
        offered = lower_cell_case(tables, ingress, seeded(41), bunched)
        rules_figure(report, name, tables, classes, expect_legal=not bunched)
        switch = Switch(classes=classes)
        tables.apply(switch)
        rounds = 420
        started = time.time()
        result = switch.run(rounds * POSITIONS, ingress)
        peak = max(result.occupancy[0])
        aborts = total(result.counters, "FRAMES_ABORTED")
        intact, broken, statuses, order = delivery(result, offered)
        busy, _ = write_profile(tables.slot_maps[0], classes)
        derivation = ["14 TDM slots, one in every word; 6 packet slots for two clients of 1,518-byte frames",
                      f"aborts {aborts}, reasons {result.abort_reasons[0]}, frames {intact} intact, {broken} not",
                      f"lower cells the TDM writes let through a round: {lower_cell_capacity(busy[0])},"
                      f" cells arriving a round: 3; {rounds} rounds in {time.time() - started:.1f} s"]
        if bunched:
            report.figure(f"{name}, aborts", aborts, aborts > 0, "the case the write rule refuses loses frames",
                          derivation)
        else:
            report.figure(f"{name}, cells in use", f"peak {peak}, lower cells allocated "
                          f"{result.lower_cells_allocated[0]}", peak > FIRST_UPPER_CELL and aborts == 0,
                          "above 128 with no abort", derivation)


def read_window(report, classes):
    report.section("Reads bunched in one sub-bank")
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    rng = seeded(53)
    for position in range(10):
        tables.connect(0, FIRST_SLOT[position], 0, 1, FIRST_SLOT[position])
    ingress.tdm(0, FIRST_SLOT[:10])
    client_slots = [15, 16, 18, 19]
    egress_slots = [5, 8, 9, 12]
    tables.client(0, client_slots, 0, 0, 0)
    tables.packet_slots(0, 0, egress_slots)
    frames = [make_frame(1518, rng) for _ in range(4)]
    ingress.client(0, client_slots, Client(frames, gap=0, delay=8))
    rules_figure(report, "sub-bank 0 read in 10 consecutive positions", tables, classes)
    switch = Switch(classes=classes)
    tables.apply(switch)
    result = switch.run(420 * POSITIONS, ingress)
    losses = loss_counters(result)
    intact, broken, statuses, order = delivery(result, {(0, 0): frames})
    report.figure("sub-bank 0 read in 10 consecutive positions, losses",
                  ", ".join(f"{k} {v}" for k, v in losses.items()), not any(losses.values()) and broken == 0,
                  "none, since the case keeps the bank read walk",
                  ["bank 0 sub-bank 0 carries TDM reads at positions 0 to 9 and egress 0 slots 5, 8, 9 and 12 name "
                   "bank 0", f"frames {intact} intact, {broken} not"])


def quota_rule(report, classes):
    report.section("Quotas")
    for clients in (3, 2):
        tables = Tables()
        ingress = Ingress(marker_cycle=0)
        rng = seeded(71)
        plan = {0: [0, 1], 1: [3, 4], 2: [6, 7]}
        longest = {}
        for client in range(clients):
            slots = plan[client]
            tables.client(0, slots, client, 0, 0)
            tables.packet_slots(0, 0, slots)
            tables.quotas[0][client] = 90
            longest[client] = 89
            frames = [make_frame(1400, rng) for _ in range(3)]
            ingress.client(0, slots, Client(frames, gap=0, delay=4))
        name = f"{clients} clients with quota 90 and 1,400-byte frames"
        kept = rules_figure(report, name, tables, classes, [longest, {}, {}, {}], expect_legal=clients == 2)
        switch = Switch(classes=classes)
        tables.apply(switch)
        result = switch.run(160 * POSITIONS, ingress)
        aborts = total(result.counters, "FRAMES_ABORTED")
        derivation = [f"1,400-byte frames are 177 blocks, 89 cells; each client holds min(90, 89) = 89 cells, "
                      f"{clients} x 89 = {clients * 89} against {QUOTA_CELLS}",
                      f"peak {max(result.occupancy[0])}, reasons {result.abort_reasons[0]}"]
        if kept:
            report.figure(f"{name}, aborts", aborts, aborts == 0, "none under the rules", derivation)
        else:
            report.figure(f"{name}, aborts", aborts, aborts > 0, "the case the quota rule refuses loses frames",
                          derivation)


def long_alarm(report, classes):
    report.section("Calendar alarm")
    tables = Tables()
    tables.connect(1, 0, 0, 2, 0)
    ingress = Ingress(marker_cycle=0)
    ingress.tdm(1, [0])
    bad_cycle = 5 * POSITIONS + 3
    ingress.overrides[(1, bad_cycle)] = ingress.word(1, bad_cycle)._replace(slot=4)
    realign_request = 10 * POSITIONS + 6
    switch = Switch(classes=classes)
    tables.apply(switch)
    result = switch.run(16 * POSITIONS, ingress, events=[realign_event(realign_request)])
    stale = []
    errors = []
    for u, word in enumerate(result.east[2]):
        if word is None or word.slot != 0:
            continue
        word_round = (u - K - 1) // POSITIONS
        if word.block0 == ERROR:
            errors.append(word_round)
        elif tdm_origin(word.block0)[2] != word_round - 1:
            stale.append((word_round, tdm_origin(word.block0)[2]))
    expected = list(range(7, 13))
    report.figure("alarm of six rounds, error blocks", f"in rounds {errors}, {len(stale)} stale blocks sent as valid",
                  errors == expected and not stale,
                  "every read of a row written during the alarm gives an error block, other reads the current block",
                  ["bank 1 slot 0 to egress 2 slot 0, rounds counted from the marker; a word with a wrong slot field",
                   "in round 5 sets the alarm, realign requested in round 10 clears it 10 cycles after the marker",
                   "of round 11; the rows of rounds 6 to 11 carry their round tag and sync header 2'b00, so rounds 7",
                   "to 12 read error blocks; a tag written before the alarm matches again four rounds later",
                   ", ".join(f"round {n} sent the block of round {s}" for n, s in stale) or "no stale block"])


def calendar_switch(report, classes):
    report.section("Calendar switch")
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    rng = seeded(61)
    switch_round = 31
    kept, moved, egress_moved = TdmClient(0), TdmClient(1), TdmClient(2)

    tables.connect(0, 3, 0, 1, 3)
    tables.connect(0, 2, 1, 1, 10, table_sets=(0,))
    tables.connect(0, 16, 1, 1, 10, table_sets=(1,))
    tables.connect(1, 5, 0, 2, 5, table_sets=(0,))
    tables.connect(1, 5, 0, 2, 12, table_sets=(1,))
    ingress.client(0, [3], kept)
    ingress.client(0, [2], moved)
    ingress.change(switch_round, 0, 2, None)
    ingress.change(switch_round, 0, 16, moved)
    ingress.client(1, [5], egress_moved)

    tables.client(2, [6, 9], 0, 3, 0, table_sets=(0,))
    tables.client(2, [6], 0, 3, 0, table_sets=(1,))
    tables.packet_slots(3, 2, [6, 9], table_sets=(0,))
    tables.packet_slots(3, 2, [6], table_sets=(1,))
    frames = [make_frame(1518, rng) for _ in range(3)]
    ingress.client(2, [6, 9], Client(frames, gap=0, delay=4))
    for table_set in range(2):
        findings = check_rules(tables.slot_maps[table_set], tables.owners[table_set], tables.quotas, classes)
        report.figure(f"calendar switch, table set {'AB'[table_set]} rules", "kept" if legal(findings) else "broken",
                      legal(findings), "the case must keep every rule", failed(findings))

    request = (switch_round - 1) * POSITIONS + 5
    switch = Switch(classes=classes)
    tables.apply(switch)
    rounds = 100
    result = switch.run(rounds * POSITIONS, ingress, events=[switch_event(request)])
    timeline = result.timeline
    bank_switch = next(c for c in range(request, rounds * POSITIONS) if timeline.bank_set[c])
    controller_switch = next(c for c in range(request, rounds * POSITIONS) if timeline.controller_set[c])
    expected = switch_round * POSITIONS
    report.figure("calendar switch, boundaries", f"banks at cycle {bank_switch}, controller at {controller_switch}",
                  bank_switch == expected and controller_switch == bank_switch + POSITIONS,
                  "banks at the next round boundary, the controller one round later",
                  [f"switch requested in cycle {request}"])

    delivered = {}
    for e in range(EGRESSES):
        for u, word in enumerate(result.east[e]):
            if word is None:
                continue
            for j in range(2 if word.valid == 3 else 1):
                tagged = tdm_client_block(word.block0 if j == 0 else word.block1)
                if tagged is not None:
                    delivered.setdefault(tagged[0], []).append((tagged[1], u))
    for client, name in ((kept, "unchanged"), (moved, "moved ingress slot"), (egress_moved, "moved egress slot")):
        sequence = [s for s, _ in delivered.get(client.number, [])]
        gaps = sum(1 for a, b in zip(sequence, sequence[1:]) if b != a + 1)
        latencies = [u - 1 - client.sent[s] for s, u in delivered.get(client.number, [])]
        changes = sum(1 for a, b in zip(latencies, latencies[1:]) if a != b)
        expected_changes = 0 if client is kept else 1
        report.figure(f"calendar switch, {name} connection",
                      f"{len(sequence)} blocks, {gaps} lost or repeated, latency {sorted(set(latencies))}",
                      gaps == 0 and changes == expected_changes and len(sequence) > 50,
                      "no block lost or repeated, latency changes " +
                      ("never" if client is kept else "once"),
                      [f"latency changes {changes}"])
    aborts = total(result.counters, "FRAMES_ABORTED")
    aborted = [f for frames_out in result.frames.values() for f in frames_out if f.status == "aborted"]
    report.figure("calendar switch, packet slot taken from a client mid-frame",
                  f"{aborts} aborted, {len(aborted)} sent ending in an error block",
                  aborts == 1 and len(aborted) == 1 and aborted[0].blocks[-1] == ERROR,
                  "the frame in reception is aborted and read out ending in an error block")


def main():
    report = Report()
    classes = read_classes()
    print(f"Krakow-FXS specification figures, reference model, CLASSES = {classes}")
    print(f"rules: reads in every {RULES['read'][0]} positions with margin {RULES['read'][1]}, bank read walk margin "
          f"{RULES['walk']} blocks, lower-cell writes in every {RULES['write'][0]} positions with margin "
          f"{RULES['write'][1]}, lower-cell write walk margin {RULES['cells']} blocks, "
          f"quotas within {QUOTA_CELLS} cells")
    started = time.time()
    calendar_figures(report)
    counter_start_figures(report, classes)
    latency_figures(report, classes)
    buffer_depth_figures(report)
    full_load(report, classes)
    mixed_load(report, classes)
    random_arrangements(report, classes)
    buffer_sizing(report, classes)
    lower_cells(report, classes)
    read_window(report, classes)
    quota_rule(report, classes)
    long_alarm(report, classes)
    calendar_switch(report, classes)
    print()
    print(f"{report.figures} figures, {len(report.failures)} outside their bound, {time.time() - started:.0f} s")
    for name in report.failures:
        print(f"  FAIL {name}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
