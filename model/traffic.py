"""Ingress traffic and table builders for the Krakow-FXS reference model."""

import random

from fxs_model import (BANKS, CLIENTS, CONTROL_HEADER, DATA_HEADER, DEFAULT_QUOTA, EGRESSES, FIRST_SLOT,
                       IDLE, NO_WORD, POSITIONS, SLOTS, START_TYPE, TERMINATE_TYPES, VALID, Word,
                       packet_entry, packet_owner, tdm_entry, tdm_owner)


def make_frame(frame_bytes, rng):
    """Start block with the preamble, frame_bytes // 8 data blocks, and a terminate block with the rest."""
    blocks = [CONTROL_HEADER | START_TYPE << 2 | rng.getrandbits(56) << 10]
    for _ in range(frame_bytes // 8):
        blocks.append(DATA_HEADER | rng.getrandbits(64) << 2)
    tail = frame_bytes % 8
    blocks.append(CONTROL_HEADER | TERMINATE_TYPES[tail] << 2 | rng.getrandbits(8 * tail) << 10)
    return blocks


def make_frame_of_blocks(count, rng):
    """A frame of exactly count blocks (count >= 2), used for runts and odd lengths."""
    blocks = [CONTROL_HEADER | START_TYPE << 2 | rng.getrandbits(56) << 10]
    for _ in range(count - 2):
        blocks.append(DATA_HEADER | rng.getrandbits(64) << 2)
    blocks.append(CONTROL_HEADER | TERMINATE_TYPES[0] << 2)
    return blocks


def tdm_block(instance, slot, round_index):
    return DATA_HEADER | (instance << 56 | slot << 48 | (round_index & 0xFFFFFFFFFFFF)) << 2


def tdm_origin(block):
    payload = block >> 2
    return (payload >> 56 & 0xFF, payload >> 48 & 0xFF, payload & 0xFFFFFFFFFFFF)


class Client:
    """Blocks of one packet client in arrival order: a delay, then frames each followed by a gap of idles."""

    def __init__(self, frames, gap=0, delay=0):
        self.frames = frames
        self.gap = gap
        self.delay = delay
        self.stream = self.generate()

    def generate(self):
        for _ in range(self.delay):
            yield IDLE
        for frame in self.frames:
            yield from frame
            for _ in range(self.gap):
                yield IDLE
        while True:
            yield IDLE

    def next_block(self):
        return next(self.stream)


class TdmClient:
    """A hard-sliced client whose blocks carry its number and a sequence number, so it can move slots."""

    def __init__(self, number):
        self.number = number
        self.sent = []

    def next_block(self, cycle):
        self.sent.append(cycle)
        return tdm_block(0x80 | self.number, 0xFF, len(self.sent) - 1)


def tdm_client_block(block):
    """(client, sequence) of a TdmClient block, or None."""
    instance, slot, sequence = tdm_origin(block)
    if block & 3 == DATA_HEADER and instance & 0x80 and slot == 0xFF:
        return (instance & 0x7F, sequence)
    return None


class Ingress:
    """Words of the four west instances; cycle c carries position (c - marker_cycle) mod 14."""

    def __init__(self, marker_cycle=0):
        self.marker_cycle = marker_cycle
        self.sources = [[None] * SLOTS for _ in range(BANKS)]
        self.changes = []
        self.overrides = {}
        self.silent = set()

    def change(self, from_round, instance, slot, source):
        """From round from_round on, slot of instance carries source ("tdm", None or a client)."""
        self.changes.append((from_round, instance, slot, source))
        self.changes.sort(key=lambda change: change[0])

    def source(self, instance, slot, round_index):
        source = self.sources[instance][slot]
        for from_round, changed_instance, changed_slot, changed in self.changes:
            if from_round > round_index:
                break
            if changed_instance == instance and changed_slot == slot:
                source = changed
        return source

    def tdm(self, instance, slots):
        for slot in slots:
            self.sources[instance][slot] = "tdm"

    def client(self, instance, slots, source):
        for slot in slots:
            self.sources[instance][slot] = source

    def word(self, instance, c):
        if (instance, c) in self.overrides:
            return self.overrides[(instance, c)]
        if instance in self.silent:
            return NO_WORD
        offset = c - self.marker_cycle
        position = offset % POSITIONS
        round_index = offset // POSITIONS
        blocks = [0, 0]
        for j in range(2 if VALID[position] == 3 else 1):
            slot = FIRST_SLOT[position] + j
            source = self.source(instance, slot, round_index) if self.changes else self.sources[instance][slot]
            if source is None:
                blocks[j] = IDLE
            elif source == "tdm":
                blocks[j] = tdm_block(instance, slot, round_index)
            elif isinstance(source, TdmClient):
                blocks[j] = source.next_block(c)
            else:
                blocks[j] = source.next_block()
        return Word(VALID[position], FIRST_SLOT[position], int(position == 0), blocks[0], blocks[1])

    def __call__(self, c):
        return [self.word(instance, c) for instance in range(BANKS)]


class Tables:
    """Slot maps, slot-owner tables and quotas in register encoding, for both table sets."""

    def __init__(self):
        self.slot_maps = [[[0] * SLOTS for _ in range(BANKS)] for _ in range(2)]
        self.owners = [[[0] * SLOTS for _ in range(EGRESSES)] for _ in range(2)]
        self.quotas = [[DEFAULT_QUOTA] * CLIENTS for _ in range(BANKS)]

    def connect(self, bank, slot, sub_bank, egress, egress_slot, table_sets=(0, 1)):
        for table_set in table_sets:
            self.slot_maps[table_set][bank][slot] = tdm_entry(sub_bank)
            self.owners[table_set][egress][egress_slot] = tdm_owner(bank, slot, sub_bank)

    def client(self, bank, slots, client, egress, traffic_class, table_sets=(0, 1)):
        for table_set in table_sets:
            for slot in slots:
                self.slot_maps[table_set][bank][slot] = packet_entry(client, egress, traffic_class)

    def packet_slots(self, egress, bank, egress_slots, table_sets=(0, 1)):
        for table_set in table_sets:
            for slot in egress_slots:
                self.owners[table_set][egress][slot] = packet_owner(bank)

    def apply(self, switch):
        switch.configure(self.slot_maps, self.owners, self.quotas)


def random_frame_sizes(rng, count, smallest=64, largest=1518):
    """Frame sizes spread over the Ethernet range, with the extremes present."""
    sizes = [largest, smallest]
    common = [size for size in (65, 128, 256, 511, 512, 1024, 1500) if smallest <= size <= largest]
    while len(sizes) < count:
        sizes.append(rng.choice(common + [smallest, largest, rng.randint(smallest, largest)]))
    return sizes[:count]


def seeded(seed):
    return random.Random(seed)
