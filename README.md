# Malachite-SCR

Malachite-SCR is the subchannel recombiner of a satellite transparent processor.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave gain, phase and delay steps at every subchannel boundary.
The block measures each step on the overlapping edge bins, filters it in first-order loops and corrects every bin in two lanes, at two bins per cycle and a fixed latency, before the switch.
It is hardened as one flat IHP SG13G2 block, `scr`, at 140 MHz, with four two-port 256 x 32 SRAMs, and the processor chip carries four copies.

![Routed layout](runs/route.png)

The picture is the final block of sign-off 11, the run of release 1.2 (the same database as sign-off 10): the four history SRAMs in the corners with their pins toward the core, and the standard cells and their wiring between and around them, the channels between the SRAMs included.
The placement by unit of the same build is in runs/place-units.png.

## Targets and results

Figures come from sign-off 11 (runs/signoff-11.rst), the `make signoff` of a clean clone of commit 6301137 with an empty `build/` on a machine of the project's kind (AMD EPYC, 15 cores, 47 GiB, Debian 13), on the RTL of commit 2d69ebf, unless the last column names another run.
Its final database is that of sign-off 10 (runs/signoff-10.rst), stage for stage.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, with 5% derates, the specification's uncertainty and scan flops in.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 7.14 ns | met, +0.102 ns at the slow corner, +1.325 ns typical, +1.669 ns fast | sign-off 11 |
| hold | 50 ps uncertainty, both corners | met, +0.050 ns at the fast corner, +0.110 ns typical, +0.189 ns at the slow corner | sign-off 11 |
| ring clock `clk_ring` | 50 ns | met | sign-off 11 |
| scan shift | 40 ns on both clocks, 8 chains | met (setup +1.295 ns, hold +0.050 ns); all 8 chains shift through in the own simulation of the final netlist | sign-off 11, own checks |
| scan enable tree | within the shift cycle | 2.79 ns from the port to the latest load, against 18.4 ns (flow report) | sign-off 11 (flow report) |
| input budget `ch_*`, output budget `sw_*` | 4.64 ns, 3.2 ns | met; port registers within 0.126 ns of the mean arrival of `clk` at the slow corner (0.070 ns for `clk_ring`) | sign-off 11 |
| latency | 12 cycles, fixed | 12 cycles in every bench run on the RTL and on the synthesized and final netlists, and for all 4,862 pairs of the timing simulation of the final netlist at both corners | sign-off 11 (bench, gatesim, latency check) |
| throughput | 2 bins per cycle | 2.00 | sign-off 11 (bench) |
| outline | about 1.6:1 at 52%, fixed at RTL freeze | core 1,832.64 x 1,145.34 um (1.600:1), 54.1% placed and 56.1% final with the SRAMs; die 1,872.96 x 1,190.70 um (2,230,133 um2, goal 2,229,000 to 2,231,300) | sign-off 11 (goals), own checks |
| size | about 31,000 standard cells with the four SRAMs, placed (statement of work); sign-off's size check allows 1.5 times, 46,500 logic cells | 43,752 logic cells, 4,577 registers, 54,832 placed cells | sign-off 11 |
| edges and SRAM pins | inputs west, outputs east, ring and status north, SRAM pins to the core | held by the floorplan check | CI |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, nothing on TopMetal2 | sign-off 11 (routing), own checks |
| static IR drop | 3% per rail | 0.117% (1.40 mV) | sign-off 11 |
| DRC, LVS | no marker | clean | sign-off 11 |
| antennas, electrical | none | none; every SRAM output under its 64 fF limit, the worst SRAM input slew 0.576 ns against 0.595 ns | sign-off 11 |
| power (goal, `signoff/scr.toml`) | 49.2 mW on the workload run, typical corner | 46.5 mW (46.517), 15.0% below release 1.0.1's 54.7 mW and 1.5% below release 1.1's 47.2 mW; 9.4 mW of it in the clock trees and gates | sign-off 11 (goals) |
| clock insertion and skew (own measurement) | not stated | `clk` 2.016 to 2.580 ns at the slow corner (mean 2.143, spread 0.564 ns with the useful skew of the registers that take it) and 0.832 to 1.064 ns at the fast corner (0.232 ns); `clk_ring` 0.120 and 0.056 ns; clock pin slew 149.3 ps against sign-off's 150 ps at the typical corner, clock-path slew 0.228 ns at most at the slow corner, where the SDC sets no limit | sign-off 11 (clocks), own checks |

