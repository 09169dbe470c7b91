"""Cycle model of the Krakow-FXS switch: round counter, ingress banks, egress controller and egress stages."""

import heapq
from collections import deque, namedtuple

POSITIONS = 14
SLOTS = 20
BANKS = 4
EGRESSES = 4
CLIENTS = 20
SUB_BANKS = 2
VALID = (3, 1, 3, 1, 3, 1, 1, 3, 1, 3, 1, 3, 1, 1)
FIRST_SLOT = (0, 2, 3, 5, 6, 8, 9, 10, 12, 13, 15, 16, 18, 19)

WRITE_PIPELINE = 3
READ_PIPELINE = 5
K = WRITE_PIPELINE + READ_PIPELINE
BUFFER_WRITE_DELAY = 5
EAST_DELAY = 7
TDM_READ_OFFSET = 2
# the counter sees a marker three cycles after in_* and runs six cycles ahead of in_*, so a
# realignment takes effect on the word ten cycles after the marker word
REALIGN_DELAY = 10

TDM_ROWS = 40
FIRST_CELL = 40
FIRST_UPPER_CELL = 128
CELL_ROWS = 256
CELLS = CELL_ROWS - FIRST_CELL
CELL_QUEUE_DEPTH = 8
# a cell is written from the third cycle after it enters the cell queue (stage, store, head register); a cell
# popped by a read is free two cycles after the read
CELL_QUEUE_LATENCY = 3
POP_FREE_DELAY = 2
ALLOCATOR_CANDIDATES = 2
PACKET_BUFFER = 16
ENTRY_LEAD = 5
# buffer entries of each stream for blocks read ahead of its slots, and the blocks a frame that starts
# after idle slots reads ahead before it leaves
READ_AHEAD = 4
HOLD = 2
# an entry read ahead is free for a read at its slot's TDM read time plus this
AHEAD_RELEASE = 1
# a stream reads ahead only this many cycles after a slot of its own was taken
AHEAD_SPAN = 13
# packet buffer entries of each stream, blocks of a frame read before it leaves when its stream ran out of frames,
# packet lanes at the top, and how far ahead the controller sees the slots of every stream; a ring holds the
# blocks of the 20 slots that an egress has in any 14 cycles, also across a calendar switch
RING_ENTRIES = 20
RING_HOLD = 9
PACKET_LANES = SUB_BANKS * BANKS
SLOT_HORIZON = 14
# packet lanes of each egress through the crossbar, kept to compare against
EGRESS_PACKET_LANES = 2
MIN_FRAME = 10
MAX_FRAME = 191
UNKNOWN_LENGTH_READS = 9
DEFAULT_QUOTA = 96
UNWRITTEN_TAG = 3

# entries in slot order with four ahead entries a stream and packet blocks on the egress lanes that TDM leaves,
# and before it round-robin reads with a 5-cycle lead into 16 entries, kept to compare against
ENTRY_SCHEME = {"scheme": "entries"}
PREVIOUS_SCHEME = {"scheme": "entries", "policy": "round_robin", "entry_lead": 5, "buffer_entries": 16,
                   "unknown_length_reads": 10, "frame_start": "oldest", "read_ahead": 0}

DATA_HEADER = 0b01
CONTROL_HEADER = 0b10
START_TYPE = 0x78
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
IDLE_TYPE = 0x1E
IDLE = CONTROL_HEADER | (IDLE_TYPE << 2)
ERROR = IDLE | sum(0x1E << (10 + 7 * k) for k in range(8))

ENTRY_UNUSED = 0
ENTRY_TDM = 1
ENTRY_PACKET = 2

CALENDAR_CONTROL = 0xE00
PARITY_INJECT = 0x10C
PLL_CONTROL = 0x004

# enables and the egress status take writes but change no modelled output
ACCEPTED_WITHOUT_EFFECT = (PLL_CONTROL, 0x104, 0x108, 0xE0C)

SLOT_POSITION = [0] * SLOTS
for _position, _first in enumerate(FIRST_SLOT):
    SLOT_POSITION[_first] = _position
    if VALID[_position] == 3:
        SLOT_POSITION[_first + 1] = _position

Word = namedtuple("Word", "valid slot marker block0 block1")
NO_WORD = Word(0, 0, 0, 0, 0)


def header(block):
    return block & 3


def is_start(block):
    return block & 3 == CONTROL_HEADER and (block >> 2) & 0xFF == START_TYPE


def is_terminate(block):
    return block & 3 == CONTROL_HEADER and (block >> 2) & 0xFF in TERMINATE_TYPES


def calendar_word(position, block0, block1, valid=None):
    if valid is None:
        valid = VALID[position]
    return Word(valid, FIRST_SLOT[position], int(position == 0), block0, block1 if valid & 2 else 0)


def tdm_entry(sub_bank):
    return ENTRY_TDM | (sub_bank << 2)


def packet_entry(client, egress, traffic_class):
    return ENTRY_PACKET | (client << 4) | (egress << 10) | (traffic_class << 12)


def tdm_owner(bank, slot, sub_bank):
    return ENTRY_TDM | (bank << 2) | (slot << 4) | (sub_bank << 9)


def packet_owner(bank):
    return ENTRY_PACKET | (bank << 2)


def decode_slot_entry(value, classes):
    """Return (kind, sub_bank, client, egress, class); out-of-range packet fields read as unused."""
    kind = value & 3
    if kind == ENTRY_TDM:
        return (ENTRY_TDM, (value >> 2) & 1, 0, 0, 0)
    if kind == ENTRY_PACKET:
        client = (value >> 4) & 0x1F
        traffic_class = (value >> 12) & 7
        if client < CLIENTS and traffic_class < classes:
            return (ENTRY_PACKET, 0, client, (value >> 10) & 3, traffic_class)
    return (ENTRY_UNUSED, 0, 0, 0, 0)


def decode_owner(value):
    """Return (kind, bank, slot, sub_bank); a source slot above 19 reads as unused."""
    kind = value & 3
    bank = (value >> 2) & 3
    if kind == ENTRY_TDM:
        slot = (value >> 4) & 0x1F
        if slot < SLOTS:
            return (ENTRY_TDM, bank, slot, (value >> 9) & 1)
    elif kind == ENTRY_PACKET:
        return (ENTRY_PACKET, bank, 0, 0)
    return (ENTRY_UNUSED, 0, 0, 0)


Event = namedtuple("Event", "cycle kind value address")


def reset_event(cycle, length):
    return Event(cycle, "reset", length, 0)


def write_event(cycle, address, data):
    return Event(cycle, "write", data, address)


def switch_event(cycle):
    return write_event(cycle, CALENDAR_CONTROL, 1)


def realign_event(cycle):
    return write_event(cycle, CALENDAR_CONTROL, 2)


def parity_event(cycle, egress_mask):
    return write_event(cycle, PARITY_INJECT, egress_mask)


