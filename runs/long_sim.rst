.. ---------------------------------------------------------------------------
.. long_sim.rst : meters received from the pins in the RTL
.. ---------------------------------------------------------------------------

=======================================
Long simulation of meters from the pins
=======================================

The long simulation (``make -j4 long-sim``) sends one meter's burst, with
noise, into the stream pins of tralee_rx and runs the RTL in Verilator 5.046
in two states, one thread a run. The bench compares every hit at the
partition ports, every frame record on m_frame, the counters, POOL_STATUS of
each partition and QUEUE with the reference models. The samples and the
expected results come from ``model/gen_long_vectors.py``, and the expected
results of each run are committed as ``tests/cases/long_RUN.hex``.

This record covers the change of the R2 sub-bands to 40 kS/s (commits
9ce9083, 3c5b5d8 and 2f3fe0e). The same meters were run on the design of
commit baec46f, before the change, and on the RTL of commit 2f3fe0e, after
it. An R2 meter midway between two R2 sub-bands, at its channel centre or
15 kHz below it, gave hits but no frame before the change, and gives its
frame after it.
Every run after the change passes and the bad input fails as it must.

1. Runs
=======

Each run sends one meter with an amplitude of 220 LSB against noise of
6.0 LSB rms in I and Q. R2 meters use channel 3 and lie at 0, +/-3 and
+/-7.5 kHz from the centre of its sub-band 1, which is 7.5 kHz below the
channel centre. An N carrier at 7.5 kHz from a sub-band centre stays inside
its 12.5 kHz channel only from sub-band 0 upward and from sub-band 3
downward, so those two runs take their offset from these sub-bands and the
others from sub-band 1. N sub-bands are 3.125 kHz apart, so every N carrier
lies within 1.5625 kHz of some sub-band centre. R2 runs only in wide mode,
because the 868 path is powered down in N-only.

The runs are listed below, with their offsets in kHz.

.. table:: Runs

   ============  ====  ======  =======  ==============  ===============  ==
   Run           Kind  Mode    Channel  From channel    From sub-band    L
                                        centre          centre
   ============  ====  ======  =======  ==============  ===============  ==
   r2_wide       R2    wide    3        -7.10           +0.40 (1)        25
   r2_wide_0     R2    wide    3        -7.50           0 (1)            25
   r2_wide_p3    R2    wide    3        -4.50           +3.00 (1)        25
   r2_wide_m3    R2    wide    3        -10.50          -3.00 (1)        25
   r2_wide_p7p5  R2    wide    3        0               +7.50 (1)        25
   r2_wide_m7p5  R2    wide    3        -15.00          -7.50 (1)        25
   n_wide        N     wide    3        +1.70           +0.14 (2)        10
   n_wide_0      N     wide    3        -1.5625         0 (1)            10
   n_wide_p3     N     wide    3        +1.4375         +3.00 (1)        10
   n_wide_m3     N     wide    3        -4.5625         -3.00 (1)        10
   n_wide_p7p5   N     wide    3        +2.8125         +7.50 (0)        10
   n_wide_m7p5   N     wide    3        -2.8125         -7.50 (3)        10
   merge         N     wide    4        0               +1.5625 (1)      10
   n_nonly       N     nonly   1        -1.40           +0.16 (1)        25
   n_nonly_0     N     nonly   1        -1.5625         0 (1)            25
   n_nonly_p3    N     nonly   1        +1.4375         +3.00 (1)        25
   n_nonly_m3    N     nonly   1        -4.5625         -3.00 (1)        25
   n_nonly_p7p5  N     nonly   1        +2.8125         +7.50 (0)        25
   n_nonly_m7p5  N     nonly   1        -2.8125         -7.50 (3)        25
   ============  ====  ======  =======  ==============  ===============  ==

The sub-band that the offset is taken from is given in parentheses.
r2_wide_p7p5 lies midway between sub-bands 1 and 2, r2_wide_m7p5 midway
between sub-bands 0 and 1, and merge midway between N sub-bands 1 and 2. The
bad input ``n_nonly_bad`` is the n_nonly case with byte 6 of its frame
changed, and the bench must fail on word 4 of the record and nothing else.

