# Malachite-SCR

Malachite-SCR is the subchannel recombiner of a satellite transparent processor.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave gain, phase and delay steps at every subchannel boundary.
The block measures each step on the overlapping edge bins, filters it in first-order loops and corrects every bin in two lanes, at two bins per cycle and a fixed latency, before the switch.
It is hardened as one flat IHP SG13G2 block, `scr`, at 140 MHz, with four two-port 256 x 32 SRAMs, and the processor chip carries four copies.

![Routed layout](runs/route.png)

The picture is the final block of sign-off 08, the latest full run of the release 1.1 flow (Release 1.1, in progress): the four history SRAMs in the corners with their pins toward the core, and the standard cells and their wiring between and around them, the channels between the SRAMs included.
The placement by unit of the same build is in runs/place-units.png. The figures below are release 1.0.1's.

## Targets and results

Figures come from sign-off 06 (runs/signoff-06.rst), the `make signoff` of a clean clone of commit 28156c5 with an empty `build/` on a machine of the project's kind (AMD EPYC, 15 cores, 47 GiB, Debian 13), on the frozen RTL (commit 3ae13b2), unless the last column names another run.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, with 5% derates, the specification's uncertainty and scan flops in.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 7.14 ns | met, +0.110 ns at the slow corner, +1.315 ns typical, +1.664 ns fast | sign-off 06 |
| hold | 50 ps uncertainty, both corners | met, +0.050 ns at the fast corner, +0.126 ns typical, +0.148 ns at the slow corner | sign-off 06 |
| ring clock `clk_ring` | 50 ns | met | sign-off 06 |
| scan shift | 40 ns on both clocks, 8 chains | met (setup +1.365 ns, hold +0.055 ns); all 8 chains shift through in the own simulation of the final netlist | sign-off 06, own checks |
| scan enable tree | within the shift cycle | 1.93 ns from the port to the latest load, against 18.4 ns (flow report) | sign-off 06 (flow report) |
| input budget `ch_*`, output budget `sw_*` | 4.64 ns, 3.2 ns | met; port registers within 0.064 ns of the mean arrival of `clk` at the slow corner (0.107 ns for `clk_ring`) | sign-off 06 |
| latency | 12 cycles, fixed | 12 cycles in every bench run on the RTL and on the synthesized and final netlists, and for all 4,862 pairs of the timing simulation of the final netlist at both corners | sign-off 06 (bench, gatesim, latency check) |
| throughput | 2 bins per cycle | 2.00 | sign-off 06 (bench) |
| outline | about 1.6:1 at 52%, fixed at RTL freeze | core 1,832.64 x 1,145.34 um (1.600:1) at 52.1%; die 1,872.96 x 1,190.70 um (2,230,133 um2, goal 2,229,000 to 2,231,300) | sign-off 06 (goals) |
| size | about 49,000 cells (specification, Size) | 48,760 logic cells, 4,568 registers, 60,046 placed cells | sign-off 06 |
| edges and SRAM pins | inputs west, outputs east, ring and status north, SRAM pins to the core | held by the floorplan check | CI |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, nothing on TopMetal2 | sign-off 06 (routing), own checks |
| static IR drop | 3% per rail | 0.103% (1.23 mV) | sign-off 06 |
| DRC, LVS | no marker | clean | sign-off 06 |
| antennas, electrical | none | none; every SRAM output under its 64 fF limit, the worst SRAM input slew 0.549 ns against 0.595 ns | sign-off 06 |
| power | not stated | 54.7 mW on the workload run (typical corner), 13.4 mW of it in the clocks | sign-off 06 |
| clock insertion and skew (own measurement) | not stated | `clk` 1.968 to 2.190 ns at the slow corner (skew 0.222 ns) and 0.802 to 0.909 ns at the fast corner (skew 0.107 ns); `clk_ring` skew 0.218 and 0.086 ns; clock-path slew 0.272 ns at most, and the SDC sets no limit | own checks on the database of sign-off 06 |

## Status

The block `scr` is **signed off at its targets, and released as release 1.0.1**: `make signoff` in a clean clone of commit 28156c5 with an empty `build/` and the specification's locked limits beside it gave SIGNOFF PASS for the whole `signoff run signoff/scr.toml --record` (30 passed, the locked limits compared; not applicable: frozen, levels, faults, record), the own checks passed, and `signoff/pending` holds no row.
`runs/signoff.csv` comes from that run.
The RTL is frozen at commit 3ae13b2 (specification, section RTL freeze).

