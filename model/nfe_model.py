"""Reference model of sapote-nfe at transaction level."""

import argparse
import sys
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
RATE_MAX = (1 << 26) - 1

# Injector hash constants, as in rtl/nfe_pkg.sv
INJ_LANE = (
    0x9E3779B97F4A7C15,
    0xBF58476D1CE4E5B9,
    0x94D049BB133111EB,
    0xD6E8FEB86659FD93,
)
INJ_ROUND_KEY = (
    0x243F6A8885A308D3,
    0x13198A2E03707344,
    0xA4093822299F31D0,
    0x082EFA98EC4E6C89,
)
INJ_ROTATE = (13, 29, 41, 7)

# Bus patterns and limits
UNDERRUN_PATTERN = 0xDEAD
PAST_PAGE_PATTERN = 0xFFFF
RING_WORDS = 512
MAX_BURST_BEATS = 16
T_CCS_CYCLES = 80
MAX_SEGMENTS = 8


# Injector

def rotl64(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def injector_key(die, page_row, beat):
    return ((die & 0xF) << 33) | ((page_row & 0xFFFFF) << 13) | (beat & 0x1FFF)


def injector_random(seed, key):
    random_bits = 0
    for lane in range(4):
        value = seed ^ key ^ INJ_LANE[lane]
        for round_index in range(4):
            value = (value + rotl64(value, INJ_ROTATE[round_index])) & MASK64
            value ^= INJ_ROUND_KEY[round_index]
        random_bits |= value << (64 * lane)
    return random_bits


def injector_candidates(seed, key):
    """Eight (uniform, position) pairs of one beat, candidate 0 first."""
    random_bits = injector_random(seed, key)
    candidates = []
    for j in range(8):
        word = (random_bits >> (32 * j)) & 0xFFFFFFFF
        candidates.append((word & RATE_MAX, word >> 26))
    return candidates


def flip_mask(seed, key, rate, enable=True):
    if not enable:
        return 0
    mask = 0
    for uniform, position in injector_candidates(seed, key):
        if uniform < rate:
            mask |= 1 << position
    return mask


def page_type(page_row):
    return page_row & 3


def inject_beat(config, die, page_row, beat, retry, data):
    rate = config.rate[page_type(page_row)][retry]
    key = injector_key(die, page_row, beat)
    return data ^ flip_mask(config.inj_seed, key, rate, config.inj_enable)


# Configuration

@dataclass
class Config:
    num_planes: int = 8
    image_base: int = 0
    page_stride: int = 18592
    rows_per_die: int = 1 << 20
    page_bytes: int = 18592
    inj_enable: bool = False
    inj_seed: int = 0
    rate: list = field(default_factory=lambda: [[0] * 8 for _ in range(4)])
    wp_n: bool = True

    @property
    def page_words(self):
        return self.page_bytes // 4

    @property
    def dies(self):
        return self.num_planes // 2


# DRAM address mapping and bursts

def dram_address(config, die, page_row, byte_column):
    row_index = die * config.rows_per_die + page_row
    return (config.image_base + row_index * config.page_stride + byte_column) & ((1 << 40) - 1)


def staging_address(config, plane, page, byte_column=0):
    """Staging page 0 or 1 of plane, which counts the planes of all dies."""
    row_index = config.dies * config.rows_per_die + 2 * plane + page
    return (config.image_base + row_index * config.page_stride + byte_column) & ((1 << 40) - 1)


def staging_range(config):
    low = staging_address(config, 0, 0)
    return low, low + 2 * config.num_planes * config.page_stride


def read_bursts(config, die, page_row, first_beat, end_beat):
    """Longest legal bursts for beats [first_beat, end_beat) of one page."""
    bursts = []
    end_beat = min(end_beat, config.page_bytes // 8)
    beat = first_beat
    while beat < end_beat:
        address = dram_address(config, die, page_row, 8 * beat)
        to_boundary = (4096 - (address & 4095)) // 8
        beats = min(MAX_BURST_BEATS, to_boundary, end_beat - beat)
        bursts.append((address, beats))
        beat += beats
    return bursts


def burst_is_legal(address, beats):
    last = address + 8 * beats - 1
    return 1 <= beats <= MAX_BURST_BEATS and address % 8 == 0 and address >> 12 == last >> 12


class Dram:
    """Sparse 32-bit word image of tester DRAM. Unwritten words read as erased."""

    def __init__(self, erased=0xFFFFFFFF):
        self.words = {}
        self.erased = erased

    def read_word(self, address):
        return self.words.get(address & ~3, self.erased)

    def write_word(self, address, value):
        self.words[address & ~3] = value & 0xFFFFFFFF

    def read_beat(self, address):
        return self.read_word(address) | (self.read_word(address + 4) << 32)


def read_page_words(config, dram, die, page_row, retry=0):
    """The 32-bit words of one page as the fill path writes them into a window."""
    words = []
    for beat in range(config.page_bytes // 8):
        data = dram.read_beat(dram_address(config, die, page_row, 8 * beat))
        data = inject_beat(config, die, page_row, beat, retry, data)
        words.append(data & 0xFFFFFFFF)
        words.append(data >> 32)
    return words


# Data-out word order

def stream_words(page_words, column, count, delivered=None):
    """16-bit bus words from byte column for count reads.

    delivered is the number of 32-bit words that reach the NAND side in
    time. Later positions get the underrun pattern and do not shift the
    words behind them.
    """
    output = []
    page_bytes = 4 * len(page_words)
    first_word = column // 4
    for index in range(count):
        byte_column = (column & ~1) + 2 * index
        if byte_column >= page_bytes:
            output.append(PAST_PAGE_PATTERN)
            continue
        word_index = byte_column // 4
        if delivered is not None and word_index - first_word >= delivered:
            output.append(UNDERRUN_PATTERN)
            continue
        word = page_words[word_index]
        output.append((word >> 16) if byte_column & 2 else (word & 0xFFFF))
    return output


def pack_data_in(half_words):
    """Data-in pairs into 32-bit words, first word low, trailing half padded."""
    words = []
    for index in range(0, len(half_words), 2):
        low = half_words[index] & 0xFFFF
        high = half_words[index + 1] & 0xFFFF if index + 1 < len(half_words) else 0xFFFF
        words.append(low | (high << 16))
    return words


# Program completion, in nand_clk cycles. A timer register of 0 acts as 1.

def program_done(array_start, t_prog, copy_answered):
    """A program is done when tPROG has run from its array start and its copy's last B is in."""
    return max(array_start + max(t_prog, 1), copy_answered)


def cache_program_ready(confirm, t_cbsy, previous_done):
    """RDY after 15h: tCBSY from the confirm and the plane's previous program done."""
    return max(confirm + max(t_cbsy, 1), previous_done)


def cache_program_chain(confirms, t_prog, t_cbsy, copy_answered):
    """RDY after each confirm and the cycle each program is done, for 15h, ..., 15h, 10h on one
    plane. The array starts at the confirm or when the previous program is done, if later."""
    ready = []
    done = []
    previous_done = 0
    for index, confirm in enumerate(confirms):
        start = max(confirm, previous_done)
        finished = program_done(start, t_prog, copy_answered[index])
        if index < len(confirms) - 1:
            ready.append(cache_program_ready(confirm, t_cbsy, previous_done))
        else:
            ready.append(finished)
        done.append(finished)
        previous_done = finished
    return ready, done


# Window

class Window:
    """Ring window of one plane at transaction level.

    Positions are linear word positions that run on across the page end
    into the next row. Between transactions the fill is taken to have
    reached the consumed position plus the ring size. A fill from a word at
    or past the page end fetches nothing, so that window holds no word.
    """

    def __init__(self, config):
        self.config = config
        self.base_row = None
        self.consumed = 0
        self.empty = True

    def position(self, page_row, word):
        return (page_row - self.base_row) * self.config.page_words + word

    def holds(self, page_row, word):
        if self.base_row is None or self.empty or page_row < self.base_row:
            return False
        target = self.position(page_row, word)
        return self.consumed <= target <= self.consumed + RING_WORDS

    def restart(self, page_row, word):
        """Move to (page_row, word). Returns True for a hit."""
        hit = self.holds(page_row, word)
        if not hit:
            self.base_row = page_row
            self.empty = word >= self.config.page_words
        self.consumed = self.position(page_row, word)
        return hit

    def consume_to(self, page_row, word):
        self.consumed = max(self.consumed, self.position(page_row, word))

    def drop(self):
        self.base_row = None


# Plane timers and channel

@dataclass
class Plane:
    data_row: int = None
    cache_row: int = None
    output_row: int = None
    array_busy: bool = False
    busy: bool = False
    ardy: bool = True
    fail: bool = False
    failc: bool = False
    erase_pending: bool = False
    erase_acked: bool = False


@dataclass
class Program:
    """Data-in of one program, segment by segment, held until its confirm."""
    die: int
    plane: int
    row: int
    segments: list = field(default_factory=list)
    cut: bool = False
    staging: int = 0

    def add_segment(self, column):
        self.segments.append([column & ~3, []])


@dataclass
class Restart:
    plane: int
    page_row: int
    column: int
    hit: bool


class Channel:
    """Commands of the interface specification at transaction level.

    Each command method acts as the command cycle. settle() lets every
    timer and fill finish, which is what a host sees after waiting for
    R/B#. Erases also need erase_ack() before the plane is ready.

    The model has no cycles. A die is busy from the cycle after the
    command that makes it busy, so here it is busy as soon as that command
    returns, and a command that needs RDY before settle() is ignored.
    Program data goes to DRAM only at the confirm.
    """

    def __init__(self, config=None):
        self.config = config or Config()
        self.planes = [Plane() for _ in range(self.config.num_planes)]
        self.windows = [Window(self.config) for _ in range(self.config.num_planes)]
        self.group = {}
        self.queued = {}
        self.retry = [0] * self.config.dies
        self.stream_plane = None
        self.stream_row = None
        self.stream_column = 0
        self.restarts = []
        self.log = []
        self.open_program = {}
        self.queued_programs = {}
        self.staging_next = [0] * self.config.num_planes

    # addressing
    def plane_index(self, die, row):
        return 2 * die + ((row >> 7) & 1)

    @staticmethod
    def page_row(row):
        return row & 0xFFFFF

    def die_of(self, plane):
        return plane // 2

    def die_ready(self, die):
        return not any(self.planes[plane].busy for plane in (2 * die, 2 * die + 1))

    # window restarts
    def _restart(self, plane, page_row, column, stream):
        hit = self.windows[plane].restart(page_row, column // 4)
        self.restarts.append(Restart(plane, page_row, column, hit))
        if stream:
            self.stream_plane = plane
            self.stream_row = page_row
            self.stream_column = column

    # reads
    def page_read(self, die, row, column=0, multi=False):
        if not self.die_ready(die):
            return False
        plane = self.plane_index(die, row)
        state = self.planes[plane]
        state.data_row = state.cache_row = state.output_row = self.page_row(row)
        state.array_busy = True
        state.busy = True
        state.ardy = False
        self.queued.setdefault(die, []).append(plane)
        self._restart(plane, state.output_row, column, stream=not multi)
        if not multi:
            self.group[die] = self.queued.pop(die)
        return True

    def cache_read(self, die, last=False):
        """31h or 3Fh. Returns False when the die is busy and ignores it."""
        if not self.die_ready(die):
            return False
        for plane in self.group.get(die, []):
            state = self.planes[plane]
            state.array_busy = False
            state.cache_row = state.data_row
            state.output_row = state.cache_row
            if not last:
                state.data_row = state.data_row + 1
                state.array_busy = True
                state.ardy = False
            state.busy = True
            self._restart(plane, state.output_row, 0, stream=plane == self.stream_plane)
        return True

    def change_column(self, column):
        plane = self.stream_plane
        self._restart(plane, self.planes[plane].output_row, column, stream=True)

    def change_column_enhanced(self, die, row, column):
        plane = self.plane_index(die, row)
        self._restart(plane, self.planes[plane].output_row, column, stream=True)

    def read(self, count):
        """count bus reads in DATA mode. Returns (plane, page_row, column, count)."""
        plane = self.stream_plane
        page_row = self.stream_row
        column = self.stream_column
        end_column = (column & ~1) + 2 * count
        last_word = min(end_column, self.config.page_bytes) // 4
        self.windows[plane].consume_to(page_row, last_word)
        self.stream_column = end_column
        return plane, page_row, column, count

    # programs and erases
    def program_begin(self, die, row, column):
        """80h and its address. A program still open on the die is cut, unless 11h queued it."""
        if not self.die_ready(die):
            return False
        plane = self.plane_index(die, row)
        self.open_program[die] = Program(die, plane, self.page_row(row), staging=self.staging_next[plane])
        self.open_program[die].add_segment(column)
        return True

    def staging_page(self, plane):
        """Staging page that the plane's next program takes."""
        return self.staging_next[plane]

    def change_write_column(self, die, column):
        """85h: a new segment of the open program."""
        program = self.open_program.get(die)
        if program is not None:
            program.add_segment(column)

    def data_in(self, die, half_words):
        program = self.open_program.get(die)
        if program is not None:
            program.segments[-1][1].extend(half_words)

    def program_confirm(self, die, dram, confirm=0x10):
        """10h, 11h or 15h. The row is written here, segment by segment in order."""
        program = self.open_program.pop(die, None)
        if program is None:
            return False
        queue = self.queued_programs.setdefault(die, [])
        queue.append(program)
        # A confirm that sends a commit gives the plane's next program the other page. A program
        # without WP_n, cut by a core reset or past eight segments sends none.
        if self.config.wp_n and not program.cut and len(program.segments) <= MAX_SEGMENTS:
            self.staging_next[program.plane] = 1 - program.staging
        state = self.planes[program.plane]
        state.busy = True
        if confirm == 0x11:
            return True
        for queued in self.queued_programs.pop(die):
            self._commit(queued, dram, confirm)
        return True

    def _commit(self, program, dram, confirm):
        state = self.planes[program.plane]
        state.failc = state.fail
        state.fail = (not self.config.wp_n or program.cut or
                      len(program.segments) > MAX_SEGMENTS)
        if not state.fail:
            for column, half_words in program.segments:
                address = dram_address(self.config, program.die, program.row, column)
                for index, word in enumerate(pack_data_in(half_words)):
                    dram.write_word(address + 4 * index, word)
        state.busy = confirm != 0x15
        state.ardy = False
        row = self.row_of(program)
        self.log.append(("PROGRAM", program.die, program.plane, row,
                         program.segments[0][0], state.fail))

    def row_of(self, program):
        return ((program.die // 4) << 20) | program.row

    def program(self, die, row, column, half_words, dram, confirm=0x10):
        """A whole program of one segment."""
        if self.program_begin(die, row, column):
            self.data_in(die, half_words)
            self.program_confirm(die, dram, confirm)

    def reset_chip_enable(self, chip_enable):
        """FFh: every die on the chip enable loses its open and queued programs."""
        for die in range(chip_enable, self.config.dies, 4):
            self.open_program.pop(die, None)
            self.queued_programs.pop(die, None)
            for plane in (2 * die, 2 * die + 1):
                self.planes[plane].fail = False
                self.planes[plane].failc = False
            self.retry[die] = 0

    def nand_reset(self):
        for chip_enable in range(4):
            self.reset_chip_enable(chip_enable)
        self.planes = [Plane() for _ in range(self.config.num_planes)]

    def core_reset(self):
        """Programs in data-in lose their staged words, so they fail at the confirm."""
        for program in self.open_program.values():
            program.cut = True
        for queue in self.queued_programs.values():
            for program in queue:
                program.cut = True

    def erase(self, die, row):
        plane = self.plane_index(die, row)
        self.windows[plane].drop()
        state = self.planes[plane]
        state.busy = True
        state.ardy = False
        state.erase_pending = True
        state.erase_acked = False
        self.log.append(("ERASE", die, plane, row, 0, False))

    def write_registers(self, **values):
        """Address, geometry or injector registers. Every window refetches after
        the write, except after a PAGE_BYTES write that keeps the page length."""
        drop = any(name != "page_bytes" or value != self.config.page_bytes for name, value in values.items())
        for name, value in values.items():
            setattr(self.config, name, value)
        if drop:
            for window in self.windows:
                window.drop()

    def erase_ack(self, plane):
        self.planes[plane].erase_acked = True

    def settle(self):
        for state in self.planes:
            state.array_busy = False
            if state.erase_pending and not state.erase_acked:
                continue
            state.erase_pending = False
            state.busy = False
            state.ardy = True

    # status
    def status(self, die):
        planes = [self.planes[2 * die], self.planes[2 * die + 1]]
        rdy = all(not state.busy for state in planes)
        ardy = all(state.ardy for state in planes)
        fail = any(state.fail for state in planes)
        failc = any(state.failc for state in planes)
        return (self.config.wp_n << 7) | (rdy << 6) | (ardy << 5) | (failc << 1) | int(fail)


# Command line

def number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="sapote-nfe reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    inject = commands.add_parser("inject", help="flip mask of one beat")
    inject.add_argument("--seed", type=number, default=0)
    inject.add_argument("--die", type=number, default=0)
    inject.add_argument("--row", type=number, default=0, help="page_row")
    inject.add_argument("--beat", type=number, default=0)
    inject.add_argument("--rate", type=number, required=True)

    address = commands.add_parser("address", help="DRAM address and bursts of a page")
    address.add_argument("--die", type=number, default=0)
    address.add_argument("--row", type=number, default=0, help="page_row")
    address.add_argument("--column", type=number, default=0, help="byte column")
    address.add_argument("--base", type=number, default=0)
    address.add_argument("--stride", type=number, default=18592)
    address.add_argument("--rows-per-die", type=number, default=1 << 20)
    address.add_argument("--page-bytes", type=number, default=18592)

    arguments = parser.parse_args(argv)

    if arguments.command == "inject":
        key = injector_key(arguments.die, arguments.row, arguments.beat)
        mask = flip_mask(arguments.seed, key, arguments.rate)
        print(f"key {key:016x} mask {mask:016x}")
        for j, (uniform, position) in enumerate(injector_candidates(arguments.seed, key)):
            flipped = "flip" if uniform < arguments.rate else ""
            print(f"candidate {j} u {uniform:07x} pos {position:2d} {flipped}")

    if arguments.command == "address":
        config = Config(image_base=arguments.base, page_stride=arguments.stride,
                        rows_per_die=arguments.rows_per_die, page_bytes=arguments.page_bytes)
        start = dram_address(config, arguments.die, arguments.row, arguments.column)
        print(f"address {start:010x}")
        first_beat = arguments.column // 8
        for burst_address, beats in read_bursts(config, arguments.die, arguments.row,
                                                first_beat, config.page_bytes // 8):
            print(f"burst {burst_address:010x} arlen {beats - 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