class Timeline:
    """Round counter and table-set state for every cycle, worked out before the main pass."""

    def __init__(self, cycles, markers, events):
        self.running = [False] * cycles
        self.egress = [False] * cycles
        self.position = [0] * cycles
        self.round = [0] * cycles
        self.bank_set = [0] * cycles
        self.controller_set = [0] * cycles
        self.pending = [False] * cycles
        self.realign = [False] * cycles
        self.reset = [False] * cycles
        self.refused_controls = []

        reset_until = -1
        resets = {}
        controls = {}
        for event in events:
            if event.kind == "reset":
                resets[event.cycle] = max(resets.get(event.cycle, 0), event.value)
            elif event.kind == "write" and event.address == CALENDAR_CONTROL:
                controls.setdefault(event.cycle, 0)
                controls[event.cycle] |= event.value & 3

        running = False
        start_at = None
        egress_from = None
        position = 0
        round_number = 0
        bank_set = 0
        controller_set = 0
        pending = False
        switch_stage = 0
        realign_requested = False
        realign_at = None
        realign_round = 0
        for c in range(cycles):
            if c in resets:
                reset_until = max(reset_until, c + resets[c] - 1)
            if c <= reset_until:
                self.reset[c] = True
                running = False
                start_at = None
                egress_from = None
                bank_set = controller_set = 0
                pending = False
                switch_stage = 0
                realign_requested = False
                realign_at = None
                if c in controls:
                    self.refused_controls.append(c)
                continue

            if running:
                position += 1
                if position == POSITIONS:
                    position = 0
                    round_number = (round_number + 1) & 3
                if realign_at == c:
                    position = REALIGN_DELAY
                    round_number = realign_round
                    self.realign[c] = True
                    realign_at = None
                if realign_requested and markers[c]:
                    realign_at = c + REALIGN_DELAY
                    realign_round = round_number if position == 0 else (round_number + 1) & 3
                    realign_requested = False
                if position == 0 and switch_stage == 1:
                    bank_set ^= 1
                    switch_stage = 2
                elif position == 0 and switch_stage == 2:
                    controller_set ^= 1
                    switch_stage = 0
                    pending = False
            else:
                if start_at is None and markers[c]:
                    start_at = c + POSITIONS
                    egress_from = start_at + POSITIONS
                if start_at == c:
                    running = True
                    position = 0
                    round_number = 0

            control = controls.get(c, 0)
            if control & 1 and running and not pending:
                pending = True
                switch_stage = 1
            if control & 2 and running:
                realign_requested = True

            self.running[c] = running
            self.egress[c] = running and c >= egress_from
            self.position[c] = position
            self.round[c] = round_number
            self.bank_set[c] = bank_set
            self.controller_set[c] = controller_set
            self.pending[c] = pending


class Frame:
    __slots__ = ("bank", "client", "sequence", "queue", "blocks", "cells", "aborted", "length", "visible_at",
                 "known_at", "released", "prefix", "held")

    def __init__(self, bank, client, sequence, queue):
        self.bank = bank
        self.client = client
        self.sequence = sequence
        self.queue = queue
        self.blocks = []
        self.cells = []
        self.aborted = False
        self.length = 0
        self.visible_at = None
        self.known_at = None
        self.released = False
        self.prefix = 0
        self.held = True


class QueueEntry:
    """A cell of one or two blocks in the cell queue, or an abort marker (no blocks) for a frame already queued."""
    __slots__ = ("frame", "client", "blocks", "start", "end", "reason", "ready_at")

    def __init__(self, frame, client, blocks, start, end, reason, ready_at):
        self.frame = frame
        self.client = client
        self.blocks = blocks
        self.start = start
        self.end = end
        self.reason = reason
        self.ready_at = ready_at


class ClientState:
    __slots__ = ("frame", "residue", "starts", "sent", "pending")

    def __init__(self):
        self.frame = None
        self.residue = None
        self.starts = 0
        self.sent = False
        self.pending = None


class CellAllocator:
    """Free cells of one half, lowest first, with up to two candidates found one a cycle ahead of the writes."""

    def __init__(self, first, last):
        self.free = list(range(first, last))
        self.candidates = deque()

    def step(self, take):
        search = self.free and len(self.candidates) < ALLOCATOR_CANDIDATES
        if take:
            self.candidates.popleft()
        if search:
            self.candidates.append(heapq.heappop(self.free))

    def release(self, cell):
        heapq.heappush(self.free, cell)


BANK_COUNTERS = ("WORDS_RECEIVED", "TDM_BLOCKS", "PACKET_BLOCKS", "BLOCKS_DROPPED", "FRAMES_APPENDED",
                 "FRAMES_ABORTED", "RUNTS", "CALENDAR_ERRORS", "TDM_WRITE_CONFLICTS", "REFUSED_READS")
EVENT_INTERRUPTS = {"FRAMES_ABORTED": 4, "RUNTS": 16}


