=======================
Interface specification
=======================

1. Ports
========

Tralee-RX is seen by the SoC through the pins listed below. The west streams
are timed against their front end's own clock, which reaches the block as
clk_hs or clk_ls. The north ports are timed against the forwarded clocks:
m_frame against clk_core_out and AXI4-Lite against clk_ctl_out.

.. table:: Top-level ports

   ==================  ====  ======  ==========  ======  ============================================
   Port                Dir   Width   Clock       Edge    Function
   ==================  ====  ======  ==========  ======  ============================================
   clk_hs              in    1                   west    868 front-end clock, 115.2 MHz, 50.0% duty
   clk_ls              in    1                   west    169 front-end clock, 76.8 MHz, runs in both
                                                         functional modes
   clk_scan            in    1                   west    test clock, 25 MHz, used in shift only
   mode_nonly          in    1       async       west    1 selects clk_ls for clk_core (N-only)
   rst_core_n          in    1       async       west    core reset, active low, at least 39.06 ns
   rst_ls_n            in    1       async       west    169 input-stage reset, active low, at least
                                                         39.06 ns
   s868_tdata          in    24      clk_core    west    {Q[11:0], I[11:0]}, two's complement
   s868_tvalid         in    1       clk_core    west    sample valid
   s868_tready         out   1       clk_core    west    low in reset, while clearing, and unless
                                                         clk_core runs from clk_hs
   s169_tdata          in    24      clk_ls      west    {Q[11:0], I[11:0]}, two's complement
   s169_tvalid         in    1       clk_ls      west    sample valid
   s169_tready         out   1       clk_ls      west    low in either reset and while clearing
   m_frame_tdata       out   32      clk_core    north   frame records, section 3
   m_frame_tvalid      out   1       clk_core    north   record word valid
   m_frame_tlast       out   1       clk_core    north   last word of a record
   m_frame_tready      in    1       clk_core    north   host ready
   s_axil_*                          clk_ctl     north   AXI4-Lite slave, 16-bit address, 32-bit
                                                         data and wstrb, no prot signals
   clk_core_out        out   1                   north   forwarded clk_core
   clk_ctl_out         out   1                   north   forwarded clk_ctl
   scan_mode           in    1                   south   1 in shift: clk_scan clocks every flop,
                                                         resets inactive, SRAMs off
   scan_en             in    1       clk_scan    south   shift enable of the chains
   scan_in             in    100     clk_scan    south   chains 0 to 19 of the top, then 20 a
                                                         partition for u_det0 to u_det3
   scan_out            out   100     clk_scan    south   chain n ends on bit n, not inverted
   ==================  ====  ======  ==========  ======  ============================================

The timing budgets of the synchronous ports in each mode are given in the
integration notes, section 6.

2. Input streams
================

Both streams are AXI4-Stream slaves of 24 bits, one complex sample a beat,
with I in bits [11:0] and Q in bits [23:12]. A beat is taken at a rising edge
of the stream's clock where tvalid and tready are both high. The 868 stream
carries 1.92 MS/s and the 169 stream 1.28 MS/s. The front ends must tune the
868 stream's zero frequency to the centre of R2 channel 5 and the 169
stream's to the middle between N channels 2 and 3 (channelizer
specification, section 2). After a reset tready stays low until the
channelizer has cleared its delay line, 256 clk_core cycles after the
internal core reset ends (clocking specification, section 5.4).

3. Frame records
================


Each frame leaves as one record of 32-bit words, the header first. The header
words are given below.

.. table:: m_frame record header

   ====  =======  ====================================================
   Word  Bits     Field
   ====  =======  ====================================================
   0     [8:0]    length in bytes, 1 to 256
   0     [9]      coded (1 for a frame decoded from the rate 1/2 code)
   0     [10]     replay (1 for a frame posted by the host)
   0     [21:16]  slot number, partition * 16 + slot, 0 to 63
   1     [15:0]   sample index of the sync (record index), 40 kS/s in R2 slots
   1     [31:16]  timestamp, cycle timer bits [31:16] when the record's word A
                  is written, at most 11 cycles after the hit
   2     [7:0]    RSSI (record rssi)
   2     [15:8]   frequency offset, signed (record offset)
   2     [31:16]  hit metric (record metric): M in [28:24], the rank in
                  [22:16] (detector specification, section 7): the profile
                  rank in R2 slots, 127 - abs(offset) in N slots
   ====  =======  ====================================================

