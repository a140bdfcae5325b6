Kiamara-DMM integration notes
=============================

Kiamara-DMM is one hard block of 309.42 x 257.85 um (79,784 um2), placed once
per ray-tracing unit. Its outline and the sizes inside it are derived in the
Floorplan section of the Kiamara-DMM specification. The block routes signals
on M1 to M7 and carries its supply mesh on M8 and M9. It contains four placed
copies of the decode slice ``dmm_slice`` and the top logic in a cross between
them. Ports, registers and protocols are given in the Kiamara-DMM interface
document.

The views and figures below come from release 1.2, built with an empty
``build/`` by one whole ``make signoff``, whose sign-off runs
``slice-signoff-15`` and ``top-signoff-17`` pass. Each figure names the run that made it, and those that
rest on the PDK's typical-only SRAM and register-file views are marked as
estimates.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the routed
databases that sign-off judged and reads each one back in the tool that
integration uses: OpenROAD for LEF, ``sta`` for Liberty, netlists, SPEF and
SDC, and KLayout for GDS. It fails when a view is missing or its read-back
gives an error, and for Liberty, netlists, SPEF and SDC also a warning.
``build/handoff/readback.txt`` lists the result for each view and
``build/handoff/SHA256SUMS`` the checksum of each file. For release 1.2 all
23 views were built and read back without a failure.

========================================  ==============================================================  ====================
file                                      contents                                                        run
========================================  ==============================================================  ====================
``top/kiamara_dmm.gds``                   the assembled layout, the slice's layout merged into the top's  ``top-signoff-17``
``top/kiamara_dmm.lef``                   abstract with signal pins, supply pins on M9 and obstructions   ``top-signoff-17``
                                          on M1 to M9
``top/kiamara_dmm_CORNER.lib``            timing model at SS (0.63 V, 100 C), TT and FF                   ``top-signoff-17``
``top/kiamara_dmm_insertion_CORNER.txt``  mean clock arrival at the top's registers at each corner (ps)   ``top-signoff-17``
``top/kiamara_dmm.v``                     the top's netlist with its scan chains, the slices as           ``top-signoff-17``
                                          ``dmm_slice`` cells
``top/kiamara_dmm_assembled.v``           the top's netlist followed by the slice's, so that the four     ``top-signoff-17``
                                          copies link from their netlist
``top/kiamara_dmm_CORNER.spef``           the top's extracted parasitics at SS, TT and FF                 ``top-signoff-17``
``top/kiamara_dmm_MODE.sdc``              constraints of the functional (``func``) and the scan shift     ``top-signoff-17``
                                          (``shift``) mode
``slice/dmm_slice.gds``                   the slice's layout                                              ``slice-signoff-15``
``slice/dmm_slice.lef``                   abstract with pins on M4 and M5, supply pins on M6              ``slice-signoff-15``
``slice/dmm_slice_CORNER.lib``            timing model at SS, TT and FF, the one the top was timed with   ``slice-signoff-15``
``slice/dmm_slice.v``                     the slice's netlist with its scan chains                        ``slice-signoff-15``
``slice/dmm_slice_CORNER.spef``           the slice's extracted parasitics at SS, TT and FF               ``slice-signoff-15``
``slice/dmm_slice_MODE.sdc``              constraints of the ``func`` and ``shift`` modes                 ``slice-signoff-15``
``readback.txt``                          the read-back result of each view                               ``make handoff``
``SHA256SUMS``                            the checksum of each file                                       ``make handoff``
========================================  ==============================================================  ====================

Sign-off times both modes at SS and FF and computes power and IR drop at TT,
so every corner that it uses has its SPEF. The kit's extraction has one corner, and the three SPEF files of a level are the same. A flat analysis reads
``kiamara_dmm_assembled.v``, the top's SPEF and the slice's SPEF once for each
of ``u_slice0`` to ``u_slice3`` (``read_spef -path``).

The views need the following care:

