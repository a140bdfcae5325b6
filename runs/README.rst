Kiamara-DMM runs
================

Every run is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 25 ps
setup and 10 ps hold uncertainty, scan flops and clock gates in. Up to
placement the clocks are ideal; from the clock tree on they are propagated.
Hold is at the fast corner. Area is the standard-cell area after the stage,
without the macros and slices. DRC is the detailed router's count.

=====================  ======  =========  ===============  ==========  ==========  ========  ========  =====  ==========  =============================
run                    level   commit     stage            WNS (ps)    TNS (ps)    hold      overflow  DRC    area (um2)  record
=====================  ======  =========  ===============  ==========  ==========  ========  ========  =====  ==========  =============================
slice-synth-1          slice   82693fd    synthesis        --          --          --        --        --     5,107       first synthesis
slice-place-1          slice   3d30ca0    3_place          -72.8       -18,822     -8.5      --        --     5,531       slice placement
slice-place-2          slice   5cc92df    3_3_place_gp     +5.6        0           --        --        --     5,527       slice placement
slice-place-2          slice   5cc92df    3_place          -1.3        -1.3        -13.9     --        --     5,527       slice placement
top-place-1            top     82693fd    3_place          -145.3      -21,776     -13.1     --        --     --          top placement
top-place-1            top     82693fd    3_6 repair       -2.3        -31         0.0       --        --     --          top placement
top-place-2            top     50d743a    3_3_place_gp     -59.4       -1,604      -13.0     --        --     --          top placement
top-place-2            top     50d743a    3_place          -69.7       -1,939      -13.4     --        --     9,021       top placement
top-place-2            top     50d743a    3_6 repair       -0.6        -0.6        -0.2      --        --     --          top placement
top-place-3            top     ba41f51    3_place          -12.4       -12.4       -8.1      --        --     --          top placement
slice-route-1          slice   294e092    4_cts            +0.2        0           +15.0     --        --     --          slice clock tree and routing
slice-route-1          slice   294e092    5_1_grt          +0.1        0           +15.0     0         --     --          slice clock tree and routing
slice-route-1          slice   294e092    6_final          +5.0        0           +6.9      0         0      6,394       slice clock tree and routing
top-place-4            top     294e092    3_place          -5.7        -8.4        -8.2      --        --     --          top clock tree
slice-eco-2            slice   2739dc8    5_4_eco          --          --          --        --        0      --          slice ECO and second whole run
slice-eco-3            slice   dc19684    5_4_eco          --          --          --        --        0      --          slice ECO and second whole run
top-place-5            top     2739dc8    3_place          -10.7       -165.6      -12.8     --        --     --          top clock tree, second pass
top-cts-3              top     2739dc8    4_cts            +0.6        0           -59.2     --        --     --          top clock tree, second pass
top-grt-2              top     2739dc8    5_1_grt          +0.1        0           +5.0      0         --     --          top clock tree, second pass
top-grt-5              top     b8ca2f8    5_1_grt          +0.0        0           -35.7     0         --     --          top clock tree, second pass
top-cts-4              top     4d45367    4_cts            +0.6        0           -53.6     --        --     --          top clock tree, third pass, and routing
top-grt-6              top     4d45367    5_1_grt          +0.3        0           -19.4     0         --     --          top clock tree, third pass, and routing
top-route-3            top     4d45367    5_route          --          --          --        --        0      --          top clock tree, third pass, and routing
top-signoff-1          top     4d45367    6_final          -9.2        --          -100.9    --        --     10,761      top whole run on the layout
slice-signoff-6        slice   2fe7ccc    6_final          +4.1        0           +9.2      0         0      6,303       rebuild and the top's fourth layout
top-place-6            top     2fe7ccc    3_place          -2.3        -2.3        -13.1     --        --     --          rebuild and the top's fourth layout
top-cts-5              top     2fe7ccc    4_cts            +0.4        0           -41.8     --        --     --          rebuild and the top's fourth layout
top-grt-7              top     2fe7ccc    5_1_grt          +10.1       0           -26.0     0         --     --          rebuild and the top's fourth layout
top-route-4            top     2fe7ccc    5_route          --          --          --        --        0      --          rebuild and the top's fourth layout
top-signoff-2          top     2fe7ccc    6_final          -7.2        -7.7        -34.2     --        0      10,794      rebuild and the top's fourth layout
top-place-7            top     ab5ffe4    3_place          -24.2       -981.4      -12.8     --        --     --          rebuild and the top's fourth layout
top-cts-6              top     ab5ffe4    4_cts            +0.2        0           -67.4     --        --     --          rebuild and the top's fourth layout
top-grt-8              top     ab5ffe4    5_1_grt          +10.2       0           -25.9     0         --     --          rebuild and the top's fourth layout
top-place-8            top     b83f3db    3_place          -15.2       -153.6      -13.3     --        --     --          closure pass on the top's tree and chains
top-cts-7              top     b83f3db    4_cts            +0.0        0           +5.0      --        --     --          closure pass on the top's tree and chains
top-grt-9              top     b83f3db    5_1_grt          +10.2       0           +5.0      0         --     --          closure pass on the top's tree and chains
top-eco-2              top     2228485    5_4_eco          +4.9        --          --        --        --     --          closure pass on the top's tree and chains
slice-cts-2            slice   2d151ff    4_cts            +0.2        0           +15.0     --        --     --          slice bank clocks and input hold budgets
slice-signoff-7        slice   2d151ff    6_final          -105.3      --          +10.4     0         0      6,386       slice bank clocks and input hold budgets
=====================  ======  =========  ===============  ==========  ==========  ========  ========  =====  ==========  =============================