Bits not listed are 0. Words 3 to ``2 + ceil(bytes / 4)`` hold the frame bytes
as they stand in the pages: byte n is in word ``3 + n / 4``, bits
``[8 * (n % 4) + 7 : 8 * (n % 4)]``, and the unused bytes of the last word are
0. m_frame_tlast is high on that last word only.

For example, a coded 12-byte frame from partition 2, slot 11, with index
0x1234, timestamp 0x0042, RSSI 0x50, offset -3 and metric 0x187C (M = 24),
whose bytes are L = 0x09, 0x01 to 0x09 and the block CRC 0xCA16, leaves as
the six words below.

.. table:: Example record

   ====  ============  =====
   Word  tdata         tlast
   ====  ============  =====
   0     0x002B020C    0
   1     0x00421234    0
   2     0x187CFD50    0
   3     0x03020109    0
   4     0x07060504    0
   5     0x16CA0908    1
   ====  ============  =====

4. Top registers
================

The register block (``u_regs``) is an AXI4-Lite slave with a 16-bit byte
address and 32-bit data on clk_ctl. It serves one transaction at a time. The
address space is divided as below.

.. table:: Address map

   ===============  ================================================  ==========
   Address          Target                                            Response
   ===============  ================================================  ==========
   0x0000-0x0FFF    top registers (section 4.1)                       OKAY
   0x1000-0x1FFF    partition k's configuration space at              partition
                    0x1000 + k * 0x400, cfg_addr = address[9:2]
   0x2000-0x2FFF    page window (section 4.2)                         section 4.2
   0x3000-0xFFFF    none                                              DECERR
   ===============  ================================================  ==========

4.1 Top registers
-----------------

The top registers are listed below. Reads of other addresses in 0x0000-0x0FFF
return 0, and writes to them or to read-only fields are ignored, both with
OKAY. Writes take the byte lanes that s_axil_wstrb enables. RC marks a counter
that clears when read (scheduler specification, section 7).

.. table:: Top register map

   =======  ============  ======  ==========  ===========================================
   Address  Name          Access  Reset       Fields
   =======  ============  ======  ==========  ===========================================
   0x000    ID            RO      0x54525801  identification
   0x004    CONTROL       RW      0x0000000F  [0] HIT_ENABLE, [1] MERGE_ENABLE,
                                              [2] VIT0_ENABLE, [3] VIT1_ENABLE
   0x008    MERGE_WINDOW  RW      0x00000004  [7:0] window in samples
   0x00C    CODED_SLOTS   RW      0x0000FC00  [15:0] slot s carries coded frames
   0x010    STATUS        RO      0x00000000  [0] u_vit0, [1] u_vit1, [2] u_crc,
                                              [3] u_frame busy with a job, from its
                                              dispatch, also while the job waits for
                                              FIFO room
   0x014    QUEUE         RO      0x00000000  [6:0] records in use, [14:8] waiting
                                              first, [22:16] waiting full or check,
                                              [30:24] waiting copy, not yet dispatched
                                              to u_frame
   0x018    FIFO_LEVEL    RO      0x00000000  [9:0] committed words not yet read by
                                              the stream; up to five more wait in its
                                              buffer and output register
   0x01C    TIMER         RO      0x00000000  clk_core cycles since reset
   0x020    WIN_SELECT    RW      0x00000000  [1:0] partition, [3:2] page bank
   0x024    WIN_LOW       RW      0x00000000  low half for the next window write
   0x040    HITS          RC      0x00000000  [15:0] count
   0x044    MERGES        RC      0x00000000  [15:0] count
   0x048    FIRST_PASS    RC      0x00000000  [15:0] count
   0x04C    FIRST_FAIL    RC      0x00000000  [15:0] count
   0x050    FULL_FAIL     RC      0x00000000  [15:0] count
   0x054    FRAMES        RC      0x00000000  [15:0] count
   0x058    DROPS         RC      0x00000000  [15:0] count
   0x05C    ERRORS        RC      0x00000000  [15:0] count
   =======  ============  ======  ==========  ===========================================

