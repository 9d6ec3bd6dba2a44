# ==========================================================================
# ebro.py : cycle-accurate model of ebro_fec at its ports
# ==========================================================================

from collections import deque

import numpy as np

import zipper
from zipper import H, HALF, LANES, ROWS, decode, own_row_beat, sizes

RECORD_LATENCY = 4
CREDIT_LATENCY = 3
REQUEST_LATENCY = 3
DECODER_DEPTH = 4
HISTORY_CYCLES = 2 * RECORD_LATENCY - 1
CREDITS = 8
CREDIT_FIELD_MAX = 7
CREDIT_SPREAD = True
CREDIT_HOLDOVER = True
RECORD_SLOTS = 2
LOCAL_FLIP_SLOTS = 4
STALL_ENTRIES = 4
STALL_AGE_LIMIT = 40
STALL_PASSES_BEFORE = 2
QUEUE_SHARE = 8
CHASE_INTERVAL = 4
CHASE_LATENCY = 16
CHASE_POSITIONS = 4
VIRTUAL_COST = 8
COMPLETE_CHUNK = 7
NEVER = -(1 << 40)
RACE_FILTER = True
DELAY = [int(value) for value in zipper.DELAY]

COUNTERS = ("CHASE_MAX", "CORRECTED", "UNCORRECTABLE", "HELD", "STALLS",
            "CHASE_COMMITS", "CHASE_DROPS", "RACE_DROPS", "LATE_FLIPS", "BEATS")
ID_VALUE = 0x45425246
CTRL_RESET = 0x3


# --------------------------------------------------------------------------
# Beat contributions
# --------------------------------------------------------------------------

def _virtual_destination():
    table = np.zeros((16, 2 * HALF), dtype=np.int64)
    for beat in range(16):
        for e in range(2):
            for column in range(HALF):
                row = (2 * beat + e - column) % ROWS
                table[beat, HALF * e + column] = DELAY[column] * ROWS + row
    return table


VIRTUAL_DESTINATION = _virtual_destination()


def beat_contributions(beat, signs):
    """Syndrome updates of one beat, indexed [chunk offset 0..7][row]."""
    bits = signs.reshape(2 * HALF).astype(bool)
    h_virtual = np.tile(zipper.H_ARRAY[:HALF], 2)
    h_real = zipper.H_ARRAY[HALF:]
    total = np.zeros(8 * ROWS, dtype=np.int64)
    np.bitwise_xor.at(total, VIRTUAL_DESTINATION[beat][bits], h_virtual[bits])
    for e in range(2):
        real = h_real[signs[e].astype(bool)]
        if len(real):
            total[2 * beat + e] ^= int(np.bitwise_xor.reduce(real))
    return total.reshape(8, ROWS)


def partner_record(lane, chunk, local, position):
    """Record that the destination row sends for the same bit."""
    row = zipper.global_row(lane, local)
    if position >= HALF:
        column = position - HALF
        return ((chunk + DELAY[column]) % 32, (row - column) % ROWS, column)
    return ((chunk - DELAY[position]) % 32, (row + position) % ROWS, position + HALF)


# --------------------------------------------------------------------------
# Pipeline items
# --------------------------------------------------------------------------

class Beat:
    def __init__(self, chunk, index, signs, magnitudes):
        self.chunk = chunk
        self.index = index
        self.complete = chunk >= COMPLETE_CHUNK
        self.signs = signs
        self.magnitudes = magnitudes
        self.contributions = None


class Decode:
    def __init__(self, read_cycle, decoder, chunk, local, window, syndrome):
        self.read_cycle = read_cycle
        self.commit_cycle = read_cycle + DECODER_DEPTH
        self.decoder = decoder
        self.chunk = chunk
        self.local = local
        self.window = window
        self.syndrome = syndrome
        self.result = decode(syndrome)
        self.rotation = 0


class StallEntry:
    def __init__(self, chunk, local, offer_cycle):
        self.chunk = chunk
        self.local = local
        self.offer_cycle = offer_cycle
        self.flag = False


class QueueEntry:
    def __init__(self, chunk, local, column, source, entered):
        self.chunk = chunk
        self.local = local
        self.column = column
        self.source = source
        self.entered = entered