class Bank:
    def __init__(self, index, classes, append_notice):
        self.index = index
        self.classes = classes
        self.append_notice = append_notice
        self.slot_map = [[0] * SLOTS, [0] * SLOTS]
        self.quota = [DEFAULT_QUOTA] * CLIENTS
        self.clear()

    def clear(self):
        self.alarm = False
        self.counters = dict.fromkeys(BANK_COUNTERS, 0)
        self.interrupt_status = 0
        self.rows = [[(0, UNWRITTEN_TAG, None, None)] * TDM_ROWS for _ in range(SUB_BANKS)]
        self.tdm_writes = {}
        self.packer_input = {}
        self.clients = [ClientState() for _ in range(CLIENTS)]
        self.cell_queue = deque()
        self.upper = CellAllocator(FIRST_UPPER_CELL, CELL_ROWS)
        self.lower = CellAllocator(FIRST_CELL, FIRST_UPPER_CELL)
        self.lower_written = [False, False]
        self.free_count = CELLS
        self.free_empty = False
        self.receiving = [None] * CLIENTS
        self.effects = {}
        self.mark_cycles = set()
        self.discard_from = 0
        self.cycle = 0
        self.queues = [deque() for _ in range(EGRESSES * self.classes)]
        self.abort_reasons = {}
        self.lower_cells_allocated = 0
        self.peak_cells = 0

    def reset_tables(self):
        self.slot_map = [[0] * SLOTS, [0] * SLOTS]
        self.quota = [DEFAULT_QUOTA] * CLIENTS

    def cells_in_use(self):
        return CELLS - self.free_count

    def later(self, cycle, kind, value=None):
        self.effects.setdefault(cycle, []).append((kind, value))

    def capture(self, c, word, timeline):
        """West input register, calendar check and slot-map lookup of the word at in_* in cycle c."""
        if not timeline.running[c]:
            return
        self.counters["WORDS_RECEIVED"] += 1
        position = timeline.position[c]
        if timeline.realign[c]:
            self.alarm = False
        expected = (VALID[position], FIRST_SLOT[position], int(position == 0))
        if word is None or (word.valid, word.slot, word.marker) != expected:
            self.alarm = True
            self.counters["CALENDAR_ERRORS"] += 1
            self.interrupt_status |= 1

        # rows written during the alarm keep their round tag but read back as error blocks
        table = self.slot_map[timeline.bank_set[c]]
        first = FIRST_SLOT[position]
        blocks = (word.block0, word.block1) if word is not None else (0, 0)
        if self.alarm:
            blocks = (blocks[0] & ~3, blocks[1] & ~3)
        writes = []
        packets = []
        round_number = timeline.round[c]
        for j in range(2 if VALID[position] == 3 else 1):
            slot = first + j
            kind, sub_bank, client, egress, traffic_class = decode_slot_entry(table[slot], self.classes)
            if kind == ENTRY_TDM:
                if any(write[0] == sub_bank for write in writes):
                    self.counters["TDM_WRITE_CONFLICTS"] += 1
                    self.interrupt_status |= 2
                    continue
                row = 20 * (round_number & 1) + slot
                writes.append((sub_bank, row, (blocks[j], round_number, c, slot)))
            elif kind == ENTRY_PACKET:
                packets.append((slot, client, egress * self.classes + traffic_class, blocks[j]))
        if writes:
            self.tdm_writes[c + WRITE_PIPELINE] = writes
        self.packer_input[c + 2] = (c, None if self.alarm else packets)

    def switch_aborts(self, c, timeline, edge):
        """Abort the frame of every client that loses a slot at a bank table switch."""
        old_table = self.slot_map[timeline.bank_set[c - 1]]
        new_table = self.slot_map[timeline.bank_set[c]]
        for slot in range(SLOTS):
            if old_table[slot] == new_table[slot]:
                continue
            kind, _, client, _, _ = decode_slot_entry(old_table[slot], self.classes)
            if kind == ENTRY_PACKET and self.clients[client].frame is not None:
                self.abort(self.clients[client], "calendar switch", edge)

    def pack(self, edge, timeline):
        """Packer stage for the word captured two cycles before this edge, then an owed abort marker."""
        owing = [client for client, state in enumerate(self.clients) if state.pending is not None]
        room = CELL_QUEUE_DEPTH - len(self.cell_queue)
        wanted = False
        item = self.packer_input.pop(edge, None)
        if item is not None:
            word_cycle, packets = item
            if word_cycle > 0 and timeline.running[word_cycle - 1] and \
                    timeline.bank_set[word_cycle] != timeline.bank_set[word_cycle - 1]:
                self.switch_aborts(word_cycle, timeline, edge)
            if packets is None:
                for state in self.clients:
                    if state.frame is not None:
                        self.abort(state, "calendar alarm", edge)
                packets = ()

            # entries enter in block order, so a refused block 0 also refuses block 1
            for slot, client, queue, block in packets:
                want, accepted = self.take(self.clients[client], client, queue, block, edge, room > 0)
                wanted |= want
                if accepted:
                    room -= 1
                elif want:
                    room = 0

        # an owed marker waits for a cycle in which no block wants the queue
        if owing and room > 0 and not wanted:
            state = self.clients[owing[0]]
            self.enqueue(QueueEntry(None, owing[0], None, False, False, state.pending, 0), edge)
            state.pending = None

    def take(self, state, client, queue, block, edge, room):
        """One packet block of a client; returns whether it wanted a queue entry and whether it got one."""
        start = is_start(block)
        if state.frame is None and not start:
            self.counters["BLOCKS_DROPPED"] += 1
            return False, False
        self.counters["PACKET_BLOCKS"] += 1

        if start:
            want = state.frame is not None and state.sent
            accepted = want and room and state.pending is None
            if accepted:
                self.enqueue(QueueEntry(None, client, None, False, False, "start inside frame", 0), edge)
                state.sent = False
            elif state.frame is not None:
                self.abort(state, "start inside frame", edge)
            state.frame = Frame(self.index, client, state.starts, queue)
            state.starts += 1
            state.residue = block
            return want, accepted

        terminate = is_terminate(block)
        if state.residue is None and not terminate:
            state.residue = block
            return False, False

        # a client that owes a marker gets no entry until the marker has gone, so its frame is aborted
        if not room or state.pending is not None:
            self.abort(state, "cell queue full", edge)
            return True, False
        blocks = [block] if state.residue is None else [state.residue, block]
        self.enqueue(QueueEntry(state.frame, client, blocks, not state.sent, terminate, None, 0), edge)
        state.residue = None
        state.sent = not terminate
        if terminate:
            state.frame = None
        return True, True

    def enqueue(self, entry, edge):
        entry.ready_at = edge + CELL_QUEUE_LATENCY
        self.cell_queue.append(entry)

    def abort(self, state, reason, edge):
        """Abort at the packer: a frame with cells queued owes a marker, and one without is counted here."""
        if state.sent:
            state.pending = reason
        else:
            self.later(edge + 2, "FRAMES_ABORTED", reason)
        state.frame = None
        state.residue = None
        state.sent = False

    def write(self, edge):
        """Macro writes at one edge: the head of the cell queue in its allocated cell, then the TDM rows."""
        self.cycle = edge
        writes = self.tdm_writes.pop(edge, ())
        busy = [False, False]
        for sub_bank, _, _ in writes:
            busy[sub_bank] = True

        # upper cell while the upper allocator has a candidate, a lower cell half by half around TDM writes
        take_upper = take_lower = False
        head = self.cell_queue[0] if self.cell_queue else None
        stalled = edge in self.mark_cycles
        self.mark_cycles.discard(edge)
        if head is not None and head.ready_at <= edge and not stalled:
            leaves = True
            cell = None
            if head.blocks is None:
                pass
            elif self.upper.candidates:
                take_upper = True
                cell = self.upper.candidates[0]
            elif self.lower.candidates:
                for k in range(len(head.blocks)):
                    if not busy[k]:
                        self.lower_written[k] = True
                take_lower = self.lower_written[0] and (len(head.blocks) < 2 or self.lower_written[1])
                leaves = take_lower
                cell = self.lower.candidates[0]
            else:
                leaves = self.free_empty
            if leaves:
                self.cell_queue.popleft()
                self.lower_written = [False, False]
                if take_lower:
                    self.lower_cells_allocated += 1
                self.decide(head, cell, edge)
        self.upper.step(take_upper)
        self.lower.step(take_lower)

        for sub_bank, row, content in writes:
            self.rows[sub_bank][row] = content
            self.counters["TDM_BLOCKS"] += 1
        self.settle(edge)

    def decide(self, entry, cell, edge):
        """Decision on a cell that left the cell queue, its register effects a cycle or two later."""
        frame = self.receiving[entry.client]
        if entry.blocks is None:
            if frame is not None:
                self.dispose(frame, entry.reason, edge)
            return
        if entry.start:
            if frame is not None:
                self.dispose(frame, "start inside frame", edge)
            frame = entry.frame
        if frame is None:
            if cell is not None:
                self.later(edge + 1, "return", cell)
            return

        before = len(frame.blocks) if not entry.start else 0
        if cell is None:
            reason = "no free cell"
        elif entry.start and self.quota[entry.client] == 0 or not entry.start and \
                len(frame.cells) >= self.quota[entry.client]:
            reason = "quota"
        elif before + len(entry.blocks) > MAX_FRAME:
            reason = "length"
        else:
            reason = None
        if reason is not None:
            if cell is not None:
                self.later(edge + 1, "return", cell)
            if entry.start:
                self.later(edge + 2, "FRAMES_ABORTED", reason)
            else:
                self.dispose(frame, reason, edge)
            return

        frame.cells.append(cell)
        frame.blocks.extend(entry.blocks)
        self.receiving[entry.client] = None if entry.end else frame
        if entry.end and len(frame.blocks) < MIN_FRAME:
            self.later(edge + 1, "return", cell)
            self.later(edge + 2, "RUNTS")
            self.discard(frame.cells[:-1], edge)
            return
        self.later(edge + 1, "keep")
        if entry.end:
            self.append(frame, edge)

    def dispose(self, frame, reason, edge):
        """Abort the frame in reception: append it ending in an error block, or free a short one."""
        self.receiving[frame.client] = None
        frame.aborted = True
        self.later(edge + 2, "FRAMES_ABORTED", reason)
        if len(frame.blocks) < MIN_FRAME:
            self.discard(frame.cells, edge)
            return
        # the header write of the mark takes the cycle after the decision from the cell writes
        frame.blocks[-1] &= ~3
        self.mark_cycles.add(edge + 2)
        self.append(frame, edge)

    def append(self, frame, edge):
        frame.length = len(frame.blocks)
        queue = self.queues[frame.queue]
        frame.visible_at = edge + self.append_notice
        if not queue:
            frame.known_at = frame.visible_at
        queue.append(frame)
        self.later(edge + 2, "FRAMES_APPENDED")

    def discard(self, cells, edge):
        """The discard walk frees a chain one link read every other cycle, one chain after another."""
        if not cells:
            return
        start = max(edge + 3, self.discard_from)
        last = len(cells) - 1
        for k, cell in enumerate(cells):
            self.later(start + 2 * k + 1 if k < last else start + 2 * last, "free", cell)
        self.discard_from = start + 2 * last + 2

    def free_cells(self, cells):
        """Cells popped by reads issued in this cycle, free two cycles later."""
        for cell in cells:
            self.later(self.cycle + POP_FREE_DELAY, "free", cell)

    def settle(self, edge):
        freed = False
        for kind, value in self.effects.pop(edge, ()):
            if kind == "free" or kind == "return":
                (self.upper if value >= FIRST_UPPER_CELL else self.lower).release(value)
                if kind == "free":
                    self.free_count += 1
                    freed = True
            elif kind == "keep":
                self.free_count -= 1
            else:
                self.counters[kind] += 1
                self.interrupt_status |= EVENT_INTERRUPTS.get(kind, 0)
                if kind == "FRAMES_ABORTED":
                    self.abort_reasons[value] = self.abort_reasons.get(value, 0) + 1
        self.free_empty = not freed and self.free_count == 0
        in_use = CELLS - self.free_count
        if in_use > self.peak_cells:
            self.peak_cells = in_use


class Entry:
    __slots__ = ("due", "egress", "lane", "block", "filled", "skipped", "frame", "frame_end", "ahead")

    def __init__(self, due, egress, lane):
        self.due = due
        self.egress = egress
        self.lane = lane
        self.block = None
        self.filled = False
        self.skipped = False
        self.frame = None
        self.frame_end = False
        self.ahead = False


