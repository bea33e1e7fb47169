# ---------------------------------------------------------------------------
# pool.py : reference model of the partition page pool
# ---------------------------------------------------------------------------
"""Event-level model of the det_pool page pool.

Each method applies one event in the order of the pool specification's
sequencer and returns the ready events that it causes, as (slot, kind).
The model holds the page states, the page lists, the replay list, the writer
positions and the page contents, so that a bench can compare occupancy, ready
events and page port responses event by event.
"""

SLOTS          = 16
POOL_PAGES     = 96
PAGE_WORDS     = 16
WORD_SYMBOLS   = 16
PAGE_SYMBOLS   = PAGE_WORDS * WORD_SYMBOLS
MAX_PAGES      = 16
ROUND_SAMPLES  = 64
TIMEOUT_RESET  = 20000

FREE, OWNED, CLAIMED, LISTED = 0, 1, 2, 3

EVENTS = ("starts", "start_fails", "replaced", "rel_sched", "rel_timeout",
          "rel_stopped", "rel_pages", "replays", "replay_fails",
          "rel_ignored", "page_errors")


class Candidate:
    def __init__(self, replay=False):
        self.pages = []
        self.symbols = 0
        self.locked = False
        self.accepted = False
        self.done = False
        self.target = 0
        self.age = 0
        self.seen = True
        self.replay = replay

    def words_in(self):
        return self.symbols // WORD_SYMBOLS