CODED_SLOTS applies to the same slot in all four partitions and must match the
per-slot coded bits of the partitions' configuration. The value is taken at
each hit. STATUS, FIFO_LEVEL and TIMER are at most one clk_ctl cycle old.

QUEUE is summed by the scheduler's scan, which passes over the records in 16
clk_core cycles and publishes its sums at the end of each pass (scheduler
specification, section 8). A change made just after the scan has passed its
record is counted in the next pass and published at most 31 cycles later.
The status registers load the sums at the next clk_ctl falling edge, at most
two cycles after that, and a read returns what they held before the clk_ctl
edge that raises rvalid. A read can therefore miss a change made up to 32
clk_core cycles before that edge.

4.2 Page window
---------------

The window shows 32 pages of one partition at a time. WIN_SELECT.partition
chooses the partition and WIN_SELECT.bank the pages ``32 * bank`` to
``32 * bank + 31``. Within the window, address bits [11:7] give the page in the
bank, [6:3] the word in the page and [2] the half of the 64-bit word (0 for
bits [31:0]). The physical page-port address is ``{page, word}`` with
``page = 32 * bank + address[11:7]``.

A read of either half reads the whole word through the page port and returns
that half. A write to the low half only loads WIN_LOW. A write to the high half
writes the word ``{wdata, WIN_LOW}`` through the page port, so a 64-bit word is
written low half first. The window's responses are listed below.

.. table:: Window responses

   =================================================  ==========
   Case                                               Response
   =================================================  ==========
   read                                               OKAY, or SLVERR on pg_rsp_err
   low-half write with wstrb 0xF                      OKAY
   high-half write with wstrb 0xF, page claimed       OKAY
   high-half write, page not claimed (pg_rsp_err)     SLVERR
   any write with wstrb other than 0xF                SLVERR, nothing written
   any access with WIN_SELECT.bank 3                  SLVERR, nothing done
   =================================================  ==========

4.3 Partition space
-------------------

An access to partition k's space sends one request on that partition's cfg
port (cfg_req one clk_ctl cycle long, with cfg_we, cfg_addr = address[9:2] and
cfg_wdata) and waits for cfg_ack. cfg_err gives SLVERR. The write data is
sent whole, whatever s_axil_wstrb holds. If no ack comes within 32 clk_ctl
cycles the access ends with SLVERR. The content of the space is given by the
partition's pool specification.

4.4 Transactions
----------------

The slave takes the write address and the write data independently, each with
its own ready, and starts a write once it holds both. It serves one
transaction at a time, answers each with exactly one response from registers,
and holds the response until the master's ready. It takes a new address or
data beat only once the previous transaction of that channel has been
answered. The latency from the clk_ctl edge that completes the last handshake
(aw and w, or ar) to the edge that raises bvalid or rvalid is given below.

.. table:: Response latency

   ==========================  ==========================================
   Access                      clk_ctl cycles to bvalid or rvalid
   ==========================  ==========================================
   top register, DECERR        1
   window low-half write       1
   counter read                3
   partition space             3, or 33 with SLVERR where cfg_ack does
                               not come
   page window                 4 or more, with the page port's waits
   ==========================  ==========================================

5. Collisions and order
=======================

Where two requests can meet on one address or resource, the outcome is given
below, or that the order is free. Requests that cannot meet are listed with
the reason.

5.1 Control bus
---------------

The outcomes on the control bus are listed below.

.. table:: Collisions on the control bus

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   AXI4-Lite write and read presented in the same   the write is served and answered first, then
   cycle                                            the read, so a read of the written address
                                                    returns the written value
   read held while a write has its address but not  the read is served first: a write starts only
   yet its data, or the reverse                     once its address and its data are both held
   a second address or data beat on a channel       not taken: the channel's ready stays low until
   before its transaction is answered               its transaction has been answered (section 4.4)
   two accesses to one partition register           served one at a time in bus order, a write
                                                    takes effect before its response leaves
   top counter event and its read-to-clear in one   the read returns the count before the event,
   clk_core cycle                                   and the counter restarts at 1
   partition counter event and its read-to-clear    the same: the event of the clearing cycle is
                                                    kept in the cleared counter
   CLAIM write while BUSY is set                    ignored (section 6.3)
   ===============================================  ==============================================

