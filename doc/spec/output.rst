==========================
Frame output and registers
==========================

1. Frame output
===============

The frame output (``u_frame``) copies one passed frame at a time from its
candidate's pages into the output FIFO and sends the FIFO's contents on the
32-bit AXI4-Stream ``m_frame``. It takes a frame job only after every CRC of
the frame has passed (scheduler specification, section 2.1), and it makes a
record visible to the stream only once the record is complete, so frames never
interleave and a failed frame never reaches m_frame.

1.1 Copy
--------

A frame job is accepted (frm_ready) when u_frame is idle and the FIFO has room
for the whole record, ``3 + ceil(bytes / 4)`` words. u_frame reads the
entry's record words A and B (section 1.4) through port B in two cycles,
writes the three header words, then reads the candidate's words 0 to ``ceil(bytes / 8) - 1``
through its page-port master, one request at a time, and writes each 64-bit
word as two FIFO words, bits [31:0] first. Bytes beyond the frame length in
the last word are written as zero. When the last word is written, the record
is committed to the read side and frm_done pulses. If a response carries
pg_rsp_err, the words written so far are abandoned, the write pointer returns
to the start of the record and frm_fail pulses. In both cases the scheduler
then releases the candidate.

While m_frame_tready is held low, the FIFO fills, u_frame takes no further
job and passed frames wait in their pages. A host that stalls the stream for
long therefore holds pages in the partitions and can stop reception.

The FIFO is one two-port 512x32 SRAM. Words 0 to 351 form the ring of frame
records, and words 352 to 511 are the scheduler's record region (section
1.4). In the ring, port A writes and port B reads. The read side reads only
committed words and the write side writes only words that the read side has
taken, so the two ports never meet on one address. The largest record is 67
words, so the ring holds five of them, two fewer than the whole memory would.

1.2 Stream
----------

The read side reads the committed words in order. Each SRAM read word is
captured by a register with no logic before it, passes a four-word buffer and
reaches m_frame_tdata from a register. m_frame_tlast is set on the last word of
each record, which the read side finds from the length in word 0. A word is
transferred in each cycle with m_frame_tvalid and m_frame_tready both high, and
the stream runs at one word a cycle while m_frame_tready stays high, except
for the two cycles that each frame copy takes from port B (section 1.4). While
m_frame_tvalid is high, m_frame_tdata and m_frame_tlast hold until the
transfer. A frame of 256 bytes (67 words) takes 67 cycles on the stream and
about 32 page reads of three to six cycles each to copy.

1.3 Record format
-----------------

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
   1     [15:0]   sample index of the sync (record index)
   1     [31:16]  timestamp, cycle timer bits [31:16] when the record's word A
                  is written, at most 11 cycles after the hit
   2     [7:0]    RSSI (record rssi)
   2     [15:8]   frequency offset, signed (record offset)
   2     [31:16]  detection metric (record metric)
   ====  =======  ====================================================

Bits not listed are 0. Words 3 to ``2 + ceil(bytes / 4)`` hold the frame bytes
as they stand in the pages: byte n is in word ``3 + n / 4``, bits
``[8 * (n % 4) + 7 : 8 * (n % 4)]``, and the unused bytes of the last word are
0. m_frame_tlast is high on that last word only.

For example, a coded 12-byte frame from partition 2, slot 11, with index
0x1234, timestamp 0x0042, RSSI 0x50, offset -3 and metric 0x0321, and bytes
0x00 to 0x0B, leaves as the six words below.

.. table:: Example record

   ====  ============  =====
   Word  tdata         tlast
   ====  ============  =====
   0     0x002B020C    0
   1     0x00421234    0
   2     0x0321FD50    0
   3     0x03020100    0
   4     0x07060504    0
   5     0x0B0A0908    1
   ====  ============  =====

1.4 Record region
-----------------

The scheduler keeps the index, metric, offset, RSSI, time and length of each
of its 64 records in words 352 to 511 (scheduler specification, section 2.2).
It reaches them through port A with rec_valid, rec_write, rec_addr (the word
number, 0 to 159, memory word ``352 + rec_addr``) and rec_wdata, one access a
cycle. Its access takes port A ahead of the frame copy, which waits a cycle
for each access. The read data is registered straight out of the memory and
returned in rec_rdata in the cycle after the access, two cycles after the
cycle in which rec_valid is high. At the start of a copy u_frame reads word
352 + e (A) and word 416 + e (B) of its entry e through port B, ahead of the
stream, so each frame takes two cycles from the stream.

A hit of entry e while its frame is copied can change words A and B during the
copy. The scheduler then fences the copy, which ends with frm_fail (scheduler
specification, section 2.4), so no record leaves with mixed header fields.

2. Registers
============

The register block (``u_regs``) is an AXI4-Lite slave with a 16-bit byte
address and 32-bit data on clk_ctl. It serves one transaction at a time. The
address space is divided as below.

.. table:: Address map

   ===============  ================================================  ==========
   Address          Target                                            Response
   ===============  ================================================  ==========
   0x0000-0x0FFF    top registers (section 2.1)                       OKAY
   0x1000-0x1FFF    partition k's configuration space at              partition
                    0x1000 + k * 0x400, cfg_addr = address[9:2]
   0x2000-0x2FFF    page window (section 2.2)                         section 2.2
   0x3000-0xFFFF    none                                              DECERR
   ===============  ================================================  ==========

