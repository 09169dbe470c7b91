"""Short cases for the Krakow-FXS reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fxs_model import (CONTROL_HEADER, DATA_HEADER, ENTRY_PACKET, ENTRY_SCHEME, ERROR, FIRST_SLOT, FIRST_UPPER_CELL,
                       IDLE, K, PACKET_BUFFER, POSITIONS, PREVIOUS_SCHEME, READ_AHEAD, REALIGN_DELAY, RING_ENTRIES,
                       SLOT_POSITION, SLOTS, VALID, Bank, Switch, Word, decode_owner,
                       is_start, is_terminate, parity_event, realign_event, reset_event, switch_event, write_event)
from arrangements import random_full_load
from provisioning import RULES, SubBankChoice, check_rules, failed
from traffic import (Client, Ingress, Tables, TdmClient, make_frame, make_frame_of_blocks, seeded, tdm_block,
                     tdm_client_block)

ROUND = POSITIONS


def run(tables, ingress, rounds, events=(), **options):
    switch = Switch(**options)
    tables.apply(switch)
    return switch.run(rounds * ROUND, ingress, events)


def east_blocks(result, egress):
    """(cycle, slot, block) of every valid east block of one egress."""
    blocks = []
    for u, word in enumerate(result.east[egress]):
        if word is None:
            continue
        blocks.append((u, word.slot, word.block0))
        if word.valid == 3:
            blocks.append((u, word.slot + 1, word.block1))
    return blocks


def east_frames(result, owners):
    """Frames per stream as they appear on the east edge, split at start, terminate and error blocks."""
    frames = {}
    for e in range(4):
        current = {}
        for _, slot, block in east_blocks(result, e):
            kind, bank, _, _ = decode_owner(owners[e][slot])
            if kind != ENTRY_PACKET:
                continue
            if is_start(block):
                current[bank] = [block]
            elif bank in current:
                current[bank].append(block)
                if is_terminate(block) or block == ERROR:
                    frames.setdefault((e, bank), []).append(tuple(current.pop(bank)))
    return frames


def counter(result, name):
    return result.counters[name]


def test_calendar_pattern():
    slots = [FIRST_SLOT[p] + j for p in range(POSITIONS) for j in range(2 if VALID[p] == 3 else 1)]
    assert slots == list(range(SLOTS))
    assert K == 8


def test_tdm_latency_extremes():
    tables = Tables()
    tables.connect(0, 0, 0, 1, 19)
    tables.connect(1, 19, 1, 2, 0)
    ingress = Ingress()
    ingress.tdm(0, [0])
    ingress.tdm(1, [19])
    result = run(tables, ingress, 12)
    assert result.latencies() == {(1, 19, 0, 0): {35}, (2, 0, 1, 19): {9}}

    arrivals = [(u, block) for u, slot, block in east_blocks(result, 1) if slot == 19 and block != ERROR]
    assert len(arrivals) >= 9
    for u, block in arrivals:
        round_index = block >> 2 & 0xFFFFFFFFFFFF
        written = round_index * ROUND
        assert block == tdm_block(0, 0, round_index)
        assert u == written + 35 + 1


def test_east_calendar_starts_with_round_one():
    tables = Tables()
    tables.connect(0, 0, 0, 0, 0)
    ingress = Ingress()
    ingress.tdm(0, [0])
    result = run(tables, ingress, 6)
    start = result.timeline.running.index(True)
    assert start == ROUND
    first_word = min(u for u, word in enumerate(result.east[0]) if word is not None)
    assert first_word == start + ROUND + K + 1
    first = [block for u, slot, block in east_blocks(result, 0) if slot == 0]
    assert first and all(block != ERROR for block in first)
    assert first[0] == tdm_block(0, 0, 1)


def test_tdm_write_conflict_loses_block_one():
    tables = Tables()
    tables.connect(0, 0, 0, 0, 0)
    tables.connect(0, 1, 0, 0, 1)
    ingress = Ingress()
    ingress.tdm(0, [0, 1])
    result = run(tables, ingress, 8)
    rounds_run = sum(result.timeline.running) // ROUND
    assert counter(result, "bank0.TDM_WRITE_CONFLICTS") == rounds_run
    slot1 = [block for _, slot, block in east_blocks(result, 0) if slot == 1]
    assert slot1 and all(block == ERROR for block in slot1)
    slot0 = [block for _, slot, block in east_blocks(result, 0) if slot == 0]
    assert all(block != ERROR for block in slot0[1:])


def test_tdm_read_conflict_serves_lower_lane():
    tables = Tables()
    tables.connect(0, 0, 0, 0, 0)
    tables.connect(0, 0, 0, 1, 0)
    ingress = Ingress()
    ingress.tdm(0, [0])
    result = run(tables, ingress, 8)
    lower = [block for _, slot, block in east_blocks(result, 0) if slot == 0]
    upper = [block for _, slot, block in east_blocks(result, 1) if slot == 0]
    assert all(block != ERROR for block in lower[1:])
    assert all(block == ERROR for block in upper)
    assert counter(result, "controller.TDM_READ_CONFLICTS") == len(upper)
    assert counter(result, "controller.INTERRUPT_STATUS") & 1


def packet_case(frames_by_client, slots_by_client, quotas=None, egress_slots=None, classes_by_client=None):
    tables = Tables()
    ingress = Ingress()
    for client, frames in frames_by_client.items():
        slots = slots_by_client[client]
        traffic_class = (classes_by_client or {}).get(client, 0)
        tables.client(0, slots, client, 0, traffic_class)
        ingress.client(0, slots, Client(frames, gap=1, delay=2 * len(slots)))
    all_slots = sorted(s for slots in slots_by_client.values() for s in slots)
    tables.packet_slots(0, 0, egress_slots or all_slots)
    for client, quota in (quotas or {}).items():
        tables.quotas[0][client] = quota
    return tables, ingress


def test_frames_of_clients_sharing_a_queue_pass_whole():
    rng = seeded(3)
    frames = {0: [make_frame(n, rng) for n in (64, 65, 300)], 1: [make_frame(n, rng) for n in (1518, 71, 64)]}
    tables, ingress = packet_case(frames, {0: [0, 1, 3], 1: [4, 6, 7]})
    result = run(tables, ingress, 150)
    sent = result.frames[(0, 0)]
    assert [(f.client, f.sequence, f.status) for f in sent if f.client == 0] == [(0, 0, "ok"), (0, 1, "ok"),
                                                                                 (0, 2, "ok")]
    for frame in sent:
        assert frame.blocks == tuple(frames[frame.client][frame.sequence])
    assert sorted(east_frames(result, tables.owners[0])[(0, 0)]) == sorted(f.blocks for f in sent)
    assert counter(result, "controller.FRAMES_SENT") == 6
    assert counter(result, "bank0.FRAMES_APPENDED") == 6
    assert counter(result, "bank0.CELLS_IN_USE") == 0


def test_packet_counters_cover_every_packet_block():
    rng = seeded(4)
    tables, ingress = packet_case({0: [make_frame(100, rng)]}, {0: [2, 5]})
    result = run(tables, ingress, 60)
    running_rounds = sum(result.timeline.running) / ROUND
    taken = counter(result, "bank0.PACKET_BLOCKS")
    dropped = counter(result, "bank0.BLOCKS_DROPPED")
    assert taken == 100 // 8 + 2
    assert taken + dropped == round(2 * running_rounds)


def test_runt_is_freed_and_counted():
    rng = seeded(5)
    frames = [make_frame_of_blocks(9, rng), make_frame(64, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1]})
    result = run(tables, ingress, 40)
    assert counter(result, "bank0.RUNTS") == 1
    assert counter(result, "bank0.FRAMES_APPENDED") == 1
    assert [f.sequence for f in result.frames[(0, 0)]] == [1]
    assert counter(result, "bank0.CELLS_IN_USE") == 0


def test_quota_abort_ends_in_error_block():
    rng = seeded(6)
    frames = [make_frame_of_blocks(30, rng), make_frame(64, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1]}, quotas={0: 10})
    result = run(tables, ingress, 60)
    first, second = result.frames[(0, 0)]
    assert first.status == "aborted"
    assert first.blocks == tuple(frames[0][:19]) + (ERROR,)
    assert second.status == "ok" and second.blocks == tuple(frames[1])
    assert counter(result, "bank0.FRAMES_ABORTED") == 1
    assert counter(result, "bank0.FRAMES_APPENDED") == 2
    assert result.abort_reasons[0] == {"quota": 1}


def test_start_inside_frame_aborts_and_restarts():
    rng = seeded(7)
    unfinished = make_frame(200, rng)[:-1]
    frames = [unfinished + make_frame(64, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1]})
    result = run(tables, ingress, 60)
    first, second = result.frames[(0, 0)]
    assert len(unfinished) % 2 == 0
    assert first.status == "aborted" and first.blocks == tuple(unfinished[:-1]) + (ERROR,)
    assert second.status == "ok" and second.blocks == tuple(frames[0][len(unfinished):])
    assert result.abort_reasons[0] == {"start inside frame": 1}


def test_frame_of_192_blocks_is_aborted():
    rng = seeded(8)
    frames = [make_frame_of_blocks(200, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1, 3, 4]})
    result = run(tables, ingress, 120)
    (frame,) = result.frames[(0, 0)]
    assert frame.status == "aborted"
    assert len(frame.blocks) == 190
    assert result.abort_reasons[0] == {"length": 1}


def test_blocks_after_a_quota_or_length_abort_count_as_packet_blocks():
    rng = seeded(6)
    frames = [make_frame_of_blocks(30, rng), make_frame(64, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1]}, quotas={0: 10})
    result = run(tables, ingress, 60)
    assert result.abort_reasons[0] == {"quota": 1}
    assert counter(result, "bank0.PACKET_BLOCKS") == 30 + 10

    frames = [make_frame_of_blocks(200, rng)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1, 3, 4]})
    result = run(tables, ingress, 120)
    assert result.abort_reasons[0] == {"length": 1}
    assert counter(result, "bank0.PACKET_BLOCKS") == 200


def bank_cycle(bank, edge, blocks=(), busy=()):
    """One cycle of a bank whose client 0 gives the packer the blocks of one word, with TDM writes to the lower
    macros named in busy."""
    if blocks:
        bank.packer_input[edge] = (0, [(slot, 0, 0, block) for slot, block in enumerate(blocks)])
    if busy:
        bank.tdm_writes[edge] = [(sub_bank, 0, (0, 0, edge, 0)) for sub_bank in busy]
    bank.pack(edge, None)
    bank.write(edge)
    return edge + 1


def bank_with_upper_cells_in_use(rng):
    bank = Bank(0, 8, 3)
    edge = 0
    for frame in (make_frame_of_blocks(128, rng), make_frame_of_blocks(128, rng)):
        for pair in range(0, len(frame), 2):
            edge = bank_cycle(bank, edge, frame[pair:pair + 2])
    for _ in range(4):
        edge = bank_cycle(bank, edge)
    assert bank.cells_in_use() == 256 - FIRST_UPPER_CELL
    assert bank.lower_cells_allocated == 0
    return bank, edge


def test_cells_waiting_in_the_queue_are_not_in_use_and_their_abort_counts_once_they_leave():
    rng = seeded(13)
    bank, edge = bank_with_upper_cells_in_use(rng)

    # both lower macros busy: six cells of a frame wait, then a start block aborts it
    frame = make_frame_of_blocks(40, rng)
    for pair in range(0, 12, 2):
        edge = bank_cycle(bank, edge, frame[pair:pair + 2], busy=(0, 1))
    restart = make_frame_of_blocks(20, rng)
    edge = bank_cycle(bank, edge, restart[:2], busy=(0, 1))
    for _ in range(6):
        edge = bank_cycle(bank, edge, busy=(0, 1))
    assert bank.cells_in_use() == 128
    assert bank.counters["FRAMES_ABORTED"] == 0
    assert len(bank.cell_queue) == 8

    for _ in range(12):
        edge = bank_cycle(bank, edge)
    assert not bank.cell_queue
    assert bank.cells_in_use() == 128 + 6 + 1
    assert bank.lower_cells_allocated == 7
    assert bank.counters["FRAMES_ABORTED"] == 1
    assert bank.abort_reasons == {"start inside frame": 1}
    aborted = bank.queues[0][-1]
    assert aborted.aborted and aborted.blocks == frame[:11] + [frame[11] & ~3]


def test_waiting_cell_takes_an_upper_cell_freed_before_it_is_written():
    rng = seeded(14)
    bank, edge = bank_with_upper_cells_in_use(rng)
    frame = make_frame_of_blocks(40, rng)
    for pair in range(0, 6, 2):
        edge = bank_cycle(bank, edge, frame[pair:pair + 2], busy=(0, 1))
    assert len(bank.cell_queue) == 3

    # a read pops an upper cell; the head cell is written there although both lower macros stay busy
    freed = bank.queues[0][0].cells[0]
    bank.free_cells([freed])
    for _ in range(5):
        edge = bank_cycle(bank, edge, busy=(0, 1))
    assert len(bank.cell_queue) == 2
    assert bank.receiving[0].cells == [freed]
    assert bank.cells_in_use() == 128


def test_strict_priority_between_classes():
    rng = seeded(9)
    tables = Tables()
    ingress = Ingress()
    first = make_frame(300, rng)
    waiting = {0: make_frame(64, rng), 1: make_frame(64, rng)}
    tables.client(0, [6, 7], 2, 0, 2)
    ingress.client(0, [6, 7], Client([first], delay=4))
    for client, traffic_class, slots in ((0, 1, [0, 3]), (1, 0, [1, 4])):
        tables.client(0, slots, client, 0, traffic_class)
        ingress.client(0, slots, Client([waiting[client]], delay=60))
    tables.packet_slots(0, 0, [8])
    result = run(tables, ingress, 120)
    assert [f.client for f in result.frames[(0, 0)]] == [2, 1, 0]


def test_calendar_error_sets_alarm_until_realign():
    tables = Tables()
    tables.connect(1, 0, 0, 2, 0)
    ingress = Ingress()
    ingress.tdm(1, [0])
    bad_cycle = 5 * ROUND + 3
    ingress.overrides[(1, bad_cycle)] = Word(3, 3, 0, 0, 0)
    realign = 6 * ROUND + 6
    result = run(tables, ingress, 12, events=[realign_event(realign)])
    assert counter(result, "bank1.CALENDAR_ERRORS") == 1
    assert counter(result, "bank1.INTERRUPT_STATUS") & 1
    assert counter(result, "controller.INTERRUPT_STATUS") & 8
    assert counter(result, "bank1.BANK_STATUS") & 1 == 0
    assert result.timeline.realign[7 * ROUND + REALIGN_DELAY]
    errors = [u for u, slot, block in east_blocks(result, 2) if block == ERROR]
    assert errors == [7 * ROUND + K + 1, 8 * ROUND + K + 1]


def test_alarm_longer_than_four_rounds_gives_only_error_blocks():
    tables = Tables()
    tables.connect(1, 0, 0, 2, 0)
    ingress = Ingress()
    ingress.tdm(1, [0])
    ingress.overrides[(1, 3 * ROUND + 3)] = Word(3, 3, 0, 0, 0)
    result = run(tables, ingress, 16, events=[realign_event(10 * ROUND + 6)])
    alarm_rounds = range(5, 13)
    for u, slot, block in east_blocks(result, 2):
        if slot != 0:
            continue
        round_index = (u - K - 1) // ROUND
        if round_index in alarm_rounds:
            assert block == ERROR
        else:
            assert block == tdm_block(1, 0, round_index - 1)


def test_underrun_sends_error_and_counts():
    rng = seeded(10)
    tables = Tables()
    ingress = Ingress()
    for position in range(1, POSITIONS):
        tables.connect(0, FIRST_SLOT[position], 1, 1, FIRST_SLOT[position])
    ingress.tdm(0, FIRST_SLOT[1:])
    tables.client(0, [1, 4, 7, 11], 0, 0, 0)
    tables.packet_slots(0, 0, [1, 4, 7, 11])
    frames = [make_frame(400, rng)]
    ingress.client(0, [1, 4, 7, 11], Client(frames, delay=8))
    assert "bank read walk: bank 0: 2 blocks a round for 4 packet slots" in failed(
        check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))
    result = run(tables, ingress, 60)
    assert counter(result, "controller.UNDERRUNS") == 1
    (frame,) = result.frames[(0, 0)]
    assert frame.status == "underrun" and frame.blocks[-1] == ERROR
    assert frame.blocks[:-1] == tuple(frames[0][:len(frame.blocks) - 1])
    assert counter(result, "controller.FRAMES_SENT") == 1
    assert counter(result, "bank0.CELLS_IN_USE") == 0


def test_all_packet_egress_fills_its_ring():
    rng = seeded(11)
    tables = Tables()
    ingress = Ingress()
    tables.client(0, range(SLOTS), 0, 0, 0)
    tables.packet_slots(0, 0, range(SLOTS))
    ingress.client(0, range(SLOTS), Client([make_frame(1518, rng) for _ in range(3)], delay=40))
    result = run(tables, ingress, 60)
    assert result.ahead_peak[0] == RING_ENTRIES
    assert [f.status for f in result.frames[(0, 0)]] == ["ok"] * 3


def test_entry_scheme_uses_16_entries_and_its_ahead_entries():
    rng = seeded(11)
    tables = Tables()
    ingress = Ingress()
    tables.client(0, range(SLOTS), 0, 0, 0)
    tables.packet_slots(0, 0, range(SLOTS))
    ingress.client(0, range(SLOTS), Client([make_frame(1518, rng) for _ in range(3)], delay=40))
    result = run(tables, ingress, 60, **ENTRY_SCHEME)
    assert result.buffer_peak[0] == PACKET_BUFFER
    assert result.ahead_peak[0] == READ_AHEAD
    assert result.buffer_overflows == 0
    assert [f.status for f in result.frames[(0, 0)]] == ["ok"] * 3


def test_shortest_frames_back_to_back_need_no_read_without_length():
    rng = seeded(13)
    frames = [make_frame(64, rng) for _ in range(60)]
    tables, ingress = packet_case({0: frames}, {0: list(range(SLOTS))})
    ingress.client(0, range(SLOTS), Client(frames, delay=40))
    result = run(tables, ingress, 60)
    sent = result.frames[(0, 0)]
    assert len(sent) == 60 and all(f.status == "ok" for f in sent)
    assert [f.blocks for f in sent] == [tuple(frame) for frame in frames]
    assert result.end_without_length == 0
    assert counter(result, "controller.UNDERRUNS") == 0


def test_previous_scheme_underruns_where_deadline_order_does_not():
    rng = seeded(14)
    tables = Tables()
    ingress = Ingress()
    for position in range(10):
        tables.connect(0, FIRST_SLOT[position], 0, 1, FIRST_SLOT[position])
    ingress.tdm(0, FIRST_SLOT[:10])
    tables.client(0, [15, 16, 18, 19], 0, 0, 0)
    tables.packet_slots(0, 0, [5, 8, 9, 12])
    frames = [make_frame(400, rng) for _ in range(2)]
    for options, underruns in (({}, 0), (ENTRY_SCHEME, 0), (PREVIOUS_SCHEME, 2)):
        ingress.client(0, [15, 16, 18, 19], Client(frames, delay=8))
        result = run(tables, ingress, 80, **options)
        assert counter(result, "controller.UNDERRUNS") == underruns


def tdm_run_tables():
    """Both sub-banks of bank 0 read in positions 0 to 4, and egress 0 slot 8, at position 5, naming bank 0, so
    that the block due there has no free cycle in its five-cycle window."""
    tables = Tables()
    ingress = Ingress()
    for slot, egress_slot in zip((0, 2, 3, 5, 6), (0, 2, 3, 5, 6)):
        tables.connect(0, slot, 0, 1, egress_slot)
    tables.connect(0, 16, 0, 2, 16)
    for slot, egress_slot in zip((4, 8, 9, 11, 12, 13, 15, 17, 18, 19), (0, 2, 3, 5, 6, 9, 12, 15, 18, 19)):
        tables.connect(0, slot, 1, 2, egress_slot)
    ingress.tdm(0, [0, 2, 3, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16, 17, 18, 19])
    tables.client(0, [1, 7, 10, 14], 0, 0, 0)
    tables.packet_slots(0, 0, [3, 8, 12, 18])
    return tables, ingress


def test_reads_ahead_cover_a_window_full_of_tdm_reads():
    rng = seeded(15)
    tables, ingress = tdm_run_tables()
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, rules={
        "read": (14, 2), "write": (14, 2), "walk": 0, "cells": 0}))
    frames = [make_frame_of_blocks(191, rng) for _ in range(3)]
    for options, lost in (({"read_ahead": 0, "frame_start": "oldest", **ENTRY_SCHEME}, True), (ENTRY_SCHEME, False),
                          ({}, False)):
        ingress.client(0, [1, 7, 10, 14], Client(frames, delay=8))
        result = run(tables, ingress, 230, **options)
        assert (counter(result, "controller.UNDERRUNS") > 0) == lost
    assert [f.status for f in result.frames[(0, 0)]] == ["ok"] * 3
    assert [f.blocks for f in result.frames[(0, 0)]] == [tuple(frame) for frame in frames]
    assert result.ahead_peak[0] <= RING_ENTRIES


def test_stream_without_slots_reads_nothing_ahead():
    rng = seeded(16)
    frames = [make_frame(400, rng) for _ in range(2)]
    tables, ingress = packet_case({0: frames}, {0: [0, 1, 3]}, egress_slots=[])
    tables.owners = [[[0] * SLOTS for _ in range(4)] for _ in range(2)]
    result = run(tables, ingress, 60)
    assert counter(result, "bank0.FRAMES_APPENDED") == 2
    assert counter(result, "bank0.CELLS_IN_USE") == 2 * 26
    assert counter(result, "controller.PACKET_BLOCKS[0]") == 0


def test_table_writes_refused_on_active_set_and_while_pending():
    ingress = Ingress()
    slot_map_a = 0x200
    slot_map_b = 0x280
    owner_b = 0xC00
    events = [write_event(5, slot_map_a, 1), write_event(30, slot_map_a, 1), write_event(31, slot_map_b, 1),
              write_event(32, owner_b, 1), switch_event(40), write_event(45, slot_map_b, 1),
              write_event(5 * ROUND, slot_map_a, 1), write_event(33, 0x190, 1), write_event(34, 0x004, 0x107)]
    result = run(Tables(), ingress, 6, events=events)
    assert sorted(result.refused_writes) == [(30, slot_map_a), (33, 0x190), (45, slot_map_b)]
    assert counter(result, "controller.CALENDAR_STATUS") == 0b1011


def test_core_reset_clears_state_and_restarts():
    tables = Tables()
    tables.connect(0, 0, 0, 0, 0)
    ingress = Ingress()
    ingress.tdm(0, [0])
    start = 6 * ROUND + 4
    result = run(tables, ingress, 14, events=[reset_event(start, 10), write_event(start + 2, 0x200, 1)])
    assert all(result.east[e][u] is None for e in range(4) for u in range(start + 1, start + 12))
    after = [word for word in result.east[0][start + 12:] if word is not None]
    assert after and all(word.block0 == IDLE for word in after)
    assert counter(result, "bank0.TDM_BLOCKS") == 0
    assert (start + 2, 0x200) in result.refused_writes


def test_parity_inject_makes_one_error_block():
    tables = Tables()
    tables.connect(0, 0, 0, 2, 0)
    ingress = Ingress()
    ingress.tdm(0, [0])
    result = run(tables, ingress, 10, events=[parity_event(5 * ROUND, 0b0100)])
    errors = [u for u, slot, block in east_blocks(result, 2) if block == ERROR]
    assert errors == [5 * ROUND + K + 1]
    assert counter(result, "top.PARITY_ERRORS[2]") == 1
    assert counter(result, "top.ERROR_BLOCKS[2]") == 1
    assert counter(result, "top.BLOCKS_SENT[2]") == sum(1 for _, _, block in east_blocks(result, 2) if block != IDLE)
    assert counter(result, "top.EGRESS_INTERRUPT_STATUS") == 0b0100


def test_calendar_switch_moves_connection_without_loss():
    tables = Tables()
    ingress = Ingress()
    client = TdmClient(0)
    tables.connect(0, 2, 1, 1, 10, table_sets=(0,))
    tables.connect(0, 16, 1, 1, 10, table_sets=(1,))
    ingress.client(0, [2], client)
    ingress.change(8, 0, 2, None)
    ingress.change(8, 0, 16, client)
    result = run(tables, ingress, 16, events=[switch_event(7 * ROUND + 2)])
    delivered = [(tdm_client_block(block), u) for u, _, block in east_blocks(result, 1)
                 if tdm_client_block(block) is not None]
    sequence = [tag[1] for tag, _ in delivered]
    assert sequence == list(range(sequence[0], sequence[0] + len(sequence)))
    latencies = [u - 1 - client.sent[tag[1]] for tag, u in delivered]
    assert sorted(set(latencies)) == [18, 28]
    assert sum(1 for a, b in zip(latencies, latencies[1:]) if a != b) == 1


def test_block_headers():
    rng = seeded(12)
    frame = make_frame(1518, rng)
    assert len(frame) == 191 and len(make_frame(64, rng)) == 10
    assert frame[0] & 3 == CONTROL_HEADER and is_start(frame[0])
    assert all(block & 3 == DATA_HEADER for block in frame[1:-1])
    assert is_terminate(frame[-1]) and not is_terminate(IDLE)


def test_case_file_and_its_words_give_the_same_east_output(tmp_path):
    import json
    import run_case

    case_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "model_smoke.json")
    generated = tmp_path / "generated"
    assert run_case.main([case_path, str(generated)]) == 0
    with open(case_path) as handle:
        case = json.load(handle)
    case["ingress"] = {"words": str(generated / "ingress.txt")}
    replay_case = tmp_path / "replay.json"
    replay_case.write_text(json.dumps(case))
    replayed = tmp_path / "replayed"
    assert run_case.main([str(replay_case), str(replayed)]) == 0
    for name in ("east.txt", "counters.txt", "frames.txt", "latencies.txt"):
        assert (generated / name).read_text() == (replayed / name).read_text()
    assert (generated / "latencies.txt").read_text() == "1 19 0 0 35\n"
    assert "top.PARITY_ERRORS[1] 1\n" in (generated / "counters.txt").read_text()


def test_rules_refuse_bunched_writes_and_oversized_quotas():
    from check_specification import lower_cell_case

    for bunched in (False, True):
        tables = Tables()
        lower_cell_case(tables, Ingress(), seeded(15), bunched)
        problems = failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))
        assert any(p.startswith("lower-cell write") for p in problems) == bunched
    for clients, refused in ((2, False), (3, True)):
        tables = Tables()
        for client in range(clients):
            tables.client(0, [3 * client, 3 * client + 1], client, 0, 0)
            tables.packet_slots(0, 0, [3 * client, 3 * client + 1])
            tables.quotas[0][client] = 90
        longest = [{client: 89 for client in range(clients)}, {}, {}, {}]
        problems = failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, 8, longest))
        assert any(p.startswith("quotas") for p in problems) == refused


# one full load of 16 TDM slots and a 4-slot client for egress 0 in every bank: T<k> is an ingress TDM slot and its
# sub-bank, P<c>><e>.<class> a packet slot, T<bank>.<slot>.<k> an egress TDM slot and P<bank> an egress packet slot
EXAMPLE_BANKS = (
    "P3>0.0 T1 T1 P3>0.0 T1 P3>0.0 T0 T1 T1 T0 T1 T0 T0 T1 T0 T0 T1 P3>0.0 T1 T1",
    "T0 T1 T0 T1 T0 T0 T0 P4>0.2 T1 P4>0.2 T0 T1 P4>0.2 T0 T1 P4>0.2 T0 T1 T1 T0",
    "T1 T0 T0 T0 T1 T0 T0 T1 P5>0.0 T1 T0 P5>0.0 T1 T1 T0 P5>0.0 T1 T0 T1 P5>0.0",
    "T1 T0 P6>0.0 P6>0.0 T0 T0 T1 T0 T0 T1 T0 P6>0.0 T1 T0 T1 T0 T1 T0 T0 P6>0.0",
)
EXAMPLE_EGRESSES = (
    "T2.17.0 P1 P2 T1.6.0 P3 T3.7.0 P1 P3 T1.10.0 P3 P1 P1 P0 P0 P0 P3 P2 P2 P0 P2",
    "T1.2.0 T1.14.1 T0.1.1 T0.9.0 T1.8.1 T2.9.1 T2.12.1 T1.0.0 T3.16.1 T2.16.1 T3.14.1 T2.7.1 T3.12.1 T0.7.1 "
    "T1.3.1 T1.11.1 T0.18.1 T0.11.0 T1.16.0 T3.13.0",
    "T3.0.1 T2.4.1 T1.1.1 T2.14.0 T3.5.0 T0.13.1 T0.12.0 T2.3.0 T3.17.0 T2.10.0 T0.6.0 T0.2.1 T2.2.0 T0.14.0 "
    "T2.0.1 T3.4.0 T1.18.1 T1.13.0 T2.1.0 T2.6.0",
    "T0.19.1 T3.1.0 T3.8.0 T2.13.1 T0.4.1 T1.5.0 T0.10.1 T3.10.0 T0.8.1 T0.15.0 T1.17.1 T3.18.0 T1.19.0 T1.4.0 "
    "T3.15.0 T3.6.1 T3.9.1 T2.5.0 T0.16.1 T2.18.1",
)


def typed_tables(banks, egresses, sets=None):
    """Tables from rows in the notation above, with "-" for an unused egress slot; sets gives the rows of set B."""
    tables = Tables()
    layouts = [((0, 1), banks, egresses)] if sets is None else [((0,), banks, egresses), ((1,), *sets)]
    for table_sets, bank_rows, egress_rows in layouts:
        for b, row in enumerate(bank_rows):
            for s, item in enumerate(row.split()):
                if item.startswith("P"):
                    client, queue = item[1:].split(">")
                    egress, traffic_class = queue.split(".")
                    tables.client(b, [s], int(client), int(egress), int(traffic_class), table_sets)
                    tables.quotas[b][int(client)] = 96
        for e, row in enumerate(egress_rows):
            for s, item in enumerate(row.split()):
                if item.startswith("P"):
                    tables.packet_slots(e, int(item[1:]), [s], table_sets)
                elif item.startswith("T"):
                    b, source, sub_bank = (int(field) for field in item[1:].split("."))
                    assert bank_rows[b].split()[source] == f"T{sub_bank}"
                    tables.connect(b, source, sub_bank, e, s, table_sets)
    return tables


def example_tables():
    return typed_tables(EXAMPLE_BANKS, EXAMPLE_EGRESSES)


def example_ingress(rng):
    ingress = Ingress()
    frames = {}
    for b, row in enumerate(EXAMPLE_BANKS):
        items = row.split()
        ingress.tdm(b, [s for s, item in enumerate(items) if item.startswith("T")])
        slots = [s for s, item in enumerate(items) if item.startswith("P")]
        frames[b] = [make_frame_of_blocks(rng.randint(10, 191), rng) for _ in range(60)]
        ingress.client(b, slots, Client(frames[b], delay=len(slots)))
    return ingress, frames


def test_example_full_load_keeps_the_rules():
    tables = example_tables()
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))


def test_random_full_load_underruns_only_with_the_entry_scheme():
    for scheme, underruns in ((ENTRY_SCHEME, 5), ({}, 0)):
        _, arrangement = random_full_load(10009, RULES, rounds=600)
        switch = Switch(**scheme)
        arrangement.tables.apply(switch)
        result = switch.run(600 * ROUND, arrangement.ingress)
        assert counter(result, "controller.UNDERRUNS") == underruns


def test_example_full_load_runs_clean():
    tables = example_tables()
    ingress, frames = example_ingress(seeded(11))
    result = run(tables, ingress, 400)
    assert counter(result, "controller.UNDERRUNS") == 0
    assert sum(sum(reasons.values()) for reasons in result.abort_reasons) == 0
    for b in range(4):
        sent = result.frames[(0, b)]
        assert len(sent) >= 8 and all(f.status == "ok" for f in sent)
        assert [f.blocks for f in sent] == [tuple(frame) for frame in frames[b][:len(sent)]]
    assert max(result.ahead_peak) <= RING_ENTRIES


def test_packet_lanes_of_their_own_feed_a_stream_that_tdm_lanes_would_starve():
    """Bank 1 is read twice in every position where egress 0 has one TDM slot, and is free only where egress 0
    sends two TDM blocks, so with egress lanes shared with TDM its stream to egress 0 is never read."""
    rng = seeded(21)
    tables = Tables()
    ingress = Ingress()
    doubles = [p for p in range(POSITIONS) if VALID[p] == 3]
    singles = [p for p in range(POSITIONS) if VALID[p] == 1]
    egress_tdm = [FIRST_SLOT[p] + j for p in doubles for j in range(2)]
    packet = [FIRST_SLOT[p] for p in singles]
    bank_tdm = [s for s in range(SLOTS) if s not in (0, 2, 3, 5)]
    sources = iter(bank_tdm)
    for p in singles:
        for e, sub_bank in ((1, 0), (2, 1)):
            tables.connect(1, next(sources), sub_bank, e, FIRST_SLOT[p])
    for n, s in enumerate(egress_tdm):
        tables.connect(0, s, n & 1, 0, s)
    ingress.tdm(0, egress_tdm)
    ingress.tdm(1, bank_tdm)
    tables.client(1, [0, 2, 3, 5], 0, 0, 0)
    tables.packet_slots(0, 1, packet[:4])
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))
    frames = [make_frame(1518, rng) for _ in range(2)]
    for options, sent in ((ENTRY_SCHEME, 0), ({}, 2)):
        ingress.client(1, [0, 2, 3, 5], Client(frames, delay=8))
        result = run(tables, ingress, 150, **options)
        assert counter(result, "controller.FRAMES_SENT") == sent
        assert counter(result, "controller.UNDERRUNS") == 0
    assert counter(result, "controller.PACKET_BLOCKS[0]") == 2 * len(frames[0])
    assert [f.blocks for f in result.frames[(0, 1)]] == [tuple(frame) for frame in frames]


def typed_ingress(banks, rng, rounds, sizes, delays):
    """TDM on every T slot, and every client sending frames of the block counts sizes[(bank, client)] in turn."""
    ingress = Ingress()
    frames = {}
    for b, row in enumerate(banks):
        items = row.split()
        ingress.tdm(b, [s for s, item in enumerate(items) if item.startswith("T")])
        for (bank, client), counts in sizes.items():
            if bank == b:
                slots = [s for s, item in enumerate(items) if item.startswith(f"P{client}>")]
                count = len(slots) * rounds // 10 + 8
                frames[(b, client)] = [make_frame_of_blocks(counts[n % len(counts)], rng) for n in range(count)]
                ingress.client(b, slots, Client(frames[(b, client)], delay=delays[(b, client)]))
    return ingress, frames


def losses(result):
    return counter(result, "controller.UNDERRUNS"), sum(sum(reasons.values()) for reasons in result.abort_reasons)


# two 10-slot streams of 11-block frames to egress 0, bank 1 in the first half of the round and bank 0 in the second
ELEVEN_BANKS = (
    "T0 T1 T0 T0 T1 T1 T1 T0 T0 T0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0",
    "T0 T1 T0 T0 T1 T0 T0 T1 T1 T0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0",
    "T0 T1 T0 T1 T0 T0 T0 T1 T1 T0 T1 T0 T0 T1 T0 T0 T0 T1 T0 T1",
    "T0 T1 T0 T0 T1 T0 T1 T0 T1 T0 T0 T1 T0 T1 T0 T1 T0 T1 T1 T0",
)
ELEVEN_EGRESSES = (
    "P1 P1 P1 P1 P1 P1 P1 P1 P1 P1 P0 P0 P0 P0 P0 P0 P0 P0 P0 P0",
    "T2.13.1 T3.0.0 T3.12.0 T3.14.0 T2.0.0 T3.4.1 T2.7.1 T3.2.0 T3.7.0 T2.16.0 T3.13.1 T1.1.1 T2.18.0 T0.0.0 "
    "T0.6.1 T3.10.0 T2.1.1 T1.0.0 T2.5.0 T2.2.0",
    "T1.6.0 T3.17.1 T2.4.0 T3.15.1 T1.5.0 T1.4.1 T0.1.1 T3.8.1 T3.1.1 T1.7.1 T3.3.0 T0.4.1 T3.16.0 T1.9.0 "
    "T2.6.0 T2.14.0 T0.5.1 T3.18.1 T1.3.0 T3.11.1",
    "T1.8.1 T2.9.0 T2.17.1 T0.2.0 T2.3.1 T1.2.0 T2.12.0 T0.8.0 T2.15.0 T3.5.0 T0.9.0 T2.11.0 T2.19.1 T2.8.1 "
    "T3.19.0 T3.6.1 T0.3.0 T3.9.0 T0.7.0 T2.10.1",
)
ELEVEN_SIZES = {(0, 0): (11,), (1, 1): (11,)}
ELEVEN_DELAYS = {(0, 0): 13, (1, 1): 15}


def test_ten_slots_in_seven_cycles_keep_their_frames_across_frame_starts():
    """Stream (0, 1) takes 10 blocks in 7 cycles from a bank it reads about one block a cycle. With two packet lanes
    an egress and reads granted in the cycle their keys are formed, a ring of 10 holds too little at the start of
    those slots when the next frame was chosen just before the last read of the one before, and its block 8 misses
    T - 1. Rings written from their own bank's lanes keep this load with 10 entries as well, so the first part
    shows what the egress lanes cost and the second checks the defaults."""
    tables = typed_tables(ELEVEN_BANKS, ELEVEN_EGRESSES)
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))
    ingress, _ = typed_ingress(ELEVEN_BANKS, seeded(1), 300, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 300, ring_entries=10, arbitration="lanes", packet_lanes="own")
    assert losses(result)[0] >= 1
    assert any(f.status == "underrun" for f in result.frames[(0, 1)])

    ingress, frames = typed_ingress(ELEVEN_BANKS, seeded(1), 300, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 300)
    assert losses(result) == (0, 0)
    for b in (0, 1):
        sent = result.frames[(0, b)]
        assert len(sent) >= 200
        assert [f.blocks for f in sent] == [tuple(frame) for frame in frames[(b, b)][:len(sent)]]


SWITCH_BANKS = (
    "T0 T1 T0 T0 T1 T1 T0 T1 T0 T0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0 P0>0.0",
    "T0 T1 T0 T0 T1 T0 T0 T1 T0 T0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0 P1>0.0",
    "T0 T1 T0 T0 T1 T0 T1 T0 T0 T0 T1 T0 T0 T0 T1 T1 T0 T1 T1 T1",
    "T0 T1 T0 T1 T0 T0 T0 T1 T0 T0 T0 T1 T1 T1 T0 T1 T1 T0 T1 T1",
)
SWITCH_EGRESSES = (
    "P1 P1 P1 P1 P1 P1 P1 P1 P1 P1 P0 P0 P0 P0 P0 P0 P0 P0 P0 P0",
    "T0.0.0 T3.13.1 T3.6.0 T1.5.0 T2.4.1 T3.9.0 T3.18.1 T1.2.0 T1.9.0 T2.3.0 T2.5.0 T2.15.1 T2.12.0 T3.5.0 "
    "T3.15.1 T2.17.1 T3.11.1 T3.17.0 T2.18.1 T2.13.0",
    "T1.4.1 T2.1.1 T2.8.0 T2.11.0 T3.7.1 T3.12.1 T2.19.1 T2.2.0 T3.4.0 T3.0.0 T0.6.0 T1.7.1 T0.2.0 T2.10.1 "
    "T0.8.0 T3.2.0 T1.6.0 T2.16.0 T2.9.0 T3.16.1",
    "T0.7.1 T3.8.0 T3.19.1 T3.10.0 T0.9.0 T2.14.1 T0.3.0 T3.14.0 T3.1.1 T3.3.1 T1.0.0 T0.1.1 T0.5.1 T1.3.0 "
    "T2.7.0 T2.0.0 T1.1.1 T2.6.1 T1.8.0 T0.4.1",
)


def test_switch_that_moves_a_stream_half_a_round_earlier():
    """Set A gives egress 0 slots 0 to 9 to bank 1 and set B slots 10 to 19, so a switch from B to A gives stream
    (0, 1) 20 slots in 14 cycles. With a ring of 10 it underruns, though each set alone keeps its frames."""
    set_b = ("P0 " * 10 + "P1 " * 10).split()
    tables = typed_tables(SWITCH_BANKS, (" ".join(set_b),) + SWITCH_EGRESSES[1:], (SWITCH_BANKS, SWITCH_EGRESSES))
    for table_set in range(2):
        assert not failed(check_rules(tables.slot_maps[table_set], tables.owners[table_set], tables.quotas))
    events = [switch_event(ROUND * k) for k in range(3, 300, 4)]
    ingress, _ = typed_ingress(SWITCH_BANKS, seeded(1), 300, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 300, events, ring_entries=10)
    assert losses(result)[0] >= 1

    ingress, frames = typed_ingress(SWITCH_BANKS, seeded(1), 300, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 300, events)
    assert losses(result) == (0, 0)
    for b in (0, 1):
        sent = result.frames[(0, b)]
        assert len(sent) >= 200 and all(f.status == "ok" for f in sent)


def test_switch_every_twenty_rounds_that_moves_a_stream_half_a_round():
    """The load of 11-block frames with its two streams swapped between the halves of egress 0 every 20 rounds, the
    least that the rules allow: around each switch from B to A stream (0, 1) has 20 slots in 14 cycles, while its
    clients send at the slot rate. With two packet lanes an egress, stream (0, 0) takes lanes that stream (0, 1)
    needs, and in round 105 the last block of an 11-block frame of (0, 1) misses T - 1. Its ring written from its
    own bank's lanes, no read of it waits for the other stream, and it keeps every frame for 600 rounds."""
    set_b = " ".join(["P0"] * 10 + ["P1"] * 10)
    tables = typed_tables(ELEVEN_BANKS, ELEVEN_EGRESSES, (ELEVEN_BANKS, (set_b,) + ELEVEN_EGRESSES[1:]))
    for table_set in range(2):
        assert not failed(check_rules(tables.slot_maps[table_set], tables.owners[table_set], tables.quotas))
    events = [switch_event(ROUND * k) for k in range(3, 600, 20)]
    ingress, _ = typed_ingress(ELEVEN_BANKS, seeded(1), 600, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 600, events, packet_lanes="own")
    assert losses(result) == (1, 0)
    assert [f.end_cycle // ROUND for f in result.frames[(0, 1)] if f.status != "ok"] == [105]

    ingress, frames = typed_ingress(ELEVEN_BANKS, seeded(1), 600, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 600, events)
    assert losses(result) == (0, 0)
    for b in (0, 1):
        sent = result.frames[(0, b)]
        assert len(sent) >= 400
        assert [f.blocks for f in sent] == [tuple(frame) for frame in frames[(b, b)][:len(sent)]]


def test_block_taken_before_the_rest_of_its_cell_is_read_leaves_its_key_unused():
    """Two packet lanes an egress, rings of 10 and switches every 10 rounds: in round 144 a slot of stream (0, 1)
    has taken block 0 of the head cell before block 1 is read, and the stream has no slot in the next 14 cycles.
    The key formed for block 0 then points before the ring and is never used."""
    set_b = " ".join(["P0"] * 10 + ["P1"] * 10)
    tables = typed_tables(ELEVEN_BANKS, ELEVEN_EGRESSES, (ELEVEN_BANKS, (set_b,) + ELEVEN_EGRESSES[1:]))
    events = [switch_event(ROUND * k) for k in range(3, 150, 10)]
    ingress, _ = typed_ingress(ELEVEN_BANKS, seeded(1), 150, ELEVEN_SIZES, ELEVEN_DELAYS)
    result = run(tables, ingress, 150, events, packet_lanes="own", ring_entries=10)
    assert losses(result)[0] >= 1


# a full load whose stream (0, 2) has 6 slots from a bank read 9 times on sub-bank 0, while egress 0 also takes 12
# slots from several clients of bank 0 that share a queue
CROWDED_BANKS = (
    "P3>0.2 P1>2.2 P1>2.2 P3>0.2 P3>0.2 T0 P3>0.2 P1>2.2 T0 P0>0.2 P2>0.2 P3>0.2 T1 T0 P2>0.2 P2>0.2 P1>2.2 P3>0.2 "
    "P3>0.2 P2>0.2",
    "T0 T1 T0 T0 T1 T0 P0>3.2 P1>1.0 P1>1.0 P0>3.2 T0 P0>3.2 P0>3.2 P0>3.2 P0>3.2 P0>3.2 T1 T0 P1>1.0 T0",
    "P1>0.0 T0 T0 T0 T1 P0>0.2 T0 T1 T0 T0 T0 T1 T1 T0 T1 P1>0.0 P1>0.0 P1>0.0 T0 P0>0.2",
    "P0>2.2 T0 T0 T0 T1 T0 T0 T1 T0 P2>2.1 T1 T0 P1>0.0 T0 T1 P3>0.2 T0 T1 T1 T0",
)
CROWDED_EGRESSES = (
    "P0 P0 P2 P0 P2 P0 P2 P2 P0 P0 P0 P0 P2 P0 P3 P2 P0 P0 P0 P3",
    "T2.2.0 T2.4.1 T2.10.0 P1 T1.2.0 T1.3.0 T3.8.0 P1 T3.4.1 T3.1.0 T2.13.0 T1.10.0 P1 T2.11.1 T1.17.0 T3.16.0 "
    "T3.10.1 T1.19.0 T2.9.0 T0.8.0",
    "T3.3.0 T0.13.0 T2.12.1 P3 T3.11.0 T2.18.0 P0 P0 T3.13.0 T2.7.1 T0.12.1 T0.5.0 T2.3.0 P0 T1.1.1 T1.0.0 T3.19.0 "
    "P0 T1.16.1 P3",
    "T3.18.1 T1.4.1 P1 T2.1.0 T3.7.1 P1 T3.14.1 T1.5.0 P1 P1 T3.5.0 T2.14.1 T3.6.0 P1 T3.2.0 T3.17.1 T2.8.0 P1 P1 "
    "T2.6.0",
)
CROWDED_SIZES = {(0, 0): (119, 11), (0, 1): (10, 12, 11, 10, 12, 17), (0, 2): (10, 64, 17, 11, 64, 64), (0, 3): (87,),
                 (1, 0): (191, 11, 191, 11, 11, 191), (1, 1): (10, 11), (2, 0): (187, 11), (2, 1): (183, 11),
                 (3, 0): (86, 11, 86, 11, 11, 86), (3, 1): (108, 108, 108, 10, 108, 108), (3, 2): (110,),
                 (3, 3): (75, 11, 75, 11, 11, 75)}
CROWDED_DELAYS = {(0, 0): 1, (0, 1): 14, (0, 2): 14, (0, 3): 9, (1, 0): 12, (1, 1): 13, (2, 0): 8, (2, 1): 5,
                  (3, 0): 12, (3, 1): 12, (3, 2): 9, (3, 3): 8}


def test_stream_that_reads_one_sub_bank_while_its_egress_serves_earlier_deadlines():
    """With two packet lanes an egress and a ring of 10, stream (0, 2) stays 4 to 5 deep through a 183-block frame,
    and at the next frame start egress 0's packet lanes go to stream (0, 0) in the one cycle where bank 2 sub-bank 1
    is free. With rings written from their own bank's lanes no egress refuses a read, and rings of 10 keep this load
    as well, so the first part shows what the egress lanes cost and the second checks the defaults."""
    tables = typed_tables(CROWDED_BANKS, CROWDED_EGRESSES)
    longest = [{}, {}, {}, {}]
    for (b, client), counts in CROWDED_SIZES.items():
        longest[b][client] = tables.quotas[b][client] = (max(counts) + 1) // 2
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, 8, longest))
    ingress, _ = typed_ingress(CROWDED_BANKS, seeded(2), 300, CROWDED_SIZES, CROWDED_DELAYS)
    result = run(tables, ingress, 300, ring_entries=10, packet_lanes="own")
    assert losses(result)[0] >= 1
    assert any(f.status == "underrun" for f in result.frames[(0, 2)])

    ingress, frames = typed_ingress(CROWDED_BANKS, seeded(2), 300, CROWDED_SIZES, CROWDED_DELAYS)
    result = run(tables, ingress, 300)
    assert losses(result) == (0, 0)
    assert all(f.status == "ok" for sent in result.frames.values() for f in sent)


