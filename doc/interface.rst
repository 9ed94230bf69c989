==============================
Karajo-ACQ interface
==============================

This is what the block shows at its ports and registers. The function behind it
is in the Karajo-ACQ block plan.

Ports
=====

All ports are active high unless the name ends in ``_n``. Each port belongs to
the clock in the table and is timed against it.

==================  =====  ============  ============  ====================================
port                dir    clock         edge          use
==================  =====  ============  ============  ====================================
``core_clk``        in                   south         core clock, 120 MHz
``core_rst_n``      in     async         south         core reset
``l1_clk``          in                   west          L1 sample clock, 16.368 MHz
``l1_rst_n``        in     async         west          L1 reset
``l1_i[1:0]``       in     ``l1_clk``    west          L1 I sample, sign in bit 1
``l1_q[1:0]``       in     ``l1_clk``    west          L1 Q sample
``l5_clk``          in                   notch         L5 sample clock, 20.46 MHz
``l5_rst_n``        in     async         notch         L5 reset
``l5_i[1:0]``       in     ``l5_clk``    notch         L5 I sample
``l5_q[1:0]``       in     ``l5_clk``    notch         L5 Q sample
``ring_clk``        in                   south         register ring clock, 25 MHz
``ring_rst_n``      in     async         south         ring reset
``ring_in[7:0]``    in     ``ring_clk``  south         ring byte from the previous node
``ring_in_valid``   in     ``ring_clk``  south         ``ring_in`` holds a byte
``ring_out[7:0]``   out    ``ring_clk``  south         ring byte to the next node
``ring_out_valid``  out    ``ring_clk``  south         ``ring_out`` holds a byte
``rpt_data[31:0]``  out    ``core_clk``  east          report
``rpt_valid``       out    ``core_clk``  east          report offered
``rpt_ready``       in     ``core_clk``  east          report taken when both are high
``stop_core_req``   in     ``core_clk``  east          core stop request
``stop_core_ack``   out    ``core_clk``  east          core stop acknowledge
``stop_l1_req``     in     ``l1_clk``    east          L1 stop request
``stop_l1_ack``     out    ``l1_clk``    east          L1 stop acknowledge
``stop_l5_req``     in     ``l5_clk``    east          L5 stop request
``stop_l5_ack``     out    ``l5_clk``    east          L5 stop acknowledge
``stop_ring_req``   in     ``ring_clk``  east          ring stop request
``stop_ring_ack``   out    ``ring_clk``  east          ring stop acknowledge
``scan_clk``        in                   south         scan shift clock, 25 MHz
``scan_mode``       in     static        south         selects ``scan_clk`` on every tree
``scan_en``         in     ``scan_clk``  south         shift enable
``scan_in[7:0]``    in     ``scan_clk``  south         chain inputs
``scan_out[7:0]``   out    ``scan_clk``  south         chain outputs
==================  =====  ============  ============  ====================================

In functional use ``scan_mode`` and ``scan_en`` are held low. The chains are
stitched after placement, so in the RTL ``scan_out`` is tied low and ``scan_in``
is unread.

Port timing
-----------

Input delays and output budgets count from the mean clock arrival at the port
registers. L5 inputs arrive 17 ns and L1 inputs 30 ns after their clock edge.
Ring inputs arrive after 18 ns and ring outputs must be valid 18 ns before the
next edge. Reports and stop handshakes have 3.8 ns in each direction. Scan ports
have 10 ns in shift mode. Every input is driven by an ``sg13g2_buf_4`` and every
output loaded with 20 fF.

Samples
=======

The L1 and L5 domains register their sample pins on every rising edge of their
clock. The sample present at edge ``t`` is taken when the domain was out of
reset and ``stop_X_ack`` was low in the cycle that ends at edge ``t``. After the
reset input rises between two edges, the first sample taken is the one at the
third rising edge that follows. Taken samples are numbered from 0 after each
reset of the domain, and the L1 epochs and the L5 sample index in the status
registers count taken samples only.

Millisecond boundaries
----------------------