2. Commands
===========

The runs after the change used the RTL of commit 2f3fe0e, which is unchanged
up to commit 3aa6708, and the long simulation files of commit dfe8758:

.. code-block:: text

   OMP_NUM_THREADS=1 make -k -j4 long-sim BUILD=/var/cache/tralee/long_after THREADS=4

The design before the change was checked out at commit baec46f in a separate
worktree, and the long simulation files of commit dfe8758 (``mk/long.mk``,
``tests/long/long_tb.sv`` and ``model/gen_long_vectors.py``) were copied into
it. Two places in the generator were set back for that design, outside the
repository. The slot events follow the chan_a schedule of 20 kS/s (block
6 index + slot mod 6), and the meter's frequency is computed in place,
because the detector model of baec46f has no ``chip_frequency``. The samples
of every run are identical to those of the run after the change. The
expected results were made with the models of baec46f, and a run in which
they give no frame was kept with the records that they do give:

.. code-block:: text

   python3 model/gen_long_vectors.py RUN --frame-optional --update
   OMP_NUM_THREADS=1 make -k -j2 long-sim BUILD=/var/cache/tralee/long_before THREADS=2 \
       LONG_MODEL_OPTIONS=--frame-optional

The runs went side by side, never more than four at once, on a machine with
a load of 9 to 23 from other work. The wall times are listed in section 3.

3. Results
==========

The results of each run are listed below. A frame is a record on m_frame
that holds the meter's frame, and the hits are those seen at the partition
ports against those of the models. A bench verdict of PASS means that the
RTL gave exactly the models' hits, records, counters and occupancy, also
where the models give no frame.

.. table:: Results before and after the change

   ============  ======  ========  ======  =======  ======  ========  ======  =======
   Run           Frame   Hits      Bench   Wall,    Frame   Hits      Bench   Wall,
                 before  before    before  s        after   after     after   s
   ============  ======  ========  ======  =======  ======  ========  ======  =======
   r2_wide       yes     5 of 5    PASS    1,472    yes     8 of 8    PASS    1,490
   r2_wide_0     yes     6 of 6    PASS    1,588    yes     8 of 8    PASS    1,610
   r2_wide_p3    yes     9 of 9    PASS    1,613    yes     13 of 13  PASS    1,634
   r2_wide_m3    yes     7 of 7    PASS    1,703    yes     8 of 8    PASS    1,613
   r2_wide_p7p5  no      8 of 8    PASS    1,677    yes     9 of 9    PASS    1,784
   r2_wide_m7p5  no      7 of 7    PASS    1,686    yes     5 of 5    PASS    1,708
   n_wide        yes     8 of 8    PASS    760      yes     8 of 8    PASS    767
   n_wide_0      yes     2 of 2    PASS    840      yes     3 of 3    PASS    735
   n_wide_p3     yes     4 of 4    PASS    780      yes     5 of 5    PASS    722
   n_wide_m3     yes     3 of 3    PASS    866      yes     3 of 3    PASS    740
   n_wide_p7p5   yes     4 of 4    PASS    861      yes     4 of 4    PASS    755
   n_wide_m7p5   yes     7 of 7    PASS    887      yes     7 of 7    PASS    829
   merge         yes     5 of 5    PASS    867      yes     3 of 3    PASS    807
   n_nonly       yes     3 of 3    PASS    991      yes     3 of 3    PASS    909
   n_nonly_0     yes     2 of 2    PASS    995      yes     2 of 2    PASS    961
   n_nonly_p3    yes     1 of 1    PASS    948      yes     1 of 1    PASS    932
   n_nonly_m3    yes     5 of 5    PASS    980      yes     5 of 5    PASS    889
   n_nonly_p7p5  yes     4 of 4    PASS    992      yes     4 of 4    PASS    960
   n_nonly_m7p5  yes     8 of 8    PASS    903      yes     8 of 8    PASS    963
   ============  ======  ========  ======  =======  ======  ========  ======  =======

