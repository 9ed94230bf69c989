=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the same terms. Each row below is
a fault they showed with a concrete case, the fix now in the specification, and
the bench run or flow step that covers it. Runs are the ``+test=`` names of the
top-level bench (see the verification plan). The last table holds a fault that
the bench found after RTL freeze, in the same form.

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
them is fixed, because each fix changes the RTL again after the release run
had started; they are open items of the design.

Review of the pairing fix
=========================

====  =====================================================  ========  ===================================================  ======================================
id    failing case                                           severity  fix proposed                                         covered by
====  =====================================================  ========  ===================================================  ======================================
P1    A capture of boundary E+2 is given back by dwell E.    high      Compare a wider count exactly (P4), so that a        not covered, open
      With 512-word captures and L5 back on 0.1 ms into                capture of E+2 or E+3 makes dwell E skip its L5
      dwell 8's passes, capture 10 is given back, L5 next              evidence but stays for the next dwell.
      captures 12, dwell 10 meets 12 and skips, and so on:
      no later dwell gets L5 evidence. A ``core_clk`` stop
      of over about 43 us during 11 L5 passes, or 64-word
      captures with 11 L5 passes and ``L5_START_DELAY``
      200, lead to the same.
P2    An ``l5_clk`` stop between the boundary and the first  medium    A stop before the first sample cancels the start or  not covered, open
      captured sample delays the capture by the stop and               flags the capture.
      leaves it unflagged, so its lanes sit off the
      planned phases.
P3    After an L5 reset the reference can be the cleared     medium    State, and check, that the reference is taken after  not covered, open
      count 00, so the first count seen (11 in epoch 6)                the synchronizers have filled.
      starts a capture in mid-epoch.
P4    The modulo-4 compare relies on no capture waiting      medium    Carry an 8-bit Gray count across and compare it      not covered, open
      more than about two epochs, but ``core_clk`` may                 exactly.
      stop for longer: a capture of E+4 then pairs with
      dwell E.
P5    The edge at which the L5 side sees a boundary varies   low       Give the window (two to three L5 edges, one more     not covered, open
      by one L5 edge with the clock phases, and by one                 with metastability) in the specification.
      more with metastability, so the start delay is not
      exact to the sample.
P6    An L1 reset clears the count asynchronously and can    low       Carry the generation with each capture; harmless     not covered, open
      show a code two steps away to the L5 side.                       now, because the acquisition aborts.
====  =====================================================  ========  ===================================================  ======================================

The reviewer also worked through cases that hold: normal Gray steps are at
least 124 us apart, consecutive dwells never overlap modulo 4, an
``l1_clk`` stop inside a capture flags it, and a capture made after the
acquisition ends is given back at the next start.
