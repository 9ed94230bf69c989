=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the same terms. Each row below is
a fault they showed with a concrete case, the fix now in the specification, and
the bench run or flow step that covers it. Runs are the ``+test=`` names of the
top-level bench (see the verification plan). A third table holds a fault that
the bench found after RTL freeze, in the same form, and the next two hold the
reviews of its fix and of release 1.1, which also had the interface
specification. The last holds the faults found after release 1.1.

First review
============

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix                                                  covered by
====  =====================================================  ========  ===================================================  ======================================
R1    A core reset cleared only the core's side of the       high      A reset of either domain clears both sides of the    ``reset_each``, ``reset_cross``:
      L1 crossing, so the core took the half-written                   crossing; each side waits until both are clear       resets in mid-capture, mid-replay and
      ``u_l1_buf`` as full and replayed it.                            before using it again.                               in each cycle of a crossing, with word
                                                                                                                            counts and checksums checked
R2    The restart test could not see a sample word or a      high      Capture and window length are registers; each        ``restart``
      report within 50,000 core cycles.                                capture keeps word counts and checksums on both
                                                                       sides, readable over the ring.
R3    Per-region reset release flops sat on scan chains,     high      ``scan_mode`` forces every release stage inactive,   scan shift simulation through every
      so shifting reset a whole region.                                and the stage flops are kept off the chains.         chain (alternating ones and zeros)
R4    The first pass had no noise estimate.                  medium    Every pass is normalized by its own first sweep.     ``workload`` (satellite in the first
                                                                                                                            pass), ``noise``
R5    A front-end stop during a capture spliced the          medium    Such a capture is flagged, replayed in full and      ``restart``
      millisecond and fed misaligned evidence.                         makes no test update; stops are counted.
R6    The L5 NCO word ignored the five times higher L5       high      The L5 word is the L1 word times 23/154.             ``workload`` (nonzero Doppler centre,
      sample rate.                                                                                                          L5 evidence against the model)
R7    The largest of ten L5 powers pushed every listed       high      A separate L5 table with a negative mean under        ``noise`` (L5 on, no accept)
      noise phase toward accept.                                       noise.
R8    The first dwell could replay a millisecond captured    high      Capture runs only while armed, and a capture of an   ``stale``
      long before the start.                                           older arming generation is released unread.
R9    The L5 pass needed 30 lanes at any ``LANES``, the L1   high      floor(``LANES``/10) phases an L5 pass, L1 passes     ``workload``; a build at ``LANES`` = 24
      window was misread and a full list needed 1.8                    within the replay window, L5 passes limited per      elaborated and simulated once
      million cycles of L5 passes.                                     dwell.
R10   The nearest L5 bin loses up to 16.5 dB between bins.   medium    The larger of the two L5 bins around the scaled      ``list`` (satellite between bins)
                                                                       Doppler.
R11   ``scan_clk`` over all four trees could not meet        high      Every functional tree at most 2.4 ns from its mux    clock-tree script, insertion and skew
      2.7 ns with a 3.4 mm core branch.                                and within 0.5 ns of the others; clock pins below    by clock including ``scan_clk`` in
                                                                       the corner region.                                   shift
R12   Stop controllers at the east edge stretched the        medium    Stop controllers sit in their own domains'           as R11
      slow clock trees across the die.                                 regions; only their port wires run east.
R13   The back-end leg could not hold ``u_psum_buf`` and     medium    ``u_psum_buf`` moves to the corner.                  floorplan, and the floorplan check in
      four LLR banks with halos.                                                                                            CI
R14   The level monitors had no path to the ring while       medium    L1-to-ring and L5-to-ring qualified crossings.       ``ring`` (monitors read with
      ``core_clk`` is stopped.                                                                                              ``core_clk`` stopped)
