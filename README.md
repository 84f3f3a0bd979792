# Beguinet-IEC

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices. Four RMII MACs at 100 Mb/s feed a classifier that picks one of
64 contexts by EtherType and frame ID, an offload array of 16-bit cells that
rewrites cyclic process data on the fly, IEEE 1588 time stamping with
residence-time correction, and cut-through forwarding through a 4x4 crossbar.
A host processor owns the chip through an SPI slave port. The chip is built in
IHP SG13G2 at 150 MHz as one flat level, `beguinet`, with 60 pads, a seal ring
and fill.

<img src="runs/beguinet_routed.png" width="320" alt="routed chip">

The picture shows the routed chip of layout run `final-3`: pad ring, the
eight frame buffer SRAMs beside the port MACs, the two context SRAMs in the
north band, the droop monitor in the north-east keep-out, and the routing
over the core.

## Targets and results

Layout figures come from run `final-3`, which `make signoff` built from a
clean checkout of commit `3931bb9` (RTL frozen at commit `dff4a01`), and
sign-off figures from the whole run `signoff-3` on it, which also wrote
[runs/signoff.csv](runs/signoff.csv). Run names refer to
[runs/README.rst](runs/README.rst), and the run is described in
[runs/signoff_closure.rst](runs/signoff_closure.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner | 6.667 ns (40 ns shift), no negative slack | +0.106 ns in the field mode (forwarding table SRAM read), +0.412 ns in capture, +2.878 ns in shift | signoff-3 |
| hold, every mode, both corners | no negative slack | +0.101 ns at the fast corner | signoff-3 |
| frames delivered intact, all ports at line rate | 100% | 100% | bench `workload` |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame | bench `workload`, `mixed` |
| cells | at most 1.5 times the 64,000 of the locked limits (about 32,000 planned) | 87,058 by the sign-off size check, which passes (83,445 logic cells) | signoff-3 |
| array cells | 8 to 16 | 8 | |
| die | square, 60 pads, seal ring, fill; at most 9,232,000 um2 | 3.038 x 3.038 mm (9,231,875 um2), core 2.297 x 2.298 mm (5.280 mm2), 60 pads, seal ring, fill | final-3 |
| utilization | 53% at the start | 57.4% of the core with cells, taps and macros | final-3 |
| scan | 4 chains, balanced within one flop | 5,742 / 5,742 / 5,741 / 5,741 flops, each shown to shift at its length | final-3, own checks |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | every tree within both limits, every mode | final-3, own clock report |
| clock trunks | twice minimum width and spacing | 392 trunk nets on the rule, no tapered segment away from pins | final-3, own trunk check |
| global routing | no overflow before detailed routing | 44 tracks, one on each edge at SRAM corners and beside the keep-out (missed) | final-3 |
| routing | no open, short or marker | no marker, no open or short; 8.47 m of wire on Metal1 to Metal5 | signoff-3 |
| DRC and LVS | clean | clean with the fill fixed at `6af2199`; `signoff-3` had found 5 Metal2 markers of the track fill | release-1, drc-4, signoff-3 |
| fill density | the kit's rules | Metal2 52.3%, Metal3 to Metal5 48.6 to 55.3% over the die, every window at 35% or more; no density marker in sign-off | final-3, own density report and signoff-3 |
| monitor keep-out | no cell, fill or foreign wire | supplies joined inside, no cell or fill; one foreign net turns 8.2 um into a pin corridor (missed) | final-3, own keep-out check |
| power at the `workload` run | measured | 76.9 mW (36.3 mW in the clock network) | signoff-3 |
| static IR drop at 1.25 times peak | 2% per rail | 0.448% on VDD, 0.457% on VSS | signoff-3, own IR report |
| supply EM at peak | 70% of the LEF DC limit halved for 125 C and 20 years | worst wire 35.3% (Metal1 rail), worst via 9.3% | signoff-3, own EM report |
| coverage | 90% of lines and branches | 99.66% of lines, 99.16% of branches | signoff-3 |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff-3 |
| equivalence and crossings | proved, every crossing as listed | final netlist equal to the synthesized one and to the RTL; crossings 19 of 19 | signoff-3 |
| four-state reset | no control output unknown after reset | none unknown | final-3, own checks |

## Status

The chip is **signed off**: release run `release-1` ends in `SIGNOFF PASS`
under the release bars, with 30 checks passed, on the layout that the committed flow builds: the
final DEF and database of `final-3` with the GDS of the fixed fill. The
whole recording run `signoff-3` before it, on `final-3` as `make signoff`
built it from a clean checkout of `3931bb9`, ended in `SIGNOFF FAIL` on five
Metal2 markers of the track fill and passed everything else; the fill was
fixed at `6af2199` and only the GDS changed. Timing is met in every mode at
every corner on sign-off's own extraction. What the closure changed
and why is in [runs/closure.rst](runs/closure.rst).

Closed since `signoff-2`: fill density of Metal2 to Metal5, `NW.b1` and
`M1.e` beside the context SRAMs, tapered clock trunks, foreign nets across
the monitor, a scan chain that ended on a synchronizer's first stage, the
record of the figures, and coverage in CI.

Open:

- `make signoff` has not been run again from a clean checkout since the
  fill fix. The release run judged the files of that clean-checkout build
  with the GDS streamed again by the fixed fill from the same final DEF.
- The own keep-out check fails on one net of another cell that turns 8.2 um
  into the monitor's south pin corridor to change layers. Narrower corridors
  need a new layout run.
- Global routing leaves 44 tracks of overflow, one on each of some 40 edges
  at SRAM corners and in the channel beside the keep-out; detailed routing
  ends without a marker.
- With random start values in every register, the first SPI read after
  reset returns wrong data in simulation (see the verification guide,
  section Results). The bench and sign-off start registers at zero or one.
- Two mutants are not shown at the pins, for the reasons given in the
  verification guide, section Mutants.
- The droop monitor's Liberty has no arc from `enable` to `count`, while its
  model clears `count` when `enable` falls, so that path is untimed; the
  software workaround is in *Beguinet-IEC droop monitor*. The monitor is a
  black box in the GDS, and its own layout must replace it before tape-out.

**RTL freeze** is declared at commit `dff4a01`, and no RTL changed in the
closure. The die is 3,038.4 x 3,038.4 um (9,231,875 um2, within the
locked 9,232,000) and the core 2,297.28 x 2,298.24 um (5.280 mm2), with
57.4% utilization after routing (53% at the start).

What CI covers: the model tests, the bench cases, sign-off of the design,
bench, coverage and mutants, and the flow to global placement with its
checks. The last CI run, at commit `7b85b57` from a clean clone with an
empty home folder, passed in 16.5 minutes while a DRC run shared the
machine; the coverage check took about 2 minutes of it. Later commits change
only documents. The flow beyond placement, the GDS, the views, the whole
sign-off and the own checks run with `make signoff`, outside CI.

The sign-off size check counts 87,058 cells, nearly three times the planned
32,000 but within the size check of the locked limits. The design holds
about 23,000 registers against the 11,000 that the plan estimated, and every
register is kept by name ([runs/cell_count.rst](runs/cell_count.rst)).

## Release 1.0

Release 1.0 is the layout and sources of commit `3931bb9` with the fill fix
of commit `6af2199`, as listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). `signoff run
signoff/beguinet.toml --release` on it (run `release-1`, 71 minutes on 14
cores, at commit `05ba055`) ends in `SIGNOFF PASS` with 30 checks passed,
the record of `signoff-3` matched on 17 of 17 figures. The own keep-out
check and the global routing overflow are the misses that remain, listed
above and in [signoff/pending](signoff/pending).

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench, its coverage and
its mutants, and takes the chip through synthesis, floorplan, power grid and
global placement with the floorplan, placed-design, equivalence and early
constraint checks. It takes about 17 minutes on 8 cores.