# a load climbed toward small read slack: stream (0, 0) has 7 slots in 5 cycles from bank 0, whose bank read walk
# gives 8 blocks a round, with 191-block frames between 11-block ones, and stream (0, 1) 9 slots from bank 1
CLIMBED_BANKS = (
    "P0>0.0 P0>0.0 P0>0.0 T0 T1 T0 T0 T1 T0 T1 T1 T0 T0 T0 T1 P0>0.0 T0 P0>0.0 P0>0.0 P0>0.0",
    "P0>0.1 T0 P0>0.1 T0 T1 T0 T1 T0 T0 T1 T0 T1 P0>0.1 T1 P0>0.1 P0>0.1 P0>0.1 P0>0.1 P0>0.1 P0>0.1",
    "P0>1.1 T0 T1 T0 T1 T1 T0 T1 T0 T0 P0>1.1 P0>1.1 T1 P0>1.1 T0 T0 P0>1.1 T0 P0>1.1 P0>1.1",
    "T0 T1 T0 T0 T1 T0 T1 T0 T1 T1 T0 T1 T1 T0 T1 T0 P0>1.2 T0 T0 T0",
)
CLIMBED_EGRESSES = (
    "P0 P0 P0 P0 P0 P0 P0 P1 P1 P1 T3.1.1 T3.13.0 T2.15.0 T0.6.0 P1 P1 P1 P1 P1 P1",
    "P2 T0.11.0 T0.4.1 P2 T2.4.1 T2.2.1 P3 T1.4.1 P2 T2.6.0 P2 P2 T1.10.0 P2 T0.14.1 T2.3.0 P2 T3.17.0 T2.8.0 "
    "T3.15.0",
    "T1.7.0 T0.7.1 T1.5.0 T3.3.0 T3.9.1 T3.5.0 T2.9.0 T0.9.1 T3.10.0 T0.12.0 T0.16.0 T2.17.0 T1.11.1 T1.9.1 "
    "T3.2.0 T0.3.0 T1.1.0 T0.8.0 T3.8.1 T3.11.1",
    "T2.5.1 T3.19.0 T2.14.0 T2.1.0 T0.10.1 T3.6.1 T0.5.0 T3.7.0 T3.12.1 T3.18.0 T1.13.1 T1.8.0 T0.13.0 T3.4.1 "
    "T1.3.0 T2.12.1 T1.6.1 T3.14.1 T3.0.0 T2.7.1",
)
CLIMBED_SIZES = {(0, 0): (11, 11, 191), (1, 0): (10, 11), (2, 0): (10, 11), (3, 0): (191,)}
CLIMBED_DELAYS = {(0, 0): 11, (1, 0): 10, (2, 0): 18, (3, 0): 3}