5.2 Page window and page ports
------------------------------

The register window, the two decoders, the CRC unit and the frame output
share each partition's page port, and the detector's writer shares its
SRAMs. The outcomes are listed below.

.. table:: Collisions on a partition's pages

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   window access and a unit on one partition's      fixed priority: u_vit0, u_vit1, u_crc,
   page port                                        u_frame, then the window, which waits
   two units on one partition                       the same fixed priority
   page-port access and the detector's writer on    the writer first: it holds the SRAM from its
   one SRAM                                         read to its write, and the access waits up to
                                                    3 cycles with pg_req_ready low
   window read of a word that the writer is         returns the symbols received so far in the low
   filling                                          nibbles and zeros above them
   window read and a decoder write-back of one      order free: the read returns the word before
   word                                             or after the write
   window write and a candidate's page (detector    cannot meet: the window writes only claimed
   or decoder)                                      pages, which no candidate owns, and any other
                                                    window write ends with SLVERR, nothing written
   window write waiting while its page is           the write is dropped with SLVERR
   unclaimed, appended or posted
   unit access and the end of its candidate         an access whose candidate ended before the
                                                    access was issued to the SRAM gets an error
                                                    and does nothing. A job whose candidate ended
                                                    sends its writes as reads (scheduler
                                                    specification, section 2.4)
   ===============================================  ==============================================

5.3 Page claims and releases
----------------------------

A partition's pool changes pages and candidates one operation a cycle, in
the fixed order of the page pool specification, section 7: a release that a
waiting start or post needs, a start, a symbol (with a further page), a host
request, an accept, then any other release. Every page is free, owned by a
candidate, claimed or listed, and allocation takes the free page with the
lowest number. The outcomes are listed below.

.. table:: Collisions on page ownership

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   claim and a start that both need the last free   the start takes it, and the claim ends with
   page in one cycle                                FAIL
   claim and a candidate's release waiting in one   the claim is served first and takes the
   cycle                                            lowest page free before the release. A
                                                    released page can be claimed from the cycle
                                                    after its release
   claim and release of one page                    cannot meet: a claimed page is never owned,
                                                    so no candidate releases it, and the pool
                                                    never allocates it
   two host requests (claim, unclaim, append,       cannot meet: one comes in any 4 cycles and
   cancel, post)                                    each is served before the next is taken, so
                                                    they act in bus order
   unclaim of a page that is free, owned or listed  nothing changes
   repeated release, unclaim or cancel              nothing changes after the first
   host claims while candidates grow                host claims ignore the reserve of one page for
                                                    every idle slot, so starts can fail
                                                    (START_FAILS) and candidates end for lack of a
                                                    page (REL_PAGES)
   ===============================================  ==============================================

5.4 Slots and hits
------------------

A slot holds at most one candidate in its partition and one record at the
scheduler, which takes the hits and ready events of all partitions one at a
time in the order of the scheduler specification, section 4.4. The outcomes
for one slot are listed below.

.. table:: Collisions on one slot

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   replay post and a detected hit of one slot       the later one replaces the earlier one. A
                                                    detected hit decided in the cycle of the post
                                                    leaves one cycle ahead of the replay hit. Once
                                                    the replay has locked the slot, within three
                                                    cycles of its post, the slot raises no
                                                    detected hit until the replay ends
   replay post and an accept on its way to the      the replay takes the accept, so software must
   slot                                             post only on a slot that holds no candidate at
                                                    the scheduler (page pool specification,
                                                    section 4)
   detected hit on a slot whose candidate is not    replaces it only with a larger metric, equal
   locked                                           metrics never replace
   hit and a ready event of the slot in one cycle   the ready applies first, to the old candidate
   hit within 24 cycles after an accept of its      released at once and counted in DROPS
   slot
   hit while a release of its slot is pending       discarded and counted in DROPS
   ===============================================  ==============================================

