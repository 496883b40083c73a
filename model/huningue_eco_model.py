import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import huningue_model
from huningue_model import CONFIGURATION, WEIGHT, WEIGHT_STEPS, HuningueSSA

BANK_STEPS = 256


class BankedWeights:
    """Weight SRAM image that the base model's row 0 read addresses by the layer's step p x K + s."""

    def __init__(self, model):
        self.model = model
        self.steps = [None] * WEIGHT_STEPS

    def __getitem__(self, layer_step):
        return self.steps[self.model.read_address(layer_step)]

    def write(self, address, value):
        self.steps[address] = value


class HuningueEco(HuningueSSA):
    def __init__(self, log=False):
        super().__init__(log=log)
        self.weight_sram = BankedWeights(self)
        self.headers = []           # (edge, write address, background, cycles waited) of every header taken
        self.header_wait = 0
        self.row0_reads = []        # (edge, layer) of every valid row 0 read

    def reset_registers(self):
        super().reset_registers()
        self.bank_idle = [False, True]
        self.write_both = False

    # BANKS

    def background(self, head):
        both = (head.data >> 1) & 1
        return not both and self.bank_idle[head.data & 1]

    def read_address(self, layer_step):
        if self.bank_idle[0] or self.bank_idle[1]:
            active = int(self.bank_idle[0])
            return active * BANK_STEPS + layer_step % BANK_STEPS
        return layer_step % WEIGHT_STEPS

    def read_rows(self, edge, row0):
        if row0 is not None:
            self.row0_reads.append((edge, self.layer))
        super().read_rows(edge, row0)

    # HEAD

    def head_can_go(self, head):
        if head.type == WEIGHT and self.packet_start:
            go = self.background(head) or self.block_empty()
            self.header_wait += not go
            return go
        return super().head_can_go(head)

    def take_head(self, edge, head):
        if head.type == CONFIGURATION:
            both = (head.data >> 29) & 1
            bank = (head.data >> 28) & 1
            self.bank_idle = [not both and bank == 1, not both and bank == 0]
            super().take_head(edge, head)

        elif head.type == WEIGHT and self.packet_start:
            both = (head.data >> 1) & 1
            bank = head.data & 1
            background = self.background(head)
            start = (head.data >> 8) & 0xFF if background else 0
            self.weight_address = (bank and not both) * BANK_STEPS + start
            self.write_both = bool(both)
            self.weight_second = False
            self.headers.append((edge, self.weight_address, background, self.header_wait))
            self.header_wait = 0
            self.record(edge, "weight header", 0, self.weight_address)
            self.packet_start = bool(head.last)

        elif head.type == WEIGHT and self.weight_second:
            self.weight_sram.write(self.weight_address, (self.weight_held, head.data))
            self.record(edge, "weight write", 0, self.weight_address)
            if self.write_both:
                self.weight_address = (self.weight_address + 1) % WEIGHT_STEPS
            else:
                bank = self.weight_address // BANK_STEPS
                self.weight_address = bank * BANK_STEPS + (self.weight_address + 1) % BANK_STEPS
            self.weight_second = False
            self.packet_start = bool(head.last)

        else:
            super().take_head(edge, head)


def simulate(records, delays, **options):
    # The base simulation builds its model by the module's class name, so the revised class stands
    # in for the length of one run.
    base = huningue_model.HuningueSSA
    huningue_model.HuningueSSA = HuningueEco
    try:
        return huningue_model.simulate(records, delays, **options)
    finally:
        huningue_model.HuningueSSA = base