R15   The L5 secondary code changes sign inside about half   medium    The L5 DFT is swept with and without the partial     ``workload`` (sign change inside the
      of the captures.                                                 sums after each lane's epoch negated.                L5 capture)
R16   Sizing ``LANES`` on synthesis alone missed the placed  medium    ``LANES`` is set from the first placement's count.   first placement's cell count, in the
      cell count.                                                                                                           run records
====  =====================================================  ========  ===================================================  ======================================

Second review
=============

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix                                                  covered by
====  =====================================================  ========  ===================================================  ======================================
S1    After an ``l5_clk`` restart the synchronized           high      The L5 domain takes the synchronized level as a new  ``l5off``
      millisecond level could differ from the last one                 reference after every restart and every L1 or L5
      seen, and a capture started 0.4 ms off a boundary.               reset, and starts only at the next change.
S2    One L5 buffer could not serve 16 L5 passes in every    high      L5 passes are limited to 11 a dwell, and a dwell     ``workload`` (capture schedule checked
      dwell, since capture and passes need 284,800 of                  without L5 passes releases a waiting L5 capture,     by L1_EPOCH and L5_START)
      240,000 cycles.                                                  so L5 is captured in one millisecond and replayed
                                                                       in the next.
S3    A start written while the core was held in reset       high      Receivers start from the cleared value 0; only the   ``reset_cross`` (core reset with the
      with its clock stopped was taken as the reference                millisecond level uses a first-level reference.      clock stopped, then START)
      level and lost, and the ring side hung.
S4    A reset of one domain asynchronously cleared flops     high      The live domain receives the foreign reset through   ``reset_cross``; crossings check on the
      that running logic of another domain sampled.                    ``reset_sync`` and ``sync_2ff`` and uses it only as  netlist
                                                                       a synchronous clear.
S5    After an L1 reset the acquisition continued with       medium    An L1 reset during an acquisition aborts it with     ``reset_each`` 
      evidence from another code-phase origin.                         ``L1_RESET_ABORT``.
S6    Window lengths had to be multiples of ``LANES``, so    high      Any window length up to 1,024; lanes beyond the      ``window`` (1,000 phases at 32 lanes)
      at 26 lanes 1,014 phases were searched, or 1,040                 window are left out of the noise estimate, the
      with phases beyond 10 bits.                                      test, the list and the L5 selection.
====  =====================================================  ========  ===================================================  ======================================

Found by the bench after RTL freeze
===================================

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix                                                  covered by
====  =====================================================  ========  ===================================================  ======================================
B1    A dwell without L5 passes released only a complete     medium    The L1 millisecond level becomes a two-bit Gray      L5 pairing check in every run that
      L5 capture. A one-pass dwell 0 on 64-word captures               count, each capture carries the epoch of its         replays L5; ``l5off`` failed it three
      with ``L5_START_DELAY`` 200 ended before the L5                  boundary modulo 4, and the core gives back unread    times on the frozen RTL and passes
      capture of boundary 1 was complete, so dwell 1                   every L5 capture that does not pair. A dwell whose   now
      replayed it beside its L1 capture of epoch 3, two                L1 capture is epoch E takes only boundary E or E+1.
      epochs older and across an interval in which an
      ``l1_clk`` stop flags neither capture.
====  =====================================================  ========  ===================================================  ======================================

The fix changes the crossing from L1 to L5 and the capture rules of the
sequencer, so it was reviewed in the same way: a reviewer who had no part in
it got the requirements, the plan and the interface specification, and
worked cases through the pairing rule. The faults found are below. None of
them was fixed in release 1.0, because each fix changes the RTL again after the
release run had started. Release 1.1 takes them up, and the fix column says
what it does.

Review of the pairing fix
=========================

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix in release 1.1                                   covered by
====  =====================================================  ========  ===================================================  ======================================
P1    A capture of boundary E+2 is given back by dwell E.    high      Fixed by the 1.1 patch. The full epoch is compared   1.1 bench cases for P1 to P4
      With 512-word captures and L5 back on 0.1 ms into                exactly, and a capture of lag 2 or more makes dwell  (verification plan, section on the
      dwell 8's passes, capture 10 is given back, L5 next              E skip its L5 evidence but stays for the next        1.1 cases)
      captures 12, dwell 10 meets 12 and skips, and so on:             dwell, which pairs it.
      no later dwell gets L5 evidence. A ``core_clk`` stop
      of over about 43 us during 11 L5 passes, or 64-word
      captures with 11 L5 passes and ``L5_START_DELAY``
      200, lead to the same.
P2    An ``l5_clk`` stop between the boundary and the first  medium    Already held in 1.0: a gap while a capture waits     1.1 bench cases for P1 to P4
      captured sample delays the capture by the stop and               out ``L5_START_DELAY`` flags it, as a stop inside a  (verification plan, section on the
      leaves it unflagged, so its lanes sit off the                    capture does. 1.1 states the rule in the interface   1.1 cases)
      planned phases.                                                  specification.
P3    After an L5 reset the reference can be the cleared     medium    Held in 1.0 by margin only, because the link to the  1.1 bench cases for P1 to P4
      count 00, so the first count seen (11 in epoch 6)                core came up two L5 edges after the cleared          (verification plan, section on the
      starts a capture in mid-epoch.                                   reference was compared. The fill gate of 1.1 takes   1.1 cases)
                                                                       the reference from codes sampled after the reset.
P4    The modulo-4 compare relies on no capture waiting      medium    Fixed by the 1.1 patch: a 24-bit Gray count,         1.1 bench cases for P1 to P4
      more than about two epochs, but ``core_clk`` may                 compared exactly while a capture waits less than     (verification plan, section on the
      stop for longer: a capture of E+4 then pairs with                2^23 epochs (E9).                                    1.1 cases)
      dwell E.
P5    The edge at which the L5 side sees a boundary varies   low       Text in 1.1: the interface specification gives the   not covered, open
      by one L5 edge with the clock phases, and by one                 window, with the spread of the code paths (E5).
      more with metastability, so the start delay is not
      exact to the sample.
P6    An L1 reset clears the count asynchronously and can    low       Closed by the fill gate of 1.1, which keeps the      ``reset_each`` (L1 resets in a capture
      show a code two steps away to the L5 side.                       compare shut from the L1 reset until three samples   and in a replay); a late reset is not
                                                                       after it ends, as long as the reset reaches the L5   covered, open (E3)
                                                                       domain within one L5 period of the code (E3).
====  =====================================================  ========  ===================================================  ======================================

The reviewer also worked through cases that hold: normal Gray steps are at
least 124 us apart, consecutive dwells never overlap modulo 4, an
``l1_clk`` stop inside a capture flags it, and a capture made after the
acquisition ends is given back at the next start.

Review of release 1.1
=====================

Release 1.1 changes the epoch crossing, the capture description and the
pairing rule again, so it was reviewed the same way: a reviewer who had no
part in the change got the requirements, the plan and the interface
specification of 1.1, and worked cases through them. Each finding was then
checked against the RTL of 1.1, with a short simulation where that was cheap.
Four are faults of the design (E1, E3, E6 and E8), and all four were in
release 1.0 already. The others were wrong or unclear text, which the plan and
the interface specification now correct. The 1.1 patch fixes E1, the RTL now
fixes E6 and E8 and the constraints E3, as the fix column says.

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix                                                  covered by
====  =====================================================  ========  ===================================================  ======================================
E1    A list dwell waits for an L5 capture while the L5      high      Fixed by the 1.1 patch. The sequencer also skips     1.1 bench case E1 in ``reset_each``
      domain is in reset or has never left it, because                 when the core side of the L5 link is down, at no     (verification plan, section on the
      such a domain raises no stop acknowledge. With the               flop and a few gates.                                1.1 cases), with ``l5_rst_n`` held
      reset configuration (L5 on, four passes) and                                                                          low and then with ``l5_clk`` stopped
      ``l5_clk`` not started since power-up, dwell 1                                                                        since the L5 reset
      never ends. The same holds while ``l5_rst_n`` is
      held low, and after an L5 reset during a stop.
E2    The specification let ``BUSY`` wait for a capture      low       Text only: ``BUSY`` does not wait, and such a        not covered, open
      that is still being written, so that a stop of its               capture is given back unread when it completes, or
      clock would hold ``BUSY`` high after the end or an               dropped by the next start (interface
      abort. The RTL never waited.                                     specification, Registers).
E3    (a) An L1 reset during a ``core_clk`` stop seemed to   low       (a) Text only. (b) Bounded: ``set_max_delay`` of 24  (a) ``reset_each``; (b) the sign-off
      go unseen, but the core's synchronizer holds it, and             ns from ``l1_rst_n`` to the L5 domain's copy of      timing report of that path
      the acquisition ends with ``L1_RESET_ABORT`` after               that reset (constraints, partner resets).
      the restart. (b) The L5 domain's gate after an L1
      reset holds only while the reset arrives within one
      L5 period of the cleared code, which the constraints
      do not bound. A capture started from the cleared
      code is given back unread.
E4    The interface specification said that a step in the    low       Text only: a step sampled at the first sample taken  not covered, open
      first three samples after a stop starts no capture,              or earlier is lost, one sampled one edge later
      while its own rule makes a step sampled at the                   counts, and the synchronizers run while the
      second sample taken a boundary.                                  acknowledge is high.
E5    Each step changes a different code bit, and each of    low       Text only: the window with that spread, and a start  not covered, open (no timing report
      the 24 paths is bounded only by the maximum delay of             exact to within three L5 samples (interface          of the 24 code paths)
      48.876 ns, so the boundary window widens by the                  specification, Millisecond boundaries).
      spread between the paths, to 98 to 196 ns.
E6    A dwell of epoch E waits for an L5 capture after       low       Fixed. A dwell skips its L5 evidence when no         ``l5off``, E6 case (``l1_clk`` stopped
      boundary E+1 has passed without one, for example                 capture that pairs has come 256N + 2,048 core        before step E+2)
      when the previous dwell's L5 passes held the buffer              cycles after it took its L1 capture, by which time
      over E and E+1. A stop of ``l1_clk`` before step E+2             a capture of E+1 that began is complete (18
      then keeps the last dwell, and ``BUSY``, up for as               flops). The proposed 64-cycle window left the
      long as the stop lasts.                                          wait open when a release or an L5 restart fell
                                                                       inside it (interface specification, Pairing of L1
                                                                       and L5 captures).
E7    An L5 reset during the L5 passes of a dwell had no     low       Text only: the running pass finishes on its intact   not covered, open
      stated outcome.                                                  buffer and its test counts, the rest are left out,
                                                                       and the L5 domain cannot write the buffers until
                                                                       the pass ends (interface specification, Resets).
E8    Below 512 words a capture of lag 1 is replayed at the  low       Fixed as proposed. Lag 1 pairs only at 512 words.    ``evidence``, 64-word pairing (poller
      phases planned for boundary E, 40N - 20 half-chips               Below that, the capture is given back unread and     pairing check in every run)
      off, so its L5 increments are those of noise. With               the dwell skips its L5 evidence at once, at no
      64-word captures, 11 L5 passes and                               flop (block plan, Pairing with the L1 capture).
      ``L5_START_DELAY`` 200, four of the nine pairs in 14
      dwells had lag 1.
E9    The limit of 2^23 epochs was given at 512 words only.  low       Text only: the limit at both lengths and what        not covered, open
      At 64 words it is 17.4 minutes, and beyond it an                 happens beyond it (interface specification, Pairing
      older capture looks newer and holds the L5 buffer                of L1 and L5 captures).
      for the rest of the acquisition.
E10   The plan put the patch on the frozen RTL of 614baba,   low       Text only: the base is release 1.0, 614baba with     the patch applied to a clean checkout
      but the patch needs the pairing fix of 9c1516f, and              9c1516f, whose synthesis has 9,408 flops, and the    of 9c1516f, and the flow's synthesis
      its flop counts did not add up against run 16                    patch adds 208 (block plan, RTL freeze).             of the patched RTL (9,616 flops)
      (9,395).
====  =====================================================  ========  ===================================================  ======================================

Found by port-level simulation after release 1.1
================================================

Simulations of the main line at 24 and 32 lanes, driven only through the ports,
found D1 to D5 in the RTL of 341a4b6 and its constraints, D14 and D15 in the
RTL of 0cd0edd, and D19 in the RTL of release 1.2 (42e7d02). D6, D7 and D16
were found by reasoning about a fix, and D8 to D13, D17 and D18 by reviews of
the fixes on the same terms as the plan's, with the interface specification.
Every fault is mended. Each fix has a bench check that fails on the RTL before
it and passes after it, except D5, whose order no zero-delay simulation can
reverse, so its cover is the timing report.

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix                                                  covered by
====  =====================================================  ========  ===================================================  ======================================
D1    An acquisition ends and the next START is written      high      The capture side arms again when its synchronized    ``stale``: end and START inside one
      inside one stop of ``l1_clk``. The L1 domain never               copy of the core's arm generation differs from its   ``l1_clk`` stop, and inside one
      sees the arm level low, keeps its old generation,                own while armed (two flops a domain).                ``l5_clk`` stop
      and every later capture is given back unread, so
      ``BUSY`` stays high until an ``ABORT``. The same
      with ``l5_clk``.
D2    A capture that completes in the cycles around an       medium    Each capture carries the generation of the arming    ``stale``: START 200 ns before the last
      arming takes the new generation, and dwell 0                     under which it began (one flop a domain). An         sample, the same with ``core_clk``
      replays a millisecond that began before the START.               arming cuts the word write, so a capture in          stopped, and ``CAP_WORDS`` 64 after
      A capture left running by an ``ABORT`` and already               progress is dropped and never ends on a length that  an abort in a 128-word capture
      past a shorter new ``CAP_WORDS`` ends at once with a             is no ``CAP_WORDS``.
      partial count.
D3    At 30 lanes and more the second sweep of an L5 DFT     medium    The lanes load their epoch index when their pass     ``make lanes32``: a 32-lane copy, eight
      outlasts a 64-word pass, and the next pass's end                 has ended and the DFT before it has left the other   acquisitions, 4,224 cells against the
      replaces the epochs of lanes 20 to 29 before they                half of ``u_psum_buf`` (no flop).                    definition
      are read. Third-group increments use the wrong
      negation.
D4    The ring node takes or drops START and ABORT on its    medium    The core decides: the sequencer drops a START that   ``ring``: ABORT in steps of one ring
      own ``BUSY``, which lags the core at an end and is               finds it busy and an ABORT that finds it idle or     cycle around the end; ``reset_cross``:
      cleared by a ring reset. An ABORT in the last 15                 ending, and reports the drop back as a toggle that   START in the first frame after a ring
      ring cycles before ``BUSY`` falls ends as a plain                sets ``START_DROPPED`` or ``ABORT_DROPPED``.         reset with ``core_clk`` stopped
      ``DONE``, and a START after a ring reset during an               After a ring reset ``BUSY`` follows the core's
      acquisition is lost while ``STATUS`` reads idle.                 level from the first frame (14 flops).
D5    A reset of L1, L5 or the ring clears its side of a     medium    Pointers and event toggles cross through             sign-off timing report of the bounded
      core link at once. If the reset reaches the core's               ``sync_3ff``, one stage more than the partner-reset  paths (runs table)
      partner-reset synchronizer later than the cleared                clear, and ``ring_rst_n``, ``l1_rst_n`` and
      toggle reaches its synchronizer, which the 40 ns                 ``l5_rst_n`` are bounded to 6.0 ns at the core
      bound on ``ring_rst_n`` allows, the core sees a START            links' partner-reset synchronizers (block plan,
      or ABORT that nobody wrote, or a completed capture.              Clocking). 12 flops.
D6    START, ABORT and START inside one stop of a capture    low       Each START sends a new arming only once the capture  ``stale``: START, ABORT, START inside
      clock bring the one-bit arm generation back to its               side has returned the last one (generation bit back  one ``l1_clk`` stop and inside one
      old value, so the capture side keeps its old arming,             through sync_2ff), so the generation in force can    ``l5_clk`` stop, each with another
      its ``CAP_WORDS`` and a capture in progress.                     never match an older arming. A START that meets a    ``CAP_WORDS``
                                                                       stopped capture clock waits in the link (3 flops a
                                                                       domain).
D7    After ``l1_clk`` stops right after the capture of      low       Below 512 words, once a dwell can no longer take L5  ``l5off``: ``l1_clk`` stop request
      epoch E, the next dwell can take epoch E+1. An L5                evidence, a capture of lag 1 stays until the next    held from the last word of epoch E,
      capture of boundary E+1 that completes before that               dwell takes its L1 capture, which pairs it at lag 0  then a 30 us stop that lets the L5
      dwell takes its L1 capture is given back by the rule             or gives it back at lag -1 (no flop). At 512 words   capture of E+1 complete first
      of dwell E, though the next dwell could pair it at               the next capture pairs at lag 1, so it is released
      lag 0.                                                           as before.
D8    A core reset and one START inside one stop of a        high      The acknowledged arming of D6. A core reset clears   ``stale``: core reset and START with
      capture clock keep the old arming. The reset sets                the core's generation, and the link sends the next   another ``CAP_WORDS`` inside one
      the core's arm generation back to 0, and when the                arming only once it sees that generation returned,   ``l1_clk`` stop and inside one
      parity of the STARTs since equals the capture                    so the capture side takes the new ``CAP_WORDS``      ``l5_clk`` stop
      side's generation, neither a rising level nor a new              after the restart.
      generation arms it. After a first acquisition of
      64 words, a core reset and a START with 128 words
      during an ``l1_clk`` stop, every capture holds 64
      words, the core replays 128 from each and the
      acquisition ends with ``DONE``. The same with L5.
D9    Two ABORTs written while ``core_clk`` is stopped, or   high      The ring node drops an ABORT with ``ABORT_DROPPED``  ``reset_cross``: one, two and three
      while the link to the core is down, flip the abort               while an earlier one waits for its answer, and       ABORTs inside one ``core_clk`` stop,
      toggle twice, so the core sees none. The ring node               sends no toggle (no flop).                           and two with the link down after a
      waits for the answer to the first and holds                                                                           ring reset
      ``BUSY`` set after the acquisition ends, until a
      further ABORT or a reset. Three ABORTs give
      ``ABORTED`` alone, with no ``ABORT_DROPPED``.
D10   After a ring reset during an acquisition, ``BUSY``     medium    The busy level takes two stages more than the end    ``make ring-node-end``: the ring node
      rests on the synchronized busy level, which falls                toggles, so an end toggle seen one sample late is    alone, end toggle 0 and 1 ``ring_clk``
      in the same ring cycle as the end toggle arrives.                still seen before the level falls (1 flop).          samples behind the busy level, STATUS
      The two paths are bounded but not matched, so the                                                                     reads and STARTs swept over the end
      level can be seen a cycle before the end. ``BUSY``
      then reads 0 for one cycle with no ``DONE``, and a
      START written in that cycle is taken.
D11   START, ABORT and START inside one ``l1_clk`` stop      medium    The generation is two bits in Gray steps, and a      ``stale``: the same sequence with 128
      while a capture of the running acquisition is in                 capture in progress is cut at every change of it,    and 64 words; on c523176 dwell 0 reads
      progress, then ``core_clk`` stopped before ``l1_clk``            whatever the level (9 flops a domain). Only one      epoch 18 of the older arming
      restarts. The L1 domain follows the generation of                arming can be sent before the core sees a capture
      the first START without cutting the capture, the                 that completed under an older one, so no alias is
      core sees that generation back before the capture's              left.
      pointer and sends the next, which has the parity of
      the capture's own, so dwell 0 replays the older,
      flagged capture of 128 words instead of one of 64.
D12   An L1 reset during an acquisition, while the core      low       Both arm levels fall as soon as the acquisition      ``reset_each``: L1 reset 1 to 2.5 us
      drains for longer than the L1 link takes to come up              stops (busy and not stopping), so no domain takes    after a START, next START 500 to 900
      again (during the cell store clear, or in an L1                  an arming during the drain (no flop).                us later reads epoch 1 or 2
      pass). The arm level is still high at the link-up, so
      the L1 domain takes the arming of the acquisition
      that the reset ends and counts its 64-word epochs,
      where the block plan gives 512-word epochs until a
      start. The next acquisition reads L1 epoch 6 or 7
      instead of 1 or 2.
D13   An L5 reset in the middle of an acquisition with L5    medium    Below 512 words, after an L5 reset before the dwell  ``reset_each``: L5 reset at three
      evidence on 64-word captures. The first capture after            has released ``u_l1_buf``, or after a capture is     random moments in dwell 4 of 12 on
      the reset begins one boundary after the dwell's L1               given back at lag -1 or lag 1, the sequencer holds   64-word captures, every later dwell
      epoch, and a 64-word L5 capture keeps the buffer busy            the L5 arm level low until the next release of       runs its L5 pass; L5 reset while dwell
      at the next boundary, so the domain captures every               ``u_l1_buf``. Every dwell that has not released it   0 waits for its L1 capture, no L5
      second boundary. Below 512 words each such capture is            by then skips its L5 evidence, and both domains      capture before the release
      given back at lag 1, so no later dwell runs an L5                start at the same boundary (1 flop). An L5 reset
      pass, where only the dwell in progress should skip.              before the L1 capture has begun is held in the same
                                                                       way, so the P3 case of ``reset_each`` moved to the
                                                                       L5 wait of a dwell.
D14   A STATUS read in the first frame after a ring reset    medium    The ring node's busy synchronizer is cleared by the  ``ring``: two STATUS reads from the
      during an acquisition reads 0, so ``BUSY`` shows idle            core reset through its own ``reset_sync``, not by    first frame after four ring resets in
      while the acquisition goes on. The ring reset cleared            the ring reset, so it holds the core's level         dwell 0, three with ``core_clk``
      the ring node's copy of the core's busy level, which             through a ring reset (2 flops).                      running and one with it stopped
      is valid only from the next sample.
D15   A ring reset inside a ``core_clk`` stop, and an end    medium    At the late-seen clear the link restarts its end     ``ring``: ``core_clk`` stop requested
      at one of the first two edges after the restart. The             and drop toggles with the events of the two edges    at each core cycle around the end of a
      core's ring link sees the reset two edges after the              before it and of the clearing edge, instead of 0     one-pass acquisition, ring reset
      restart and clears its end toggles then, after the               (10 flops).                                          inside the stop
      end has flipped one, while the busy level falls with
      it. ``STATUS`` then reads ``BUSY`` low with no
      ``DONE``.
D16   With the fix of D15 and ``core_clk`` running, an end   low       An end that arrives while the ring node shows idle   ``ring``: ring reset swept in steps of
      made just after a ring reset reaches the core arrives            sets its status bit at once, without ``BUSY`` (no    one core cycle over the end of a
      at the ring node once the link is up, after ``BUSY``             flop).                                               one-pass acquisition, ``STATUS`` read
      has read low from the first frame. The node took it                                                                   in every frame after it
      as the end of an acquisition that it showed busy, so
      ``BUSY`` rose again for two status copies and then
      fell with ``DONE``.
D17   With the fix of D7, 512-word captures in the rhythm    low       The keep of a lag-1 capture after the dwell, and     ``evidence``: ``l5_clk`` stopped for
      in which each dwell pairs the capture of the boundary            the L5 rejoin, apply below 512 words only, where a   20 us in the L5 wait of a dwell on
      after its L1 epoch, and ``l5_clk`` stopped while a               capture of lag 1 does not pair (no flop).            512-word captures, exactly one skip
      dwell waits for its L5 capture. The flagged capture                                                                   and the next dwell's 11 L5 passes
      of E+1 was kept after the dwell, the next dwell gave
      it back at lag -1 and skipped as well, so two dwells
      lost their L5 evidence where one should.
D18   A ring reset and an L1 reset together during an        medium    The ring node marks a START taken while the link is  ``ring``: the review's case, STATUS
      acquisition. The core ends it with ``L1_RESET_ABORT``            down. Every end that the first linked cycle brings   while the new acquisition runs and
      while the ring is still in reset, and ``core_clk`` is            in was made before that START reached the core, so   after its ABORT
      stopped before the link is up again. A START written             it sets no status bit and leaves ``BUSY`` as the
      in the first frame after the ring reset is taken,                START set it (1 flop).
      since ``BUSY`` reads the core idle, and when the link
      comes up the ring node takes the earlier end as the
      end of that START's acquisition. ``STATUS`` then
      reads ``BUSY`` and ``L1_RESET_ABORT`` while the new
      acquisition runs, and ``ABORTED`` with
      ``L1_RESET_ABORT`` after an ABORT. By reasoning, the
      RTL of 0cd0edd does the same.
D19   A START, CLEAR or ABORT that takes effect in the       medium    At the clearing edge the ring node ends the core's   ``reset_cross``: START, CLEAR and
      first three ring cycles after ``core_rst_n`` falls,              acquisition as before, but restarts its start and    ABORT taking effect at each ring edge
      with the core idle after a DONE. The ring node sees              abort toggles, ``BUSY`` and the abort wait with the  from three before to eight after
      the core reset through its synchronizer two edges                requests taken at the two edges before it and at     ``core_rst_n`` falls, with the core
      late and, at the third edge, zeroed its request                  that edge, whose CONTROL write is handled as in any  idle and with an acquisition running
      toggles and ``BUSY`` and skipped that edge's CONTROL             other cycle. They reach the core when its link is
      write. A START at the first or second edge was taken             up again, as D15 does for the core's end toggles (4
      and then erased, so no acquisition ran and ``STATUS``            flops).
      read 00000000. At the third edge a START was neither
      taken nor dropped, a CLEAR left ``DONE`` set and an
      ABORT set no ``ABORT_DROPPED``.
====  =====================================================  ========  ===================================================  ======================================