The L1 domain sends its epoch count, the count that ``L1_EPOCH`` shows, to the
L5 domain as a 24-bit Gray code. It steps the code at the rising edge of
``l1_clk`` that follows the edge at which the first sample of an epoch is taken,
so during epoch ``e`` the code is that of ``e+1``. The L5 domain synchronizes
each bit with two flip-flops and one more register, and a change of the code is
a millisecond boundary.

The L5 domain sees a change at the third rising edge of ``l5_clk`` after the new
code reaches its first synchronizer stage, or at the fourth when that stage goes
metastable. The sample taken at that edge is the boundary sample. In time it
follows the ``l1_clk`` edge that steps the code by two to three L5 periods plus
the delay of the code bit that changes, or by up to four periods plus that delay
with metastability. Each step changes a different bit, and the constraints bound
each of the 24 paths only by the maximum delay that every crossing path gets,
one L5 period (48.876 ns). Nothing bounds the spread between them, so over all
steps the boundary sample follows the stepping edge by 98 to 196 ns, or by up to
244 ns with metastability. An L5 capture begins ``L5_START_DELAY`` taken samples
after the boundary sample (with the boundary sample itself at a delay of 0), so
its first sample is exact only to within three L5 samples against the L1 epoch.
``L5_PHASE_ADJ`` can take out a fixed delay but not this spread.

A change is a boundary only when the boundary sample and the three samples
before it were all taken, with the L1 domain out of reset as seen by the L5
domain. Call the first of these four samples r0. The synchronizers and the
compare run at every ``l5_clk`` edge, also while ``stop_l5_ack`` is high, so a
step whose new code is sampled by the first synchronizer stage at r0 or at an
earlier edge is lost, and the L5 capture waits for the next step. A step sampled
at r1 or later is seen at r3 or later and is a boundary. After an L5 reset,
after an L1 reset and after every stop of ``l5_clk``, both compared codes have
thus been sampled after the event. For example, a step during a stop of
``l5_clk``, or one sampled at the edge that takes the first sample after the
stop, starts no capture, while a step sampled one edge later does.

Pairing of L1 and L5 captures
-----------------------------

Each L5 capture carries the L1 epoch ``B`` of its boundary, a 24-bit number. A
dwell whose L1 capture is epoch ``E`` takes the lag ``B - E`` modulo 2^24 as a
signed 24-bit number. A dwell can take L5 evidence during its L1 passes and
while it waits for its L5 capture, and the outcome is this:

=================  ========================================  ======================
lag                while the dwell can take L5 evidence      after that
=================  ========================================  ======================
below 0 (older)    released unread                           released unread
0                  replayed by the dwell                     released unread
1                  replayed by the dwell at 512 words;       released unread at 512
                   below 512 words released unread, and      words; below, kept
                   the dwell skips its L5 evidence           until the next dwell
                                                             takes its L1 capture
2 or more (newer)  kept, and the dwell skips its L5          kept for a later dwell
                   evidence
=================  ========================================  ======================

A dwell waits for a capture that it can replay for at most ``256N + 2,048``
``core_clk`` cycles after it takes its L1 capture, ``N`` being ``CAP_WORDS``
(133,120 cycles at 512 words, 18,432 at 64), and then skips its L5 evidence.
Cycles in which ``core_clk`` is stopped do not count. While ``l5_clk`` runs, a
capture of boundary ``E`` or ``E+1`` that began is complete within that time,
except a capture of ``E+1`` when ``l1_clk`` stopped between the last sample of
epoch ``E`` and the first of ``E+1``, which can complete after the limit and
is then released unread at 512 words, where the next capture pairs at lag 1.
Below 512 words it is kept until the next dwell takes its L1 capture, which
replays it when its L1 capture is epoch ``E+1``.

Below 512 words, a capture released at lag -1 or lag 1 shows that the L5
domain captures one boundary out of step with the L1 domain. The core then
holds the L5 arm level low until the next release of ``u_l1_buf``, so that both
domains take the next free boundary together, and every dwell that has not
released ``u_l1_buf`` by then skips its L5 evidence.

Every later dwell has an L1 epoch at least one above the one before, and two
above unless ``l1_clk`` stopped before the next epoch began, so a kept capture is
either replayed or released by a later dwell. It is also released
unread at the end of the acquisition, at the next start and at a reset of the
core or the L5 domain. The block plan gives the reason for the rule.
``CORE_L1_READ`` and ``CORE_L5_READ`` show the pair that the last passes used.