* The Liberty models are written from the functional constraints without the
  input driving cell, which the model would otherwise count into every arc, and
  with ``test_mode`` left free, so that ``scan_out`` keeps its arcs for the
  chip's shift mode. The model's arcs are measured from the clock ports.
* The SDC files are the project's constraints read on the routed database and
  written again, so they need no helper script. They are written from the
  constraints in the checkout, which must be those of the release run. Every budget names the register
  (``-reference_pin``) that sits nearest the mean clock arrival at SS, and the
  times are in ps, the unit of the kit's Liberty.
* Each SPEF uses ``|`` as its hierarchy divider, because flat net names keep
  the ``/`` of their module. A tool that reads the SPEF against the odb must
  set its path divider to ``|`` for the read. Read against the Verilog netlist,
  ``sta`` needs no setting.
* Both levels use cells of all three threshold voltages of the kit. The top's
  own flow places LVT and RVT cells, and its routed-database ECO moves 11
  clock buffers to SLVT in ``top-signoff-17`` (four leaves, two branch buffers
  and five of the delay buffers at ``s_axi_aclk``, ahead of late registers and
  of a port's capturing register; see the specification, section
  Routed-database ECO), so reading the top's netlist
  needs the kit's SLVT Liberty and LEF as well as the slice's.
* The kit has no layout for the block-buffer macros (``fakeram7_256x256``) or
  the slice's banks (``fakeregfile_64x64``), so these cells are empty in both
  GDS files and the chip must merge the real memory layouts.
* The flow merges the kit's cell layouts once for each level, so a standard
  cell that both levels use holds each of its shapes twice in
  ``kiamara_dmm.gds``. The two copies coincide.
* The M9 straps reach 9 nm beyond the outline at the north and south edges
  (the GDS is 257.868 um tall).

Releases
--------

The ``ID`` register names the revision in its bits 7:0, so that software can
tell the releases apart.

=========  ========  ============  ==========================================================================
release    commit    ``ID``        change
=========  ========  ============  ==========================================================================
1.0        c5169bc   0x444D4D01    first release
1.1        7479702   0x444D4D01    flat clock skew closed; no register change
1.2        f31dbf4   0x444D4D02    ``STATUS[6]`` error summary; ``req_ready`` low from edge 3 of a core reset
=========  ========  ============  ==========================================================================

Release 1.2 is a new layout of the release 1.1 design with these two changes,
both in the top's own logic. Its ports and the slice's RTL are those of release
1.1.

Top-level pins
--------------

Pins stand on the die edge, 0.4 um deep, each on a track of its layer. Within a
group they are spread evenly and alternate between the two layers named. The
spans are measured along the edge from the south-west corner. Pins sit only
where the edge belongs to the band or the column, because the slices fill the
corners, and they keep 1 um from the slices (y = 113.86 to 143.99 um and
x = 117.64 to 191.78 um).

West edge, toward the traversal unit, from south to north:

==========  ======  ============================================  ================
port group  layers  order                                         span (um)
==========  ======  ============================================  ================
requests    M4, M6  ``req_data[0]`` to ``[447]``, ``req_valid``,  113.86 to 143.99
                    ``req_ready``, ``req_release``,
                    ``req_release_slot[0]`` to ``[6]``
==========  ======  ============================================  ================

North edge, toward the memory fabric, from west to east:

==========  ======  ============================================  ================
port group  layers  order                                         span (um)
==========  ======  ============================================  ================
block fill  M5, M7  ``fill_valid``, ``fill_slot[0]`` to ``[6]``,  117.64 to 191.78
                    ``fill_beat``, ``fill_credit``,
                    ``fill_data[0]`` to ``[511]``
==========  ======  ============================================  ================

East edge, toward the intersection unit, from south to north:

==========  ======  ================================  ================
port group  layers  order                             span (um)
==========  ======  ================================  ================
lane 3      M4, M6  ``mv_data[288]`` to ``[383]``,    113.86 to 121.39
                    ``mv_valid[3]``, ``mv_ready[3]``