The rest of the flow is reached with these targets, each of which builds
what it needs first:

| target | builds or checks |
|---|---|
| `make cts groute droute eco` | clock trees, global routing, detailed routing, and the timing ECO that writes `final.odb` and `final.def` |
| `make gds` | `final.gds`: the final DEF merged with the cells' layouts, seal ring and fill, with the own density report |
| `make views` | the hand-off views of the integration notes: LEF, Liberty at the slow and fast corners, netlists, SPEF, SDC of each mode, and the GDS |
| `make final-clock-report trunk-check` | insertion, skew and slack of every mode and corner, and the clock trunk rule on the routed wires |
| `make scan-shift reset-xcheck` | scan shift through every chain, and the four-state reset check |
| `make em-check em-report ir-report` | supply current density and the IR drop at 1.25 times peak, from sign-off's IR files of the same run and DEF |
| `make keepout-check pad-plan` | the monitor's supply joins and keep-out, and the pad plan with the pad ring's rules |
| `make antenna-strict` | the kit's antenna deck made stricter at macro edges, on the final GDS (about two hours) |
| `make signoff` | everything above from a clean checkout, the whole sign-off with `--record`, and then the own checks |

Each own check has a `-bad` target that shows it failing on a planted
fault. The whole flow takes about 20 minutes to the final database on 8
threads, the GDS another 12 and the whole sign-off about 90 minutes on 14
cores. Build outputs go to `build/flow` (set `FLOW_DIR` for another copy).
Set `THREADS=8`: the layout repeats exactly at a fixed thread count, and the
figures above come from 8.

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, layout, simulation and equivalence), the IHP SG13G2 kit under
`$PDK_ROOT`, the OpenROAD flow platform under `$FLOW_HOME`, Verilator, Yosys,
KLayout, Magic, Python 3 with pytest and numpy, and the sign-off command
`signoff`. Only its verdict `SIGNOFF PASS` signs the chip off.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, droop monitor, design review, verification plan, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | bench cases and the own checks' test inputs (`tests/cases`), scan and reset benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | timing constraints of the three modes |
| `flow/` | layout scripts by stage |
| `make/` | make targets of the hand-off reports and their checks |
| `scripts/` | own checks and reports: clock, trunk, EM, IR, keep-out, pad plan, scan shift, reset |
| `tools/` | synthesis script and tool invocations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run records, report excerpts and the layout picture |
| `views/` | droop monitor black-box view, and the bond pad's Liberty view and model |
