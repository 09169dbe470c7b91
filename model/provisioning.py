"""The provisioning rules of the specification, evaluated on one table set."""

from fxs_model import (BANKS, EGRESSES, ENTRY_PACKET, ENTRY_TDM, FIRST_SLOT, POSITIONS, SLOT_POSITION, SLOTS,
                       SUB_BANKS, VALID, decode_owner, decode_slot_entry)

LONGEST_FRAME_CELLS = 96
QUOTA_CELLS = 192

# window lengths and margins of the read and lower-cell write rules, and the margin of the stream walk
RULES = {"read": (8, 1), "write": (6, 1), "walk": 1}


def ceil_half(value):
    return (value + 1) // 2


def window(values, start, length):
    return sum(values[(start + n) % POSITIONS] for n in range(length))


def read_profile(owners):
    """TDM reads per bank, sub-bank and position, and packet blocks due per bank and position.

    A packet slot at position p must be read by the cycle of position p - 1, so its block is due there.
    """
    reads = [[[0] * POSITIONS for _ in range(SUB_BANKS)] for _ in range(BANKS)]
    due = [[0] * POSITIONS for _ in range(BANKS)]
    for e in range(EGRESSES):
        for s in range(SLOTS):
            kind, bank, _, sub_bank = decode_owner(owners[e][s])
            position = SLOT_POSITION[s]
            if kind == ENTRY_TDM:
                reads[bank][sub_bank][position] += 1
            elif kind == ENTRY_PACKET:
                due[bank][(position - 1) % POSITIONS] += 1
    return reads, due


def write_profile(slot_map, classes=8):
    """Positions with a TDM write per bank and lower macro, and packet slots per bank and position."""
    busy = [[[0] * POSITIONS for _ in range(SUB_BANKS)] for _ in range(BANKS)]
    arriving = [[0] * POSITIONS for _ in range(BANKS)]
    for b in range(BANKS):
        for s in range(SLOTS):
            kind, sub_bank, _, _, _ = decode_slot_entry(slot_map[b][s], classes)
            position = SLOT_POSITION[s]
            if kind == ENTRY_TDM:
                busy[b][sub_bank][position] = 1
            elif kind == ENTRY_PACKET:
                arriving[b][position] += 1
    return busy, arriving


def egress_lanes(owners, egress):
    """Egress lanes left for packet blocks at each position: two less the egress's TDM slots there."""
    lanes = [2] * POSITIONS
    for s in range(SLOTS):
        if decode_owner(owners[egress][s])[0] == ENTRY_TDM:
            lanes[SLOT_POSITION[s]] -= 1
    return lanes


def stream_walk(free, lanes, rounds=3):
    """Fewest blocks a lone stream reads in one round, from either starting sub-bank.

    The walk takes the next block wherever its sub-bank is free of TDM reads and the egress has a lane left,
    and both blocks of a cell where both sub-banks are free and two lanes are left.
    """
    fewest = None
    for parity in range(SUB_BANKS):
        count = 0
        for turn in range(rounds * POSITIONS):
            if turn == (rounds - 1) * POSITIONS:
                count = 0
            p = turn % POSITIONS
            if lanes[p] >= 2 and parity == 0 and free[0][p] and free[1][p]:
                count += 2
            elif lanes[p] >= 1 and free[parity][p]:
                count += 1
                parity ^= 1
        fewest = count if fewest is None else min(fewest, count)
    return fewest


def read_excess(reads, due, length, margin):
    """Worst window of one bank and sub-bank: TDM reads + ceil(due / 2) + margin - length (0 or less keeps)."""
    return max(window(reads, a, length) + ceil_half(window(due, a, length)) + margin - length
               for a in range(POSITIONS))


def write_excess(busy, arriving, length, margin):
    """Worst window of one bank and lower macro: ceil(arriving / 2) + margin - free positions."""
    return max(ceil_half(window(arriving, a, length)) + margin - (length - window(busy, a, length))
               for a in range(POSITIONS))


