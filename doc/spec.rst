Kiamara-DMM specification
=========================

Kiamara-DMM decodes displacement micromap blocks into micro-vertex positions for
the ray-tracing unit. The memory fabric writes compressed 128-byte blocks into
the block buffer. A decode request names a block and carries the geometry of one
subtriangle. One of four identical decode slices (``dmm_slice``) unpacks the
block, predicts every micro-vertex of the requested level and streams the
positions out at one micro-vertex per cycle. The top level (``kiamara_dmm``)
holds the block buffer, the dispatcher, the edge-exchange station, the output
merge and the AXI4-Lite registers. The ports and registers are specified in the
Kiamara-DMM interface document. The reference model in ``model/`` implements
the sections on the block format, prediction and position exactly.

Subtriangle mesh
----------------

A subtriangle of level ``L`` (0 to 5) is a triangular grid with ``N = 2**L``
segments on each edge. Its vertices are the pairs ``(i, j)`` with
``0 <= j <= i <= N``. Corner 0 is ``(0, 0)``, corner 1 is ``(N, 0)`` and corner
2 is ``(N, N)``. The vertex index is ``i*(i+1)/2 + j``, so a level has
``(N+1)*(N+2)/2`` vertices: 3, 6, 15, 45, 153 and 561 for levels 0 to 5.

Coordinates in level-5 units are ``i5 = i * 2**(5-L)`` and ``j5 = j * 2**(5-L)``.
They are used for positions and for the edge exchange.

The three edges run between corners as follows, with ``t`` the position along
the edge in level-5 units (0 to 32).

======  ============  ===========================
edge    from, to      vertex at ``t`` (level 5)
======  ============  ===========================
0       corner 0, 1   ``(t, 0)``
1       corner 1, 2   ``(32, t)``
2       corner 2, 0   ``(32 - t, 32 - t)``
======  ============  ===========================

Level ``n`` (1 to 5) adds the vertices of the level-``n`` grid that are not
vertices of the level-``n-1`` grid, that is, those where ``i`` or ``j`` is odd.
Each new vertex is the midpoint of two parents of level ``n-1``:

============  ==================================
``(i, j)``    parents
============  ==================================
odd, even     ``(i-1, j)`` and ``(i+1, j)``
even, odd     ``(i, j-1)`` and ``(i, j+1)``
odd, odd      ``(i-1, j-1)`` and ``(i+1, j+1)``
============  ==================================

Levels 1 to 5 add 3, 9, 30, 108 and 408 vertices. Within a level, new vertices
are taken in increasing vertex index of the level-``n`` grid. This order fixes
which correction belongs to which vertex. An edge gains ``2**(n-1)`` vertices
at level ``n``, 31 in all, at the positions ``t`` that are odd multiples of
``2**(5-n)``. A level-``L`` subtriangle depends on its own levels 0 to ``L``
only, and level ``n`` needs level ``n-1`` complete.

Block format
------------

A block is 1,024 bits, numbered from bit 0 (the least significant bit of the
first fill beat). Fields are little-endian.

==============  ==========================================================
bits            field
==============  ==========================================================
10:0            anchor of corner 0, unsigned
21:11           anchor of corner 1
32:22           anchor of corner 2
35:33           reserved, ignored
39:36           shift of level 1, ``s1``
43:40           ``s2``
47:44           ``s3``
51:48           ``s4``
55:52           ``s5``
63:56           reserved, ignored
1023:64         corrections
==============  ==========================================================

The corrections are signed two's-complement fields packed without gaps from bit
64: first the 3 corrections of level 1 in the order of their vertices, then the
9 of level 2, and so on. A correction of level ``n`` is ``w_n`` bits wide, and
the five widths (0 to 15 bits) come from the request's format table entry, so a
block does not carry them. A width of 0 means a correction of 0.

The corrections of levels 1 to ``L`` end at bit
``64 + 3*w1 + 9*w2 + 30*w3 + 108*w4 + 408*w5`` (counting only the levels up to
the decoded level ``L``). If that end lies past bit 1,024, the block is
malformed for that request. The request is still decoded in full, with every
bit at position 1,024 and above read as 0, and one malformed-block error is
counted. Level 0 is never malformed.

Prediction
----------

Displacements are 11-bit unsigned values. The three corners take the anchors.
A new vertex of level ``n`` with parents ``p0``, ``p1`` and correction ``c`` of
width ``w = w_n`` gets::

    mean = (p0 + p1 + 1) >> 1
    d    = (mean + (sign_extend(c, w) << s_n)) mod 2048

The shift is applied to the sign-extended correction as an integer, and the sum
is reduced modulo 2,048, so a shift of 11 or more adds nothing.

Position
--------