The lag is exact while a capture waits less than 2^23 epochs. An epoch is
32N - 16 L1 samples, so the limit is 2.3 hours at 512-word captures and 17.4
minutes at 64-word captures. Only a ``core_clk`` stop of that length in the
middle of an acquisition lets a capture wait so long. Beyond the limit the lag
wraps. An older capture then looks newer and is kept, and it holds the L5
buffer until the end of the acquisition, so no later dwell gets L5 evidence. A
wait that comes within one epoch of a multiple of 2^24 epochs pairs the capture
with the dwell.

Release 1.0 sent a two-bit Gray count and compared boundaries modulo 4. It took
a newer capture of lag 2 or 3 for an older one and released it, so that in a
steady rhythm of late L5 captures no later dwell got L5 evidence, and it paired
a capture of lag 4 with the dwell. After an L5 reset it took the cleared code
as its reference and saw the first code as a change, three L5 edges after the
release. A capture could not start from that change, but only because the link
to the core comes up two L5 edges later.

Reports
=======

A report is transferred on a rising edge of ``core_clk`` at which ``rpt_valid``
and ``rpt_ready`` are both high. Once raised, ``rpt_valid`` stays high and
``rpt_data`` stays stable until the transfer. ``rpt_ready`` may change at any
time and may stay low for any length of time; the queue then fills, and further
accepted cells stay undecided until a later dwell finds room (see the test rules
in the plan). Nothing is dropped. While the core is in reset ``rpt_valid`` is
low. The report format is in the block plan.

Register ring
=============

The ring carries frames of six bytes: a header, an address and four data bytes,
least significant first.

======  ===============================================================
byte    content
======  ===============================================================
0       header: bits [7:6] type, bits [5:0] node
1       register address
2 to 5  data bits [7:0], [15:8], [23:16], [31:24]
======  ===============================================================

======  ====================
type    meaning
======  ====================
0       read request
1       write request
2       read response
3       write response
======  ====================

This block is node ``0x2B``. Every byte taken on ``ring_in`` leaves on
``ring_out`` exactly two ``ring_clk`` cycles later, so ``ring_out_valid`` is
``ring_in_valid`` delayed by two cycles. Bytes of a frame may be separated by
idle cycles. A frame for another node, and any response, passes unchanged. A
read request for this node leaves as a read response carrying the register's
value, sampled in the cycle after its address byte arrives. A write request for
this node leaves as a write response with its data unchanged, and the write
takes effect in the cycle after its last byte arrives. Frames may follow each
other without gaps. The byte position is counted from the first byte after the
ring reset.

No byte is taken while the ring domain is in reset or stopped, and in reset
``ring_out_valid`` is low. A byte taken before ``stop_ring_ack`` rises still
leaves two cycles later. The ring master sends nothing in those states.

Registers
=========

Reads of unused addresses return 0 and writes to them are ignored. The
configuration registers (0x03 to 0x08) are held while an acquisition runs: a
write to one of them while ``BUSY`` is set is dropped and sets
``CFG_DROPPED``. ``BUSY`` is set by the write of ``START`` itself, so a
configuration write in the same frame sequence after a start is dropped too.

Control and status
------------------

=======  ==============  ====  ===========================================================
addr     name            acc   bits
=======  ==============  ====  ===========================================================
0x00     ``ID``          R     0x4B41_5101
0x01     ``CONTROL``     W     [0] ``START``, [1] ``ABORT``, [2] ``CLEAR``; reads 0
0x02     ``STATUS``      R     [0] ``BUSY``, [1] ``DONE``, [2] ``ABORTED``,
                               [3] ``L1_RESET_ABORT``, [4] ``CFG_DROPPED``,
                               [5] ``START_DROPPED``, [6] ``ABORT_DROPPED``,
                               [7] ``LIST_MODE``, [15:8] dwell number,
                               [25:16] list length
=======  ==============  ====  ===========================================================

