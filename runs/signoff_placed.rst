Sign-off checks on the placed design
====================================

The whole sign-off needs the routed database, which the flow does not build
yet. The checks that read only the netlist were run on the placed design of
CI's flow, with the stage variable of the configuration
(``signoff run signoff/beguinet.toml -D stage=placed_ci --only
crossings,structure``, the placed DEF copied under that name).

The first run stopped at once, because the sign-off tools read the kit's own
views and knew neither the pad ring's corners and fillers nor the bond pads:

.. code-block:: text

   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
   cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_core_clk\/u_cell)

The configuration now names the flow platform's technology, cell and pad
LEFs, which the layout itself reads, and the bond pad as a physical macro.
The next run found two faults:

.. code-block:: text

   fail unlisted/func: 20 crossings with no [[crossing]] entry:
     u_core.u_mac0.start_bin_q[2] (CORE_CLK) to
     u_core.u_mac0.g_start[2].u_sync_start.stage1_q (REF_CLK) ...
   fail reset/rst_n: rst_n to u_core.u_spi.u_sync_dp_ready.stage1_q: stage 1 of 2
     must feed one flip-flop of its own clock and nothing else, and feeds
     scan_lockup_2_3, u_core.u_spi.u_sync_dp_ready.stage2_q

Synthesis keeps one register for the top bit of each Gray count and of its
binary twin, since they are equal, so that bit crosses from the binary
register. The crossing list names those registers now, with the reason. The
scan stitcher kept synchronizer first stages off the end of a chain but not
off the end of a clock tree's segment, where a lockup latch follows; it now
does both.

=============  ==========  ==========
check          first run   after
=============  ==========  ==========
structure      not run     7 of 7
crossings      not run     19 of 19
=============  ==========  ==========

Not run on the placed design: equivalence with the synthesized netlist, the
RTL comparison, gate simulation, timing with extracted parasitics and every
layout, power and deck check.
