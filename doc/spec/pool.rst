==============================================
Page pool and partition registers
==============================================

1. Design
=========

Each partition stores the soft symbols of its candidates in a page pool, which
``u_pool`` (``det_pool``) keeps in three single-port 512x64 SRAMs. A candidate
takes one page when its sync is found, fills it with the symbols that the
detector sends for its slot, and takes further pages as it fills once it is
locked. The decoders, the CRC unit, the frame output and the host page window
reach the pages through the partition page port (``pg_*``). Every way a
candidate ends returns its pages to the free list.

``u_cfg`` (``det_cfg``) holds the partition register space on the ``cfg_*``
port: the slot configuration, the threshold and time-out, the slot levels,
the event counters, the pool occupancy, the page claims, the replay list and
post, and the sample capture.

Both units run on clk_core and are reset by rst_core_n alone.

2. Organisation and sizes
=========================

A page holds 16 words of 64 bits. Each word packs 16 soft symbols of 4 bits,
with symbol j of the word in bits [4j+3:4j], so the first symbol received is
in bits [3:0] of word 0. A page therefore holds 256 symbols.

A maximal frame is 256 bytes at rate 1/2, with the six tail bits of the code
inside the last byte (Tralee-RX architecture, section 3). It is 2,048 bits and
4,096 code symbols, which is exactly 16 pages. An uncoded frame takes one
symbol a bit and so at most 8 pages. A candidate is therefore never given more
than 16 pages.

The pool is sized for six maximal frames, 6 x 16 = 96 pages. Three 512-word
SRAMs give 1,536 words, which is 96 pages of 16 words. Page p lies in SRAM
p / 32 at rows 16 (p mod 32) to 16 (p mod 32) + 15, so a physical word address
{page[6:0], word[3:0]} selects SRAM page[6:5] and row {page[4:0], word[3:0]}.

The reserve rule of section 5 keeps one free page for every slot without a
candidate. With five maximal frames held (80 pages), the remaining 16 pages
cover every other slot, 5 x 16 + 16 = 96, so every slot can always start a
candidate while five maximal frames are held.

The main sizes are listed below.

.. table:: Pool sizes

   ============================  =========  ================================
   Quantity                      Value      Derivation
   ============================  =========  ================================
   Symbols per word              16         64 / 4
   Words per page                16
   Symbols per page              256        16 x 16
   Pages per candidate, maximum  16         4,096 symbols of a maximal frame
   Words per candidate, maximum  256        16 x 16
   Pages in the pool             96         3 x 512 / 16
   Pages in each SRAM            32         512 / 16
   Maximal frames held           6          96 / 16
   ============================  =========  ================================

3. Page ownership
=================

Every page is in exactly one of four states, listed below. A page owned by a
candidate also records its slot and its position (0 to 15) in the candidate's
page list, so that a logical word address w of slot s lies in the page owned by
s at position w / 16. A listed page records its position in the replay list
(section 4.1).

.. table:: Page states

   ========  ===================================  ==========================================
   State     Entered by                           Left by
   ========  ===================================  ==========================================
   free      reset, release, unclaim, cancel,     start, extension, claim
             failed post
   owned     start, extension, post               release of its candidate
   claimed   claim                                unclaim, append, post
   listed    append                               post, cancel
   ========  ===================================  ==========================================

Because the state is held for each page, a page is never on the free list
twice. A release frees only the pages owned by the slot's candidate, an
unclaim frees only a claimed page and a cancel only listed pages, so a
repeated release, unclaim or cancel changes nothing. Claimed and listed pages
are the host's, and the pool never allocates them.

Allocation always takes the free page with the lowest number.

4. Candidate life cycle
=======================

A slot holds at most one candidate. Its states are listed below.

.. table:: Candidate states of one slot

   =========  ==========================================  ============  ============
   State      Meaning                                     cand_busy     cand_locked
   =========  ==========================================  ============  ============
   idle       no candidate                                0             0
   open       started, first page not yet full            1             0
   locked     first page full (rdy kind 0 issued)         1             1
   accepted   rel op 1 received, filling to rel_words     1             1
   done       accepted and rel_words words in             1             1
   ending     release waiting, or kind 2 not yet issued   1             1
   =========  ==========================================  ============  ============

The transitions are listed below. Events of one slot are applied in the order
given in section 7.