The top's runs use the slice's placed views of the same time. ``top-place-2``
ran on the RTL of the top that had the format table moved next to the
dispatcher, which was committed later with the top's timing fixes.

First synthesis
---------------

The first synthesis of the slice at ``LANES = 8`` gave 41,641 cells and
6,980 um2 with the banks, against a plan of 24,000 cells. The position
datapath alone was 17,588 cells, because it multiplied the barycentric weights
into every base and direction component. It was rewritten to step the exact
interpolation sums from vertex to vertex, which removed eighteen small
multipliers with no change at the ports (the bench still passes). The
flow's synthesis after that change gives about 42,500 mapped cells per slice in
the flow's own count, which includes buffers, the scan flops and ``-noabc``
mapping. A lane is only about 260 cells, so ``LANES`` cannot bring the slice
near its estimate. ``LANES`` stays at 8, where a level-5 decode takes 115
cycles (177 at 4 lanes), well inside the 561-cycle stream. The top's first
synthesis gave about 48,700 instances, against 15,000 planned. Both are within
sign-off's size bar (1.5 times the locked ``cells``), and no function was cut
or added to change them.

Slice placement
---------------

``slice-place-1`` missed by 72.8 ps. The worst paths all began at the read
pointer of the ``xi`` receive FIFO and ran through the decision to take a
forwarded vertex, which depended on the head vertex's bank, into the error
pulses, the level-buffer write enables and masks (381 endpoints), the write
clock-gate enables and the edge output registers::

  u_level_buffer/g_half[*].g_bank[*].u_bank/u_macro/wmask_in[*]   -64.9   381
  u_level_buffer/g_half[*].g_bank[*].u_bank/u_write_gate/u_icg/ENA -55.4     8
  err_event[*]                                                    -72.8     1

The take decision was made independent of the head's bank (a vertex is taken
when no row write is due in the next cycle), and the bank write port now comes
straight from registers loaded a cycle ahead. ``slice-place-2`` then closed to
-1.3 ps at detailed placement, on 13 endpoints of the position output's final
three-operand add, and met at global placement. The SLVT share is 16.3%.
Hold at the banks' inputs is -13.9 ps before the clock tree, which the
floorplan's pin channels leave room to repair.

Top placement
-------------

``top-place-1`` missed by 145.3 ps on the 80 width fields of the request
queue. The format index came from ``req_data`` with its 355 ps budget and went
through the 16-to-1 table lookup into the queue in the same cycle. The
320-bit table also crossed the band between the registers and the dispatcher,
so the west edge of the column carried 813 signals (59% of the band's tracks
at a 40 um band). In ``top-place-2`` the table sits next to the dispatcher,
and the west edge carries 546 signals, 50% of the tracks at the planned 32 um
band. Its worst path then runs from the station's ``forwarded`` state (about
62 loads) through an XNOR compare and an OR tree into the consumer records,
16 cells and 910 ps against 840 ps. A repair step after placement brings it to
-0.6 ps.

For ``top-place-3`` the request is written into its queue entry straight from
the west port and its widths follow a cycle later through a decoded select,
the queue's beats are read from the dispatched entry under one-hot pointers
instead of through a 461-bit dispatch register, and the station keeps a
two-deep queue of placements per consumer slice, which removes the 16-to-1
forward-level lookup. On the same slice views the worst slack went from
-141.6 ps to -12.4 ps without a repair step, on one endpoint::

  u_exchange/consumer_first[*][*]                                -12.4     1

The path runs from the station's write record through the send and pop
decisions into the consumer queue's input select. Top cells after synthesis
fell from 54,305 to 49,576 instances.

Slice clock tree and routing
----------------------------

``slice-route-1`` is the first run of the slice through its clock tree, routing
and GDS (``make slice-final``, eight threads from the clock tree on). The tree
is built from LVT BUFx12 with clock wires estimated on M5, and timing repair
runs only once the tree is in, after the constraints are read again so that
the port budgets follow the registers' mean arrival. Right after the tree the
worst setup slack was -115 ps, almost all of it on the enables of the level
buffer's clock gates, which sit near the root and so see the clock 200 ps
before the registers that drive them. Repair closed setup and put in 3,305 hold
buffers (7.9% of the area), nearly all on scan paths from one flop's QN to the
next one's SI::

  Clock clk
   383.59 source latency u_position/u_vtx_credits/count[3]$_SDFF_PP1_/CLK ^
  -157.85 target latency u_level_buffer/g_half[0].g_bank[0].u_bank/u_read_gate/u_icg/CLK ^