Every run after the change gave its meter's frame, equal to the model's
record in every word but the timestamp, which was within one of the bench's
own count. The hit counts differ between the two designs mostly in false
hits on noise, whose R2 slot samples and metrics changed with the design.
The bad input failed as it must, before and after,
with the same lines:

.. code-block:: text

   BENCH FAIL $(LONG_BUILD)/n_nonly_bad: frame record 0 word 4 is 0xf1cf11da, model 0xf13011da at 116026061000 ns
   BENCH FAIL $(LONG_BUILD)/n_nonly_bad: 1 errors in 24 checks

Before the change, the R2 meters at 0, +/-3 and +0.4 kHz from the centre of
sub-band 1 gave their frame, and those at its +/-7.5 kHz did not, in the
models and in the RTL alike. The meter midway between sub-bands 0 and 1
gave one hit, in sub-band 1 with metric 22, whose first check failed. The
meter at its channel centre gave these counters:

.. code-block:: text

   counter HITS       8 model 8
   counter FIRST_FAIL 4 model 4
   counter FRAMES     0 model 0
   BENCH PASS $(LONG_BUILD)/r2_wide_p7p5: 32 checks

After the change the same meter is seen in sub-bands 1 and 2 with equal
metrics. Both hits reach the scheduler while the first is being staged, the
round robin takes partition 1's first, and its held record wins the merge:

.. code-block:: text

   hit  slot number 35 index   649 metric 0x1833 offset  -76 rssi 165 cycle 1870930 (model 1870706)
   hit  slot number 19 index   649 metric 0x1833 offset   76 rssi 165 cycle 1870931 (model 1870707)
   record 0 word  0 0x0013001e model 0x0013001e

The wall time of the runs after the change was 5,790 s for the first pass of
all runs (four at once) and 6,032 s for the seven runs repeated after the
fix of section 4 (two at once). The runs before the change took 11,529 s,
two to four at once. That time includes second runs of n_nonly_0,
n_nonly_p3, n_nonly_m3, n_nonly_p7p5 and n_nonly_m7p5. The last four were
compared with their first runs and gave the same results.

4. Cause and fix of the failed run
==================================

The first pass after the change failed r2_wide_m7p5 on two words of the
record, with the frame itself correct:

.. code-block:: text

   hit  slot number 19 index   649 metric 0x1833 offset  -76 rssi 166 cycle 1870931 (model 1870707)
   hit  slot number  3 index   649 metric 0x1833 offset   76 rssi 166 cycle 1870935 (model 1870709)
   BENCH FAIL $(LONG_BUILD)/r2_wide_m7p5: frame record 0 word 0 is 0x0013001e, model 0x0003001e at 125764370000 ns
   BENCH FAIL $(LONG_BUILD)/r2_wide_m7p5: frame record 0 word 2 is 0x1833b4a6, model 0x18334ca6 at 125764370000 ns
   BENCH FAIL $(LONG_BUILD)/r2_wide_m7p5: 2 errors in 28 checks

The meter lies midway between sub-bands 0 and 1, and both hits have the same
metric, so the order in which the scheduler takes them decides the merge
(scheduler specification, section 3). The fault was in the generator's
estimate of that order, not in the RTL. It placed the sub-bands of one R2
channel one cycle apart and took every hit within 8 cycles of the last as
one group, round robin by partition, so partition 0 came first. chan_a
gives sub-bands 2 and 1 in consecutive cycles and sub-bands 3 and 0 four
cycles later, which the channelizer specification, section 8.1, allows
(within 6 cycles). The scheduler takes no hit while words of hits are being
staged, two words a hit, so partition 1's hit was taken alone and held, and
it won the tie against partition 0's.

The generator now places the sub-bands at 0, 1, 4 and 5 cycles and groups a
hit with the waiting ones only when it arrives before their staging ends.
The expected results of r2_wide_m7p5 changed to partition 1's record. Those
of r2_wide, r2_wide_0, r2_wide_p3, r2_wide_m3, r2_wide_p7p5 and n_wide
changed only in the model cycles, which the bench prints and does not check.
All seven were run again and pass. The four runs of the earlier record,
generated again on the models of baec46f, give the same case files as then,
except for the model cycles of n_wide and merge.

