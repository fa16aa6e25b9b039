# Clusterer reference model

import bisect
import sys

N_TILES = 14
N_LAYERS = 32
MAX_CELLS = 1024
EVENT_CYCLES = 512
EVENT_INTERVAL = 560
LAYER_SPACING = 16
REPLAY_DELAY = 48
REPLAY_GAP = 32
REPLAY_CYCLES_MAX = 272
# replay queue: an event asks for a place this many cycles after its close;
# any event can take the first DISCARD_PLACES of the QUEUE_PLACES places
ASK_DELAY = 5
QUEUE_PLACES = 5
DISCARD_PLACES = 4
WRITE_MARGIN = 100
OFFSET_LIMIT = 1023

# Bench timing bounds in clk_core cycles. They are used only to refuse
# stimulus whose outcome would depend on the exact length of a port access.
PORT_ACCESS_MIN = 20
PORT_BUSY = 300
WRITE_LANDS = 200
CFG_CYCLE_MIN = 11
TOKEN_DELAY = 16

# clk_cfg cycles of the bench's reset order records: the request is held
# this long before a reset changes, and rst_cfg_n stays low this long
# after rst_core_n is released
REQUEST_HOLD = 3
CFG_RESET_HOLD = 4

# register map
STATUS = 0x00
SEED_THRESH = 0x01
LINK_THRESH = 0x02
PILEUP_THRESH = 0x03
SEED_LAYERS = 0x04
SEED_EXCL = 0x05
LAYER_Z = 0x20
LINK_WINDOW = 0x40
CYL_RADIUS = 0x60
CYL_AREA = 0x80
INV_AREA = 0xA0

SCALAR_REGISTERS = {
    STATUS: (8, 0),
    SEED_THRESH: (16, 160),
    LINK_THRESH: (16, 16),
    PILEUP_THRESH: (16, 8),
    SEED_LAYERS: (6, 4),
    SEED_EXCL: (14, 164),
}
TABLE_REGISTERS = {
    LAYER_Z: (13, lambda layer: 3200 + 40 * layer),
    LINK_WINDOW: (10, lambda layer: 80),
    CYL_RADIUS: (8, lambda layer: 30),
    CYL_AREA: (16, lambda layer: 256),
    INV_AREA: (16, lambda layer: 256),
}

# STATUS bits
ERR_LAYER_ORDER = 0
ERR_LAYER_SPACING = 1
ERR_TOO_MANY_CELLS = 2
ERR_OUTSIDE = 3
ERR_NO_LAST = 4
ERR_EARLY = 5
ERR_SEED_OVERFLOW = 6
ERR_FIRST_IN_EVENT = 7


class ModelError(Exception):
    pass


# number formats

def wrap_unsigned(value, width):
    return value & ((1 << width) - 1)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def position(projective, z):
    return (projective * z) >> 11


# registers

def register_info(addr):
    """Return (width, reset value) of a mapped address, or None."""
    if addr in SCALAR_REGISTERS:
        return SCALAR_REGISTERS[addr]
    base = addr & ~0x1F
    if base in TABLE_REGISTERS:
        width, reset = TABLE_REGISTERS[base]
        return width, reset(addr & 0x1F)
    return None