The request gives, for each corner ``k``, a base position ``B_k`` with three
24-bit signed components and a direction ``D_k`` with three 16-bit signed
components (Q1.15), plus a 16-bit unsigned ``scale`` and a 16-bit signed
``bias``. For a vertex ``(i5, j5)`` in level-5 units with displacement ``d``,
each component ``x``, ``y``, ``z`` is computed exactly as::

    a0 = 32 - i5        a1 = i5 - j5        a2 = j5
    base   = (a0*B0 + a1*B1 + a2*B2 + 16) >> 5          (24-bit signed)
    dir    = (a0*D0 + a1*D1 + a2*D2 + 16) >> 5          (16-bit signed)
    m      = bias + ((d*scale + 1024) >> 11)            (18-bit signed)
    offset = (dir*m + 16384) >> 15
    p      = (base + offset) mod 2**24                  (24-bit two's complement)

``>>`` is an arithmetic shift, so every rounding is to the nearest value with
halves rounded up. ``base`` and ``dir`` always fit their widths because the
weights sum to 32.

Request
-------

A request is 448 bits.

==========  ==================================================================
bits        field
==========  ==================================================================
6:0         block slot (0 to 127)
10:7        format table index
24:11       tag, returned with every micro-vertex
27:25       target level; 6 and 7 decode as level 5 and count an error
28          produce mark
30:29       produced edge
31          consume mark
33:32       consumed edge
34          consumed edge reversed
55:35       reserved, ignored
271:56      base positions, corner ``k`` component ``c`` at ``56 + 24*(3k+c)``
415:272     directions, corner ``k`` component ``c`` at ``272 + 16*(3k+c)``
431:416     scale
447:432     bias
==========  ==================================================================

Components are ordered x, y, z (``c`` = 0, 1, 2). An edge field of 3 names no
edge: the mark is void and an invalid-edge error is counted.

Format table
------------

Sixteen entries, written over AXI4-Lite, each hold the five correction widths.
A request accepted at ``clk`` edge ``E`` (the edge that samples ``req_valid``
and ``req_ready`` both high) reads its entry as it stands after edge ``E``, and
the five widths travel with the request from then on. A table write that takes
effect at edge ``E`` is therefore seen by that request, and a write or an AXI
reset that takes effect at a later edge is not. After an AXI reset every entry
is ``w1..w5 = 8, 6, 4, 2, 1`` (register value ``0x12468``).

Dispatch
--------

Accepted requests wait in a queue of up to four, in order. The dispatcher keeps
two credits per slice, one for each of the slice's block and descriptor stores.
It takes the oldest request when its block slot is readable (see the block
buffer) and a slice has a credit, chooses the slice by round robin among those
with a credit, starting after the slice that was chosen last, and dispatches.
At most one request is dispatched every four cycles, since the descriptor and
block beats occupy shared buses for four cycles. The slice chosen last is
skipped until six cycles have passed, so that its last block beat arrives
before the first descriptor beat of its next request. A request with a valid
produce mark also needs a free station record on its slice (see Edge
exchange), so the round robin runs over the slices that have a credit and, for
a producing request, a free record. After a core reset the round robin starts
at slice 0.

Requests leave the queue strictly in order. A request that waits for its slot
or for a credit holds back every later request.

The dispatched descriptor is 512 bits, sent as four 128-bit beats, beat ``b``
holding bits ``128b+127:128b``:

==========  ============================================================
bits        field
==========  ============================================================
2:0         forward level ``m`` (0 to 5), see Edge exchange
6:3         zero
447:7       request bits 447:7, unchanged
467:448     widths, ``w1`` in 451:448 up to ``w5`` in 467:464
475:468     sequence number, incremented by one for each dispatch
511:476     zero
==========  ============================================================

Cycle 0 is the cycle in which the dispatch register holds the request. The
block read starts in the same cycle, and the first block beat lands in the
slice's input register at cycle 4, against a limit of 6. An assertion in the
RTL checks this bound.

Once a request's block has been read (both rows of both macros), the top
pulses ``req_release`` with the request's slot on ``req_release_slot``. There
is exactly one release for each accepted request, in acceptance order. The
traversal unit may refill a slot once every request that it accepted for that
slot has been released.

Block buffer
------------

The block buffer holds 128 slots of 128 bytes in two single-port 256x256
macros. A 512-bit fill beat ``b`` of slot ``s`` writes row ``2s + b`` of both
macros, its bits 255:0 into ``u_buf_a`` and bits 511:256 into ``u_buf_b``, so
a block's bits ``512b+511:512b`` are fill beat ``b``.

Fill beats enter a two-entry fill buffer and are written into the macros when
no block read is in progress. A block read reads both rows of both macros in
two consecutive cycles and is never split by a fill. The fill uses two
credits: after the core reset ends the block returns both on ``fill_credit``,
and it returns one each time a beat leaves the fill buffer. A beat that
arrives while the fabric holds no credit is dropped and counted.

Each slot is empty, half or full. A core reset makes every slot empty.

* Beat 0 accepted into the fill buffer makes the slot half.
* Beat 1 written into the macros makes a half slot full, unless beat 0 of a
  later fill of the same slot is already in the fill buffer or is accepted at
  the same edge. The slot then stays half until the later fill completes, so
  two fills of one slot back to back leave the later block and no error.
* Beat 1 for a slot that is not half is dropped, its credit is returned, the
  slot keeps its state and an orphan-beat error is counted. This happens when
  a core reset falls between the two beats of a fill.

A fill beat is accepted into the fill buffer at the second clock edge after the
cycle in which it is on the north port. The dispatch decision is made in cycle -1 on the state of
the oldest request's slot after the edge that starts cycle -1, which includes a
beat 0 accepted at that edge. A half slot makes the request wait. A full slot
is read. An empty slot is read as a block of all zeros, and an empty-slot error
is counted. Fill writes are held off in cycles 0 and 1, so a request always
reads one whole block. It reads the old block (or zeros for an empty slot) if
beat 0 of a refill is accepted at or after the edge that loads the dispatch
register, and it waits for the new block if beat 0 is accepted before that
edge.

Slice
-----

A slice (``dmm_slice``) contains the unpacker (``dmm_unpack``), the level
sequencer (``dmm_sequencer``) with ``LANES`` prediction lanes (``dmm_lane``),
the level buffer (``dmm_level_buffer``) and the position datapath
(``dmm_position``). Requests take the two descriptor credits alternately, and
the credit of a request selects its descriptor store, its block store and its
half of the level buffer. A request is decoded into its half while the request
before it streams from the other half, and requests are decoded and streamed
strictly in the order they arrive.

Every input is captured by a register at the port, and every output is driven
by a register. ``rst_n`` is registered once and then used as a synchronous
reset. ``scan_en`` is the test enable of every clock gate, ``scan_out`` is 0
until the chains are stitched, and ``test_mode`` is not used inside the slice.

Unpacker
~~~~~~~~

Descriptor beats are written into the descriptor store, and block beats into
the block store, that a pointer selects. Each pointer moves to the other store
after every fourth beat. Each beat of each store is a clock-gated register
group. A request is ready for decode once its fourth descriptor beat and its
fourth block beat are stored. The checks on beat 0 are made as it is stored.
A target level of 6 or 7 pulses ``err_event[1]`` and is stored as 5. A
produce or consume mark with edge field 3 pulses ``err_event[2]`` or
``err_event[3]`` and is stored as no mark. These pulses come two cycles after
beat 0 at the port.

Corrections are read through a window of 128-bit block words (two words for
``LANES`` up to 8, three above) and a bit offset that starts at 64. A chunk of
``k`` vertices of a level with width ``w`` takes ``k*w`` bits, and lane ``l``
receives the ``w`` bits at offset ``l*w``, sign-extended to 11 bits. The
window takes the next block word in every cycle in which the offset passes
128, and words at bit 1,024 and above are zero. With up to 8 lanes the window
always holds a whole chunk. With more lanes a chunk waits while it would reach
past the window. When the decode of a request ends, a bit position
``128*word + offset`` above 1,024 pulses ``err_event[0]`` once, in the cycle
after the decode ends.

Decode order
~~~~~~~~~~~~

Level ``n`` is decoded as ``2**(n-1)`` row pairs in vertex-index order. Pair
``I`` is the odd row ``2I+1``, whose ``2I+2`` vertices are all new and have
their parents in rows ``I`` and ``I+1`` of level ``n-1``, followed by the even
row ``2I+2``, whose ``I+1`` new vertices lie at odd columns with parents in row
``I+1``. Each row is cut into chunks of ``LANES`` consecutive new vertices, and
one chunk issues per cycle. Level ``n`` thus takes
``sum over I of ceil((2I+2)/LANES) + ceil((I+1)/LANES)`` chunks, which is 2,
4, 8, 20 and 64 chunks for levels 1 to 5 at ``LANES = 8``.

A parent row holds at most 17 values and lies at one word address across the
four banks of the decode half. The lower parent row is the read data of those
banks, which holds between reads. The upper row is a 16-entry register loaded
from the lower one when a pair ends. The operands of lane ``l`` in chunk ``c``
are fixed by the row parity:

==========  =====================  =========================
row         parent 0               parent 1
==========  =====================  =========================
odd         upper ``[j/2]``        lower ``[(j+1)/2]``
even        lower ``[J]``          lower ``[J+1]``
==========  =====================  =========================

Here ``j = c*LANES + l`` is the column of the new vertex in an odd row, and
``J = c*LANES + l`` the index of the new vertex at column ``2J+1`` in an even
row.

Level buffer mapping
~~~~~~~~~~~~~~~~~~~~

Vertex ``(i, j)`` of a level's grid is stored in row ``i``, word ``j/5``, slot
``j mod 5`` (bits ``11s+10:11s``), and word ``w`` lies in bank ``w mod 4`` of
the request's half. Levels 0, 2 and 4 use one region and levels 1, 3 and 5 the
other, so level ``n-1`` stays readable while level ``n`` is written. Level
``L`` is streamed from its own region.

=============================  ========  ==========
rows                           words     address
=============================  ========  ==========
row 0 of every level           0         0
rows 1 to 16, levels 0, 2, 4   0 to 3    ``r``
rows 1 to 32, levels 1, 3, 5   0 to 3    ``r + 16``
rows 20 to 32, level 5         4 to 6    ``r + 29``
=============================  ========  ==========

Row 0 holds anchor 0 and is written once per request. Addresses 62 and 63 are
not used. Each bank sees at most one read and one write per cycle:

==================  ===============================  ===============================================================================================
access              banks                            cycle
==================  ===============================  ===============================================================================================
parent row read     four banks of the decode half    the two cycles before a level, and the issue cycle of the last chunk of each even row
row write           the banks holding the row        two cycles after the row's last chunk issues; a row of more than 20 values takes a second cycle
forwarded write     one bank, one slot by mask       the cycle after the vertex is taken, which has no row write
stream read         one bank of the stream half      every cycle of a stream
==================  ===============================  ===============================================================================================

The write enable, address and mask of each bank come from registers of its
half, which are loaded in the cycle before the write. The write data is taken
from the row assembly register or from a register that holds the forwarded
value, as chosen by a select register loaded with the others.

Because a request's credit frees its half only after its last micro-vertex,
the stream and the decode always use different halves. Where a half is read
by the stream, the stream's address is used.

Decode pipeline
~~~~~~~~~~~~~~~

================  =======  ===================================================================================
stage             cycle    work
================  =======  ===================================================================================
issue (D0)        0        chunk state selects the operands and the corrections, which are registered
lanes (D1)        1        ``((p0 + p1 + 1) >> 1) + (c << s) mod 2048`` goes to its column of the 33-entry
                           row assembly register, and so does each parent of an even row
row write (W)     2        the finished row is written with the consumed-edge columns of levels up to ``m``
                           masked
second write      3        words 4 to 6 of level-5 rows 20 to 32
================  =======  ===================================================================================

A decode starts with two anchor issues, which write row 0 (anchor 0) and row 1
of level 0 (anchors 1 and 2) through the lanes with zero corrections. Before
level ``n`` the sequencer reads rows 0 and 1 of level ``n-1`` in two cycles.
The first chunk of level ``n`` issues only after the last row of level ``n-1``
has been written and every forwarded vertex of levels up to ``n-1`` has been
taken. In the same way the decode ends only after the last row of level ``L``
has been written and all ``2**m - 1`` forwarded vertices have been taken. The
bank write of the last one takes place in the cycle in which the decode ends,
before the stream of the request can read the bank.

================================================  ==================================
step                                              cycles, ``L = 5``, ``LANES = 8``
================================================  ==================================
request taken                                     1
anchor issues and one spacing cycle               3
parent row reads, two before each level           10
chunks of levels 1 to 5                           98
last chunk in the lanes, low and high row writes  3
decode total                                      115
================================================  ==================================

On an idle slice the first micro-vertex leaves 8 cycles after the last write,
which is 124 cycles after the last block beat at the port. A request that
produces edge 1 takes 8 more cycles, because its two last-row chunks wait for
the edge output to drain. The level-5 decode latency for other lane counts, as
the RTL's pipeline gives it without exchange stalls, is as follows:

=========  ===  ===  ===  ===  ===  ===  ===  ===  ===
``LANES``  4    5    6    7    8    9    10   11   12
cycles     177  157  138  128  115  112  112  109  105
=========  ===  ===  ===  ===  ===  ===  ===  ===  ===

The table holds when no chunk waits on the correction window. Above eight lanes
a level whose ``LANES * w_n`` exceeds 128 bits can make chunks wait, and each
wait adds to the latency.

Edge vertices in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The vertices of the produced edge are the first vertex of each odd row
(edge 0), every new vertex of the last row (edge 1) and the last vertex of each
odd row (edge 2). The lanes hand them to an edge output register of ``LANES``
entries, which sends one vertex per cycle while it holds an ``xo`` credit
(four after reset). ``t`` is the position along the produced edge in level-5
units. A chunk with produced-edge vertices waits at issue until the edge
output is empty or about to send its last vertex. A vertex of the produced
edge that the request itself takes from ``xi`` is sent from the same register
in place of the lanes' value. Within a level such vertices leave in the order
they arrive.

A forwarded vertex passes the ``xi`` input register and a 4-entry receive FIFO.
A vertex that arrives at an empty FIFO is its head in the same cycle. The head
is taken when all of these hold:

* Its level is the level being decoded, or the level just completed while the
  next one or the end of the decode waits.
* The request has taken fewer than ``2**m - 1`` forwarded vertices.
* No row write is due in the next cycle, in which the vertex is written.
* If it also belongs to the produced edge, the edge output can take it.

``xi_credit`` pulses for each head taken. The consumer's position is
``32 - t`` when reversed and ``t`` otherwise. The vertex is written with a
one-slot mask, and the row writes of levels up to ``m`` leave that column
alone, so the lanes' prediction never replaces it and its correction is still
consumed. The top never sends a descriptor with ``m > 0`` and a void consume
mark.

Before a level, only rows 0 and 1 of the level below are read while the
sequencer may still wait, and only row 1 holds edge vertices (column 0 on edge
0, column 1 on edge 2). A row-1 vertex taken in the read or wait cycles is
also held in a bypass register that replaces its slot of the lower parent row
for the first pair and is copied with it into the upper row. A vertex in the
``xi`` input register at cycle ``T+1`` (``xi_valid`` at the port at ``T``)
therefore reaches the lanes' operands at ``T+2``, while its bank write takes
place at the end of ``T+2``. Vertices of later rows are read from the bank,
which is written before their row is read. An immediate assertion checks that
a vertex reaching the input register while the sequencer waits, with the FIFO
empty and no ``xo`` back-pressure on it, is taken in that cycle.

Position datapath
~~~~~~~~~~~~~~~~~

The position datapath walks the vertices of the streaming request in index
order, one per cycle, and reads each one from its row, word and slot.

=======  ==========================================================================================
stage    work
=======  ==========================================================================================
P0       vertex counters ``i``, ``j``, word and slot, and the read address
P1       word in the bank output
P2       ``d`` from its slot, direction difference
P3       ``d*scale[7:0]`` and ``d*scale[15:8]``, direction step, base difference
P4       ``m = (d*scale + 1024 + bias*2048) >> 11``, direction sum, base step
P5       ``dir*m[8:0]`` and ``dir*m[17:9]``, base sum
P6       ``p = (dir*m + 16384 + base*32768) >> 15 mod 2**24`` into the ``vtx`` output register
=======  ==========================================================================================

The interpolation is exact and incremental. The sums ``32*dir + 16`` and
``32*base + 16`` start at ``32*D0 + 16`` and ``32*B0 + 16`` at vertex 0. They
add ``2**(5-L) * (X1 - X0)`` at the first vertex of a row, starting from the
previous row's first vertex, and ``2**(5-L) * (X2 - X1)`` at every other
vertex, so ``dir`` and ``base`` are the sums shifted right by 5. Stages P0 to
P5 advance together on a gated clock while the ``vtx`` credit count (eight
after reset) is not zero or P5 holds no vertex. A bank keeps its read data
while the stages are held. ``dsc_credit`` pulses in the cycle of a request's
last ``vtx_valid``. The next request starts as soon as its decode has ended.
If that is before the previous request's last vertex enters P0, its vertex 0
enters P0 in the next cycle, so the stream has no gap.

``busy`` is high while either store holds a request. It rises three cycles
after descriptor beat 0 at the port and falls two cycles after the request's
``dsc_credit``.

Edge exchange
-------------

Sharing is only between consecutive requests in acceptance order. Request
``k`` may mark one edge as produced, and request ``k+1`` one of its own edges
as consumed, with a flag for reversed direction. A valid consume mark matches
when request ``k`` has a valid produce mark. The dispatcher then gives the
consumer the forward level ``m = min(L_k, L_k+1)``. A valid consume mark
without a match sets ``m = 0`` and counts a mismatched-edge error. A consume
mark with edge field 3 is no mark at dispatch. It never matches, gets ``m = 0``
and counts no mismatched-edge error. With ``m = 0`` nothing is forwarded and
the consumer decodes the edge from its own block.

A producer sends each vertex of its produced edge on ``xo`` as soon as its
value is final, levels 1 to ``L`` in order, ``2**L - 1`` vertices in all. A
vertex that the producer itself received from its own producer is sent too.
The station keeps two whole-edge buffers of 31 entries for each producing
slice, and a slice's producing requests use them alternately, so a request
never waits for the buffer that it is still consuming.

The station forwards to each consumer slice only for its oldest pending
consumer, in dispatch order, until that consumer's edge is complete. It
forwards the first ``2**m - 1`` vertices of the producer's edge, which are
exactly those of levels 1 to ``m``, and drops the rest. A buffer is free again
once its producer has written every vertex and its consumer, if any, has
received every forwarded vertex.

The consumer maps the producer's position ``t`` to its own position ``32 - t``
when reversed and ``t`` otherwise, and takes the forwarded value in place of
its own prediction. It still skips the vertex's correction in the block. A
vertex above level ``m`` on the consumed edge is predicted from the consumer's
own block.

A vertex that arrives while the consumer waits for it passes the producer's
output register, the station register and the consumer's input register, and a
bypass from that input register into the lanes' parent operands uses it in the
fourth cycle, while the bank is written in parallel. Assertions in the RTL check
the two halves of this path: one cycle through the station, and use within
two cycles of ``xi_valid`` at the consumer's port.

Every wait is on an earlier request or on the east port:

* a consumer waits for its producer's vertices, and the producer is earlier;
* a request waits for the earlier requests on its own slice;
* a producer waits for its own edge buffer, which an earlier edge frees once
  that edge's consumer, an earlier request, has read it;
* a producing request waits at dispatch for a free station record on its
  slice, which only earlier requests can hold;
* a consumer's ``xi`` credits are held only by vertices for its own slice's
  oldest pending consumer, which is the earliest consumer on that slice;
* a request waits for a credit, which an earlier request on that slice frees
  when it finishes streaming;
* a request at the head of the queue waits while its slot is half, which only
  the fabric's beat 1 of that fill ends;
* streaming waits for ``vtx`` credits, which the merge frees when the east port
  takes a micro-vertex.

No cycle of waits can form, so the design cannot deadlock while ``mv_ready``
is eventually high on every lane and every fill that has sent beat 0 sends its
beat 1.

Merge
-----

Slice ``i`` feeds output lane ``i``. Each lane has an eight-entry FIFO fed by
``vtx`` credits and a two-entry skid register at the east edge, so a lane
delivers one micro-vertex per cycle while ``mv_ready`` is high. The order
between lanes is free. Within a lane, micro-vertices leave in the order the
slice sent them.

Top-level pipeline
------------------

Every top-level port and every slice pin is registered on the top's side, so
each long segment of the top starts and ends in a register: the queue, the
dispatcher and the format table at the west end of the band, the read register
and the station at the centre, the block launch registers beside each slice's
block pins, and the merge at the east end. Cycle numbers below count from
cycle 0 of the Dispatch section, the cycle in which the dispatch register holds
the request.

Request queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has five entries. A request is written into a free entry at its
handshake, straight from the west port, and its format index is registered
beside it. In the next cycle that index selects the table entry, and the five
widths are written into the queue entry. A request that waits in the queue
holds its entry, and so does a dispatched request until its last descriptor
beat has left in cycle 3, so four requests can wait while a fifth is being
sent. ``req_ready`` is a register that is high in every cycle in which fewer
than four accepted requests wait. A request that arrives at an empty queue
reaches the dispatch register three cycles after its handshake cycle, because
the slot state of a new queue head is looked up and registered before the
dispatch decision uses it.

The dispatch decision is made in the cycle before cycle 0 from registered
values only: the slot state, target level and edge marks of the head, the
slice credits, the free station records and the cycles since the last
dispatch. The round robin skips a slice that was chosen by the previous
dispatch until six cycles have passed, so that the last block beat of a
slice's request always reaches the slice before the first descriptor beat of
its next request. The limit of one dispatch every four cycles applies across
slices.

The dispatch register holds the slot, forward level, sequence number and
station placement of the request. The descriptor beats are read from the
request's queue entry, beat ``b`` in cycle ``b`` through a select register for
each entry and beat, into the descriptor register at the west end of the band.

==========  ============================================================================================================
cycle       event
==========  ============================================================================================================
-3          earliest handshake at the west port for a request that finds the queue empty
-1          dispatch decision
0           dispatch register holds the request, both macros address row ``2s``
1           both macros address row ``2s + 1``, descriptor beat 0 on ``dsc_valid`` of slices 0 and 2
2           read register holds row ``2s``, ``req_release`` pulses, descriptor beat 0 on ``dsc_valid`` of slices 1 and 3
3           first block beat on ``blk_valid``
4           first block beat in the slice's input register (limit 6)
4           earliest next dispatch to another slice
6           earliest next dispatch to the same slice
==========  ============================================================================================================

Descriptor beats use four consecutive cycles: cycles 1 to 4 for slices 0 and 2,
and cycles 2 to 5 for slices 1 and 3, which take the descriptor bus through a
second register at the east end of the band. Block beats are on ``blk_valid``
in cycles 3 to 6 for every slice.

Block buffer pipeline
~~~~~~~~~~~~~~~~~~~~~

A fill beat on the north port in cycle ``f`` is in the input register in cycle
``f + 1`` and enters the fill buffer at the end of that cycle when the fabric
holds a credit. It is written into the macros at the end of cycle ``f + 2``
unless a block read holds the macro port, which it does in cycles 0 and 1 of
every dispatch, and then at the end of the next free cycle. ``fill_credit``
pulses two cycles after the cycle in which a beat leaves the fill buffer, so
the fabric sees a credit four cycles after it sent the beat at the earliest.
The block counts the fabric's credits itself, so a beat sent in the cycle of a
``fill_credit`` pulse uses that pulse's credit. After a core reset the two
credits are returned in the cycles that begin at the fourth and fifth ``clk``
edges that sample ``rst_n`` high.

Beat 1 written into the macros leaves a half slot half, instead of making it
full, when beat 0 of a later fill of the same slot is already in the fill
buffer or is accepted at the same clock edge. The later fill then completes the
slot, so two fills of one slot back to back leave the later block and no
orphan-beat error.

Beat 1 is checked in the first cycle in which it is the oldest beat in the
fill buffer, against the state of its slot at the start of that cycle. An
orphan leaves the fill buffer in the cycle of its check, also in cycles 0 and 1
of a dispatch, and its credit pulses two cycles later. A beat 1 that finds the
fill buffer empty is therefore checked in cycle ``f + 2``, and only a beat ahead
of it that waits for the macro port can delay the check. Because an earlier
beat is written before a later one is checked, a beat 1 that follows another
beat 1 of its slot is an orphan whatever block reads delay the earlier one.

The read register at the centre takes row ``2s`` of both macros at the end of
cycle 1 and row ``2s + 1`` at the end of cycle 2. A 256-bit hold register keeps
bits 511:256 of row ``2s`` for one more cycle. The shared read bus then carries
the block beats in order, one per cycle, and only the launch register of the
dispatched slice loads them.

=====  ===============================  ==========================================
cycle  read bus                         source
=====  ===============================  ==========================================
2      beat 0, block bits 255:0          read register, ``u_buf_a`` row ``2s``
3      beat 1, block bits 511:256        hold register, ``u_buf_b`` row ``2s``
4      beat 2, block bits 767:512        read register, ``u_buf_a`` row ``2s + 1``
5      beat 3, block bits 1023:768       read register, ``u_buf_b`` row ``2s + 1``
=====  ===============================  ==========================================

A request for an empty slot reads the macros as usual and drives zeros on the
read bus. An immediate assertion in the RTL checks that the first beat is on
the read bus by cycle 4 of its dispatch, so that it lands by cycle 6.

Edge-exchange station
~~~~~~~~~~~~~~~~~~~~~

The dispatcher reports each placement in cycle 0, and the station records it at
the end of cycle 1. The station keeps four records per producing slice for
requests with a valid produce mark, used in placement order, and record ``r``
of a slice uses that slice's edge buffer ``r mod 2``. A record holds the
producer's level and, once the next request is placed, the consumer's forward
level. The dispatcher places a
producing request only on a slice whose next record is free. That record is the
oldest of the slice, and only earlier requests can hold it, so this wait cannot
form a cycle with the waits of the Edge exchange section. With producers of
level 3 or more a slice never needs more than four records.

A vertex from ``xo`` belongs to the oldest record of its slice that has not
written all its vertices. It is written into that record's buffer in its
arrival cycle when the record owns the buffer and the slice's four-entry
``xo`` queue is empty, and otherwise waits in that queue. An ``xo`` credit is
returned in the cycle after each write into a buffer. Records complete and free
their buffers in placement order, including records of level 0, which have no
vertices.

For each consumer slice the station forwards only for the oldest pending
consumer. A consumer slice keeps its pending consumers in a two-entry queue,
and each entry holds the producer's record, the low five bits of the
producer's sequence number and the number of vertices to forward, all known
when the consumer is placed. The head entry is a register, so the forwarding
decision of a cycle starts from registers. A stored vertex is forwarded in any cycle after it was written. A
vertex that arrives on ``xo`` while its consumer waits for exactly that vertex,
with the ``xo`` queue empty and an ``xi`` credit available, is written and
forwarded in the same cycle, so ``xi_valid`` is high in the cycle after
``xo_valid``. The station rebuilds the level field of ``xi_data`` from the
position ``t`` and the sequence field from the consumer's entry. It stores 16
bits per vertex. An immediate assertion in the RTL checks the one-cycle path.

Merge pipeline
~~~~~~~~~~~~~~

Each lane registers ``vtx_valid`` and ``vtx_data`` beside its slice and writes
the micro-vertex into its eight-entry FIFO in the next cycle. The FIFO feeds the
two-entry skid register whenever the skid register's second entry is empty, and
returns a ``vtx`` credit in the next cycle. A micro-vertex that finds its lane
empty is on ``mv_valid`` three cycles after it was on ``vtx_valid``.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

A register write takes effect at the ``clk_half`` edge that accepts the later
of the address and the data, and ``s_axi_bvalid`` rises one ``clk_half`` cycle
later. Read data is registered at the edge that accepts the address. A write of
1 to ``CONTROL[0]`` is held for one ``clk_half`` cycle and is turned into a
single-cycle clear in the core domain by an edge detector. The clear acts in the
core cycle that starts at the edge that takes the write. Error events from the
slices and the top are registered once before they are counted.

``ID`` reads 0x444D4D01 in releases 1.0 and 1.1 and 0x444D4D02 from release
1.2, and its bits 7:0 are the revision. Release 1.2 adds the error summary in
``STATUS[6]``, which earlier releases read as 0. The summary is 1 when any
``ERRORS[k]`` counter is nonzero. A ``STATUS`` read takes the summary from the
counters at the same edge as an ``ERRORS`` read, so it agrees with the counts
that reads accepted at that edge return.

Each reset synchronizer output is registered once more in every unit and once
per slice (``rst_n`` of the slices). ``req_ready`` rises at the seventh clock
edge that samples ``rst_n`` high after a core reset, and, after an AXI reset,
at the fourth core edge after the synchronized AXI reset ends.

The edges of a reset are counted from the first edge that samples it low,
which is edge 1. For the AXI reset that is an ``s_axi_aclk`` edge, and the
``clk`` edges are counted from it. With ``test_mode`` low, ``req_ready`` is low
after edge 3 of a core reset. The core reset takes effect at edge 4, which
clears the queue and the error counters and after which ``mv_valid`` and
``fill_credit`` are low as well. No request is taken at edge 4 of a core reset.
A request held on the port through the reset waits, is taken in the first
cycle in which ``req_ready`` is high again, and is decoded. An AXI reset holds
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low after edge 3,
lowers ``req_ready`` at edge 4, and returns the format table, ``s_axi_bvalid``
and ``s_axi_rvalid`` to their reset values at edge 5. A request accepted at
edge 4 or earlier therefore keeps the widths from before the reset.

A core reset alone leaves the AXI slave running. A read returns the register
as it stood at the ``s_axi_aclk`` edge that accepted its address, and holds
that data and its response until ``s_axi_rready`` is high, even when a core
reset starts in between. A read of ``ERRORS[k]`` accepted at edge 4 of a core
reset or earlier therefore returns the count, and one accepted later in the
reset returns 0. ``STATUS[6]`` follows the same rule.

Errors
------

Eight saturating 16-bit counters in the core domain count the following
events. Several events in one cycle add together.

=====  ================================================================
index  event
=====  ================================================================
0      malformed block: the corrections of a request run past bit 1,023
1      target level 6 or 7
2      produce mark with edge field 3
3      consume mark with edge field 3
4      fill beat without a credit
5      orphan fill beat 1
6      mismatched edge marks
7      request for an empty slot
=====  ================================================================

Events 0 to 3 are found by the slices and reported on ``err_event``, and the
others are found at the top.

Clocks and resets
-----------------

``clk`` runs at 0.889 ns. ``clk_half`` (port ``s_axi_aclk``) runs at 1.778 ns
and comes from the same clock controller as a divide-by-two whose rising edges
coincide with every second rising edge of ``clk``. The two clocks are timed as
synchronous. Paths from ``clk_half`` to ``clk`` get one core period and paths
from ``clk`` to ``clk_half`` launch on either core edge, so no exception is
needed. Both trees are balanced to the same mean arrival.

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each is
asserted asynchronously outside and synchronized by a two-flop synchronizer in
its own domain, then used synchronously. ``rst_n`` must stay low until at
least four ``clk`` edges have sampled it low. With ``test_mode`` high the
synchronizers are bypassed and the tester drives the resets directly.

A core reset alone clears every request, descriptor, block store, fill beat and
micro-vertex in flight, empties every slot, clears the error counters, and
holds ``req_ready``, ``mv_valid`` and ``fill_credit`` low. The format table and
the AXI interface are untouched. When it ends, the block returns both fill
credits. The fabric holds its credit count at zero while ``rst_n`` is low and
counts ``fill_credit`` from the release.

An AXI reset alone returns the AXI interface and the format table to their
reset values. Requests already accepted keep their widths. ``req_ready`` is low
during either reset, from the edge given in Registers and resets.

Size
----

Sizes are given in sign-off's count of logic cells. The first estimates were
24,000 cells for a slice and 15,000 for the top. No function was cut and
nothing was added to bring the design to either figure.

A slice holds about 37,000 logic cells (36,733 in ``slice-signoff-15``). Its
size comes from what it must hold and compute. It has 5,846 scan flops in the
same run, 3,072 of them in the two descriptor stores and two block stores that
let a request land while the one before it streams, and the position datapath
carries the base and direction sums of three components through seven stages.
A lane is about 260 cells, so ``LANES`` cannot bring the slice near the first estimate: four lanes
would save about 1,000 cells and add 62 cycles to a level-5 decode. ``LANES``
stays at 8.

The top holds about 45,000 to 48,000 cells. Its synthesis gives about 47,700
(47,717 cells in ``top-signoff-17``, 44,628 of them logic cells). The top has
15,955 scan flops of its own in the same run, most of them in storage that the
function needs:

=========================================  ===========================
storage                                    bits
=========================================  ===========================
station, two whole-edge buffers per slice  8 x 31 x 16 = 3,968
merge FIFOs and skid registers             4 x (8 + 2) x 96 = 3,840
request queue with widths                  5 x 468 = 2,340
block launch registers beside the slices   4 x 256 = 1,024
fill buffer                                2 x 512 = 1,024
=========================================  ===========================

Floorplan
---------

The slice is 116.64 x 112.86 um, with a core of 114.48 x 110.7 um
(12,673 um2). The core is sized so that the synthesized cells and the eight
banks fill 54% of it at the floorplan. The first synthesis gave 5,107 um2 of
cells besides the banks (``slice-synth-1``), before the position datapath was
rewritten. In the build of ``slice-signoff-15`` the synthesized cells take
5,020 um2 and the banks 1,873 um2 at the floorplan, 54.4% of the core. After
routing the cells (6,309.6 um2) and the banks (1,872.6 um2) fill 64.6% of the
core in the same run, or 65.3% with the 92 um2 of tap cells that the flow's
final report also counts. The banks (8.36 x 28 um each) stand along the
south edge in four mirrored pairs. The two banks of a pair face their pins
toward a shared channel that opens north toward the lanes, and the channel is
sized for about five hold buffers on every bank input that logic drives. The
pins are on two edges of the slice as placed in R0, on M4 and M5 so that the
top can reach them:

=====  ===================================================================
edge   pins, from the outer end inward
=====  ===================================================================
north  descriptor, status and test, micro-vertices, edge exchange
east   block pins, with ``clk`` at the inner (north-east) corner
=====  ===================================================================

The top's outline follows from the slice and the band. Its height is two
slice heights and the planned 32 um band, 257.72 um, rounded up to whole
0.27 um rows, which gives 257.85 um. Its width is 1.2 times that on the
0.054 um site grid, 309.42 um. The top is therefore 309.42 x 257.85 um
(79,784 um2). The top logic forms a cross: a vertical column 76.14 um wide (the
width less two slice widths) and a horizontal band 32.13 um tall. The cross
covers 27,128 um2 and holds the two block-buffer macros (5,586 um2). In
``top-signoff-17`` the top's own cells take 10,080 um2, 46.8% of the 21,542 um2
beside the macros, and with the slices and macros the die is 85.8% full. The
slices fill the four quadrants, mirrored so that every block and clock pin
faces the column and every descriptor pin faces the outer end of the band:

=============  =============  ============
instance       quadrant       orientation
=============  =============  ============
``u_slice0``   north-west     MX
``u_slice1``   north-east     R180
``u_slice2``   south-west     R0
``u_slice3``   south-east     MY
=============  =============  ============

``u_buf_a`` stands in the north arm and ``u_buf_b`` in the south arm, each
with its pins facing the strip on one side of it. The request pins are on the
west edge, the fill pins on the north edge, the micro-vertex pins on the east
edge, and the AXI4-Lite, clock, reset and scan pins on the south edge. There is
no plain channel between partitions.

The band must carry every horizontal top signal. A count from the synthesized
netlist of ``top-place-2`` (commit 50d743a) with these pin sides
(``make top-band-count``) gives 546 signals across the west edge of the column
and 447 across the east edge, 50% and 41% of the M4 and M6 tracks of the band
after the supply straps. The limit is 60%.

Power grid
----------

Both levels use M1 and M2 rails with M5 straps (0.12 um at 5.4 um) and M6
straps (0.288 um at 5.4 um). The slice's supply pins are its M6 straps, and it
routes signals up to M6. The top routes signals up to M7 and adds M7 straps
(0.544 um at 10.8 um), and M8 and M9 straps (1.6 um at 10 um) that carry the
supply across the die and down to the slices' M6 pins. At a 20 um pitch the
drop on VSS was 1.67% (``top-signoff-1``), over the top's share below. The
register-file banks and the block-buffer macros have their supply pins on M4,
which M5 straps cross. Vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and vias
between M8 and M9 a pitch of 0.114 um, because the default via arrays break
the PDK's via spacing rules there.

The 2.5% static drop is shared out as 1.5% for the top, measured to the
slices' supply pins, and 1.0% inside a slice, since the two drops add. At the
typical corner's 0.70 V that is 10.5 mV and 7.0 mV. The top takes the larger
share because its mesh carries the current of all four slices and both macros
across the die. The routed layouts drop 0.94% on VDD and 1.36% on VSS at the
top (``top-signoff-17``) and 0.35% and 0.43% in the slice
(``slice-signoff-15``), 1.29% and 1.79% in all. For IR analysis a 64x64 bank
counts 1.2 mW and a 256x256 macro 4 mW.

Clock tree
----------

``clk`` enters at the centre of the south edge and ``s_axi_aclk`` beside it.
Flops and clock buffers are LVT, except where the ECO on the routed top swaps
them (see Routed-database ECO below). The tree builder builds the top's register
tree, with the clock gates and their registers, while the slice and SRAM clock
pins are held off it. The four slice clock pins, which sit at the inner
corners, are then driven by a branch of their own from one buffer at the centre
of the die. The slices' registers see that branch's arrival plus the slice's
own mean insertion, taken from its routed views (290.8 ps at SS,
``slice-signoff-10``), and delay buffers ahead of the branch or of the top's
tree bring the two means within half a buffer. Each SRAM clock pin joins the
buffer of its own net's tree, at any level, within 60 um whose arrival is
nearest 45 ps before the registers' mean, since its inputs need 50 ps of hold.

``clk_half`` gets a tree of its own over all of its 384 registers: the
AXI4-Lite slave in the south arm and the format table, which it writes, beside
the dispatcher at the west end of the band. Paths between the two clocks are
timed in both directions, so delay buffers at the ``s_axi_aclk`` port are added
while the mean arrival at its registers leads that of ``clk`` by more than
10 ps.

Every flop and SRAM clock pin must see at most 600 ps of insertion on ``clk``
and 700 ps on ``clk_half``, with at most 100 ps of skew across the slices and
the top. The slice's own tree takes its mean insertion, 290.8 ps at SS
(``slice-signoff-10``), and the top's slice branch the rest up to the top's
register mean, so that the slice's registers share that mean. With the registers' spread held within the 100 ps
skew, the latest pin lies at most about 50 ps after a mean of at most 550 ps.
The slice's registers spread 47.7 ps at SS in its own run (290.6 to 338.3 ps,
``slice-signoff-6``, the layout that ``slice-signoff-8`` signs off), and
105.6 ps with its bank clock pins, which lead them. The slice's tree therefore
delays each bank's two clock gates until its clock pins come 35 ps before the
registers' mean (``slice-signoff-10``: the slice's pins then spread 66.9 ps in
the flat report).

