from dataclasses import dataclass

from ldpc_model import COLUMNS, FRAMING_ERROR

PAGE0 = 0
PAGE1 = 1
FLAG0 = 2
FLAG1 = 3
OUTBUF = 4
TABLE = 5
MEMORIES = 6

MEMORY_NAMES = {
    PAGE0: "u_page0",
    PAGE1: "u_page1",
    FLAG0: "u_flag0",
    FLAG1: "u_flag1",
    OUTBUF: "u_outbuf",
    TABLE: "u_table",
}

LANE_BITS = 16
LANE_MASK = (1 << LANE_BITS) - 1

ERR_STATUS = 0x100
ERR_COUNT = 0x104
ERR_INJECT = 0x108
ERROR_COUNT_MAX = 0xFFFF

BUFFER_ERROR = 1 << 13

# a read's mismatch reaches the registers in the second cycle after the read
CHECK_LATENCY = 2

# flags of later columns go to the tail buffer
BANK_COLUMNS = 252


def lane_count(code):
    return 4 if code == TABLE else 8


def lane_parity(data, lanes):
    parity = 0
    for lane in range(lanes):
        ones = ((data >> (LANE_BITS * lane)) & LANE_MASK).bit_count()
        parity |= (ones & 1) << lane
    return parity


def lowest_lane(mismatch):
    return (mismatch & -mismatch).bit_length() - 1