class Config:
    def __init__(self, values):
        self.values = values

    seed_thresh = property(lambda self: self.values[SEED_THRESH])
    link_thresh = property(lambda self: self.values[LINK_THRESH])
    pileup_thresh = property(lambda self: self.values[PILEUP_THRESH])
    seed_layers = property(lambda self: self.values[SEED_LAYERS])
    seed_excl = property(lambda self: self.values[SEED_EXCL])

    def layer_z(self, layer):
        return self.values[LAYER_Z + layer]

    def link_window(self, layer):
        return self.values[LINK_WINDOW + layer]

    def cyl_radius(self, layer):
        return self.values[CYL_RADIUS + layer]

    def cyl_area(self, layer):
        return self.values[CYL_AREA + layer]

    def inv_area(self, layer):
        return self.values[INV_AREA + layer]


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = [0] * 256
        for addr in range(256):
            info = register_info(addr)
            if info:
                self.values[addr] = info[1]
        self.snapshot = None

    def read(self, addr):
        return self.values[addr]

    def write(self, addr, data):
        """Make a write; return True when it can change a result."""
        info = register_info(addr)
        if info is None:
            return False
        if addr == STATUS:
            self.values[STATUS] &= ~data & 0xFF
            return False
        self.values[addr] = wrap_unsigned(data, info[0])
        self.snapshot = None
        return True

    def set_status(self, bit):
        self.values[STATUS] |= 1 << bit

    def config(self):
        if self.snapshot is None:
            self.snapshot = Config(tuple(self.values))
        return self.snapshot


# cells and events

class Cell:
    __slots__ = ("index", "time", "energy", "layer", "xz", "yz", "masked",
                 "config", "run")

    def __init__(self, index, time, word, config):
        self.index = index
        self.time = time
        self.energy = word & 0xFFFF
        self.layer = (word >> 16) & 0x1F
        self.xz = wrap_signed(word >> 21, 14)
        self.yz = wrap_signed(word >> 35, 14)
        self.masked = (word >> 49) & 1
        self.config = config
        self.run = None

    def live_position(self):
        z = self.config.layer_z(self.layer)
        return position(self.xz, z), position(self.yz, z), z


class Event:
    def __init__(self, first_time, accepted):
        self.first_time = first_time
        self.accepted = accepted
        self.cells = []
        self.runs = []
        self.run_time = None
        self.errors = set()
        self.config_changed = False
        self.close_time = None
        self.lost = False
        self.sequence = None
        self.replay_start = None
        self.replay_end = None
        self.seeds = []
        self.seed_overflow = False
        self.words = None
        self.slack = 0
        self.run_slack = 0

    @property
    def malformed(self):
        return bool(self.errors - {ERR_SEED_OVERFLOW})


# seeds

def choose_seeds(cells, n_tiles=N_TILES):
    """Return the seed cells and the overflow flag."""
    seeds = []
    overflow = False
    for cell in cells:
        config = cell.config
        if cell.masked or cell.layer >= config.seed_layers:
            continue
        if cell.energy <= config.seed_thresh:
            continue
        excl = config.seed_excl
        if any(abs(cell.xz - seed.xz) <= excl and abs(cell.yz - seed.yz) <= excl
               for seed in seeds):
            continue
        if len(seeds) < n_tiles:
            seeds.append(cell)
        else:
            overflow = True
    return seeds, overflow


# pass 1

class Axis:
    __slots__ = ("x0", "dxdz", "y0", "dydz")

    def __init__(self, x0, dxdz, y0, dydz):
        self.x0, self.dxdz, self.y0, self.dydz = x0, dxdz, y0, dydz

    def centre(self, z):
        return (self.x0 + ((self.dxdz * z) >> 15),
                self.y0 + ((self.dydz * z) >> 15))

    def as_tuple(self):
        return self.x0, self.dxdz, self.y0, self.dydz

    def __eq__(self, other):
        return self.as_tuple() == other.as_tuple()

    def __repr__(self):
        return "Axis(x0=%d, dxdz=%d, y0=%d, dydz=%d)" % self.as_tuple()


def seed_line(xz, yz):
    return Axis(0, 16 * xz, 0, 16 * yz)