In the top, the tree is built in four steps, each against the spread that the
step before left:

* After the tree builder, a register that it hung on a net driving leaf
  buffers joins the nearest of those leaves, and loads of a tree buffer more
  than 90 um away get a buffer of their own, halfway between the driver and
  their centre.
* Each gated branch, and each leaf of the ungated tree, whose registers lead
  their clock's mean by more than half a buffer gets delay buffers that aim it
  20 ps after the mean; later branches stay. On placement estimates this left
  the branches from -17.8 to +34.5 ps of the mean (``top-cts-10``).
* On global routing, each leaf is measured again: one more than 30 ps early
  gets delay buffers, and one more than 30 ps late loses a delay buffer of the
  step before where one feeds it alone. In the routed top of
  ``top-signoff-9`` the placement estimate of a register's arrival against the
  mean was off by up to 36 ps, and the global-routing estimate by up to 22 ps.
* On the routed database, the ECO below swaps the leaves at the ends.

The flat clock report of the routed design (``runs/flat_clocks.txt``,
``top-signoff-17`` with ``slice-signoff-15``) measures every flop and the 66
SRAM clock pins, the banks' write clocks among them, and gives 540.6 ps of
insertion on ``clk`` and 496.3 ps on ``clk_half`` at SS, and 94.0 ps of skew on
``clk`` at SS (62.1 ps at FF), from a block-buffer macro to a slice register,
and 16.3 ps on ``clk_half``. Release 1.0, before these steps, read 138.1 ps on
``clk`` at SS.

