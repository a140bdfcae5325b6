Kiamara-DMM interface
=====================

Kiamara-DMM (``kiamara_dmm``) takes decode requests at its west edge and block
fills at its north edge, delivers micro-vertices at its east edge, and is
configured through AXI4-Lite registers at its south edge. Its four slice
partitions are copies of one master, ``dmm_slice``, with one set of ports.
Wherever two requests can meet on one address or resource, the outcome is given
below. Field layouts of blocks, requests and descriptors, and the arithmetic,
are in the Block format, Request and Dispatch sections of the Kiamara-DMM
specification.

Top-level ports
---------------

All ports except the AXI4-Lite group are synchronous to ``clk``. Budgets are
counted from the mean clock arrival at the registers, in the ``func`` mode.

=====================  ====  =====  ==========  ==========  =======================================
port                   dir   width  clock       edge        budget (ps, in and out)
=====================  ====  =====  ==========  ==========  =======================================
``req_valid``          in    1      clk         west        355
``req_ready``          out   1      clk         west        355
``req_data``           in    448    clk         west        355
``req_release``        out   1      clk         west        355
``req_release_slot``   out   7      clk         west        355
``fill_valid``         in    1      clk         north       490
``fill_slot``          in    7      clk         north       490
``fill_beat``          in    1      clk         north       490
``fill_data``          in    512    clk         north       490
``fill_credit``        out   1      clk         north       490
``mv_valid``           out   4      clk         east        400
``mv_ready``           in    4      clk         east        400
``mv_data``            out   384    clk         east        400
``s_axi_aclk``         in    1      (clock)     south
``s_axi_aresetn``      in    1      clk_half    south       asynchronous, 2,668 to the synchronizer
``s_axi_*``            both  --     clk_half    south       890 (AXI4-Lite, listed below)
``clk``                in    1      (clock)     south
``rst_n``              in    1      clk         south       asynchronous, 1,779 to the synchronizer
``test_mode``          in    1      clk         south       890
``scan_en``            in    1      clk         south       890
``scan_in``            in    20     clk         south       890; 2,000 in shift; bit 19 on clk_half
``scan_out``           out   20     clk         south       890; 2,000 in shift
=====================  ====  =====  ==========  ==========  =======================================

Requests
~~~~~~~~

A request is transferred in a cycle in which ``req_valid`` and ``req_ready``
are both high. ``req_data`` must be stable while ``req_valid`` is high and
``req_ready`` low. ``req_ready`` is low after edge 3 of a core reset and after
edge 4 of an AXI reset, with the edges counted as in the specification's
Registers and resets section. It stays low for at least the three cycles after
the later reset ends, and it is low while the request queue is full.

``req_release`` is high for one cycle for each accepted request once its block
has been read, with the slot on ``req_release_slot``. A core reset clears
requests without releasing them. Releases come in
acceptance order. A slot may be refilled once all requests accepted for it have
been released. A refill that starts earlier can be read by a queued request
that names the slot.

Block fill
~~~~~~~~~~

A beat is transferred in a cycle in which ``fill_valid`` is high. The fabric
may send a beat only while it holds a credit. ``fill_credit`` is high for one
cycle for each credit returned. The block holds two credits, returns both after
a core reset ends, and returns one for each beat it writes or drops. A block is
two beats: ``fill_beat`` 0 carries block bits 511:0 and ``fill_beat`` 1 bits
1023:512. A block's beat 0 must come before its beat 1. Fills of other slots
may come between them, but beat 0 of a fill of slot ``s`` must not be sent
while an earlier fill of ``s`` has sent its beat 0 and not its beat 1. After a
core reset the fabric starts afresh, and a beat 1 left over from before the
reset must not be sent.

Micro-vertices
~~~~~~~~~~~~~~

Lane ``i`` uses ``mv_valid[i]``, ``mv_ready[i]`` and
``mv_data[96i+95:96i]``, with the usual valid/ready rule: ``mv_data`` is held
while ``mv_valid`` is high and ``mv_ready`` low.

=======  ==========================================
bits     field
=======  ==========================================
23:0     x, 24-bit two's complement
47:24    y
71:48    z
81:72    vertex index in the requested level
95:82    request tag
=======  ==========================================

Every accepted request that no core reset clears delivers each vertex index
of its level once, on the lane of the slice that decoded it. Micro-vertices of one request are in
increasing index, and one lane delivers its requests in dispatch order. The
order between lanes is free.

AXI4-Lite
~~~~~~~~~

The AXI4-Lite slave is clocked by ``s_axi_aclk`` and reset by
``s_axi_aresetn``. Ports: ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``. ``awprot`` and ``arprot`` are ignored.

The slave handles one write and one read at a time. The write address and write
data may come in either order or together. The write takes effect at the
``s_axi_aclk`` edge that accepts the later of the two, and ``s_axi_bvalid``
rises one cycle later.
``wstrb`` is honoured per byte. A read returns data in the cycle after its
address is accepted. Accesses are word accesses, and the address's two low bits
are ignored.

Registers
---------