class FitSums:
    def __init__(self):
        self.s = self.sz = self.szz = 0
        self.sx = self.sxz = self.sy = self.syz = 0

    def add(self, energy, z, x, y):
        self.s = wrap_unsigned(self.s + energy, 21)
        self.sz = wrap_unsigned(self.sz + energy * z, 34)
        self.szz = wrap_unsigned(self.szz + energy * z * z, 47)
        self.sx = wrap_signed(self.sx + energy * x, 37)
        self.sxz = wrap_signed(self.sxz + energy * x * z, 50)
        self.sy = wrap_signed(self.sy + energy * y, 37)
        self.syz = wrap_signed(self.syz + energy * y * z, 50)

    def solve(self):
        """Return the fitted axis, or None when D is not above 0."""
        d = self.s * self.szz - self.sz * self.sz
        if d <= 0:
            return None
        nbx = self.s * self.sxz - self.sz * self.sx
        nax = self.szz * self.sx - self.sz * self.sxz
        nby = self.s * self.syz - self.sz * self.sy
        nay = self.szz * self.sy - self.sz * self.syz
        return Axis(trunc_div(nax, d), trunc_div(nbx << 15, d),
                    trunc_div(nay, d), trunc_div(nby << 15, d))


def axis_in_range(axis):
    return (fits_signed(axis.x0, 16) and fits_signed(axis.y0, 16)
            and fits_signed(axis.dxdz, 18) and fits_signed(axis.dydz, 18))


def link_candidate(cell, axis):
    """Return (x, y, z) of a cell inside the link window, or None."""
    config = cell.config
    if cell.masked or cell.energy <= config.link_thresh:
        return None
    x, y, z = cell.live_position()
    window = config.link_window(cell.layer)
    xc, yc = axis.centre(z)
    if abs(x - xc) <= window and abs(y - yc) <= window:
        return x, y, z
    return None


def follow_shower(runs, seed):
    """Return the final axis and the fit_held and fitted flags."""
    first_run = seed.run
    x, y, z = seed.live_position()
    sums = FitSums()
    sums.add(seed.energy, z, x, y)
    axes = {first_run: seed_line(seed.xz, seed.yz)}
    fit_held = fitted = False

    for n in range(first_run + 1, len(runs)):
        # pick the strongest cell in the window
        window_axis = axes[max(n - 3, first_run)]
        best = None
        for cell in runs[n]:
            found = link_candidate(cell, window_axis)
            if found and (best is None or cell.energy > best[0].energy):
                best = (cell,) + found
        # refit with the linked cell
        axes[n] = axes[n - 1]
        if best is None:
            continue
        cell, x, y, z = best
        sums.add(cell.energy, z, x, y)
        fit = sums.solve()
        if fit is None:
            continue
        if axis_in_range(fit):
            axes[n] = fit
            fitted = True
        else:
            fit_held = True

    return axes[len(runs) - 1], fit_held, fitted


# pileup

def pileup_levels(cells, config):
    """Return pileup_L for the 32 layer numbers."""
    sums = [0] * N_LAYERS
    for cell in cells:
        if not cell.masked and cell.energy < cell.config.pileup_thresh:
            sums[cell.layer] = wrap_unsigned(sums[cell.layer] + cell.energy, 26)
    levels = []
    for layer, total in enumerate(sums):
        density = wrap_unsigned((total * config.inv_area(layer)) >> 16, 26)
        levels.append(wrap_unsigned((density * config.cyl_area(layer)) >> 16, 26))
    return levels


# pass 2

def inside_cylinder(dx, dy, radius):
    return (abs(dx) <= OFFSET_LIMIT and abs(dy) <= OFFSET_LIMIT
            and dx * dx + dy * dy <= radius * radius)


def cylinder_energy(runs, axis, config, pileup):
    """Return the cluster energy and depth for the final axis."""
    energy = depth = 0
    for run in runs:
        layer = run[0].layer
        z = config.layer_z(layer)
        radius = 4 * config.cyl_radius(layer)
        xc, yc = axis.centre(z)
        inside = 0
        for cell in run:
            if cell.masked:
                continue
            dx = position(cell.xz, z) - xc
            dy = position(cell.yz, z) - yc
            if inside_cylinder(dx, dy, radius):
                inside += cell.energy
        contribution = max(0, inside - pileup[layer])
        energy += contribution
        depth += contribution > 0
    return wrap_unsigned(energy, 26), wrap_unsigned(depth, 6)