Hold is checked at FF and SS with 10 ps of uncertainty. The top's repair aims
5 ps above that, because with a 15 ps margin 13,646 scan shift paths were
under it after the tree (``top-cts-1``), and their hold buffers used up
repair's buffer limit before the input registers were mended. The slice's
repair aims 15 ps above it. Port budgets have a minimum delay of 0 ps from the
mean arrival, so the spread of the port registers around the mean comes out of
their hold slack.

Routed-database ECO
-------------------

The top's last misses are mended on the routed, filled database, by swaps
between threshold-voltage twins only, which share footprint and pins, so that no
wire changes: the detailed router, run again over a routed top to route a few
changed nets, reports violations on wires that it keeps. The stage makes these
swaps:

* RVT drivers within 10% of the 320 ps slew limit go to LVT.
* RVT cells on paths with less than 12 ps of setup go to LVT while the
  endpoint keeps 2 ps of hold.
* Cells on paths with less than 2 ps of hold go to RVT while the endpoint keeps
  12 ps of setup, and so does the launching register where every cell between
  is RVT already.
* The leaf and the delay buffer ahead of port registers that arrive within
  8 ps of the port-skew bound (the mean plus 5% of the period) go to SLVT.
* Leaves of ``clk`` whose registers come more than 40 ps after the mean go to
  SLVT, and those more than 40 ps before it to RVT, each with the buffers above
  that drive it alone, so that the top's registers stay within the part of the
  100 ps skew that the slices' own 67 ps spread leaves.
