Power at the workload
=====================

Release 1.2 took 76.23 mW at the ``workload`` run of the testbench, 35.35 mW
of it in the clock network (sign-off run ``signoff-7`` on layout run
``final-7``). This record says where that power went, what was changed for
release 1.3 and why, and what each attempt gave, the rejected ones too.
Power is sign-off's ``power`` check: the final netlist with its extracted
wires, the activity of a gate-level run of ``+test=workload`` (1.008 ms,
440 frames), at the typical corner. The breakdowns come from
``scripts/power_report.py`` (``make power-report``), which traces each
clock from its pad; ``power_breakdown_signoff7.rst`` holds it for
``signoff-7``.

Where the power went
--------------------

==============================  =========  ========  =====
class (``signoff-7``)           instances  mW        share
==============================  =========  ========  =====
clock tree buffers and muxes    4,937      27.53     36.1%
registers on a free clock       5,315      22.30     29.3%
clock gates                     3,263      7.82      10.3%
registers behind a gate         17,656     7.82      10.3%
pads                            60         6.06      8.0%
logic                           80,285     4.65      6.1%
SRAMs                           11         0.05      0.1%
==============================  =========  ========  =====

Sign-off's 35.35 mW of clock network is the first and third rows: the tree
buffers with the wires and clock pins that they drive, and the gates. A
register's own clock pin power counts as sequential.

Three things stood out.

- A fifth of the registers (5,315 of 22,966) took every clock edge, at
  4.2 uW each on average, against 0.44 uW for one behind a gate. The free
  CORE_CLK registers alone took 17.67 mW and every REF_CLK register was
  free (2,395, 4.60 mW).
- Synthesis split each enable after about six bits, to suit the drive of
  ``sg13g2_slgcp_1``: 3,263 gates for 17,656 bits, every gate with its
  clock pin on the free-running tree and one buffer behind it. Of those
  gates, 3,078 were open for less than 5% of the edges.
- The core tree ended in 956 leaf buffers, half of them
  ``sg13g2_buf_8``, each driving about seven sinks at 300 million edges a
  second (17.1 mW).

The free-running registers that load the same value again and again:

==============================================  ====  ====  ======  =============
registers                                       tree  bits  mW      Q toggles per
                                                                    clock toggle
==============================================  ====  ====  ======  =============
``u_mac*/u_rx_fifo/memory``                     ref   1440  2.51    0.0009
``u_fbuf*/slot_readers_q``                      core  256   1.63    0.0000
``u_array/g_cell[*].u_cell/immediate_q``        core  128   0.90    0.0398
``u_array/g_cell[*].u_cell/write_q``            core  128   0.86    0.0173
``u_xbar/xb_data``                              core  128   0.84    0.0049
``u_tsu/time_q``                                core  96    0.81    0.1296
``u_fbuf*/ram_wdata_q``                         core  128   0.80    0.0049
``u_fbuf*/u_ram_hi/rdata_q``                    core  128   0.65    0.0011
``u_fbuf*/u_ram_lo/rdata_q``                    core  128   0.64    0.0014
``u_array/load_data``                           core  80    0.51    0.0018
``u_fbuf*/slot_done_q``                         core  64    0.41    0.0000
``u_tsu/next_edge_q``                           core  64    0.41    0.0000
``u_ctx_store/u_ram_a``, ``u_ram_b/rdata_q``    core  128   0.82    0.0011
==============================================  ====  ====  ======  =============

Behind gates, the egress correction field (``field_in_q`` and ``sum_q``,
512 bits, 2.6 mW) was open on every edge although only PTP frames use it,
and no frame of the workload is one.

Changes
-------

Each change answers a line of the breakdown above.

RTL, commit ``6e6ee74`` and ``53b41e6``. The FIFO rows of ``cdc_fifo`` get
a written clock gate each, on their own write: synthesis gates no register
behind the test clock muxes, which a two-register trial design showed (a
clock through ``sg13g2_mux2`` got no gate under case analysis, a port
clock did). The SRAM wrappers' read data registers get a written gate on
their existing enable, which synthesis had kept as a multiplexer. The
frame buffer loads its reader masks only on an open or a release, its
write data only for a write and its read pipeline only behind a valid
word; the crossbar loads an egress register only where a word passes; the
array's reload bus loads only with a beat; the egress correction field
loads only for a PTP frame; and the SYNC_OUT snapshot loads only while a
period is set. Every such register is read only where its data is valid, so
the pins see no change: the bench passes 17 of 17, and equivalence of the
placed netlist to the new RTL is proved. The FIFO rows are registers of
their own (``g_row[*].word_q``), because sign-off's RTL check read rows on
eight clocks as one memory that it cannot map.

