"""Event-level model of one bench run: stimulus, expected pairs and reads."""

import ranomafana_ders as rd
from ranomafana_ders import HI, LO, ENERGIES

# time in ps
FOOD_PS = 8696
BAG_PS = 12500
DET_PS = 16000

TOLERANCE_PS = 500_000
AXI_TIMEOUT_CYCLES = 32
AXI_ESTIMATE_CYCLES = 5
TICK_HIGH_PS = 200_000

# bench command codes
OP_END = 0x00
OP_CONFIG = 0x01
OP_WATCHDOG = 0x02
OP_AT = 0x10
OP_RESET = 0x11
OP_CLK_SEL = 0x12
OP_READY = 0x13
OP_WRITE = 0x20
OP_READ = 0x21
OP_WRITE_READ = 0x22
OP_FIRST_WRITE = 0x23
OP_FIRST_READ = 0x24
OP_TICK_WRITE = 0x25
OP_IDLE_BEGIN = 0x30
OP_IDLE_END = 0x31
OP_JUDGE = 0x32
OP_OUT_PERIOD = 0x33
OP_TEST_MODE = 0x14
OP_TCK_RUN = 0x15

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

RESET_BLOCK = 1
RESET_DET = 2

# tick flags in ticks.hex, above the high time
STOP_LOW = 1 << 29
STOP_HIGH = 1 << 30

# line flags in lines.hex
LINE_CHECK = 1
LINE_LATENCY = 2
LINE_CUT = 4
LINE_LOAD = 8

# register map
CTRL = 0x000
STATUS = 0x004
TICK_RATE = 0x008
INFO = 0x00C
DELAY = (0x010, 0x014)
START = (0x018, 0x01C)
STEP = (0x020, 0x024)
LINE_COUNT = 0x028
COEFFICIENT_BASE = (0x400, 0x800)
MAP_BASE = 0x1000

RANGE_BIT = (0, 1)
OVERRUN_BIT = (2, 3)
LOST_BIT = (4, 5)
MISSED_BIT = 6
ACTIVE_BIT = 8
QUEUED_BIT = 9
MAP_RANGE_BIT = (10, 11)
STICKY_BITS = tuple(range(7)) + MAP_RANGE_BIT

OKAY = 0
SLVERR = 2


def coefficient_address(energy, phase, tap):
    return COEFFICIENT_BASE[energy] + 32 * phase + 4 * tap


def field_mask(address):
    if address == CTRL:
        return 0x1
    if address in (TICK_RATE,) + DELAY:
        return 0xFFFF
    if address in START:
        return 0x3FFFFFF
    if address in STEP:
        return 0x1FFF
    if 0x400 <= address < 0xA00:
        return 0xFFF
    if address >= MAP_BASE:
        return 0xFFFFFFFF
    raise KeyError(address)


def address_kind(address, taps=rd.TAPS):
    """'rw', 'status', 'ro' or 'error' for an aligned byte address."""
    if address in (CTRL, TICK_RATE) + DELAY + START + STEP:
        return "rw"
    if address == STATUS:
        return "status"
    if address in (INFO, LINE_COUNT):
        return "ro"
    for base in COEFFICIENT_BASE:
        if base <= address < base + 0x200:
            return "rw" if ((address - base) % 32) // 4 < taps else "error"
    if MAP_BASE <= address < 0x2000:
        return "rw"
    return "error"


def reset_value(address):
    if address in STEP:
        return 0x1000
    for energy in ENERGIES:
        base = COEFFICIENT_BASE[energy]
        if base <= address < base + 0x200:
            return 0x400 if ((address - base) % 32) // 4 == (rd.TAPS - 1) // 2 else 0
    if address >= MAP_BASE:
        return None
    return 0


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


class ScheduleError(Exception):
    pass


class Command:
    def __init__(self, op, at=None, tolerance=0, **fields):
        self.op = op
        self.at = at
        self.tolerance = tolerance
        self.address = fields.get("address", 0)
        self.data = fields.get("data", 0)
        self.expect = fields.get("expect")
        self.mask = fields.get("mask", 0xFFFFFFFF)
        self.flags = fields.get("flags", 0)
        self.strobe = fields.get("strobe", 0xF)
        self.response = fields.get("response")
        self.comment = fields.get("comment", "")
        self.duration = fields.get("duration", 0)
        self.require = fields.get("require", 0)
        self.estimate = fields.get("estimate", 0)
        self.low = None
        self.high = None


class DetectorEntry:
    def __init__(self, start, beats, pool, gap=0, no_sol=False):
        self.start = start
        self.beats = beats
        self.pool = pool
        self.gap = gap
        self.no_sol = no_sol


def beat_gap(code, beat):
    """Idle clk_det cycles after beat `beat` of an entry with gap code `code`."""
    if code == 0:
        return 0
    if (beat * 29 + code) % 9 == 0:
        return 1 + (beat + code) % 4
    return 0


def beat_cycles(entry):
    cycles = []
    cycle = entry.start
    for j in range(entry.beats):
        cycles.append(cycle)
        cycle += 1 + beat_gap(entry.gap, j)
    return cycles


class StoredLine:
    def __init__(self, energy, epoch, number, pool, first_low, first_high, word_times):
        self.energy = energy
        self.epoch = epoch
        self.number = number
        self.pool = pool
        self.first_low = first_low
        self.first_high = first_high
        self.word_times = word_times
        self.complete_low = None
        self.complete_high = None
        self.position = None
        self.sol_time = None


class OutputLine:
    def __init__(self, tick_index, tick_time):
        self.tick_index = tick_index
        self.tick_time = tick_time
        self.selection = {}
        self.range_error = {}
        self.start_low = None
        self.start_high = None
        self.end_low = None
        self.end_high = None
        self.queued = False
        self.cut = False
        self.cut_time = None
        self.check = True
        self.reasons = []
        self.data = None
        self.load = False
        self.overrun = {}
        self.period = None


