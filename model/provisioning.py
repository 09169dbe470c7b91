"""The provisioning rules of the specification, evaluated on one table set, and software's choice of sub-banks."""

from fxs_model import (BANKS, EGRESSES, ENTRY_PACKET, ENTRY_TDM, FIRST_SLOT, POSITIONS, SLOT_POSITION, SLOTS,
                       SUB_BANKS, VALID, decode_owner, decode_slot_entry)

LONGEST_FRAME_CELLS = 96
QUOTA_CELLS = 192

# window lengths and margins of the read and lower-cell write rules, and the margins of the bank read walk and the
# lower-cell write walk, both in blocks a round
RULES = {"read": (14, 2), "write": (14, 2), "walk": 1, "cells": 1}


def word_slots(position):
    first = FIRST_SLOT[position]
    return [first, first + 1] if VALID[position] == 3 else [first]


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


def bank_walk(free, rounds=3):
    """Fewest blocks a round that one stream reads from a bank, from any state of its head cell.

    The stream reads either block of its head cell first, both in one cycle where both sub-banks are free, and
    the next cell only from the cycle after the read that completes a cell.
    """
    fewest = None
    for start in (None, 0, 1):
        need = start
        count = 0
        for turn in range(rounds * POSITIONS):
            if turn == (rounds - 1) * POSITIONS:
                count = 0
            p = turn % POSITIONS
            if need is None:
                if free[0][p] and free[1][p]:
                    count += 2
                elif free[0][p] or free[1][p]:
                    count += 1
                    need = 1 if free[0][p] else 0
            elif free[need][p]:
                count += 1
                need = None
        fewest = count if fewest is None else min(fewest, count)
    return fewest


def cell_walk(busy, rounds=3):
    """Fewest lower cells a round written with the cell queue never empty; busy[k][p] marks TDM writes to macro k."""
    fewest = None
    for start in ((False, False), (True, False), (False, True)):
        written = list(start)
        cells = 0
        for turn in range(rounds * POSITIONS):
            if turn == (rounds - 1) * POSITIONS:
                cells = 0
            p = turn % POSITIONS
            for k in range(SUB_BANKS):
                if not written[k] and not busy[k][p]:
                    written[k] = True
            if all(written):
                cells += 1
                written = [False, False]
        fewest = cells if fewest is None else min(fewest, cells)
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

    # reads of one bank in a position, and of one ingress slot
    crowded = []
    readers = {}
    for position in range(POSITIONS):
        count = [0] * BANKS
        for e in range(EGRESSES):
            for s in word_slots(position):
                kind, bank, source, _ = owned[e][s]
                if kind == ENTRY_TDM:
                    count[bank] += 1
                    readers.setdefault((bank, source), []).append((e, s))
        crowded += [(position, b) for b in range(BANKS) if count[b] > 2]
    findings.append(("at most two reads of a bank in a position", not crowded,
                     f"(position, bank) {crowded or 'none'}"))
    shared = sorted(key for key, slots in readers.items() if len(slots) > 1)
    findings.append(("an ingress TDM slot has one reader", not shared, f"(bank, slot) {shared or 'none'}"))

    # egress tdm slots name tdm slots on their sub-bank
    aliased = []
    for (bank, source), slots in sorted(readers.items()):
        kind, sub_bank, _, _, _ = entries[bank][source]
        for e, s in slots:
            if kind != ENTRY_TDM or owned[e][s][3] != sub_bank:
                aliased.append((e, s))
    findings.append(("TDM egress slots name TDM slots on their sub-bank", not aliased,
                     f"(egress, slot) {aliased or 'none'}"))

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

    # bank read walks
    for b in range(BANKS):
        slots = sum(1 for e in range(EGRESSES) for s in range(SLOTS)
                    if owned[e][s][0] == ENTRY_PACKET and owned[e][s][1] == b)
        if not slots:
            continue
        free = [[int(reads[b][k][p] == 0) for p in range(POSITIONS)] for k in range(SUB_BANKS)]
        blocks = bank_walk(free)
        findings.append(("bank read walk", blocks >= slots + rules["walk"],
                         f"bank {b}: {blocks} blocks a round for {slots} packet slots"))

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

    # lower-cell write walks
    for b in range(BANKS):
        if any(arriving[b]):
            cells = cell_walk(busy[b])
            findings.append(("lower-cell write walk", 2 * cells >= sum(arriving[b]) + rules["cells"],
                             f"bank {b}: {cells} cells a round for {sum(arriving[b])} packet slots"))

    # stream rate
    for b in range(BANKS):
        for e in range(EGRESSES):
            client_slots = sum(1 for s in range(SLOTS) if entries[b][s][0] == ENTRY_PACKET and entries[b][s][3] == e)
            egress_slots = sum(1 for s in range(SLOTS) if owned[e][s][0] == ENTRY_PACKET and owned[e][s][1] == b)
            if client_slots or egress_slots:
                findings.append(("stream drains its clients", egress_slots >= client_slots,
                                 f"bank {b} egress {e}: {egress_slots} egress slots for {client_slots} client slots"))

    # longest frames and quotas
    for b in range(BANKS):
        if longest_cells:
            total = sum(longest_cells[b].values())
            findings.append(("longest frames of a bank", total <= QUOTA_CELLS,
                             f"bank {b}: {total} of {QUOTA_CELLS} cells"))
        clients = sorted({entries[b][s][2] for s in range(SLOTS) if entries[b][s][0] == ENTRY_PACKET})
        longest = [longest_cells[b].get(c, LONGEST_FRAME_CELLS) if longest_cells else LONGEST_FRAME_CELLS
                   for c in clients]
        short = [c for c, cells in zip(clients, longest) if quotas[b][c] < cells]
        if longest_cells:
            findings.append(("quotas cover the longest frames", not short, f"bank {b}: clients {short or 'none'} short"))
        held = [min(quotas[b][c], cells) for c, cells in zip(clients, longest)]
        findings.append(("quotas", sum(held) <= QUOTA_CELLS,
                         f"bank {b}: clients {clients} hold {held}, sum {sum(held)} of {QUOTA_CELLS}"))
    return findings


