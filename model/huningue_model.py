from dataclasses import dataclass, field

ROWS = 6
COLUMNS = 8
CREDITS = 8
SLOT_STEPS = 128
WEIGHT_STEPS = 512
MINIMUM_RESET_CYCLES = 32

CONFIGURATION = 0
WEIGHT = 1
ACTIVATION = 2
RESERVED = 3

# Enabled edges after row 0 reads a step (edge 0). A step's valid markers are
# held up to the multiply register of PE(5,7) at edge 14, a block's last step
# carries its beats on to the reorder register, which holds beat r at 14 + r.
STEP_MARKER_EDGES = 15
REORDER_EDGE = 14
DRAIN_EDGES = REORDER_EDGE + ROWS


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def requantize(total, shift, relu):
    if shift > 0:
        total += 1 << (shift - 1)
    value = total >> shift
    value = max(-128, min(127, value))
    if relu and value < 0:
        value = 0
    return value


def gather(lanes, channel_map):
    data = 0
    for byte in range(COLUMNS):
        data |= (lanes[channel_map[byte]] & 0xFF) << (8 * byte)
    return data


@dataclass(frozen=True)
class Beat:
    type: int
    last: int
    data: int


@dataclass
class Configuration:
    k: int = 6
    passes: int = 1
    shift: int = 0
    relu: bool = False
    channel_map: tuple = tuple(range(COLUMNS))

    @classmethod
    def decode(cls, data):
        channel_map = tuple((data >> (32 + 3 * byte)) & 7 for byte in range(COLUMNS))
        return cls(data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0x1F, bool((data >> 24) & 1), channel_map)

    def encode(self):
        data = self.k | self.passes << 8 | self.shift << 16 | int(self.relu) << 24
        for byte, column in enumerate(self.channel_map):
            data |= column << (32 + 3 * byte)
        return data


@dataclass
class Block:
    layer: int
    tile: int
    pass_index: int
    slot: int
    configuration: Configuration
    weights: list = field(default_factory=list)    # (first beat, second beat) per step
    sums: list = None
    beats: list = None


@dataclass
class Step:
    slot: int
    pass_index: int
    step: int
    first: bool
    last: bool
    tile_last: bool
    block: Block = None