class Pool:
    def __init__(self, timeout=TIMEOUT_RESET):
        self.timeout = timeout
        self.state = [FREE] * POOL_PAGES
        self.memory = [[0] * PAGE_WORDS for _ in range(POOL_PAGES)]
        self.cand = [None] * SLOTS
        self.round = 0
        self.listed = []
        self.refused = False
        self.events = dict.fromkeys(EVENTS, 0)

    # -----------------------------------------------------------------------
    # occupancy
    # -----------------------------------------------------------------------
    def free_pages(self):
        return self.state.count(FREE)

    def claimed_pages(self):
        """Pages held by the host, claimed or on the replay list."""
        return self.state.count(CLAIMED) + self.state.count(LISTED)

    def owned_pages(self):
        return self.state.count(OWNED)

    def busy_slots(self):
        return sum(c is not None for c in self.cand)

    def busy(self, slot):
        return self.cand[slot] is not None

    def locked(self, slot):
        c = self.cand[slot]
        return c is not None and (c.locked or c.accepted)

    def check(self):
        """Every owned page is on exactly one list and no list repeats a page."""
        listed = [p for c in self.cand if c for p in c.pages]
        assert len(listed) == len(set(listed))
        assert sorted(listed) == [p for p in range(POOL_PAGES) if self.state[p] == OWNED]
        assert sorted(self.listed) == [p for p in range(POOL_PAGES) if self.state[p] == LISTED]
        assert len(self.listed) < MAX_PAGES
        assert self.free_pages() + self.claimed_pages() + self.owned_pages() == POOL_PAGES

    # -----------------------------------------------------------------------
    # allocation and release
    # -----------------------------------------------------------------------
    def _take(self):
        for page in range(POOL_PAGES):
            if self.state[page] == FREE:
                return page
        return None

    def _free(self, slot):
        for page in self.cand[slot].pages:
            self.state[page] = FREE
        self.cand[slot] = None

    def _end(self, slot, cause):
        self.events[cause] += 1
        self._free(slot)
        return [(slot, 2)]

    def start(self, slot):
        c = self.cand[slot]
        if c is not None and (c.locked or c.accepted):
            return []
        if c is not None:
            page = c.pages[0]
            fresh = Candidate()
            fresh.pages = [page]
            self.cand[slot] = fresh
            self.events["replaced"] += 1
            return []
        page = self._take()
        if page is None:
            self.events["start_fails"] += 1
            return [(slot, 2)]
        self.state[page] = OWNED
        fresh = Candidate()
        fresh.pages = [page]
        self.cand[slot] = fresh
        self.events["starts"] += 1
        return []

    def symbol(self, slot, value):
        c = self.cand[slot]
        if c is None or c.done or c.replay:
            return []
        if c.symbols == len(c.pages) * PAGE_SYMBOLS:
            reserve = SLOTS - self.busy_slots()
            page = self._take()
            if len(c.pages) == MAX_PAGES or page is None or self.free_pages() <= reserve:
                return self._end(slot, "rel_pages")
            self.state[page] = OWNED
            c.pages.append(page)
        position = c.symbols
        page = c.pages[position // PAGE_SYMBOLS]
        word = (position // WORD_SYMBOLS) % PAGE_WORDS
        nibble = position % WORD_SYMBOLS
        low = self.memory[page][word] & ((1 << (4 * nibble)) - 1)
        self.memory[page][word] = low | ((value & 0xF) << (4 * nibble))
        c.symbols += 1
        ready = []
        if c.symbols == PAGE_SYMBOLS and len(c.pages) == 1:
            c.locked = True
            ready.append((slot, 0))
        if nibble == WORD_SYMBOLS - 1 and c.accepted and c.words_in() >= c.target:
            c.done = True
            ready.append((slot, 1))
        return ready

    def release(self, slot):
        if self.cand[slot] is None:
            self.events["rel_ignored"] += 1
            return []
        self.events["rel_sched"] += 1
        self._free(slot)
        return []

    def accept(self, slot, words):
        """rel op 1. Only a locked candidate that is not yet accepted takes it."""
        c = self.cand[slot]
        if c is None or not c.locked or c.accepted:
            self.events["rel_ignored"] += 1
            return []
        c.accepted = True
        c.target = ((words - 1) & 0xFF) + 1
        if c.words_in() >= c.target:
            c.done = True
            return [(slot, 1)]
        if c.replay:
            return self._end(slot, "rel_pages")
        return []

    def sample(self, slot):
        """One partition slot sample: time-out of the slot, stream-stop rounds."""
        ready = []
        c = self.cand[slot]
        if c is not None:
            c.seen = True
            c.age += 1
            if self.timeout and c.age >= self.timeout:
                ready += self._end(slot, "rel_timeout")
        self.round += 1
        if self.round == ROUND_SAMPLES:
            self.round = 0
            for s in range(SLOTS):
                c = self.cand[s]
                if c is not None and not c.replay and not c.done and not c.seen:
                    ready += self._end(s, "rel_stopped")
            for c in self.cand:
                if c is not None:
                    c.seen = False
        return ready

    # -----------------------------------------------------------------------
    # host
    # -----------------------------------------------------------------------
    def claim(self):
        page = self._take()
        if page is not None:
            self.state[page] = CLAIMED
        return page

    def unclaim(self, page):
        if 0 <= page < POOL_PAGES and self.state[page] == CLAIMED:
            self.state[page] = FREE

    def _claimed(self, page):
        return 0 <= page < POOL_PAGES and self.state[page] == CLAIMED

    def append(self, page):
        """REPLAY_APPEND: a claimed page goes to the end of the replay list."""
        if not self._claimed(page) or len(self.listed) == MAX_PAGES - 1:
            self.refused = True
            self.events["replay_fails"] += 1
            return
        self.state[page] = LISTED
        self.listed.append(page)

    def _drop_list(self):
        for page in self.listed:
            self.state[page] = FREE
        self.listed = []
        self.refused = False

    def cancel(self):
        """REPLAY_APPEND with CANCEL: every listed page is freed."""
        self._drop_list()

    def replay(self, slot, page):
        """REPLAY_POST: the listed pages and the posted page become the
        slot's candidate, in that order."""
        ready = []
        if self.cand[slot] is not None:
            self.events["replaced"] += 1
            self._free(slot)
        if self.refused or not self._claimed(page):
            if self._claimed(page):
                self.state[page] = FREE
            self._drop_list()
            self.events["replay_fails"] += 1
            return ready + [(slot, 2)]
        pages = self.listed + [page]
        for p in pages:
            self.state[p] = OWNED
        self.listed = []
        c = Candidate(replay=True)
        c.pages = pages
        c.symbols = len(pages) * PAGE_SYMBOLS
        c.locked = True
        self.cand[slot] = c
        self.events["replays"] += 1
        return ready + [(slot, 0)]

    # -----------------------------------------------------------------------
    # page port
    # -----------------------------------------------------------------------
    def _locate(self, write, phys, slot, addr):
        if phys:
            page, word = addr >> 4, addr & 0xF
            if page >= POOL_PAGES or (write and self.state[page] != CLAIMED):
                return None
            return page, word
        c = self.cand[slot]
        index = (addr >> 4) & 0xF
        if c is None or index >= len(c.pages):
            return None
        return c.pages[index], addr & 0xF

    def page_access(self, write, phys, slot, addr, wdata=0):
        """Returns (data, err) as the page port responds."""
        place = self._locate(write, phys, slot, addr)
        if place is None:
            self.events["page_errors"] += 1
            return 0, 1
        page, word = place
        if write:
            self.memory[page][word] = wdata & ((1 << 64) - 1)
            return 0, 0
        return self.memory[page][word], 0