A meter is usually seen in two or more adjacent sub-bands, that is by the
same slot of adjacent partitions. The outcomes of such hits are listed below.

.. table:: Hits of one channel in several partitions

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   hit and a record of the neighbouring sub-band    merged when MERGE_ENABLE is 1, neither is a
   of the same kind (same slot in partition k-1 or  replay, the neighbour is in HIT with no
   k+1, or partition 3 of slot s-1 and partition 0  release pending, and the sample indices lie
   of slot s+1)                                     within MERGE_WINDOW, twice that in R2 slots
                                                    (scheduler specification, section 3). The
                                                    largest metric is kept, so of equal M the hit
                                                    of the larger rank, and
                                                    each loser is released and counted in MERGES
   merge with equal metrics                         a record already held beats the new hit, and
                                                    of two neighbours the lower sub-band wins
   hits of adjacent partitions in one cycle         taken one at a time, partitions in round
                                                    robin, so with equal metrics which one is kept
                                                    is free
   hits two sub-bands apart only, a neighbour       not merged: each record runs its own jobs, so
   past HIT, merging off, or a replay               one meter can leave two records on m_frame
   ===============================================  ==============================================

5.5 Output FIFO and frame stream
--------------------------------

The output FIFO holds frame records in 352 words and the scheduler's record
region in the rest. The outcomes are listed below.

.. table:: Collisions at the output

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   frame waiting to be copied while the FIFO lacks  the copy starts only when the FIFO has room for
   room for its record                              the whole record (3 + ceil(bytes / 4) words).
                                                    Until then the frame waits in its pages, the
                                                    stream goes on, and the waiting pages can make
                                                    starts fail. A waiting frame whose candidate
                                                    reaches TIMEOUT detection samples of its slot since its
                                                    start is ended by its partition (REL_TIMEOUT)
                                                    and never sent
   frame copy and the stream on one FIFO word       cannot meet: the stream reads only committed
                                                    words, and the copy writes only words that
                                                    the stream has read
   hit on the entry of a frame being copied         the copy ends with frm_fail, its words are
                                                    abandoned before they are committed, and the
                                                    frame is not sent
   scheduler record access and frame copy on the    the record access first, the copy waits a
   FIFO's port A                                    cycle
   frame copy's header reads and the stream on      the header reads first, the stream waits two
   port B                                           cycles
   ===============================================  ==============================================

5.6 Mode switches and resets
----------------------------

A change of mode_nonly or a reset can meet a transfer at any port. The
outcomes are listed below.

.. table:: Transfers across a mode switch or a reset

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   868 beat offered while clk_core leaves clk_hs    s868_tready falls at least 1.5 clk_hs periods
                                                    before the last clk_hs edge that reaches
                                                    clk_core, so the beat is taken once or waits,
                                                    and waits until clk_core runs from clk_hs again
   169 beat during a switch                         taken on clk_ls as before. While clk_core
                                                    stands still the FIFO fills, and s169_tready
                                                    falls when its four entries are full
   m_frame or AXI4-Lite transfer during a switch    clk_core, clk_ctl and the forwarded clocks
                                                    stand still, the outputs hold, and the
                                                    transfer completes at the next edge of the
                                                    new source
   page access, decode or copy during a switch      continues at the new clock
   mode_nonly changed again during a switch         the clk_ls arm follows the latest value
   any transfer while rst_core_n is asserted        none is accepted: s868_tready, s169_tready
                                                    and the AXI4-Lite ready outputs are low, and
                                                    m_frame_tvalid is low. An AXI4-Lite
                                                    transaction in progress ends without a
                                                    response, and a record partly sent on m_frame
                                                    ends without m_frame_tlast
   169 beat while rst_ls_n is asserted              none is accepted, and the FIFO's samples are
                                                    lost
   ===============================================  ==============================================

6. Partition registers
======================

Partition k's register space lies at 0x1000 + k * 0x400 of the AXI4-Lite
map. A register at partition word address A is reached at byte address
0x1000 + k * 0x400 + 4 * A.