class HuningueSSA:
    def __init__(self, log=False):
        self.log = [] if log else None
        self.activation_sram = [[None] * (2 * SLOT_STEPS) for _ in range(ROWS)]
        self.weight_sram = [None] * WEIGHT_STEPS
        self.synchronizer = [0, 0]
        self.layer = 0
        self.tile = 0
        self.stall_cycles = 0
        self.credit_stall_cycles = 0
        self.row_stall_cycles = 0
        self.stalls_after_read = 0
        self.holds_behind_write = 0
        self.credits_dropped = 0
        self.reset_registers()

    # RESET

    @property
    def in_reset(self):
        return self.synchronizer[1] == 0

    def reset_registers(self):
        self.refill_buffer = []
        self.refill_ready = 0
        self.configuration = Configuration()
        self.packet_start = True
        self.weight_second = False
        self.weight_held = 0
        self.weight_address = 0
        self.slot_allocated = [False, False]
        self.slot_written = [[0] * ROWS for _ in range(2)]
        self.slot_tile = [None, None]
        self.write_slot = 0
        self.write_beat = 0
        self.read_slot = 0
        self.read_pass = 0
        self.read_step = 0
        self.read_block = None
        self.row_descriptor = [None] * ROWS    # entry 0 unused, row 0 is decided each cycle
        self.drain = [None] * DRAIN_EDGES
        self.advance = 0
        self.read_enable_last = 0
        self.credit_register = 0
        self.credit_counter = CREDITS
        self.result_valid = 0
        self.result_data = 0
        self.result_block = None
        self.result_row = None

    def begin_cycle(self, rst_n):
        if not rst_n:
            self.synchronizer = [0, 0]
        if self.in_reset:
            self.reset_registers()

    # STATUS

    def stored(self, row, slot, step):
        return self.slot_allocated[slot] and step < self.slot_written[slot][row]

    def row0_descriptor(self):
        slot = self.read_slot
        if not self.stored(0, slot, self.read_step):
            return None
        k = self.configuration.k
        last = self.read_step == k - 1
        return Step(slot, self.read_pass, self.read_step, self.read_step == 0, last,
                    last and self.read_pass == self.configuration.passes - 1)

    def row_ready(self, row):
        descriptor = self.row_descriptor[row]
        return descriptor is None or self.stored(row, descriptor.slot, descriptor.step)

    @staticmethod
    def reorder_beat(drain):
        for row in range(ROWS):
            marker = drain[REORDER_EDGE + row]
            if marker is not None and marker.last:
                return marker, row
        return None

    def block_empty(self):
        if any(self.slot_allocated):
            return False
        for edge, marker in enumerate(self.drain):
            if marker is not None and (edge < STEP_MARKER_EDGES or marker.last):
                return False
        return True

    def head_can_go(self, head):
        if head.type == CONFIGURATION:
            return self.block_empty()
        if head.type == WEIGHT and self.packet_start:
            return self.block_empty()
        if head.type == ACTIVATION and self.write_beat == 0:
            return not self.slot_allocated[self.write_slot]
        return True

    # CLOCK EDGE

    def clock(self, edge, rst_n, refill_valid, beat, result_credit):
        """Rising edge `edge`, from the state and inputs of cycle edge - 1."""
        if self.in_reset:
            self.synchronizer = [rst_n, self.synchronizer[0]]
            return

        head = self.refill_buffer[0] if self.refill_buffer else None
        taken_head = head is not None and self.head_can_go(head)
        accepted = bool(refill_valid and self.refill_ready)
        row0 = self.row0_descriptor()

        # read enable
        rows_ready = all(self.row_ready(row) for row in range(1, ROWS))
        row1 = self.row_descriptor[1]
        behind_write = (row1 is not None and row1.slot == self.write_slot and self.write_beat % 3 != 0
                        and self.write_beat // 3 == row1.step)
        reorder_now = self.reorder_beat(self.drain)
        if self.advance:
            drain_next = [None] + self.drain[:-1]
            beat_taken = reorder_now is not None
        else:
            drain_next = list(self.drain)
            beat_taken = False
        counter_sum = self.credit_counter - beat_taken + self.credit_register
        counter_next = min(CREDITS, counter_sum)
        self.credits_dropped += counter_sum > CREDITS
        credit_ready = self.reorder_beat(drain_next) is None or counter_next > 0
        read_enable = int(rows_ready and credit_ready)

        if not read_enable:
            self.stall_cycles += 1
            self.credit_stall_cycles += not credit_ready
            self.row_stall_cycles += not rows_ready
            self.stalls_after_read += self.read_enable_last
            self.holds_behind_write += behind_write
        self.read_enable_last = read_enable

        # result port and credits
        if beat_taken:
            assert self.credit_counter > 0, f"beat sent without credit at edge {edge}"
            marker, row = reorder_now
            self.result_valid = 1
            self.result_data = marker.block.beats[row]
            self.result_block = marker.block
            self.result_row = row
        else:
            self.result_valid = 0
        self.credit_counter = counter_next
        self.credit_register = result_credit

        # array and drain
        if self.advance and drain_next[1] is not None:
            self.record(edge, "operand", 0, drain_next[1])
        self.drain = drain_next
        if read_enable:
            self.read_rows(edge, row0)
            self.drain[0] = row0
            self.row_descriptor = [None, row0] + self.row_descriptor[1:ROWS - 1]
        self.advance = read_enable

        # refill buffer
        ready_next = len(self.refill_buffer) - taken_head + self.refill_ready <= 1
        if taken_head:
            self.take_head(edge, self.refill_buffer.pop(0))
        if accepted:
            self.refill_buffer.append(beat)
        self.refill_ready = int(ready_next)

        self.synchronizer = [rst_n, self.synchronizer[0]]
        return accepted

    def read_rows(self, edge, row0):
        """SRAM reads at this edge: row 0 at its decided step, rows 1 to 5 at their descriptors."""
        configuration = self.configuration
        if row0 is not None:
            address = row0.pass_index * configuration.k + row0.step
            if row0.first:
                self.read_block = Block(self.layer, self.slot_tile[row0.slot], row0.pass_index, row0.slot, configuration)
            weights = self.weight_sram[address]
            assert weights is not None, f"weight step {address} read before it was written"
            self.read_block.weights.append(weights)
            row0.block = self.read_block
            self.record(edge, "weight read", 0, address)

            if row0.last:
                self.read_step = 0
                if row0.tile_last:
                    self.read_pass = 0
                    self.read_slot ^= 1
                else:
                    self.read_pass += 1
            else:
                self.read_step += 1

        for row, descriptor in enumerate([row0] + self.row_descriptor[1:]):
            if descriptor is None:
                continue
            self.record(edge, "activation read", row, descriptor.slot * SLOT_STEPS + descriptor.step)
            if row == ROWS - 1 and descriptor.last:
                self.finish_block(descriptor.block)
            if row == ROWS - 1 and descriptor.tile_last:
                self.slot_allocated[descriptor.slot] = False

    def finish_block(self, block):
        """Row 5 has read the block's last step, so every word and weight of the block is known."""
        configuration = block.configuration
        block.sums = []
        block.beats = []
        for row in range(ROWS):
            sums = [0] * COLUMNS
            for step, (weight_beat, index_beat) in enumerate(block.weights):
                word = self.activation_sram[row][block.slot * SLOT_STEPS + step]
                for column in range(COLUMNS):
                    channel = (index_beat >> (2 * column)) & 3
                    sums[column] += signed8(word >> (8 * channel)) * signed8(weight_beat >> (8 * column))
            lanes = [requantize(total, configuration.shift, configuration.relu) for total in sums]
            block.sums.append(sums)
            block.beats.append(gather(lanes, configuration.channel_map))

    def take_head(self, edge, head):
        if head.type == CONFIGURATION:
            self.configuration = Configuration.decode(head.data)
            self.layer += 1
            self.record(edge, "configuration", 0, 0)

        elif head.type == WEIGHT:
            if self.packet_start:
                self.weight_address = 0
                self.weight_second = False
            elif not self.weight_second:
                self.weight_held = head.data
                self.weight_second = True
            else:
                self.weight_sram[self.weight_address] = (self.weight_held, head.data)
                self.record(edge, "weight write", 0, self.weight_address)
                self.weight_address = (self.weight_address + 1) % WEIGHT_STEPS
                self.weight_second = False

        elif head.type == ACTIVATION:
            slot = self.write_slot
            if self.write_beat == 0:
                self.slot_allocated[slot] = True
                self.slot_written[slot] = [0] * ROWS
                self.slot_tile[slot] = self.tile
                self.tile += 1
            step, pair = divmod(self.write_beat, 3)
            for row, word in ((2 * pair, head.data & 0xFFFFFFFF), (2 * pair + 1, head.data >> 32)):
                self.activation_sram[row][slot * SLOT_STEPS + step] = word
                self.slot_written[slot][row] = step + 1
                self.record(edge, "activation write", row, slot * SLOT_STEPS + step)
            self.write_beat += 1
            if self.write_beat == 3 * self.configuration.k:
                self.write_beat = 0
                self.write_slot ^= 1

        self.packet_start = bool(head.last)

    def record(self, edge, event, row, address):
        if self.log is not None:
            self.log.append((edge, event, row, address))


# TESTBENCH SENDER AND RECEIVER

@dataclass(frozen=True)
class Record:
    kind: str           # "beat", "reset", "credit" or "end"
    gap: int = 0
    beat: Beat = None
    length: int = 0


class Receiver:
    def __init__(self, delays):
        self.delays = list(delays)
        self.cycles = []
        self.data = []
        self.blocks = []
        self.returns = []
        self.return_set = set()

    def sample(self, cycle, data, block, row):
        delay = self.delays[len(self.cycles) % len(self.delays)]
        credit_cycle = cycle + 1 + delay
        if self.returns:
            credit_cycle = max(credit_cycle, self.returns[-1] + 1)
        self.cycles.append(cycle)
        self.data.append(data)
        self.blocks.append((block, row))
        self.returns.append(credit_cycle)
        self.return_set.add(credit_cycle)

    def credit(self, cycle):
        return int(cycle in self.return_set)

    def last_return(self):
        return self.returns[-1] if self.returns else -1


class Sender:
    def __init__(self, records):
        assert records and records[0].kind == "reset" and records[0].gap == 0
        assert records[-1].kind == "end"
        self.records = list(records)
        self.index = 0
        self.start = 0
        self.rise = None
        self.resets = []          # (first low cycle, rise cycle, beats in flight, credits owed, tile beat)
        self.extra_credits = []   # cycles of the credit records

    @property
    def record(self):
        return self.records[self.index]

    def complete(self, cycle):
        self.index += 1
        self.start = cycle + self.record.gap
        self.rise = None

    def rst_n(self, cycle, receiver, block):
        """Level of rst_n in this cycle; completes reset records whose rise is here."""
        while self.record.kind == "reset" and cycle >= self.start:
            if self.rise is None:
                assert self.record.length >= MINIMUM_RESET_CYCLES
                self.rise = max(self.start + self.record.length, receiver.last_return() + 1)
                in_flight = any(marker is not None for marker in block.drain) or bool(block.result_valid)
                owed = sum(1 for c in receiver.returns if c >= cycle)
                self.resets.append((cycle, self.rise, in_flight, owed, block.write_beat))
            if cycle < self.rise:
                return 0
            self.complete(self.rise)
        return 1

    def extra_credit(self, cycle):
        """A credit record returns one credit in its first cycle, beside the receiver's own."""
        if self.record.kind == "credit" and cycle >= self.start:
            self.extra_credits.append(cycle)
            self.complete(cycle + 1)
            return 1
        return 0

    def offer(self, cycle):
        if self.record.kind == "beat" and cycle >= self.start:
            return 1, self.record.beat
        return 0, None


@dataclass
class Trace:
    accepts: list
    cycles: list
    data: list
    blocks: list
    returns: list
    last_cycle: int
    resets: list
    extra_credits: list
    model: HuningueSSA

    def block_first_beats(self, layer):
        first = {}
        for index, (block, row) in enumerate(self.blocks):
            if block.layer == layer and row == 0:
                first.setdefault((block.tile, block.pass_index), index)
        return sorted(first.values())

    def macs_per_cycle(self, layer):
        starts = self.block_first_beats(layer)
        k = self.blocks[starts[0]][0].configuration.k
        return 48 * k * (len(starts) - 1) / (self.cycles[starts[-1]] - self.cycles[starts[0]])


def simulate(records, delays, log=False, tail=32, limit=1_000_000, last_cycle=None):
    """Run the block with the testbench's sender and receiver until everything has settled."""
    model = HuningueSSA(log=log)
    sender = Sender(records)
    receiver = Receiver(delays)
    accepts = []
    last_activity = 0
    cycle = 0
    while cycle <= (last_activity + tail if last_cycle is None else last_cycle):
        assert cycle < limit, "simulation did not settle"
        rst_n = sender.rst_n(cycle, receiver, model)
        model.begin_cycle(rst_n)

        if model.result_valid:
            receiver.sample(cycle, model.result_data, model.result_block, model.result_row)
        credit = receiver.credit(cycle) | sender.extra_credit(cycle)
        refill_valid, beat = sender.offer(cycle)

        accepted = model.clock(cycle + 1, rst_n, refill_valid, beat, credit)
        if accepted:
            accepts.append(cycle + 1)
            sender.complete(cycle + 1)

        busy = (sender.record.kind != "end" or model.in_reset or model.refill_buffer
                or not model.block_empty() or model.result_valid or receiver.last_return() >= cycle)
        if busy:
            last_activity = cycle + 1
        cycle += 1

    return Trace(accepts, receiver.cycles, receiver.data, receiver.blocks, receiver.returns,
                 cycle - 1, sender.resets, sender.extra_credits, model)