lane 2      M4, M6  ``mv_data[192]`` to ``[287]``,    121.39 to 128.92
                    ``mv_valid[2]``, ``mv_ready[2]``
lane 1      M4, M6  ``mv_data[96]`` to ``[191]``,     128.92 to 136.46
                    ``mv_valid[1]``, ``mv_ready[1]``
lane 0      M4, M6  ``mv_data[0]`` to ``[95]``,       136.46 to 143.99
                    ``mv_valid[0]``, ``mv_ready[0]``
==========  ======  ================================  ================

South edge, toward the clock and reset control, the register bus and the
tester, from west to east:

==============  ======  ===============================================  ================
port group      layers  order                                            span (um)
==============  ======  ===============================================  ================
AXI4-Lite       M5, M7  ``s_axi_aresetn``, then the write address,       117.64 to 152.71
                        write data, write response, read address
                        and read data channels in the interface's
                        order, each bus from bit 0
clocks          M5      ``s_axi_aclk`` (at 154.19), ``clk`` (at 155.20)  153.71 to 155.71
reset and test  M5, M7  ``rst_n``, ``test_mode``, ``scan_en``,           156.71 to 191.78
                        ``scan_in[0]`` to ``[19]``,
                        ``scan_out[0]`` to ``[19]``
==============  ======  ===============================================  ================

Top-level budgets are given in the Top-level ports section of the Kiamara-DMM
interface. They count from the mean clock arrival at the block's registers
(see Clocks).

Slice pins and budgets
----------------------

One ``dmm_slice`` master serves all four copies, so its pins and budgets are
shared. The pins are given for the master as placed in R0, where the north edge
faces the band and the east edge the column. Groups on the north edge run from
the outer (west) end inward on M5, with 1 um between groups. The block pins run
up the east edge on M4, and ``clk`` sits at the inner (north-east) corner.

Every slice port is registered inside the slice and again on the top's side.
A budget therefore shares one 889 ps cycle between the top's register and its
wire (the budget) and the slice's own path between pin and register, which has
the rest less the 25 ps setup uncertainty. Budgets count from the mean clock
arrival at the slice's registers. In the shift mode every port has 2,000 ps in
and out with a minimum of 0, on the 10 ns tester clock.

===============  =====  =====  ==============================================  ===============  ==========  ===========  ===========================================
port group       edge   layer  order                                           span (um)        input (ps)  output (ps)  reason
                                                                                                max, min    max, min
===============  =====  =====  ==============================================  ===============  ==========  ===========  ===========================================
descriptor       north  M5     ``dsc_valid``, ``dsc_data[0..127]``,            2.00 to 50.15    400, 0      400, 0       from the dispatcher's descriptor register
                               ``dsc_credit``                                                                            at the outer end of the band
status and test  north  M5     ``err_event[0..3]``, ``busy``, ``rst_n``,       51.15 to 57.08   400, 0      400, 0       to the error counters and the status
                               ``test_mode``, ``scan_en``, ``scan_in[0..3]``,                                            register, from the per-slice reset register
                               ``scan_out[0..3]``
micro-vertices   north  M5     ``vtx_valid``, ``vtx_data[0..95]``,             58.08 to 94.38   400, 0      400, 0       to the merge lane's input register, which
                               ``vtx_credit``                                                                            the west slices reach across the column
edge exchange    north  M5     ``xo_valid``, ``xo_data[0..23]``,               95.38 to 114.64  400, 0      400, 0       to and from the station at the centre of
                               ``xo_credit``, ``xi_valid``,                                                              the band
                               ``xi_data[0..23]``, ``xi_credit``
block            east   M4     ``blk_data[0..255]`` from the south,            2.00 to 108.86   400, 0      --           from the launch register beside the
                               ``blk_valid``                                                                             slice's block pins
clock            east   M4     ``clk``                                         111.37           --          --           at the inner corner, where the top's
                                                                                                                         slice branch ends
===============  =====  =====  ==============================================  ===============  ==========  ===========  ===========================================