def test_stream_whose_egress_lanes_go_to_another_stream_keeps_its_frames_with_bank_lanes():
    """With two packet lanes an egress, egress 0 refuses the lane winners of stream (0, 0) in cycles where its lanes
    go to stream (0, 1), of earlier deadline, and from round 61 on (0, 0) underruns in the 11-block frames that
    follow a 191-block one. Its ring written from its own bank's lanes takes every read that its bank's lanes
    grant it, and no frame is lost."""
    tables = typed_tables(CLIMBED_BANKS, CLIMBED_EGRESSES)
    longest = [{0: 96} for _ in range(4)]
    assert not failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, 8, longest))
    ingress, _ = typed_ingress(CLIMBED_BANKS, seeded(3), 300, CLIMBED_SIZES, CLIMBED_DELAYS)
    result = run(tables, ingress, 300, packet_lanes="own")
    assert losses(result)[0] >= 10
    lost = [f for f in result.frames[(0, 0)] if f.status != "ok"]
    assert len(lost) == losses(result)[0] and min(f.end_cycle // ROUND for f in lost) == 61

    ingress, frames = typed_ingress(CLIMBED_BANKS, seeded(3), 300, CLIMBED_SIZES, CLIMBED_DELAYS)
    result = run(tables, ingress, 300)
    assert losses(result) == (0, 0)
    for b in range(3):
        sent = result.frames[(b // 2, b)]
        assert len(sent) >= 20
        assert [f.blocks for f in sent] == [tuple(frame) for frame in frames[(b, 0)][:len(sent)]]


def single_bank_choice(tdm_reads, due, rules=RULES):
    """Sub-bank choice of a bank whose TDM slot s is read at egress position tdm_reads[s] and whose other slots are
    packet slots, with its stream slots at the positions due."""
    packet = [s for s in range(SLOTS) if s not in tdm_reads]
    return SubBankChoice(sorted(tdm_reads), list(tdm_reads.items()), packet, due, rules)


def test_every_bank_with_seven_tdm_and_thirteen_packet_slots_is_provisioned():
    """Layouts that no sub-bank choice provisioned under walk margins of 2 blocks: a bank whose TDM slots write
    every even position and are read in the same slots of an egress that takes its other slots, and three found by
    a search over single-bank layouts."""
    even = (1, 3, 6, 9, 12, 15, 18)
    layouts = (
        ({s: SLOT_POSITION[s] for s in even}, [SLOT_POSITION[s] for s in range(SLOTS) if s not in even]),
        ({18: 13, 17: 9, 0: 3, 9: 7, 10: 1, 19: 5, 15: 11}, [13, 0, 4, 10, 8, 9, 3, 8, 2, 5, 4, 12, 8]),
        ({3: 1, 1: 10, 12: 6, 9: 5, 6: 2, 15: 1, 18: 10}, [7, 3, 7, 7, 0, 8, 1, 9, 11, 4, 8, 13, 9]),
        ({14: 1, 17: 8, 10: 2, 5: 12, 19: 6, 8: 3, 2: 3}, [4, 1, 5, 6, 3, 1, 6, 12, 3, 2, 10, 0, 10]),
    )
    for reads, due in layouts:
        assert single_bank_choice(reads, due).choose(seeded(1)) is not None
        assert single_bank_choice(reads, due, dict(RULES, walk=2, cells=2)).choose(seeded(1)) is None


def test_assignment_conditions_are_reported():
    """Three reads of bank 0 in position 0 and one ingress slot read twice have no provisioning, and three clients
    of 1,518-byte frames in one bank need more cells than any quota can keep."""
    tables = Tables()
    for e, source in ((0, 0), (1, 1), (2, 2), (3, 0)):
        tables.connect(0, source, e & 1, e, 0)
    problems = failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas))
    assert any(p.startswith("at most two reads of a bank in a position") for p in problems)
    assert any(p.startswith("an ingress TDM slot has one reader") for p in problems)

    tables = Tables()
    for client, slots in enumerate(([0, 1, 2, 3, 4, 5, 6], [7, 8, 9, 10, 11, 12, 13], [14, 15, 16, 17, 18, 19])):
        tables.client(0, slots, client, 0, 0)
        tables.packet_slots(0, 0, slots)
        tables.quotas[0][client] = 64
    longest = [{0: 96, 1: 96, 2: 96}, {}, {}, {}]
    problems = failed(check_rules(tables.slot_maps[0], tables.owners[0], tables.quotas, 8, longest))
    assert any(p.startswith("longest frames of a bank: bank 0: 288") for p in problems)
    assert any(p.startswith("quotas cover the longest frames") for p in problems)
