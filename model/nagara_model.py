# =============================================================================
# nagara_model.py : chip reference model at crossing and event level
# =============================================================================
"""Clusters depend only on the hits of the three window crossings, the masks
in force when they were captured and the latency, so they are computed per
accept. What depends on timing inside the chip (header flags under
back-pressure, events dropped or resent around a domain reset) is given as a
set of allowed outcomes.
"""

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Chip constants
# -----------------------------------------------------------------------------
STRIPS = 256
SLICES = 4
SLICE_STRIPS = 64
WORD_STRIPS = 16
RING_ROWS = 512             # released chip; see Variant
WINDOW_ENTRIES = 8
BUFFER_WORDS = 1024
BUFFER_RESERVE = 4           # the writer stops while fewer words than this are free

LATENCY_RESET = 100
LATENCY_MIN = 8
LATENCY_MAX = RING_ROWS - 32
THRESHOLD_RESET = 0x8080
CHIP_ID = 0x4E53
IDLE_WORD = 0x5555_5555
SYNC = 0xA

FLAG_EXPIRED = 4
FLAG_QUEUE_FULL = 2
FLAG_NOT_WRITTEN = 1

# Clock periods in ps
CCLK_PS = 8316
BCLK_PS = 3 * CCLK_PS
RCLK_PS = 12475
SCK_PS = 50000

# Register map
REG_CHIP_ID = 0x00
REG_RESET_CONTROL = 0x01
REG_LATENCY = 0x02
REG_STATUS = 0x03
REG_EVENTS_LOW = 0x04
RESET_CORE = 1
RESET_BCLK = 2
RESET_RCLK = 4


def slice_register(slice_index, number):
    return 0x40 + 16 * slice_index + number


# -----------------------------------------------------------------------------
# Chip variants
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Variant:
    """Ring depth and fast command decode of one chip.

    The limits follow from the depth: the latency keeps 32 rows of the ring
    free, the written count saturates at the depth, the restart zone retires
    12 crossings before a pass of the ring ends, and a waiting entry expires
    when its age passes depth - 3 - L.
    """
    ring_rows: int = RING_ROWS
    combined_command: bool = True       # 011 is a BCR and an ECR in one

    @property
    def latency_max(self):
        return self.ring_rows - 32

    @property
    def written_limit(self):
        return self.ring_rows

    @property
    def zone_retire(self):
        return self.ring_rows - 12

    @property
    def expiry_limit_base(self):
        return self.ring_rows - 3


RELEASED = Variant()
LONG = Variant(ring_rows=1024)


def clamp_latency(value, variant=RELEASED):
    """The register compares the whole 16-bit word with the range."""
    value &= 0xFFFF
    return min(max(value, LATENCY_MIN), variant.latency_max)


# -----------------------------------------------------------------------------
# Fast commands
# -----------------------------------------------------------------------------
COMMAND_BCR = 0b001
COMMAND_ECR = 0b010
COMMAND_BCR_ECR = 0b011
COMMAND_CROSSINGS = 4        # start bit and three command bits


def command_resets(code, variant=RELEASED):
    """(BCR, ECR) done by a command. Codes 1xx and 000 do nothing, and so
    does 011 on release 1.5's chip."""
    if not variant.combined_command:
        return code == COMMAND_BCR, code == COMMAND_ECR
    if code & 0b100:
        return False, False
    return bool(code & 0b001), bool(code & 0b010)


def command_numbering(accepts, commands, variant=RELEASED):
    """L0ID and BCID of each accept as the fast commands set them.

    accepts are crossings in rising order, commands (start crossing, code).
    A command that starts in crossing c has its last bit in c + 3. Its BCR
    gives crossing c + 4 BCID 0, and its ECR gives the first accept after
    c + 3 L0ID 0, so an accept in c + 3 still takes the old numbers. Each
    accept gets (l0id, ecr, bcid, bcr), where ecr and bcr are the start
    crossings of the last ECR and BCR before it or None, and bcid is None
    until a BCR.
    """
    ends = sorted((start + COMMAND_CROSSINGS - 1, start, code) for start, code in commands)
    numbers = []
    l0id = 0
    ecr = bcr = None
    position = 0
    for accept in accepts:
        while position < len(ends) and ends[position][0] < accept:
            _, start, code = ends[position]
            bunch, event = command_resets(code, variant)
            if event:
                ecr = start
                l0id = 0
            if bunch:
                bcr = start
            position += 1
        bcid = None if bcr is None else (accept - bcr - COMMAND_CROSSINGS) & 0xFFF
        numbers.append((l0id & 0xFFF, ecr, bcid, bcr))
        l0id += 1
    return numbers


