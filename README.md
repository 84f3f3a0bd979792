# Beguinet-IEC

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices. Four RMII MACs at 100 Mb/s feed a classifier that picks one of
64 contexts by EtherType and frame ID, an offload array of 16-bit cells that
rewrites cyclic process data on the fly, IEEE 1588 time stamping with
residence-time correction, and cut-through forwarding through a 4x4 crossbar.
A host processor owns the chip through an SPI slave port. The chip is built in
IHP SG13G2 at 150 MHz as one flat level, `beguinet`, with 60 pads, a seal ring
and fill.

<img src="runs/beguinet_placed.png" width="320" alt="placed chip">

The picture shows the placed chip (run `place-2`): pad ring, the eight frame
buffer SRAMs beside the port MACs, the two context SRAMs in the north band,
the droop monitor in the north-east keep-out and the array ring in the middle.

## Targets and results

Figures come from commit `RESULTS_COMMIT` unless a row says otherwise; the run
names refer to [runs/README.rst](runs/README.rst).

TARGETS_TABLE

## Status

STATUS_TEXT

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design and the bench, and takes the
chip through synthesis, floorplan, power grid and global placement with the
floorplan, equivalence and early constraint checks. `make signoff` rebuilds
every stage from a clean checkout and runs the whole sign-off.

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), the IHP SG13G2 kit under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, Verilator, Yosys,
KLayout, Python 3 with pytest, and the sign-off command `signoff`. Only its
verdict `SIGNOFF PASS` signs the chip off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints of the three modes |
| `flow/` | layout scripts by stage |
| `tools/` | synthesis script and tool invocations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run records, report excerpts and the layout picture |
| `views/` | droop monitor black-box view |