==========  =============  ======  ============  ========================================
offset      name           access  reset         contents
==========  =============  ======  ============  ========================================
0x000       ``ID``         RO      0x444D4D02    identification, [7:0] revision (0x444D4D01 in releases 1.0 and 1.1)
0x004       ``STATUS``     RO      --            [3:0] slice busy, [4] request queue not empty, [5] core domain in reset, [6] any ``ERRORS[k]`` nonzero (from release 1.2); [31:7] read 0
0x008       ``CONTROL``    WO      --            [0] write 1 to clear every error counter; reads 0
0x040+4k    ``FORMAT[k]``  RW      0x00012468    k = 0 to 15: [3:0] w1, [7:4] w2, [11:8] w3, [15:12] w4, [19:16] w5; [31:20] read 0
0x080+4k    ``ERRORS[k]``  RO      0             k = 0 to 7: [15:0] saturating count of error event k
==========  =============  ======  ============  ========================================

``STATUS[5]`` is 1 for a read whose address is taken from edge 4 of a core
reset to the third ``clk`` edge that samples ``rst_n`` high. ``STATUS[3:0]``
and ``[4]`` may lag the slices and the queue by a few core cycles, and their
exact cycle is free.

An access to any other offset, and a write to a read-only register, returns
``SLVERR`` and has no effect. Such a read returns 0. Every other access returns
``OKAY``. During a core reset alone the AXI interface keeps working. The error
counters clear, and what a read returns during the reset is given in the
specification's Registers and resets section.

Where accesses and requests meet
--------------------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
fill of slot ``s`` and a queued request on ``s``  the request reads the old block if beat 0 is accepted at or after the edge that loads the dispatch register, that is, if beat 0 is on the fill port at most four cycles before the request's ``req_release`` pulse; it waits for the new block if beat 0 comes earlier
request on a slot never filled since reset        decoded as a block of zeros; empty-slot error counted
beat 1 of a slot that is not half                 dropped, credit returned, error counted, slot unchanged
two fills of one slot back to back                the later one wins; a request dispatched between them reads the first
format write and a request on that entry          a request accepted at the edge at which the write takes effect, or later, uses the new widths; one accepted earlier uses the old widths
AXI reset with requests queued                    queued requests keep their widths; new ones see the reset table
error counter read while counting                 the read returns the count as it was at the ``clk_half`` edge that took the address, plus or minus the events of that one core cycle, never a torn value
counter clear and event in one core cycle         the counter holds that cycle's events after the clear
``STATUS`` read while an error is counted         ``STATUS[6]`` is taken from the counters as an ``ERRORS`` read is, so a read in the core cycle of the event that makes a counter nonzero may return either value
clear and a ``STATUS`` or ``ERRORS`` read         a read whose address is taken at the edge that takes the ``CONTROL`` write returns the values from before the clear. One taken at a later edge sees the cleared counters, which keep the events of the clear's own core cycle, so ``STATUS[6]`` then reads 1 only if an event came in that cycle or later
read and write of one register at one edge        the read returns the old value
valid consume mark, no matching produce mark      edge decoded from the consumer's own block; mismatched-edge error counted
================================================  ==========================================================

Slice ports
-----------

One master serves all four instances. Every slice input and output is
registered inside the slice, and the top registers the other side, so each data
port's budget is 400 ps in and out on ``clk``.

==============  ====  =====  ==============================================================
port            dir   width  use
==============  ====  =====  ==============================================================
``dsc_valid``   in    1      descriptor beat valid; four beats in four consecutive cycles
``dsc_data``    in    128    descriptor beat, beat 0 first
``dsc_credit``  out   1      one-cycle pulse when a request's last micro-vertex has left
``blk_valid``   in    1      block beat valid; four beats in four consecutive cycles
``blk_data``    in    256    block beat ``b`` = block bits ``256b+255:256b``, beat 0 first
``xo_valid``    out   1      produced edge vertex
``xo_data``     out   24     [10:0] value, [15:11] position ``t``, [18:16] level, [23:19] low bits of the sequence number
``xo_credit``   in    1      one-cycle pulse returning one ``xo`` credit (four after reset)
``xi_valid``    in    1      forwarded edge vertex, same layout as ``xo_data``
``xi_data``     in    24     as ``xo_data``, with the producer's position
``xi_credit``   out   1      one-cycle pulse returning one ``xi`` credit (four after reset)
``vtx_valid``   out   1      micro-vertex
``vtx_data``    out   96     as one lane of ``mv_data``
``vtx_credit``  in    1      one-cycle pulse returning one ``vtx`` credit (eight after reset)
``err_event``   out   4      one-cycle pulses of error events 0 to 3
``busy``        out   1      the slice holds at least one request
``clk``         in    1      core clock
``rst_n``       in    1      synchronous core reset, registered at the top
``test_mode``   in    1      test mode
``scan_en``     in    1      scan enable
``scan_in``     in    4      scan chain inputs
``scan_out``    out   4      scan chain outputs
==============  ====  =====  ==============================================================

A request's four block beats start no earlier than its first descriptor beat
and end before the next request's first descriptor beat. A sender starts with
the credits shown and sends only while it holds one.
