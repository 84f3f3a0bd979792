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

The picture shows the routed chip of layout run `final-7`: pad ring, the
eight frame buffer SRAMs beside the port MACs, the two context SRAMs in the
north band, the droop monitor in the north-east keep-out, and the routing
over the core.

## Targets and results

Layout figures come from run `final-7`, which `make signoff` built from a
clean checkout of commit `37c9ff4` (RTL frozen at commit `dff4a01`), and
sign-off figures from the whole run `signoff-7` on it, which also wrote
[runs/signoff.csv](runs/signoff.csv) and the IR, EM and pad plan reports of
`runs/`. Run names refer to
[runs/README.rst](runs/README.rst), and the run is described in
[runs/signoff_closure.rst](runs/signoff_closure.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner | 6.667 ns (40 ns shift), no negative slack | +0.052 ns in the field and capture modes (a read of the counter registers), +2.907 ns in shift | signoff-7 |
| hold, every mode, both corners | no negative slack | +0.107 ns at the fast corner | signoff-7 |
| frames delivered intact, all ports at line rate | 100% | 100% | bench `workload` |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame | bench `workload`, `mixed` |
| cells | at most 1.5 times the 64,000 of the locked limits (about 32,000 planned) | 87,058 by the sign-off size check, which passes (83,445 logic cells) | signoff-7 |
| array cells | 8 to 16 | 8 | |
| die | square, 60 pads, seal ring, fill; at most 9,232,000 um2 | 3.038 x 3.038 mm (9,231,875 um2), core 2.297 x 2.298 mm (5.280 mm2), 60 pads, seal ring, fill | final-7 |
| utilization | 53% at the start | 57.2% of the core with cells, taps and macros | signoff-7 |
| scan | 4 chains, balanced within one flop | 5,742 / 5,742 / 5,741 / 5,741 flops, each shown to shift at its length | final-7, own checks |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | every tree within both limits, every mode | final-7, own clock report |
| clock trunks | twice minimum width and spacing | 309 trunk nets on the rule, no tapered segment away from pins | final-7, own trunk check |
| global routing | no overflow before detailed routing | none after global routing and after the hold repair; 1 track on one edge with free tracks after the macro-edge diodes, before detailed routing (missed) | final-7 |
| routing | no open, short or marker | no marker, no open or short; 8.45 m of wire on Metal1 to Metal5 | signoff-7 |
| DRC and LVS | clean | clean: no marker of 591 rules and density, LVS 26 of 26 | signoff-7 |
| fill density | the kit's rules | Metal2 52.3%, Metal3 to Metal5 48.9 to 55.3% over the die, every window at 35% or more; no density marker in sign-off | final-7, own density report and signoff-7 |
| monitor keep-out | no cell, fill or foreign wire | supplies joined inside; no cell, fill or wire of another net | final-7, own keep-out check |
| power at the `workload` run | measured | 76.2 mW (35.3 mW in the clock network) | signoff-7 |
| static IR drop at 1.25 times peak | 2% per rail | 0.455% on VDD, 0.469% on VSS | signoff-7, own IR report |
| supply EM at peak | 70% of the LEF DC limit halved for 125 C and 20 years | worst wire 29.0% (Metal1 rail), worst via 9.2% | signoff-7, own EM report |
| coverage | 90% of lines and branches | 99.66% of lines, 99.16% of branches | signoff-7 |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff-7 |
| equivalence and crossings | proved, every crossing as listed | final netlist equal to the synthesized one and to the RTL; crossings 19 of 19 | signoff-7 |
| four-state reset | no control output unknown after reset | none unknown | final-7, own checks |

## Status

The chip is **signed off**: `make signoff` from a clean checkout of
`37c9ff4` built layout run `final-7` and ended with status 0, its whole
sign-off run `signoff-7` (with `--record`) in `SIGNOFF PASS` with 28 checks
passed, and every own check passing (clock report, trunk check, EM, IR,
keep-out, pad plan, scan shift, four-state reset). Timing is met in every
mode at both corners on sign-off's own extraction. The run is described in
[runs/signoff_closure.rst](runs/signoff_closure.rst), and what the closure
changed and why in [runs/closure.rst](runs/closure.rst). The `lock` check
is not applicable in a clean checkout outside the work area, where the
locked limits are not found; it passes in the release runs, made in the
work area.

`final-7`, the layout of release 1.2, differs from `final-6`, the layout
of release 1.1, in its floorplan: the SRAMs' edges are fitted to the global router's gcells, the
channel between the context SRAMs and the keep-out is 60 um wide, and soft
blockages keep the placer out of it. That took global routing overflow
from 2, 3 and 6 tracks (after the first route, after the hold repair and
before detailed routing) to 0, 0 and 1, and the worst setup slack from
+0.105 ns to +0.052 ns, now on a read of the counter registers in the
register bank. `final-6` (from `95d1c3d`) also passed `make signoff`
(`signoff-6`) and its release run.

Closed since release 1.0: the own keep-out check (the routing stage now
closes the monitor's keep-out but for one single-layer channel per pin),
`make signoff` from a clean checkout after the fill fix, global routing
overflow from 43 to 1 track, the kit's antenna deck made stricter at macro
edges run on the final GDS (the commands of `make antenna-strict` on the
GDS of `final-7`: 0 markers, 83 minutes on 4 threads), and the wrong first SPI read with
random start values, which was traced to the bench: the reset input and
the SPI clock domain's reset had no falling edge in simulation. The bench
now gives them one, and CI runs every bench test with random start values
in every register of the chip (`make random-init`; see the verification
guide, section Random start state).

Open:

- Global routing leaves 1 track of overflow before detailed routing, on
  one edge that still has free tracks, beside the rail via stacks under a
  TopMetal1 strap, after the macro-edge diodes; after global routing and
  after the hold repair it has none. Detailed routing ends without a
  marker. Listed in [signoff/pending](signoff/pending) with its attempts.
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
bench, coverage and mutants, the bench with random register start values,
and the flow to global placement with its checks. The last CI run, at
commit `37c9ff4` from a clean clone with an empty home folder, passed in
14.9 minutes (891 s) while `make signoff` shared the machine, and the
coverage check took 118 s of it; a run at `b6a032e` with only the system's
folders on the path (so that pytest came from the system's packages)
passed in 810 s. Later commits change only documents and records.

The sign-off size check counts 87,058 cells, nearly three times the planned
32,000 but within the size check of the locked limits. The design holds
about 23,000 registers against the 11,000 that the plan estimated, and every
register is kept by name ([runs/cell_count.rst](runs/cell_count.rst)).

## Release 1.2

Release 1.2 is the layout that the flow builds from a clean checkout of
commit `37c9ff4` (layout run `final-7`), with the RTL frozen at `dff4a01`,
as listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). `signoff run
signoff/beguinet.toml --release` on the files of that build (run
`release-3`, 59 minutes on 12 cores, at commit `ff1eae6` in the work area)
ends in `SIGNOFF PASS` with 30 checks passed, `lock` among them, and the
record of `signoff-7` matched on 17 of 17 figures. The global routing
overflow of 1 track is the miss that remains, listed above and in
[signoff/pending](signoff/pending).

### Release 1.1

Release 1.1 is the layout that the flow builds from a clean checkout of
commit `95d1c3d` (layout run `final-6`), with the RTL frozen at `dff4a01`,
as listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). `signoff run
signoff/beguinet.toml --release` on the files of that build (run
`release-2`, 69 minutes on 10 cores, at commit `7a74a3f` in the work area)
ends in `SIGNOFF PASS` with 30 checks passed, `lock` among them, and the
record of `signoff-6` matched on 17 of 17 figures. Its miss was 6 tracks
of global routing overflow.

### Release 1.0

Release 1.0 (layout run `final-3` with the fill fix of `6af2199`, release
run `release-1`) is described in the same notes.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench, its coverage and
its mutants, and takes the chip through synthesis, floorplan, power grid and
global placement with the floorplan, placed-design, equivalence and early
constraint checks. It took 891 s in the last CI run.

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
| `make antenna-strict` | the kit's antenna deck made stricter at macro edges, on the final GDS (83 minutes on 4 threads on the GDS of `final-7`) |
| `make signoff` | everything above from a clean checkout, the whole sign-off with `--record`, and then the own checks |

Each own check has a `-bad` target that shows it failing on a planted
fault. In `make signoff` of run `final-7` the flow took 5 minutes to the
final database on 8 threads, the GDS and views another 9, and the whole
sign-off 66 minutes on 12 cores, while a CI run and then the stricter
antenna deck on 4 threads shared the 15 cores; earlier runs on a more
crowded machine took two to three times as long. Build outputs go to
`build/flow` (set `FLOW_DIR` for another copy).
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