.. table:: Candidate transitions

   ===================  ===========================  ===================================================
   From                 Event                        Action
   ===================  ===========================  ===================================================
   idle                 start, free page             take a page, writer at symbol 0, age 0 -> open
   idle                 start, no free page          -> ending (kind 2)
   open                 start (replacement)          keep the page, writer at symbol 0, age 0 -> open
   locked, accepted,    start                        ignored
   done
   ending               start                        release without kind 2, then as from idle
   open                 256th symbol                 -> locked, kind 0 once the word is written
   locked               symbol, page full            take a further page if the reserve allows,
                                                     else -> ending
   locked               symbol, 16 pages full        -> ending
   open                 rel op 1                     ignored (REL_IGNORED)
   locked               rel op 1                     -> accepted, or done at once if rel_words words
                                                     are in (kind 1), a replay with fewer words
                                                     -> ending (kind 2)
   idle, accepted,      rel op 1                     ignored (REL_IGNORED)
   done, ending
   accepted             word rel_words complete      -> done, kind 1 once the word is written
   done                 symbol                       ignored, the writer stops at rel_words words
   any but idle         rel op 0                     release all pages -> idle
   any but idle         time-out                     -> ending
   open, locked,        stream stop                  -> ending
   accepted
   ending               its turn to release          release all pages, kind 2 -> idle
   any                  post                         release the old candidate's pages (no kind 2),
                                                     the list and the posted page become its pages,
                                                     all full -> locked, kind 0
   any                  failed post                  release the old candidate's pages, kind 2
                                                     -> idle
   ===================  ===========================  ===================================================

An accept is taken only by a locked candidate that has not been accepted yet.
Every other accept is ignored and counted in REL_IGNORED. This covers an
accept that crosses the end of the candidate it was meant for: a new
candidate of the slot is open (it has not filled its first page), so the
accept leaves it as it is, and u_sched sends its own accept once it has
checked its first block. Note that a replay can be locked within three cycles
of its post, so an accept that crosses a post on the same slot would be taken
by the replay. The host must therefore post a replay only on a slot that
holds no candidate at u_sched, which is also the scheduler's rule.

4.1 Replay
----------

The host loads frames into pages that it has claimed, through the page
window, and hands them to a slot as a candidate. The pages are first put on
the partition's replay list, one REPLAY_APPEND write each, in frame order.
A REPLAY_POST write then names the last page and the slot. The listed pages
and the posted page, in that order, become the page list of a new candidate
on that slot, so a replay holds 1 to 16 pages. Every page is full, so the
candidate has 16 words for each page, is locked at once and issues kind 0.
A frame of one page needs no append.

A replayed candidate takes no symbols from the stream, and it is not ended by
a stream stop. At its accept it is done at once, with kind 1, when its pages
hold rel_words words. A replay with fewer words can never fill, so the pool
ends it with kind 2 and frees its pages (cause REL_PAGES). Otherwise a
replayed candidate ends like any other, by rel op 0, by a new post on its
slot, or at the time-out, which counts the detection samples of its slot.

An append is refused when its page is not claimed (free, owned or already
listed, or 96 and above) or when 15 pages are listed already. A refused
append marks the list refused, and the post that follows fails. A post fails
when the list is refused or the posted page is not claimed. A failed post
ends the slot's old candidate, frees every listed page and the posted page if
it was claimed, and issues kind 2, so that u_sched drops the replay hit. A
post always empties the list. A cancel (REPLAY_APPEND with bit 31 set) frees
every listed page and empties the list without a post. The host therefore
never keeps a page that it has named in a post.

5. Allocation and release
=========================

A candidate takes its first page at its start. It takes a further page when a
symbol arrives and its last page is full, only if it is locked (which it is as
soon as its first page is full) and only if more pages are free than there are
idle slots::

   free_pages > 16 - busy_slots

This keeps one page for every idle slot, and so every slot can start. A
candidate that needs a page and cannot take one, because it already holds 16
pages or because of the reserve, is ended by the pool (kind 2). The writer never
passes the end of the candidate's last page, and it stops once an accepted
candidate has rel_words words.

Host claims take any free page and are not held to the reserve, so that a
memory test can claim all 96 pages. The reserve counts free pages only, and
claimed and listed pages are not free. While the host holds pages, a locked
candidate therefore stops growing sooner and ends with kind 2 (REL_PAGES),
and a start with no free page fails with kind 2 (START_FAILS). The guarantee
that every slot can start while five maximal frames are held holds only while
the host holds no page. Nothing else changes for the candidates: their pages
are never claimed, window writes to them are refused, and window reads of
them are served. A posted replay owns its pages like any candidate and
counts as one busy slot in the reserve rule. During live traffic the host
should hold only the pages of the replay that it is building, and a memory
test should set SLOT_ENABLE to 0 first.