# merger

def pack_word(sequence, energy=0, axis=None, depth=0, seed=0, empty=False,
              malformed=False, config_changed=False, seed_overflow=False,
              fit_held=False, fitted=False):
    word = wrap_unsigned(energy, 26)
    if axis is not None:
        word |= wrap_unsigned(axis.x0, 16) << 26
        word |= wrap_unsigned(axis.y0, 16) << 42
        word |= wrap_unsigned(axis.dxdz, 18) << 58
        word |= wrap_unsigned(axis.dydz, 18) << 76
    word |= wrap_unsigned(depth, 6) << 94
    word |= wrap_unsigned(seed, 4) << 100
    word |= wrap_unsigned(sequence, 8) << 104
    flags = (empty, malformed, config_changed, seed_overflow, fit_held, fitted)
    for bit, flag in enumerate(flags):
        word |= int(bool(flag)) << (112 + bit)
    return word


def unpack_word(word):
    fields = {
        "energy": word & ((1 << 26) - 1),
        "x0": wrap_signed(word >> 26, 16),
        "y0": wrap_signed(word >> 42, 16),
        "dxdz": wrap_signed(word >> 58, 18),
        "dydz": wrap_signed(word >> 76, 18),
        "depth": (word >> 94) & 0x3F,
        "seed": (word >> 100) & 0xF,
        "sequence": (word >> 104) & 0xFF,
    }
    names = ("empty", "malformed", "config_changed", "seed_overflow",
             "fit_held", "fitted")
    for bit, name in enumerate(names):
        fields[name] = (word >> (112 + bit)) & 1
    return fields


def event_words(event, config):
    """Return the (word, last) pairs of a closed event."""
    flags = dict(malformed=event.malformed,
                 config_changed=event.config_changed,
                 seed_overflow=event.seed_overflow)
    if not event.seeds:
        return [(pack_word(event.sequence, empty=True, **flags), 1)]
    pileup = pileup_levels(event.cells, config)
    words = []
    for k, seed in enumerate(event.seeds):
        axis, fit_held, fitted = follow_shower(event.runs, seed)
        energy, depth = cylinder_energy(event.runs, axis, config, pileup)
        word = pack_word(event.sequence, energy, axis, depth, k,
                         fit_held=fit_held, fitted=fitted, **flags)
        words.append((word, int(k == len(event.seeds) - 1)))
    return words


# replay

def replay_length(event):
    """Return the replay beats of an event, end beat included.

    A replay is cut at REPLAY_CYCLES_MAX cycles. Only an event with more
    than 32 layer runs needs more, and such an event breaks the layer order,
    so its words are malformed and their energy and depth are undefined:
    the model does not work out which cells the cut replay still sends.
    """
    if not event.accepted or not event.cells:
        return 1
    beats = 1
    for row in range(0, len(event.cells), 4):
        present = event.cells[row:row + 4]
        beats += 2 if len({cell.run for cell in present}) > 2 else 1
    return min(beats, REPLAY_CYCLES_MAX)


# top

class Result:
    def __init__(self):
        self.expected = []
        self.reads = []
        self.events = []

    def word_count(self):
        return sum(1 for entry in self.expected if entry != "X")