Global routing had no overflow (M2 and M3 at 48% and 47%), and its parasitics
took setup to -42.8 ps on 279 endpoints before repair and +0.1 ps after it,
with 288 more hold buffers and no antenna violation. The detailed router took
93 minutes and five iterations (15,299, 2,280, 1,527, 42 and 0 violations).
The flow's final report with extracted parasitics gives +5.0 ps setup and no
hold violation (worst +6.9 ps, at a bank's write port at the fast corner). The
mean clock arrival at the slice's registers is 290 ps at SS and 178 ps at FF
in the routed views, 16 ps less than in the views of the slice after its tree.
The die stays 116.64 x 112.86 um, and cells take 8,267 um2 with the banks
(65%). The flow's own drop analysis read 4.2% on VDD, fed from all of the M6
pins at once. ``make scan-shift-slice`` on the routed netlist shifted through
all four chains (1,461, 1,462, 1,461 and 1,462 flops, two of them inverting).

.. image:: dmm_slice_route.png

Top clock tree
--------------

``top-place-4`` is the top placed again from committed sources at 294e092, on
views of the placed slice; it misses by 5.7 ps on two endpoints of the
station's consumer data. Its clock tree (``top-cts-1``) reads views of the
slice with its tree. Three trials came first.

With the SRAM clock pins taken off the tree and the slices left on it, the tree
builder put the four slice pins on one macro tree with the 329 clock gates,
balanced that tree to the slices' 767 ps of internal insertion (views of the
placed slice, with no tree), and added 1,656 delay buffers. With views of the
slice after its tree it added 197, but the top's registers still spread from
309 ps to 714 ps, with every register behind a gate late. Taking the slice pins
off the tree too left the top's own registers between 391 and 491 ps at SS
(median 454), and the hook then builds the slice branch: one BUFx12 at the
centre of the die, where the four slice clock pins meet, and delay buffers
ahead of it or ahead of the top's tree until the mean at the slices' registers
(pin arrival plus the slice's measured 306 ps) is within half a buffer of the
top's. One buffer ahead of the top's tree was enough::

  clock tree: slice registers at 517.8 ps, top registers at 455.7 ps
  clock tree: slice registers at 509.2 ps, top registers at 491.8 ps
  clock tree: 1 delay buffers, slices -17.5 ps from the top's registers
  clock tree: 17 delay buffers on clk_half, -8.6 ps ahead of clk

``clk_half`` reaches its 384 registers in about 140 ps on its own, so 17
buffers beside its port delay it to the core clock's mean. The SRAM clock pins
join a leaf of the register tree within 60 um whose arrival is nearest 30 ps
before the registers' mean (474 ps and 426 ps at SS for the two macros).

Setup after the tree was -153 ps, on the enables of the station's row clock
gates and on the SRAM chip enable, and repair closed it (+0.1 ps). Hold did not
close: 18,310 endpoints were under the 15 ps margin, 19,872 hold buffers went
in, and -61.8 ps is left at the write data of one SRAM. Most of the buffers
serve the block-fill and request inputs, whose registers are clocked up to
80 ps (FF) after the register nearest the mean, against which the inputs' zero
minimum delay counts::

  u_block_buffer/input_data[479]$_DFF_P_/D   required 410.60  arrival 279.69  -130.91 (FF, before repair)

The default limit of a fifth of the cells in new buffers stopped the first try
with RSZ-0060 at 11,760 buffers, so the hook allows half.

``scripts/scan_shift.sh top`` on this database with the routed slice inside
shifted through all 20 chains (``scan_shift_top.txt``): 16 slice chains of
1,461 or 1,462 flops, three top chains of 5,190 or 5,191 on ``clk`` and one of
384 on ``clk_half``, each with the polarity traced from the netlist.

``top-route-1`` is the global routing of that database, with no overflow (M2
to M6 at 29% to 40%). Its parasitics put setup at -48.3 ps on 166 endpoints
before repair. At the commit of this record, hold repair at that stage had
been at -20.5 ps on the scan input of a block-buffer register for an hour, and
detailed routing had not started.

Flat timing and clocks
----------------------

``make flat-timing`` and ``make flat-clocks`` read both levels' netlists in
``sta``, the slice four times with its own parasitics under each instance. The
first runs (``flat_timing.txt``, ``flat_clocks.txt``, ``slvt_share.txt``) took
the top after its clock tree (``top-cts-1``, parasitics estimated from
placement) and the routed slice (``slice-route-1``, extracted). At SS the
slices' registers sit between 449 and 558 ps and the top's between 409 and
574 ps, so insertion passes (574.3 ps against 600) and skew misses by 0.5 ps
(100.5 ps, from a block-buffer launch register to a station row). The slices
hold inside themselves flat as alone (+11.0 ps at SS); every hold miss is in
the top, at the SRAM write data (-58.1 ps at FF) and on scan inputs of
the station rows. SLVT is 10.8% of all cells.

Whole sign-off runs
-------------------

``slice-signoff-1`` is ``make slice-signoff`` on the layout of
``slice-route-1`` (excerpt in ``dmm_slice_signoff.txt``). It ran under the old
list of open items, which still had a row for every layout check, so each
check that passed under such a row is reported as a failure that asks for the
row to go. Read that way, the slice passed every check but two items of
``electrical`` and one of ``structure``:

=========================  ===============================================================
item                       finding
=========================  ===============================================================
``slew/func/SS``           16 bank clock pins at up to 0.396 ns (limit 0.32), from ICGx1
``port_buffers``           ``scan_out[0..3]`` driven straight by the chains' AND gates
``unread_input``           ``xi_data[23:19]``, the producer's sequence field, never read
=========================  ===============================================================

The unread bits are now listed under ``[[allow]]`` with their reason, which
``signoff run --only structure`` accepted. The other two are the work of
``flow/dmm_slice/eco.tcl``, a scripted stage on the routed database: it upsizes
the 16 gates to ICGx3 in place, puts a BUFx2 ahead of each ``scan_out`` and
routes the touched nets again. Its first run cleared only the changed cells'
nets and stopped in the router with DRT-1231 on a neighbour's pin
(``u_position/_25800_/A``) after two iterations; the second cleared every net
within 3 um of a changed cell (3,814 nets) and stopped on the same pin after
three (4,223, then 444 violations). Clearing nets does not give that pin an
access point back, so the cause is more likely where detailed placement put a
resized gate or a new buffer beside it; that is not yet found. The stage stays
outside the chain to the final database, which is the one before the ECO. The
figures of the run are:

=====================  ==================  =================================
figure                 slice-signoff-1      limit
=====================  ==================  =================================
setup, func, SS        +4.96 ps            0
hold, worst (FF)       +9.6 ps             0
clock latency, mean    327 ps (SS)         --
clock skew             37.7 ps             --
port skew              10.1 ps (SS)        44.5 ps
IR drop                0.34% VDD, 0.43%    1.0%
power (TT, workload)   28.1 mW             --
DRC, router            0, 0                0
=====================  ==================  =================================

``top-signoff-0`` is the whole run of the top before its layout exists
(``SIGNOFF OPEN``). Lock, design, bench, coverage, mutants and the throughput
goal pass, and every check that needs the final database or netlist is open
under its row in ``signoff/pending``. The run found one real miss: the bench
on the top's synthesized netlist, with the slices as RTL, stops at 1 ns from
random start seed 1 in every test::

  [1000] %Error: dmm_sequencer.v:773: Assertion failed in kiamara_dmm_tb.dut.u_u_slice0.u_sequencer:
         forwarded vertex waited for by the lanes was not taken within two cycles of xi_valid

The check is qualified by the slice's ``reset``, which is the inverse of a
register (``reset_n_q``) that can start high, so at the first edge the check
reads random state. Seeds 2 and 3 and the all-ones start pass. The slice's own
whole run does not see it, because there the slice is a netlist without its
assertions. The check must be armed only once reset has been seen; that is an
RTL change for the next pass.

Slice ECO and second whole run
------------------------------

The ECO of ``slice-signoff-1`` routes now. Its third version (``slice-eco-2``,
commit 2739dc8) leaves the banks out of the cells whose nets are routed again
(3,814 nets came down to 2,999) and clears the nets of ``u_position/_25800_``,
the cell whose pin had been left with no access point. The detailed route went
from 4,125 violations after its first pass to 0, in 44 minutes on 8 threads, and
``5_4_eco.odb`` now replaces ``5_route.odb`` on the way to the final database.

Its whole run (``slice-signoff-2``) cleared the 16 bank clock pins and the
``scan_out`` ports, but found 61 new pins over the slew limit, all on one
128-pin net of the unpack logic driven by a BUFx10 (``u_unpack/net6569``, up to
0.409 ns at SS against 0.32 ns): routed again, its wires came out longer.
``slice-eco-3`` (commit dc19684) keeps the wires of every net of more than 32
pins unless a changed cell is on it; it routed 2,937 nets to 0 violations, and
its whole run (``slice-signoff-3``) passed ``electrical`` with no pin over a
limit. That run still failed, since the two rows for the mended items were still
in ``signoff/pending``; with them gone, ``slice-signoff-4`` is the run of record
(section below, once it has finished).

Top clock tree, second pass
---------------------------

Probes on the database of ``top-cts-1`` showed where its 19,872 hold buffers
went. The tree builder gives the 1,961 registers that no gate drives a tree of
their own behind five delay buffers, and each of the 329 clock gates a tree
below it. The two groups' means came out within 5 ps, but the branches did not:
the registers under one gate or one leaf of the free tree had means from
38.9 ps before to 43.1 ps after their clock's mean at SS, the latest being
station rows of 16 registers. With 15 ps of hold margin, 13,646 scan shift
paths, each a QN straight to the next register's SI, were under the margin
before repair, and the buffers ran into repair's limit before the input
registers were mended.

The next tree (``top-cts-3``) is built on the netlist of ``top-place-5``, which
is synthesized with ``ABC_AREA = 1`` (-10.7 ps after placement against -5.7 ps
for ``top-place-4``). The hook now balances the free tree against the gated
registers (within 5 ps, so it changed nothing here), puts delay buffers ahead of
the 29 branches that led their clock's mean by more than half a buffer (the
branches then spread from -25.0 to +34.9 ps), joins each SRAM to the buffer of
its tree, at any level, within 60 um that is nearest 45 ps before the mean, and
takes out a slice-balancing buffer that overshoots (slices -2.1 ps from the
top's registers after two buffers). Moving late branches onto earlier buffers
was tried in a probe and dropped: the added loads moved the rest of the tree,
and one branch ended 309 ps early. The hold margin is now 5 ps.

A session reloaded from the saved database found other hold paths than the
session that had made the edits (a scan input at -207.9 ps in the one, -2.2 ps
in the other), so the hook reads the constraints again before repair. Repair
put in 11,620 hold buffers, against 19,872, and left -59.2 ps at one scan
input, whose leaf sits 119 ps (FF) behind its parent at the end of a 55 fF wire::

  clkbuf_1_1_0_u_block_buffer/g_launch[1].launch_clock/Y   13 loads  55.27 fF   23.50  251.31
  clkbuf_leaf_0_u_block_buffer/g_launch[1].launch_clock/Y  12 loads  10.07 fF  118.88  370.19

Reloaded, that database had 1,149 scan inputs and 346 data inputs under 0 ps of
hold and setup at +4.7 ps. Its global route (``top-grt-2``) has no overflow
(M2 to M6 at 28% to 40%); repair there brought setup from -43.1 ps on 241
endpoints to +0.1 ps and put in 1,936 more hold buffers, which met the 5 ps
margin on every endpoint (+5.0 ps). The stage was then stopped: its antenna
check ran on one thread for over half an hour, on ``scan_en``, which reached
global routing as one net of 16,290 pins. The functional constraints that the
flow reads hold ``scan_en`` and ``test_mode`` constant, so no repair before had
buffered them. ``flow/kiamara_dmm/global_route_pre.tcl`` now lifts that case
analysis at global routing, so that repair there builds their trees
(``top-grt-3``); the stage wrote no database, so the figures of ``top-grt-2``
are from its log.

Two more tries at that stage were stopped. In ``top-grt-3`` the repair after
global routing, on global-route parasitics, had not finished the one 16,290-pin
net after 20 minutes. In ``top-grt-4`` the hook built the trees before global
routing on placement parasitics (714 buffers in 6 nets, in under three
minutes), but left the case analysis off, so the functional budget of 890 ps at
the test inputs made every scan enable path a setup miss, -2,041 ps on 16,938
endpoints. The hook now puts the case analysis back after that repair
(``top-grt-5``). Since hold repair at this stage took about a second an
endpoint, the hook was to bound it to 1,000 iterations; repair ran past that
bound (which serves setup only), 3,816 hold endpoints in all. Setup there came
to +0.03 ps from -43 ps on 243 endpoints, with no overflow, and the antenna
check found no violation. Hold repair ended with RSZ-0064 at -35.7 ps (-453 ps
in all) on the same scan input as after the tree,
``u_block_buffer/g_launch[1].launch_data[75]``, after 1,203 more buffers.
That register is one of four that placement put 70 um west of the other 262
behind the same clock gate, so the gate's tree reaches them over a long wire
(``clkbuf_1_1_0`` at x = 163 um drives leaves from x = 120 to 189 um).

``scripts/scan_shift.sh top`` on the database of ``top-grt-5``, with the slice
of ``slice-eco-3`` inside, shifted through all 20 chains
(``scan_shift_top.txt``), and the slice alone after its ECO through its four
(``scan_shift_slice.txt``).

Detailed routing of ``top-grt-5`` (``top-route-2``, 8 threads) finished its
first pass after about an hour (pin access and track assignment took the first
20 minutes) with 22,529 violations, and was in its second pass at the last
commit of this record. At that rate the stage takes two hours or more; it has
not finished, so the top has no routed database, fill, GDS or whole run on a
layout yet.

Top clock tree, third pass, and routing
---------------------------------------

The leaf that ``top-grt-5`` could not mend hangs on ``clkbuf_1_1_0`` of the
launch registers beside slice 1. That buffer drove 13 leaves from 76 to 131 um
away, which gave 250 ps of slew at the registers and put the leaves 80 ps
behind the rest of the tree. A smaller ``CTS_BUF_DISTANCE`` (60 um) did not
change the tree (12,631 hold buffers, -59.4 ps). The clock hook now looks at
every tree buffer after the tree is built, and where some of its loads lie more
than ``DMM_CLOCK_SPLIT`` (90 um) from it, puts a BUFx12 at the centre of each
quadrant of those loads. The top's tree is also built on the views of the routed
slice now, not on those of the slice with its tree only.

=================  ==============  ===============  ================
figure             ``top-cts-3``   ``top-cts-4``    ``top-grt-6``
=================  ==============  ===============  ================
split buffers      --              5                --
branch spread      -25 to +34.9    -25 to +58.5     --
hold buffers       11,619          11,614           4,507 more
setup              +0.6 ps         +0.6 ps          +0.3 ps
hold               -59.2 ps        -53.6 ps         -19.4 ps
overflow           --              --               0
=================  ==============  ===============  ================

``top-cts-4`` and ``top-grt-6`` ran at commit 4d45367. The worst hold path after
global routing was a scan input of the block buffer's read register
(``u_block_buffer/read_register[289]/SI``, -730 ps in all), and the stage took
27 minutes. A try on the tree views of the slice (``top-cts-3`` again, then its
global route) stopped at -35.3 ps on ``g_launch[1].launch_data[75]/SI`` and
was dropped.

Detailed routing (``top-route-3``) ran on 14 threads and took 65 minutes: 22,107
violations after the first pass, none after about 20 passes, at 29.6 GB peak.
Fill, finishing and the GDS followed. The flow's own drop report gave 1.19% on
VDD and 1.46% on VSS.

A scripted hold ECO on that database (``flow/kiamara_dmm/eco.tcl``,
``make top-eco``) was tried once and failed. With an 8 ps margin it put 2,259
delay buffers on 2,019 endpoints, and the detailed router then had 399,312
violations after its first pass and stopped with a segmentation fault in its
connectivity check (net ``fill_data[10]``). The stage is not part of
``make top-layout``, and the routed database is the one without it.

Top whole run on the layout
---------------------------

``top-signoff-1`` is the first whole run of the top on its routed layout
(commit 4d45367, ``make top-signoff`` at 8 threads, about 25 minutes). It ends in
``SIGNOFF FAIL``. The run's folder was lost with its machine before every group
was read, so the rows in ``signoff/pending`` give what was read, and those groups
whose items were not read say so.

=====================  =================================================
figure                 ``top-signoff-1``
=====================  =================================================
synthesized cells      47,561
die area               79,784 um2
cell area              10,761 um2
wire length            606,972 um
power (TT, workload)   145.4 mW
setup, func SS         -9.2 ps (6 of 34,407 endpoints)
hold, func FF          -29.9 ps (539 endpoints)
hold, shift SS         -100.9 ps (``rst_n`` into ``u_core_reset_sync``)
IR drop, VSS           1.669% at ``u_slice0`` (limit 1.5%)
=====================  =================================================

The worst setup path runs inside the station, ``u_exchange/forwarded[4][0]`` to
``forwarded[3][0]``. The misses that the run found, with their figures, stand in
``signoff/pending``. Among them the bench on the routed netlist failed every test
from random start seed 2 on another check of the slice RTL::

  dmm_sequencer.v:775: row write met the high segment of the previous row (u_slice3)

which is the same unarmed check as in ``top-signoff-0``. The pending rows for
sdc, drc (97,757 markers, all in rules that the stock block breaks too), levels
and record had nothing left to cover, so they are gone.

Rebuild and the top's fourth layout
-----------------------------------

The slice was rebuilt by ``make slice-final`` on an empty build folder. Its
synthesized netlist, views and whole run came out the same as before:
``slice-signoff-6`` (commit 2fe7ccc) ends in ``SIGNOFF PASS`` with the figures of
``slice-signoff-5`` (setup +4.1 ps, hold +9.2 ps, 28.1 mW, 39,737 cells), and
the routed slice's insertion is 290.4 ps at SS and 178.1 ps at FF.

The misses of ``top-signoff-1`` had these causes, and these changes went into
the top's fourth layout (``top-place-6`` to ``top-route-4``):

=====================================  ===============================================  ====================================
miss in ``top-signoff-1``              cause                                            change
=====================================  ===============================================  ====================================
12 LEF differences, 1 VSS short        the database keeps the abstract read at the      floorplan on the routed slice's
                                       floorplan, which was the placed slice's          views
                                       (obstructions from 1.08 um, not 0.709 um)
16 scan outputs unconstrained, shift   the slice's views were written with test_mode    views keep test_mode free
                                       held low, so ``scan_out`` had no arc
20 ports without a buffer              the flow skips outputs that its constraints      a BUFx4 at each ``scan_out``
                                       hold constant                                    after stitching
VSS drop 1.669%                        M8 and M9 straps 20 um apart                     10 um apart
hold -100.9 ps in shift                ``rst_n`` was timed as a clocked input in        both resets bounded as asynchronous
                                       shift                                            inputs, as in func
setup -9.2 ps, 55 slew misses          routed and extracted timing 9.5 ps worse than    setup margin 10 ps and slew margin
                                       the global route's estimate                      20% at global routing
bench on the netlists                  the sequencer's checks read random state         the bench turns the design's
                                       before the slices' reset registers load          assertions on after the first reset
1,886 crossings, 34 structure items    the top's configuration listed none              related clocks, reset crossings,
                                                                                        allowed AXI bits
=====================================  ===============================================  ====================================

A first try at arming the sequencer's checks in the RTL kept the slice's netlist
byte for byte only where the arming was hidden from synthesis, and sign-off's
design check rejects such a switch (``rtl/tool_switches``), so the RTL is back
at its frozen version.

The placed top on the routed slice's views (``top-place-6``, commit 2fe7ccc)
missed setup by 2.3 ps, against 10.7 ps for ``top-place-5``. After the tree
(``top-cts-5``) the branches spread from -23.0 to +52.7 ps of their clock's
mean, six buffers went on long branches, repair put in 12,389 hold buffers and
left -41.8 ps, and setup was +0.4 ps. Global routing (``top-grt-7``, 21 minutes)
had no overflow. Its repair met the 10 ps setup margin (+10.1 ps), mended 25
slew nets with 729 buffers, and put in 3,914 hold buffers, but left -26.0 ps
(-440 ps in all) on ``u_block_buffer/g_launch[0].launch_data[215]/SI``, which
neither repair had moved.

Detailed routing of the fourth layout (``top-route-4``, 14 threads) took 1 h 41
min: 22,928 violations after the first pass, 211 after the fourth, then about a
hundred for ten passes at the west edge, where the ``req_data`` pins meet the VDD
straps, and none after the twentieth. It shared the machine with the second
layout's tree and global routing for most of that time. The flow's own drop
report gave 1.37% on VDD and 1.30% on VSS.

``top-signoff-2`` is the whole run on that layout (``make top-signoff`` at 6
threads, 41 minutes, two thirds of it in drc). Routing, antenna, LVS, DRC (no
marker outside the rules that stock blocks break), the grid, IR drop (1.19%),
the slice's LEF, the clock slew, crossings, structure, constrained, equiv and
the bench on both netlists from every start now pass:

=====================  =====================  =====================
figure                 ``top-signoff-1``      ``top-signoff-2``
=====================  =====================  =====================
setup, func SS         -9.2 ps, 6 endpoints   -7.2 ps, 2 endpoints
hold, func FF          -29.9 ps, 539          -34.2 ps, 73
hold, shift SS         -100.9 ps              -4.7 ps, 2 (input ports)
slew over the limit    55 pins                7 pins
IR drop, worst rail    1.669%                 1.185%
LVS, macros LEF        1 short, 12 diffs      pass
gatesim                fails                  passes
rtl                    fails                  fails (layout predates ab5ffe4)
power (TT)             145.4 mW               145.7 mW
cell area              10,761 um2             10,794 um2
=====================  =====================  =====================

The worst hold path is a scan input, ``u_block_buffer/blk_valid[0]`` QN into
``g_launch[0].launch_data[215]/SI``, which the repairs after the tree and after
global routing both left at -26 ps. The worst setup path runs from
``u_exchange/forwarded[7][1]`` to ``g_consumer[0].station_data[17]``. The flat
clock report on the routed design gives 547.9 ps of insertion on ``clk`` and
516.9 ps on ``clk_half`` at SS, but 124.8 ps of skew, from the slices' bank
read clocks (earliest at 362.8 ps) to their unpack registers; the slice's own
run counts its registers only. ``scripts/scan_shift.sh top`` on the two routed
netlists shifts through all 20 chains, and the SLVT share is 10.95% of the
cells.

A second layout at commit ab5ffe4, whose synthesis maps the register arrays
to flops before the memory passes (so that sign-off's rtl check can pair every
flop with its RTL register), was built beside it up to global routing:
``top-place-7`` missed setup by 24.2 ps, ``top-cts-6`` left +0.2 ps of setup and
-67.4 ps of hold after 11,856 hold buffers, and ``top-grt-8`` met the setup
margin (+10.2 ps) with no overflow and left -25.9 ps of hold on
``u_merge/g_lane[3].count[0]/SI`` after 1,955 more. Its detailed routing was not
started, since it could not have ended within this record.

Closure pass on the top's tree and chains
-----------------------------------------

After the tree of ``top-cts-5`` repair found 12,632 hold endpoints, put in
12,389 buffers and stopped at -41.8 ps (RSZ-0064), and the worst endpoints of
``top-signoff-2`` were scan inputs. Reading those paths gave the cause. The
top's chains were stitched by location alone, in rows of 5 um across the die,
so almost every hop of a chain went from one clock gate's branch to another.
After the tree those branches spread from -23.0 to +52.7 ps around their
clock's mean, and a shift path is a QN wired straight to the next SI, so every
hop into a late branch missed hold by up to the spread. The worst one
(``blk_valid[0]`` into ``g_launch[0].launch_data[215]/SI``) was launched at
240.0 ps and captured at 322.7 ps at FF, behind a long-branch buffer.

Four changes went into the next layout (commits 49f7e3d and b83f3db):

- The chains now visit the flops of one clock net together (330 groups on
  ``clk``, one on ``clk_half``), the groups in rows of 20 um by their centres
  and the flops in rows of 5 um within a group, so a chain crosses branches
  about once a group.
- The flow reads ``flow/kiamara_dmm/kiamara_dmm.sdc``, which lifts the case
  analysis on ``scan_en`` and ``test_mode`` and times only their hold, and the
  scan outputs and the reset bypass for hold only. Their nets are buffered
  from placement on and the hook at global routing that built their trees is
  gone. The first try without the last two exceptions left the scan outputs
  and the reset bypass at -440 ps of setup after the tree, and repair spent
  its passes there.
- Synthesis keeps the five unit reset registers and the four ``slice_rst_n``
  bits as nine flops (``flow/kiamara_dmm/keep_flops.v``).
- Repair aims a fifth under the slew and capacitance limits from placement on.

=================  ================  ================
figure             ``top-cts-5``     ``top-cts-7``
=================  ================  ================
hold endpoints     12,632            4,825
hold buffers       12,389            7,252
setup after tree   +0.4 ps           +0.0 ps
hold after tree    -41.8 ps          +5.0 ps
=================  ================  ================

Global routing (``top-grt-9``) met both margins, +10.2 ps of setup and +5.0 ps
of hold, with no overflow. Its hold repair found 803 endpoints and put in 123
buffers, but took 68 minutes, most of it on ``u_merge`` input registers fed by
the slices. The tree itself did not change: its branches still spread from
-24.4 to +42.4 ps of the mean after the delay buffers.

The ECO stage (``flow/kiamara_dmm/eco.tcl``, ``make top-eco``) was rewritten
and tried on the routed database of ``top-signoff-2`` (``top-eco-2``). With
parasitics extracted for both corners it found setup at -7.2 ps and hold at
-34.2 ps, as sign-off did. Repair sized one cell and swapped one pin's inputs
(setup +4.9 ps), buffered the slew nets, and 104 buffers went ahead of the 78
hold endpoints under 1 ps. Its routing was stopped to give the memory to the
next layout's detailed routing, so the stage has not yet routed clean. Shift
mode is not timed in the stage, because OpenSTA passes no clock edge through a
clock gate whose test enable is held high; the scan inputs keep their hold
checks in the functional mode.

Slice bank clocks and input hold budgets
----------------------------------------

The flat clock report of ``top-signoff-2`` with ``slice-signoff-6`` read
124.8 ps of skew on ``clk`` at SS. Inside each slice the spread was 118.1 ps,
from the bank read clocks (earliest 362.8 ps) to the unpack registers. The tree
builder takes the 16 bank clock gates for macros and balances them with the 19
other gates, each of which has two or three levels of its own tree below it, so
the bank pins came 70 ps (SS) ahead of the registers' mean in the slice's own
run. The estimate after the tree hid this: there the gates were still ICGx1,
whose slow edge put the bank pins 6 ps after the mean, and only the ECO's upsizing
to ICGx3 took 100 ps off them.

The slice's tree hook now gives the bank gates ICGx3 right after the tree and
puts BUFx12 delay buffers ahead of each bank's two gates until its clock pins are
nearest ``DMM_BANK_LEAD`` (35 ps, SS, on placement parasitics) before the
registers' mean. That took 22 buffers (``slice-cts-2``)::

  clock tree: u_level_buffer/g_half\[0\].g_bank\[0\].u_bank/u_macro clock pins from 251.1 to 317.4 ps, 3 delay buffers
  clock tree: u_level_buffer/g_half\[1\].g_bank\[3\].u_bank/u_macro clock pins from 265.5 to 308.3 ps, 2 delay buffers
  clock tree: bank target 317.3 ps, registers' mean 352.0 ps (SS)

Taking the gates off the tree before it is built and joining them to a buffer of
the register tree afterwards, as the top does for its SRAMs, was tried on the same
placement and dropped. The tree builder then put 3 delay buffers ahead of the
register tree instead of 14, which moved the registers' mean insertion by tens
of ps, and no ungated buffer within 60 um was early enough once the gate's own
delay was counted.

The input hold budgets were set from the earliest arrival at each port group in
flat timing at FF (``make flat-clocks`` with a probe of the slice pins, on
``top-signoff-2`` and ``slice-signoff-6``), less 6 ps: -40 ps on ``blk_*``
(-33.9 ps measured at ``u_slice1``), -15 ps on ``dsc_*`` (-7.7), -35 ps on the
edge exchange inputs (-26.2) and -30 ps on ``vtx_credit`` (-22.6). ``rst_n``
arrived 39.8 ps after the mean and keeps 0.

The first tree with these budgets (``slice-cts-1``) stopped in hold repair with
RSZ-0060 at 8,774 buffers, the default limit of a fifth of the cells, so the
hook now allows 30%. ``slice-cts-2`` put in 9,388 hold buffers and met setup
(+0.16 ps) and the 15 ps hold margin. Global routing had no overflow. The ECO
stopped twice with DRT-1231 on
``u_unpack/g_store[0].g_beat[3].block_data[88]$_DFF_P_/SE``, a cell that no
change was near; its scan enable net (71 pins) kept its wires under the rule for
large nets. The ECO now routes every net of the cells listed for DRT-1231 again,
and then ended with no violation.

=====================================  =====================  ====================
figure                                 ``slice-signoff-6``    ``slice-signoff-7``
=====================================  =====================  ====================
setup WNS, func SS / TT / FF           +4.1 / +220 / +322     -105.3 / +90 / +196
hold WNS, func SS / TT / FF            +33.5 / +18.6 / +9.2   +36.4 / +19.6 / +10.4
bank clock pins, SS (slice alone)      232.7 to 247.8 ps      286.1 to 309.4 ps
registers, SS (slice alone)            290.6 to 338.3 ps      288.3 to 338.7 ps
bank clock pins, FF (slice alone)      127.6 to 137.5 ps      158.9 to 173.9 ps
registers, FF (slice alone)            166.9 to 200.2 ps      166.7 to 200.5 ps
slice spread with banks, SS / FF       105.6 / 72.6 ps        52.6 / 41.6 ps
read path from a bank, setup SS        +129.9 ps              +92.2 ps
mean insertion (views) SS / FF / TT    290.4 / 178.1 / 218.8  290.1 / 177.9 / 218.6
flat slice spread SS / FF              118.1 / 79.8 ps        66.0 / 49.5 ps
flat skew SS / FF                      124.8 / 85.9 ps        111.7 / 81.7 ps
flat hold at FF, worst slice           -6.3 ps (u_slice1)     +4.4 ps (u_slice0)
flat setup at SS, slices               +4.1 ps                +2.6 ps
=====================================  =====================  ====================

Arrivals are the mean of early and late arrival, as in the flat clock report.
The flat figures take the top of ``top-signoff-2``, whose tree was balanced to
the old slice views. The flat skew at SS now runs from a block-buffer launch
register of the top (401.4 ps) to an unpack register of ``u_slice0`` (513.1 ps),
and the top alone spans 110.1 ps, so the limit of 100 ps can't be met from the
slice. At FF it runs from the top's SRAM clock (241.3 ps).

``slice-signoff-7`` ends in ``SIGNOFF FAIL``. Nine ``blk_data`` inputs miss
setup at SS by up to 105.3 ps (``blk_data[238]`` to ``blk_data_q[238]``), since
the -40 ps minimum costs about ten BUFx2 hold buffers on a 400 ps input path,
each about 50 ps at SS and a fifth of that at FF. Flat timing with the top's
real launch meets setup in every slice (+2.6 ps) and hold at every slice input
(+4.4 ps at FF, against -6.3 ps before), so the miss is against the 400 ps
budget, not the assembled design. The budgets of -40 ps minimum
and 400 ps maximum don't fit the slice's input path as it stands; the top's
launch registers, clocked 34 ps ahead of the slice's registers, are the other
side of the same miss. ``electrical`` fails on 80 pins of ``u_unpack/net6569``
(128 pins, BUFx10, 0.431 ns at SS against 0.32 ns), the net that broke the
limit once before when it was routed again. The LEF of the routed slice differs
from the previous one in the lower left corner of its 12 obstructions (0.751,
0.031 against 0.709, 0.037); pins and outline are the same.

The flow of ``slice-signoff-7`` stands in commit 2d151ff and was taken back in
the next commit, so that the slice in the repository is the one that the top's
fifth layout is built on (``slice-signoff-6``). Both halves of the change stay
right: the bank balance works, and the measured arrivals are what the top
delivers. What has to move first is the top's block launch clock.

Checks seen failing on bad input
--------------------------------

=============================  ===============================================  ==========================================
check                          bad input                                        result
=============================  ===============================================  ==========================================
``scripts/xcheck.sh``          ``tests/cases/xcheck_unreset_queue.patch``       XCHECK FAIL, ``req_ready`` unknown from cycle 46
``scripts/check_floorplan``    ``tests/cases/dmm_slice_bad_floorplan.tcl``      FAIL on utilization, orientation and pins
``scripts/scan_shift.sh``      ``tests/cases/scan_shift_stuck_enable.sed``      FAIL on chain 0 of the routed slice, which shifts from D
``scripts/flat_timing.sh``     ``tests/cases/flat_short_period.sdc``            FAIL, setup -428.6 ps (placed netlists, no parasitics)
``scripts/clock_report.tcl``   ``tests/cases/clock_slice_latency.tcl``          FAIL, ``u_slice2`` insertion 989.4 ps (trial top tree)
``scripts/slvt_share.py``      ``tests/cases/slvt_rvt_to_slvt.sed``             FAIL, 61.1% of the cells SLVT
``make handoff-bad``           four slice views truncated to half               read-back fails on LEF, Liberty, GDS, SPEF
=============================  ===============================================  ==========================================

The flat timing, clock report and SLVT runs used the placed top and the slice
after its tree, with parasitics estimated from placement, because neither level
had final views when the scripts were written. Their runs on the routed design
are in the sections above where they were made.

Not run yet
-----------

The second layout (commit ab5ffe4) has no detailed routing, so no routed layout
has yet passed the rtl check. No hold ECO on a routed top has worked: the one
try (``top-signoff-1``'s database) failed in detailed routing, and
``make top-eco`` is not part of ``make top-layout``. Flat timing on the routed
design is in ``flat_timing.txt`` where it has been run.
