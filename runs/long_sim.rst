.. ---------------------------------------------------------------------------
.. long_sim.rst : meters received from the pins in the RTL
.. ---------------------------------------------------------------------------

=======================================
Long simulation of meters from the pins
=======================================

The long simulation (``make -j4 long-sim``) was run on the RTL of commit
9728a47 in Verilator 5.046, one thread a run and four runs side by side, on
a machine with a load of 16 to 19 from other work. The same runs on the RTL
of commit ac4d3ad gave the same hits, records, counters and occupancy. All
four runs pass and the bad input fails as it must.

Every hit of the reference models, 21 in all, 13 of them false hits on
noise, was seen at the partition ports with the same index, metric, offset
and RSSI, and nothing else. Each run sent exactly its meter's frame, equal to
the model's record word for word.

The last lines of each run, with the build folder written as LONG_BUILD,
are these:

.. code-block:: text

   BENCH PASS $(LONG_BUILD)/r2_wide: 28 checks
   BENCH PASS $(LONG_BUILD)/n_wide: 34 checks
   BENCH PASS $(LONG_BUILD)/n_nonly: 24 checks
   BENCH PASS $(LONG_BUILD)/merge: 28 checks
   BENCH FAIL $(LONG_BUILD)/n_nonly_bad: frame record 0 word 4 is 0xf1cf11da, model 0xf13011da at 116026061000 ns
   BENCH FAIL $(LONG_BUILD)/n_nonly_bad: 1 errors in 24 checks

The results of each run are listed below. The sync is the cycle of the hit
that produced the frame, and the frame is the cycle of the record's last
word on m_frame, both counted in clk_core cycles from the end of the reset.

.. table:: Results

   ========  ======  =====  ===========  ==========  ===========  =========  ======
   Run       Mode    Hits   Sync, cycle  Frame,      Cycles in    Simulated  Wall
                                         cycle       all          time       time
   ========  ======  =====  ===========  ==========  ===========  =========  ======
   r2_wide   wide    5      1,870,887    14,163,043  14,489,076   125.8 ms   812 s
   n_wide    wide    8      1,273,694    7,403,193   7,577,076    65.8 ms    427 s
   n_nonly   nonly   3      850,174      8,776,699   8,911,478    116.0 ms   462 s
   merge     wide    5      1,274,249    7,403,754   7,577,076    65.8 ms    418 s
   ========  ======  =====  ===========  ==========  ===========  =========  ======

The record of the merge run shows the tie rule. Partitions 1 and 2 found the
sync at the same index with metric 24, partition 1's hit came first, so its
held record won and partition 2 was released. Partition 2 then found the
sync again two samples later and lost again within the window.

.. code-block:: text

   hit  slot number 30 index   220 metric 24 offset   14 rssi 166 cycle 1274249 (model 1274120)
   hit  slot number 46 index   220 metric 24 offset  -14 rssi 166 cycle 1274434 (model 1274310)
   hit  slot number 46 index   222 metric 24 offset  -18 rssi 166 cycle 1285954 (model 1285830)
   record 0 word  0 0x001e0210 model 0x001e0210
   counter MERGES     2 model 2

The first full run used a one-page frame in N-only and had no occupancy
check. The N-only run was then given a frame of 30 bytes, which needs a
second page and an accept before its full decode, and every run now reads
POOL_STATUS of each partition and QUEUE at the end. Both versions pass.

.. table:: First and last full run

   ==============================  ===========================  ===========================
   Item                            First run                    Last run
   ==============================  ===========================  ===========================
   n_nonly frame                   15 bytes, one page           30 bytes, two pages
   n_nonly hits                    2                            3 (one false, first check
                                                                fails)
   checks a run                    17 to 29                     24 to 34
   wall time, r2_wide              712 s                        812 s
   result                          4 pass, bad input fails      4 pass, bad input fails
   ==============================  ===========================  ===========================

Nothing failed. Not checked: frames longer than two pages, two meters at
once, back-pressure on m_frame, mode switches and resets during a meter,
netlists and four-state simulation. The reference finishes each candidate's
work before the next sample of its slot, which the bench does not check
itself. A probe of the models alone found that an R2 meter 4.5 to 7.5 kHz
from the nearest sub-band centre gives no frame, which the project checks
document, section 7, describes; one point of it was repeated on the RTL.