class Model:
    def __init__(self, strict=True, n_tiles=N_TILES):
        self.strict = strict
        self.n_tiles = n_tiles
        self.registers = RegisterFile()
        self.result = Result()
        self.now = 0
        self.real = 0
        self.record = None
        self.step = ""
        self.pending_write = None
        self.ambiguous = {}
        self.reset_core_state()

    def reset_core_state(self):
        self.registers.reset()
        self.history = [(self.now, self.registers.config())]
        self.open_event = None
        self.closed = []
        self.sequence = 0
        self.set_owner = [None, None]
        self.next_set = 0
        self.last_replay_end = None
        self.early_reference = None
        self.last_accepted_real = None
        self.recent_writes = []
        self.uncertain_replays = False

    def problem(self, text):
        if self.strict:
            raise ModelError("record %s (step %s): %s" % (self.record, self.step, text))

    # stimulus

    def run(self, records):
        for number, record in enumerate(records, 1):
            self.record = number
            self.apply(record)
        self.finish()
        return self.result

    def apply(self, record):
        kind = record[0]
        if kind == "T":
            self.step = record[1]
        elif kind == "B":
            self.beat(*record[1:])
        elif kind == "I":
            self.advance(record[1])
        elif kind in ("W", "WB"):
            self.port_write(record[1], record[2], blocking=(kind == "W"))
        elif kind == "R":
            self.result.reads.append(self.port_read(record[1]))
        elif kind == "RA":
            self.result.reads.append(self.port_read(record[1], either=True))
        elif kind == "D":
            self.drain(record[1])
        elif kind == "X":
            if record[1] == "core":
                self.core_reset(record[2])
            else:
                self.cfg_reset(record[2])
        elif kind == "XO":
            self.reset_order(*record[1:])
        elif kind == "XR":
            self.request_in_core_reset(*record[1:])
        elif kind == "XC":
            self.request_in_cfg_reset(*record[1:])
        else:
            raise ModelError("unknown record %r" % (record,))

    def advance(self, cycles):
        self.now += cycles
        self.real += cycles
        self.check_timeout()

    def config_at(self, time):
        index = bisect.bisect_right([entry[0] for entry in self.history], time) - 1
        return self.history[max(index, 0)][1]

    def finish(self):
        event = self.open_event
        if event is not None:
            self.advance(max(0, event.first_time + EVENT_CYCLES - self.now))
        self.flush_words()

    # receiver

    def check_timeout(self):
        event = self.open_event
        if event is not None and self.now > event.first_time + EVENT_CYCLES - 1:
            if event.slack:
                self.problem("event times out after a pause of unknown length")
            self.flag(event, ERR_NO_LAST)
            self.close_event(event.first_time + EVENT_CYCLES - 1)

    def flag(self, event, bit):
        self.registers.set_status(bit)
        if event is not None:
            event.errors.add(bit)

    def beat(self, valid, first, last, data):
        time = self.now
        if valid or first or last:
            self.receive(time, valid, first, last, data)
        self.advance(1)

    def receive(self, time, valid, first, last, data):
        # close or open on cell_first
        if first:
            if self.open_event is not None:
                self.flag(self.open_event, ERR_FIRST_IN_EVENT)
                self.close_event(time - 1)
            self.open_new_event(time)
        event = self.open_event

        if event is None:
            if valid or last:
                self.flag(None, ERR_OUTSIDE)
            return

        # take the lanes
        lanes = []
        if valid & 1:
            lanes.append(data & ((1 << 64) - 1))
            if valid & 2:
                lanes.append(data >> 64)
        elif valid & 2:
            self.flag(event, ERR_OUTSIDE)
        config = self.registers.config()
        for word in lanes:
            self.receive_cell(event, time, word, config)

        if last:
            self.close_event(time)

    def receive_cell(self, event, time, word, config):
        if len(event.cells) >= MAX_CELLS:
            self.flag(event, ERR_TOO_MANY_CELLS)
            return

        # check layer order and spacing at a new run
        cell = Cell(len(event.cells), time, word, config)
        previous = event.cells[-1] if event.cells else None
        if previous is None or cell.layer != previous.layer:
            if previous is not None:
                if cell.layer < previous.layer:
                    self.flag(event, ERR_LAYER_ORDER)
                spacing = time - event.run_time
                if spacing < LAYER_SPACING:
                    self.flag(event, ERR_LAYER_SPACING)
                elif spacing - (event.slack - event.run_slack) < LAYER_SPACING:
                    self.problem("layer spacing depends on a pause of unknown length")
            event.run_time = time
            event.run_slack = event.slack
            event.runs.append([])
        cell.run = len(event.runs) - 1
        event.runs[-1].append(cell)
        event.cells.append(cell)

    def open_new_event(self, time):
        for write_time in self.recent_writes:
            if abs(time - write_time) < WRITE_MARGIN:
                self.problem("event starts within %d cycles of a WB write" % WRITE_MARGIN)
        if self.ambiguous:
            self.problem("event starts while registers %s are unknown"
                         % sorted(self.ambiguous))
        # decide whether the event is early
        early = (self.early_reference is not None
                 and time - self.early_reference < EVENT_INTERVAL)
        if (not early and self.last_accepted_real is not None
                and self.real - self.last_accepted_real < EVENT_INTERVAL):
            self.problem("event may be early: only %d known cycles since the "
                         "previous accepted event" % (self.real - self.last_accepted_real))
        # take a cell map set
        event = Event(time, accepted=not early)
        if early:
            self.flag(event, ERR_EARLY)
        else:
            self.early_reference = time
            self.last_accepted_real = self.real
            owner = self.set_owner[self.next_set]
            if owner is not None and owner.replay_end is not None \
                    and owner.replay_end >= time and not owner.lost:
                self.problem("set %d is written before its replay has ended" % self.next_set)
            self.set_owner[self.next_set] = event
            self.next_set ^= 1
        self.open_event = event

    def close_event(self, time):
        event = self.open_event
        self.open_event = None
        event.close_time = time
        if event.accepted:
            event.seeds, event.seed_overflow = choose_seeds(event.cells, self.n_tiles)
            if event.seed_overflow:
                self.flag(event, ERR_SEED_OVERFLOW)
        else:
            event.cells = []
            event.runs = []
        self.queue_event(event)

    # replay schedule

    def queue_event(self, event):
        # Every event takes a sequence number in its ask cycle, with a place
        # or without. A place is held up to and including the cycle in which
        # the event's replay starts.
        ask = event.close_time + ASK_DELAY
        event.sequence = self.sequence
        self.sequence = (self.sequence + 1) % 256
        holding = self.places_held(ask)
        if event.accepted:
            if holding >= QUEUE_PLACES:
                self.problem("an accepted event meets a full replay queue")
        else:
            if self.uncertain_replays:
                self.problem("queue state is unknown after a port access or cfg "
                             "reset with replays in flight; use D first")
            event.lost = holding >= DISCARD_PLACES
        self.closed.append(event)
        if event.lost:
            return

        # schedule the replay
        start = event.close_time + REPLAY_DELAY
        if self.last_replay_end is not None:
            start = max(start, self.last_replay_end + REPLAY_GAP)
        event.replay_start = start
        event.replay_end = start + replay_length(event) - 1
        self.last_replay_end = event.replay_end
        for write_time in self.recent_writes:
            if abs(event.replay_end - write_time) < WRITE_MARGIN:
                self.problem("replay ends within %d cycles of a WB write" % WRITE_MARGIN)

    def places_held(self, cycle):
        """Return the number of events that hold a queue place in a cycle."""
        return sum(1 for e in self.closed if not e.lost and e.replay_start >= cycle)

    def in_flight(self, time):
        events = [e for e in self.closed if not e.lost and e.replay_end >= time]
        if self.open_event is not None:
            events.append(self.open_event)
        return events

    def flush_words(self):
        for event in self.closed:
            if event.lost or event.words is not None:
                continue
            event.words = event_words(event, self.config_at(event.replay_start))
            self.result.expected.extend(event.words)
            self.result.events.append(event)
        self.closed = [e for e in self.closed if e.words is None and not e.lost]

    # register port

    def port_busy(self):
        return self.pending_write is not None and self.now - self.pending_write[0] < PORT_BUSY

    def port_write(self, addr, data, blocking):
        time = self.now
        busy = self.port_busy()
        changes = register_info(addr) is not None and addr != STATUS
        events = self.in_flight(time)
        if events and not changes:
            self.problem("write to STATUS or an unmapped address with events in flight")
        if blocking:
            late = time + WRITE_LANDS + (PORT_BUSY if busy else 0)
            if any(time <= e.replay_end < late for e in events if e is not self.open_event):
                self.problem("a replay ends while the W may land")
        else:
            if busy:
                self.problem("WB while the port may still be busy")
            if self.uncertain_replays:
                self.problem("WB after a gap of unknown length with replays in flight")
            for event in self.closed:
                if not event.lost and abs(event.replay_end - time) < WRITE_MARGIN:
                    self.problem("WB within %d cycles of a replay's end" % WRITE_MARGIN)
            for event in self.closed + [self.open_event]:
                if event is not None and time - event.first_time < WRITE_MARGIN:
                    self.problem("WB within %d cycles of an event's first beat" % WRITE_MARGIN)

        # mark the events in flight and write
        if changes:
            for event in events:
                event.config_changed = True
        old = self.registers.read(addr)
        self.registers.write(addr, data)
        self.ambiguous.pop(addr, None)
        if changes:
            self.history.append((time, self.registers.config()))

        if blocking:
            self.port_done()
            self.long_gap("W")
        else:
            self.pending_write = (time, addr, old, self.registers.read(addr))
            self.recent_writes.append(time)

    def port_read(self, addr, either=False):
        if addr in self.ambiguous:
            if not either:
                self.problem("R of a register that a reset may have hit; use RA")
            value = self.ambiguous[addr]
        else:
            value = self.registers.read(addr)
            value = (value, value) if either else value
        self.port_done()
        self.long_gap("RA" if either else "R")
        return value

    def port_done(self):
        """A blocking access starts only after an earlier WB has ended."""
        self.pending_write = None
        self.recent_writes = []

    # gaps and resets

    def pause(self, kind, low, high):
        """Hold the stream of the open event for low to high cycles."""
        # Advance by the longest time and keep the difference as slack, so
        # that a later decision that depends on it is refused.
        event = self.open_event
        if event.first_time + EVENT_CYCLES - self.now <= high:
            self.problem("%s too close to the open event's time limit" % kind)
        event.slack += high - low
        self.now += high
        self.real += low
        self.uncertain_replays = True
        self.check_timeout()

    def long_gap(self, kind, cycles=0, low=PORT_ACCESS_MIN):
        # A gap outside an event is taken as long enough that every replay
        # has ended and the next event is not early. self.real keeps the
        # cycles that are known, and open_new_event checks them.
        if self.open_event is not None:
            if kind == "D":
                self.problem("D while an event is open")
                self.advance(max(0, self.open_event.first_time + EVENT_CYCLES - self.now))
            else:
                self.pause(kind, low, PORT_BUSY)
                return
        busy_until = self.last_replay_end if self.last_replay_end is not None else -1
        if kind == "D":
            self.real += max(0, busy_until + TOKEN_DELAY + 1 - self.now) + cycles
            self.uncertain_replays = False
        else:
            self.real += low
            if busy_until >= self.now:
                self.uncertain_replays = True
        self.now = max(self.now, busy_until + 1) + cycles + 1
        self.early_reference = None
        self.recent_writes = [t for t in self.recent_writes if self.now - t < WRITE_MARGIN]

    def drain(self, cycles):
        self.long_gap("D", cycles)

    def settle_pending_write(self, reset_value):
        """A reset that meets a WB leaves the register either way."""
        if self.pending_write is None:
            return
        time, addr, old, new = self.pending_write
        self.pending_write = None
        if self.now - time >= PORT_BUSY:
            return
        if self.in_flight(self.now):
            self.problem("a reset meets a WB while events are in flight")
        before = reset_value if reset_value is not None else old
        if before != new:
            self.ambiguous[addr] = (before, new)
            self.registers.values[addr] = before
            self.registers.snapshot = None

    def core_reset(self, cycles):
        # List the words of every closed event ahead of the X line. The
        # bench drops those that do not arrive in time.
        pending = self.pending_write
        self.flush_words()
        self.result.expected.append("X")
        self.now += cycles + 3
        self.real += cycles + 2
        self.ambiguous = {}
        self.reset_core_state()
        if pending is not None:
            info = register_info(pending[1])
            self.pending_write = pending
            self.settle_pending_write(info[1] if info else 0)
        self.history = [(self.now, self.registers.config())]

    def cfg_reset(self, cycles):
        self.settle_pending_write(None)
        self.history.append((self.now, self.registers.config()))
        low = CFG_CYCLE_MIN * cycles
        if self.open_event is not None:
            self.pause("X cfg", low, low + 60)
        else:
            self.long_gap("X cfg", 0, low)

    def check_quiet_port(self, kind):
        if self.open_event is not None:
            self.problem("%s while an event is open" % kind)
        if self.pending_write is not None:
            self.problem("%s while a WB may be open" % kind)

    def reset_order(self, addr, data, cycles):
        # A write raised during a core reset, then rst_cfg_n asserted and
        # rst_core_n released first: the write is never made.
        self.check_quiet_port("XO")
        self.core_reset(REQUEST_HOLD * CFG_CYCLE_MIN + cycles)
        self.cfg_reset(CFG_RESET_HOLD)

    def request_in_cfg_reset(self, addr, data):
        # A write raised as rst_cfg_n falls and dropped before it rises is
        # never made.
        self.check_quiet_port("XC")
        self.cfg_reset(CFG_RESET_HOLD)

    def request_in_core_reset(self, addr, data):
        # A write raised while only the core is in reset is made once after it.
        self.check_quiet_port("XR")
        self.core_reset(REQUEST_HOLD * CFG_CYCLE_MIN)
        self.port_write(addr, data, blocking=True)