What changed since release 1.0 (runs/repeat-01.rst):

- detailed placement and the tree stage flip cells by the flow's own pass, in instance-name order; the placer's `optimize_mirroring` had chosen differently when only the size of the process environment changed, which made a rebuild elsewhere lay out another block
- every stage records the content hash and main figures of its database, the hand-off set carries a manifest of its SHA-256, and `[[rebuilt]]` holds the manifest and the stage digests byte for byte, so that a build hands out the released views only where it has rebuilt the released database
- the SDC views count the port budgets from registers named in `flow/view_settings.tcl`, no longer from whichever register lies nearest the mean arrival in a build; the GDS and the SPEF carry no date
- with the new flips the layout moved a little: setup +0.110 ns (release 1.0: +0.140 ns), hold +0.050 ns (+0.052 ns), `clk` skew 0.222 ns at the slow corner (0.304 ns), power 54.7 mW (54.9 mW)

What changed between sign-off 03 and release 1.0 (runs/clock-01.rst, runs/signoff-04.rst):

- the SRAMs' clock pins leave the clock net while the tree is built and then hang on a buffer of their own beside each SRAM, fed from the register tree; the tree builder had balanced them with chains of delay buffers and clocked them 0.28 ns after the registers
- the tree's repeaters stand 200 um apart, and sinks more than 0.12 ns ahead of the 99th percentile take a buffer; `clk` skew fell from 0.492 to 0.304 ns at the slow corner, the mean insertion from 2.585 to 2.072 ns, and the hold buffers at the tree from 273 to 121
- the ECO stage repeats while any pin is over its slew or capacitance limit (sign-off 04 failed on one SRAM address pin that the first round's routing had lengthened)

What closed the misses of sign-off 02 (runs/closure-01.rst):

- the flow and its ECO stage extract and scale the parasitics of each corner as sign-off does (the correlator's gating check read +0.054 ns on the flow's SPEF and -0.313 ns on sign-off's)
- each clock gate's clock pin takes buffers until its registers meet the mean arrival of the ungated sinks (the correlator's registers had run 0.36 ns early)
- setup repair's chains of rebuffer cells are taken out after every repair (22 in a row on route 03's worst path)
- the ECO repairs, routes and extracts in rounds, so that its figures are sign-off's
- every SRAM output has a buffer at its pin, scan enable is a tree of four levels, the TopMetal1 straps are 2.2 um wide, and the global router holds Metal3 back further and weighs resistance, which moved long nets onto Metal5

Closed:

- specification, interface specification, integration notes and the review table
- bit-exact reference model and the generated bench vectors, which step every shift value of each loop and sweep the resets at minimum length over every cycle of both handshakes
- bench, coverage (100% of lines, 99.7% of branches) and mutants (27 of 30, and 19 of 20 in control logic) pass in CI and in sign-off 06
- the four mutants that survive change no port, and `make formal` proves each equal to the design (SBY with Yices, since no proof covers a sum wider than 37 bits; 8 of 8 proofs and refusals in 23 min on the committed proofs; the read enable of `u_hist_le` in functional operation only)
- the hand-off views are written and checked by `make views`, all from one final database, with a manifest of their SHA-256 and the stage digests of the build; release 1.0.1's small views, manifest and digests are those in `views/` at commit 28156c5 (sign-off 06), and `[[rebuilt]]` held them equal to the rebuilt ones; `views/` now holds those of the release 1.1 flow's build (Release 1.1, in progress); the latency check passes on the final netlist at both corners in `make signoff`
- the cloned coefficient registers of sign-off 08, with their loads and places, are listed in runs/cloned-registers.txt (16 clones, as in releases 1.0 and 1.0.1, whose list is in that file at commit 28156c5)

Open:

- the `clk` skew is 0.222 ns at the slow corner in sign-off 06, within the 0.25 ns that closure aimed at, but through a changed placement and not a fix: release 1.0's layout had 0.304 ns, the tree stage holds the sinks within 0.15 ns on estimated wires only, and balancing the leaves again on the extracted wires was not tried
- the adders still come out of ABC as ripple carry; a synthesis that splits them out (runs/synth-01.rst) gained the loop unit up to 1.7 ns but no lane path, and is not in the flow
- the flow report's `scan_controls` group (`scan_mode` to a clone's reset pin through the test bypass, timed at the core period) read -0.014 ns in release 1.0 and +0.211 ns in sign-off 06; sign-off times that path in `shift` mode only, where it meets, and nothing in the flow holds it