class Stream:
    __slots__ = ("number", "egress", "bank", "frame", "index", "discard", "inside", "entries", "passed", "output",
                 "current", "ready", "ahead_used", "releases", "held", "dry", "last_slot", "ring", "freeing",
                 "upcoming", "got", "completed", "starved", "key_list")

    def __init__(self, number, egress, bank):
        self.number = number
        self.egress = egress
        self.bank = bank
        self.frame = None
        self.index = 0
        self.discard = False
        self.inside = False
        self.entries = deque()
        self.passed = 0
        self.output = []
        self.current = None
        self.ready = deque()
        self.ahead_used = 0
        self.releases = deque()
        self.held = False
        self.dry = True
        self.last_slot = None
        self.ring = deque()
        self.freeing = 0
        self.upcoming = deque()
        self.got = 0
        self.completed = False
        self.starved = True
        self.key_list = ()


class RingEntry:
    __slots__ = ("frame", "index", "block", "last", "read_at")

    def __init__(self, frame, index):
        self.frame = frame
        self.index = index
        self.block = None
        self.last = False
        self.read_at = None


class Grant:
    """A stream's next read (or its next two, both blocks of one cell) as a sub-bank lane offers it."""
    __slots__ = ("stream", "frame", "index", "known", "entry", "key", "rank", "double", "room")

    def __init__(self, stream, frame, index, known, entry, key, rank):
        self.stream = stream
        self.entry = entry
        self.frame = frame
        self.index = index
        self.known = known
        self.key = key
        self.rank = rank
        self.double = False
        self.room = 0

    def order(self):
        return (self.key, self.rank)

    def pops_alone(self):
        return self.index == self.frame.length - 1


OutputFrame = namedtuple("OutputFrame", "egress bank client sequence blocks status end_cycle")
TdmRead = namedtuple("TdmRead", "egress slot bank source_slot written latency distance east_cycle")

CONTROLLER_COUNTERS = ("TDM_READ_CONFLICTS", "UNDERRUNS", "REFUSED_READS", "FRAMES_SENT")
TOP_COUNTERS = ("PARITY_ERRORS", "ERROR_BLOCKS", "BLOCKS_SENT")
NO_DEADLINE = 1 << 40


class Result:
    def __init__(self):
        self.east = []
        self.counters = {}
        self.tdm = []
        self.frames = {}
        self.occupancy = []
        self.buffer_peak = [0] * EGRESSES
        self.ahead_peak = [0] * EGRESSES
        self.buffer_overflows = 0
        self.held_slots = 0
        self.read_write_collisions = 0
        self.end_without_length = 0
        self.refused_writes = []
        self.abort_reasons = []
        self.peak_cells = []
        self.lower_cells_allocated = []

    def latencies(self):
        """Latency set per TDM connection, keyed by (egress, egress slot, bank, source slot)."""
        table = {}
        for read in self.tdm:
            table.setdefault((read.egress, read.slot, read.bank, read.source_slot), set()).add(read.latency)
        return table