Power by class on the workload run (typical corner, `func`, 7.14 ns), split by `scripts/power_breakdown` from sign-off's power of each instance (runs/power-01.rst, runs/signoff-08.rst, runs/signoff-10.rst; sign-off 11's final database and power are sign-off 10's):

| Class | Release 1.0.1 (sign-off 06), mW | Release 1.1 (sign-off 08 and 09), mW | Release 1.2 (sign-off 10 and 11), mW |
|---|---|---|---|
| clock tree buffers and inverters | 13.346 (1,696 cells) | 9.142 (1,860 cells) | 9.300 (2,079 cells) |
| clock gates | 0.049 (22) | 0.107 (42) | 0.106 (42) |
| register clock pins (estimate) | 13.384 | 10.141 | 10.155 |
| register internal and output power | 8.465 | 8.821 | 8.796 |
| combinational logic | 14.120 | 14.073 | 13.491 |
| repair and hold buffers | 4.623 | 4.208 | 3.932 |
| scan enable tree | 0.000 | 0.000 | 0.000 |
| SRAMs | 0.725 | 0.725 | 0.725 |
| leakage | 0.012 | 0.012 | 0.011 |
| total (`power_mw`) | 54.724 | 47.227 | 46.517 |

## Status

The block `scr` is **signed off at its targets, and released as release 1.2**: `make signoff` in a clean clone of commit 6301137 with an empty `build/` and the specification's locked limits beside it gave SIGNOFF PASS for the whole `signoff run signoff/scr.toml --record` (30 passed, the locked limits compared; not applicable: frozen, levels, faults, record), with the power goal met, the size check met against the statement of work's 31,000 cells, the own checks passed, and `signoff/pending` holds no row.
`runs/signoff.csv` comes from that run.
The RTL is frozen at commit 2d69ebf (specification, section RTL freeze), with the outline fixed at the first freeze.

What changed since release 1.1 (runs/signoff-10.rst, runs/signoff-11.rst):

- the gain update is `G1x - ((5 * G1 * e_g) >>> (8 + kg))`, whose loop gain near settling is 0.90 at `kg` = 0; with `(G1 * e_g) >>> (5 + kg)` it was 1.44, and the chain of 15 gain loops diverged at `kg` = 0, so `sts_lock` never rose and the last entries fell to gains of a few LSB (specification, section Updates and lock; review table, DR-20)
- each domain sees the other's reset through `scr_reset_seen` on its own clock, the handshake state clears synchronously, a receiver ignores the flag while it sees the sender in reset, and the flag synchronizers have three stages; the other domain's reset had reached the load enables of the pending register, the status copy and the core status register between their clock edges (specification, section Resets across the crossings; review table, DR-21)
- the bench case `gain_ratio` starts with a chain of 15 gain steps at `kg` = 0, which must lock, and every vector file comes from the repaired model
- synthesis maps carry networks as Sklansky trees, which gives 43,752 logic cells where Kogge-Stone trees gave 47,240 for the repaired RTL, within the 46,500 of the size check
- the SDC views name `u_table.g_entry[11].slope[18]_reg` as the reference register of `clk`
- power 46.5 mW (release 1.1: 47.2 mW), setup +0.102 ns (+0.121 ns), hold +0.050 ns (+0.024 ns), 54,832 placed cells (58,058), 175 hold cells in the final database (169)

What changed between release 1.0.1 and release 1.1 (runs/power-01.rst, runs/views-02.rst, runs/latency-02.rst, runs/signoff-07.rst, runs/signoff-08.rst, runs/signoff-09.rst):

