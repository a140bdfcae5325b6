Kiamara-DMM design review
=========================

The plan was reviewed before design work by working concrete cases through it,
and the changes made while the design was built were reviewed the same way.
Every fault below held for the plan as it then stood, and the plan was changed.
The last column names the testbench run, RTL assertion or flow run that covers
the case. Runs of the testbench are named by their ``+test`` argument.

First review
------------

=====  ========  ======================================================  ============================================================  ==========================================
id     severity  failing case                                            fix                                                           covered by
=====  ========  ======================================================  ============================================================  ==========================================
DR-1   high      Eight level-5 requests from idle. A slice's second      Two block stores and two descriptor stores per slice, one     ``+test=levels``
                 credit lets a new block and descriptor land while the   per credit.
                 first request still streams from the only store, so
                 its micro-vertices come out wrong with valid tags.
DR-2   high      A strip of nine level-5 requests from idle. Short       The station holds a whole edge (31 vertices) for each         ``+test=strip``
                 links between producer and consumer make each           producing request, so a producer never waits for its
                 request stop inside a level waiting on the next one,    consumer to be placed or to start. The list of waits is
                 and the ninth waits for a credit held by the fifth.     restated with every wait.
DR-3   high      A producer with no successor stalls forever. Pairs      Producers write into the station without waiting. The         ``+test=exchange``
                 at levels 5/3 or 3/5 wait for vertices that will        dispatcher gives the consumer the forward level
                 never come, and a consumer on its producer's slice      ``min(Lp, Lc)``, the station forwards only those levels,
                 reads stale values.                                     and the consumer decodes the rest from its own block.
DR-4   high      An edge vertex written into a register-file bank at     A bypass from the consumer's ``xi`` input register into the   RTL assertions in ``dmm_exchange`` and
                 edge 4 can only be read at edge 5, one cycle over the   lanes' parent operands, with the bank written in parallel.    ``dmm_sequencer``, active in every run
                 limit of 4.
DR-5   high      With slice ports registered on both sides, a plain      ``vtx``, ``xo`` and ``xi`` carry credits with receive FIFOs    ``+test=stalls``
                 valid/ready handshake acts on a stale ready and loses   sized to the credit loop. Only the east ports use
                 one micro-vertex per stall.                             valid/ready, through a two-entry skid register.
DR-6   high      The arms of the top were shorter than the 84 um block   Slices of about 91 x 88 um, so an arm holds a macro, with     top floorplan run (``make top-floorplan``)
                 buffer macro plus its fill registers.                   the column and band resized to keep 1.2:1.
DR-7   high      With block launch registers at the centre, about 946    One shared read bus runs up and down the arms to launch       net count across the column edges
                 signals crossed each column edge, against about         registers at each slice's block pins, leaving about 440       (``make top-band-count``), then
                 1,000 tracks.                                           signals in the band.                                          the top's global route
DR-8   medium    An AXI reset while requests wait behind zero credits    The widths are looked up when a request is accepted and       ``+test=formats``
                 resets the format table, and the waiting requests are   travel with it.
                 decoded with the wrong widths.
DR-9   medium    A read of a slot that is being refilled takes one row   A block read takes both rows in two cycles and is never       ``+test=fill``
                 of the old block and one of the new.                    split by a fill. Slot states hold a request at dispatch
                                                                         between the two beats of a refill.
DR-10  medium    The clock insertion split assumed an LVT tree while     LVT is named first, so flops and clock buffers are LVT. The   the slice's routed views
                 the plan named RVT first, breaking the 600 ps limit.    slice's insertion is taken from its own clock tree run.       (``slice-signoff-10``, 290.8 ps at SS) and
                                                                                                                                       the flat clock report
                                                                                                                                       (``top-signoff-12``, 556.9 ps at SS)
DR-11  medium    Sign-off's size check allows 1.5 times the planned      No change to the limit. ``LANES`` is set from the first       runs table, first synthesis of each level
                 cells of a level (72,000 for the 48,000 now planned     synthesis and the floorplan holds 54%.
                 at each level), so a netlist too large to place at
                 54% would pass it.
=====  ========  ======================================================  ============================================================  ==========================================

Second review
-------------

=====  ========  ======================================================  ============================================================  ==========================================
id     severity  failing case                                            fix                                                           covered by
=====  ========  ======================================================  ============================================================  ==========================================
DR-12  high      Three consecutive strip requests land on one slice.     Two whole-edge buffers per producing slice, used              ``+test=strip`` (three lanes held low)
                 The middle one consumes the first one's edge from the   alternately, so a request never waits for the buffer that
                 slice's only edge buffer and needs the same buffer      it is still consuming.
                 for its own edge, so it waits on itself.
DR-13  high      A later request's edge vertices fill a slice's four     The station forwards to a slice only for its oldest pending   ``+test=exchange``
                 ``xi`` entries while an earlier consumer on that slice  consumer, in dispatch order, until that edge is complete.
                 still waits for its own producer.                       ``xi`` credits join the list of waits.
DR-14  high      The traversal unit cannot see dispatch, so it refills   A ``req_release`` output with the slot, one pulse per         ``+test=fill``
                 a slot that a queued request still names, and that      accepted request once its block has been read. Refills wait
                 request decodes the new block.                          for the release.