class Switch:
    def __init__(self, classes=8, append_notice=3, head_notice=3, policy="deadline", entry_lead=ENTRY_LEAD,
                 buffer_entries=PACKET_BUFFER, unknown_length_reads=UNKNOWN_LENGTH_READS, frame_start="held",
                 read_ahead=READ_AHEAD, hold=HOLD, scheme="ring", ring_entries=RING_ENTRIES, ring_hold=RING_HOLD,
                 packet_lanes="bank", cell_order="any", ring_start="starved", read_key="deadline",
                 arbitration="speculative", lane_choices=1):
        self.scheme = scheme
        self.ring_entries = ring_entries
        self.ring_hold = ring_hold
        self.packet_lanes = packet_lanes
        self.cell_order = cell_order
        self.ring_start = ring_start
        self.read_key = read_key
        self.arbitration = arbitration
        self.lane_choices = lane_choices
        self.classes = classes
        self.entry_lead = entry_lead
        self.buffer_entries = buffer_entries
        self.unknown_length_reads = unknown_length_reads
        self.frame_start = frame_start
        self.read_ahead = read_ahead
        self.hold = hold
        self.append_notice = append_notice
        self.head_notice = head_notice
        self.policy = policy
        self.banks = [Bank(b, classes, append_notice) for b in range(BANKS)]
        self.owners = [[[0] * SLOTS for _ in range(EGRESSES)] for _ in range(2)]

    def configure(self, slot_maps=None, owners=None, quotas=None):
        """Load tables as if written before the run; slot_maps[set][bank][slot], owners[set][egress][slot]."""
        if slot_maps is not None:
            for table_set in range(2):
                for b in range(BANKS):
                    self.banks[b].slot_map[table_set] = list(slot_maps[table_set][b])
        if owners is not None:
            self.owners = [[list(owners[table_set][e]) for e in range(EGRESSES)] for table_set in range(2)]
        if quotas is not None:
            for b in range(BANKS):
                self.banks[b].quota = list(quotas[b])

    def clear(self):
        for bank in self.banks:
            bank.clear()
        self.counters = dict.fromkeys(CONTROLLER_COUNTERS, 0)
        self.controller_packet_blocks = [0] * EGRESSES
        self.controller_interrupt = 0
        self.streams = [Stream(e * BANKS + b, e, b) for e in range(EGRESSES) for b in range(BANKS)]
        self.stream_of = {(stream.egress, stream.bank): stream for stream in self.streams}
        self.allocated = [0] * EGRESSES
        self.entry_free_at = [[-1] * self.buffer_entries for _ in range(EGRESSES)]
        self.live_entries = [deque() for _ in range(EGRESSES)]
        self.rotation = 0
        self.offer_keys = {}

    def run(self, cycles, ingress, events=()):
        """Simulate cycles of in_* words; ingress(c) gives the four words (or None) at cycle c."""
        words = [ingress(c) for c in range(cycles)]
        markers = [bool(w[0] is not None and w[0].marker) for w in words]
        timeline = Timeline(cycles, markers, events)
        self.timeline = timeline
        # the slot lookahead sees the counter run on past the last cycle
        self.lookahead = Timeline(cycles + SLOT_HORIZON, markers + [False] * SLOT_HORIZON, events)
        writes = {}
        for event in events:
            if event.kind == "write" and event.address != CALENDAR_CONTROL:
                writes.setdefault(event.cycle, []).append(event)

        result = Result()
        self.result = result
        result.timeline = timeline
        result.refused_writes.extend((c, CALENDAR_CONTROL) for c in timeline.refused_controls)
        result.occupancy = [[0] * cycles for _ in range(BANKS)]
        result.east = [[None] * cycles for _ in range(EGRESSES)]
        self.pending_output = {}
        self.parity_writes = []
        self.clear()
        in_reset = False

        for c in range(cycles):
            self.last_cycle = c
            if timeline.reset[c]:
                if not in_reset:
                    self.collect(result)
                    self.clear()
                    for bank in self.banks:
                        bank.reset_tables()
                    self.owners = [[[0] * SLOTS for _ in range(EGRESSES)] for _ in range(2)]
                    in_reset = True
                for event in writes.get(c, ()):
                    if event.address >= 0x100:
                        result.refused_writes.append((c, event.address))
                continue
            in_reset = False

            for event in writes.get(c, ()):
                self.register_write(c, event, result)

            for b, bank in enumerate(self.banks):
                bank.capture(c, words[c][b], timeline)
                bank.pack(c, timeline)
                bank.write(c)

            self.controller(c, timeline, result)
            if any(bank.alarm for bank in self.banks):
                self.controller_interrupt |= 8

            for b, bank in enumerate(self.banks):
                result.occupancy[b][c] = bank.cells_in_use()

        self.collect(result)
        self.finish_east(result, cycles)
        return result

    def register_write(self, c, event, result):
        address = event.address & ~3
        data = event.value
        timeline = self.timeline
        running = timeline.running[c]
        refused = False
        if 0x200 <= address < 0xA00:
            bank = self.banks[(address - 0x200) >> 9]
            offset = (address - 0x200) & 0x1FF
            if offset < 0x100:
                table_set = offset >> 7
                slot = (offset & 0x7F) >> 2
                if slot >= SLOTS or running and (table_set == timeline.bank_set[c] or timeline.pending[c]):
                    refused = True
                else:
                    bank.slot_map[table_set][slot] = data & 0x7FFF
            elif offset < 0x150:
                bank.quota[(offset - 0x100) >> 2] = data & 0xFF
            elif offset == 0x184:
                bank.interrupt_status &= ~data
            else:
                refused = offset != 0x188
        elif 0xA00 <= address < 0xE00:
            offset = address - 0xA00
            table_set = offset >> 9
            egress = (offset >> 7) & 3
            slot = (offset & 0x7F) >> 2
            if slot >= SLOTS or running and (table_set == timeline.controller_set[c] or timeline.pending[c]):
                refused = True
            else:
                self.owners[table_set][egress][slot] = data & 0x3FF
        elif address == 0xE08:
            self.controller_interrupt &= ~data
        elif address == PARITY_INJECT:
            self.parity_writes.append((c, data & 0xF))
        else:
            refused = address not in ACCEPTED_WITHOUT_EFFECT
        if refused:
            result.refused_writes.append((c, event.address))

    def controller(self, c, timeline, result):
        """Reads issued in cycle c: TDM reads for the egress word of counter cycle c - 2, then packet reads."""
        word_cycle = c - TDM_READ_OFFSET
        lanes = [[True, True] for _ in range(BANKS)]
        budget = [2] * EGRESSES
        outputs = None
        if self.scheme == "ring":
            for stream in self.streams:
                stream.freeing = 0
            if word_cycle >= 0 and timeline.egress[word_cycle]:
                outputs = self.tdm_reads(c, word_cycle, timeline, lanes, budget, result)
                self.ring_slots(c, word_cycle, outputs)
            if self.packet_lanes == "bank":
                budget = [PACKET_LANES] * EGRESSES
            elif self.packet_lanes == "own":
                budget = [EGRESS_PACKET_LANES] * EGRESSES
            self.ring_lookahead(c)
            if self.arbitration == "greedy":
                self.ring_reads(c, lanes, budget)
            else:
                self.ring_lane_reads(c, lanes, budget)
            # the stage that forms keys registers each stream's deadline list and ring occupancy
            for stream in self.streams:
                stream.key_list = tuple(due for due in stream.upcoming if due > c + 1)
            if outputs is not None:
                self.pending_output[word_cycle] = outputs
            return
        if word_cycle >= 0 and timeline.egress[word_cycle]:
            outputs = self.tdm_reads(c, word_cycle, timeline, lanes, budget, result)
            self.resolve_entries(c, outputs)
        self.allocate_entries(c, timeline, result)
        if self.policy == "deadline":
            self.deadline_reads(c, lanes, budget)
        else:
            self.round_robin_reads(c, lanes, budget)
        if outputs is not None:
            self.pending_output[word_cycle] = outputs

    def tdm_reads(self, c, word_cycle, timeline, lanes, budget, result):
        """TDM reads of one egress word; sources keep the lane content that PARITY_INJECT can hit."""
        position = timeline.position[word_cycle]
        round_number = timeline.round[word_cycle]
        table = self.owners[timeline.controller_set[word_cycle]]
        first = FIRST_SLOT[position]
        count = 2 if VALID[position] == 3 else 1
        source_round = (round_number - 1) & 3
        blocks = [[IDLE, IDLE] for _ in range(EGRESSES)]
        sources = [[None, None] for _ in range(EGRESSES)]
        for e in range(EGRESSES):
            for j in range(count):
                slot = first + j
                kind, bank, source_slot, sub_bank = decode_owner(table[e][slot])
                if kind != ENTRY_TDM:
                    continue
                budget[e] -= 1
                if not lanes[bank][sub_bank]:
                    blocks[e][j] = ERROR
                    self.counters["TDM_READ_CONFLICTS"] += 1
                    self.controller_interrupt |= 1
                    continue
                lanes[bank][sub_bank] = False
                row = 20 * (source_round & 1) + source_slot
                bank_model = self.banks[bank]
                for write in bank_model.tdm_writes.get(c + 1, ()):
                    if write[0] == sub_bank and write[1] == row:
                        result.read_write_collisions += 1
                block, tag, written_cycle, _ = bank_model.rows[sub_bank][row]
                sources[e][j] = block
                if tag != source_round or header(block) not in (DATA_HEADER, CONTROL_HEADER):
                    blocks[e][j] = ERROR
                else:
                    blocks[e][j] = block
                if tag == source_round and written_cycle is not None:
                    macro_read = c + 1
                    result.tdm.append(TdmRead(e, slot, bank, source_slot, written_cycle,
                                              macro_read + READ_PIPELINE - written_cycle,
                                              macro_read - (written_cycle + WRITE_PIPELINE), c + EAST_DELAY))
        return (blocks, sources)

    def packet_slots_at(self, word_cycle, timeline=None):
        """(egress, lane, bank) of every packet slot of the egress word of word_cycle."""
        timeline = timeline or self.timeline
        if word_cycle < 0 or word_cycle >= len(timeline.egress) or not timeline.egress[word_cycle]:
            return []
        position = timeline.position[word_cycle]
        table = self.owners[timeline.controller_set[word_cycle]]
        first = FIRST_SLOT[position]
        slots = []
        for e in range(EGRESSES):
            for j in range(2 if VALID[position] == 3 else 1):
                kind, bank, _, _ = decode_owner(table[e][first + j])
                if kind == ENTRY_PACKET:
                    slots.append((e, j, bank))
        return slots

    def ring_lookahead(self, c):
        """Every stream keeps the TDM read times of its slots in the next SLOT_HORIZON cycles, at most 20."""
        due = c + SLOT_HORIZON
        for e, _, bank in self.packet_slots_at(due - TDM_READ_OFFSET, self.lookahead):
            self.stream_of[(e, bank)].upcoming.append(due)
        for stream in self.streams:
            while stream.upcoming and stream.upcoming[0] <= c:
                stream.upcoming.popleft()

    def ring_slots(self, c, word_cycle, outputs):
        """Packet slots at their TDM read time take the head of their stream's ring, an idle or an error."""
        blocks, sources = outputs
        for e, j, bank in self.packet_slots_at(word_cycle):
            stream = self.stream_of[(e, bank)]
            ring = stream.ring
            head = ring[0] if ring else None
            if head is not None and head.read_at is not None and head.read_at < c and \
                    (head.index > 0 or head.frame.released or not head.frame.held and self.ring_start == "starved"):
                ring.popleft()
                stream.freeing += 1
                block = head.block
                sources[e][j] = block
                blocks[e][j] = block if header(block) in (DATA_HEADER, CONTROL_HEADER) else ERROR
                if stream.current is None:
                    stream.current = (head.frame, [])
                stream.current[1].append(blocks[e][j])
                stream.inside = not head.last
                if head.last:
                    self.emit_frame(stream, "aborted" if head.frame.aborted else "ok", c)
            elif stream.inside:
                frame = stream.current[0]
                blocks[e][j] = ERROR
                stream.inside = False
                self.counters["UNDERRUNS"] += 1
                self.controller_interrupt |= 2
                stream.current[1].append(ERROR)
                self.emit_frame(stream, "underrun", c)
                while ring and ring[0].frame is frame:
                    ring.popleft()
                    stream.freeing += 1
                if stream.frame is frame:
                    stream.discard = True
            else:
                blocks[e][j] = IDLE
                if ring or stream.frame is not None:
                    self.result.held_slots += 1

    def ring_options(self, stream, c, lanes, taken, budget, pops):
        """The stream's possible reads this cycle, each (key, block index, sub-bank, completes the cell)."""
        if stream.completed:
            return []
        e = stream.egress
        if stream.discard:
            frame = stream.frame
        else:
            if not stream.upcoming or taken[e] >= budget[e]:
                return []
            frame = stream.frame or self.choose_frame(stream, c)
            if frame is None:
                return []
        first = stream.index if stream.frame is not None else 0
        got = stream.got if stream.frame is not None else 0
        known = frame.known_at is not None and frame.known_at <= c
        if known:
            size = min(2, frame.length - first)
        elif first + 1 < MIN_FRAME:
            size = 2
        else:
            return []
        ring = stream.ring
        if not stream.discard and not got and len(ring) + stream.freeing + size > self.ring_entries:
            return []
        options = []
        for part in range(size):
            if got >> part & 1:
                continue
            if part and not got and self.cell_order != "any" and not stream.discard:
                continue
            i = first + part
            if not lanes[stream.bank][i & 1]:
                continue
            if not known and i >= self.unknown_length_reads:
                continue
            completes = (got | 1 << part) == (1 << size) - 1
            if completes and not pops[stream.bank]:
                continue
            if stream.discard:
                key = NO_DEADLINE
            else:
                position = len(ring) - size + part if got else len(ring) + part
                if self.read_key == "slack":
                    key = position - sum(1 for due in stream.upcoming if due <= c + POSITIONS)
                else:
                    key = stream.upcoming[position] if position < len(stream.upcoming) else NO_DEADLINE - 1
            options.append((key, i, i & 1, completes))
        return options

    def ring_reads(self, c, lanes, budget):
        """One pass in key order over every lane and egress at once: the read with the least key that still finds its
        sub-bank lane, a packet read left to its egress, ring entries and the bank's pop is issued, until none is
        left."""
        count = len(self.streams)
        rotation = self.rotation
        self.rotation = (rotation + 1) % count
        taken = [0] * EGRESSES
        pops = [True] * BANKS
        for stream in self.streams:
            stream.completed = False
            if stream.frame is None and self.choose_frame(stream, c) is None:
                stream.starved = True
        while True:
            best = None
            for stream in self.streams:
                for key, i, sub_bank, completes in self.ring_options(stream, c, lanes, taken, budget, pops):
                    order = (key, (stream.number - rotation) % count, i)
                    if best is None or order < best[0]:
                        best = (order, stream, i, sub_bank, completes)
            if best is None:
                break
            _, stream, i, sub_bank, completes = best
            lanes[stream.bank][sub_bank] = False
            if completes:
                pops[stream.bank] = False
            if not stream.discard:
                taken[stream.egress] += 1
            self.ring_read(stream, c, i, completes)

    def ring_lane_reads(self, c, lanes, budget):
        """Two stages: each free sub-bank lane ranks the reads of its bank's streams in its sub-bank by key, then the
        first choices are granted in key order. Bank lanes write every winner into its ring. Lanes of the egress
        ("own" or "shared") let each egress accept only as many winners as it has lanes, and a lane whose first
        choice is refused offers its second choice, of another stream, in a second pass. One stream may win both
        lanes of its bank with both blocks of its head cell; two streams that would both pop a cell leave the one
        with the greater key out."""
        count = len(self.streams)
        rotation = self.rotation
        self.rotation = (rotation + 1) % count
        pops = [True] * BANKS
        unlimited = [2 * SUB_BANKS * BANKS] * EGRESSES
        for stream in self.streams:
            stream.completed = False
            if stream.frame is None and self.choose_frame(stream, c) is None:
                stream.starved = True
        options = {stream: self.ring_options(stream, c, lanes, [0] * EGRESSES, unlimited, pops)
                   for stream in self.streams}
        if self.arbitration == "speculative":
            # keys were formed a cycle earlier, as if every read then offered had been granted
            keys = self.offer_keys
            self.offer_keys = {stream: self.speculative_keys(stream, c, options[stream]) for stream in self.streams}
            for stream in self.streams:
                if not stream.discard:
                    options[stream] = [(keys.get(stream, (NO_DEADLINE - 1,) * SUB_BANKS)[sub_bank], i, sub_bank,
                                        completes) for _, i, sub_bank, completes in options[stream]]
        elif self.arbitration == "registered":
            for stream in self.streams:
                if not stream.discard:
                    options[stream] = [(self.registered_key(stream, i), i, sub_bank, completes)
                                       for _, i, sub_bank, completes in options[stream]]
        choices = {}
        for b in range(BANKS):
            ranked = [[], []]
            for e in range(EGRESSES):
                stream = self.stream_of[(e, b)]
                for key, i, sub_bank, completes in options[stream]:
                    ranked[sub_bank].append(((key, (stream.number - rotation) % count), stream, i, completes))
            for k in range(SUB_BANKS):
                ranked[k].sort(key=lambda offer: offer[0])
                choices[(b, k)] = ranked[k][:self.lane_choices]

        taken = [0] * EGRESSES
        served = set()
        popped = set()
        for depth in range(self.lane_choices):
            offers = []
            for (b, k), ranked in choices.items():
                if (b, k) in served or len(ranked) <= depth:
                    continue
                offers.append((ranked[depth], b, k))
            for offer, b, k in sorted(offers, key=lambda item: (item[0][0], item[0][2])):
                order, stream, i, completes = offer
                if depth and any(choice[1] is stream for choice in choices[(b, k)][:depth]):
                    continue
                frame = stream.frame or self.choose_frame(stream, c)
                first = stream.index if stream.frame is not None else 0
                got = stream.got if stream.frame is not None else 0
                if stream.completed or got >> (i - first) & 1:
                    continue
                known = frame.known_at is not None and frame.known_at <= c
                size = min(2, frame.length - first) if known else 2
                completes = (got | 1 << (i - first)) == (1 << size) - 1
                if completes and b in popped:
                    continue
                if not stream.discard:
                    if taken[stream.egress] >= budget[stream.egress]:
                        continue
                    if not got and len(stream.ring) + stream.freeing + size > self.ring_entries:
                        continue
                    taken[stream.egress] += 1
                served.add((b, k))
                if completes:
                    popped.add(b)
                lanes[b][k] = False
                self.ring_read(stream, c, i, completes)

    def speculative_keys(self, stream, c, options):
        """The keys of the stream's next read in each sub-bank, from its state as it would be if every read offered
        in cycle c were granted."""
        if stream.discard:
            return (NO_DEADLINE,) * SUB_BANKS
        ring_length = len(stream.ring)
        frame = stream.frame or self.choose_frame(stream, c)
        if frame is None:
            return (self.ring_key(stream, ring_length), self.ring_key(stream, ring_length + 1))
        first = stream.index if stream.frame is not None else 0
        got = stream.got if stream.frame is not None else 0
        known = frame.known_at is not None and frame.known_at <= c
        size = min(2, frame.length - first) if known else 2
        after = got
        for _, i, _, _ in options:
            after |= 1 << (i - first)
        if after and not got:
            ring_length += size
        if after == (1 << size) - 1:
            return (self.ring_key(stream, ring_length), self.ring_key(stream, ring_length + 1))
        if after:
            return tuple(self.ring_key(stream, ring_length - size + part) for part in range(SUB_BANKS))
        return (self.ring_key(stream, ring_length), self.ring_key(stream, ring_length + 1))

    def ring_key(self, stream, position):
        # a slot can take block 0 of the head cell before block 1 is read, which leaves a negative position for
        # block 0; its key is never used, since that block is not offered again
        if position < 0:
            return NO_DEADLINE - 1
        return stream.upcoming[position] if position < len(stream.upcoming) else NO_DEADLINE - 1

    def registered_key(self, stream, i):
        """The key of block i from the deadline list registered at the end of the cycle before, without the slots
        of this cycle, and the ring occupancy after this cycle's slots. Only a slot that enters the list in this
        cycle is missing from it."""
        first = stream.index if stream.frame is not None else 0
        got = stream.got if stream.frame is not None else 0
        frame = stream.frame or self.choose_frame(stream, self.last_cycle)
        known = frame.known_at is not None and frame.known_at <= self.last_cycle
        size = min(2, frame.length - first) if known else 2
        part = i - first
        position = len(stream.ring) - size + part if got else len(stream.ring) + part
        return stream.key_list[position] if position < len(stream.key_list) else NO_DEADLINE - 1

    def ring_read(self, stream, c, i, completes):
        e = stream.egress
        if stream.frame is None:
            stream.frame = self.choose_frame(stream, c)
            stream.index = 0
            stream.got = 0
            stream.frame.held = stream.starved
            stream.starved = False
        frame = stream.frame
        first = stream.index
        known = frame.known_at is not None and frame.known_at <= c
        size = min(2, frame.length - first) if known else 2
        ring = stream.ring
        self.controller_packet_blocks[e] += 1
        if not stream.discard:
            if not stream.got:
                for part in range(size):
                    ring.append(RingEntry(frame, first + part))
            entry = ring[len(ring) - size + (i - first)]
            entry.block = frame.blocks[i]
            entry.read_at = c
            entry.last = known and i == frame.length - 1
            used = len(ring) + stream.freeing
            if used > self.result.ahead_peak[e]:
                self.result.ahead_peak[e] = used
        stream.got |= 1 << (i - first)
        if i == first:
            frame.prefix = max(frame.prefix, first + 1)
        if completes:
            frame.prefix = first + size
            stream.completed = True
            self.banks[stream.bank].free_cells([frame.cells[first >> 1]])
            stream.index = first + size
            stream.got = 0
        if frame.prefix >= min(self.ring_hold, frame.length if known else MIN_FRAME):
            frame.released = True
        if completes and known and stream.index >= frame.length:
            self.end_frame(stream, c)

    def resolve_entries(self, c, outputs):
        """Packet slots whose read deadline has passed take their block, an idle or an error."""
        blocks, sources = outputs
        for stream in self.streams:
            entries = stream.entries
            while entries and entries[0].due == c:
                entry = entries.popleft()
                if entry.ahead:
                    stream.releases.append(c + AHEAD_RELEASE)
                if entry.filled or entry.skipped:
                    stream.passed -= 1
                if entry.filled:
                    block = entry.block
                    sources[entry.egress][entry.lane] = block
                    if header(block) in (DATA_HEADER, CONTROL_HEADER):
                        blocks[entry.egress][entry.lane] = block
                    else:
                        blocks[entry.egress][entry.lane] = ERROR
                    if stream.current is None:
                        stream.current = (entry.frame, [])
                    stream.current[1].append(blocks[entry.egress][entry.lane])
                    if entry.frame_end:
                        frame = entry.frame
                        status = "aborted" if frame.aborted else "ok"
                        self.emit_frame(stream, status, c)
                elif stream.inside and not entry.skipped:
                    blocks[entry.egress][entry.lane] = ERROR
                    stream.inside = False
                    stream.discard = True
                    self.counters["UNDERRUNS"] += 1
                    self.controller_interrupt |= 2
                    stream.current[1].append(ERROR)
                    self.emit_frame(stream, "underrun", c)
                else:
                    blocks[entry.egress][entry.lane] = IDLE
                    stream.dry = True

    def emit_frame(self, stream, status, c):
        frame, blocks = stream.current
        stream.output.append(OutputFrame(stream.egress, frame.bank, frame.client, frame.sequence,
                                         tuple(blocks), status, c + EAST_DELAY))
        stream.current = None

    def allocate_entries(self, c, timeline, result):
        """Each packet slot takes the next buffer entry of its egress entry_lead cycles before its TDM read time."""
        due = c + self.entry_lead
        word_cycle = due - TDM_READ_OFFSET
        if word_cycle >= len(timeline.running) or word_cycle < 0 or not timeline.egress[word_cycle]:
            return
        position = timeline.position[word_cycle]
        table = self.owners[timeline.controller_set[word_cycle]]
        first = FIRST_SLOT[position]
        for e in range(EGRESSES):
            live = self.live_entries[e]
            while live and live[0] < c:
                live.popleft()
            for j in range(2 if VALID[position] == 3 else 1):
                kind, bank, _, _ = decode_owner(table[e][first + j])
                if kind != ENTRY_PACKET:
                    continue
                index = self.allocated[e] % self.buffer_entries
                self.allocated[e] += 1
                if self.entry_free_at[e][index] >= c:
                    result.buffer_overflows += 1
                free_at = due + BUFFER_WRITE_DELAY
                self.entry_free_at[e][index] = free_at
                live.append(free_at)
                if len(live) > result.buffer_peak[e]:
                    result.buffer_peak[e] = len(live)
                stream = self.stream_of[(e, bank)]
                entry = Entry(due, e, j)
                stream.entries.append(entry)
                stream.last_slot = c
                if stream.held:
                    entry.skipped = True
                    stream.passed += 1
                elif stream.ready:
                    self.take_ahead(stream)

    def take_ahead(self, stream):
        """The stream's new entry takes its oldest block read ahead, which stays in its ahead entry."""
        entry = stream.entries[stream.passed]
        entry.frame, entry.block, entry.frame_end = stream.ready.popleft()
        entry.filled = True
        entry.ahead = True
        stream.passed += 1
        stream.inside = not entry.frame_end

    def ahead_room(self, stream, c):
        """Ahead entries the stream may fill now: none without a slot of its own in the last round."""
        while stream.releases and stream.releases[0] <= c:
            stream.releases.popleft()
            stream.ahead_used -= 1
        if stream.last_slot is None or c - stream.last_slot > AHEAD_SPAN:
            return 0
        return self.read_ahead - stream.ahead_used

    def choose_frame(self, stream, c):
        bank = self.banks[stream.bank]
        for traffic_class in range(self.classes):
            queue = bank.queues[stream.egress * self.classes + traffic_class]
            if queue and queue[0].visible_at <= c:
                return queue[0]
        return None

    def head_grant(self, stream, c, budget, rank):
        """The stream's next read as a lane candidate, keyed by the deadline of its oldest waiting entry, or
        ranked after every deadline when it reads ahead."""
        entries = stream.entries
        room = self.ahead_room(stream, c)
        if stream.frame is None and not stream.discard and (stream.passed < len(entries) or room > 0):
            frame = self.choose_frame(stream, c)
            if frame is None:
                return None
            stream.frame = frame
            stream.index = 0
            # "visible": a frame starts only in an entry taken once it was visible
            while self.frame_start == "visible" and stream.passed < len(entries) and \
                    entries[stream.passed].due - self.entry_lead < frame.visible_at:
                entries[stream.passed].skipped = True
                stream.passed += 1
            # "held": a frame that starts after idle slots reads ahead before it leaves, and the entries
            # taken meanwhile carry idle blocks
            if self.frame_start == "held" and self.read_ahead and stream.dry and not stream.ready:
                stream.held = True
                while stream.passed < len(entries):
                    entries[stream.passed].skipped = True
                    stream.passed += 1
        entry = stream.passed
        if stream.discard:
            key = NO_DEADLINE
        else:
            if budget[stream.egress] == 0 or entry >= len(entries) and room <= 0:
                return None
            key = entries[entry].due if entry < len(entries) else NO_DEADLINE - 1
        frame = stream.frame or self.choose_frame(stream, c)
        if frame is None:
            return None
        i = stream.index if stream.frame is not None else 0
        known = frame.known_at is not None and frame.known_at <= c
        if not known and i >= self.unknown_length_reads:
            return None
        grant = Grant(stream, frame, i, known, entry, key, rank)
        grant.room = room
        return grant

    def can_double(self, grant, budget):
        """Both blocks of the head cell in one cycle: the second exists and has its entry and egress lane."""
        stream = grant.stream
        i = grant.index + 1
        if grant.known and i >= grant.frame.length or not grant.known and i >= self.unknown_length_reads:
            return False
        if stream.discard:
            return True
        space = len(stream.entries) - grant.entry + max(0, grant.room)
        return budget[stream.egress] >= 2 and space >= 2

    def deadline_reads(self, c, lanes, budget):
        """Earliest deadline first: each free sub-bank lane picks one stream of its bank, then each egress
        accepts packet blocks in deadline order up to its free egress lanes; ties rotate round robin."""
        count = len(self.streams)
        rotation = self.rotation
        self.rotation = (rotation + 1) % count
        reads = []
        for b in range(BANKS):
            heads = []
            for e in range(EGRESSES):
                stream = self.stream_of[(e, b)]
                grant = self.head_grant(stream, c, budget, (stream.number - rotation) % count)
                if grant is not None:
                    heads.append(grant)
            if not heads:
                continue
            lane0 = None
            if lanes[b][0]:
                candidates = [g for g in heads if g.index & 1 == 0]
                if candidates:
                    lane0 = min(candidates, key=Grant.order)
            lane1 = None
            if lanes[b][1]:
                candidates = [g for g in heads if g.index & 1 == 1]
                if lane0 is not None and self.can_double(lane0, budget):
                    candidates.append(lane0)
                if candidates:
                    lane1 = min(candidates, key=Grant.order)
                    if lane1 is lane0:
                        lane0.double = True
                        lane1 = None

            # a lone last block on lane 0 and a second block on lane 1 would both pop the bank's queues
            if lane0 is not None and lane1 is not None and lane0.known and lane0.pops_alone():
                if lane1.order() < lane0.order():
                    lane0 = None
                else:
                    lane1 = None
            for grant in (lane0, lane1):
                if grant is None:
                    continue
                for part in range(2 if grant.double else 1):
                    reads.append((self.entry_due(grant, part), grant.rank, part, grant))

        accepted = {}
        taken = [0] * EGRESSES
        for due, _, part, grant in sorted(reads, key=lambda read: read[:3]):
            stream = grant.stream
            if not stream.discard:
                if taken[stream.egress] >= budget[stream.egress]:
                    continue
                taken[stream.egress] += 1
            accepted.setdefault(id(grant), [grant, 0])[1] += 1
        for grant, blocks in accepted.values():
            for part in range(blocks):
                self.issue_read(grant.stream, c, grant.frame, grant.index + part, grant.known, grant.entry + part)

    def entry_due(self, grant, part):
        stream = grant.stream
        if stream.discard:
            return NO_DEADLINE
        if grant.entry + part < len(stream.entries):
            return stream.entries[grant.entry + part].due
        return NO_DEADLINE - 1

    def issue_read(self, stream, c, frame, i, known, entry_index):
        b = stream.bank
        e = stream.egress
        stream.frame = frame
        last = i == frame.length - 1
        if i & 1 or last:
            self.banks[b].free_cells([frame.cells[i >> 1]])
        self.controller_packet_blocks[e] += 1
        if not stream.discard:
            stream.dry = False
        if not stream.discard and (stream.held or stream.passed >= len(stream.entries)):
            stream.ready.append((frame, frame.blocks[i], last))
            stream.ahead_used += 1
            if stream.ahead_used > self.result.ahead_peak[e]:
                self.result.ahead_peak[e] = stream.ahead_used
            if stream.held and len(stream.ready) >= self.hold:
                stream.held = False
        elif not stream.discard:
            while stream.passed < entry_index:
                stream.entries[stream.passed].skipped = True
                stream.passed += 1
            entry = stream.entries[stream.passed]
            stream.passed += 1
            entry.filled = True
            entry.block = frame.blocks[i]
            entry.frame = frame
            entry.frame_end = last
            stream.inside = not last
        stream.index = i + 1
        if last:
            if not known:
                self.result.end_without_length += 1
            self.end_frame(stream, c)

    def round_robin_reads(self, c, lanes, budget):
        """The previous scheme: streams in an order that rotates each cycle, each taking what it can."""
        pops = [1] * BANKS
        count = len(self.streams)
        order = [self.streams[(self.rotation + n) % count] for n in range(count)]
        self.rotation = (self.rotation + 1) % count
        for stream in order:
            if not stream.discard and stream.passed >= len(stream.entries):
                continue
            for reads in range(2):
                read = self.next_round_robin_read(stream, c, lanes, budget, pops, reads)
                if read is None:
                    break
                frame, i, sub_bank, pop, known = read
                lanes[stream.bank][sub_bank] = False
                if pop:
                    pops[stream.bank] = 0
                if not stream.discard:
                    budget[stream.egress] -= 1
                self.issue_read(stream, c, frame, i, known, stream.passed)

    def next_round_robin_read(self, stream, c, lanes, budget, pops, reads_this_cycle):
        if reads_this_cycle == 2 or (reads_this_cycle == 1 and stream.frame is None):
            return None
        frame = stream.frame or self.choose_frame(stream, c)
        if frame is None:
            return None
        i = stream.index if stream.frame is not None else 0
        known = frame.known_at is not None and frame.known_at <= c
        if not known and i >= self.unknown_length_reads:
            return None
        sub_bank = i & 1
        if reads_this_cycle == 1 and sub_bank == 0:
            return None
        if not lanes[stream.bank][sub_bank]:
            return None
        pop = sub_bank == 1 or i == frame.length - 1
        if pop and not pops[stream.bank]:
            return None
        if not stream.discard and (budget[stream.egress] == 0 or stream.passed >= len(stream.entries)):
            return None
        return (frame, i, sub_bank, pop, known)

    def end_frame(self, stream, c):
        bank = self.banks[stream.bank]
        queue = bank.queues[stream.frame.queue]
        queue.popleft()
        if queue and queue[0].known_at is None:
            queue[0].known_at = c + self.head_notice
        self.counters["FRAMES_SENT"] += 1
        stream.frame = None
        stream.index = 0
        stream.discard = False

    def finish_east(self, result, cycles):
        """Build the east words, apply parity injection and count the egress-stage figures."""
        timeline = self.timeline
        resets = [c for c in range(cycles) if timeline.reset[c]]
        last_reset = resets[-1] if resets else -1
        armed = [deque() for _ in range(EGRESSES)]
        for write_cycle, mask in self.parity_writes:
            for e in range(EGRESSES):
                if mask >> e & 1:
                    armed[e].append(write_cycle)
        counts = {name: [0] * EGRESSES for name in TOP_COUNTERS}
        interrupt = 0

        for word_cycle in sorted(self.pending_output):
            east_cycle = word_cycle + K + 1
            if east_cycle >= cycles:
                continue
            if any(timeline.reset[t] for t in range(word_cycle, east_cycle)):
                continue
            blocks, sources = self.pending_output[word_cycle]
            position = timeline.position[word_cycle]
            count = 2 if VALID[position] == 3 else 1
            for e in range(EGRESSES):
                word_blocks = blocks[e]
                for j in range(count):
                    source = sources[e][j]
                    # the injected bit flip always fails the even-parity check, so the block leaves as an error
                    if armed[e] and armed[e][0] + 3 <= east_cycle and source is not None and source != IDLE:
                        armed[e].popleft()
                        word_blocks[j] = ERROR
                        if east_cycle > last_reset:
                            counts["PARITY_ERRORS"][e] += 1
                            interrupt |= 1 << e
                    if east_cycle > last_reset:
                        if word_blocks[j] != IDLE:
                            counts["BLOCKS_SENT"][e] += 1
                        if word_blocks[j] == ERROR:
                            counts["ERROR_BLOCKS"][e] += 1
                result.east[e][east_cycle] = calendar_word(position, word_blocks[0],
                                                           word_blocks[1] if count == 2 else 0)

        for name, values in counts.items():
            for e in range(EGRESSES):
                result.counters[f"top.{name}[{e}]"] = values[e]
        result.counters["top.EGRESS_INTERRUPT_STATUS"] = interrupt

    def collect(self, result):
        """Add the counters of the period since the last reset to the result (counters restart at a reset)."""
        counters = {}
        for bank in self.banks:
            for name, value in bank.counters.items():
                counters[f"bank{bank.index}.{name}"] = value
            counters[f"bank{bank.index}.CELLS_IN_USE"] = bank.cells_in_use()
            counters[f"bank{bank.index}.INTERRUPT_STATUS"] = bank.interrupt_status
        for name, value in self.counters.items():
            counters[f"controller.{name}"] = value
        counters["controller.INTERRUPT_STATUS"] = self.controller_interrupt
        last = self.last_cycle
        timeline = self.timeline
        counters["controller.CALENDAR_STATUS"] = (int(timeline.running[last]) | timeline.controller_set[last] << 1 |
                                                  int(timeline.pending[last]) << 2 | timeline.bank_set[last] << 3)
        for bank in self.banks:
            counters[f"bank{bank.index}.BANK_STATUS"] = (int(bank.alarm) | timeline.bank_set[last] << 1 |
                                                         (CELLS - bank.cells_in_use()) << 8)
        for e in range(EGRESSES):
            counters[f"controller.PACKET_BLOCKS[{e}]"] = self.controller_packet_blocks[e]
        result.counters = counters
        result.abort_reasons = [dict(bank.abort_reasons) for bank in self.banks]
        result.peak_cells = [bank.peak_cells for bank in self.banks]
        result.lower_cells_allocated = [bank.lower_cells_allocated for bank in self.banks]
        for stream in self.streams:
            result.frames.setdefault((stream.egress, stream.bank), []).extend(stream.output)
            stream.output = []