``START`` while idle latches the configuration and starts an acquisition.
``START`` while ``BUSY`` is set is dropped and sets ``START_DROPPED``.
``ABORT`` while ``BUSY`` is set ends the acquisition and sets ``ABORTED``.
Compaction and waiting stop at once. A pass that is still replaying or waits
for its DFT ends untested, while a DFT and test already running finish, so
their reports may still leave. An ``ABORT`` while idle is dropped and sets
``ABORT_DROPPED``. So is an ``ABORT`` that reaches the core after the
acquisition has ended, while ``BUSY`` still reads set, or while the acquisition
is already stopping for an earlier ``ABORT`` or an L1 reset, and an ``ABORT``
written while an earlier one has not yet been answered by the core, for example
while ``core_clk`` is stopped. The acquisition then keeps the status bit of its
own end. ``BUSY`` stays set until the core has
taken or dropped the ``ABORT``, so a read that finds ``BUSY`` low also finds the
outcome of every request written before it. ``START`` and ``ABORT`` in one
write act as ``ABORT``.
The dwell number counts the dwells completed since the start, saturating at
255, so during a dwell it is that dwell's index, as carried in its reports.
``DONE`` is set by an end at an empty list or at ``MAX_DWELLS``, not by an
abort or an L1 reset. ``CLEAR`` clears bits [6:1], and it acts before
``START`` and ``ABORT`` of the same write. ``DONE``, ``ABORTED`` and
``L1_RESET_ABORT`` are also cleared by the next start. ``BUSY`` falls when the
core has stopped every unit and given back the capture buffers that it holds.
It does not wait for a capture that a capture domain is still writing, even
one whose clock is stopped. Such a capture is given back unread when it
completes and the core sees it, and one that is still in progress when the
next start arms its domain is dropped without being counted. Every capture
counted in ``L1_CAPTURE`` and ``L5_CAPTURE`` therefore holds the ``CAP_WORDS``
with which it began. A start arms each capture domain within four of its
cycles, and within eight counted from the restart of its clock when the start
falls inside one stop of it, whatever else fell inside that stop (an end, an
abort and other starts). When ``core_clk`` is stopped as well, they count
from whichever of the two clocks restarts last, and after a core reset from
the moment the crossing with the core is linked again. The first capture that begins after that
belongs to the new acquisition, and it holds the ``CAP_WORDS`` of the last
start. ``BUSY`` does not wait for the report queue either, so a
controller waits for ``rpt_valid`` low as well before it stops ``core_clk`` or
resets the core.

Configuration
-------------

=======  ==============  ====  =====================================================  ===========
addr     name            acc   bits                                                   reset
=======  ==============  ====  =====================================================  ===========
0x03     ``WINDOW``      RW    [10:0] ``WIN_START`` (0 to 2,045),                     0x0400_0000
                               [26:16] ``WIN_LEN`` (1 to 1,024)
0x04     ``DOPPLER``     RW    L1 NCO word, two's complement                          0
0x05     ``CODE``        RW    [9:0] ``CA_G2_INIT``, [28:16] ``L5_XB_INIT``           0x0000_03FF
0x06     ``TEST``        RW    [7:0] ``ACCEPT_TH`` (signed), [15:8]                   0x0224_E064
                               ``DISMISS_TH`` (signed), [19:16] ``L5_PASSES``
                               (0 to 11), [22:20] ``PSUM_SHIFT_L1``, [26:24]
                               ``PSUM_SHIFT_L5``
0x07     ``CAPTURE``     RW    [9:0] ``CAP_WORDS`` (64 to 512, a multiple of 16),     0x0800_0200
                               [23:16] ``L5_START_DELAY``, [31:24] ``MAX_DWELLS``
0x08     ``L5``          RW    [14:0] ``L5_PHASE_ADJ`` (0 to 20,459),                 0x0001_0000
                               [16] ``L5_ENABLE``
=======  ==============  ====  =====================================================  ===========

The reset ``ACCEPT_TH`` of 100 lies above the largest L1 increment, so no cell
is accepted on the evidence of one dwell. Values outside a field's range are taken as follows: ``WIN_START`` modulo
2,046, ``WIN_LEN`` of 0 or above 1,024 as 1,024, ``L5_PASSES`` above 11 as 11,
``CAP_WORDS`` rounded down to a multiple of 16 and limited to 64 to 512,
``L5_PHASE_ADJ`` modulo 20,460, and ``MAX_DWELLS`` of 0 as 1. A read returns
each field as taken, with unused bits 0.