# findings that depend only on the assignment of clients and connections to slots and on the frames sent, and not
# on software's choice of sub-banks and quotas
ASSIGNMENT_CONDITIONS = ("client slots name one queue", "at most two reads of a bank in a position",
                         "an ingress TDM slot has one reader", "stream drains its clients", "longest frames of a bank")


def legal(findings):
    return all(passed for _, passed, _ in findings)


def failed(findings):
    return [f"{rule}: {detail}" for rule, passed, detail in findings if not passed]


class SubBankChoice:
    """Software's choice of the TDM sub-banks of one bank, for a given assignment of slots.

    tdm_slots are the bank's ingress TDM slots, readers the (source slot, egress position) of every egress TDM slot
    that reads the bank, packet_slots its ingress packet slots and stream_positions the positions of the egress
    packet slots that name it. Two TDM slots of one word, and two reads of one position, must take different
    sub-banks, so the slots fall into chains of two colourings each.
    """

    def __init__(self, tdm_slots, readers, packet_slots, stream_positions, rules=RULES):
        self.rules = rules
        self.tdm_slots = sorted(tdm_slots)
        self.read_positions = {s: [] for s in self.tdm_slots}
        self.arriving = [0] * POSITIONS
        for s in packet_slots:
            self.arriving[SLOT_POSITION[s]] += 1
        self.packet_count = len(packet_slots)
        self.stream_slots = len(stream_positions)
        self.due = [0] * POSITIONS
        for position in stream_positions:
            self.due[(position - 1) % POSITIONS] += 1
        self.feasible = True
        neighbours = {s: [] for s in self.tdm_slots}
        by_position = {}
        for s, position in readers:
            self.read_positions[s].append(position)
            by_position.setdefault(position, []).append(s)
        for position, sources in by_position.items():
            if len(sources) > 2 or len(sources) == 2 and sources[0] == sources[1]:
                self.feasible = False
            elif len(sources) == 2:
                neighbours[sources[0]].append(sources[1])
                neighbours[sources[1]].append(sources[0])
        for position in range(POSITIONS):
            here = [s for s in word_slots(position) if s in neighbours]
            if len(here) == 2:
                neighbours[here[0]].append(here[1])
                neighbours[here[1]].append(here[0])
        self.chains = []
        colour = {}
        for root in self.tdm_slots:
            if root in colour:
                continue
            colour[root] = 0
            members = [root]
            for s in members:
                for t in neighbours[s]:
                    if t not in colour:
                        colour[t] = colour[s] ^ 1
                        members.append(t)
                    elif colour[t] == colour[s]:
                        self.feasible = False
            self.chains.append([(s, colour[s]) for s in members])

    def sub_banks(self, flips):
        return {s: parity ^ flip for flip, members in zip(flips, self.chains) for s, parity in members}

    def profiles(self, flips):
        reads = [[0] * POSITIONS for _ in range(SUB_BANKS)]
        busy = [[0] * POSITIONS for _ in range(SUB_BANKS)]
        for s, k in self.sub_banks(flips).items():
            for position in self.read_positions[s]:
                reads[k][position] += 1
            busy[k][SLOT_POSITION[s]] = 1
        return reads, busy

    def shortfall(self, flips, whole_round_only=False):
        """Sum of the amounts by which the rules are missed (0 keeps every rule)."""
        reads, busy = self.profiles(flips)
        rules = self.rules
        missed = 0
        for k in range(SUB_BANKS):
            missed += max(0, read_excess(reads[k], self.due, *rules["read"]))
            if self.packet_count:
                missed += max(0, write_excess(busy[k], self.arriving, *rules["write"]))
        if whole_round_only:
            return missed
        if self.stream_slots:
            free = [[int(reads[k][p] == 0) for p in range(POSITIONS)] for k in range(SUB_BANKS)]
            missed += max(0, self.stream_slots + rules["walk"] - bank_walk(free))
        if self.packet_count:
            missed += max(0, self.packet_count + rules["cells"] - 2 * cell_walk(busy))
        return missed

    def choose(self, rng, restarts=40, exhaustive=16):
        """Sub-banks that keep every rule, or None: hill climbing over chain flips from the first colouring and then
        from random ones, then every choice when the bank has few chains."""
        if not self.feasible:
            return None
        count = len(self.chains)
        for attempt in range(restarts):
            flips = [0] * count if attempt == 0 else [rng.randrange(2) for _ in range(count)]
            missed = self.shortfall(flips)
            while missed:
                best = None
                for n in range(count):
                    flips[n] ^= 1
                    trial = self.shortfall(flips)
                    flips[n] ^= 1
                    if trial < missed and (best is None or trial < best[0]):
                        best = (trial, n)
                if best is None:
                    break
                missed = best[0]
                flips[best[1]] ^= 1
            if not missed:
                return self.sub_banks(flips)
        if count <= exhaustive:
            for code in range(1 << count):
                flips = [code >> n & 1 for n in range(count)]
                if not self.shortfall(flips):
                    return self.sub_banks(flips)
        return None

    def whole_round_feasible(self):
        """Whether any colouring keeps the whole-round read and write rules, by the counts they depend on."""
        if not self.feasible:
            return False
        reachable = {(0, 0, 0, 0)}
        for members in self.chains:
            options = []
            for flip in range(2):
                counts = [0, 0, 0, 0]
                for s, parity in members:
                    k = parity ^ flip
                    counts[k] += len(self.read_positions[s])
                    counts[2 + k] += 1
                options.append(counts)
            reachable = {tuple(a + b for a, b in zip(state, option)) for state in reachable for option in options}
        length, margin = self.rules["read"]
        write_length, write_margin = self.rules["write"]
        for reads_0, reads_1, writes_0, writes_1 in reachable:
            if max(reads_0, reads_1) + ceil_half(self.stream_slots) + margin > length:
                continue
            # positions written on sub-bank k: every TDM slot writes its own position, and a word of two TDM
            # slots writes both sub-banks in one position
            if self.packet_count and POSITIONS - max(writes_0, writes_1) < ceil_half(self.packet_count) + write_margin:
                continue
            return True
        return False