The minimum of 0 ps on an input counts as if the top's launch register were
clocked at the mean arrival and its data reached the pin at once, and the
minimum of 0 ps on an output as if the top's capture register were clocked at
the mean arrival and needed no hold time. Flat timing of the routed design
(``runs/flat_timing.txt``, ``top-signoff-17`` with ``slice-signoff-15``) holds at
every slice input: the worst hold inside a slice copy is +4.8 ps at FF, 5.8 ps
less than the slice's own run (+10.6 ps). On the earlier fourth layout (``top-signoff-2``)
it read -6.3 ps at FF on five input registers of ``u_slice1`` fed by
``blk_data``, which reached the pin 33.9 ps ahead of the mean arrival. The
earliest arrivals of the other groups
were 7.7 ps (descriptor), 26.2 ps (edge exchange) and 22.6 ps (``vtx_credit``)
ahead of it. Minimums taken from these arrivals (``slice-signoff-7``) mended flat
hold but cost 105.3 ps of setup on the block inputs, because the hold buffers
they need are about five times slower at SS than at FF. The fifth layout's tree
clocks the top's block launch registers later, so flat hold passes with the
minimums at 0 ps, and they stay at 0 ps.

Budget changes
~~~~~~~~~~~~~~

=============  ====================  ========================================  =======================
change         budget                reason                                    run that called for it
=============  ====================  ========================================  =======================
first budgets  400 ps max, 0 ps      the split of one cycle between two        none, set from the plan
               min, every group,     registers given above (commit 50d743a)
               in and out
input hold     min -40 ps on         earliest arrival at FF in flat timing     flat timing of
(tried, taken  ``blk_*``, -15 ps     less 6 ps; cost 105.3 ps of setup on the  ``top-signoff-2`` with
back)          on ``dsc_*``, -35 ps  block inputs (``slice-signoff-7``), so    ``slice-signoff-6``
               on edge exchange,     the minimums went back to 0 ps
               -30 ps on
               ``vtx_credit``
=============  ====================  ========================================  =======================

No budget changed between the first constraints and the change in the last
row, which was taken back.

Clocks
------

``clk`` enters at the centre of the south edge and ``s_axi_aclk`` (``clk_half``)
beside it. ``s_axi_aclk`` must be ``clk`` divided by two in the same clock
controller, with its rising edges on every second rising edge of ``clk`` at the
ports. The block times the two clocks as synchronous and has no synchronizer
between them, so any other relation breaks it. In the shift mode both ports
carry the 100 MHz tester clock.

Every budget counts from the mean clock arrival at the block's registers, so
the traversal and intersection units balance their own trees to the same
arrival. The figures below are taken in sign-off's conditions: the routed
database of ``top-signoff-17`` (release 1.2), sign-off's extraction, one session for each
corner, 5% OCV and the functional constraints. Those constraints drive every
input, ``clk`` and ``s_axi_aclk`` included, from a ``BUFx4_ASAP7_75t_R``, so
each arrival counts from the clock edge at the input of that driver.

The flat clock report of the routed design (``make flat-clocks``,
``top-signoff-17`` with ``slice-signoff-15``) measures, over every flop and
SRAM clock pin of the top and of the four slices (39,405 pins, 66 of them on
SRAMs: ``rclk`` and ``wclk`` of the 32 banks and ``clk`` of the two
block-buffer macros):

===============  ======  =============  ============  ==========  ==========
clock            corner  earliest (ps)  latest (ps)   skew (ps)   limit
===============  ======  =============  ============  ==========  ==========
``clk``          SS      384.2          540.6         94.0        600, 100
``clk``          FF      240.3          340.3         62.1        600, 100
``clk_half``     SS      423.5          496.3         16.3        700, 100
``clk_half``     FF      265.4          308.3         8.8         700, 100
===============  ======  =============  ============  ==========  ==========