## Release 1.1, in progress

Release 1.1 brings the power of the workload run down by at least 10%, to 49.2 mW at most (the `power_mw` goal in `signoff/scr.toml`; specification, section Power), with the function, the outline, the budgets and the margins of release 1.0.1.
The RTL is unchanged.
Where the power went is in runs/power-01.rst: the loop unit's gate was open in 98% of cycles while its registers changed in 2.5% of them, and every clock buffer was an `sg13g2_buf_8`.
The flow now has synthesis gate the clock of every load enable of eight or more flops, except where the enable reads the gated flops themselves (20 gates over 1,186 flops), builds the tree's leaves of `sg13g2_buf_4` without dummy loads, splits clock nets of more than eight loads, moves each gate up the tree or gives it buffers until its registers meet the ungated sinks, and gives useful skew to registers that still miss setup after the tree's repair.
Each clock pin drives one `sg13g2_buf_8` at the block's edge, since the Liberty models could only lump the 1.1 mm wire from the pin of `clk` to the root into the pin's capacitance, and the ECO puts a delay cell at any endpoint that still misses hold on the extracted wires after a round.
The Liberty models are written with every derate at 1 (runs/views-02.rst), each corner from constraints of its own.

The latest full run is sign-off 08 (runs/signoff-08.rst), the `make signoff` of a clean clone of commit b7426e7.
It drew 47.23 mW (13.7% below release 1.0.1's 54.72 mW), met setup by +0.121 ns at the slow corner and hold by +0.024 ns at the fast corner, passed the latency check at both corners, the views' checks and every own check, and every sign-off check but `rebuilt`: the committed slow Liberty model, from the development build, differed in 14 entries from the one that this build wrote from the same final database, since both corners' models had written their constraints into one file side by side.
Commit b2f37ee gives each corner its own file and commits sign-off 08's slow model and manifest, and a clean build of it (sign-off 09) was running when this was written.
Until a release run passes, release 1.0.1 (commit 28156c5) stays the released block, and `runs/signoff.csv` is its.

| Class, workload run, typical corner (`scripts/power_breakdown`) | Release 1.0.1 (sign-off 06), mW | Sign-off 08, mW |
|---|---|---|
| clock tree buffers and inverters | 13.346 | 9.142 |
| clock gates | 0.049 | 0.107 |
| register clock pins (estimate) | 13.384 | 10.141 |
| register internal and output power | 8.465 | 8.821 |
| combinational logic | 14.120 | 14.073 |
| repair and hold buffers | 4.623 | 4.208 |
| scan enable tree | 0.000 | 0.000 |
| SRAMs | 0.725 | 0.725 |
| leakage | 0.012 | 0.012 |
| total (`power_mw`) | 54.724 | 47.227 |

Builds on the way (runs/index.rst): the first build of the flow failed `electrical` on two clock nets of 16 loads (now split); the clean build of 6f53b75 passed every sign-off check but `record` once its models were written with derates at 1; the clean build of 3389b83 failed the latency check on an unknown gated clock (runs/latency-02.rst), which the rule on self-referential enables removed; sign-off 07 (46.58 mW) failed `rebuilt` alone since its views were committed after it; the build of e67d801 failed its slow model check by 0.041 ns (now the port buffers), and that of f3d8537 ended its ECO at -0.011 ns hold (now the ECO's delay cells).

Open in the release 1.1 work:

- the release run: a clean `make signoff` of b2f37ee or a later commit with the same flow, and `signoff run signoff/scr.toml --release` once on it
- thin margins in sign-off 08: hold +0.024 ns at the fast corner, the worst SRAM input slew 0.558 ns against 0.595 ns, the clock pin slew 126 ps against 150 ps at the typical corner
- the tree is not shallower than release 1.0.1's: the mean insertion of `clk` at the slow corner is 2.169 ns against 2.050 ns, and its skew 0.280 ns against 0.222 ns; the power came from the gates and the smaller leaves, and the 436 early-sink buffers of sign-off 08 (164 in sign-off 07) cost part of the 0.64 mW that its clock tree drew above sign-off 07's
- two flops keep generated names in place of `s_next[0]_reg` and `u_input.next_pos[0]_reg`; `scripts/power_breakdown` gives such a register the unit of its nearest named registers, and its refusal of a tie has not been seen on a bad input
- the latency check keeps the kit's unknown words in never-written SRAM locations, where sign-off's gate-level simulation fills memories; a gate whose enable reads other flops that hold such values could still give an unknown clock, and only the workload's first 4,900 lines are simulated

## Release 1.0.1

Release 1.0.1 of `scr` is commit 28156c5, with the RTL, outline, budgets and targets of release 1.0.
It hands out the views of one final database, whose SHA-256 and that of every view (GDS, netlist, SPEF at three corners, LEF, Liberty at both corners, SDC of both modes) are in `views/scr.sha256` at that commit (final database `0944d23a090a07cc`), with the stage digests of its build in `views/scr.digests.tsv` (specification, Hand-off and release).
Its `make -j2 THREADS=8 signoff` in a clean clone with an empty `build/` and the locked limits beside it (sign-off 06, runs/signoff-06.rst) gave SIGNOFF PASS with every own check passing, the small views, the manifest and the stage digests rebuilt byte for byte equal to those in `views/`, and it wrote the `runs/signoff.csv` that is now committed.
`signoff run signoff/scr.toml --release` on that build, run once after the make had recorded its figures, gave SIGNOFF PASS (31 passed, the locked limits compared; not applicable: frozen, levels, faults); at the release bars sign-off does not run the kit's extra DRC rules or a density check, and the make's own sign-off ran the extra rules and they passed.
A second clean build of the same commit, at another path, at 4 threads, with 4,000 more characters of environment and glibc's FMA and AVX2 code paths masked, gave the same stage digests and the same manifest, GDS, netlist and parasitics included (runs/repeat-01.rst).
The commits after the release commit change records and documents only; no stage and no step of `make signoff` reads a file that they change.

## Release 1.0

Release 1.0 is commit d8c3107 (sign-off 05, runs/signoff-05.rst), whose `make signoff` and release run passed on the machine that built it.
A clean build of that commit on a second machine of the project's kind gave SIGNOFF FAIL on `rebuilt` alone: it matched sign-off 05's figures through the clock tree, but from routing on its databases differed, and so did its Liberty views (202 entries at the slow corner and 159 at the fast one beyond the 1% bar) and the register that its SDC views named.
The cause found since (runs/repeat-01.rst) is the placer's `optimize_mirroring`, whose flips followed the size of the process environment: two placements of one database came out 16 um of wire apart, and everything after them differed. The cause lies inside OpenROAD, in the order of the placer's objects in memory, and no option of the command removes it, so the flow no longer calls it; the route stage itself repeated under every condition tried.
Release 1.0 recorded no stage hash, so its second build can't be compared stage by stage, and its committed views describe sign-off 05's database only; a rebuild of release 1.0 elsewhere can hand out a GDS, netlist and parasitics that those views do not describe.
Release 1.0.1 replaces it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `scr` |
| `tb/` | self-checking testbench, scan shift and four-state reset benches |
| `model/` | bit-exact Python reference model, its unit tests and the vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py`, and the deliberate faults of the own checks, of the hand-off manifest and of the power breakdown |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/settings.tcl` |
| `scripts/` | CI, content stamps, stage digests, the hand-off manifest, the machine record, floorplan check, the own sign-off scripts, the workload activity for the power estimates, the power breakdown of a sign-off run, the placement tile density script and the generators of the documents' tables (pins, model figures, placed area, SRAM tie cells, worst paths) |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface specification, integration notes and review table |
| `views/` | the small hand-off views (LEF, Liberty at both corners, SDC of both modes), the manifest of the whole hand-off set and the stage digests of its database, written by `make views`; a release commits those of its build |
| `formal/` | equivalence proofs of the mutants that change no port |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, SymbiYosys with Yosys-SMTBMC and Yices for `make formal`, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.
The flow pins its thread count (`THREADS`, 8 by default); since the placer's mirroring was replaced, no stage has been seen to depend on it (Repeatability, below).

## Repeatability

A build repeats byte for byte where the inputs and the tools are the same.
Every stage writes the SHA-256 and the main figures of its database, and of the steps inside routing and the ECO stage, into `build/scr/digests`, and `make views` collects them in flow order into `scr.digests.tsv`, so that two builds can be compared stage by stage; `make signoff` names the first stage at which a build leaves the committed record.

What was tried (runs/repeat-01.rst), on machines of the project's kind (AMD EPYC family 25 model 1, FMA and AVX2 without AVX-512, 15 cores, 47 GiB, Debian 13, glibc 2.41, OpenROAD 26Q2):

| Condition | Stages | Result |
|---|---|---|
| release 1.0's route stage from sign-off 05's tree database, at 8 and at 4 threads, and with glibc's FMA and AVX2 code paths masked | global route, antennas, fill, detailed route | equal to sign-off 05's routed database (`cdf7e19c131662cb`) |
| release 1.0's detailed placement from one scan-stitched database (`977bf1041bf65d14`), with the environment, the thread count or the Tcl code before the stage changed | `3_place` | two results, 16 um of wire apart (`7bd7abad6fb9de20` and `13abb5634be0e8b2`), from the placer's `optimize_mirroring`; without it one result in every case |
| the 1.0.1 flow at another clone path, with 4,000 more characters of environment and glibc's FMA and AVX2 code paths masked | every stage, and the views | every stage equal; GDS, netlist, SPEF, LEF and Liberty byte for byte equal |
| the 1.0.1 flow at 4 threads | to the tree | every stage equal |
| the 1.0.1 flow under `.ci/run` with an empty home folder | to placement | every stage equal |
| release 1.0.1 (28156c5): sign-off 06 at 8 threads, and a second clean build at 4 threads, at another clone path, with 4,000 more characters of environment and glibc's FMA and AVX2 code paths masked | every stage and step, and the hand-off set | every stage equal to `views/scr.digests.tsv`, final database `0944d23a090a07cc`, manifest `views/scr.sha256` equal |
| the release 1.1 flow in two clean clones at different paths, at 8 threads: commit 6f53b75 and commit 3389b83, which differ by an unused procedure and setting taken out of the flow and by the view writer | every stage and step | every stage equal, final database `48ae326e0df09c15` |

Not tried: another CPU model (with AVX-512, or without FMA), another kernel, or other tool builds. The placer's mirroring was the only step seen to follow the process's memory layout, and the flow no longer uses it; other steps were seen to repeat under the conditions above, which does not show that none of them can follow it.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its power estimate, `signoff run --early` on the placed database and the floorplan check, with its deliberate fault |
| `make place report` | synthesis to placement, with the placed timing report, picture and power estimate |
| `make cts`, `make final` | the tree stage, and every stage to the routed, extracted database and the GDS, each with its timing report and power estimate |
| `scripts/workload_activity [NETLIST [SAIF]]` | the workload run of the bench on a netlist (by default `build/scr/1_synth.v`) under Verilator, with the activity of every net in a SAIF file; it fails unless the bench passes. `flow/power.tcl` reads it for the power estimate of a stage (`build/scr/reports/STAGE.power.txt`), which on sign-off 08's final database read 47.266 mW against sign-off's 47.227 mW (on sign-off 06's, 54.796 against 54.724 mW) |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF of the slow, typical and fast corners, SDC of both modes) in `build/scr/views`, each checked, with the manifest `scr.sha256` and the stage digests `scr.digests.tsv` |
| `make digests` | the stage digests alone, `scripts/stage_digests build/scr STAGES --out FILE --against RECORD` to compare two builds |
| `make signoff` | `make final views`, the views' deliberate faults, the latency check, the machine's kind (`build/scr/reports/machine.txt`), the stage digests against `views/scr.digests.tsv`, the whole `signoff run signoff/scr.toml --record`, then `make own-checks` |
| `make latency-check` | timing simulation of the final netlist with SDF at both corners, 12 cycles for every pair |
| `make formal` | equivalence proofs, against the design, of the four mutants that survive the bench, with the deliberate fault each proof must refuse |
| `make own-checks` | scan shift through every chain, four-state reset simulation, clock insertion, skew and slew, utilisation and TopMetal2 |
| `make pin-table model-table RUN=NAME`, `make placed-area STAGE=6_final`, `make sram-ties` | the integration notes' pin table and model figures from the views, and the placed area by group and the SRAM tie cells from the final database |
| `scripts/power_breakdown build/signoff/scr [--out DIR]` | the typical-corner workload power of a sign-off run by class (clock tree, clock gates, register clock pins, registers, logic, repair buffers, scan enable tree, SRAMs, leakage) and by unit, from sign-off's instance power table and an OpenSTA session on its database (under a minute); it must refuse the cut table of `tests/cases/power_breakdown_bad` given with `--instances` |
| `python3 -m unittest discover -s model` | the reference model's unit tests |

`build/` is a working folder that the flow fills.
A stage is redone when the content of its script, settings or inputs changes.