6.1 Access timing
-----------------

cfg_req, cfg_we, cfg_addr and cfg_wdata are launched on clk_ctl and held for
one clk_ctl cycle. u_cfg samples them only at a clk_core edge that ends a cycle
with ctl_phase high, which is a clk_ctl rising edge, so each access is seen
exactly once. The access takes effect at the next clk_core edge, which ends a
cycle with ctl_phase low and falls in the middle of the clk_ctl cycle. cfg_ack,
cfg_rdata and cfg_err are loaded at that edge and held for one whole clk_ctl
cycle. They never change at a clk_ctl rising edge, because a value that changes
there is taken new by a zero-delay simulation and old by silicon. A request
launched at clk_ctl edge 0 is therefore sampled at edge 1, answered half a
clk_ctl cycle later and seen answered by u_regs at edge 2. A write sets its
register, and starts its claim, unclaim, append, cancel or post pulse, at the
answering edge. A read of a counter returns its value there and clears it in
the same edge.

An access to an address that is not listed, or a write to a read-only
register, returns cfg_err with cfg_rdata of 0 and changes nothing.
Write-only registers read as 0.

6.2 Register map
----------------

The registers are listed below. Offsets are word addresses on cfg_addr.

.. table:: Partition register map

   ======  ==============  ======  ==========  ================================================
   Offset  Name            Access  Reset       Fields
   ======  ==============  ======  ==========  ================================================
   0x00    SLOT_ENABLE     RW      0x0000FFFF  [15:0] slot s searched
   0x01    SLOT_CODED      RW      0x0000FC00  [15:0] slot s carries coded frames
   0x02    THRESHOLD       RW      0x00000016  [15:0] hit threshold of the correlation metric
   0x03    TIMEOUT         RW      0x00004E20  [15:0] time-out in detection samples (20 kS/s), 0 = off
   0x04    POOL_STATUS     RO      0x00000060  [6:0] free pages, [14:8] claimed or listed
                                               pages, [22:16] owned pages
   0x05    CLAIM           RW      0x00000000  write: claim a page. Read: [31] BUSY,
                                               [30] FAIL, [6:0] PAGE of the last claim
   0x06    UNCLAIM         WO                  [6:0] page returned to the free list
   0x07    REPLAY_POST     WO                  [3:0] slot, [14:8] last page, posts the replay
   0x08    REPLAY_RECORD0  RW      0x00000000  [15:0] index, [31:16] metric of replay hits
   0x09    REPLAY_RECORD1  RW      0x00000000  [7:0] offset, [15:8] RSSI of replay hits
   0x0A    CAPTURE_CTRL    RW      0x00000000  write: [3:0] slot, arms. Read: [31] VALID,
                                               [30] ARMED, [3:0] slot
   0x0B    CAPTURE_DATA    RO      0x00000000  [11:0] I, [23:12] Q of the captured sample
   0x0C    CAPTURE_INDEX   RO      0x00000000  [15:0] smp_index of the captured sample
   0x0E    REPLAY_APPEND   RW      0x00000000  write: [14:8] page appended to the replay
                                               list, or [31] CANCEL empties it. Read:
                                               [31] REFUSED, [3:0] pages listed
   0x10    LEVEL0          RO                  slots 0 to 3, slot 4k+j in [8j+7:8j]
   0x11    LEVEL1          RO                  slots 4 to 7
   0x12    LEVEL2          RO                  slots 8 to 11
   0x13    LEVEL3          RO                  slots 12 to 15
   0x20    HITS            RC      0x00000000  [15:0] hits of u_pick
   0x21    STARTS          RC      0x00000000  [15:0] candidates started with a page
   0x22    START_FAILS     RC      0x00000000  [15:0] starts with no free page
   0x23    REPLACED        RC      0x00000000  [15:0] candidates replaced by a start or replay
   0x24    REL_SCHED       RC      0x00000000  [15:0] releases by rel op 0
   0x25    REL_TIMEOUT     RC      0x00000000  [15:0] ends by time-out
   0x26    REL_STOPPED     RC      0x00000000  [15:0] ends by stream stop
   0x27    REL_PAGES       RC      0x00000000  [15:0] ends for lack of a page
   0x28    REPLAYS         RC      0x00000000  [15:0] replays posted
   0x29    REPLAY_FAILS    RC      0x00000000  [15:0] failed posts and refused appends
   0x2A    REL_IGNORED     RC      0x00000000  [15:0] releases and accepts ignored
   0x2B    PAGE_ERRORS     RC      0x00000000  [15:0] page-port responses with err
   ======  ==============  ======  ==========  ================================================