Insertion is the latest arrival. Skew compares the mean of the early and late
arrival at each pin; on ``clk`` at SS it runs from the clock pin of a
block-buffer macro (410.9 ps) to a slice register (504.9 ps). Release 1.0
read 138.1 ps there, over the limit.

The mean arrival at the top's own registers is the insertion that the block
presents at its clock port, and the SDC's reference pins stand for it. It is
the midpoint of the early and late arrival at each register clock pin (15,571
on ``clk``, 384 on ``clk_half``), averaged. Sign-off reports it for
``top-signoff-17`` as:

===============  =========  =========  =========
clock            SS (ps)    TT (ps)    FF (ps)
===============  =========  =========  =========
``clk``          452.5      336.7      272.7
``clk_half``     461.2      349.5      287.1
===============  =========  =========  =========

A chip tree balances to this table, counted from the input of the
buffer that drives each clock port. A last buffer stronger than
``BUFx4_ASAP7_75t_R`` gives a faster edge at the port and an earlier arrival.

The hand-off's insertion files (``top/kiamara_dmm_insertion_CORNER.txt``) give
smaller figures, because they come from the sessions that write the Liberty
models. Those sessions read the functional constraints without the driving
cell, which ``write_timing_model`` would count into every arc, while the chip's
timer adds its own driver at the model's clock pin. Their arrivals count from
an ideal edge at the port:

===============  =========  =========  =========
clock            SS (ps)    TT (ps)    FF (ps)
===============  =========  =========  =========
``clk``          412.2      315.0      259.1
``clk_half``     450.5      342.8      282.6
===============  =========  =========  =========

The driver is the whole difference. On the database of release 1.1, with only
``set_driving_cell`` taken out of sign-off's session at SS, the mean on
``clk`` fell from 483.2 to 443.4 ps, and with only that line put back into the
hand-off's session it rose from 443.4 to 483.2 ps (the run record ECO 1 timing
session). There the driver took 37.0 ps (late) into the 20.5 fF of the ``clk``
port's net, and its edge of 92.6 ps made the first tree buffer 8.3 ps slower
than an ideal edge does, while ``s_axi_aclk`` drives a lighter net and moved
by 10.6 ps. The routed-database ECO reads the same constraints and prints
452.5 ps at SS (``top-eco-14``).

The slice's own mean insertion is 290.8 ps at SS and 178.6 ps at FF, as its
routed views of ``slice-signoff-15`` give it, and the top balances its branch
to the four slice clock pins to it.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each may
be asserted asynchronously and is synchronized inside the block by a two-flop
synchronizer in its own domain. Both are timed as asynchronous inputs: the path
to the synchronizer is bounded by the outside's 890 ps plus one period of its
clock (1,779 ps on ``rst_n``, 2,668 ps on ``s_axi_aresetn``), and it has no hold
check. With ``test_mode`` high both synchronizers are bypassed and the tester
drives the resets directly.

``rst_n`` must stay low until at least four ``clk`` edges have sampled it low.
A core reset alone clears every request and block in flight and holds
``req_ready``, ``mv_valid`` and ``fill_credit`` low. ``req_ready`` is low after
the third ``clk`` edge that samples ``rst_n`` low, so no request is taken at the
fourth, where the reset clears the queue. It rises at the seventh ``clk`` edge
that samples ``rst_n`` high, and a request held on the port through the reset
is taken in the first cycle in which ``req_ready`` is high and decoded. The
block returns its two fill credits in the cycles that begin at the fourth and
fifth ``clk`` edges that sample ``rst_n`` high. The fabric holds its credit
count for this block at zero while ``rst_n`` is low and counts ``fill_credit``
from the release. An AXI reset alone returns the AXI interface and the format
table to their reset values. An AXI master must be reset together with
``s_axi_aresetn``, as AXI requires, since the slave drops a transfer in
progress.

Traversal unit
--------------

A slot may be refilled only after every request that the traversal unit sent
for it has been released on ``req_release``. A request for a slot that was
never filled since the last core reset decodes a block of zeros and counts an
error. Tags must be unique among requests in flight, because the intersection
unit matches micro-vertices by tag and index.

