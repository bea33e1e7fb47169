# ---------------------------------------------------------------------------
# scheduler.py : reference model of scheduling and frame records
# ---------------------------------------------------------------------------
"""Reference model of the scheduler's decisions and of the m_frame records.

The model takes the processor's operations one at a time, in the order that
the scheduler specification (section 4.3) gives, so it decides merges,
dispatch and releases as the RTL does for the same sequence of operations.
It does not model cycles: the accept guard is opened by each accept and
closed by expire_guard(), and the order inside a queue class is round robin
from the last record served, which the RTL's scan reaches once every unit
has been busy for a whole scan (16 cycles).
"""

PARTITIONS = 4
SLOTS = 16
ENTRIES = PARTITIONS * SLOTS
N_FIRST_SLOT = 10
MAX_BYTES = 256

# ---------------------------------------------------------------------------
# Record states
# ---------------------------------------------------------------------------
EMPTY      = 0
HIT        = 1
WAIT_FIRST = 2
RUN_FIRST  = 3
FILL       = 4
WAIT_FULL  = 5
RUN_FULL   = 6
WAIT_CHECK = 7
RUN_CHECK  = 8
WAIT_COPY  = 9
RUN_COPY   = 10
RUNNING    = (RUN_FIRST, RUN_FULL, RUN_CHECK, RUN_COPY)

# counters
HITS, MERGES, FIRST_PASS, FIRST_FAIL, FULL_FAIL, FRAMES, DROPS, ERRORS = range(8)
COUNTER_NAMES = ["HITS", "MERGES", "FIRST_PASS", "FIRST_FAIL", "FULL_FAIL",
                 "FRAMES", "DROPS", "ERRORS"]

UNITS = ["vit0", "vit1", "crc", "frame"]


def rel_words(length, coded):
    """Words that a partition must collect for a frame of length bytes."""
    if coded:
        return length
    return (length + 1) // 2


def neighbours(part, slot):
    """Sub-bands beside (part, slot) within its kind, lower position first.

    Sub-band part of slot s sits at position 4 (s - first slot of its kind)
    + part, so partition 0's lower neighbour is partition 3 of the slot
    below and partition 3's upper neighbour partition 0 of the slot above.
    """
    first = 0 if slot < N_FIRST_SLOT else N_FIRST_SLOT
    last = N_FIRST_SLOT - 1 if slot < N_FIRST_SLOT else SLOTS - 1
    result = []
    for step in (-1, 1):
        position = part + step
        other_slot = slot + position // PARTITIONS
        other_part = position % PARTITIONS
        if first <= other_slot <= last:
            result.append((other_part, other_slot))
    return result


def index_distance(a, b):
    """Signed difference of two 16-bit sample indices."""
    d = (a - b) & 0xFFFF
    return d - 0x10000 if d & 0x8000 else d


class Record:
    def __init__(self):
        self.state = EMPTY
        self.index = 0
        self.metric = 0
        self.offset = 0
        self.rssi = 0
        self.replay = 0
        self.time = 0
        self.length = 0


class Picker:
    """Round robin over the 64 entries, from after the last one served."""

    def __init__(self):
        self.last = ENTRIES - 1

    def pick(self, members):
        for step in range(1, ENTRIES + 1):
            entry = (self.last + step) % ENTRIES
            if entry in members:
                return entry
        return None

    def served(self, entry):
        self.last = entry