Capture and core status
-----------------------

These registers are copies taken in their own domains and refreshed in the ring
domain at least once every 32 ``ring_clk`` cycles while the source clock runs.
While a source clock is stopped, its registers keep their last copy.

=======  =====================  ============================================================
addr     name                   bits
=======  =====================  ============================================================
0x10     ``L1_CAPTURE``         [7:0] captures completed since the L1 reset (mod 256),
                                [8] last capture flagged, [9] a capture waits for the core,
                                [25:16] words in the last capture
0x11     ``L1_CHECKSUM``        checksum of the last capture
0x12     ``L1_EPOCH``           [23:0] epoch of the last capture (mod 2^24)
0x13     ``L1_MONITOR``         [15:0] set magnitude bits of I and Q in the last complete
                                block of 16,368 taken samples, blocks counted from the
                                L1 reset, [23:16] stops since the L1 reset (mod 256),
                                each counted when ``stop_l1_ack`` rises
0x14     ``L5_CAPTURE``         as 0x10, for L5, with the word count in [26:16]
0x15     ``L5_CHECKSUM``        checksum of the last L5 capture
0x16     ``L5_START``           [23:0] index of the last capture's first sample (mod 2^24)
0x17     ``L5_MONITOR``         [15:0] set magnitude bits in the last complete block of
                                20,460 taken samples, blocks counted from the L5 reset,
                                [23:16] stops since the L5 reset, each counted when
                                ``stop_l5_ack`` rises, [24] L5 stopped
0x20     ``CORE_STATE``         [0] busy, [1] list mode, [7:4] sequencer state,
                                [15:8] dwell number, [25:16] list length
0x21     ``CORE_CAPTURES``      [7:0] L1 captures used, [15:8] captures released unread,
                                [23:16] flagged captures, [31:24] L5 evidence skipped
0x22     ``CORE_L1_READ``       [9:0] words read in the last L1 pass,
                                [31:16] bits [15:0] of that capture's epoch
0x23     ``CORE_L1_CHECKSUM``   checksum of the words read in the last L1 pass
0x24     ``CORE_L5_READ``       [10:0] words read in the last L5 pass,
                                [31:16] bits [15:0] of that capture's first sample
0x25     ``CORE_L5_CHECKSUM``   checksum of the words read in the last L5 pass
0x26     ``CORE_CYCLES``        [15:0] cycles between the starts of the last two L1
                                passes of one dwell, [31:16] cycles of the last
                                compaction
0x27     ``CORE_REPORTS``       [15:0] reports transferred, [31:16] accepts deferred
                                for a full queue
0x28     ``CORE_PASSES``        [15:0] L1 passes, [31:16] L5 passes
=======  =====================  ============================================================

``CORE_CAPTURES``, ``CORE_REPORTS`` and ``CORE_PASSES`` count from the last
start, which clears them, and each count stops at its largest value. An L5
capture kept for a later dwell is counted in ``CORE_CAPTURES[15:8]`` only
if it is finally released unread. ``CORE_CAPTURES[31:24]`` counts each dwell
that skipped its L5 evidence, for any of the reasons under Requests that meet.

Stop handshake
==============

Each functional clock can be stopped by the chip clock controller. The request
and acknowledge of a domain are synchronous to its own clock.

1. The controller raises ``stop_X_req`` and keeps the clock running.
2. The domain raises ``stop_X_ack`` at a safe point: the core and ring within
   two cycles, L1 once the last sample of the current word of a capture is
   taken (at most 34 cycles), L5 likewise (at most 18 cycles). That word is
   written at the next rising edge, after the restart if the clock stops at
   once. From the cycle in which the acknowledge is high the domain takes no
   sample and no ring byte.
3. The controller may then stop the clock for any time, and restarts it. It
   may stop and restart it again, any number of times, while the request
   stays high.
4. The controller lowers ``stop_X_req``. The domain lowers ``stop_X_ack`` at the
   second rising edge after it sees the request low, and takes data again in
   that same cycle, within four of its own cycles of the restart.