DR-15  medium    A request accepted into the skid register waits while   The format entry is read at the request handshake and the     ``+test=formats``
                 its format entry is rewritten or reset, and is then     widths travel with the request.
                 decoded with the new widths.
DR-16  medium    A core reset between the two beats of a fill, then      Slots are empty, half or full. Only beat 1 of a half slot     ``+test=fill``
                 beat 1, marks a slot valid whose first row is stale.    makes it full. An orphan beat 1 is dropped, its credit
                                                                         returned and an error counted.
=====  ========  ======================================================  ============================================================  ==========================================

Third review
------------

The third review covered the changes made while the design was built: the
format lookup a cycle after the handshake, the five-entry queue, the
same-slice spacing, the station records and the rule for two fills of one
slot. Two of its high cases did not hold for the RTL, only for the
specification's wording, which was then completed.

=====  ========  ======================================================  ============================================================  ==========================================
id     severity  failing case                                            fix                                                           covered by
=====  ========  ======================================================  ============================================================  ==========================================
DR-17  high      Beat 0 of a refill enters the fill buffer at the edge   Held for the specification only. The head's slot state        ``+test=fill`` (a refill under a queued
                 that loads the head's slot state, which still reads     already takes the next state, including a beat 0 accepted at  request, dispatch between two beats)
                 full, so the request reads the new row 0 with the old   that edge. The specification now says so.
                 row 1.
DR-18  medium    The specification and the interface gave different      Both state one rule: the old block if beat 0 is accepted at   as DR-17
                 blocks for a refill accepted at the dispatch edge.      or after the edge that loads the dispatch register.
DR-19  medium    Two fills of one slot interleaved beat by beat leave a  The interface forbids beat 0 of a slot while an earlier fill  a rule on the fabric, in the interface's
                 block made of both, and a stale beat 1 after a core     of that slot is between its beats, and a beat 1 left over     Block fill section. The bench never breaks
                 reset completes a newer fill.                           from before a core reset.                                     it
DR-20  low       The instant of the orphan check on beat 1 is not        Closed in the specification (Block buffer pipeline).          ``+test=cycle_exact`` (orphan counts and
                 stated, so an error count can depend on read traffic.   Beat 1 is checked when it is the oldest beat in the fill      the credit cycle of every beat)
                                                                         buffer, and an orphan leaves at once, so a beat 1 behind
                                                                         another of its slot is always an orphan.
DR-21  high      A consumer whose forward level equals its own level     Held for the specification only. The decode already ends      ``+test=exchange``, last segment, which
                 can end its decode before its last forwarded vertices   only once every forwarded vertex is taken, and the            fails on a copy of the slice without the
                 arrive, and the late vertex is then taken by the next   specification now says so.                                    hold
                 consumer on that slice.
DR-22  medium    The edge at which ``req_ready`` falls, and at which     Closed in the specification (Registers and resets). Counted   ``+test=cycle_exact`` (the falling edge
                 the table takes its reset values, after a reset is      from the first edge that samples the reset low,               and a request taken at edge 4). Every run
                 first sampled low is not given.                         ``req_ready`` is low after edge 3 of a core reset and after   checks ``req_ready`` low after edge 3 of a
                                                                         edge 4 of an AXI reset, and the table takes its reset values  core reset and after edge 4 of an AXI
                                                                         at edge 5.                                                    reset
DR-23  medium    An 890 ps input budget on ``rst_n`` cannot be met in    Both resets are asynchronous inputs into their                ``signoff run --early`` (constrained,
                 an 889 ps period.                                       synchronizers, bounded by ``set_max_delay`` with a written    exceptions) at both levels, in CI
                                                                         reason.
DR-24  low       The format table is written on ``clk_half`` at the      ``clk_half`` gets a tree of its own over all 384 registers,   the top's clock tree run (``top-cts-7``)
                 west end of the band, while the plan gave ``clk_half``  the format table at the west end of the band included, and    and the flat clock report
                 a small tree in the south arm only.                     delay buffers at its port toward the core clock's mean        (``runs/flat_clocks.txt``,
                                                                         arrival. The specification's Clock tree section states        ``top-signoff-12``), with 5.2 ps of skew
                                                                         the rule.                                                     on ``clk_half`` at SS and 5.4 ps at FF
DR-25  low       Delivery and release promises are false for requests    The interface excepts requests that a core reset clears.      ``+test=reset_core``
                 that a core reset clears.
DR-26  low       The list of waits left out a head waiting on a half     The wait is in the list. A half slot is ended only by the     ``+test=fill`` (dispatch between beats)
                 slot.                                                   fabric's beat 1.
DR-27  low       What AXI accesses do during a core reset alone is not   The interface states that the AXI interface keeps working     ``+test=reset_core`` (STATUS read during
                 given.                                                  and the counters read 0 once the reset clears them.           reset)
DR-28  low       The choice of slice for a producer without a free       Round robin runs over the slices with a credit and, for a     ``+test=strip`` (three lanes held low)
                 record was not stated.                                  producer, a free record.
=====  ========  ======================================================  ============================================================  ==========================================
