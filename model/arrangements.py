"""Random full 80-slot arrangements that keep the provisioning rules, and the completion of fixed packet layouts."""

from fxs_model import BANKS, EGRESSES, FIRST_SLOT, POSITIONS, SLOT_POSITION, SLOTS, SUB_BANKS, VALID
from provisioning import QUOTA_CELLS, RULES, ceil_half, stream_walk, window
from traffic import Client, Ingress, Tables, make_frame, seeded

LONGEST_FRAME_BYTES = 1518


def frame_cells(frame_bytes):
    return (frame_bytes // 8 + 3) // 2


def word_slots(position):
    first = FIRST_SLOT[position]
    return [first, first + 1] if VALID[position] == 3 else [first]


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


def match_tdm(rng, ingress_tdm, sub_banks, egress_tdm, due, read_rule, preference, attempts=50):
    """Connect every egress TDM slot to a distinct ingress TDM slot: no position reads one sub-bank twice,
    and every read window keeps the rule."""
    targets = {}
    for e in sorted(egress_tdm):
        for s in egress_tdm[e]:
            targets.setdefault(SLOT_POSITION[s], []).append((e, s))
    for _ in range(attempts):
        unused = [(b, s) for b in sorted(ingress_tdm) for s in ingress_tdm[b]]
        rng.shuffle(unused)
        budgets = [[WindowBudget(read_rule[0], limits(due[b], read_rule)) for _ in range(SUB_BANKS)]
                   for b in range(BANKS)]
        if not all(budget.kept() for row in budgets for budget in row):
            return None
        connections = []
        positions = list(targets)
        rng.shuffle(positions)
        stuck = False
        for position in positions:
            lanes = set()
            for e, s in targets[position]:
                fits = {(b, k): budgets[b][k].fits(position) for b in range(BANKS) for k in range(SUB_BANKS)}
                choices = [(b, source) for b, source in unused
                           if (b, sub_banks[(b, source)]) not in lanes and fits[(b, sub_banks[(b, source)])]]
                if not choices:
                    stuck = True
                    break
                preferred = [(b, source) for b, source in choices
                             if preference[b][position] == sub_banks[(b, source)]]
                pool = preferred if preferred and rng.random() < 0.8 else choices
                b, source = pool[rng.randrange(len(pool))]
                k = sub_banks[(b, source)]
                unused.remove((b, source))
                lanes.add((b, k))
                budgets[b][k].add(position)
                connections.append((b, source, k, e, s))
            if stuck:
                break
        if not stuck:
            return connections
    return None


def walks_kept(connections, egress_tdm, stream_slots, margin):
    """Every stream's lone read walk gives its slots plus the margin."""
    reads = [[[0] * POSITIONS for _ in range(SUB_BANKS)] for _ in range(BANKS)]
    for b, _, k, _, s in connections:
        reads[b][k][SLOT_POSITION[s]] += 1
    for (e, b), slots in stream_slots.items():
        lanes = [2] * POSITIONS
        for s in egress_tdm[e]:
            lanes[SLOT_POSITION[s]] -= 1
        free = [[int(reads[b][k][p] == 0) for p in range(POSITIONS)] for k in range(SUB_BANKS)]
        if stream_walk(free, lanes) < slots + margin:
            return False
    return True


def complete(rng, clients, egress_packet, rules, classes, rounds, description, frame_count=None):
    """Fill every slot left by the packet layout with TDM connections that keep the rules, and make the traffic.

    clients holds (bank, client, ingress slots, egress, class, longest frame bytes), egress_packet[e] maps an
    egress slot to its source bank. Returns None when the TDM connections found break a rule.
    """
    ingress_packet = {b: set() for b in range(BANKS)}
    stream_slots = {}
    for b, _, slots, egress, _, _ in clients:
        ingress_packet[b].update(slots)
    due = [[0] * POSITIONS for _ in range(BANKS)]
    for e in range(EGRESSES):
        for slot, b in egress_packet[e].items():
            due[b][(SLOT_POSITION[slot] - 1) % POSITIONS] += 1
            stream_slots[(e, b)] = stream_slots.get((e, b), 0) + 1
    arriving = [[0] * POSITIONS for _ in range(BANKS)]
    for b in range(BANKS):
        for s in ingress_packet[b]:
            arriving[b][SLOT_POSITION[s]] += 1
    ingress_tdm = {b: [s for s in range(SLOTS) if s not in ingress_packet[b]] for b in range(BANKS)}
    egress_tdm = {e: [s for s in range(SLOTS) if s not in egress_packet[e]] for e in range(EGRESSES)}
    if sum(len(slots) for slots in ingress_tdm.values()) != sum(len(slots) for slots in egress_tdm.values()):
        raise ValueError("a full load needs as many egress TDM slots as ingress TDM slots")

    preference = [phase(rng) for _ in range(BANKS)]
    sub_banks = assign_sub_banks(rng, ingress_tdm, arriving, rules["write"], preference)
    if sub_banks is None:
        return None
    for _ in range(5):
        connections = match_tdm(rng, ingress_tdm, sub_banks, egress_tdm, due, rules["read"], preference)
        if connections is None:
            return None
        if walks_kept(connections, egress_tdm, stream_slots, rules["walk"]):
            break
    else:
        return None

    tables = Tables()
    ingress = Ingress(marker_cycle=0)
    offered = {}
    longest_cells = [dict() for _ in range(BANKS)]
    for b, source, sub_bank, e, s in connections:
        tables.connect(b, source, sub_bank, e, s)
    for b in range(BANKS):
        ingress.tdm(b, ingress_tdm[b])
    for e in range(EGRESSES):
        for slot, b in egress_packet[e].items():
            tables.packet_slots(e, b, [slot])
    for b, client, slots, egress, traffic_class, largest in clients:
        tables.client(b, slots, client, egress, traffic_class % classes)
        tables.quotas[b][client] = frame_cells(largest)
        longest_cells[b][client] = frame_cells(largest)
        count = frame_count or len(slots) * rounds // 10 + 4
        frames = [make_frame(size, rng) for size in frame_sizes(rng, count, largest)]
        offered[(b, client)] = frames
        # the first round passes before the counter runs, so the first frame starts after it
        ingress.client(b, slots, Client(frames, gap=0, delay=len(slots) + rng.randrange(len(slots) + 1)))
    return Arrangement(tables, ingress, offered, longest_cells, description)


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


def random_arrangement(seed, rules=RULES, classes=8, rounds=400, shape=None):
    """A full load that keeps the rules: every ingress and egress slot carries TDM or packet traffic."""
    rng = seeded(seed)
    for _ in range(2000):
        layout = random_packet_layout(rng, classes, shape)
        if layout is None:
            continue
        clients, egress_packet, packet_counts = layout
        description = f"seed {seed}: packet slots per bank {packet_counts}, {len(clients)} clients"
        arrangement = complete(rng, clients, egress_packet, rules, classes, rounds, description)
        if arrangement is not None:
            return arrangement
    raise RuntimeError(f"seed {seed}: no arrangement keeps the rules {rules}")


def fixed_arrangement(seed, clients, egress_packet, rules=RULES, classes=8, rounds=400, frame_count=None):
    """A given packet layout completed with TDM connections that keep the rules."""
    rng = seeded(seed)
    for _ in range(200):
        arrangement = complete(rng, clients, egress_packet, rules, classes, rounds, f"seed {seed}", frame_count)
        if arrangement is not None:
            return arrangement
    raise RuntimeError(f"seed {seed}: the packet layout cannot keep the rules {rules}")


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