The ways a candidate ends are listed below. Each one releases all its pages in
one cycle.

.. table:: Ends of a candidate

   ====================================  =====================  ===========  ============
   Cause                                 Source                 rdy kind 2   Counter
   ====================================  =====================  ===========  ============
   rel op 0 (merge, check failed,        u_sched                no           REL_SCHED
   drop, time-out at the top, sent)
   replacement by a new start            u_pick                 no           REPLACED
   post on its slot                      u_cfg                  no           REPLACED
   time-out from its start               pool                   yes          REL_TIMEOUT
   stream of its slot stopped            pool                   yes          REL_STOPPED
   needs a page it cannot take, or a     pool                   yes          REL_PAGES
   replay too short for its accept
   start with no free page               pool                   yes          START_FAILS
   ====================================  =====================  ===========  ============

A release op for a slot with no candidate, or one that arrives while the slot
waits to issue a kind 2, changes nothing and is counted in REL_IGNORED, as is
an accept that section 4 ignores.

5.1 Time-out
------------

The age of a candidate counts the detection samples of its own slot from its
start. A detection sample is a slot sample of an N slot, or one of an R2 slot
with an odd index (detector specification, section 4.2), so the age runs at
20 kS/s in every slot. The pool sees them on ``det_valid``. When a detection
sample brings the age to ``timeout_samples`` or beyond, the candidate ends with
cause time-out. A value of 0 turns the time-out off. The reset value, 20,000
samples, is one second at 20 kS/s, which exceeds the air time of a maximal
frame (4,096 symbols at 4.8 kchip/s, 17,067 samples).

5.2 Stream stop
---------------

The pool counts every detection sample of the partition in rounds of 64. A
slot whose candidate has seen no detection sample of its own slot during a
whole round (its start counts as one) ends with cause stream stop at the end
of that round. Every slot has the same detection rate, so a live slot brings
4 detection samples per round in wide mode (16 slots) and 10 in nonly mode
(6 slots), and a live slot is never taken for stopped. After a switch to nonly
the R2 candidates end within 128 detection samples of the partition.
Replayed candidates and done candidates are exempt, because they take no more
symbols. If no slot of the partition receives samples, nothing counts, and
candidates wait.

6. Ports and timing
===================

The ports of ``det_pool`` besides the partition's rel_*, rdy_* and pg_* ports
are listed below. Every port is on clk_core.

.. table:: det_pool ports

   ====================  =====  =====  ==============================================
   Port                  Dir    Width  Meaning
   ====================  =====  =====  ==============================================
   clk_core, rst_core_n  in     1      clock, synchronized reset
   ctl_phase             in     1      clk_ctl phase (not used by the pool)
   scan_mode             in     1      holds the SRAM enables off
   det_valid, smp_slot   in     1, 4   detection sample (time-out, stream stop)
   timeout_samples       in     16     time-out from u_cfg
   start_valid,          in     1, 4   a candidate starts or replaces the slot's open one
   start_slot
   sym_valid, sym_slot,  in     1,4,4  next soft symbol of a slot
   sym_value
   cand_busy             out    16     slot has a candidate (open to ending)
   cand_locked           out    16     slot's candidate is locked, accepted, done or
                                       ending
   replay_valid,         in     1,4,7  host replay post, slot and page
   replay_slot,
   replay_page
   append_valid          in     1      append replay_page to the replay list
   append_cancel         in     1      empty the replay list, freeing its pages
   listed_pages          out    4      pages on the replay list (0 to 15)
   list_refused          out    1      an append was refused since the list was
                                       last emptied
   claim_req             in     1      claim a free page
   claim_grant,          out    1,1,7  claim result pulse, page granted
   claim_fail,
   claim_page
   unclaim_req,          in     1, 7   return a claimed page
   unclaim_page
   free_pages            out    7      free pages (0 to 96)
   claimed_pages         out    7      pages held by the host, claimed or listed
   pool_events           out    11     one-cycle event pulses, interface specification, section 6.3
   ====================  =====  =====  ==============================================

6.1 Input rules
---------------

start_valid and sym_valid must each come at most once in any 8 cycles, and
u_front gives at most one symbol per slot sample. The host requests
(claim_req, unclaim_req, append_valid, append_cancel and replay_valid) come
from register writes, at most one of them in any 4 cycles. The pool holds them
in one register, and its sequencer serves the held request at most 3 cycles
after it is loaded, so a request is always served before the next one is
loaded. rel_valid can
come in every cycle, and rel_op values 2 and 3 are ignored. rel_words of an
accept is 1 to 256. The pool keeps rel_words - 1 in 8 bits, so a value of 0
counts as 256.

