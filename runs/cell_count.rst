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
u_array                  1  16004       4086          628      558  10732
u_fbuf<n>                4  15718       2768          428      612  11910
u_egress<n>              4  15450       4352          752      614   9732
u_mac<n>                 4  14138       4100          308     1004   8726
u_classifier             1   9817       2046            0      398   7373
u_regs                   1   7179       1422           25      337   5395
u_ingress<n>             4   6532       2520          420      263   3329
u_tsu                    1   5349       1082          159       53   4055
u_spi                    1   1220        133            6      296    785
u_xbar                   1    449        152            0        2    295
u_ctx_store              1    304        163           24        0    117
u_droop_ctl              1    167         45            4        0    118
top level                1    127          9            0        4    114
u_fwd_table              1     84         35            6        0     43
u_dp_rst_sync            1     14          2            0        1     11
u_bank_rst_sync          1      9          0            0        1      8
u_ref_rst_sync           1      3          2            0        0      1
total                       92564      22917         2760     4143  62744
===============  =========  =====  =========  ===========  =======  =====

Array size
----------

Each netlist below was synthesized with the same script and another value
of ``ARRAY_CELLS``, the number of array cells. The last column divides the
cells of ``u_array``, its scheduler included, by that number.

===========  ======  =========  ===========  =======  ==============
array cells   cells  registers  clock gates  u_array  per array cell
===========  ======  =========  ===========  =======  ==============
8             92564      22917         2760    16004            2000
12            99610      24745         3036    23329            1944
16           106333      26525         3312    30363            1897
===========  ======  =========  ===========  =======  ==============