def macro_words(data, parity, lanes):
    # macro k holds data bits [32k+31:32k] and the parity of lanes 2k and 2k+1 in bits 32 and 33
    return [((data >> (32 * k)) & 0xFFFFFFFF) | ((parity >> (2 * k)) & 0x3) << 32 for k in range(lanes // 2)]


@dataclass(frozen=True)
class Error:
    memory: int
    address: int
    lane: int

    def status(self):
        return 1 | self.memory << 4 | self.lane << 8 | self.address << 16


# memories

class Memory:
    def __init__(self, code):
        self.code = code
        self.lanes = lane_count(code)
        self.width = LANE_BITS * self.lanes
        self.data = [None] * COLUMNS
        self.parity = [None] * COLUMNS
        self.written = [False] * COLUMNS

    def check_address(self, address):
        if not 0 <= address < COLUMNS:
            raise ValueError(f"{MEMORY_NAMES[self.code]} has no word {address}")

    def write(self, address, data, inverted_lane=None):
        self.check_address(address)
        if not 0 <= data < 1 << self.width:
            raise ValueError(f"{MEMORY_NAMES[self.code]} words are {self.width} bits")
        parity = lane_parity(data, self.lanes)
        if inverted_lane is not None:
            parity ^= 1 << inverted_lane
        self.data[address] = data
        self.parity[address] = parity
        self.written[address] = True

    def mismatch(self, address):
        return lane_parity(self.data[address], self.lanes) ^ self.parity[address]

    def read(self, address):
        self.check_address(address)

        # only the table is read at words not written since the core reset, and its checker skips them
        if not self.written[address]:
            if self.code != TABLE:
                raise ValueError(f"{MEMORY_NAMES[self.code]} word {address} read before it was written")
            return self.data[address], None

        lanes = self.mismatch(address)
        error = Error(self.code, address, lowest_lane(lanes)) if lanes else None
        return self.data[address], error

    def flip_data(self, address, bit):
        self.check_address(address)
        self.data[address] ^= 1 << bit

    def flip_parity(self, address, lane):
        self.check_address(address)
        self.parity[address] ^= 1 << lane

    def macro_words(self, address):
        return macro_words(self.data[address], self.parity[address], self.lanes)


# checkers, error registers and injection

class ParityBlock:
    def __init__(self):
        self.memories = [Memory(code) for code in range(MEMORIES)]
        self.core_reset()

    def core_reset(self):
        # the arrays keep their contents, only what the core domain's flip-flops hold is cleared
        self.held = None
        self.count = 0
        self.inject_memory = 0
        self.inject_lane = 0
        self.pending = False
        self.checks = [[] for _ in range(CHECK_LATENCY)]
        for memory in self.memories:
            memory.written = [False] * COLUMNS

    def apb_reset(self):
        # every parity register, the injection and the written bits are in the core domain
        return None

    def injected_lane(self, code):
        if not self.pending or code != self.inject_memory:
            return None
        return self.inject_lane & 0x3 if code == TABLE else self.inject_lane

    def clock(self, writes=(), reads=(), register=None):
        codes = [code for code, _, _ in writes] + [code for code, _ in reads]
        if len(codes) != len(set(codes)):
            raise ValueError("a memory takes one access a cycle")

        found = []
        for code, address in reads:
            _, error = self.memories[code].read(address)
            if error is not None:
                found.append(error)

        # memory writes use the injection set before this cycle's register write
        for code, address, data in writes:
            lane = self.injected_lane(code)
            self.memories[code].write(address, data, lane)
            if lane is not None:
                self.pending = False

        reported = self.checks.pop(0)
        self.checks.append(found)

        self.update_registers(reported, register)
        return reported

    def update_registers(self, errors, register):
        address, value = register if register is not None else (None, 0)
        if address not in (None, ERR_STATUS, ERR_COUNT, ERR_INJECT):
            raise ValueError(f"no parity register at 0x{address:03x}")
        first = min(errors, key=lambda error: error.memory, default=None)

        # status
        if address == ERR_STATUS and value & 1:
            self.held = first
        elif self.held is None:
            self.held = first

        # count
        if address == ERR_COUNT:
            self.count = len(errors)
        else:
            self.count = min(ERROR_COUNT_MAX, self.count + len(errors))

        # injection
        if address == ERR_INJECT:
            self.inject_memory = value & 0x7
            self.inject_lane = (value >> 4) & 0x7
            self.pending = bool(value >> 8 & 1)

    def read_register(self, address):
        if address == ERR_STATUS:
            return 0 if self.held is None else self.held.status()
        if address == ERR_COUNT:
            return self.count
        if address == ERR_INJECT:
            return self.inject_memory | self.inject_lane << 4 | int(self.pending) << 8
        raise ValueError(f"no parity register at 0x{address:03x}")


# buffer-error bit of the status record

class RecordErrors:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.decoding = None
        self.draining = None
        self.marked = set()

    def start(self, tag, page):
        if page not in (PAGE0, PAGE1):
            raise ValueError("a codeword is decoded from page 0 or page 1")
        self.decoding = (tag, page)

    def decide(self):
        self.decoding = None

    def start_drain(self, tag):
        self.draining = tag

    def end_drain(self):
        self.draining = None

    def report(self, errors):
        for error in errors:
            if error.memory == OUTBUF:
                if self.draining is not None:
                    self.marked.add(self.draining)
            elif self.decoding is not None:
                tag, page = self.decoding
                if error.memory in (page, FLAG0, FLAG1, TABLE):
                    self.marked.add(tag)

    def record(self, tag, status):
        if status & 0x3 == FRAMING_ERROR or tag not in self.marked:
            return status
        return status | BUFFER_ERROR


# accesses of one decoded codeword

# cycles from a column's issue, which is also its table read
PAGE_READ_DELAY = 2
FLAG_WRITE_DELAY = 6
OUTBUF_WRITE_DELAY = 9
DECISION_DELAY = 8


def written_bank(iteration):
    return FLAG1 if iteration % 2 else FLAG0


def codeword_accesses(iterations, page, start=0):
    # A clean codeword is taken to have a copy pass that reads the table and page and writes only
    # the output buffer. Speculative columns are left out, because their count is only approximate.
    passes = iterations + 1 if iterations else 2
    accesses = {}

    def add(cycle, code, column, write=False):
        reads, writes = accesses.setdefault(start + cycle, ([], []))
        (writes if write else reads).append((code, column))

    for number in range(passes):
        for column in range(COLUMNS):
            issue = COLUMNS * number + column
            add(issue, TABLE, column)
            add(issue + PAGE_READ_DELAY, page, column)
            if number == 0:
                continue
            add(issue + OUTBUF_WRITE_DELAY, OUTBUF, column, write=True)
            if not iterations or column >= BANK_COLUMNS:
                continue
            if number >= 2:
                add(issue + PAGE_READ_DELAY, written_bank(number - 1), column)
            add(issue + FLAG_WRITE_DELAY, written_bank(number), column, write=True)

    decision = start + COLUMNS * passes - 1 + DECISION_DELAY
    return accesses, decision
