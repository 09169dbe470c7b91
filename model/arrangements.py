"""Random full 80-slot assignments, software's provisioning of them, and their tables and traffic."""

from fxs_model import (BANKS, EGRESSES, ENTRY_PACKET, ENTRY_TDM, POSITIONS, SLOT_POSITION, SLOTS, SUB_BANKS,
                       decode_owner, decode_slot_entry)
from provisioning import QUOTA_CELLS, RULES, SubBankChoice, ceil_half, window, word_slots
from traffic import Client, Ingress, Tables, make_frame, seeded

LONGEST_FRAME_BYTES = 1518


def frame_cells(frame_bytes):
    return (frame_bytes // 8 + 3) // 2


def pick_slots(rng, count, clustered):
    """count slots of the round, at random or as one run of consecutive slots."""
    if not clustered or count in (0, SLOTS):
        return sorted(rng.sample(range(SLOTS), count))
    start = rng.randrange(SLOTS)
    return sorted((start + n) % SLOTS for n in range(count))


def longest_frames(rng, clients):
    """Longest frame per client, so that the clients' longest frames fit the quota rule's 192 cells."""
    sizes = []
    left = QUOTA_CELLS
    for n in range(clients):
        share = left // (clients - n)
        if share >= frame_cells(LONGEST_FRAME_BYTES) and rng.random() < 0.6:
            size = LONGEST_FRAME_BYTES
        else:
            size = max(64, min(LONGEST_FRAME_BYTES, (2 * share - 3) * 8 - rng.randrange(0, 160)))
        while frame_cells(size) > share and size > 64:
            size -= 8
        sizes.append(size)
        left -= frame_cells(size)
    rng.shuffle(sizes)
    return sizes


def frame_sizes(rng, count, largest):
    """Frames of 64 bytes up to the client's longest, odd and even block counts among them."""
    sizes = [largest, 64, 65, 72]
    while len(sizes) < count:
        sizes.append(rng.choice([64, 65, 71, 72, 128, 256, 511, 512, 1024, largest, rng.randint(64, largest)]))
    rng.shuffle(sizes)
    return [min(size, largest) for size in sizes]


class Arrangement:
    def __init__(self, tables, ingress, offered, longest_cells, description):
        self.tables = tables
        self.ingress = ingress
        self.offered = offered
        self.longest_cells = longest_cells
        self.description = description


class WindowBudget:
    """Room left in every cyclic window of one length: adding at a position uses room in the windows holding it."""

    def __init__(self, length, limits):
        self.length = length
        self.room = list(limits)

    def fits(self, position):
        return all(self.room[(position - n) % POSITIONS] >= 1 for n in range(self.length))

    def add(self, position):
        for n in range(self.length):
            self.room[(position - n) % POSITIONS] -= 1

    def kept(self):
        return min(self.room) >= 0


def limits(demand, rule):
    """Positions of each window that TDM may still take: the length less half the demand and the margin."""
    length, margin = rule
    return [length - margin - ceil_half(window(demand, a, length)) for a in range(POSITIONS)]


def phase(rng):
    """A preferred sub-bank per position (a run of one sub-bank, then the other), or no preference."""
    if rng.random() < 0.4:
        return [None] * POSITIONS
    start = rng.randrange(POSITIONS)
    length = rng.randint(3, 11)
    first = rng.randrange(2)
    return [first if (p - start) % POSITIONS < length else first ^ 1 for p in range(POSITIONS)]


def assign_sub_banks(rng, ingress_tdm, arriving, write_rule, preference, attempts=50):
    """Sub-bank of every ingress TDM slot: the two TDM slots of a word differ, and the lower-cell write
    windows keep the rule (a TDM write takes one of the window's positions free of writes to its macro)."""
    for _ in range(attempts):
        sub_banks = {}
        budgets = [[WindowBudget(write_rule[0], limits(arriving[b], write_rule)) for _ in range(SUB_BANKS)]
                   for b in range(BANKS)]
        singles = []
        for b, slots in ingress_tdm.items():
            for position in range(POSITIONS):
                here = [s for s in word_slots(position) if s in slots]
                if len(here) == 2:
                    first = rng.randrange(2)
                    sub_banks[(b, here[0])] = first
                    sub_banks[(b, here[1])] = first ^ 1
                    budgets[b][0].add(position)
                    budgets[b][1].add(position)
                elif here:
                    singles.append((b, here[0], position))
        rng.shuffle(singles)
        stuck = False
        for b, slot, position in singles:
            options = [0, 1]
            rng.shuffle(options)
            if preference[b][position] is not None and rng.random() < 0.8:
                options.sort(key=lambda k: k != preference[b][position])
            for k in options:
                if not any(arriving[b]) or budgets[b][k].fits(position):
                    budgets[b][k].add(position)
                    sub_banks[(b, slot)] = k
                    break
            else:
                stuck = True
                break
        if not stuck and all(not any(arriving[b]) or budgets[b][k].kept()
                             for b in range(BANKS) for k in range(SUB_BANKS)):
            return sub_banks
    return None


def random_packet_layout(rng, classes, shape):
    """Clients and egress packet slots of a random full load; shape "full" gives 4 packet slots per ingress,
    one client each, all for egress 0."""
    clustered = rng.random() < 0.5
    if shape == "full":
        packet_counts = [4] * BANKS
    elif rng.random() < 0.5:
        packet_counts = [rng.choice([2, 4, 6, 8, 10, 12, 14, 16, 20]) for _ in range(BANKS)]
    else:
        packet_counts = [rng.randint(0, 10) for _ in range(BANKS)]
    clients = []
    stream_slots = {}
    for b in range(BANKS):
        slots = pick_slots(rng, packet_counts[b], clustered)
        if not slots:
            continue
        count = 1 if shape == "full" else rng.randint(1, min(4, len(slots)))
        rng.shuffle(slots)
        cuts = sorted(rng.sample(range(1, len(slots)), count - 1)) if count > 1 else []
        parts = [sorted(slots[i:j]) for i, j in zip([0] + cuts, cuts + [len(slots)])]
        largest = longest_frames(rng, len(parts))
        for client, part in enumerate(parts):
            egress = 0 if shape == "full" or rng.random() < 0.4 else rng.randrange(EGRESSES)
            traffic_class = rng.randrange(min(classes, 3))
            clients.append((b, client, part, egress, traffic_class, largest[client]))
            stream_slots[(egress, b)] = stream_slots.get((egress, b), 0) + len(part)

    egress_packet = {e: {} for e in range(EGRESSES)}
    for e in range(EGRESSES):
        demand = [stream_slots.get((e, b), 0) for b in range(BANKS)]
        if sum(demand) > SLOTS:
            return None
        chosen = pick_slots(rng, sum(demand), rng.random() < 0.5)
        owners = [b for b in range(BANKS) for _ in range(demand[b])]
        if rng.random() < 0.5:
            rng.shuffle(owners)
        egress_packet[e] = dict(zip(chosen, owners))
    return clients, egress_packet, packet_counts


def lower_cell_capacity(busy, rounds=10):
    """Lower cells written a round while the cell queue never empties; busy[k][p] marks TDM writes to macro k."""
    written = [False, False]
    cells = 0
    for cycle in range(POSITIONS * rounds):
        for k in range(SUB_BANKS):
            if not written[k] and not busy[k][cycle % POSITIONS]:
                written[k] = True
        if all(written):
            cells += 1
            written = [False, False]
    return cells / rounds


def lower_cell_layout(rng, packet_count, write_rule):
    """Bank 0 with packet_count packet slots and TDM elsewhere, sub-banks drawn until the write rule holds.

    Returns the packet slots and the sub-bank of every TDM slot, or None.
    """
    packet = pick_slots(rng, packet_count, rng.random() < 0.5)
    arriving = [0] * POSITIONS
    for s in packet:
        arriving[SLOT_POSITION[s]] += 1
    tdm = [s for s in range(SLOTS) if s not in packet]
    preference = phase(rng)
    sub_banks = assign_sub_banks(rng, {0: tdm}, [arriving, [0] * POSITIONS, [0] * POSITIONS, [0] * POSITIONS],
                                 write_rule, [preference] * BANKS)
    if sub_banks is None:
        return None
    return packet, {s: sub_banks[(0, s)] for s in tdm}


class Assignment:
    """The user's part of a full load: clients on ingress slots, egress packet slots naming banks and TDM
    connections (bank, source slot, egress, egress slot), with no sub-bank chosen yet."""

    def __init__(self, clients, egress_packet, connections, description):
        self.clients = clients
        self.egress_packet = egress_packet
        self.connections = connections
        self.description = description

    def choices(self, rules=RULES):
        """One SubBankChoice per bank."""
        ingress_packet = {b: [] for b in range(BANKS)}
        for b, _, slots, _, _, _ in self.clients:
            ingress_packet[b].extend(slots)
        readers = {b: [] for b in range(BANKS)}
        for b, source, _, s in self.connections:
            readers[b].append((source, SLOT_POSITION[s]))
        positions = {b: [] for b in range(BANKS)}
        for e in range(EGRESSES):
            for s, b in self.egress_packet[e].items():
                positions[b].append(SLOT_POSITION[s])
        return [SubBankChoice([s for s in range(SLOTS) if s not in ingress_packet[b]], readers[b], ingress_packet[b],
                              positions[b], rules) for b in range(BANKS)]


def tdm_connections(rng, ingress_tdm, egress_tdm, clustered, attempts=100):
    """Connect every egress TDM slot to its own ingress TDM slot, with at most two reads of a bank in a position;
    clustered connections read one bank in runs of positions."""
    targets = sorted(((SLOT_POSITION[s], e, s) for e in egress_tdm for s in egress_tdm[e]))
    for _ in range(attempts):
        unused = {b: list(slots) for b, slots in ingress_tdm.items()}
        for slots in unused.values():
            rng.shuffle(slots)
        connections = []
        reads = {}
        previous = None
        start = rng.randrange(len(targets)) if targets else 0
        for position, e, s in targets[start:] + targets[:start]:
            banks = [b for b in unused if unused[b] and reads.get((b, position), 0) < 2]
            if not banks:
                break
            if clustered and previous in banks and rng.random() < 0.85:
                b = previous
            else:
                weights = [len(unused[b]) for b in banks]
                b = rng.choices(banks, weights)[0]
            connections.append((b, unused[b].pop(), e, s))
            reads[(b, position)] = reads.get((b, position), 0) + 1
            previous = b
        else:
            return connections
    return None


def shaped_packet_layout(rng, classes, shape):
    """Clients and egress packet slots of the shapes named below, or of a random full load."""
    if shape == "full":
        clients = []
        egress_packet = {e: {} for e in range(EGRESSES)}
        owners = [b for b in range(BANKS) for _ in range(4)]
        rng.shuffle(owners)
        chosen = sorted(rng.sample(range(SLOTS), 16))
        egress_packet[0] = dict(zip(chosen, owners))
        for b in range(BANKS):
            clients.append((b, 3 + b, sorted(rng.sample(range(SLOTS), 4)), 0, rng.randrange(min(classes, 3)), 1518))
        return clients, egress_packet, [4] * BANKS
    if shape == "burst":
        # one bank feeds a 12-slot stream from two clients, and one egress reads its TDM slots
        bank = rng.randrange(BANKS)
        egress = rng.randrange(EGRESSES)
        packet = pick_slots(rng, 12, rng.random() < 0.5)
        halves = (packet[0::2], packet[1::2]) if rng.random() < 0.5 else (packet[:6], packet[6:])
        largest = longest_frames(rng, 2)
        clients = [(bank, n, list(part), egress, 0, largest[n]) for n, part in enumerate(halves)]
        egress_packet = {e: {} for e in range(EGRESSES)}
        egress_packet[egress] = {s: bank for s in pick_slots(rng, 12, rng.random() < 0.5)}
        return clients, egress_packet, [12 if b == bank else 0 for b in range(BANKS)]
    return random_packet_layout(rng, classes, None)


def random_assignment(rng, classes=8, shape=None):
    """A random full assignment of the given shape (None, "full", "burst" or "clustered"); a third of the random
    ones, and every burst and clustered one, read each bank's TDM slots in runs of positions."""
    for _ in range(2000):
        layout = shaped_packet_layout(rng, classes, shape)
        if layout is None:
            continue
        clients, egress_packet, packet_counts = layout
        ingress_packet = {b: set() for b in range(BANKS)}
        for b, _, slots, _, _, _ in clients:
            ingress_packet[b].update(slots)
        ingress_tdm = {b: [s for s in range(SLOTS) if s not in ingress_packet[b]] for b in range(BANKS)}
        egress_tdm = {e: [s for s in range(SLOTS) if s not in egress_packet[e]] for e in range(EGRESSES)}
        if sum(map(len, ingress_tdm.values())) != sum(map(len, egress_tdm.values())):
            continue
        clustered = shape in ("burst", "clustered") or rng.random() < 0.3
        connections = tdm_connections(rng, ingress_tdm, egress_tdm, clustered)
        if connections is None:
            continue
        description = f"packet slots per bank {packet_counts}, {len(clients)} clients"
        return Assignment(clients, egress_packet, connections, description)
    raise RuntimeError("no full assignment drawn")


def provision(assignment, rng, rules=RULES):
    """Software's part: the sub-bank of every TDM slot, or None when no choice keeps the rules."""
    sub_banks = {}
    for b, choice in enumerate(assignment.choices(rules)):
        chosen = choice.choose(rng)
        if chosen is None:
            return None
        sub_banks.update({(b, s): k for s, k in chosen.items()})
    return sub_banks


def build_arrangement(rng, assignment, sub_banks, classes=8, rounds=400, frame_count=None):
    """Tables and traffic for an assignment and its sub-banks: quotas at each client's longest frame, and every
    client sending frames back to back from 64 bytes up to its longest."""
    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    offered = {}
    longest_cells = [dict() for _ in range(BANKS)]
    for b, source, e, s in assignment.connections:
        tables.connect(b, source, sub_banks[(b, source)], e, s)
    for b in range(BANKS):
        ingress.tdm(b, sorted(source for (bank, source) in sub_banks if bank == b))
    for e in range(EGRESSES):
        for slot, b in assignment.egress_packet[e].items():
            tables.packet_slots(e, b, [slot])
    for b, client, slots, egress, traffic_class, largest in assignment.clients:
        tables.client(b, slots, client, egress, traffic_class % classes)
        tables.quotas[b][client] = frame_cells(largest)
        longest_cells[b][client] = frame_cells(largest)
        count = frame_count or len(slots) * rounds // 10 + 4
        frames = [make_frame(size, rng) for size in frame_sizes(rng, count, largest)]
        offered[(b, client)] = frames
        # the first round passes before the counter runs, so the first frame starts after it
        ingress.client(b, slots, Client(frames, gap=0, delay=len(slots) + rng.randrange(len(slots) + 1)))
    return Arrangement(tables, ingress, offered, longest_cells, assignment.description)


def random_full_load(seed, rules=RULES, classes=8, rounds=400, shape=None):
    """A random full assignment, provisioned by software's choice of sub-banks; None when none keeps the rules."""
    rng = seeded(seed)
    assignment = random_assignment(rng, classes, shape)
    sub_banks = provision(assignment, rng, rules)
    if sub_banks is None:
        return assignment, None
    return assignment, build_arrangement(rng, assignment, sub_banks, classes, rounds)


def fixed_arrangement(seed, clients, egress_packet, rules=RULES, classes=8, rounds=400, frame_count=None):
    """A given packet layout completed with random TDM connections and provisioned by software."""
    rng = seeded(seed)
    ingress_packet = {b: set() for b in range(BANKS)}
    for b, _, slots, _, _, _ in clients:
        ingress_packet[b].update(slots)
    ingress_tdm = {b: [s for s in range(SLOTS) if s not in ingress_packet[b]] for b in range(BANKS)}
    egress_tdm = {e: [s for s in range(SLOTS) if s not in egress_packet[e]] for e in range(EGRESSES)}
    for _ in range(200):
        connections = tdm_connections(rng, ingress_tdm, egress_tdm, False)
        if connections is None:
            continue
        assignment = Assignment(clients, egress_packet, connections, f"seed {seed}")
        sub_banks = provision(assignment, rng, rules)
        if sub_banks is not None:
            return build_arrangement(rng, assignment, sub_banks, classes, rounds, frame_count)
    raise RuntimeError(f"seed {seed}: no provisioning of the packet layout keeps the rules {rules}")


def assignment_of(tables, classes=8, longest=LONGEST_FRAME_BYTES):
    """The user's part of table set A, with the sub-banks dropped."""
    clients = {}
    for b in range(BANKS):
        for s in range(SLOTS):
            kind, _, client, egress, traffic_class = decode_slot_entry(tables.slot_maps[0][b][s], classes)
            if kind == ENTRY_PACKET:
                clients.setdefault((b, client), (egress, traffic_class, []))[2].append(s)
    egress_packet = {e: {} for e in range(EGRESSES)}
    connections = []
    for e in range(EGRESSES):
        for s in range(SLOTS):
            kind, b, source, _ = decode_owner(tables.owners[0][e][s])
            if kind == ENTRY_PACKET:
                egress_packet[e][s] = b
            elif kind == ENTRY_TDM:
                connections.append((b, source, e, s))
    return Assignment([(b, client, slots, egress, traffic_class, longest)
                       for (b, client), (egress, traffic_class, slots) in sorted(clients.items())],
                      egress_packet, connections, "given tables")