6.2 Latencies
-------------

The latencies are given in cycles from the cycle in which the input is high
(cycle 0), when nothing waits. cand_busy and cand_locked are decoded from
registers.

.. table:: Pool latencies

   ====================================================  =======
   Path                                                  Cycles
   ====================================================  =======
   start_valid to cand_busy                              2
   256th symbol to cand_locked                           2
   symbol to its word written in the SRAM                4
   symbol completing a word to rdy kind 0 or 1           6
   rel_valid op 0 to cand_busy low                       2
   det_valid ending a candidate to rdy kind 2            4
   claim_req to claim_grant or claim_fail                2
   replay_valid to rdy kind 0                            3
   append_valid to listed_pages                          2
   pg_req accepted to pg_rsp_valid                       4 to 7
   ====================================================  =======

An event that waits for its turn (section 7) adds the cycles that it waits.

6.3 Ready events
----------------

rdy_valid is a registered one-cycle pulse with rdy_slot and rdy_kind. At most
one is issued a cycle. Waiting ready events are kept for each slot and kind,
and the lowest slot goes first. Within a slot kind 2 goes first, then kind 0,
then kind 1.

.. table:: Ready kinds

   ====  ===================================================================
   Kind  Meaning
   ====  ===================================================================
   0     first page full and written, or a replay posted
   1     rel_words words written
   2     the pool ended the candidate and released its pages
   ====  ===================================================================

A kind 0 or 1 that waits when its candidate is released is dropped. A slot
ended by the pool keeps cand_busy and cand_locked high until its kind 2 leaves
in rdy_valid, and both fall in that same cycle. A hit for the slot can therefore
follow the kind 2 in the same cycle at the earliest, and u_sched must apply a
ready before a hit of the same cycle.

Three cases cross on the way between the partition and u_sched, and the
scheduler must treat them as follows:

* A ready event of any kind can cross a rel op 0 that u_sched sent for the
  same candidate. A ready for a slot whose candidate u_sched has released is
  ignored.
* A start or replay that reaches the pool while the slot waits for its release
  or for its kind 2 replaces the ending candidate. The pool then issues no
  kind 2, because the hit that u_sched has already received stands for it.
* Every hit on a slot, live or replayed, replaces whatever candidate u_sched
  holds for that slot.

6.4 Page port
-------------

The page port takes one request at a time. pg_req_ready is a register. It is
low while a request is held, and high again in the cycle after the request has
been issued to its SRAM, so a request can be accepted every 3 cycles.
Responses keep the order of the requests.

A request is accepted in cycle 0. In cycle 1 its address is checked and
translated. In cycle 2 it is issued to its SRAM, or waits while the writer
holds that SRAM. The read data is registered straight out of the SRAM at the
end of cycle 3, and in cycle 4 pg_rsp_valid is high and pg_rsp_data is
selected from that register row, so the latency is 4 cycles plus the wait.
The response outputs are decoded from registers, and pg_rsp_data is selected
from the register row of the SRAM that was read. The writer holds an SRAM for 3 cycles for each symbol, and
symbols come at least 8 cycles apart, so the wait is 3 cycles at most.

The addressing modes are listed below.

.. table:: Page port addressing

   ========  =====================  =============================================
   Mode      pg_req_addr            Rule
   ========  =====================  =============================================
   logical   [7:0] word 0 to 255    word of pg_req_slot's candidate, err if its
             of the candidate       page (word / 16) is not in the page list;
                                    bits [10:8] are ignored
   physical  {page[6:0],word[3:0]}  reads any page; writes only claimed pages;
                                    err for a page of 96 or more
   ========  =====================  =============================================

A response with pg_rsp_err set has done nothing to the SRAM, and every write
response and error response carries pg_rsp_data of 0. A word that the writer
has not yet completed reads back the symbols received so far in its low
nibbles and zeros above them.

7. Order and collisions
=======================

All changes to pages and candidates are made by one sequencer, one operation a
cycle. Waiting operations are taken in the fixed priority below. The release
of a slot moves to the front when a start or a post for the same slot waits
behind it.