* Where a hold miss starts at an input port and its cells are RVT already, the
  capturing register's leaf goes to SLVT, and then the buffers above it one
  level at a time, while every register below keeps 12 ps of setup and the
  worst hold gets no worse.

The 12 ps setup margin covers the gap between flat timing and the top's own
run, which timed a path from ``u_slice3`` into ``u_exchange`` 8.6 ps better
(``top-signoff-6``). The stage times the functional mode, with the shift
mode's budget of the ``scan_in`` ports on ``clk`` added to it. The functional
mode puts ``scan_in[19]``, whose chain starts on ``clk_half``, on
``clk_half``, and the register nearest the mean of ``clk`` arrives 21.4 ps
before the one nearest that of ``clk_half`` at FF (``top-signoff-15``). The
rest of shift mode is left to sign-off.

Test
----

Every flop is a scan flop. A slice has four chains and the top four of its own
(three on ``clk``, one on ``clk_half``), twenty in all at the top ports. In
``func`` mode ``test_mode`` and ``scan_en`` are 0, and every ``scan_out`` is
gated by ``test_mode``. In ``shift`` mode both clocks carry the 100 MHz tester
clock. Clock gates are the PDK's ICG behind ``dmm_clock_gate``, with the test
enable on ``scan_en``.

Test plan
---------