# -----------------------------------------------------------------------------
# Hit rows
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Row:
    """Hits presented in one crossing: own strips and the neighbors' edge nibbles.

    Nibbles use the exchange format {high[s1], low[s1], high[s0], low[s0]},
    with s0 = strip -1 (west) or 256 (east).
    """
    high: int = 0
    low: int = 0
    west: int = 0
    east: int = 0

    def masked(self, mask_high, mask_low):
        full = (1 << STRIPS) - 1
        return Row(self.high & ~mask_high & full, self.low & ~mask_low & full, self.west, self.east)

    def packed(self):
        """520-bit row as the testbench reads it: {east, west, high, low}."""
        return (self.east << 516) | (self.west << 512) | (self.high << 256) | self.low


def edge_nibble(high, low, strip0, strip1):
    return (((high >> strip1) & 1) << 3) | (((low >> strip1) & 1) << 2) \
        | (((high >> strip0) & 1) << 1) | ((low >> strip0) & 1)


def strip_bits(rows):
    """Per strip -2..257: low OR over the rows and the rows holding a high hit.

    Returns two dicts keyed by chip-wide strip number.
    """
    low = {}
    high_rows = {}
    for strip in range(-2, STRIPS + 2):
        low[strip] = 0
        high_rows[strip] = 0
    for index, row in enumerate(rows):
        for strip in range(STRIPS):
            if (row.low >> strip) & 1:
                low[strip] = 1
            if (row.high >> strip) & 1:
                high_rows[strip] |= 1 << index
        edges = ((-1, row.west, 0), (-2, row.west, 2), (256, row.east, 0), (257, row.east, 2))
        for strip, nibble, shift in edges:
            if (nibble >> shift) & 1:
                low[strip] = 1
            if (nibble >> (shift + 1)) & 1:
                high_rows[strip] |= 1 << index
    return low, high_rows


# -----------------------------------------------------------------------------
# Cluster rules
# -----------------------------------------------------------------------------
@dataclass
class Word:
    first: int
    last: int
    rows: int
    continuation: int

    @property
    def width(self):
        return self.last - self.first + 1

    def value(self):
        assert 0 <= self.first <= 255 and 1 <= self.width <= WORD_STRIPS
        return (self.first << 8) | ((self.width - 1) << 4) | (self.rows << 1) | self.continuation


def find_runs(low):
    runs = []
    start = None
    for strip in range(-2, STRIPS + 2):
        if low[strip] and start is None:
            start = strip
        if not low[strip] and start is not None:
            runs.append((start, strip - 1))
            start = None
    if start is not None:
        runs.append((start, STRIPS + 1))
    return runs


def reported_parts(low, high_rows):
    """Parts of runs that this chip reports, as (first, last) strip pairs."""
    parts = []
    for first, last in find_runs(low):
        seed = any(high_rows[strip] for strip in range(first, last + 1))
        if first < 0:
            if last >= 2 and (seed or first == -2):
                parts.append((2, last))
        elif first < STRIPS:
            if seed or last == STRIPS + 1:
                parts.append((first, last))
    return parts


def split_slice_part(first, last, slice_index):
    """Word boundaries of one slice's part, including the east split rule."""
    spans = []
    start = first
    while start <= last:
        end = min(start + WORD_STRIPS - 1, last)
        spans.append([start, end])
        start = end + 1
    if slice_index == SLICES - 1 and len(spans) > 1 and spans[-1][0] >= STRIPS:
        spans[-2][1] = STRIPS - 2
        spans[-1][0] = STRIPS - 1
    return spans


def slice_words(low, high_rows):
    """Words each slice puts into its FIFO, before the event builder joins."""
    words = [[] for _ in range(SLICES)]
    for part_first, part_last in reported_parts(low, high_rows):
        for index in range(SLICES):
            low_edge = SLICE_STRIPS * index
            high_edge = low_edge + SLICE_STRIPS - 1
            if index == SLICES - 1:
                high_edge = STRIPS + 1
            first = max(part_first, low_edge)
            last = min(part_last, high_edge)
            if first > last:
                continue
            spans = split_slice_part(first, last, index)
            for number, (start, end) in enumerate(spans):
                rows = 0
                for strip in range(start, end + 1):
                    rows |= high_rows[strip]
                if number < len(spans) - 1:
                    continuation = 1
                elif index == SLICES - 1:
                    continuation = int(end == STRIPS + 1)
                else:
                    continuation = int(part_last > high_edge)
                words[index].append(Word(start, end, rows, continuation))
    for index in range(SLICES):
        words[index].sort(key=lambda word: word.first)
    return words


