Cut-through latency and correction field, first bench runs
==========================================================

The first run of the whole bench on the full RTL passed 10 of 16 items. Two
faults were in the design.

============  ===============================================================
run           first failure
============  ===============================================================
workload      ``frame 3 (ingress 3, 64 bytes): cut-through latency 30 cycles, first frame had 27``
ptp           ``correction added 2360.000 ns, residence at the pins 2399.880 ns``
lookup        same correction error on a Sync frame
time_wrap     same correction error across the wrap
============  ===============================================================

Latency
-------

The start event crossed from CORE_CLK to REF_CLK through a synchronizer, and
the receive words crossed the other way through another. As the phase of the
two clocks drifts, either crossing lands on one side or the other of an edge,
so the latency moved between 27 and 30 core cycles from frame to frame. No
amount of margin removes that with asynchronous clocks. The fix times the
start in REF_CLK: the receiver notes the REF_CLK cycle of byte 19, the
descriptor carries it, and the transmitter raises ``tx_en`` a fixed ten
cycles later. The start event only has to arrive before that time, and the
worst case (four headers in the same cycle) arrives one REF_CLK cycle early.

Correction field
----------------

The receiver toggled its SFD event one edge after sampling the SFD, while
the transmitter toggled its own on the edge that launched the SFD, one edge
before the far end samples it. The two stamps were therefore 40 ns closer
together than the SFD times at the pins. The transmit event now toggles two
edges later.

Results
-------

==================================  ===================  ===================
figure                              before               after
==================================  ===================  ===================
cut-through latency, core cycles    27 to 30             36 on every frame
correction error, ptp run           -39.9 to -39.6 ns    +0.12 to +0.40 ns
correction error, time_wrap run     -46.6 to -39.0 ns    -6.5 to +1.0 ns
bench items passed                  10 of 16             16 of 16
==================================  ===================  ===================

The later items (spi and resets) failed on two readings of the SPI status
byte that the bench and the RTL took differently. The interface description
now states what READY reports in a read and in a write.
