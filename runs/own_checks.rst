Scan shift and reset checks
===========================

These two checks run the simulator on ``beguinet`` in four states. The scan
shift check shifts a pattern through the four chains of the placed netlist,
and the reset check looks for unknown values after reset in the RTL and in
the placed netlist. Both take their list of flops from the placed netlist, so
``make place`` must have run first.

Running the checks
------------------

===========================  ==========================================  =========
make target                  what it runs                                run time
===========================  ==========================================  =========
``scan-shift``               shift through all four chains               23-77 s
``scan-shift-bad``           the same with chain 2 cut, must fail        47 s
``reset-xcheck``             reset of the RTL                            4 s
``reset-xcheck-bad``         reset of a patched RTL copy, must fail      2 s
``reset-xcheck-netlist``     reset of the placed netlist                 3 s
===========================  ==========================================  =========

The times are for four threads and include the copies of the netlist. The
scan shift took 77 s on its first build and 23 s when run again. Every
target depends on ``placed.def``, so a placement that is out of date is
built again first. To run the checks on the placement that you have, add
``-o build/flow/placed.def`` to the make command, as was done for the runs
here.

Each check writes its copies, file list and log under ``build/own_checks``.
A check passes only when the simulator exits with 0 and prints its ``PASS``
line. A missing file, a simulator that does not start or a run longer than
30 minutes fails it.

Scan shift
----------

The testbench holds ``rst_n`` high, ``test_mode`` and ``scan_en`` at 1 and
every other input at 0, and leaves every flop and latch at X. It then gives
CORE_CLK 64 more cycles than the longest chain, at 50 MHz, and drives each
``rmii<k>_rxd[0]`` with a marker byte of its own followed by ``0011``
repeated. After each cycle it samples every ``rmii<k>_txd[0]``.

A chain passes when its output stays at X for exactly the number of flops
that ``chains.txt`` lists for it, and the bits after that equal the pattern
from its first bit on. The lockup latches add no cycle, because each one is
open in the low phase of the clock that it leaves and passes the bit on in
the same shift. The distinct markers would also show two chains that are
crossed.

=====  =====  ========  ==============  =========================  ===========
chain  flops  lockups   first known     first 16 bits out          wrong bits
=====  =====  ========  ==============  =========================  ===========
0      5730   1         after 5730      ``1110000100110011``       0 of 65
1      5729   1         after 5729      ``1101001000110011``       0 of 66
2      5729   2         after 5729      ``1011010000110011``       0 of 66
3      5729   1         after 5729      ``0111100000110011``       0 of 66
=====  =====  ========  ==============  =========================  ===========

Every chain shows its marker after exactly its length. The netlist has
22,917 scan flops and 5 lockup latches.

For the bad input, ``scan-shift-bad`` writes a copy of the netlist in which
flop 2864 of chain 2 (``u_core/u_classifier/ctx[16]``) takes its scan input
from the net ahead of its predecessor, which drops one flop from the chain.
The target passes only if that run fails on chain 2 alone:

.. code-block:: text

   scan shift: chain 2 first known bit after 5728 shifts (length 5729), 34 of 66 bits wrong
   scan shift: chain 2 expected 10110100001100110011001100110011
   scan shift: chain 2 seen     01101000011001100110011001100110
   scan shift: FAIL, 1 of 4 chains

Reset check
-----------

The testbench drives every input to a known value in the field mode
(``test_mode`` and ``scan_en`` at 0, ``spi_cs_n`` high), leaves every
register at X and holds ``rst_n`` low for 320 ns while CORE_CLK (150 MHz),
REF_CLK (50 MHz) and SPI_SCK (25 MHz) run. SPI_SCK stops when ``rst_n`` is
released, and the check is made 16 REF_CLK cycles later, after every reset
synchronizer has let go.

It then checks every output pin and every register bit that has a reset. A
register has a reset when the reset pin of its flop in the placed netlist is
not tied high, through the buffers and inverters of the repairs. That gives
6,492 of the 22,917 register bits, named as in the RTL (for example
``u_core/u_mac0/u_tx/state_q[1]``). Registers without a reset, such as the
FIFO memories and data words, are allowed to be X. Every X is printed with
its name.

=========================  ======  ===============  =======
design                     pins    register bits    X
=========================  ======  ===============  =======
RTL                        15      6,492            0
placed netlist             15      6,492            0
RTL without one reset      15      6,492            24
=========================  ======  ===============  =======

The netlist runs from X on the kit's cell models without their timing. To
confirm that the check sees X, both views were also run once with ``rst_n``
held high, and then 6,025 (RTL) and 6,438 (netlist) of the checked bits
stayed X.

For the bad input, ``tests/reset_xcheck_bad.patch`` takes ``state_q`` out of
the reset branch of ``mac_tx.sv``, and ``reset-xcheck-bad`` applies it to a
copy of the RTL under ``build/own_checks``. The transmit state of all four
MACs stays X, together with ``txd_q`` behind it and the transmit data pins:

.. code-block:: text

   reset xcheck: X on pin rmii0_txd[0]
   reset xcheck: X in register u_core/u_mac0/u_tx/state_q[0]$_DFFE_PN0P_
   reset xcheck: X in register u_core/u_mac0/u_tx/txd_q[0]$_DFFE_PN0P_
   reset xcheck: 6507 pins and register bits checked, 24 unknown

Run on the final RTL
--------------------

Both checks were run again on the placement of run ``final`` (RTL of
commit ``dff4a01``, flow of commit ``1919f98``), in 98 s together on two
threads. The netlist has 22,966 scan flops and 5 lockup latches.

=====  =====  ==============  ===========
chain  flops  first known     wrong bits
=====  =====  ==============  ===========
0      5742   after 5742      0 of 65
1      5742   after 5742      0 of 65
2      5741   after 5741      0 of 66
3      5741   after 5741      0 of 66
=====  =====  ==============  ===========

The reset check of the RTL passed with 6,556 pins and register bits
checked and none unknown. The netlist view of the reset check and the bad
inputs were not run again.

Not checked
-----------

- The shift runs on the placed netlist, before the clock trees, in zero
  delay. Hold in shift and the chains after routing are not covered, and
  neither is the capture mode.
- The scan outputs are compared at the pins only. A chain that shifts at the
  right length through flops in an order other than ``chains.txt`` lists
  would still pass.
- The reset check covers the field mode only, and one point in time after
  the release. Reset in the test modes, where ``rst_n`` bypasses the
  synchronizers, is not checked.
- Registers that synthesis removed as constant are not in the list.