def check_rules(slot_map, owners, quotas, classes=8, longest_cells=None, rules=RULES):
    """Return a list of (rule, passed, detail); slot_map[bank][slot], owners[egress][slot], quotas[bank][client].

    longest_cells[bank][client] gives the cells of the longest frame each client sends (default 96).
    """
    findings = []
    entries = [[decode_slot_entry(slot_map[b][s], classes) for s in range(SLOTS)] for b in range(BANKS)]
    owned = [[decode_owner(owners[e][s]) for s in range(SLOTS)] for e in range(EGRESSES)]

    # client consistency
    for b in range(BANKS):
        queues = {}
        for s in range(SLOTS):
            kind, _, client, egress, traffic_class = entries[b][s]
            if kind == ENTRY_PACKET:
                queues.setdefault(client, set()).add((egress, traffic_class))
        bad = sorted(client for client, named in queues.items() if len(named) > 1)
        findings.append(("client slots name one queue", not bad, f"bank {b}: clients {bad or 'none'} differ"))

    # tdm write sub-banks
    for b in range(BANKS):
        clashes = []
        for position in range(POSITIONS):
            if VALID[position] != 3:
                continue
            first = entries[b][FIRST_SLOT[position]]
            second = entries[b][FIRST_SLOT[position] + 1]
            if first[0] == ENTRY_TDM and second[0] == ENTRY_TDM and first[1] == second[1]:
                clashes.append(position)
        findings.append(("TDM writes of a word differ in sub-bank", not clashes,
                         f"bank {b}: positions {clashes or 'none'}"))

    # tdm read conflicts
    clashes = []
    for position in range(POSITIONS):
        seen = set()
        for e in range(EGRESSES):
            for j in range(2 if VALID[position] == 3 else 1):
                kind, bank, _, sub_bank = owned[e][FIRST_SLOT[position] + j]
                if kind == ENTRY_TDM:
                    if (bank, sub_bank) in seen:
                        clashes.append(position)
                    seen.add((bank, sub_bank))
    findings.append(("TDM reads of a position differ in sub-bank", not clashes,
                     f"positions {sorted(set(clashes)) or 'none'}"))

    # read windows
    length, margin = rules["read"]
    reads, due = read_profile(owners)
    for b in range(BANKS):
        for k in range(SUB_BANKS):
            excess = read_excess(reads[b][k], due[b], length, margin)
            findings.append((f"reads in every {length} positions", excess <= 0,
                             f"bank {b} sub-bank {k}: worst window over by {excess}"))

    # stream walks
    for e in range(EGRESSES):
        lanes = egress_lanes(owners, e)
        for b in range(BANKS):
            slots = sum(1 for s in range(SLOTS) if owned[e][s][0] == ENTRY_PACKET and owned[e][s][1] == b)
            if not slots:
                continue
            free = [[int(reads[b][k][p] == 0) for p in range(POSITIONS)] for k in range(SUB_BANKS)]
            blocks = stream_walk(free, lanes)
            findings.append(("stream read walk", blocks >= slots + rules["walk"],
                             f"egress {e} bank {b}: {blocks} blocks a round for {slots} slots"))

    # lower-cell write windows
    length, margin = rules["write"]
    busy, arriving = write_profile(slot_map, classes)
    for b in range(BANKS):
        if not any(arriving[b]):
            continue
        for k in range(SUB_BANKS):
            excess = write_excess(busy[b][k], arriving[b], length, margin)
            findings.append((f"lower-cell writes in every {length} positions", excess <= 0,
                             f"bank {b} sub-bank {k}: worst window short by {excess}"))

    # stream rate
    for b in range(BANKS):
        for e in range(EGRESSES):
            client_slots = sum(1 for s in range(SLOTS) if entries[b][s][0] == ENTRY_PACKET and entries[b][s][3] == e)
            egress_slots = sum(1 for s in range(SLOTS) if owned[e][s][0] == ENTRY_PACKET and owned[e][s][1] == b)
            if client_slots or egress_slots:
                findings.append(("stream drains its clients", egress_slots >= client_slots,
                                 f"bank {b} egress {e}: {egress_slots} egress slots for {client_slots} client slots"))

    # quotas
    for b in range(BANKS):
        clients = sorted({entries[b][s][2] for s in range(SLOTS) if entries[b][s][0] == ENTRY_PACKET})
        longest = [longest_cells[b].get(c, LONGEST_FRAME_CELLS) if longest_cells else LONGEST_FRAME_CELLS
                   for c in clients]
        held = [min(quotas[b][c], cells) for c, cells in zip(clients, longest)]
        findings.append(("quotas", sum(held) <= QUOTA_CELLS,
                         f"bank {b}: clients {clients} hold {held}, sum {sum(held)} of {QUOTA_CELLS}"))
    return findings


def legal(findings):
    return all(passed for _, passed, _ in findings)


def failed(findings):
    return [f"{rule}: {detail}" for rule, passed, detail in findings if not passed]
