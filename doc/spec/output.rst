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

The record format on m_frame is given in the interface specification,
section 3.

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

The top registers, the page window and the order of colliding accesses
are specified in the interface specification, sections 4 and 5.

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