Synthesis, commits ``48305aa`` and ``b118c46``. Up to 64 bits share one
gate, and the tree builder puts a subtree behind it. The new RTL gets 2,374
gates in place of 3,206.

ECO, commits ``9c79ceb``, ``04bccb7`` and the next. With the deeper gated
subtrees the core tree's latency rose by about 0.3 ns, and the earlier
stages padded the SPI and RMII inputs for hold against it. In capture mode
those inputs are timed at speed, and on ``power-1`` the SPI input to
``u_spi/shift_q[0]`` missed setup by 1.09 ns with 0.83 ns more hold than
its margin; the setup repair does not remove hold buffers. The ECO now
takes hold buffers back from such paths while each endpoint keeps its hold
margin at the fast corner, until capture setup has 0.15 ns in hand.

Routing, commit ``6fd030c``. The core shrank with the netlist (below), and
on every layout of it before this change (``power-1`` to ``power-5``) the
router jogged from one monitor pin channel into the next across the
0.46 um blockage between them, a short on Metal4 that the ECO could not
close. Channels closer than one track are joined.

Clock trees, commit ``8ec88ce``. The tree builder aims at 120 ps of slew at
the registers in place of the libraries' 92.5 ps, which took most of the
buffers above the leaves away (``power-10`` below).

Attempts
--------

Power is sign-off's, clock is its ``clock_power_mw``; slacks are the flow's
own after the ECO, setup in the field and capture modes.

===========  ===================================================  =====  =====  ============  ==========================
run          change                                               power  clock  setup         result
===========  ===================================================  =====  =====  ============  ==========================
signoff-7    release 1.2                                          76.23  35.35  +0.26, +0.04  baseline
power-1      new RTL and 64-bit gate groups                       53.14  25.60  +0.36, -1.17  taken; capture missed
power-2      new RTL, gates left to their drive                   --     --     +0.40, 0.00   not measured; same hold
                                                                                              growth as power-1
power-3      power-1 with the ECO's hold trim                     --     --     +0.36, +0.01  sign-off slack and clocks
                                                                                              pass
power-4      power-3 with ``sg13g2_buf_4`` driving every sink     54.14  26.55  +0.21, +0.01  rejected
             cluster
power-5      monitor origin on the routing grid                   --     --     +0.40, +0.01  rejected: the short stayed
power-6      monitor channels joined, origin as before            --     --     +0.37, 0.00   taken; routes clean
power-7      trim to 0.15 ns of capture setup                     --     --     +0.37, +0.02  taken
power-8      FIFO rows as registers of their own                  --     --     --            the trim stopped on a
                                                                                              removed buffer's pin
power-9      FIFO rows as registers of their own, trim fixed      53.63  25.97  +0.32, +0.17  taken
power-10     power-9 with a clock slew aim of 120 ps              52.57  24.88  +0.36, +0.11  taken
===========  ===================================================  =====  =====  ============  ==========================

``power-10`` answers the tree's upper levels. With the libraries' own slew
aim at the registers, 92.5 ps at the slow corner, the core tree of
``power-9`` had 331 buffers above its 696 leaves, long chains of
``sg13g2_buf_1`` and ``sg13g2_buf_16`` in up to 12 levels, which took
5.8 mW. Sign-off holds clock pins to 150 ps at the typical corner, so the
aim was raised to 120 ps at the slow corner: 118 buffers remained above
759 leaves (2.6 mW above, 15.1 mW in the leaves against 13.0), the
insertion delay fell by about 0.2 ns, and the largest slew at a register
is 123 ps at the slow corner.

``power-4`` made the tree builder drive each sink cluster with a
``sg13g2_buf_4`` in place of its own choice (mostly ``sg13g2_buf_8``), to
cut the leaf buffers' internal power. It built 5,188 core tree buffers in
place of 3,726, and the clock network took 0.95 mW more. A trial on
``final-7``'s placement with the leaves' slew aim raised from 92.5 to
180 ps built 4,816 core buffers in place of 4,502 and put
0.34 ns on the insertion delay; it was stopped after the clock tree stage.
A cluster diameter of 100 um on ``power-9``'s placement (build folder
``flow4``) built 6,556 core buffers in place of 3,806 and was stopped in
detailed routing.
``power-2`` (build folder ``flow2``) separated the two changes of
``power-1``: its ECO padded hold with 4,250 buffers against 4,002, so the
growth came with the RTL and the smaller core, not with the gate groups.