A domain holds all of its state while stopped. After an acquisition ends,
``core_clk`` must keep running until ``BUSY`` reads low, because the last status
copies reach the ring domain only then (about 12 ``ring_clk`` cycles). A capture during which its own
domain stopped is flagged: it is replayed in full, so no word is lost, but it
makes no test update. An L5 capture is flagged as well when ``l5_clk`` stopped
between its boundary sample and its first sample, because the stop moves its
start away from the boundary. The L1 and L5 stop counts record front-end stops, because
the code phase of every satellite moves by the length of the stop. While the L5
domain is stopped the core skips L5 evidence that has no complete capture.
It does the same while the core side of the L5 capture link is down, which is
the case while the L5 domain is in reset, while it has not left reset because
``l5_clk`` has not run since its reset, and until the link has come up again
after an L5 reset. Such a domain raises no acknowledge, so in release 1.0 a
list dwell with L5 evidence waited for as long as the domain stayed so.

Otherwise a dwell that waits for its L5 capture waits until a capture that it
can replay completes, or until the time limit under Pairing of L1 and L5
captures runs out. A stop of ``l1_clk`` therefore never holds the last dwell,
or ``BUSY``, up. ``ABORT`` ends the wait as well.

Resets
======

Each domain has its own active-low reset. Assertion is asynchronous and release
is synchronized to the domain's own clock. The core acts from the fifth rising
edge of ``core_clk`` after ``core_rst_n`` rises, and the ring domain from the
third rising edge of ``ring_clk``, as the L1 and L5 domains do (see Samples).
Every reset must be held low for at least 125 ns, two periods of the slowest
functional clock. A reset of a domain
clears all of its own state and the state of every crossing it shares, on both
sides: each other domain receives the reset through its own synchronizer, uses
it as a synchronous clear of its side, and keeps its side idle until the
crossing has been cleared on both sides. That synchronizer takes the assertion
asynchronously and holds it until its own clock has run, so a domain whose
clock is stopped still sees a reset of any length once its clock runs again.
For example, an L1 reset during a ``core_clk`` stop in the middle of an
acquisition ends the acquisition with ``L1_RESET_ABORT`` after the restart. A
transfer sent after both sides are clear is never lost: a receiver starts from
the cleared value 0, not from the first level it sees. Only the L1 epoch code seen by the L5 domain is taken as a
reference after release, by the rule under Millisecond boundaries.

An L1 reset clears the epoch code at once, so several bits can change together
and the L5 domain can sample a code that was never sent. The L5 domain receives
the L1 reset through its own synchronizer, whose output closes the compare one
register stage before the cleared code reaches it, and sees no boundary until
three samples after that reset has ended. This holds while the reset reaches
that synchronizer less than one L5 period after the first cleared code bit
reaches its own first stage, and the constraints bound the reset path to that
synchronizer to 24 ns, half an L5 period.

=================  =================================================================
reset              effect
=================  =================================================================
``core_rst_n``     ends any acquisition (``BUSY`` falls, no status bit is set),
                   clears the core status, the report queue and the list, and
                   releases both capture buffers; the L1 and L5 domains drop a
                   capture in progress or waiting and capture again at the next
                   boundary once armed; a START or ABORT that the ring node
                   takes after ``core_rst_n`` falls is kept and reaches the core
                   when it leaves reset, so such a START runs an acquisition,
                   and such an ABORT finds the core idle and is dropped with
                   ``ABORT_DROPPED``
``l1_rst_n``       clears the L1 domain, its epoch count and its status;
                   an acquisition in progress ends as after an ``ABORT``, with
                   ``L1_RESET_ABORT``, because the epochs restart; the L1
                   domain counts 512-word epochs until the next start, also
                   when its link comes up while the core still drains