The top-level testbench (``tb/kiamara_dmm_tb.sv``) drives every port of
``kiamara_dmm``. Each run reads its commands, blocks and expected positions
from ``tests/cases``, which the reference model writes
(``python3 model/make_cases.py``), and is named by its ``+test`` argument. The
bench checks every micro-vertex against the model, the order within each lane,
the valid/ready rule on the east ports, the order and slots of
``req_release``, the fill credits and every AXI response. In every run it also
holds the reset edges of the Registers and resets section. After edge 3 of a
core reset ``req_ready`` is low, and after edge 4 ``mv_valid`` and
``fill_credit`` are low. After edge 4 of an AXI reset ``req_ready`` is low,
after edge 3 no AXI channel is ready, and after edge 5 no AXI response is
valid. ``req_ready`` stays low for three cycles after the later reset ends.

The bench and its cases are those of release 1.2, which adds checks of
``STATUS[6]`` and of the ``ID`` revision. In every run, each check of the error
counters ends with a ``STATUS`` read. Its bit 6 must agree with the counters as
last read and, where the model knows every count, with the model.

===============  =====================================================================================================================================================================
run              cases
===============  =====================================================================================================================================================================
``workload``     sustained level-5 requests on four lanes, which give the throughput
``levels``       every level with widths 0 to 15 and every shift, eight level-5 requests from idle, first micro-vertex latency
``exchange``     every pair of produced and consumed edges, unequal levels, chains, unmatched consume marks, pairs on one slice, forwarding to the oldest consumer
``strip``        strips of producers and consumers from idle and with lanes held low
``stalls``       random ``mv_ready`` at three rates
``fill``         empty slots, refills, two fills of one slot, a refill under a queued request, dispatch between two beats, orphan and creditless beats, a core reset between two beats
``formats``      table writes and an AXI reset while requests on the entry wait
``registers``    every register, responses, strobes, write order, error events, counter clear, the ``ID`` revision, ``STATUS[6]`` with each class of error event alone, counted once and twice
                 from a clear, ``ERRORS`` and ``STATUS`` reads whose address is taken from two core edges before to three after an orphan is counted, an orphan counted from two
                 core edges before to three after the edge that takes a clear, and ``ERRORS`` and ``STATUS`` reads taken with a clear's write and one and two ``clk_half`` cycles after it
