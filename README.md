# Beguinet-IEC

Beguinet-IEC is a four-port industrial Ethernet controller for line-topology
field devices. Four RMII MACs at 100 Mb/s feed a classifier that picks one of
64 contexts by EtherType and frame ID, an offload array of 16-bit cells that
rewrites cyclic process data on the fly, IEEE 1588 time stamping with
residence-time correction, and cut-through forwarding through a 4x4 crossbar.
A host processor owns the chip through an SPI slave port. The chip is built in
IHP SG13G2 at 150 MHz as one flat level, `beguinet`, with 60 pads, a seal ring
and fill.

<img src="runs/beguinet_eco3_routed.png" width="320" alt="routed chip">

The picture shows the routed chip of layout run `eco3-b`, release 1.7
(release 1.4's layout with ECO 1, ECO 2 and ECO 3):
pad ring, the eight frame buffer SRAMs beside the port MACs, the two context
SRAMs in the north band, the droop monitor in the north-east keep-out, and
the routing over the core.

## Targets and results

Release 1.7's figures come from layout run `eco3-b` and its sign-off run
`signoff-20`, which `make signoff` built and ran from a clean checkout of
commit `d5c098f` ([runs/eco3.rst](runs/eco3.rst)). Release 1.6's come from
`eco2-c` and `signoff-18` (`make signoff` of `d55326a`,
[runs/eco2.rst](runs/eco2.rst)), and release 1.4's from `final-11` and
`signoff-11` (`make signoff` of `d5bf215`, RTL of commit `53b41e6`),
described in [runs/signoff_release14.rst](runs/signoff_release14.rst).
Release 1.5's (`eco1-c`, `signoff-16`) are in [runs/eco1.rst](runs/eco1.rst).
Run names refer to [runs/README.rst](runs/README.rst). The IR, EM, pad
plan and power reports of `runs/` named `eco3_*` come from `signoff-20`
(those named `eco2_*` from `signoff-18`), and
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures of the
four levels.

| level | built as | changes at the pins |
|---|---|---|
| release 1.4 | layout run `final-11`, RTL of `53b41e6` | (base) |
| release 1.5 | ECO 1 on `final-11` (`eco1-c`) | `IRQ_STATUS` and `IRQ_ENABLE` bit 5 (`RX_BAD`); `ID` revision 0x02 |
| release 1.6 | ECO 2 on `eco1-c` (`eco2-c`, equal to `eco2-b`) | a port that a MAC reset cut during a frame sends its next frames whole; a core datapath reset ends a transmission after whole bytes, or after the SFD in the preamble; a datapath reset gives no `sync_out` pulse and no `sync_in` capture without an edge; `ID` unchanged |
| release 1.7 | ECO 3 on `eco2-c` (`eco3-b`) | a cut-through frame of 19 bytes and one to three dibits starts 12 REF_CLK edges after its last dibit, and the frames behind it on time; `ID` unchanged (the layout also loses the TopVia2 arrays that broke the kit's rules in the core supply pads) |

| target | limit | release 1.7 (`eco3-b`, `signoff-20`) | release 1.6 (`eco2-c`, `signoff-18`) | release 1.4 (`final-11`, `signoff-11`) |
|---|---|---|---|---|
| setup, every mode, slow corner | 6.667 ns (40 ns shift), no negative slack | +0.181 ns in the field and capture modes (the same read multiplexer path, `read_addr_q[13]` to `register_rdata_q[11]`), +3.094 ns in shift | +0.181 ns in the field and capture modes (the same read multiplexer path as release 1.5), +3.094 ns in shift | +0.388 ns in the field mode (a context SRAM read), +0.547 ns in capture, +3.095 ns in shift |
| hold, every mode, both corners | no negative slack | +0.087 ns at the fast corner | +0.086 ns at the fast corner | +0.086 ns at the fast corner |
| frames delivered intact, all ports at line rate | 100% | 100% | 100% | 100% |
| cut-through latency | at most 40 core cycles, equal on every frame | 36 on every frame, frames with a partial byte 19 among them | 36 on every frame | 36 on every frame |
| power at the `workload` run | at most 65 mW (goal since release 1.3) | 52.68 mW | 52.67 mW | 52.61 mW |
| clock network power at the `workload` run | at most 26.5 mW (goal since release 1.3) | 24.99 mW | 24.99 mW | 24.96 mW |
| energy per workload frame | recorded | 120.7 nJ | 120.7 nJ | 120.6 nJ |
| cells | at most 1.5 times the 64,000 of the locked limits (about 32,000 planned) | 81,633 in the patched RTL's synthesis by the size check (78,379 logic cells); the layout is release 1.6's with 30 cells added, 0 moved, removed or resized | 81,464 in the patched RTL's synthesis by the size check (78,145 logic cells); the layout is release 1.5's with 85 cells added, 0 moved, removed or resized | 81,817 by the sign-off size check (78,527 logic cells) |
| array cells | 8 to 16 | 8 | 8 | 8 |
| die | square, 60 pads, seal ring, fill; at most 9,232,000 um2 | the same | the same | 3.012 x 3.012 mm (9,072,144 um2), core 2.270 x 2.272 mm |
| utilization | 53% at the start | 57.9% | 57.9% | 57.9% of the core with cells, taps and macros |
| scan | 4 chains, balanced within one flop | 5,743 flops in each of the 4 chains, the same order as release 1.6, each shown to shift at its length | 5,743 flops in each of the 4 chains (one new flop in each), each shown to shift at its length | 5,742 / 5,742 / 5,741 / 5,741 flops, each shown to shift at its length |
| clock insertion and skew | 3.5 ns and 0.6 ns per domain | worst of every mode at the slow corner: CORE_CLK 2.309 / 0.372 ns, REF_CLK 2.498 / 0.284 ns, SPI_SCK 2.273 / 0.044 ns | worst of every mode at the slow corner: CORE_CLK 2.309 / 0.372 ns, REF_CLK 2.498 / 0.286 ns, SPI_SCK 2.273 / 0.045 ns | worst of every mode at the slow corner: CORE_CLK 2.307 / 0.371 ns, REF_CLK 2.497 / 0.285 ns, SPI_SCK 2.272 / 0.044 ns (table below) |
| clock trunks | twice minimum width and spacing | 203 trunk nets on the rule, no tapered segment away from pins | 203 trunk nets on the rule, no tapered segment away from pins | 203 trunk nets on the rule, no tapered segment away from pins |
| global routing | no overflow before detailed routing | incremental route of the 94 nets whose pins changed | incremental route of the 155 nets whose pins changed | none before detailed routing and after the hold repair; 1 track after the first route |
| routing | no open, short or marker | none; 8.50 m of wire, 115 nets rerouted by sign-off's count (with `VDD` and `VSS`, whose vias in the pads went) | none; 8.48 m of wire, 193 nets rerouted by sign-off's count | none; 8.45 m of wire on Metal1 to Metal5 |
| DRC and LVS | clean | no marker in sign-off's drc check, LVS 26 of 26; on the pad ring, where sign-off reads no cut, the kit's main deck and extra rules give no marker of the design (`make pad-drc`, 14 tiles) | no marker in sign-off's drc check, LVS 26 of 26; the pad ring breaks TV2.a and TV2.b at the 12 core supply pads (`make eco3-pad-drc-bad`) | no marker in sign-off's drc check, LVS 26 of 26; the pad ring has the same TopVia2 arrays as release 1.6 (not run on this GDS) |
| fill density | the kit's rules | no density marker in sign-off | no density marker in sign-off | Metal2 52.3%, Metal3 to Metal5 49.0 to 55.3% over the die, every window of Metal2 to Metal5 at 37.1% or more; no density marker in sign-off |
| antennas, the kit's deck made stricter at macro edges | no marker | 0 markers on the GDS of `eco3-b` (`make eco3-antenna-strict` in `make signoff`) | 0 markers on the GDS of `eco2-c` (`make eco2-antenna-strict` in `make signoff`) | 0 markers on the GDS of `final-11` (`make antenna-strict`) |
| monitor keep-out | no cell, fill or foreign wire | the same | the same | supplies joined inside; no cell, fill or wire of another net |
| static IR drop at 1.25 times peak | 2% per rail | 0.350% on VDD, 0.354% on VSS | 0.346% on VDD, 0.353% on VSS | 0.346% on VDD, 0.353% on VSS |
| supply EM at peak | 70% of the LEF DC limit halved for 125 C and 20 years | worst wire 27.0% (Metal1 rail), worst via 7.6% | worst wire 27.0% (Metal1 rail), worst via 7.6% | worst wire 26.8% (Metal1 rail), worst via 7.6% |
| coverage | 90% of lines and branches | 99.66% of lines, 99.17% of branches | 99.66% of lines, 99.17% of branches | 99.66% of lines, 99.17% of branches |
| mutants caught by the bench | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors of the kinds that the verification plan gives, section Mutants) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| equivalence and crossings | proved, every crossing as listed | final netlist equal to the synthesized one and to the patched RTL; crossings 19 of 19 | final netlist equal to the synthesized one and to the patched RTL; crossings 19 of 19 | final netlist equal to the synthesized one and to the RTL; crossings 19 of 19 |
| four-state reset | no control output unknown after reset | none unknown (6,562 pins and register bits) | none unknown | none unknown |

Clock trees of `final-11`, insertion delay from the clock pad to the latest
register and skew among the tree's registers, in ns, by `make
final-clock-report` in `make signoff`:

| tree | sinks | field mode, slow / fast | shift mode, slow / fast | capture mode, slow / fast |
|---|---|---|---|---|
| CORE_CLK | 20,494 | 2.307 and 0.371 / 0.999 and 0.151 | 2.307 and 0.371 / 0.999 and 0.151 | 2.307 and 0.371 / 0.999 and 0.151 |
| REF_CLK, behind its test mux | 2,395 | 2.368 and 0.285 / 0.992 and 0.106 | 2.497 and 0.285 / 1.048 and 0.105 | 2.497 and 0.285 / 1.048 and 0.105 |
| SPI_SCK, behind its test mux | 94 | 2.191 and 0.044 / 0.941 and 0.013 | 2.272 and 0.044 / 0.977 and 0.013 | 2.272 and 0.044 / 0.977 and 0.013 |

## Status

Release 1.7 (ECO 3: the byte 19 time of a frame whose byte 19 is partial,
and the supply vias of the pad ring) passes its whole sign-off from a clean
checkout: `make signoff` of commit `d5c098f` rebuilt releases 1.4, 1.5 and
1.6 with the final DEFs of `final-11`, `eco1-c` and `eco2-c` byte for
byte, built ECO 3 as layout run `eco3-b` (digest `264b77a81caeef19`, byte
for byte the work area's build of the same stage), and ended with status 0
after 10,204 s, sharing the machine with a pad ring DRC run for its first
14 minutes, a CI run from minute 24 to 59 and the release run for its last
33. Its sign-off run `signoff-20`,
with `--record`, ended in `SIGNOFF PASS` with 29 checks passed, `frozen`
and `goals` among them (30 cells added, none moved), with the figures of
`signoff-19` but 115 nets rerouted where 113 were. Every own check of the
level passed in the same run: clock report, trunk, EM, IR, keep-out, pad
plan, power report, the scan shift of all four chains at 5,743 flops, the
four-state reset, and the kit's DRC decks on the pad ring (`make pad-drc`,
no marker of the design in 14 tiles, 1,420 s), whose check
`make eco3-pad-drc-bad` failed release 1.6 on 764 TV2.a and 1,652 TV2.b
markers in one tile. The stricter antenna deck found 0 markers on its GDS.
The ECO stage now also takes out the 18 TopVia2 arrays that the power grid
stage of release 1.4 had put over the own cuts of the core supply pads and
their bond pads, which broke the kit's TV2.a and TV2.b where sign-off's drc
check reads no cut; the layout `eco3-a` that `signoff-19` and `release-9`
passed still had them. Its bench is that of release 1.7, whose `corners`
run cuts through frames of 19 bytes and one to three dibits from every
port; on release 1.6 each of them starts 9 to 137 REF_CLK edges after its
last dibit instead of 12 (`make eco3-bench-bad`, in CI). The bench caught
28 of 30 mutants and 19 of 20 in control logic. Its release run `release-10` (`signoff run signoff/beguinet_eco3.toml --release` on the files of that build, in the work area at commit `2d28b81`, 6,897 s on 12 cores) ended in `SIGNOFF PASS` with 31 checks passed, `lock` among them, and the record matched on 19 of 19 figures, so release 1.7 is **signed off**. No locked
limits file carries the name of the ECO 3 level; its configuration
includes the locked limits of the ECO 2 level, which are the same limits
of the specification. See [runs/eco3.rst](runs/eco3.rst).

Release 1.6 (ECO 2: three reset repairs) is **signed off** by sign-off's
verdict, but its GDS breaks the kit's rules TV2.a and TV2.b inside the core
supply pads, which sign-off does not read (see Open): `make signoff` of commit `d55326a` rebuilt release 1.4 and
release 1.5 with the layout digests of `final-11` (`bb9ea36d4cdeefc8`) and
`eco1-c` (`19d30677463f8532`), built ECO 2 as layout run `eco2-c` (digest
`3b624f136f37b160`, byte for byte `eco2-b` of `e91caee` and the work
area's `eco2-a`), and ended with status 0 after 4,695 s. Its sign-off run
`signoff-18`, with `--record`, ended in `SIGNOFF PASS` with 29 checks
passed, `frozen` and `goals` among them (85 cells added, none moved), and
wrote the same figures as `signoff-17`; every own check of the level
passed in the same run: clock report, trunk, EM, IR, keep-out, pad plan,
power report, the scan shift of all four chains at 5,743 flops and the
four-state reset. The stricter antenna deck found 0 markers on its GDS.
Its bench is that of release 1.6 with the cut-and-release cases at egress 0
and 1 and the PTP event frames behind a short frame, and it caught 28 of
30 mutants and 19 of 20 in control logic, the egress 0 mutant that
`signoff-17` left among them. Its release run `release-8` (`signoff run
signoff/beguinet_eco2.toml --release` on the files of that build, in the
work area at commit `f159edf`, 3,778 s on 12 cores) ended in `SIGNOFF
PASS` with 31 checks passed, `lock` among them, and the record matched on
19 of 19 figures. See [runs/eco2.rst](runs/eco2.rst). Since release 1.7,
`make signoff` signs off only the newest level. ECO 2's layout stage still
builds the start of ECO 3, but ECO 2's sign-off configuration
(`signoff/beguinet_eco2.toml`) and its targets `eco2-function`,
`eco2-early`, `eco2-signoff` and `eco2-own-checks` are outside `make
signoff` and CI; they last ran at commit `d55326a` (`make signoff`) and
`f159edf` (release run). CI still runs `eco2-bench-bad`.

Release 1.5 (ECO 1: `IRQ_STATUS` bit 5 `RX_BAD` and revision 0x02) is
**signed off** by sign-off's verdict, with the same TopVia2 fault in its
pads as release 1.6: `make signoff` of `a4551e8` built `eco1-c`, sign-off run
`signoff-16` ended in `SIGNOFF PASS` with 29 checks passed and every own
check passed, and its release run `release-6` (at `c717fc8`) ended in
`SIGNOFF PASS` with 31 checks passed, `lock` among them
([runs/eco1.rst](runs/eco1.rst)). ECO 1's layout stage still builds the
start of ECO 2, but ECO 1's sign-off configuration
(`signoff/beguinet_eco1.toml`) and its targets `eco1-function`,
`eco1-early`, `eco1-signoff` and `eco1-own-checks` are outside `make
signoff` and CI; they last ran at commit `a4551e8` (`make signoff`) and
`c717fc8` (release run). `make release-signoff` likewise judges release
1.4 alone, last at `a4551e8`.

Release 1.4 is **signed off** by sign-off's verdict, with the same
TopVia2 fault in its pads as release 1.6: `make signoff` from a clean checkout of
`d5bf215` built layout run `final-11` and ended with status 0, its whole
sign-off run `signoff-11` (with `--record`) in `SIGNOFF PASS` with 28
checks passed, and every own check passing (clock report, trunk check, EM,
IR, keep-out, pad plan, scan shift, four-state reset, power breakdown). The
`lock` check is not applicable in a clean checkout outside the work area,
where the locked limits are not found; the release run, made in the work
area, compares them (section Release 1.4). The stricter antenna deck found
no marker on its GDS.

Release 1.4 closes the last miss of release 1.3. The antenna diodes at
macro pins now go in before the first global route, so that the route plans
their wires, and no edge overflows before detailed routing; the first route
leaves 1 track, which the incremental route of the hold repair clears. The
first build of that change (`final-10`, sign-off run `signoff-10`) failed
sign-off's capacitance check on one `sg13g2_buf_1` at the end of a 1.26 mm
net, at 318 fF against 300 fF, because sign-off's maximum RC corner takes
the flow's extracted capacitance times 1.12. The ECO now sizes up every
driver whose load comes within 5% of its limit at that corner. The power
and setup figures moved by at most 0.08 mW and 0.07 ns from release 1.3's,
and hold fell from +0.100 to +0.086 ns. An own bench of the chip top now
writes a register over SPI in test mode and catches the stuck SPI test
clock that survives the locked bench.

Release 1.3 took the power at the `workload` run from 76.23 to 52.57 mW
and the clock network's share from 35.35 to 24.88 mW, and the die from
3,038.4 to 3,012.0 um square at the same 53% starting utilization
([runs/power.rst](runs/power.rst)).

Open:

- The GDS of releases 1.4, 1.5 and 1.6 breaks the kit's rules TV2.a and
  TV2.b: their power grid stage left TopVia2 arrays over the own cuts of
  the 6 `VDD` and 6 `VSS` pads and their bond pads, where sign-off's drc
  check reads no cut. Release 1.7's ECO stage takes them out. Those
  releases' sign-off runs and release runs stand as they were, but their
  layouts are not fit for tape-out as built.
- The kit's extra rules run on the pad ring alone (`make pad-drc`, in
  `make signoff`). Sign-off leaves them out on this die, and no run has
  taken them over the whole core; they would take some hours on this
  machine.
- `make pad-drc` allows the markers that the kit's cells give as placed:
  Pad.fR_* (the bond pad's exit metal against its I/O cell, which sign-off
  notes too), Pad.d1R (60) and Pad.kR on the bond pad's own 8,640 cuts
  (recommended rules; the kit's bond pad has its TopVia2 under the
  passivation opening).
- Releases 1.6 and 1.7 keep the revision 0x02 of release 1.5 in `ID`, so
  software cannot tell the three releases apart by a register.
- The partial byte 19 cases of release 1.7 leave out tagged frames, a short
  frame that waits in the egress queue, routes other than port p to port
  p^2 and short frames from all four ports at once (verification guide,
  section Release 1.7 tests).
- Each receiver of release 1.7 keeps the last gate of the old byte 19 term
  in place with its output open, because the ECO may remove no start cell.
- CI takes 23.5 minutes, above the 20 aimed at. Most of it is the
  compiler's build of the ECO 3 level's bench for sign-off's bench check,
  one lane of the three.
- Of 52 single-bit faults made by hand in the conditions that ECO 2
  changes, 7 are not caught by the bench, for the reasons given in the
  verification guide, section Release 1.6 tests: five cannot change an
  output, and two (terms of the `sync_out` edge condition) act only when a
  `TIME_CMD` or `SYNC_OUT_PERIOD` write lands in the one core cycle in
  which the time base passes a multiple, which no test aims at.
- Three mutants of release 1.3's draw survive the locked bench, for the
  reasons given in the verification guide, section Mutants. One of them,
  the SPI test clock stuck, needs a test-mode SPI run that the locked bench
  does not have; an own bench of the chip top (`make spi-test-mode`, in CI)
  catches it at the pins, but sign-off's mutation figure still counts it.
- Sign-off gives the SRAMs 0.035 mW, while their access counts and Liberty
  energies give 0.60 mW (run record *Power at the workload*, section
  SRAMs), so the power figures leave out about 0.57 mW.
- The droop monitor is a black box in the GDS, and its own layout must
  replace it before tape-out.

Nothing stands in [signoff/pending](signoff/pending).

**RTL freeze** of releases 1.3 and 1.4 is at commit `53b41e6`, and
releases 1.5, 1.6 and 1.7 are that RTL with the patches of `eco/`, then
`eco/eco2/` and then `eco/eco3/`; release 1.2's RTL stays at `dff4a01`. The die is 3,012.0 x 3,012.0 um (9,072,144
um2, within the locked 9,232,000) and the core 2,270.40 x 2,271.78 um
(5.158 mm2), with 57.9% utilization after routing (53% at the start).

What CI covers: the model tests, the bench cases, sign-off of the design,
bench, coverage and mutants, the bench with random register start values,
the SPI write in test mode, the flow to global placement with its checks,
and at the ECO 3 level the sign-off of the patched copy's design and bench,
its early check, and the ECO benches against their planted faults (for ECO
2, the defects of release 1.5 and one fault planted in release 1.6, and
for ECO 3, release 1.6). The last run of `.ci/run`, from a clean clone
with an empty home folder at commit `e0a9d4d`, passed in 2,142 s beside a
`make signoff` whose sign-off ran at the same time; the last run on this
machine alone, at `975dc57`, passed in 1,412 s (23.5 minutes), above the
20 minutes aimed at. The commits after `e0a9d4d` change records and
documents only, and CI runs neither the pad ring's DRC nor its check on
release 1.6.

The sign-off size check counts 81,817 cells, about two and a half times
the planned 32,000 but within the size check of the locked limits. The
design holds about 23,000 registers against the 11,000 that the plan
estimated, and every register is kept by name
([runs/cell_count.rst](runs/cell_count.rst)).

## Release 1.7

Release 1.7 is release 1.6 (layout run `eco2-c`) with ECO 3 built on its
final database: layout run `eco3-b` from a clean checkout of commit
`d5c098f`, as listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). `signoff run signoff/beguinet_eco3.toml --release` on the files of the
`make signoff` build of `eco3-b` (run `release-10`, 115 minutes on 12 cores,
at commit `2d28b81` in the work area) ends in `SIGNOFF PASS` with 31
checks passed, `lock` among them, and the record of `signoff-20` matched on
19 of 19 figures. No miss of the sign-off or the own checks remains; the
earlier build `eco3-a`, which `release-9` passed, kept the TopVia2 arrays
in the pads.

## Release 1.6

Release 1.6 is release 1.5 (layout run `eco1-c`) with ECO 2 built on its
final database: layout run `eco2-c` from a clean checkout of commit
`d55326a` (equal to `eco2-b` of `e91caee`), as listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst)). `signoff run signoff/beguinet_eco2.toml --release` on the files of the
`make signoff` build of `eco2-c` (run `release-8`, 63 minutes on 12 cores,
at commit `f159edf` in the work area) ends in `SIGNOFF PASS` with 31
checks passed, `lock` among them, and the record of `signoff-18` matched on
19 of 19 figures. No miss of the sign-off or the own checks remains. The
earlier run `release-7` (at `d45c334`, on the files of `eco2-b`) passed
the same way with the bench of `e91caee`.

## Release 1.5

Release 1.5 is release 1.4 (layout run `final-11`) with ECO 1 built on its
final database: layout run `eco1-c` from a clean checkout of commit
`a4551e8`, as listed in the release notes. `signoff run signoff/beguinet_eco1.toml --release` on the files of the
`make signoff` build of `eco1-c` (run `release-6`, 86 minutes on 12 cores,
at commit `c717fc8` in the work area) ends in `SIGNOFF PASS` with 31
checks passed, `lock` among them, and the record of `signoff-16` matched on
19 of 19 figures. No miss of the sign-off or the own checks remains.

## Release 1.4

Release 1.4 is the RTL of commit `53b41e6` with the layout that the flow
builds from a clean checkout of commit `d5bf215` (layout run `final-11`),
as listed in the release notes ([doc/release_notes.rst](doc/release_notes.rst)).
`signoff run signoff/beguinet.toml --release` on the files of the `make
signoff` build of `final-11` (run `release-5`, 50 minutes on 12 cores, at
commit `8467610` in the work area) ends in `SIGNOFF PASS` with 30 checks
passed, `lock` among them, and the record of `signoff-11` matched on 18 of
18 figures. No miss of the sign-off or the own checks remains.

## Release 1.3

Release 1.3 is the RTL of commit `53b41e6` with the layout that the flow
builds from a clean checkout of commit `c7d7d48` (layout run `final-8`).
`signoff run signoff/beguinet.toml --release` on the files of the `make
signoff` build of `final-8` (run `release-4`, 56 minutes on 12 cores, at
commit `cc773de` in the work area) ended in `SIGNOFF PASS` with 30 checks
passed, `lock` among them, and the record of `signoff-8` matched on 18 of
18 figures. Its miss was 6 tracks of global routing overflow before
detailed routing.

## Release 1.2

Release 1.2 is the layout that the flow builds from a clean checkout of
commit `37c9ff4` (layout run `final-7`), with the RTL frozen at `dff4a01`.
`signoff run signoff/beguinet.toml --release` on the files of that build
(run `release-3`, 59 minutes on 12 cores, at commit `ff1eae6` in the work
area) ended in `SIGNOFF PASS` with 30 checks passed, `lock` among them, and
the record of `signoff-7` matched on 17 of 17 figures. Its misses were 1
track of global routing overflow and the untimed arc of the droop monitor.

### Release 1.1

Release 1.1 (layout run `final-6`, release run `release-2`) and release 1.0
(layout run `final-3` with the fill fix of `6af2199`, release run
`release-1`) are described in the same notes.

## Build and test

The test command, which CI runs, is

    make ci

It runs the model's unit tests, checks that the generated bench cases are up
to date, runs the sign-off command on the design, the bench, its coverage and
its mutants, runs the bench with random register start values and the SPI
write in test mode with its planted fault, and takes the
chip through synthesis, floorplan, power grid and global placement with the
floorplan, placed-design, equivalence and early constraint checks. At the
ECO 3 level it runs the sign-off command on the patched copy's design and
bench and the early check of its synthesized netlist, and the ECO benches
against their planted faults: two for ECO 1, for ECO 2 release 1.5 itself
and one fault planted in release 1.6, and for ECO 3 release 1.6 itself.
These go in three lanes side by side at pinned core counts (8, 4 and 4 on
15 cores), each lane's targets in order; see the `ci` target of the
Makefile. On a clean clone with an empty home folder at commit `975dc57`,
`.ci/run` passed in 1,412 s (23.5 minutes), and at `18233e1` in 1,088 s
(18.1 minutes); at `e0a9d4d`, beside a `make signoff`, in 2,142 s. The longest lane is the ECO 3 level's bench check, most of it the compiler's build of the
bench's main process.

The rest of the flow is reached with these targets, each of which builds
what it needs first:

| target | builds or checks |
|---|---|
| `make cts groute droute eco` | clock trees, global routing, detailed routing, and the timing ECO that writes `final.odb` and `final.def` |
| `make gds` | `final.gds`: the final DEF merged with the cells' layouts, seal ring and fill, with the own density report |
| `make views` | the hand-off views of the integration notes: LEF, Liberty at the slow and fast corners, netlists, SPEF, SDC of each mode, and the GDS |
| `make final-clock-report trunk-check` | insertion, skew and slack of every mode and corner, and the clock trunk rule on the routed wires |
| `make scan-shift reset-xcheck` | scan shift through every chain, and the four-state reset check |
| `make spi-test-mode` | an SPI register write in capture mode on the RTL, read back after test mode |
| `make em-check em-report ir-report` | supply current density and the IR drop at 1.25 times peak, from sign-off's IR files of the same run and DEF |
| `make keepout-check pad-plan` | the monitor's supply joins and keep-out, and the pad plan with the pad ring's rules |
| `make power-report` | power by class, clock tree, unit and register group, and the SRAMs' power from their access counts, from sign-off's results |
| `make antenna-strict` | the kit's antenna deck made stricter at macro edges, on the final GDS (67 minutes on 4 threads on the GDS of `final-11`) |
| `make pad-drc` | the kit's DRC decks, main and extra rules, on the pad ring band of the final GDS in 14 tiles, which sign-off's drc check does not read (23 minutes on 12 cores); in ECO 3's own checks, with `make eco3-pad-drc-bad` on release 1.6 |
| `make signoff` | from a clean checkout, release 1.4's layout, ECO 1, ECO 2 and ECO 3 on it, the GDS and views of release 1.7, its whole sign-off with `--record` (`eco3-signoff`), the stricter antenna deck and the own checks |
| `make eco3-sources eco3-synth` | ECO 3's patched copy of the RTL and bench in `build/eco3` (the patches of `eco/`, `eco/eco2` and then `eco/eco3`), and its synthesis |
| `make eco3 eco3-gds eco3-views` | ECO 3 on the final database of release 1.6, its GDS and its hand-off views, in `build/eco3/flow` |
| `make eco3-function eco3-early eco3-bench-bad` | sign-off of the patched copy's design and bench, the early check of its netlist, and the ECO 3 bench on release 1.6 |
| `make eco3-scan-shift eco3-reset-xcheck eco3-own-checks` | the own checks on ECO 3's layout |
| `make eco2-sources eco2-synth` | ECO 2's patched copy of the RTL and bench in `build/eco2` (the patches of `eco/` and then of `eco/eco2`), and its synthesis |
| `make eco2 eco2-gds eco2-views` | ECO 2 on the final database of release 1.5, its GDS and its hand-off views, in `build/eco2/flow`, the start of ECO 3 |
| `make eco2-function eco2-early eco2-bench-bad` | sign-off of ECO 2's patched copy and the early check of its netlist (outside CI since release 1.7), and the ECO 2 bench on release 1.5 and on a fault planted in release 1.6 (in CI) |
| `make eco2-scan-shift eco2-reset-xcheck eco2-own-checks` | the own checks on ECO 2's layout |
| `make eco1 eco1-bench-bad` | ECO 1 on the final database of release 1.4, the start of ECO 2, and the ECO 1 bench against its planted faults |
| `make release-signoff`, `make eco1-signoff`, `make eco2-signoff` | the whole sign-offs of releases 1.4, 1.5 and 1.6, outside `make signoff` since the release after each |

Each own check and report has a `-bad` target that shows it failing on a
planted fault or a faulty release. `make signoff` of `d5c098f` took 170
minutes in all on this machine, at the default of 4 layout threads
(`THREADS`) and 12 sign-off cores, but shared it with a pad ring DRC run
for its first 14 minutes, a CI run from minute 24 to 59 and a release run
for its last 33; its whole
sign-off took 111 minutes beside the stricter antenna deck on 3 threads,
and the pad ring's DRC 24 minutes. `make signoff` of `7637ffb`, without
the pad ring's DRC, took 87 minutes. Build outputs go to
`build/flow` (set `FLOW_DIR` for another copy). The layout repeats exactly
at a fixed thread count; the builds of release 1.6 at 4 and 8 threads gave the same
layout digests on all three of its levels.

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
| `scripts/` | own checks and reports: clock, trunk, EM, IR, keep-out, pad plan, pad ring DRC, scan shift, reset, power |
| `tools/` | synthesis script and tool invocations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run records, report excerpts and the layout picture |
| `views/` | droop monitor black-box view, and the bond pad's Liberty view and model |
| `eco/` | ECO 1 (`eco/*.patch`), ECO 2 (`eco/eco2/`) and ECO 3 (`eco/eco3/`) as patches of the RTL and the bench, which the build applies to a copy |