``l5_rst_n``       clears the L5 domain and its status; the core gives up a waiting
                   L5 capture, and the next one waits for a new millisecond
                   boundary; the current dwell, also one still waiting for its
                   L1 capture, skips its L5 evidence unless its L5 passes have
                   begun; a dwell in its L5 passes finishes the pass
                   that is running, whose test counts like the earlier ones, and
                   runs no further L5 pass; the core keeps the L5 buffers until
                   that pass ends, so the L5 domain writes none of them
                   meanwhile; the dwell counts in ``CORE_CAPTURES[31:24]`` if any
                   of its L5 passes was left out; below 512 words, a reset
                   before the current dwell has released ``u_l1_buf`` keeps the
                   L5 domain unarmed until that release, so that its next
                   capture begins at the
                   boundary of the next L1 capture and every later dwell pairs
                   its captures as before the reset
``ring_rst_n``     clears the ring node, the configuration and the sticky status
                   bits; a start or abort that the core has not taken when
                   the reset reaches the core link is dropped without a
                   status bit, and one that it has taken is acted on, which
                   ``BUSY`` after the reset shows; an acquisition in progress
                   continues with the configuration it latched
=================  =================================================================

After a ring reset ``BUSY`` shows the core's state from the first frame. Until
the link to the core is up again it reads set while an acquisition is in
progress, also while ``core_clk`` is stopped, so a ``START`` then is dropped
with ``START_DROPPED``, and an ``ABORT`` is sent to the core, which takes or
drops it once ``core_clk`` runs. The core copies (``STATUS`` [25:7] and 0x20 to
0x28) read 0 until the first copy after the reset arrives, at the seventh
rising edge of ``ring_clk`` after ``ring_rst_n`` rises while ``core_clk`` runs.
A read in the first frame after a ring reset therefore finds them 0, and while
``core_clk`` is stopped they can read 0 until it runs again. An end that the
core makes after a ring reset has reached its link sets its status bit once the
link is up. If ``BUSY`` already reads low then, the bit is set without ``BUSY``
rising again. If a START was written while the link was down, every end that
arrives as the link comes up was made before that START and sets no status
bit, since the START has cleared them.

No port accepts a transfer while the logic behind it is in reset: no sample is
taken, no ring byte is taken and ``rpt_valid`` is low. A request made while the
receiving domain is still in reset, for example a start while the core is held
in reset with its clock stopped, takes effect when that domain leaves reset.

Requests that meet
==================

=========================================  ===================================================
case                                       outcome
=========================================  ===================================================
configuration write while busy             dropped, ``CFG_DROPPED`` set
start while busy                           dropped, ``START_DROPPED`` set
abort while idle                           dropped, ``ABORT_DROPPED`` set
abort while an earlier abort is not yet    dropped, ``ABORT_DROPPED`` set; the earlier one
answered by the core                       ends the acquisition with ``ABORTED``
abort during compaction                    compaction stops, the acquisition ends
start and abort in one write               abort
two reads or writes in consecutive frames  served in order, each in its own frame
full report queue                          cell stays undecided, deferral counted
capture complete while the core replays    held until the core releases the buffer
the previous one
boundary while the buffer is in use        no capture; the next free boundary is used
list at 512 entries                        complete list; at 513 or more the dwell stays
                                           a full-window dwell
update of a decided cell                   ignored; the cell keeps ``0x80``
L5 off during a capture, or between its    the capture is flagged when it completes after
boundary sample and its first sample       the restart; the dwell skips L5 evidence if it
                                           needs the capture while L5 is stopped
older L5 capture than the dwell's L1       released unread (``CORE_CAPTURES[15:8]``); a
capture                                    dwell that finds it while waiting for its L5
                                           capture skips L5 evidence
                                           (``CORE_CAPTURES[31:24]``)
newer L5 capture than the dwell's L1       kept for a later dwell. A dwell that finds it
capture                                    while waiting for its L5 capture skips L5
                                           evidence (``CORE_CAPTURES[31:24]``).
step of the L1 epoch code sampled by the   no boundary, so the L5 capture waits for the
L5 synchronizers during an ``l5_clk``      next step; a step sampled one edge later is a
stop or at the edge of the first sample    boundary
taken after it
end or abort while a capture is being      ``BUSY`` falls without waiting for it; the
written                                    capture is given back unread when it completes,
                                           or dropped by the next start
list dwell with L5 evidence while the L5   the dwell skips L5 evidence
domain is in reset or has not run since    (``CORE_CAPTURES[31:24]``)
its reset
=========================================  ===================================================