class Run:
    def __init__(self, name, food_phase=1000, bag_phase=3000, det_phase=5000, clk_sel=0,
                 pool_offset=(0, 0), note=""):
        self.name = name
        self.note = note
        self.food_phase = food_phase
        self.bag_phase = bag_phase
        self.det_phase = det_phase
        self.initial_clk_sel = clk_sel
        self.initial_test_mode = 0
        self.pool_offset = pool_offset
        self.commands = []
        self.entries = {HI: [], LO: []}
        self.ticks = []
        self.cursor = 0
        self.mode_changes = [(0, clk_sel)]
        self.block_resets = []
        self.det_resets = []
        self.tck_half = 0
        self.scripted_ticks = set()
        self.stop_ticks = {}
        self.allow_unchecked = set()
        self.expect_overrun = {}
        self.load_tick = None
        self.avoid = []
        self.reader_reach_pixels = 256
        self.tick_margin_cycles = 200
        self.commands.append(Command(OP_CONFIG, comment="clock phases"))

    # clocks

    def clk_sel_at(self, time):
        value = self.mode_changes[0][1]
        for change_time, select in self.mode_changes:
            if change_time <= time:
                value = select
        return value

    def core_period(self, time):
        return BAG_PS if self.clk_sel_at(time) else FOOD_PS

    def reg_period(self, time):
        return 2 * self.core_period(time)

    def det_edge(self, cycle):
        return self.det_phase + cycle * DET_PS

    def det_cycle_after(self, time):
        """Index of the first clk_det rising edge strictly after time."""
        return (time - self.det_phase) // DET_PS + 1

    def food_edge_after(self, time):
        n = (time - self.food_phase) // FOOD_PS + 1
        return self.food_phase + n * FOOD_PS

    def bag_edge_after(self, time):
        n = (time - self.bag_phase) // BAG_PS + 1
        return self.bag_phase + n * BAG_PS

    # host commands

    def _add(self, command, estimate):
        if command.at is not None:
            if command.at + command.tolerance < self.cursor:
                raise ScheduleError(f"{self.name}: command at {command.at} before host is free at {self.cursor}")
            self.cursor = max(self.cursor, command.at)
        command.estimate = self.cursor
        self.cursor += estimate
        self.commands.append(command)
        return command

    def at(self, time, tolerance=TOLERANCE_PS):
        return self._add(Command(OP_AT, at=time, tolerance=tolerance, comment=f"at {time / 1000:.3f} ns"), 0)

    def free_time(self):
        return self.cursor

    def axi_estimate(self, extra=0):
        return (AXI_ESTIMATE_CYCLES + extra) * self.reg_period(self.cursor)

    def write(self, address, data, strobe=0xF, response=None, delay=0, aw_ahead=0, w_ahead=0,
              comment="", time=None):
        if time is not None:
            self.at(time)
        if response is None:
            response = SLVERR if address_kind(address) == "error" else OKAY
        flags = (strobe & 0xF) | (response << 4) | (delay << 8) | (aw_ahead << 16) | (w_ahead << 24)
        command = Command(OP_WRITE, address=address, data=data, flags=flags, strobe=strobe,
                          response=response, comment=comment or f"write {address:#05x}")
        return self._add(command, self.axi_estimate(delay + aw_ahead + w_ahead))

    def read(self, address, expect=None, mask=0xFFFFFFFF, response=None, delay=0, require=0,
             comment="", time=None):
        if time is not None:
            self.at(time)
        if response is None:
            response = SLVERR if address_kind(address) == "error" else OKAY
        flags = (response << 4) | (delay << 8)
        command = Command(OP_READ, address=address, expect=expect, mask=mask, flags=flags,
                          response=response, require=require, comment=comment or f"read {address:#05x}")
        return self._add(command, self.axi_estimate(delay))

    def write_read(self, address, data, aw_ahead=0, w_ahead=0, read_after=0, comment="", time=None):
        """A write and a read of one address; the read is presented read_after cycles late."""
        if time is not None:
            self.at(time)
        flags = 0xF | (read_after << 6) | (aw_ahead << 16) | (w_ahead << 24)
        command = Command(OP_WRITE_READ, address=address, data=data, flags=flags, strobe=0xF,
                          response=OKAY, comment=comment or f"write and read {address:#05x}")
        return self._add(command, self.axi_estimate(4 + aw_ahead + w_ahead + read_after))

    def tick_write(self, time, offset, data, expect, mask=0xFFFFFFFF, address=STATUS, lead=0, strobe=0xF,
                   comment=""):
        """A write taken at clk_core edge 8 + 2 lead after the first axi_clk edge past `time`, and a tick
        that the script raises 2 ns after clk_core edge 8 + offset."""
        if not -7 <= offset <= 127 or not 0 <= lead <= 255:
            raise ScheduleError(f"{self.name}: tick offset {offset} or write lead {lead} out of range")
        period = self.core_period(time)
        self.at(time, tolerance=0)
        index = self.tick(time + (8 + offset) * period + 2_000)
        self.scripted_ticks.add(index)
        flags = (strobe & 0xF) | (OKAY << 4) | ((offset & 0xFF) << 8) | (lead << 16)
        command = Command(OP_TICK_WRITE, address=address, data=data, expect=expect, mask=mask, flags=flags,
                          strobe=strobe, response=OKAY,
                          comment=comment or f"write {address:#05x} with a tick at edge {offset:+d}, then read")
        return self._add(command, self.axi_estimate(12 + lead))

    def first_access(self, write, address, data=0, expect=None, mask=0xFFFFFFFF):
        release = self.block_resets[-1][1]
        self.cursor = release
        if write:
            command = Command(OP_FIRST_WRITE, address=address, data=data, flags=0xF, strobe=0xF,
                              response=OKAY, comment=f"first write {address:#05x} after rst_n")
        else:
            command = Command(OP_FIRST_READ, address=address, expect=expect, mask=mask,
                              response=OKAY, comment=f"first read {address:#05x} after rst_n")
        command.first_release = release
        return self._add(command, 400_000)

    def reset(self, time, mask, length, background=False):
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        name = {1: "rst_n", 2: "rst_det_n", 3: "rst_n and rst_det_n"}[mask]
        command = Command(OP_RESET, address=mask | (0x100 if background else 0), data=length,
                          comment=name + f" low {length / 1000:.3f} ns" + (", released in the background" if background else ""))
        command.background = background
        self._add(command, 0 if background else length)
        self.avoid.append((time - 1_000_000, time + length + 1_000_000))
        if mask & RESET_BLOCK:
            self.block_resets.append((time, time + length))
        if mask & RESET_DET:
            self.det_resets.append((time, time + length))
        return command

    def clk_sel(self, time, value):
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        self._add(Command(OP_CLK_SEL, address=value, comment=f"clk_sel {value}"), 0)
        self.mode_changes.append((time, value))

    def ready(self, time, mode, probability=256, seed=1):
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        names = {READY_HIGH: "out_ready high", READY_LOW: "out_ready low", READY_RANDOM: f"out_ready random {probability}/256"}
        command = Command(OP_READY, address=mode, data=probability, expect=seed, mask=0,
                          comment=names[mode])
        command.ready_mode = (mode, probability)
        self._add(command, 0)

    def idle_window(self, begin, end):
        self._add(Command(OP_AT, at=begin, tolerance=0, comment=f"at {begin / 1000:.3f} ns"), 0)
        self._add(Command(OP_IDLE_BEGIN, comment="idle window begins"), 0)
        self._add(Command(OP_AT, at=end, tolerance=0, comment=f"at {end / 1000:.3f} ns"), 0)
        self._add(Command(OP_IDLE_END, comment="idle window ends"), 0)
        self.idle = (begin, end)

    def test_mode(self, time, value):
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        self._add(Command(OP_TEST_MODE, address=value, comment=f"test_mode {value}"), 0)

    def out_period(self, time, period, window):
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        self._add(Command(OP_OUT_PERIOD, address=period, data=window,
                          comment=f"out_clk period {period / 1000:.1f} ns over {window / 1000:.0f} ns"), window)

    def judge(self):
        self._add(Command(OP_JUDGE, comment="outputs are judged from here on"), 0)

    def tck(self, half_period):
        self.tck_half = half_period

    def tck_run(self, time, running):
        """Stops tck (it rests low) or starts it again; it runs from time zero when tck() gave a period."""
        self._add(Command(OP_AT, at=time, tolerance=0, comment=f"at {time / 1000:.3f} ns"), 0)
        self._add(Command(OP_TCK_RUN, address=running, comment="tck runs" if running else "tck stops low"), 0)

    # register groups

    def write_coefficients(self, energy, table):
        for phase in range(16):
            for tap in range(rd.TAPS):
                self.write(coefficient_address(energy, phase, tap), rd.coefficient_field(table[phase][tap]),
                           comment=f"C_{rd.ENERGY_NAMES[energy].upper()}[{phase}][{tap}]")

    def write_map(self, corr_hi, corr_lo):
        for x in range(rd.COLUMNS):
            self.write(MAP_BASE + 4 * x, rd.map_word(corr_hi[x], corr_lo[x]), comment=f"MAP[{x}]")

    def write_settings(self, delay=None, start=None, step=None, tick_rate=None, enable=None, time=None):
        if time is not None:
            self.at(time)
        for energy in ENERGIES:
            name = rd.ENERGY_NAMES[energy].upper()
            if delay is not None:
                self.write(DELAY[energy], delay[energy], comment=f"DELAY_{name}")
            if start is not None:
                self.write(START[energy], rd.start_field(start[energy]), comment=f"START_{name}")
            if step is not None:
                self.write(STEP[energy], step[energy], comment=f"STEP_{name}")
        if tick_rate is not None:
            self.write(TICK_RATE, tick_rate, comment="TICK_RATE")
        if enable is not None:
            self.write(CTRL, 1 if enable else 0, comment="CTRL")

    # detector and encoder stimulus

    def line(self, energy, start_cycle, pool, beats=rd.BEATS_PER_LINE, gap=0, no_sol=False):
        entries = self.entries[energy]
        if entries:
            last = beat_cycles(entries[-1])[-1]
            if start_cycle <= last:
                raise ScheduleError(f"{self.name}: detector entry at {start_cycle} overlaps cycle {last}")
        entry = DetectorEntry(start_cycle, beats, pool % 16, gap, no_sol)
        entries.append(entry)
        return beat_cycles(entry)[-1]

    def stream(self, energy, start_cycle, count, first_pool, gap_cycles=0, gap=0):
        cycle = start_cycle
        for i in range(count):
            last = self.line(energy, cycle, first_pool + i, gap=gap)
            cycle = last + 1 + gap_cycles
        return cycle

    def trim_streams(self, time):
        for energy in ENERGIES:
            self.entries[energy] = [e for e in self.entries[energy] if self.det_edge(e.start) <= time]

    def next_cycle(self, energy):
        entries = self.entries[energy]
        return beat_cycles(entries[-1])[-1] + 1 if entries else 0

    def tick(self, time, high=TICK_HIGH_PS):
        if self.ticks and time < self.ticks[-1][0] + 2_000_000:
            raise ScheduleError(f"{self.name}: ticks closer than 2 us at {time}")
        self.ticks.append((time, high))
        return len(self.ticks) - 1

    def line_events(self, margin_cycles=200):
        """Forbidden intervals for ticks around line starts and ends."""
        spans = []
        for energy in ENERGIES:
            for entry in self.entries[energy]:
                cycles = beat_cycles(entry)
                first = self.det_edge(cycles[0])
                last = self.det_edge(cycles[-1])
                if not entry.no_sol:
                    margin = margin_cycles * self.core_period(first)
                    spans.append((first - margin, self.det_edge(cycles[min(1, len(cycles) - 1)]) + margin + 4 * DET_PS + 20 * self.core_period(first)))
                if entry.beats >= rd.BEATS_PER_LINE:
                    margin = margin_cycles * self.core_period(last)
                    spans.append((self.det_edge(cycles[rd.BEATS_PER_LINE - 1]) - margin, self.det_edge(cycles[rd.BEATS_PER_LINE - 1]) + margin + 1_500_000))
        return sorted(spans)

    def place_tick(self, earliest, latest=None, margin_cycles=200):
        spans = self.line_events(margin_cycles) + self.avoid
        time = earliest
        moved = True
        while moved:
            moved = False
            for low, high in spans:
                if low <= time <= high:
                    time = high + 1000
                    moved = True
        if latest is not None and time > latest:
            raise ScheduleError(f"{self.name}: no tick slot between {earliest} and {latest}")
        return time

    def line_time(self, time, cycles=1124):
        return cycles * self.core_period(time)