.. table:: Sequencer priority

   ========  ==============================================================
   Priority  Operation
   ========  ==============================================================
   1         release of the slot of a waiting start or post
   2         start (first page, replacement)
   3         symbol (write, further page, kind 0 and 1 flags), only while
             no other symbol is in the writer
   4         host request (post, claim, unclaim, append or cancel)
   5         accept (rel op 1), only while no symbol is in the writer
   6         release (rel op 0, time-out, stream stop, page shortage,
             short replay), lowest slot first
   ========  ==============================================================

The outcome of every pair of requests that can meet on one address or
resource is listed below.

.. table:: Collision outcomes

   ======================================  ===================================================
   Requests                                Outcome
   ======================================  ===================================================
   writer and page port on one SRAM        writer first, it holds the SRAM from its read to
                                           its write, the page port waits (pg_req_ready low)
   writer and page port on one word        a page-port write before the writer's read is kept
                                           in the nibbles below the writer's symbol, every
                                           later symbol replaces its own nibble, and a
                                           page-port write after the writer's write replaces
                                           the word
   window write and a start taking a page  cannot meet: a start takes only free pages and
                                           physical writes go only to claimed pages
   physical write waiting, page            the write is dropped with err
   unclaimed, appended or posted
   claim and allocation in one cycle       the sequencer orders them, each gets its own page
   release and page-port read or write     an access whose slot is released before the cycle
   (logical)                               of its issue gets err and does nothing, one
                                           released in its issue cycle completes, as the page
                                           cannot be reused before the next cycle
   release and the writer                  a symbol in the writer whose slot is released,
                                           replaced or replayed raises no ready, and is not
                                           written unless that happens in its write cycle
   release and start of one slot in one    the release first, then the start takes a new page
   cycle
   rel op 0 and a pool end of one slot     treated as rel op 0, no kind 2
   rel op 1 and a pool end of one slot     the accept is ignored
   rel op 1 and a new candidate of the     the accept is ignored while the new candidate
   slot                                    is open, section 4
   replay and a live hit on one slot       the later one replaces the earlier one, starts on a
                                           locked slot are ignored, so a hit after the replay
                                           has locked the slot is dropped by u_pick
   counter increment and read-to-clear     the increment of the clearing cycle is kept in the
                                           cleared counter
   two samples for one candidate           cannot meet: samples are 16 cycles apart
   two host requests                       cannot meet: one comes in any 4 cycles, and each
                                           is served before the next is held
   ======================================  ===================================================

8. Partition registers
======================

The partition register space is 1 KB of 32-bit words, addressed by
cfg_addr[7:0] (the word address). The top places partition k at byte address
0x1000 + 0x400 k.

The access timing, the register map and each register's behaviour are
specified in the interface specification, section 6.

8.4 det_cfg ports
-----------------

The ports of ``det_cfg`` besides clk_core, rst_core_n, ctl_phase, the
partition's cfg_* and smp_* ports and the pool ports of section 6 are listed
below.

.. table:: det_cfg ports

   ===============  =====  =====  ====================================================
   Port             Dir    Width  Meaning
   ===============  =====  =====  ====================================================
   slot_enable      out    16     SLOT_ENABLE
   slot_coded       out    16     SLOT_CODED
   threshold        out    16     THRESHOLD
   timeout_samples  out    16     TIMEOUT
   slot_level       in     128    slot s level in [8s+7:8s]
   hit_count_event  in     1      one pulse per hit
   replay_index     out    16     REPLAY_RECORD0 [15:0]
   replay_metric    out    16     REPLAY_RECORD0 [31:16]
   replay_offset    out    8      REPLAY_RECORD1 [7:0]
   replay_rssi      out    8      REPLAY_RECORD1 [15:8]
   ===============  =====  =====  ====================================================

replay_valid is a one-cycle pulse in the clk_core cycle after the edge at which
the REPLAY_POST write takes effect, and the record outputs are stable from that
edge on. append_valid and append_cancel are pulses of the same timing for a
REPLAY_APPEND write, and replay_page carries the page of an append as well as
that of a post.

9. Reset
========

rst_core_n asserts asynchronously and is released synchronously. One clk_core
cycle of reset clears every register of both units, so that is the minimum
length. After reset all 96 pages are free, no page is claimed or listed, no
slot has a candidate and every register holds its reset value. pg_req_ready and cfg_ack
are low during reset. pg_req_ready rises at the first clock edge after the
release, and a request in the cycle that follows is accepted. A reset drops a
page-port request in progress without a response, and symbols, releases and
register accesses in progress are lost. The SRAM contents are kept through reset
and are not cleared, because the writer fills every nibble of a word before
the word is reported in a ready event. A word never written since power-up
reads back unknown.