``reset_core``   core resets in mid-traffic with the queue full, in functional and in test mode, ``STATUS[6]`` during a core reset and in the first cycle after it, and after an
                 empty-slot error before and after a core reset
``reset_axi``    AXI resets in mid-traffic with the queue full
``saturate``     counter saturation and clear, ``STATUS[6]`` at each power of two of the count, on the way to saturation, after the clear and while counting again
``cycle_exact``  reset edges, ``ERRORS`` and ``STATUS`` reads that a core reset meets, the orphan check and the credit return
===============  =====================================================================================================================================================================

The reset cases and the runs that make them:

======================================================================================  ===============================
case                                                                                    runs
======================================================================================  ===============================
core reset alone from idle, ``req_ready`` low after edge 3                              ``cycle_exact``
core reset in mid-traffic with the queue full                                           ``reset_core``
core reset with room, a request held for edge 4 or from edge 1 waits and is decoded     ``cycle_exact``
request in the first cycle after a core reset                                           ``reset_core``, ``cycle_exact``
fill beats at the first credit after a core reset                                       ``cycle_exact``
AXI read in the first cycle after a core reset                                          ``reset_core``, ``cycle_exact``
AXI reset alone from idle, ``req_ready`` low after edge 4                               ``cycle_exact``
AXI reset in mid-traffic with the queue full                                            ``reset_axi``, ``formats``
AXI reset in mid-traffic, a request taken at edge 4                                     ``cycle_exact``
request and table read in the first cycle after an AXI reset                            ``reset_axi``
request and table write in the first cycle after an AXI reset                           ``cycle_exact``
``ERRORS`` or ``STATUS`` read with its address at edges 0 to 6 of a core reset          ``cycle_exact``
``ERRORS`` or ``STATUS`` read held by ``s_axi_rready`` through a core reset             ``cycle_exact``
core reset between the two beats of a fill                                              ``fill``
``rst_n`` with the synchronizers bypassed in test mode                                  ``reset_core``
======================================================================================  ===============================

In ``cycle_exact`` no request is taken at edge 4 of a core reset, and a request
held on the port through the reset is taken in the first cycle in which
``req_ready`` is high and is decoded. The one taken at edge 4 of an AXI reset
is decoded with the widths from before the reset. The request that waits
through an AXI reset meets a table write made in the first cycle after it, and
uses the written widths. After every reset ``req_ready`` must rise at edge 7,
counted from the first edge that samples the reset high.

For the orphan check, ``cycle_exact`` sends beat 1 of a half slot and a copy of
it at four offsets around a block read, and one orphan behind a beat that the
read holds. Each copy must count as an orphan, the slot must keep the first
beat, and each credit must return exactly as the Block buffer pipeline section
gives it: 4 cycles after the beat for a beat or orphan that leaves at once, and
5 or 6 cycles when the read holds the beat or the one ahead of it.

All twelve runs of the release 1.2 bench pass on the release 1.2 RTL (the
runs record, section "Release 1.2: the new layout"), and none of its cases is a
known miss. A case whose run fails stays in these tables with the failure noted
beside it.