Scan
----

Every flop is a scan flop. In functional operation ``test_mode`` and
``scan_en`` must be held at 0. For shift, both are 1, both clock ports carry
the tester clock at 100 MHz, and the ports have 2,000 ps in and out. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The longest chain has 5,191
flops, so one load takes 5,191 shift cycles (51.9 us). The lengths and
polarities below were traced from the routed netlists and shifted in
simulation (``runs/scan_shift_top.txt``, ``top-signoff-17`` with
``slice-signoff-15``). An inverted chain delivers the complement of the bit it
was given.

=============  ====================  ========  ==============  ==========
chains         partition             flops     clock           polarity
=============  ====================  ========  ==============  ==========
0, 4, 8, 12    chain 0 of a slice    1,461     ``clk``         inverted
1, 5, 9, 13    chain 1 of a slice    1,462     ``clk``         true
2, 6, 10, 14   chain 2 of a slice    1,461     ``clk``         inverted
3, 7, 11, 15   chain 3 of a slice    1,462     ``clk``         true
16             top                   5,191     ``clk``         inverted
17             top                   5,191     ``clk``         inverted
18             top                   5,189     ``clk``         inverted
19             top                   384       ``s_axi_aclk``  true
=============  ====================  ========  ==============  ==========

Chains 4i to 4i+3 are chains 0 to 3 of ``u_slice``\ i. The top's four chains are stitched
by location after placement and hold 15,955 flops. Every ``scan_out`` is gated
by ``test_mode`` and driven by a buffer at its pin.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on M9 only in the abstract. The M9
straps run north to south, 1.6 um wide, with one strap of each net every
10 um (``VSS`` at x = 4 + 10k um, ``VDD`` at x = 8 + 10k um, 31 of each). M8
straps of the same width and pitch run east to west below them. The chip grid
must contact every M9 strap of both nets along its length: sign-off's drop
analysis feeds each net over all of its M9 pins, and the top's figure holds
for that feed only. A sparser feed has not been analysed.

The 2.5% static drop of the specification is shared out as 1.5% for the top,
measured to the slices' supply pins, and 1.0% inside a slice, since the two
drops add. The measured drop at TT (0.70 V) under the workload's power, with
the specification's 4 mW for each block-buffer macro and 1.2 mW for each bank
(estimate), is:

=========  ===================  ==================  =================  ==================
rail       top (limit 1.5%)     slice (limit 1.0%)  sum                run
=========  ===================  ==================  =================  ==================
``VDD``    0.94% (6.59 mV)      0.35% (2.42 mV)     1.29%              ``top-signoff-17``,
                                                                       ``slice-signoff-15``
``VSS``    1.36% (9.49 mV)      0.43% (3.04 mV)     1.79%              as above
=========  ===================  ==================  =================  ==================

In ``top-signoff-17`` the worst point of ``VSS`` at the top is the clock leaf
buffer ``clkbuf_leaf_124_clk_regs`` at (162.8, 172.8) um, in the cross, at
9.49 mV, and the worst point of ``VDD`` is the supply terminal of ``u_slice0``
at 6.59 mV. ``make
ir-maps`` draws each rail from sign-off's solver output, and the map of ``VSS``
is in the Kiamara-DMM runs, section Static drop map of the top.

The power from the sustained workload (bench ``+test=workload`` on the final
netlists, TT, extracted parasitics) is an estimate, since the macros have
typical-only views:

========================================  ============  ===================
part                                      power (mW)    run
========================================  ============  ===================
whole block                               147.5         ``top-signoff-17``
four slices and two block-buffer macros   127.4         ``top-signoff-17``
one slice                                 28.3          ``slice-signoff-15``
eight banks of one slice                  15.3          ``slice-signoff-15``
========================================  ============  ===================

Estimates
---------

The kit's SRAM and register-file views are typical-only. The block derates them
by 10% at every corner, so every timing figure through the macros and banks and
every power and drop figure that includes them is an estimate.