- synthesis puts a clock gate in place of every load enable of eight or more flops, except where the enable reads the gated flops themselves (20 gates over 1,186 flops); the loop unit's registers, which changed in 2.5% of cycles while its RTL gate was open in 98%, now hold their clock
- the tree's leaves are `sg13g2_buf_4` without dummy loads, clock nets of more than eight loads are split, each gate moves up the tree or takes buffers until its registers meet the ungated sinks, and registers that still miss setup after the tree's repair take useful skew
- each clock pin drives one `sg13g2_buf_8` at the block's edge, so that the Liberty models need not lump the 1.1 mm wire to the root into the pin's capacitance
- the ECO puts a delay cell at any endpoint that still misses hold on the extracted wires after a round, where the resizer had judged it met on estimated wires
- the Liberty models are written with every derate at 1, each corner from constraints of its own, and the SDC views name `u_lane0.r10_i[10]_reg` and `u_ring.status_copy[12]_reg` as reference registers
- power fell from 54.7 to 47.2 mW, clock trees and gates from 13.4 to 9.2 mW; setup +0.121 ns (release 1.0.1: +0.110 ns), hold +0.024 ns (+0.050 ns), 58,058 placed cells (60,046), 169 hold cells in the final database (144)

What changed between release 1.0 and release 1.0.1 (runs/repeat-01.rst):

- detailed placement and the tree stage flip cells by the flow's own pass, in instance-name order, in place of the placer's `optimize_mirroring`, which had chosen differently when only the size of the process environment changed
- every stage records the content hash and main figures of its database, the hand-off set carries a manifest of its SHA-256, and `[[rebuilt]]` holds the manifest and the stage digests byte for byte
- the SDC views count the port budgets from named registers; the GDS and the SPEF carry no date

What changed between sign-off 03 and release 1.0 (runs/clock-01.rst, runs/signoff-04.rst):

- the SRAMs' clock pins hang on a buffer of their own beside each SRAM, fed from the register tree; the tree builder had balanced them with chains of delay buffers and clocked them 0.28 ns after the registers
- the tree's repeaters stand 200 um apart, and sinks more than 0.12 ns ahead of the 99th percentile take a buffer
- the ECO stage repeats while any pin is over its slew or capacitance limit

What closed the misses of sign-off 02 (runs/closure-01.rst):

- the flow and its ECO stage extract and scale the parasitics of each corner as sign-off does
- each clock gate's clock pin takes buffers until its registers meet the mean arrival of the ungated sinks
- setup repair's chains of rebuffer cells are taken out after every repair
- the ECO repairs, routes and extracts in rounds, so that its figures are sign-off's
- every SRAM output has a buffer at its pin, scan enable is a tree of four levels, the TopMetal1 straps are 2.2 um wide, and the global router holds Metal3 back further and weighs resistance

Closed:

- specification, interface specification, integration notes and the review table
- bit-exact reference model and the generated bench vectors, which step every shift value of each loop, settle a chain of 15 gain steps at `kg` = 0, sweep the resets at minimum length over every cycle of both handshakes, hold the table under the highest power floor while one edge power of each boundary lies between 2^31 and the floor, put edge powers on each side from 2^32 to 2^33 - 1 under that floor, at F * 65536 and just below it under F = 0x01A5 and at 0 under F = 0, and meet phase errors of -256, -255, 255 and 256, slope errors of -64, -63, 63 and 64 and gain errors of -256, -255, 255 and 256 under freeze, each before status reads; the generator refuses a case that leaves every output and status read unchanged under a model variant that it names, and each of the 14 RTL faults of the floor and lock rules in `tests/cases` fails the bench (runs/bench-01.rst, runs/bench-02.rst)
- bench, coverage (100% of lines, 99.7% of branches) and mutants (27 of 30, and 19 of 20 in control logic) pass in CI and in sign-off 10 to 13; sign-off 13 ran the bench and gatesim with the cases of commit eeb7ece (runs/signoff-13.rst)
- the four mutants that survive change no port, and `make formal` proves each equal to the design (SBY with Yices, since no proof covers a sum wider than 37 bits; 8 of 8 proofs and refusals in 21 min on the committed proofs, on the RTL of commit 2d69ebf; the read enable of `u_hist_le` in functional operation only)
- the hand-off views are written and checked by `make views`, all from one final database, with a manifest of their SHA-256 and the stage digests of the build; the small views, the manifest and the digests in `views/` are those of sign-off 10, and `[[rebuilt]]` held them equal to the rebuilt ones in sign-off 11; the latency check passes on the final netlist at both corners in `make signoff`
- the cloned coefficient registers of the release 1.2 build, with their loads and places, are listed in runs/cloned-registers.txt (18)