Hold buffers grew from 1,722 in the ECO of ``final-7`` to about 4,000,
most of them the repair's own padding of endpoints that meet hold only
narrowly, which it adds against coupling. They take data power (the logic
row), but no setup margin that sign-off misses.

Release 1.3
-----------

``make signoff`` from a clean checkout of ``c7d7d48`` built layout run
``final-8``, byte for byte the final DEF of ``power-10``, and its sign-off
run ``signoff-8`` measured it (``power_breakdown.rst``,
``signoff_release13.rst``):

==============================  =============  =============  ======
figure                          ``signoff-7``  ``signoff-8``  change
==============================  =============  =============  ======
power at the workload, mW       76.23          52.57          -31.0%
clock network, mW               35.35          24.88          -29.6%
sequential, mW                  30.12          16.97          -43.7%
combinational, mW               4.65           4.63           -0.4%
pads, mW                        6.06           6.06           0
workload energy, nJ             76,865         53,009         -31.0%
energy per frame, nJ            174.7          120.5          -31.0%
registers on a free clock       5,315          2,668          -49.8%
clock gates                     3,263          2,449          -24.9%
clock tree buffers and muxes    4,937          4,750          -3.8%
==============================  =============  =============  ======

Both goals of release 1.3 are met: at most 65 mW at the workload run and
at most 26.5 mW in the clock network. The energy counts the whole run of
1.008 ms for its 440 frames, configuration included.

By class, the tree buffers fell from 27.53 to 19.35 mW, the registers on a
free clock from 22.30 to 12.60 mW and the gates from 7.82 to 5.53 mW. The
free-running registers that remain are mostly those of the array (4.1 mW),
above all the cells' step selects, which load the next step's decoded
fields on every edge, the time base, which counts on every edge, and the
REF_CLK registers of the MACs that shift on every bit. The array's selects were
left as they are: they sit in the one-cycle step loop, the array steps on
most cycles of the workload, and an enable would gain little against the
risk to that loop's timing.

SRAMs
-----

Sign-off gives the 11 SRAMs 0.05 mW in all, while their access counts at
the workload, times the Liberty's energies of an access (typical corner:
33.4 pJ a write and 26.0 pJ a read for 256x32, 63.4 and 49.6 pJ for
256x64), give 0.60 mW (``power_breakdown_signoff7.rst``). The Liberty
puts the access energy on ``A_CLK`` under conditions such as
``A_MEN & A_WEN & !A_REN``, and the power analysis weighs each condition
by the product of the pins' separate probabilities. A write raises
``A_MEN`` and ``A_WEN`` in the same cycle, so the two are fully
correlated, and the product counts about one access in eighty; with the
other conditions and the address pins' own energy, sign-off's SRAM figure
is low by a factor of ten to twelve. The counts are averages
over the whole run, which spends 19% of its time in configuration. At line
rate on all four ports the frame buffers take 25 million accesses a
second, which at 30 pJ is about 0.75 mW, and the context store about
0.25 mW more. On ``signoff-8`` the two figures are 0.035 mW from sign-off
and 0.60 mW from the counts.

About 1 mW, some 0.9 mA at 1.2 V, is spread over eleven macros, each fed by
its own Metal5 straps. The static drop at 1.25 times peak power was
0.455% against a limit of 2% (``ir_report.rst`` of release 1.2), so 1 mW
more, 1.3% of the power then, moves it by well under 0.01 points. Per macro
it is under 0.1 mA, while the worst Metal5 strap of release 1.2 carried
0.18 mA against its halved limit of 2.0 mA (``em_report.rst``). Neither
the IR nor the EM margin is at risk, and release 1.3's lower power widens
both.

Note that the ``power`` check's own note says that its activity comes from
a run without cell delays, so glitch power is left out.

The die
-------

The new netlist has 81,849 cells in place of 87,090, so at the same 53%
starting utilization the core is 2,270.40 x 2,271.78 um in place of
2,297.28 x 2,298.24 um, and the die 3,012.0 um in place of 3,038.4 um
(9.072 mm2 against 9.232 mm2).