def join_slices(words):
    """Event builder: join a slice's last word with the next slice's first."""
    words = [list(slice_list) for slice_list in words]
    for index in range(SLICES - 1):
        if not words[index] or not words[index + 1]:
            continue
        west = words[index][-1]
        east = words[index + 1][0]
        edge = SLICE_STRIPS * index + SLICE_STRIPS - 1
        if west.continuation and west.last == edge and east.first == edge + 1 \
                and west.width + east.width <= WORD_STRIPS:
            words[index][-1] = Word(west.first, east.last, west.rows | east.rows, east.continuation)
            words[index + 1].pop(0)
    return [word for slice_list in words for word in slice_list]


def event_clusters(rows):
    """Cluster words of one event from its three masked window rows."""
    low, high_rows = strip_bits(rows)
    return [word.value() for word in join_slices(slice_words(low, high_rows))]


# -----------------------------------------------------------------------------
# Event records and link words
# -----------------------------------------------------------------------------
def header_word(l0id, bcid, count, flags, lost):
    return (SYNC << 28) | ((l0id & 0x3F) << 22) | ((bcid & 0xFF) << 14) \
        | ((count & 0xFF) << 6) | ((flags & 7) << 3) | (lost & 7)


def event_words(l0id, bcid, clusters, flags=0, lost=0):
    words = [header_word(l0id, bcid, len(clusters), flags, lost)]
    for index in range(0, len(clusters), 2):
        second = clusters[index + 1] if index + 1 < len(clusters) else 0
        words.append((clusters[index] << 16) | second)
    return words


def link_nibbles(words):
    nibbles = []
    for word in words:
        for shift in range(28, -4, -4):
            nibbles.append((word >> shift) & 0xF)
    return nibbles