class Scheduler:
    def __init__(self, hit_enable=1, merge_enable=1, vit_enable=(1, 1),
                 window=4, coded_slots=0xFC00):
        self.records = [Record() for _ in range(ENTRIES)]
        self.hit_enable = hit_enable
        self.merge_enable = merge_enable
        self.vit_enable = list(vit_enable)
        self.window = window
        self.coded_slots = coded_slots
        self.counters = [0] * 8
        self.releases = []          # (partition, slot, op, words), in order
        self.jobs = []              # (unit, entry, kind, words, bytes)
        # jobs of each unit in order, oldest first: [entry, kind, orphaned]
        self.running = {u: [] for u in UNITS}
        self.guard = {}             # partition -> slot of its last accept
        self.pickers = {"vit": Picker(), "crc": Picker(), "frame": Picker()}

    # -- helpers ------------------------------------------------------------
    def count(self, number):
        self.counters[number] = min(self.counters[number] + 1, 0xFFFF)

    def release(self, entry, op, words=0):
        self.releases.append((entry // SLOTS, entry % SLOTS, op, words))
        if op == 1:
            self.guard[entry // SLOTS] = entry % SLOTS

    def expire_guard(self, part):
        """The guard of the partition's last accept has run out."""
        self.guard.pop(part, None)

    def coded(self, entry):
        return (self.coded_slots >> (entry % SLOTS)) & 1

    # -- partition events ---------------------------------------------------
    def hit(self, part, slot, index, metric, offset=0, rssi=0, replay=0, time=0,
            ended_before=False):
        """A hit; ended_before marks a kind 2 of its slot that came before it
        and still waited, which the hit takes with the candidate it replaces."""
        entry = part * SLOTS + slot
        own = self.records[entry]
        self.count(HITS)
        # a hit replaces whatever the record held, a running job is orphaned
        self.orphan(entry)
        # an accept sent shortly before may have reached this candidate
        if not self.hit_enable or self.guard.get(part) == slot:
            own.state = EMPTY
            self.release(entry, 0)
            self.count(DROPS)
            return
        if own.state != EMPTY and (own.state != HIT or ended_before):
            self.count(DROPS)
        contenders = []
        if self.merge_enable and not replay:
            window = 2 * self.window if slot < N_FIRST_SLOT else self.window
            for neighbour_part, neighbour_slot in neighbours(part, slot):
                other = neighbour_part * SLOTS + neighbour_slot
                rec = self.records[other]
                if (rec.state == HIT and not rec.replay
                        and abs(index_distance(index, rec.index)) <= window):
                    contenders.append(other)
        # held records beat the new hit on equal metric, lower position first
        winner = None
        best = -1
        for other in contenders:
            if self.records[other].metric > best:
                winner = other
                best = self.records[other].metric
        if winner is None or metric > best:
            winner = entry
        for other in contenders:
            if other != winner:
                self.records[other].state = EMPTY
                self.release(other, 0)
                self.count(MERGES)
        if winner != entry:
            own.state = EMPTY
            self.release(entry, 0)
            self.count(MERGES)
            return
        own.state = HIT
        own.index = index
        own.metric = metric
        own.offset = offset
        own.rssi = rssi
        own.replay = replay
        own.time = time

    def rdy(self, part, slot, kind):
        entry = part * SLOTS + slot
        rec = self.records[entry]
        if kind == 0:
            if rec.state == HIT:
                rec.state = WAIT_FIRST
            elif rec.state != EMPTY:
                self.count(ERRORS)
        elif kind == 1:
            if rec.state == FILL:
                rec.state = WAIT_FULL
            elif rec.state != EMPTY:
                self.count(ERRORS)
        elif kind == 2:
            self.orphan(entry)
            if rec.state != EMPTY:
                rec.state = EMPTY
                self.count(DROPS)

    # -- job ends -----------------------------------------------------------
    def orphan(self, entry):
        for unit in UNITS:
            for job in self.running[unit]:
                if job[0] == entry:
                    job[2] = True

    def done(self, unit, passed, length=0):
        """The result of the unit's oldest job."""
        entry, _, orphaned = self.running[unit].pop(0)
        rec = self.records[entry]
        if orphaned:
            return
        if rec.state == RUN_FIRST:
            if passed and 1 <= length <= MAX_BYTES:
                rec.length = length
                rec.state = FILL
                self.release(entry, 1, rel_words(length, self.coded(entry)))
                self.count(FIRST_PASS)
            else:
                rec.state = EMPTY
                self.release(entry, 0)
                self.count(FIRST_FAIL)
        elif rec.state == RUN_FULL:
            if passed:
                rec.state = WAIT_CHECK if self.coded(entry) else WAIT_COPY
            else:
                rec.state = EMPTY
                self.release(entry, 0)
                self.count(FULL_FAIL)
        elif rec.state == RUN_CHECK:
            if passed:
                # the decoded check gives the frame length without the tail byte
                rec.length = length
                rec.state = WAIT_COPY
            else:
                rec.state = EMPTY
                self.release(entry, 0)
                self.count(FULL_FAIL)
        elif rec.state == RUN_COPY:
            rec.state = EMPTY
            self.release(entry, 0)
            self.count(FRAMES if passed else DROPS)
        else:
            self.count(ERRORS)

    # -- dispatch -----------------------------------------------------------
    def members(self, state, coded=None):
        return {e for e, r in enumerate(self.records)
                if r.state == state and (coded is None or self.coded(e) == coded)}

    def free_decoders(self):
        """Idle decoders first, then one that traces back a header trial."""
        enabled = [u for u, en in zip(("vit0", "vit1"), self.vit_enable) if en]
        idle = [u for u in enabled if not self.running[u]]
        second = [u for u in enabled if len(self.running[u]) == 1
                  and self.running[u][0][1] == 0]
        return idle + second

    def dispatch_one(self):
        """Start at most one job, vit picker first. Returns the job or None."""
        free_vit = self.free_decoders()
        if free_vit:
            headers = self.members(WAIT_FIRST, 1)
            full = self.members(WAIT_FULL, 1)
            if headers:
                members, kind = headers, 0
            elif full:
                # no header trial waits, so both decoders may take full decodes
                members, kind = full, 1
            else:
                members, kind = set(), None
            entry = self.pickers["vit"].pick(members)
            if entry is not None:
                return self.start(free_vit[0], entry, kind, "vit")
        if not self.running["crc"]:
            for state, coded, kind in ((WAIT_FIRST, 0, 0), (WAIT_CHECK, None, 2),
                                       (WAIT_FULL, 0, 1)):
                members = self.members(state, coded)
                if members:
                    entry = self.pickers["crc"].pick(members)
                    return self.start("crc", entry, kind, "crc")
        if not self.running["frame"]:
            entry = self.pickers["frame"].pick(self.members(WAIT_COPY))
            if entry is not None:
                return self.start("frame", entry, 0, "frame")
        return None

    def start(self, unit, entry, kind, picker):
        rec = self.records[entry]
        self.pickers[picker].served(entry)
        if unit == "frame":
            rec.state = RUN_COPY
            job = (unit, entry, 0, 0, rec.length)
        elif kind == 0:
            rec.state = RUN_FIRST
            job = (unit, entry, 0, 16, 0)
        elif kind == 1:
            rec.state = RUN_FULL
            job = (unit, entry, 1, rel_words(rec.length, self.coded(entry)), rec.length)
        else:
            rec.state = RUN_CHECK
            job = (unit, entry, 2, rec.length, rec.length)
        self.running[unit].append([entry, 0 if unit == "frame" else kind, False])
        self.jobs.append(job)
        return job

    def dispatch_all(self):
        started = []
        while True:
            job = self.dispatch_one()
            if job is None:
                return started
            started.append(job)


# ---------------------------------------------------------------------------
# m_frame records
# ---------------------------------------------------------------------------
def frame_record(part, slot, frame, index=0, time=0, rssi=0, offset=0,
                 metric=0, coded=0, replay=0):
    """Stream words (tdata, tlast) of one frame record."""
    length = len(frame)
    assert 1 <= length <= MAX_BYTES
    words = [
        length | (coded << 9) | (replay << 10) | ((part * SLOTS + slot) << 16),
        (index & 0xFFFF) | ((time & 0xFFFF) << 16),
        (rssi & 0xFF) | ((offset & 0xFF) << 8) | ((metric & 0xFFFF) << 16),
    ]
    padded = list(frame) + [0] * (-length % 4)
    for n in range(0, len(padded), 4):
        words.append(padded[n] | (padded[n + 1] << 8) | (padded[n + 2] << 16)
                     | (padded[n + 3] << 24))
    return [(w, int(i == len(words) - 1)) for i, w in enumerate(words)]


def record_words(length):
    return 3 + (length + 3) // 4


if __name__ == "__main__":
    example = frame_record(2, 11, [0x09, *range(1, 10), 0xCA, 0x16], index=0x1234, time=0x42,
                           rssi=0x50, offset=-3, metric=0x187C, coded=1)
    for word, last in example:
        print(f"0x{word:08X} {last}")
    sched = Scheduler()
    sched.hit(1, 12, 1000, 300)
    sched.hit(2, 12, 1002, 500)
    sched.hit(3, 12, 1009, 900)
    sched.hit(0, 12, 998, 200)
    print(sched.releases, sched.counters)