Open:

- setup is met by 0.102 ns at the slow corner and hold by 0.050 ns at the fast corner; the clock pin slew is 149.3 ps against sign-off's limit of 150 ps at the typical corner (`u_loop.pair_ok_reg`), the worst SRAM input slew 0.576 ns against 0.595 ns; the adders still come out of ABC as ripple carry, and a synthesis that splits them out (runs/synth-01.rst) is not in the flow
- the clock tree is not shallower than release 1.0.1's: the mean insertion of `clk` at the slow corner is 2.143 ns against 2.050 ns, and 576 early-sink buffers (436 in release 1.1) and the useful skew of the table's update registers spread the arrivals over 0.564 ns
- the gain chain at `kg` = 0 in the bench locks only after 79 of its 81 blocks, a time set by the phase and slope loops at `kp` = `ks` = 2, so the case's own settling margin is two blocks
- the mend of the reset crossings cannot be shown by a zero-delay simulation: the reset cases pass on the RTL before and after it, and no check of the project traces a reset to the load enables of the registers that it does not reset; the shadow and the core status register can still be part-loaded by their own domain's reset, which no receiver samples (specification, section Resets across the crossings)
- no check times the path from `scan_mode` through the test bypass to the ring registers' reset pins, since both sign-off modes hold `scan_mode` by case analysis (0 in `func`, 1 in `shift`) and the flow does not hold the `scan_controls` group of its report, which times that path at the core period. This is acceptable because `scan_mode` is static in use, set before a test and never switched while the clocks run. The `shift` mode's worst setup path in sign-off is the `rst_n` recovery path to `coef_gain[14]_reg` (1.295 ns in sign-off 11)
- two flops keep generated names in place of `s_next[0]_reg` and `u_input.next_pos[0]_reg`; `scripts/power_breakdown` gives such a register the unit of its nearest named registers, and its refusal of a tie has not been seen on a bad input
- the latency check keeps the kit's unknown words in never-written SRAM locations, where sign-off's gate-level simulation fills memories; a gate whose enable reads other flops that hold such values could still give an unknown clock, and only the workload's first 4,900 lines are simulated

## Release 1.2

Release 1.2 of `scr` is commit 6301137, with the RTL of commit 2d69ebf, which repairs the chain of gain loops at `kg` = 0 and the reset crossings, the outline, budgets and targets of release 1.1, and the size check against the statement of work's 31,000 cells.
It hands out the views of one final database, whose SHA-256 and that of every view are in `views/scr.sha256` (final database `5351925165a592eb`), with the stage digests of its build in `views/scr.digests.tsv`.
Its `make -j2 THREADS=8 signoff` in a clean clone with an empty `build/` and the locked limits beside it (sign-off 11, runs/signoff-11.rst) gave SIGNOFF PASS with every own check passing, the small views, the manifest and the stage digests rebuilt byte for byte equal to those in `views/`, and it wrote the `runs/signoff.csv` that is now committed.
`signoff run signoff/scr.toml --release` on that build, run once after the make had recorded its figures, gave SIGNOFF PASS (31 passed, the locked limits compared; not applicable: frozen, levels, faults); at the release bars sign-off does not run the kit's extra DRC rules or a density check, and the make's own sign-off ran the extra rules and they passed.
The commits after the release commit change records, documents, the power breakdown script, and, in commits e1e8469 and eeb7ece, the bench cases `muted` and `small_steps` with their generator and the reference model (runs/bench-01.rst, runs/bench-02.rst); no stage of the flow reads a file that they change.
Sign-off 12 (runs/signoff-12.rst), the `make signoff` of commit e1e8469 on a machine without AVX-512, and sign-off 13 (runs/signoff-13.rst), that of commit eeb7ece on the same build, each gave SIGNOFF PASS (30 passed) with the cases of their commit in bench and gatesim, every stage equal to the release's digests, and the same `runs/signoff.csv`; no release run was made on either.

