Cell count by unit
==================

The synthesized netlist holds the standard cells below, pads, SRAMs and the
droop monitor excluded. Registers and clock gates carry their unit in their
name. Every other cell is counted with the unit of the nearest named cell
over its nets, so the split between neighbouring units is an estimate and
the totals are exact. Logic counts the cells that are neither registers,
clock gates nor buffers.

The tables were made with this command::

    python3 scripts/cell_count.py build/flow/synth.v --array-sizes \
      8=build/flow/synth.v \
      12=build/flow/array12/synth.v \
      16=build/flow/array16/synth.v \
      > runs/cell_count.rst

===============  =========  =====  =========  ===========  =======  =====
unit             instances  cells  registers  clock gates  buffers  logic
===============  =========  =====  =========  ===========  =======  =====
u_array                  1  15798       4086          455      557  10700
u_fbuf<n>                4  15572       2768          420      631  11753
u_egress<n>              4  14394       4352          560      644   8838
u_mac<n>                 4  10281       4100          132      600   5449
u_ingress<n>             4   6753       2520          312      250   3671
u_regs                   1   6105       1422          179      292   4212
u_classifier             1   5997       2046          240      128   3583
u_tsu                    1   4792       1082          114       69   3527
u_xbar                   1    564        152           20       11    381
u_ctx_store              1    551        163            3       24    361
u_spi                    1    518        182           11       24    301
u_droop_ctl              1    212         45            2        5    160
top level                1    119          9            0        5    105
u_fwd_table              1     99         35            1        5     58
u_dp_rst_sync            1     12          2            0        2      8
u_ref_rst_sync           1      7          2            0        1      4
u_bank_rst_sync          1      3          0            0        0      3
total                       81777      22966         2449     3248  53114
===============  =========  =====  =========  ===========  =======  =====

Array size
----------

Each netlist below was synthesized with the same script and another value
of ``ARRAY_CELLS``, the number of array cells. The last column divides the
cells of ``u_array``, its scheduler included, by that number.

===========  =====  =========  ===========  =======  ==============
array cells  cells  registers  clock gates  u_array  per array cell
===========  =====  =========  ===========  =======  ==============
8            81777      22966         2449    15798            1974
12           88809      24794         2651    22822            1901
16           95391      26574         2847    29719            1857
===========  =====  =========  ===========  =======  ==============