# evaluation

AXI_OPS = (OP_WRITE, OP_READ, OP_WRITE_READ, OP_FIRST_WRITE, OP_FIRST_READ, OP_TICK_WRITE)
COMPLETE_CORE_CYCLES = 80


class Model:
    """Replays one run against the specification and fills in the expectations."""

    def __init__(self, run, pools):
        self.run = run
        self.pools = pools
        self.registers = {}
        self.status_sets = {bit: [] for bit in STICKY_BITS}
        self.status_clears = {bit: [] for bit in STICKY_BITS}
        self.stored = {HI: [], LO: []}
        self.slot_writes = {HI: [], LO: []}
        self.outputs = []
        self.ready_segments = []

    # queries

    def fail(self, message):
        raise ScheduleError(f"{self.run.name}: {message}")

    def period(self, time):
        return self.run.core_period(time)

    def first_word_latency(self, time):
        return 3 * DET_PS + 16 * self.period(time) + DET_PS

    def complete_latency(self, time):
        return 3 * DET_PS + COMPLETE_CORE_CYCLES * self.period(time)

    def block_epoch(self, time):
        return sum(1 for assert_time, _ in self.run.block_resets if assert_time <= time)

    def last_block_reset(self, time):
        last = None
        for assert_time, release in self.run.block_resets:
            if assert_time <= time:
                last = (assert_time, release)
        return last

    def in_block_reset(self, low, high):
        for assert_time, release in self.run.block_resets:
            if assert_time <= high and release >= low:
                return True
        return False

    # command windows

    def windows(self):
        commands = self.run.commands
        following = [None] * len(commands)
        upcoming = None
        for i in reversed(range(len(commands))):
            following[i] = upcoming
            if commands[i].op == OP_AT:
                upcoming = commands[i]
        low = 0
        previous_high = 0
        for command in commands:
            if command.op == OP_AT:
                low = max(low, command.at)
            command.low_start = low
            if command.op in AXI_OPS:
                low += 2 * 2 * FOOD_PS
            elif command.op == OP_RESET and not command.background:
                low += command.data
        low = 0
        for i, command in enumerate(commands):
            if command.op == OP_AT:
                low = max(low, command.at)
                command.low = low
                command.high = command.at + command.tolerance
                previous_high = command.high
                continue
            if command.op in (OP_FIRST_WRITE, OP_FIRST_READ):
                low = command.first_release
                start_high = command.first_release
                duration = 400_000
            else:
                start_high = previous_high
                low = command.low_start
                if command.op == OP_TICK_WRITE:
                    duration = (AXI_TIMEOUT_CYCLES + 12 + ((command.flags >> 16) & 0xFF)) * 2 * BAG_PS
                elif command.op in AXI_OPS:
                    delay = (command.flags >> 8) & 0xFF
                    ahead = ((command.flags >> 16) & 0xFF) + ((command.flags >> 24) & 0xFF)
                    if command.op == OP_WRITE_READ:
                        ahead += (command.flags >> 6) & 3
                    duration = (AXI_TIMEOUT_CYCLES + delay + ahead) * 2 * BAG_PS
                elif command.op == OP_RESET:
                    duration = 0 if command.background else command.data
                else:
                    duration = 0
            high = start_high + duration
            upcoming = following[i]
            if upcoming is not None and command.op != OP_RESET:
                high = min(high, upcoming.at + upcoming.tolerance)
            command.low = low
            command.high = high
            previous_high = high

    # registers

    def collect_registers(self):
        for command in self.run.commands:
            if command.op in (OP_WRITE, OP_WRITE_READ, OP_FIRST_WRITE, OP_TICK_WRITE):
                kind = address_kind(command.address)
                if kind == "rw":
                    self.registers.setdefault(command.address, []).append(command)
                elif kind == "status":
                    for bit in STICKY_BITS:
                        if command.strobe >> (bit // 8) & 1 and command.data >> bit & 1:
                            self.status_clears[bit].append((command.low, command.high, self.run.commands.index(command)))
            if command.op in AXI_OPS and command.op not in (OP_FIRST_WRITE, OP_FIRST_READ):
                if self.in_block_reset(command.low, command.high):
                    self.fail(f"host access during rst_n ({command.comment})")
        for assert_time, release in self.run.block_resets:
            for bit in STICKY_BITS:
                self.status_clears[bit].append((assert_time, assert_time, None))

    def value_at(self, address, low, high, exclude=None):
        """Register value over [low, high], or "ambiguous" when a write may land inside."""
        resettable = address < MAP_BASE
        epoch_start = -1
        if resettable:
            for assert_time, release in self.run.block_resets:
                if assert_time <= high and release >= low:
                    self.fail(f"register {address:#05x} read across a reset")
                if assert_time <= low:
                    epoch_start = assert_time
        value = reset_value(address)
        mask = field_mask(address)
        for command in self.registers.get(address, []):
            if command is exclude:
                break
            if resettable and command.high < epoch_start:
                continue
            if command.high < low:
                value = self.apply(value, command, mask)
            elif command.low > high:
                break
            else:
                return "ambiguous"
        return value

    def candidates(self, address, low, high):
        """Every value that the register or map entry may hold somewhere in [low, high]."""
        resettable = address < MAP_BASE
        epoch_start = -1
        if resettable:
            for assert_time, release in self.run.block_resets:
                if assert_time <= low:
                    epoch_start = assert_time
        value = reset_value(address)
        mask = field_mask(address)
        values = []
        for command in self.registers.get(address, []):
            if resettable and command.high < epoch_start:
                continue
            if command.high < low:
                value = self.apply(value, command, mask)
            elif command.low > high:
                break
            else:
                values.append(value)
                value = self.apply(value, command, mask)
        values.append(value)
        return set(values)

    def host_value(self, address, read):
        """Value seen by a host read, which follows every earlier host write in order."""
        order = {id(c): i for i, c in enumerate(self.run.commands)}
        position = order[id(read)]
        epoch_start = -1
        if address < MAP_BASE:
            for assert_time, release in self.run.block_resets:
                if assert_time <= read.low:
                    epoch_start = assert_time
        value = reset_value(address)
        mask = field_mask(address)
        for command in self.registers.get(address, []):
            if order[id(command)] > position:
                break
            if address < MAP_BASE and command.high < epoch_start:
                continue
            value = self.apply(value, command, mask)
        return value

    @staticmethod
    def apply(old, command, mask):
        lanes = strobe_mask(command.strobe)
        if old is None:
            if lanes & mask != mask:
                return None
            old = 0
        return ((old & ~lanes) | (command.data & lanes)) & mask

    def setting(self, address, low, high, what):
        value = self.value_at(address, low, high)
        if value == "ambiguous":
            self.fail(f"{what} ({address:#05x}) is written while it is sampled near {low / 1000:.1f} ns")
        return value

    # detector

    def dead_windows(self):
        windows = []
        for assert_time, release in self.run.block_resets:
            later = release
            for det_assert, det_release in self.run.det_resets:
                if det_assert <= release and det_release >= assert_time:
                    later = max(later, det_release)
            first = self.run.det_edge(self.run.det_cycle_after(later) + 15)
            windows.append((assert_time, later, first))
        for det_assert, det_release in self.run.det_resets:
            if any(a <= det_release and r >= det_assert for a, r in self.run.block_resets):
                continue
            first = self.run.det_edge(self.run.det_cycle_after(det_release) + 11)
            windows.append((det_assert, det_release, first))
        return sorted(windows)

    def detector(self):
        dead = self.dead_windows()
        for energy in ENERGIES:
            events = []
            for entry in self.run.entries[energy]:
                for j, cycle in enumerate(beat_cycles(entry)):
                    events.append((self.run.det_edge(cycle), 1, j == 0 and not entry.no_sol, entry))
            for assert_time, release, first in dead:
                block = any(a == assert_time for a, _ in self.run.block_resets)
                events.append((assert_time, 0, block, (release, first)))
            events.sort(key=lambda event: (event[0], event[1]))
            epoch = 0
            complete = 0
            current = None
            lost = self.status_sets[LOST_BIT[energy]]
            for time, kind, flag, payload in events:
                if kind == 0:
                    release, first = payload
                    for line in self.stored[energy]:
                        if line.complete_low <= time <= line.complete_high + self.period(time):
                            self.fail(f"reset at {time} while line {line.number} may still be completing")
                    if current is not None and not flag:
                        lost.append((time, release + 1_000_000, True))
                    current = None
                    if flag:
                        epoch += 1
                        complete = 0
                    continue
                if any(a <= time <= r for a, r, _ in dead):
                    continue
                window = next(((r, f) for a, r, f in dead if r < time < f), None)
                if window is not None:
                    if flag:
                        self.fail(f"{rd.ENERGY_NAMES[energy]} sol at {time} before the first storing edge {window[1]}")
                    lost.append((time, window[1] + 1_000_000, False))
                    continue
                entry = payload
                if flag:
                    if current is not None:
                        lost.append((time, time + 1_000_000, True))
                    current = StoredLine(energy, epoch, complete, entry.pool, None, None, [])
                    current.sol_time = time
                    current.count = 1
                    self.slot_writes[energy].append(current)
                    continue
                if current is None:
                    lost.append((time, time + 1_000_000, True))
                    continue
                current.count += 1
                if current.count % 2 == 0:
                    current.word_times.append(time)
                if current.count == 2:
                    current.first_low = time
                    current.first_high = time + self.first_word_latency(time)
                if current.count == rd.BEATS_PER_LINE:
                    current.complete_low = time
                    current.complete_high = time + self.complete_latency(time)
                    self.stored[energy].append(current)
                    complete += 1
                    current = None

    # encoder ticks and positions

    def tick_rules(self):
        previous = None
        for time, high in self.run.ticks:
            if high < 30_000:
                self.fail("tick high time under 30 ns")
            if previous is not None and (time - previous[0] < 2_000_000 or time - previous[0] - previous[1] < 30_000):
                self.fail(f"ticks at {previous[0]} and {time} too close")
            for assert_time, release in self.run.block_resets:
                if time <= release + 50_000 and time + high >= assert_time:
                    self.fail(f"tick at {time} overlaps rst_n or the 50 ns after it")
            previous = (time, high)

    def tick_margin(self, time):
        margin = self.run.tick_margin_cycles * self.period(time)
        for energy in ENERGIES:
            for line in self.slot_writes[energy]:
                if line.first_low is None:
                    continue
                if line.sol_time - margin <= time <= line.first_high + margin:
                    self.fail(f"tick at {time / 1000:.1f} ns within {self.run.tick_margin_cycles} cycles of the first word of a "
                              f"{rd.ENERGY_NAMES[energy]} line at {line.sol_time / 1000:.1f} ns")
            for line in self.stored[energy]:
                if line.complete_low - margin <= time <= line.complete_high + margin:
                    self.fail(f"tick at {time / 1000:.1f} ns within {self.run.tick_margin_cycles} cycles of the completion of a "
                              f"{rd.ENERGY_NAMES[energy]} line at {line.complete_low / 1000:.1f} ns")

    def tick_times(self, epoch):
        times = []
        for time, _ in self.run.ticks:
            if self.block_epoch(time) == epoch:
                times.append(time)
        return times

    def positions(self):
        for energy in ENERGIES:
            for line in self.slot_writes[energy]:
                if line.first_low is None:
                    continue
                ticks = [t for t in self.tick_times(line.epoch) if t < line.first_low]
                count = len(ticks)
                origin = ticks[-1] if ticks else self.last_block_reset(line.first_low)[1] + 1
                rate = self.setting(TICK_RATE, origin, line.first_high, "TICK_RATE")
                fraction = 0
                if rate:
                    if not ticks:
                        self.fail("non-zero TICK_RATE before the first tick of an epoch")
                    period = self.period(line.first_low)
                    low_cycles = max(0, (line.first_low - (origin + 4 * period)) // period - 1)
                    high_cycles = (line.first_high - origin) // period + 1
                    low_fraction = min(0xFFFF, rate * low_cycles) >> 8
                    high_fraction = min(0xFFFF, rate * high_cycles) >> 8
                    if low_fraction != high_fraction:
                        self.fail(f"{rd.ENERGY_NAMES[energy]} line at {line.sol_time / 1000:.1f} ns has a "
                                  f"position fraction of {low_fraction} to {high_fraction}")
                    fraction = low_fraction << 8
                line.position = rd.position(count, fraction)

    # out_ready

    def ready_timeline(self):
        segments = [(0, READY_HIGH, 256)]
        for command in self.run.commands:
            if command.op == OP_READY:
                segments.append((command.low, command.address, command.data))
        self.ready_segments = segments

    def rate(self, mode, probability, fast):
        if mode == READY_HIGH:
            return 1.0
        if mode == READY_LOW:
            return 0.0
        share = probability / 256
        return min(1.0, share + 0.12) if fast else max(0.02, share - 0.12)

    def progress(self, start, pairs, fast, period):
        """Time at which `pairs` pairs have moved, starting at `start`."""
        segments = self.ready_segments
        time = start
        remaining = pairs
        for i, (begin, mode, probability) in enumerate(segments):
            end = segments[i + 1][0] if i + 1 < len(segments) else None
            if end is not None and end <= time:
                continue
            rate = self.rate(mode, probability, fast)
            if rate == 0:
                if end is None:
                    return None
                time = end
                continue
            needed = remaining / rate * period
            if end is None or time + needed <= end:
                return int(time + needed)
            remaining -= (end - time) / period * rate
            time = end
        return None

    def ready_high_between(self, low, high):
        for i, (begin, mode, _) in enumerate(self.ready_segments):
            end = self.ready_segments[i + 1][0] if i + 1 < len(self.ready_segments) else None
            if begin <= high and (end is None or end >= low) and mode != READY_HIGH:
                return False
        return True

    def line_window(self, line):
        period = self.period(line.start_low)
        line.period = period
        line.end_low = self.progress(line.start_low, rd.COLUMNS, True, period)
        late = self.progress(line.start_high + 100 * period, rd.COLUMNS, False, period)
        if line.end_low is None or late is None:
            self.fail(f"line of tick {line.tick_index} never ends")
        line.end_high = late + 4 * period

    # output lines

    def finish_lines(self, time, state):
        while state["active"] is not None:
            active = state["active"]
            if active.end_high < time:
                state["active"] = None
                queued = state["queued"]
                if queued is not None:
                    queued.start_low = active.end_low
                    queued.start_high = active.end_high + 10 * active.period
                    self.line_window(queued)
                    state["active"] = queued
                    state["queued"] = None
                continue
            if active.end_low <= time:
                self.fail(f"event at {time / 1000:.1f} ns too close to the end of the line of tick {active.tick_index}")
            break

    def output_lines(self):
        state = {"active": None, "queued": None}
        events = [(t, 1, i) for i, (t, _) in enumerate(self.run.ticks)]
        events += [(a, 0, None) for a, _ in self.run.block_resets]
        events.sort()
        counts = {}
        for time, kind, index in events:
            self.finish_lines(time, state)
            epoch = self.block_epoch(time)
            if kind == 0:
                active = state["active"]
                if active is not None:
                    period = active.period
                    if time <= active.start_high + 120 * period:
                        self.fail(f"rst_n at {time / 1000:.1f} ns too close to a line start")
                    active.cut = True
                    active.cut_time = time
                if state["queued"] is not None:
                    state["queued"].dropped = True
                state["active"] = None
                state["queued"] = None
                continue
            self.tick_margin(time)
            counts[epoch] = counts.get(epoch, 0) + 1
            ticks = counts[epoch]
            period = self.period(time)
            sample_high = time + 8 * period
            enable = self.setting(CTRL, time, sample_high, "ENABLE") & 1
            selection = {}
            range_error = {}
            depth = {}
            for energy in ENERGIES:
                delay = self.value_at(DELAY[energy], time, sample_high)
                if delay == "ambiguous":
                    if enable:
                        self.fail(f"DELAY is written while it is sampled near {time / 1000:.1f} ns")
                    self.status_sets[RANGE_BIT[energy]].append((time, sample_high + 200_000, False))
                    range_error[energy] = False
                    selection[energy] = (0, 0)
                    continue
                lines = [l for l in self.stored[energy] if l.epoch == epoch and l.complete_high < time]
                complete = len(lines)
                positions = {l.number: l.position for l in lines}
                q = rd.target(ticks, delay)
                a, weight, error = rd.select_lines(q, complete, positions)
                depth[energy] = complete
                selection[energy] = (a, weight)
                range_error[energy] = error
            if not enable:
                for energy in ENERGIES:
                    if range_error[energy]:
                        self.status_sets[RANGE_BIT[energy]].append((time, sample_high + 200_000, False))
                continue
            line = OutputLine(index, time)
            line.epoch = epoch
            line.selection = selection
            line.range_error = range_error
            line.depth = depth
            if state["active"] is None:
                line.start_low = time
                line.start_high = time + 4 * period
                self.line_window(line)
                state["active"] = line
            elif state["queued"] is None:
                line.queued = True
                state["queued"] = line
            else:
                self.status_sets[MISSED_BIT].append((time, sample_high + 200_000, True))
                for energy in ENERGIES:
                    if range_error[energy]:
                        self.status_sets[RANGE_BIT[energy]].append((time, sample_high + 200_000, False))
                continue
            for energy in ENERGIES:
                if range_error[energy]:
                    self.status_sets[RANGE_BIT[energy]].append((time, sample_high + 200_000, True))
            self.outputs.append(line)
        self.finish_lines(1 << 60, state)
        self.outputs = [line for line in self.outputs if not getattr(line, "dropped", False)]

    def line_data(self, line):
        try:
            self.render(line)
        except ScheduleError as error:
            if line.tick_index not in self.run.allow_unchecked:
                raise
            line.check = False
            line.data = None
            line.reasons.append(str(error).split(": ", 1)[-1])

    def render(self, line):
        run = self.run
        period = line.period
        start_high = line.start_high + 10 * period
        if line.cut:
            end_high = line.cut_time - 1
        else:
            end_high = line.end_high
        coefficients = {}
        corr = {HI: [], LO: []}
        for energy in ENERGIES:
            table = []
            for phase in range(16):
                row = []
                for tap in range(rd.TAPS):
                    value = self.setting(coefficient_address(energy, phase, tap), line.start_low, end_high,
                                         "coefficient")
                    row.append(rd.signed(value, 12))
                table.append(row)
            coefficients[energy] = table
        for x in range(rd.COLUMNS):
            value = self.setting(MAP_BASE + 4 * x, line.start_low, end_high, "MAP")
            if value is None:
                self.fail(f"line of tick {line.tick_index} uses an unwritten map entry {x}")
            corr[HI].append(rd.signed(value, 16))
            corr[LO].append(rd.signed(value >> 16, 16))
        values = {}
        line.columns = {}
        for energy in ENERGIES:
            start = rd.signed(self.setting(START[energy], line.start_low, start_high, "START"), 26)
            step = self.setting(STEP[energy], line.start_low, start_high, "STEP")
            if not rd.step_legal(step, corr[energy]):
                self.fail(f"line of tick {line.tick_index}: step and map leave [0, 2) pixels per column")
            for x in (0, rd.COLUMNS - 1):
                s = rd.source_position(start, step, corr[energy][x], x)
                if not -(1 << 25) <= s < (1 << 25):
                    self.fail("source position outside s14.12")
            a, weight = line.selection[energy]
            lines = {l.number: l for l in self.stored[energy] if l.epoch == line.epoch}
            if a < 0 or a not in lines or a + 1 not in lines:
                line.check = False
                line.reasons.append(f"{rd.ENERGY_NAMES[energy]} pair {a} does not exist")
                values = None
                break
            pixels_a = self.pools[energy][lines[a].pool]
            pixels_b = self.pools[energy][lines[a + 1].pool]
            values[energy] = rd.render_line(pixels_a, pixels_b, weight, start, step, corr[energy],
                                            coefficients[energy])
            line.columns[energy] = self.word_columns(start, step, corr[energy])
        if values is not None:
            line.data = [rd.pair_word(values[HI][x], values[LO][x]) for x in range(rd.COLUMNS)]

    @staticmethod
    def word_columns(start, step, corr):
        """First and last column that use each word of the source lines."""
        lower = (rd.TAPS - 1) // 2
        first = [None] * rd.WORDS_PER_LINE
        reach = []
        for x in range(rd.COLUMNS):
            column = rd.source_position(start, step, corr[x], x) >> 12
            top = None
            for k in range(rd.TAPS):
                i = rd.clamp(column - lower + k, 0, rd.PIXELS - 1)
                word = i // 4
                if first[word] is None:
                    first[word] = x
                top = i
            reach.append(top)
        return first, reach

    def overrun(self, line):
        result = {}
        if not hasattr(line, "columns") or len(line.columns) < 2:
            line.overrun = {e: "unchecked" for e in ENERGIES}
            return
        for energy in ENERGIES:
            a, _ = line.selection[energy]
            verdict = 0
            if line.data is None:
                result[energy] = "unchecked"
                continue
            first, reach = line.columns[energy]
            for writer in self.slot_writes[energy]:
                if writer.epoch != line.epoch or writer.first_low is None:
                    continue
                if writer.number not in (a + 8, a + 9):
                    continue
                if writer.first_high < line.start_low:
                    verdict = 1 if line.queued else "X"
                    continue
                end = line.cut_time if line.cut else line.end_high
                if writer.first_low > end:
                    continue
                for k, written in enumerate(writer.word_times):
                    if written > end:
                        break
                    latest = written + self.first_word_latency(written)
                    if first[k] is None:
                        verdict = "X" if verdict == 0 else verdict
                        continue
                    fetched_by = self.progress(line.start_high + 100 * line.period, first[k] + 1, False, line.period)
                    if written > fetched_by:
                        continue
                    ahead = self.run.reader_reach_pixels
                    x_early = next((x for x in range(rd.COLUMNS) if reach[x] + ahead >= 4 * k), 0)
                    fetched_after = self.progress(line.start_low, x_early, True, line.period) if x_early else line.start_low
                    if latest < fetched_after:
                        verdict = 1
                    elif verdict == 0:
                        verdict = "X"
            result[energy] = verdict
        line.overrun = result
        for energy in ENERGIES:
            verdict = result[energy]
            end = line.cut_time if line.cut else line.end_high
            if verdict == 1:
                self.status_sets[OVERRUN_BIT[energy]].append((line.start_low, end + 1_000_000, True))
            elif verdict == "X":
                self.status_sets[OVERRUN_BIT[energy]].append((line.start_low, end + 1_000_000, False))
        if any(result[e] not in (0, "unchecked") for e in ENERGIES):
            line.check = False
            line.reasons.append("overrun " + ", ".join(f"{rd.ENERGY_NAMES[e]} {result[e]}" for e in ENERGIES))

    def map_range(self, line):
        """MAP_RANGE events of one line, certain where every value the map and STEP may hold breaks the rule."""
        period = line.period
        if line.cut:
            end = line.cut_time - 1
        else:
            end = line.end_high + 200_000
        map_end = line.cut_time - 1 if line.cut else line.end_high
        words = [self.candidates(MAP_BASE + 4 * x, line.start_low, map_end) for x in range(rd.COLUMNS)]
        line.map_breaks = {}
        for energy in ENERGIES:
            steps = self.candidates(STEP[energy], line.start_low, line.start_high + 10 * period)
            corr = []
            for values in words:
                if None in values:
                    corr.append(None)
                else:
                    corr.append({rd.signed(v >> (16 * energy), 16) for v in values})
            certain = []
            maybe = False
            for x in range(rd.COLUMNS - 1):
                if corr[x] is None or corr[x + 1] is None:
                    maybe = True
                    continue
                verdicts = {rd.advance_legal(step + b - a) for step in steps for a in corr[x] for b in corr[x + 1]}
                if verdicts == {False}:
                    certain.append(x)
                elif False in verdicts:
                    maybe = True
            line.map_breaks[energy] = (certain, maybe)
            sets = self.status_sets[MAP_RANGE_BIT[energy]]
            for x in sorted({certain[0], certain[-1]}) if certain else []:
                # the pair of x + 1 can't leave before the mapper has compared it
                moved = self.progress(line.start_high + 100 * period, x + 2, False, period)
                latest = end if moved is None else min(end, moved + 200_000)
                if line.cut and latest >= line.cut_time - 1:
                    sets.append((line.start_low, line.cut_time - 1, False))
                else:
                    sets.append((line.start_low, latest, True))
            if maybe:
                sets.append((line.start_low, end, False))

    # status and reads

    def status_bit(self, bit, low, high, order):
        """0, 1 or "X" for a status bit read by the host command at position `order`."""
        last = None
        for c_low, c_high, index in sorted(self.status_clears[bit], key=lambda c: c[0]):
            if index is not None:
                if index > order:
                    continue
                c_high = min(c_high, high)
            elif c_low <= high and c_high >= low:
                return "X"
            if c_high <= high:
                last = (c_low, c_high)
        value = 0
        for s_low, s_high, certain in self.status_sets[bit]:
            if last is not None and s_high < last[0]:
                continue
            if s_low > high:
                continue
            if s_high < low and certain and (last is None or s_low > last[1]):
                value = 1
            elif value == 0:
                value = "X"
        return value

    def status_word(self, low, high, order):
        value = 0
        mask = 0
        for bit in STICKY_BITS:
            state = self.status_bit(bit, low, high, order)
            if state != "X":
                mask |= 1 << bit
                value |= state << bit
        active = self.line_state(low, high, queued=False)
        queued = self.line_state(low, high, queued=True)
        for bit, state in ((ACTIVE_BIT, active), (QUEUED_BIT, queued)):
            if state != "X":
                mask |= 1 << bit
                value |= state << bit
        mask |= 0xFFFFF080
        return value, mask

    def line_state(self, low, high, queued):
        for line in self.outputs:
            period = line.period
            end = line.cut_time if line.cut else line.end_high
            if queued:
                if not line.queued:
                    continue
                sure = (line.tick_time + 16 * period, line.start_low)
                maybe = (line.tick_time, line.start_high + 10 * period)
            else:
                sure = (line.start_high + 16 * period, line.cut_time if line.cut else line.end_low)
                maybe = (line.start_low, end + 16 * period)
            if sure[0] <= low and high <= sure[1]:
                return 1
            if maybe[0] <= high and maybe[1] >= low:
                return "X"
        return 0

    def line_count(self, low, high):
        epoch = self.block_epoch(low)
        if self.block_epoch(high) != epoch:
            return None
        sure = 0
        maybe = 0
        for line in self.outputs:
            if line.epoch != epoch or line.cut:
                continue
            if line.end_high < low:
                sure += 1
            if line.end_low <= high:
                maybe += 1
        return sure & 0xFFFF if sure == maybe else None

    def reads(self):
        for command in self.run.commands:
            if command.op == OP_TICK_WRITE and command.address == STATUS:
                expect, mask = self.status_word(command.low, command.high, self.run.commands.index(command))
                if (command.expect ^ expect) & mask & command.mask:
                    self.fail(f"{command.comment}: case expects {command.expect:#x}, model gives {expect:#x} mask {mask:#x}")
                continue
            if command.op not in (OP_READ, OP_WRITE_READ, OP_FIRST_READ):
                continue
            address = command.address
            kind = address_kind(address)
            expect, mask = 0, 0xFFFFFFFF
            if kind == "error":
                expect = 0
            elif kind == "rw":
                value = self.host_value(address, command)
                if value is None:
                    self.fail(f"read of unwritten map entry {address:#05x}")
                expect = value
            elif address == INFO:
                expect = rd.TAPS
            elif address == LINE_COUNT:
                count = self.line_count(command.low, command.high)
                if count is None:
                    expect, mask = 0, 0xFFFF0000
                else:
                    expect = count
            elif address == STATUS:
                expect, mask = self.status_word(command.low, command.high, self.run.commands.index(command))
            if command.require & ~mask:
                self.fail(f"status read at {command.low / 1000:.1f} ns can't decide bits {command.require & ~mask:#x}")
            if command.expect is not None and (command.expect ^ expect) & mask & (command.require or mask):
                self.fail(f"{command.comment}: case expects {command.expect:#x}, model gives {expect:#x} mask {mask:#x}")
            command.expect = expect
            command.mask = mask

    # other rules

    def checks(self):
        run = self.run
        for time, value in run.mode_changes[1:]:
            for line in self.outputs:
                end = line.cut_time if line.cut else line.end_high
                if line.tick_time - 200_000 <= time <= end + 200_000:
                    self.fail(f"clk_sel change at {time} during the line of tick {line.tick_index}")
        if hasattr(run, "idle"):
            begin, end = run.idle
            for line in self.outputs:
                if line.tick_time <= end and line.end_high >= begin:
                    self.fail("idle window overlaps an output line")
            for energy in ENERGIES:
                for entry in run.entries[energy]:
                    for cycle in beat_cycles(entry):
                        if begin <= run.det_edge(cycle) <= end:
                            self.fail("idle window overlaps detector beats")
        for line in self.outputs:
            if line.check and line.data is None:
                line.check = False
            if not line.check and line.tick_index not in run.allow_unchecked:
                self.fail(f"line of tick {line.tick_index} can't be checked: {'; '.join(line.reasons)}")
            if line.tick_index in run.expect_overrun:
                wanted = run.expect_overrun[line.tick_index] if isinstance(run.expect_overrun, dict) else (HI, LO)
                for energy in wanted:
                    if line.overrun.get(energy) != 1:
                        self.fail(f"line of tick {line.tick_index} was meant to overrun {rd.ENERGY_NAMES[energy]}")

    def evaluate(self):
        self.windows()
        self.collect_registers()
        self.tick_rules()
        self.detector()
        self.positions()
        self.ready_timeline()
        self.output_lines()
        for line in self.outputs:
            self.line_data(line)
            self.overrun(line)
            self.map_range(line)
        self.checks()
        self.reads()
        return self
