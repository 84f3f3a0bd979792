Cell count by unit
==================

The synthesized netlist holds the standard cells below, pads, SRAMs and the
droop monitor excluded. Registers carry their unit in their name. Every other
cell is counted with the unit of the nearest register over its nets, so the
split between neighbouring units is an estimate and the total is exact.

The table was made with this command::

    python3 scripts/cell_count.py build/flow/synth.v > runs/cell_count.rst

===============  =========  =======
unit             instances  cells
===============  =========  =======
u_array                  1    34655
u_egress<n>              4    21525
u_fbuf<n>                4    18814
u_mac<n>                 4    18431
u_ingress<n>             4    11596
u_classifier             1    10144
u_regs                   1     7233
u_tsu                    1     7031
u_xbar                   1     1738
u_spi                    1     1490
u_ctx_store              1      404
u_droop_ctl              1      187
top level                1      113
u_fwd_table              1       97
u_dp_rst_sync            1       31
u_bank_rst_sync          1        5
u_ref_rst_sync           1        3
total                        133497
===============  =========  =======