5. Earlier runs
===============

The four first runs (r2_wide, n_wide, n_nonly and merge) were run on the RTL
of commit 9728a47, and again on that of ac4d3ad with the same hits, records,
counters and occupancy. All four passed and the bad input failed. Every hit
of the models, 21 in all, 13 of them false hits on noise, was seen at the
partition ports with the same index, metric, offset and RSSI. The runs
before the change in section 3 repeat them on baec46f with the same hits and
frames. The figures of commit 9728a47 are listed below. The sync is the cycle
of the hit that produced the frame, and the frame is the cycle of the
record's last word on m_frame, both counted in clk_core cycles from the end
of the reset.

.. table:: Earlier runs, commit 9728a47

   ========  ======  =====  ===========  ==========  ===========  =========  ======
   Run       Mode    Hits   Sync, cycle  Frame,      Cycles in    Simulated  Wall
                                         cycle       all          time       time
   ========  ======  =====  ===========  ==========  ===========  =========  ======
   r2_wide   wide    5      1,870,887    14,163,043  14,489,076   125.8 ms   812 s
   n_wide    wide    8      1,273,694    7,403,193   7,577,076    65.8 ms    427 s
   n_nonly   nonly   3      850,174      8,776,699   8,911,478    116.0 ms   462 s
   merge     wide    5      1,274,249    7,403,754   7,577,076    65.8 ms    418 s
   ========  ======  =====  ===========  ==========  ===========  =========  ======

The merge run shows the tie rule. Partitions 1 and 2 find the sync at the
same index with equal metrics (24 before the change, 0x1871 after it, where
the metric also holds the offset's distance from the sub-band centre).
Partition 1's hit comes first, so its held record wins and partition 2 is
released. Partition 2 then finds the sync again two samples later and loses
again within the window. After the change:

.. code-block:: text

   hit  slot number 30 index   220 metric 0x1871 offset   14 rssi 166 cycle 1274249 (model 1274120)
   hit  slot number 46 index   220 metric 0x1871 offset  -14 rssi 166 cycle 1274434 (model 1274310)
   hit  slot number 46 index   222 metric 0x186d offset  -18 rssi 166 cycle 1285954 (model 1285830)
   record 0 word  0 0x001e0210 model 0x001e0210
   counter MERGES     2 model 2

The first full run used a one-page frame in N-only and had no occupancy
check. The N-only run was then given a frame of 30 bytes, which needs a
second page and an accept before its full decode, and every run reads
POOL_STATUS of each partition and QUEUE at the end. Both versions passed.

.. table:: First and last full run, commit 9728a47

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

A probe of the models alone had found that an R2 meter 4.5 to 7.5 kHz from
the nearest sub-band centre gives no frame, and one point of it had been
repeated on the RTL. The runs before the change in section 3 repeat two
points of it on the RTL.

6. Not checked
==============

The runs cover R2 meters only at 0, +/-3 and +/-7.5 kHz from one sub-band
centre of one channel, and N meters at as many offsets in one channel of each
mode. The R2 offsets between 3 and 7.5 kHz, among them the 4.5 kHz of the
probe, were not run on the RTL, and the carrier sweep of the models covers
them. Each offset was run with one seed.

Where a meter gives equal metrics in two sub-bands, the record that wins
depends on the cycles in which the hits reach the scheduler. The generator
estimates them from the chan_a order above and assumes that the scheduler is
free when the staging ends. A change in chan_a's or u_chan_out's timing, or
a result in the scheduler at that moment, can move such a tie to the other
sub-band, with the same frame.

Not checked either: frames longer than two pages, two meters at once,
back-pressure on m_frame, mode switches and resets during a meter, netlists
and four-state simulation. The reference finishes each candidate's work
before the next detection sample of its slot, which the bench does not check
itself. The whole long simulation now takes about an hour and a half at four
runs side by side on a loaded machine.