def decode_link(nibbles):
    """Events from a framed nibble stream; idle words are skipped."""
    events = []
    position = 0
    while position + 8 <= len(nibbles):
        word = 0
        for nibble in nibbles[position:position + 8]:
            word = (word << 4) | nibble
        position += 8
        if word == IDLE_WORD:
            continue
        if word >> 28 != SYNC:
            raise ValueError(f"word {word:08x} is neither idle nor a header")
        count = (word >> 6) & 0xFF
        clusters = []
        for _ in range((count + 1) // 2):
            data = 0
            for nibble in nibbles[position:position + 8]:
                data = (data << 4) | nibble
            position += 8
            clusters.extend([data >> 16, data & 0xFFFF])
        events.append((word, clusters[:count]))
    return events


# -----------------------------------------------------------------------------
# Header queue
# -----------------------------------------------------------------------------
# The oldest window row a-L-1 is read in the crossing in which the window
# starts, and with a ring of D rows the write of crossing a-L-1+D overwrites it
# from slot 0 of a-L+1+D. The sequencer keeps two crossings of that bound: an
# entry expires at the start of slot 1 of a-2+D-L (a+510-L on the released
# chip), so a window may still start in slot 0 of that crossing but not in its
# slot 1.
EXPIRY_SLOT = 1


def expiry_crossing(accept, latency, variant=RELEASED):
    """Crossing in whose slot 1 a waiting entry expires."""
    return accept + variant.ring_rows - 2 - latency


def window_start(free_crossing, free_slot):
    """Crossing and slot in which a window starts once nothing else holds it.

    Slot 2 carries the ring write, so a head freed there starts in slot 0.
    """
    if free_slot == 2:
        return free_crossing + 1, 0
    return free_crossing, free_slot


def expired(start, accept, latency, slot=1, variant=RELEASED):
    """Whether a window due to start in this crossing and slot expires instead."""
    return (start, slot) >= (expiry_crossing(accept, latency, variant), EXPIRY_SLOT)


def freed_expired(free_crossing, free_slot, accept, latency, variant=RELEASED):
    """Whether an entry whose head is freed in this crossing and slot expires."""
    start, slot = window_start(free_crossing, free_slot)
    return expired(start, accept, latency, slot, variant)


def written_count(crossing, first_written, variant=RELEASED):
    """Rows written from first_written up to the crossing, as the saturating count holds them."""
    if first_written is None or crossing < first_written:
        return 0
    return min(crossing - first_written + 1, variant.written_limit)


def rows_written(accept, latency, first_written, variant=RELEASED):
    """Whether the oldest window row a - L - 1 was written since the reset.

    The chip compares the written count with the oldest row's age, L + 1 at
    most, which stays below the count's limit.
    """
    if first_written is None:
        return False
    return written_count(accept - 1, first_written, variant) > latency


@dataclass
class QueueBounds:
    """Limits on the sequencer's timing, in crossings, for the queue model."""
    start_delay: int
    spacing: int


# A window starts 1 to 4 crossings after its accept at the earliest, and
# windows follow each other every 5 (reads plus the 12-cycle gap) to 10 crossings.
QUEUE_BOUNDS = [QueueBounds(delay, spacing) for delay in range(1, 5) for spacing in range(5, 11)]

# Windows start in slot 0 or slot 1
START_SLOTS = (1, 0)


def queue_outcomes(accepts, latency_of, variant=RELEASED):
    """Flags that some bound gives each accept, whether every bound sets one,
    and the crossings in which its window may start (when it is read)."""
    allowed = [0] * len(accepts)
    always = [True] * len(accepts)
    starts = [set() for _ in accepts]
    for bounds in QUEUE_BOUNDS:
        for slot in START_SLOTS:
            flags, turns = queue_schedule(accepts, latency_of, bounds, slot, variant)
            for index, flag in enumerate(flags):
                allowed[index] |= flag
                always[index] = always[index] and flag != 0
                if flag == 0:
                    starts[index].add(turns[index])
    return allowed, always, starts


def queue_flags(accepts, latency_of, bounds, slot=1, variant=RELEASED):
    return queue_schedule(accepts, latency_of, bounds, slot, variant)[0]


def queue_schedule(accepts, latency_of, bounds, slot=1, variant=RELEASED):
    """Flags and window start crossings of a burst of accepts for one bound,
    with every window due to start in the given slot.

    An entry waits for its window until its turn comes, and only then is it
    found expired, so entries that will expire still fill the window queue.
    The latency is the one in force at the turn (latency_of takes a
    crossing). The builder and the buffer are taken as never full, so no
    accept is lost.
    """
    flags = []
    turns = []
    next_free = None
    for accept in accepts:
        waiting = sum(1 for turn in turns if turn is not None and turn > accept)
        if waiting >= WINDOW_ENTRIES:
            flags.append(FLAG_QUEUE_FULL)
            turns.append(None)
            continue
        turn = accept + bounds.start_delay
        if next_free is not None:
            turn = max(turn, next_free)
        turns.append(turn)
        if expired(turn, accept, latency_of(turn), slot, variant):
            flags.append(FLAG_EXPIRED)
            next_free = turn
            continue
        flags.append(0)
        next_free = turn + bounds.spacing
    return flags, turns


# -----------------------------------------------------------------------------
# Restarts in another slot
# -----------------------------------------------------------------------------
RESTART_ZONE_BEFORE = 6      # oldest rows s-6 ...
RESTART_ZONE_AFTER = 2       # ... to s+2 around the first crossing s after a restart


def restart_flagged(accept, latency, restarts, variant=RELEASED):
    """Whether restarts in another slot before the accept flag its window.

    restarts holds (crossing, forget) pairs in order: the first crossing
    begun after each such restart, or with forget set, the crossing of a
    core reset, which clears the memory of earlier restarts. A second restart
    while the zone of the previous one is kept (up to the variant's zone
    retire count of crossings after it) marks every older row as not written.
    """
    oldest = accept - latency - 1
    previous = None
    for start, forget in restarts:
        if start >= accept:
            break
        if forget:
            previous = None
            continue
        if start - RESTART_ZONE_BEFORE <= oldest <= start + RESTART_ZONE_AFTER:
            return True
        if previous is not None and start - previous <= variant.zone_retire \
                and oldest <= start + RESTART_ZONE_AFTER:
            return True
        previous = start
    return False


# -----------------------------------------------------------------------------
# BCLK reset
# -----------------------------------------------------------------------------
# The accepts of the crossing before a BCLK reset and of its 5 or 6 cycles
# are not seen, and L0ID restarts at 0 after them.
BCLK_RESET_UNSEEN = (6, 7)


# -----------------------------------------------------------------------------
# Accept outcomes
# -----------------------------------------------------------------------------
CLASS_DROP = 1 << 0          # may be missing without a lost count (reset)
CLASS_LOST = 1 << 1          # may be missing with a lost count (queue full)
CLASS_L0ID_FREE = 1 << 2     # L0ID continues the old count or restarts at 0
CLASS_BCID_FREE = 1 << 3     # BCID unknown, only its step is checked
CLASS_DUPLICATE = 1 << 4     # may be sent twice (read-side reset)
CLASS_WINDOW_OK = 1 << 5     # a windowed event with the expected clusters is allowed
CLASS_FLAGS_SHIFT = 8        # [10:8] flags that may be set
CLASS_NEEDS_SHIFT = 12       # [14:12] one of these flags must be set


@dataclass
class Expected:
    index: int
    crossing: int
    latency: int
    l0id: int
    bcid: int
    clusters: list = field(default_factory=list)
    drop: bool = False
    lost_ok: bool = False
    l0id_free: bool = False
    bcid_free: bool = False
    duplicate: bool = False
    window_ok: bool = True
    flags_allowed: int = 0
    flags_needed: int = 0
    reset_group: int = 0        # accepts in every crossing around one BCLK reset share a number

    def class_bits(self):
        bits = (CLASS_DROP if self.drop else 0) | (CLASS_LOST if self.lost_ok else 0)
        bits |= (CLASS_L0ID_FREE if self.l0id_free else 0) | (CLASS_BCID_FREE if self.bcid_free else 0)
        bits |= (CLASS_DUPLICATE if self.duplicate else 0) | (CLASS_WINDOW_OK if self.window_ok else 0)
        bits |= (self.flags_allowed & 7) << CLASS_FLAGS_SHIFT
        bits |= (self.flags_needed & 7) << CLASS_NEEDS_SHIFT
        return bits

    def allows(self, flags, clusters):
        """Whether a delivered event with these flags and clusters fits."""
        if flags == 0:
            return self.window_ok and clusters == self.clusters
        if flags & ~self.flags_allowed:
            return False
        if self.flags_needed and not flags & self.flags_needed:
            return False
        return not clusters


# -----------------------------------------------------------------------------
# Chip at crossing level
# -----------------------------------------------------------------------------
class Chip:
    """Crossing-indexed state of the chip as the bench drives it.

    Crossing numbers are the bench's (bclk rising edges since the start).
    Settings changes are entered with the crossing from which they hold; the
    case generator keeps windows and accepts clear of the crossings where a
    change can land either way. A window reads its rows, and is tested for
    expiry, with the latency in force when it starts.
    """

    def __init__(self, variant=RELEASED):
        self.variant = variant
        self.rows = {}
        self.background = []
        self.mask_changes = [(0, 0, 0)]
        self.latency_changes = [(0, LATENCY_RESET)]
        self.restarts = []

    def row(self, crossing):
        if crossing in self.rows:
            return self.rows[crossing]
        if self.background:
            return self.background[crossing % len(self.background)]
        return Row()

    def set_masks(self, crossing, mask_high, mask_low):
        self.mask_changes.append((crossing, mask_high, mask_low))
        self.mask_changes.sort(key=lambda change: change[0])

    def set_latency(self, crossing, value):
        self.latency_changes.append((crossing, clamp_latency(value, self.variant)))
        self.latency_changes.sort(key=lambda change: change[0])

    def masks(self, crossing):
        current = (0, 0)
        for start, mask_high, mask_low in self.mask_changes:
            if start <= crossing:
                current = (mask_high, mask_low)
        return current

    def latency(self, crossing):
        current = LATENCY_RESET
        for start, value in self.latency_changes:
            if start <= crossing:
                current = value
        return current

    def captured(self, crossing):
        return self.row(crossing).masked(*self.masks(crossing))

    def add_restart(self, crossing):
        """First crossing begun after a restart in another slot."""
        self.restarts.append((crossing, False))

    def forget_restarts(self, crossing):
        """Core reset: later restarts count as first ones again."""
        self.restarts.append((crossing, True))

    def restart_flagged(self, accept, latency=None):
        if latency is None:
            latency = self.latency(accept)
        return restart_flagged(accept, latency, self.restarts, self.variant)

    def window(self, accept, latency=None):
        if latency is None:
            latency = self.latency(accept)
        return [self.captured(accept - latency - 1 + index) for index in range(3)]

    def clusters(self, accept, latency=None):
        return event_clusters(self.window(accept, latency))