2.1 Top registers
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
                                              [3] u_frame busy with a job
   0x014    QUEUE         RO      0x00000000  [6:0] records in use, [14:8] waiting
                                              first, [22:16] waiting full or check,
                                              [30:24] waiting copy
   0x018    FIFO_LEVEL    RO      0x00000000  [9:0] committed words in the output FIFO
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
QUEUE can miss a change made up to 128 clk_core cycles before the read
(scheduler specification, section 7).

2.2 Page window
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

2.3 Partition space
-------------------

An access to partition k's space sends one request on that partition's cfg
port (cfg_req one clk_ctl cycle long, with cfg_we, cfg_addr = address[9:2] and
cfg_wdata) and waits for cfg_ack. cfg_err gives SLVERR. The write data is
sent whole, whatever s_axil_wstrb holds. If no ack comes within 32 clk_ctl
cycles the access ends with SLVERR. The content of the space is given by the
partition's pool specification.

2.4 Transactions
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
   partition space             2 plus the partition's answer, at most 33
   page window                 4 or more, with the page port's waits
   ==========================  ==========================================

3. Collisions
=============

Where two requests can meet on one address or resource, the outcome is given
below.

.. table:: Collision outcomes

   ===============================================  ==============================================
   Requests                                         Outcome
   ===============================================  ==============================================
   AXI write and read held in the same cycle        the write goes first, so the read returns the
                                                    written value
   counter event and its read-to-clear              the read returns the count before the event,
   in one clk_core cycle                            and the counter restarts at 1
   window access and a unit on one partition        the units go first (fixed priority), the
                                                    window waits
   window read and a decoder write-back             order free, the read returns the word before
   of one word                                      or after the write
   window write and a candidate's page              cannot meet: the window writes only claimed
                                                    pages, which no candidate owns
   two units on one partition                       fixed priority: u_vit0, u_vit1, u_crc, u_frame
   frame copy and stream on one FIFO word           cannot meet (section 1.1)
   events of the scheduler                          scheduler specification, section 4.4
   scheduler record access and frame copy           the record access first, the copy waits
   on port A                                        a cycle
   frame copy's header reads and the stream on      the header reads first, the stream waits
   port B                                           two cycles
   ===============================================  ==============================================

4. Ports
========

The ports of u_frame are on clk_core. fifo_words is loaded only when ctl_phase
is 1.

.. table:: Ports of u_frame

   ===================================  =====  =============================
   Port                                 Dir    Width
   ===================================  =====  =============================
   clk_core, rst_core_n, ctl_phase,     in     1
   scan_mode
   frm_valid, frm_part, frm_slot,       in     1, 2, 4, 9, 1, 1
   frm_bytes, frm_replay, frm_coded
   frm_ready, frm_done, frm_fail        out    1
   rec_valid, rec_write, rec_addr,      in     1, 1, 8, 32
   rec_wdata
   rec_rdata                            out    32
   mst_req_valid, mst_req_write,        out    1, 1, 8, 64
   mst_req_addr, mst_req_wdata
   mst_req_ready, mst_rsp_valid,        in     1, 1, 64, 1
   mst_rsp_data, mst_rsp_err
   m_frame_tdata                        out    32
   m_frame_tvalid, m_frame_tlast        out    1
   m_frame_tready                       in     1
   fifo_words                           out    10
   ===================================  =====  =============================

The ports of u_regs are on clk_ctl. Its outputs to the scheduler and to the
partitions come from clk_ctl registers.

.. table:: Ports of u_regs

   ===================================  =====  =============================
   Port                                 Dir    Width
   ===================================  =====  =============================
   clk_ctl, rst_core_n                  in     1
   s_axil_*                             both   as the top ports
   cfg_req                              out    [4]
   cfg_we, cfg_addr, cfg_wdata          out    1, 8, 32
   cfg_ack, cfg_err                     in     [4]
   cfg_rdata                            in     [4][32]
   win_req, win_write, win_part,        out    1, 1, 2, 11, 64
   win_addr, win_wdata
   win_ack, win_err, win_rdata          in     1, 1, 64
   ctl_hit_enable, ctl_merge_enable,    out    1, 1, 2, 8, 16
   ctl_vit_enable, ctl_window,
   ctl_coded
   cnt_read, cnt_sel                    out    1, 3
   cnt_value                            in     16
   sta_busy, sta_in_use,                in     4, 7, 7, 7, 7, 32
   sta_wait_first, sta_wait_full,
   sta_wait_copy, sta_timer
   fifo_words                           in     10
   ===================================  =====  =============================

5. Reset
========

rst_core_n clears both blocks. u_frame empties its FIFO (both pointers to 0),
drops any frame being copied and holds m_frame_tvalid low. u_regs holds its
ready outputs low while the reset is asserted, so no transfer is accepted, and
returns every register to its reset value. The ready outputs rise at the
first clk_ctl edge after the reset ends, so a transaction presented in the
first cycle after the reset is accepted at the second edge and served
normally. The minimum reset
length is the one given for rst_core_n in the clocking specification, which
covers both clocks.