What changed on the way (runs/signoff-10.rst): the first make of the development build stopped at the check of the SDC views at the fast corner, where the new tree had put the reference register of `clk` 9 ps off the mean arrival, and the views now name the register that the constraints take in this build.

## Release 1.1

Release 1.1 of `scr` is commit b2f37ee, with the RTL, outline, budgets and targets of release 1.0.1 and 13.7% less power on the workload run: 47.2 mW against 54.7 mW, within the `power_mw` goal of 49.2 mW in `signoff/scr.toml` (specification, section Power).
It hands out the views of one final database, whose SHA-256 and that of every view are in `views/scr.sha256` at that commit (final database `464957096939d0c8`), with the stage digests of its build in `views/scr.digests.tsv`.
Its `make -j2 THREADS=8 signoff` in a clean clone with an empty `build/` and the locked limits beside it (sign-off 09, runs/signoff-09.rst) gave SIGNOFF PASS with every own check passing, the small views, the manifest and the stage digests rebuilt byte for byte equal to those in `views/` at that commit, and it wrote the `runs/signoff.csv` committed with it.
Its RTL (commit 3ae13b2) holds the two faults that release 1.2 repairs (review table, DR-20 and DR-21), and its size check took 62,000 cells as the planned size.
`signoff run signoff/scr.toml --release` on that build, run once after the make had recorded its figures, gave SIGNOFF PASS (31 passed, the locked limits compared; not applicable: frozen, levels, faults); at the release bars sign-off does not run the kit's extra DRC rules or a density check, and the make's own sign-off ran the extra rules and they passed.
The commits after the release commit change records and documents only; no stage and no step of `make signoff` reads a file that they change.

What changed on the way (runs/signoff-07.rst, runs/signoff-08.rst): synthesis keeps a multiplexer where a load enable reads the gated flops themselves, since the gate of the CORDIC registers took an unknown clock in the timing simulation (runs/latency-02.rst); the clock port buffers and the ECO's delay cells came from the development builds before sign-off 08; and sign-off 08 (47.23 mW, every check but `rebuilt` passed) failed `rebuilt` on a slow Liberty model that had read the fast corner's constraints, written side by side into one file, which commit b2f37ee gave each corner its own.

## Release 1.0.1

Release 1.0.1 of `scr` is commit 28156c5, with the RTL, outline, budgets and targets of release 1.0.
It hands out the views of one final database, whose SHA-256 and that of every view (GDS, netlist, SPEF at three corners, LEF, Liberty at both corners, SDC of both modes) are in `views/scr.sha256` at that commit (final database `0944d23a090a07cc`), with the stage digests of its build in `views/scr.digests.tsv` (specification, Hand-off and release).
Its `make -j2 THREADS=8 signoff` in a clean clone with an empty `build/` and the locked limits beside it (sign-off 06, runs/signoff-06.rst) gave SIGNOFF PASS with every own check passing, the small views, the manifest and the stage digests rebuilt byte for byte equal to those in `views/` at that commit, and it wrote the `runs/signoff.csv` committed with it.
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
| `tests/cases/` | bench vectors written by `model/gen_cases.py`, and the deliberate faults of the own checks, of the hand-off manifest, of the power breakdown, of the bench (RTL faults that it must catch) and of the generator |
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