class ChaseResult:
    def __init__(self, lane, chunk, local, flips):
        self.lane = lane
        self.chunk = chunk
        self.local = local
        self.flips = flips


class Claim:
    """Actions of one claimant: local flips, records and flip counts."""

    def __init__(self, lane, chunk, local, positions):
        row = zipper.global_row(lane, local)
        self.local_flips = []
        self.records = []
        self.flips = [0] * LANES
        for position in positions:
            if position >= HALF:
                column = position - HALF
                self.local_flips.append(column)
                self.flips[lane] += 1
                destination_row = (row - column) % ROWS
                record = ((chunk + DELAY[column]) % 32, destination_row // LANES, column)
                self.records.append((destination_row % LANES, record))
            else:
                destination_row = (row + position) % ROWS
                destination = destination_row % LANES
                record = ((chunk - DELAY[position]) % 32, destination_row // LANES,
                          position + HALF)
                self.records.append((destination, record))
                self.flips[destination] += 1
        self.per_destination = [0] * LANES
        for destination, _ in self.records:
            self.per_destination[destination] += 1


# --------------------------------------------------------------------------
# Lane partition
# --------------------------------------------------------------------------

class Lane:
    def __init__(self, top, lane_id, hard_ram=None):
        self.top = top
        self.lane_id = lane_id
        self.decoders = top.decoders
        self.window = top.window
        self.slots = top.slots

        # syndrome array by window position and local row
        self.syndrome = np.zeros((self.slots, 8), dtype=np.int64)
        self.updated = np.full((self.slots, 8), NEVER, dtype=np.int64)
        self.frame = None

        self.decodes = []
        self.stall_table = [None] * STALL_ENTRIES

        # credits by destination, history of outgoing records
        self.credits = [CREDITS] * LANES
        self.history = deque()

        # flip queue by source share
        self.queue = [None] * (QUEUE_SHARE * LANES)

        # hard-bit buffer, SRAM 0 columns 0..63, SRAM 1 columns 64..127
        if hard_ram is None:
            hard_ram = [[0] * 128, [0] * 128]
        self.hard_ram = hard_ram
        self.ram_writes = []
        self.rmw_started = [deque(), deque()]
        self.last_beat_a = None
        self.last_read = NEVER
        self.outgoing = {}

        self.credit_returns = [0] * LANES
        self.credit_pending = [0] * LANES
        self.local_flips = []
        self.chase_register = None

    # Frame helpers
    def position(self, chunk):
        return chunk - (self.frame - self.window)

    def chunk_of(self, chunk32):
        offset = ((chunk32 - self.frame + 16) % 32) - 16
        return self.frame + offset

    def in_array(self, chunk):
        return 0 <= self.position(chunk) < self.slots

    def mark_update(self, chunk, local, cycle):
        self.updated[self.position(chunk), local] = cycle
        for entry in self.stall_table:
            if entry is not None and entry.chunk == chunk and entry.local == local:
                entry.flag = True

    def row_read(self, chunk, local):
        return (chunk + self.slots) * 8 + local <= self.last_read

    # Period start
    def shift(self, chunk):
        if self.frame is not None:
            assert chunk == self.frame + 1
            self.syndrome[:-1] = self.syndrome[1:].copy()
            self.updated[:-1] = self.updated[1:].copy()
        else:
            self.syndrome[:] = 0
            self.updated[:] = NEVER
        self.syndrome[-1] = 0
        self.updated[-1] = NEVER
        self.frame = chunk

    # Stage C
    def start_decodes(self, cycle, beat):
        assert beat.chunk == self.frame
        for decoder in range(self.decoders):
            slot = self.decoders * beat.index + decoder
            window, local = divmod(slot, 8)
            chunk = beat.chunk - self.window + window
            if chunk < COMPLETE_CHUNK:
                continue
            syndrome = int(self.syndrome[window, local])
            self.top.count_decode(self.lane_id, chunk, local)
            item = Decode(cycle, decoder, chunk, local, window, syndrome)
            item.rotation = beat.chunk % self.decoders
            self.decodes.append(item)

    # Stage B
    def arrive(self, cycle, beat):
        contributions = beat.contributions[:, self.lane_id::LANES]
        base = self.window
        self.syndrome[base:base + 8] ^= contributions
        touched = contributions != 0
        self.updated[base:base + 8][touched] = cycle

    # Outgoing read
    def outgoing_read(self, cycle, beat):
        local = beat.index // 2
        chunk = beat.chunk - self.slots
        word = (beat.chunk % self.slots) * 8 + local
        value = self.hard_ram[0][word] | (self.hard_ram[1][word] << 64)
        merged = 0
        for index, entry in enumerate(self.queue):
            if entry is None or entry.entered >= cycle:
                continue
            if entry.chunk == chunk and entry.local == local:
                merged ^= 1 << entry.column
                self.leave_queue(cycle, index, "merge")
                self.top.statistics["outgoing_merges"] += 1
        self.last_read = beat.chunk * 8 + local
        self.top.statistics["row_reads"][(self.lane_id, chunk, local)] = cycle
        self.outgoing[cycle] = value ^ merged

        row = np.packbits(beat.signs[self.lane_id % 2][::-1]).tobytes()
        new_value = int.from_bytes(row, "big")
        self.ram_writes.append((cycle + 2, 0, word, new_value & ((1 << 64) - 1)))
        self.ram_writes.append((cycle + 2, 1, word, new_value >> 64))

    def leave_queue(self, cycle, index, reason):
        entry = self.queue[index]
        self.queue[index] = None
        self.credit_returns[entry.source] += 1
        self.top.trace(cycle, "L%d %s e%d c%d r%d col%d src%d" % (
            self.lane_id, reason, index, entry.chunk, entry.local, entry.column,
            entry.source))

    def enter_queue(self, cycle, chunk, local, column, source):
        share = range(QUEUE_SHARE * source, QUEUE_SHARE * (source + 1))
        for index in share:
            if self.queue[index] is None:
                self.queue[index] = QueueEntry(chunk, local, column, source, cycle)
                self.note_same_bit(cycle, index)
                statistics = self.top.statistics
                statistics["flip_entries"].setdefault((self.lane_id, chunk, local), cycle)
                statistics["queue_peak"] = max(statistics["queue_peak"],
                                               sum(item is not None for item in self.queue))
                statistics["share_peak"] = max(statistics["share_peak"], sum(
                    self.queue[item] is not None for item in share))
                self.top.trace(cycle, "L%d queue e%d c%d r%d col%d src%d" % (
                    self.lane_id, index, chunk, local, column, source))
                return
        raise AssertionError("flip queue share %d of lane %d overflows" % (source, self.lane_id))

    def note_same_bit(self, cycle, index):
        """Pairs of entries of two shares that flip one bit."""
        flip = self.queue[index]
        fills = [sum(entry is not None for entry in self.queue[QUEUE_SHARE * share:
                                                               QUEUE_SHARE * (share + 1)])
                 for share in range(LANES)]
        for other, entry in enumerate(self.queue):
            if (entry is not None and entry.source != flip.source
                    and (entry.chunk, entry.local, entry.column)
                    == (flip.chunk, flip.local, flip.column)):
                self.top.statistics["same_bit_pairs"].append(
                    (cycle, self.lane_id, other, index, fills[entry.source], fills[flip.source]))

    # Flip network input
    def absorb(self, cycle, records):
        for input_slot, source, record in records:
            chunk32, local, position = record
            partner = partner_record(self.lane_id, chunk32, local, position)
            partner_lane = partner[1] % LANES
            assert partner_lane == source
            key = (partner[0], partner[1] // LANES, partner[2])
            sent_before = [(sent_cycle, slot)
                           for sent_cycle, destination, slot, sent in self.history
                           if sent_cycle >= cycle - HISTORY_CYCLES
                           and destination == source and sent == key]
            if RACE_FILTER and sent_before:
                self.top.count("RACE_DROPS")
                self.top.statistics["race_drops"].append(
                    (cycle, self.lane_id, input_slot) + sent_before[0])
                self.top.trace(cycle, "L%d race drop src%d %s" % (self.lane_id, source, record))
                if position >= HALF:
                    self.credit_returns[source] += 1
                continue

            chunk = self.chunk_of(chunk32)
            if self.in_array(chunk):
                self.syndrome[self.position(chunk), local] ^= H[position]
                self.mark_update(chunk, local, cycle)
            else:
                self.top.statistics["outside_array"] += 1
                self.top.trace(cycle, "L%d outside array c%d r%d p%d" % (
                    self.lane_id, chunk, local, position))
            if position < HALF:
                continue
            column = position - HALF
            if self.row_read(chunk, local):
                self.top.count("LATE_FLIPS")
                self.top.trace(cycle, "L%d late flip c%d r%d col%d" % (
                    self.lane_id, chunk, local, column))
                self.credit_returns[source] += 1
                continue
            self.enter_queue(cycle, chunk, local, column, source)

    def enter_local_flips(self, cycle):
        for chunk, local, column in self.local_flips:
            self.enter_queue(cycle, chunk, local, column, self.lane_id)
        self.local_flips = []

    # Commit cycle
    def commit(self, cycle, chase_result, decode_enable, chase_enable):
        for index, entry in enumerate(self.stall_table):
            if entry is not None and cycle - entry.offer_cycle >= STALL_AGE_LIMIT:
                self.stall_table[index] = None
        free_entries = [index for index, entry in enumerate(self.stall_table) if entry is None]

        record_slots = [RECORD_SLOTS] * LANES
        local_slots = [LOCAL_FLIP_SLOTS]
        credits = list(self.credits)
        sent_per_destination = [0] * LANES

        def shortage(claim):
            if any(claim.per_destination[lane] > record_slots[lane] for lane in range(LANES)):
                return "slots"
            if len(claim.local_flips) > local_slots[0]:
                return "local"
            if any(claim.flips[lane] > credits[lane] for lane in range(LANES)):
                return "credits"
            return None

        def apply(claim, chunk, local, label):
            self.syndrome[self.position(chunk), local] = 0
            self.mark_update(chunk, local, cycle)
            for lane in range(LANES):
                record_slots[lane] -= claim.per_destination[lane]
                credits[lane] -= claim.flips[lane]
            local_slots[0] -= len(claim.local_flips)
            for column in claim.local_flips:
                self.local_flips.append((chunk, local, column))
            for destination, record in claim.records:
                slot = sent_per_destination[destination]
                sent_per_destination[destination] += 1
                self.history.append((cycle, destination, slot, record))
                self.top.send(cycle, self.lane_id, destination, slot, record)
            self.top.trace(cycle, "L%d commit %s c%d r%d" % (self.lane_id, label, chunk, local))

        # Chase result first
        if chase_result is not None:
            entry_index = None
            for index, entry in enumerate(self.stall_table):
                if (entry is not None and entry.chunk % 32 == chase_result.chunk
                        and entry.local == chase_result.local):
                    entry_index = index
            committed = False
            if entry_index is not None:
                entry = self.stall_table[entry_index]
                claim = Claim(self.lane_id, entry.chunk, entry.local, chase_result.flips)
                if not entry.flag and shortage(claim) is None and decode_enable:
                    apply(claim, entry.chunk, entry.local, "chase %s" % (chase_result.flips,))
                    age = cycle - entry.offer_cycle
                    self.top.count("CORRECTED", len(chase_result.flips))
                    self.top.count("CHASE_COMMITS")
                    self.top.chase_time(age)
                    committed = True
                elif entry.flag:
                    self.top.statistics["drop_flag"] += 1
                elif (len(claim.local_flips) > LOCAL_FLIP_SLOTS
                      or max(claim.per_destination) > RECORD_SLOTS):
                    self.top.statistics["drop_oversize"] += 1
                else:
                    self.top.statistics["drop_rules"] += 1
                self.stall_table[entry_index] = None
            else:
                self.top.statistics["drop_no_entry"] += 1
            if not committed:
                self.top.count("CHASE_DROPS")
                self.top.trace(cycle, "L%d chase drop c%d r%d" % (
                    self.lane_id, chase_result.chunk, chase_result.local))

        # Decoders in rotating order
        due = [item for item in self.decodes if item.commit_cycle == cycle]
        self.decodes = [item for item in self.decodes if item.commit_cycle != cycle]
        offer = None
        rotation = sorted(due, key=lambda item: (item.decoder - item.rotation) % self.decoders)
        for item in rotation:
            assert 0 <= self.position(item.chunk) < self.window
            fresh = int(self.updated[self.position(item.chunk), item.local]) < item.read_cycle
            if item.result is zipper.FAILURE:
                self.top.count("UNCORRECTABLE")
                if (fresh and item.window == self.window - 1 - STALL_PASSES_BEFORE and chase_enable and free_entries
                        and (offer is None or item.decoder < offer.decoder)):
                    offer = item
                continue
            if not item.result or not fresh:
                continue
            claim = Claim(self.lane_id, item.chunk, item.local, item.result)
            reason = shortage(claim)
            if reason is not None:
                self.top.count("HELD")
                self.top.statistics["held_" + reason] += 1
                self.top.trace(cycle, "L%d held %s d%d c%d r%d" % (
                    self.lane_id, reason, item.decoder, item.chunk, item.local))
                continue
            if not decode_enable:
                continue
            apply(claim, item.chunk, item.local, "d%d %s" % (item.decoder, item.result))
            self.top.count("CORRECTED", len(item.result))

        self.credits = credits
        while self.history and self.history[0][0] <= cycle - HISTORY_CYCLES:
            self.history.popleft()

        if offer is not None:
            index = free_entries[0]
            self.stall_table[index] = StallEntry(offer.chunk, offer.local, cycle)
            self.top.offer(cycle, self.lane_id, offer.chunk, offer.local, offer.syndrome)

    # Read-modify-write engine
    def next_outgoing_row(self):
        if self.last_beat_a is None:
            chunk, index = 0, 0
        else:
            chunk, index = self.last_beat_a
            index += 1
            if index == 16:
                chunk, index = chunk + 1, 0
        while not own_row_beat(self.lane_id, index):
            index += 1
            if index == 16:
                chunk, index = chunk + 1, 0
        return chunk - self.slots, index // 2

    def rmw_start(self, cycle):
        excluded_row = self.next_outgoing_row()
        for ram in range(2):
            recent = self.rmw_started[ram]
            while recent and recent[0][0] < cycle - 2:
                recent.popleft()
            busy_words = {word for _, word in recent}
            best = None
            for index, entry in enumerate(self.queue):
                if entry is None or entry.entered >= cycle or entry.column // 64 != ram:
                    continue
                if (entry.chunk, entry.local) == excluded_row:
                    continue
                word = (entry.chunk % self.slots) * 8 + entry.local
                if word in busy_words:
                    continue
                if best is None or entry.chunk < self.queue[best].chunk:
                    best = index
            if best is None:
                continue
            chosen = self.queue[best]
            word = (chosen.chunk % self.slots) * 8 + chosen.local
            mask = 0
            for index, entry in enumerate(self.queue):
                if (entry is not None and entry.entered < cycle and entry.column // 64 == ram
                        and entry.chunk == chosen.chunk and entry.local == chosen.local):
                    mask ^= 1 << (entry.column % 64)
                    self.leave_queue(cycle, index, "rmw%d" % ram)
            value = self.hard_ram[ram][word] ^ mask
            self.ram_writes.append((cycle + 2, ram, word, value))
            self.top.statistics["rmw_starts"] += 1
            recent.append((cycle, word))

    def write_rams(self, cycle):
        pending = []
        for item in self.ram_writes:
            if item[0] == cycle:
                _, ram, word, value = item
                self.hard_ram[ram][word] = value
            else:
                pending.append(item)
        self.ram_writes = pending

    # One cycle
    def cycle(self, cycle, beat_a, beat_b, beat_c, records, credits_back, chase_result,
              decode_enable, chase_enable):
        if beat_c is not None:
            self.start_decodes(cycle, beat_c)

        if beat_b is not None:
            if beat_b.index == 0:
                self.shift(beat_b.chunk)
            self.arrive(cycle, beat_b)

        own = beat_a is not None and own_row_beat(self.lane_id, beat_a.index)
        if own:
            self.outgoing_read(cycle, beat_a)
        if beat_a is not None:
            self.last_beat_a = (beat_a.chunk, beat_a.index)

        # The Chase claim is prepared in the cycle of the chase_ register and made in the next.
        claimed, self.chase_register = self.chase_register, chase_result
        if self.frame is not None:
            self.absorb(cycle, records)
            self.enter_local_flips(cycle)
            self.commit(cycle, claimed, decode_enable, chase_enable)
        else:
            assert not records and claimed is None and not self.local_flips

        if not own:
            self.rmw_start(cycle)
        self.write_rams(cycle)

        for lane in range(LANES):
            self.credits[lane] += credits_back[lane]
            assert self.credits[lane] <= CREDITS

        returned = self.spread_credits(cycle, self.credit_returns)
        self.credit_returns = [0] * LANES
        return returned

    # Credit return fields
    def spread_credits(self, cycle, freed):
        """A field carries at most CREDIT_FIELD_MAX credits, the rest wait a cycle."""
        statistics = self.top.statistics
        sent = [0] * LANES
        for source in range(LANES):
            owed = self.credit_pending[source] + freed[source]
            assert owed <= CREDITS, "lane %d owes source %d more than its credits" % (
                self.lane_id, source)
            sent[source] = min(CREDIT_FIELD_MAX, owed) if CREDIT_SPREAD else owed
            self.credit_pending[source] = owed - sent[source] if CREDIT_HOLDOVER else 0
            statistics["credit_freed_peak"] = max(statistics["credit_freed_peak"], freed[source])
            statistics["credit_field_peak"] = max(statistics["credit_field_peak"], sent[source])
            if owed > freed[source] or self.credit_pending[source]:
                statistics["credit_spread"].append(
                    (cycle, self.lane_id, source, freed[source], sent[source],
                     self.credit_pending[source]))
                self.top.trace(cycle, "L%d credit spread src%d freed%d sent%d pending%d" % (
                    self.lane_id, source, freed[source], sent[source],
                    self.credit_pending[source]))
        return sent


# --------------------------------------------------------------------------
# Chase partition
# --------------------------------------------------------------------------

def chase_search(syndrome, magnitudes, idealized=False):
    """Winning flips (ascending positions) or None."""
    if idealized:
        order = sorted(range(len(magnitudes)), key=lambda position: (magnitudes[position], position))
        chosen = order[:CHASE_POSITIONS]
        cost_of = lambda position: int(magnitudes[position])
    else:
        order = sorted(range(HALF), key=lambda column: (int(magnitudes[column]), column))
        chosen = [HALF + column for column in order[:CHASE_POSITIONS]]
        cost_of = lambda position: (int(magnitudes[position - HALF]) if position >= HALF
                                    else VIRTUAL_COST)
    best = None
    for pattern in range(1 << CHASE_POSITIONS):
        flipped = [chosen[i] for i in range(CHASE_POSITIONS) if pattern >> i & 1]
        adjusted = syndrome
        for position in flipped:
            adjusted ^= H[position]
        result = decode(adjusted)
        if result is zipper.FAILURE:
            continue
        flips = set(flipped) ^ set(result)
        cost = sum(cost_of(position) for position in flips)
        if best is None or cost < best[0]:
            best = (cost, tuple(sorted(flips)))
    return None if best is None else best[1]


class Chase:
    def __init__(self, top, magnitude_store=None):
        self.top = top
        self.last_start = NEVER
        self.holding = None
        self.results = {}
        self.magnitude_store = magnitude_store if magnitude_store is not None else {}

    def store(self, beat):
        slot = beat.chunk % self.top.slots
        for e in range(2):
            self.magnitude_store[(slot, 2 * beat.index + e)] = beat.magnitudes[e].copy()

    def row_magnitudes(self, chunk, row):
        real = self.magnitude_store[(chunk % self.top.slots, row)]
        if not self.top.idealized_chase:
            return real
        virtual = np.zeros(HALF, dtype=np.uint8)
        for column in range(HALF):
            source_chunk, source_row, _ = zipper.virtual_source(chunk, row, column)
            virtual[column] = self.magnitude_store[(source_chunk % self.top.slots, source_row)][column]
        return np.concatenate([virtual, real])

    def start(self, cycle, request):
        lane, chunk, local, syndrome = request
        self.last_start = cycle
        row = zipper.global_row(lane, local)
        flips = chase_search(syndrome, self.row_magnitudes(chunk, row), self.top.idealized_chase)
        self.top.trace(cycle, "chase start L%d c%d r%d -> %s" % (lane, chunk, local, flips))
        if flips is not None:
            self.results[cycle + CHASE_LATENCY] = ChaseResult(lane, chunk % 32, local, flips)
        else:
            self.top.statistics["chase_no_candidate"] += 1

    def cycle(self, cycle, request):
        can_start = cycle >= self.last_start + CHASE_INTERVAL
        if can_start and self.holding is not None:
            self.start(cycle, self.holding)
            self.holding = None
            if request is not None:
                self.holding = request
                self.top.count("STALLS")
        elif can_start and request is not None:
            self.start(cycle, request)
            self.top.count("STALLS")
        elif request is not None:
            if self.holding is None:
                self.holding = request
                self.top.count("STALLS")
            else:
                self.top.statistics["requests_dropped"] += 1
                self.top.trace(cycle, "chase request dropped L%d c%d r%d" % request[:3])
        return self.results.pop(cycle, None)


# --------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------

class EbroFec:
    def __init__(self, decoders=4, ctrl=CTRL_RESET, idealized_chase=False, trace=None):
        self.decoders = decoders
        dims = sizes(decoders)
        self.window = dims["W"]
        self.slots = dims["SLOTS"]
        self.ctrl = ctrl
        self.idealized_chase = idealized_chase
        self.trace_file = trace
        self.cycle_index = -1
        self.decode_counts = {}
        self.statistics = {"outgoing_merges": 0, "scoreboard_drops": 0, "outside_array": 0,
                           "queue_peak": 0, "share_peak": 0, "held_slots": 0,
                           "held_local": 0, "held_credits": 0, "chase_no_candidate": 0,
                           "requests_dropped": 0, "rmw_starts": 0, "drop_no_entry": 0,
                           "drop_flag": 0, "drop_rules": 0, "drop_oversize": 0, "flip_entries": {}, "row_reads": {},
                           "credit_freed_peak": 0, "credit_field_peak": 0,
                           "credit_spread": [], "race_drops": [], "same_bit_pairs": []}
        self.hard_rams = [[[0] * 128, [0] * 128] for _ in range(LANES)]
        self.magnitude_store = {}
        self.reset_core()

    # Core reset keeps the SRAM contents and nothing else
    def reset_core(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.lanes = [Lane(self, lane, self.hard_rams[lane]) for lane in range(LANES)]
        self.chase = Chase(self, self.magnitude_store)
        self.framing_beat = 0
        self.framing_chunk = 0
        self.stage_i1 = None
        self.stage_i2 = None
        self.beats_by_a = {}
        self.output_beats = {}
        self.network = {}
        self.credit_network = {}
        self.offers = {}
        self.requests = {}
        self.scoreboard = {}
        self.lane_results = {}
        self.last_chosen = LANES - 1
        self.in_reset = True

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def chase_time(self, age):
        self.counters["CHASE_MAX"] = max(self.counters["CHASE_MAX"], age)

    def count_decode(self, lane, chunk, local):
        key = (chunk, zipper.global_row(lane, local))
        self.decode_counts[key] = self.decode_counts.get(key, 0) + 1

    def trace(self, cycle, text):
        if self.trace_file is not None:
            self.trace_file.write("%6d %s\n" % (cycle, text))

    def send(self, cycle, source, destination, slot, record):
        self.trace(cycle, "L%d record ->L%d.%d c%d r%d p%d" % ((source, destination, slot) + record))
        arrival = self.network.setdefault(cycle + RECORD_LATENCY, [[] for _ in range(LANES)])
        arrival[destination].append((2 * source + slot, source, record))

    def offer(self, cycle, lane, chunk, local, syndrome):
        self.trace(cycle, "L%d stall offer c%d r%d syn%05x" % (lane, chunk, local, syndrome))
        self.offers.setdefault(cycle, []).append((lane, chunk, local, syndrome))

    # Stall arbiter, round robin after the lane chosen last
    def arbitrate(self, cycle):
        offers = self.offers.pop(cycle, [])
        if not offers:
            return
        by_lane = {offer[0]: offer for offer in offers}
        for step in range(1, LANES + 1):
            lane = (self.last_chosen + step) % LANES
            if lane in by_lane:
                self.last_chosen = lane
                self.requests[cycle + REQUEST_LATENCY] = by_lane[lane]
                return

    def framing(self, beat_input):
        signs, magnitudes = beat_input
        beat = Beat(self.framing_chunk, self.framing_beat, signs, magnitudes)
        beat.contributions = beat_contributions(beat.index, signs)
        self.count("BEATS")
        self.framing_beat += 1
        if self.framing_beat == 16:
            self.framing_beat = 0
            self.framing_chunk += 1
        return beat

    # One rising edge of clk
    def step(self, rst_n, soft_valid, signs=None, magnitudes=None):
        self.cycle_index += 1
        cycle = self.cycle_index
        if not rst_n:
            if not self.in_reset:
                assert self.stage_i1 is None and self.stage_i2 is None, \
                    "beat in the input stages at reset"
                self.reset_core()
            return 0, 0
        self.in_reset = False

        # input stages I1, I2 and the framing at I2
        decode_enable = bool(self.ctrl & 1)
        chase_enable = bool(self.ctrl & 2)
        if self.stage_i2 is not None:
            self.beats_by_a[cycle] = self.stage_i2
        self.stage_i2 = self.framing(self.stage_i1) if self.stage_i1 is not None else None
        self.stage_i1 = (signs, magnitudes) if soft_valid else None

        beat_a = self.beats_by_a.get(cycle)
        beat_b = self.beats_by_a.get(cycle - 1)
        beat_c = self.beats_by_a.pop(cycle - 2, None)
        if beat_a is not None:
            self.chase.store(beat_a)
            self.output_beats[cycle] = beat_a

        # lanes
        arrivals = self.network.pop(cycle, [[] for _ in range(LANES)])
        credits_in = self.credit_network.pop(cycle, [[0] * LANES for _ in range(LANES)])
        results = self.lane_results.pop(cycle, {})
        for lane in self.lanes:
            records = sorted(arrivals[lane.lane_id])
            returned = lane.cycle(cycle, beat_a, beat_b, beat_c, records,
                                  credits_in[lane.lane_id], results.get(lane.lane_id),
                                  decode_enable, chase_enable)
            if any(returned):
                slot = self.credit_network.setdefault(cycle + CREDIT_LATENCY,
                                                      [[0] * LANES for _ in range(LANES)])
                for source in range(LANES):
                    slot[source][lane.lane_id] += returned[source]

        # stall arbiter, Chase engine and scoreboard
        self.arbitrate(cycle)
        result = self.chase.cycle(cycle, self.requests.pop(cycle, None))
        if result is not None:
            self.scoreboard[cycle + 1] = result
        checked = self.scoreboard.pop(cycle, None)
        if checked is not None:
            lane = self.lanes[checked.lane]
            window = (checked.chunk - (lane.frame - self.window)) % 32
            if 1 <= window < self.window:
                self.lane_results.setdefault(cycle + 1, {})[checked.lane] = checked
            else:
                self.count("CHASE_DROPS")
                self.statistics["scoreboard_drops"] += 1
                self.trace(cycle, "scoreboard drop L%d c%d r%d w%d" % (
                    checked.lane, checked.chunk, checked.local, window))

        return self.output(cycle)

    # Output assembly, O2 holds the rows read at stage A four cycles before
    def output(self, cycle):
        read_cycle = cycle - 4
        beat = self.output_beats.pop(read_cycle, None)
        if beat is None:
            return 0, 0
        pair = 2 * (beat.index % 2)
        rows = [self.lanes[pair + e].outgoing.pop(read_cycle) for e in range(2)]
        if beat.chunk < self.slots:
            return 0, 0
        return 1, rows[0] | (rows[1] << HALF)

    def flip_margin(self):
        """Fewest cycles seen from a row's first queued flip to its outgoing read."""
        reads = self.statistics["row_reads"]
        margins = [reads[key] - entered for key, entered in self.statistics["flip_entries"].items()
                   if key in reads]
        return min(margins) if margins else None

    def registers(self):
        status = (self.decoders << 16) | (0 if self.in_reset else 1)
        values = [ID_VALUE, self.ctrl, status]
        values += [self.counters[name] for name in COUNTERS]
        values.append(0)
        return values