# case files

def parse_stim(text):
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        kind = fields[0]
        try:
            if kind == "T":
                records.append(("T", " ".join(fields[1:])))
            elif kind == "B":
                records.append(("B", int(fields[1], 16), int(fields[2], 16),
                                int(fields[3], 16), int(fields[4], 16)))
            elif kind in ("I", "D") and len(fields) == 2:
                records.append((kind, int(fields[1], 16)))
            elif kind in ("W", "R", "WB", "XR", "XC") and len(fields) == 3:
                records.append((kind, int(fields[1], 16), int(fields[2], 16)))
            elif kind in ("RA", "XO") and len(fields) == 4:
                records.append((kind,) + tuple(int(f, 16) for f in fields[1:]))
            elif kind == "X" and len(fields) == 3 and fields[1] in ("core", "cfg"):
                records.append(("X", fields[1], int(fields[2], 16)))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise ModelError("line %d: cannot parse %r" % (number, line))
    return records


def format_record(record):
    kind = record[0]
    if kind == "T":
        return "T %s" % record[1]
    if kind == "B":
        return "B %x %x %x %032x" % record[1:]
    if kind in ("I", "D"):
        return "%s %x" % record
    if kind in ("W", "R", "WB", "XR", "XC"):
        return "%s %02x %08x" % record
    if kind == "RA":
        return "RA %02x %08x %08x" % record[1:]
    if kind == "XO":
        return "XO %02x %08x %x" % record[1:]
    if kind == "X":
        return "X %s %x" % record[1:]
    raise ModelError("unknown record %r" % (record,))


def format_expected(expected):
    lines = []
    for entry in expected:
        lines.append("X" if entry == "X" else "%032x %d" % entry)
    return lines


def run_stim(text, strict=True):
    return Model(strict=strict).run(parse_stim(text))


def main(argv):
    if len(argv) != 2:
        print("usage: egc_model.py NAME.stim", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        result = run_stim(handle.read(), strict=False)
    for line in format_expected(result.expected):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