What was tried (runs/repeat-01.rst, runs/signoff-11.rst, runs/signoff-12.rst), on machines of the project's kind (AMD EPYC, 15 cores, 47 GiB, Debian 13, glibc 2.41, OpenROAD 26Q2; family 25 model 1 with FMA and AVX2 without AVX-512 unless the row names another):

| Condition | Stages | Result |
|---|---|---|
| release 1.0's route stage from sign-off 05's tree database, at 8 and at 4 threads, and with glibc's FMA and AVX2 code paths masked | global route, antennas, fill, detailed route | equal to sign-off 05's routed database (`cdf7e19c131662cb`) |
| release 1.0's detailed placement from one scan-stitched database (`977bf1041bf65d14`), with the environment, the thread count or the Tcl code before the stage changed | `3_place` | two results, 16 um of wire apart (`7bd7abad6fb9de20` and `13abb5634be0e8b2`), from the placer's `optimize_mirroring`; without it one result in every case |
| the 1.0.1 flow at another clone path, with 4,000 more characters of environment and glibc's FMA and AVX2 code paths masked | every stage, and the views | every stage equal; GDS, netlist, SPEF, LEF and Liberty byte for byte equal |
| the 1.0.1 flow at 4 threads | to the tree | every stage equal |
| the 1.0.1 flow under `.ci/run` with an empty home folder | to placement | every stage equal |
| release 1.0.1 (28156c5): sign-off 06 at 8 threads, and a second clean build at 4 threads, at another clone path, with 4,000 more characters of environment and glibc's FMA and AVX2 code paths masked | every stage and step, and the hand-off set | every stage equal to `views/scr.digests.tsv`, final database `0944d23a090a07cc`, manifest `views/scr.sha256` equal |
| the release 1.1 flow in two clean clones at different paths, at 8 threads: commit 6f53b75 and commit 3389b83, which differ by an unused procedure and setting taken out of the flow and by the view writer | every stage and step | every stage equal, final database `48ae326e0df09c15` |
| release 1.1 (b2f37ee): a development build of d010079 continued from the stages of two earlier clones, and clean builds of b7426e7 (sign-off 08) and b2f37ee (sign-off 09) at two other paths, at 8 threads | every stage and step, and the hand-off set | every stage equal, final database `464957096939d0c8`; the views of sign-off 08 and 09 byte for byte equal, once each corner's model read its own constraints |
| release 1.2 (6301137): a development build in the main checkout (sign-off 10) and a clean build of 6301137 at another path (sign-off 11), at 8 threads, on AMD EPYC family 26 model 2 with AVX-512 | every stage and step, and the hand-off set | every stage equal, final database `5351925165a592eb`; the small views, the manifest and `runs/signoff.csv` byte for byte equal |
| the release 1.2 flow (e1e8469, sign-off 12) on AMD EPYC family 25 model 1 without AVX-512, at 8 threads, in the main checkout | every stage and step, and the hand-off set | every stage equal to `views/scr.digests.tsv`, final database `5351925165a592eb`; the small views, the manifest and `runs/signoff.csv` byte for byte equal |

Not tried: a CPU without FMA, another kernel, or other tool builds; of the two CPU models, only release 1.2 was built on both. The placer's mirroring was the only step seen to follow the process's memory layout, and the flow no longer uses it; other steps were seen to repeat under the conditions above, which does not show that none of them can follow it.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement with its power estimate, `signoff run --early` on the placed database and the floorplan check, with its deliberate fault |
| `make place report` | synthesis to placement, with the placed timing report, picture and power estimate |
| `make cts`, `make final` | the tree stage, and every stage to the routed, extracted database and the GDS, each with its timing report and power estimate |
| `scripts/workload_activity [NETLIST [SAIF]]` | the workload run of the bench on a netlist (by default `build/scr/1_synth.v`) under Verilator, with the activity of every net in a SAIF file; it fails unless the bench passes. `flow/power.tcl` reads it for the power estimate of a stage (`build/scr/reports/STAGE.power.txt`), which on sign-off 10's final database read 46.556 mW against sign-off's 46.517 mW (on sign-off 08's, 47.266 against 47.227 mW) |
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