RW registers other than CLAIM, CAPTURE_CTRL and REPLAY_APPEND read back what
was written, in the listed fields, with zeros elsewhere. RC counters saturate at 0xFFFF and are cleared by a read, which
returns the value before the clear.

6.3 Register behaviour
----------------------

**SLOT_ENABLE, SLOT_CODED, THRESHOLD, TIMEOUT.** Held in u_cfg and sent to the
detector and the pool (slot_enable, slot_coded, threshold, timeout_samples).
The reset threshold of 22 is the detector's default. A change of TIMEOUT
applies to the next sample of every candidate.

**POOL_STATUS.** Free, claimed or listed, and owned pages add up to 96. The
fields come from registers of the pool and lag its operations by one cycle.

**CLAIM.** A write (any data) asks the pool for a free page and sets BUSY. When
the pool answers, BUSY clears and PAGE or FAIL is set. The pool answers 2 to 5
clk_core cycles after the write takes effect, and software polls BUSY. A write
while BUSY is set is ignored. The claimed page is then the host's: the pool
never allocates it, and physical writes to it are allowed.

**UNCLAIM.** A write returns the page in [6:0] to the free list if it is
claimed, else it does nothing.

**REPLAY_APPEND.** A write with bit 31 clear appends the claimed page in
[14:8] to the replay list, as its next page. A write with bit 31 set cancels
the list and frees its pages. A read returns the number of pages listed and
REFUSED, which is set by a refused append and cleared with the list
(page pool specification, section 4.1). Write-to-read order is kept, so a read after an append
returns the count with that append.

**REPLAY_POST.** A write posts a replay on the slot in [3:0], whose last page
is the claimed page in [14:8]. u_pick issues a replay hit with the record of
REPLAY_RECORD0 and REPLAY_RECORD1. The pool ends any candidate of the slot,
makes the listed pages and the posted page the page list of a new candidate,
full and locked, issues kind 0, and hands the pages to the candidate, which
frees them when it ends. A failed post (page pool specification, section 4.1) still ends the slot's
candidate, frees the listed pages and the posted page, and issues kind 2, so
that the scheduler drops the replay hit. Write the record registers before
the post.

A maximal frame is replayed as follows:

#. Claim 16 pages through CLAIM and load them through the page window,
   256 words in frame order.
#. Write REPLAY_APPEND with each of the first 15 pages, in order, and read
   REPLAY_APPEND, which must return 15 with REFUSED clear.
#. Write REPLAY_POST with the slot and the 16th page. The slot issues kind 0
   and, at the accept of 256 words, kind 1 at once.

**CAPTURE_CTRL, CAPTURE_DATA, CAPTURE_INDEX.** A write of CAPTURE_CTRL arms the
capture for the slot in [3:0] and clears VALID. The next slot sample of that
slot is captured with its index, ARMED clears and VALID sets. The data stays
until the next arming.

**LEVEL0 to LEVEL3.** The level (RSSI) of each slot from u_front, read as it is
in the cycle of the access.

**Counters.** Each counts one-cycle event pulses. The pool's events come on
pool_events, bit by bit as listed below, and HITS counts hit_count_event.

.. table:: pool_events bits

   ===  ==============
   Bit  Counter
   ===  ==============
   0    STARTS
   1    START_FAILS
   2    REPLACED
   3    REL_SCHED
   4    REL_TIMEOUT
   5    REL_STOPPED
   6    REL_PAGES
   7    REPLAYS
   8    REPLAY_FAILS
   9    REL_IGNORED
   10   PAGE_ERRORS
   ===  ==============

