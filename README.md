# Malachite-SCR

Malachite-SCR is the subchannel recombiner of a satellite transparent processor.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave gain, phase and delay steps at every subchannel boundary.
The block measures each step on the overlapping edge bins, filters it in first-order loops and corrects every bin in two lanes, at two bins per cycle and a fixed latency, before the switch.
It is hardened as one flat IHP SG13G2 block, `scr`, at 140 MHz, with four two-port 256 x 32 SRAMs, and the processor chip carries four copies.

![Routed layout](runs/route.png)

The picture is the final block of sign-off 05, the run of release 1.0: the four history SRAMs in the corners with their pins toward the core, and the standard cells and their wiring between and around them, the channels between the SRAMs included.
The placement by unit of the same run is in runs/place-units.png.

## Targets and results

Figures come from sign-off 05 (runs/signoff-05.rst), the `make signoff` of a clean clone of commit d8c3107 with an empty `build/`, on the frozen RTL (commit 3ae13b2), unless the last column names another run.
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, with 5% derates, the specification's uncertainty and scan flops in.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 7.14 ns | met, +0.140 ns at the slow corner, +1.312 ns typical, +1.660 ns fast | sign-off 05 |
| hold | 50 ps uncertainty, both corners | met, +0.052 ns at the fast corner, +0.124 ns typical, +0.143 ns at the slow corner | sign-off 05 |
| ring clock `clk_ring` | 50 ns | met | sign-off 05 |
| scan shift | 40 ns on both clocks, 8 chains | met (setup +1.179 ns, hold +0.054 ns); all 8 chains shift through in the own simulation of the final netlist | sign-off 05, own checks |
| scan enable tree | within the shift cycle | 2.09 ns from the port to the latest load, against 18.4 ns (flow report) | sign-off 05 (flow report) |
| input budget `ch_*`, output budget `sw_*` | 4.64 ns, 3.2 ns | met; port registers within 0.101 ns of the mean clock arrival at the slow corner | sign-off 05 |
| latency | 12 cycles, fixed | 12 cycles in every bench run on the RTL and on the synthesized and final netlists, and for all 4,862 pairs of the timing simulation of the final netlist at both corners | sign-off 05 (bench, gatesim, latency check) |
| throughput | 2 bins per cycle | 2.00 | sign-off 05 (bench) |
| outline | about 1.6:1 at 52%, fixed at RTL freeze | core 1,832.64 x 1,145.34 um (1.600:1) at 52.1%; die 1,872.96 x 1,190.70 um (2,230,133 um2, goal 2,229,000 to 2,231,300) | sign-off 05 (goals) |
| size | about 49,000 cells (specification, Size) | 48,760 logic cells, 4,568 registers, 60,187 placed cells | sign-off 05 |
| edges and SRAM pins | inputs west, outputs east, ring and status north, SRAM pins to the core | held by the floorplan check | CI |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, nothing on TopMetal2 | sign-off 05 (routing), own checks |
| static IR drop | 3% per rail | 0.124% (1.48 mV) | sign-off 05 |
| DRC, LVS | no marker | clean | sign-off 05 |
| antennas, electrical | none | none; every SRAM output under its 64 fF limit, the worst SRAM input slew 0.549 ns against 0.595 ns | sign-off 05 |
| power | not stated | 54.9 mW on the workload run (typical corner), 13.6 mW of it in the clocks | sign-off 05 |
| clock insertion and skew (own measurement) | not stated | `clk` 1.967 to 2.271 ns at the slow corner (skew 0.304 ns) and 0.803 to 0.950 ns at the fast corner (skew 0.147 ns); `clk_ring` skew 0.200 and 0.082 ns; clock-path slew 0.281 ns at most, and the SDC sets no limit | own checks on the database of sign-off 05 |

## Status

The block `scr` is **signed off at its targets, and released as release 1.0**: `make signoff` in a clean clone of commit d8c3107 with an empty `build/` gave SIGNOFF PASS for the whole `signoff run signoff/scr.toml --record` (29 passed; not applicable: lock, frozen, levels, faults, record), the own checks passed, and `signoff/pending` holds no row.
`runs/signoff.csv` comes from that run.
The RTL is frozen at commit 3ae13b2 (specification, section RTL freeze).

What changed since sign-off 03 (runs/clock-01.rst, runs/signoff-04.rst):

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
- bench, coverage (100% of lines, 99.7% of branches) and mutants (27 of 30, and 19 of 20 in control logic) pass in CI and in sign-off 05
- the four mutants that survive change no port, and `make formal` proves each equal to the design (SBY with Yices, since no proof covers a sum wider than 37 bits; 8 of 8 proofs and refusals in 23 min on the committed proofs; the read enable of `u_hist_le` in functional operation only)
- the hand-off views are written and checked by `make views`; the small ones in `views/` are those of sign-off 05 and `[[rebuilt]]` holds them equal to the rebuilt ones; the latency check passes on the final netlist at both corners in `make signoff`
- the cloned coefficient registers of sign-off 05, with their loads and places, are listed in runs/cloned-registers.txt

Open:

- the `clk` skew is 0.304 ns at the slow corner (0.147 ns at the fast corner), above the 0.25 ns that closure aimed at: the tree stage holds the sinks within 0.15 ns on estimated wires, and routing widens the bulk of the spread to about 0.28 ns; balancing the leaves again on the extracted wires was not tried
- the adders still come out of ABC as ripple carry; a synthesis that splits them out (runs/synth-01.rst) gained the loop unit up to 1.7 ns but no lane path, and is not in the flow
- the flow report's `scan_controls` group reads -0.014 ns at the core period (`scan_mode` to a clone's reset pin through the test bypass); sign-off times that path in `shift` mode only, where it meets

## Release 1.0

Release 1.0 of `scr` is commit d8c3107.
Its `make -j2 THREADS=8 signoff` in a clean clone with an empty `build/` (sign-off 05, runs/signoff-05.rst) gave SIGNOFF PASS with every own check passing, the hand-off views rebuilt byte for byte equal to those in `views/`, and it wrote the `runs/signoff.csv` that is now committed.
`signoff run signoff/scr.toml --release` on that build gave SIGNOFF PASS (30 passed; not applicable: lock, frozen, levels, faults) once `runs/signoff.csv` held that run's figures; a first release run, started before the make had recorded them, failed only on `record` (9,420 excepted endpoints against sign-off 03's 9,418).
At the release bars sign-off does not run the kit's extra DRC rules or a density check; the make's own sign-off ran the extra rules and they passed.
The commits after the release commit change records, documents and the scripts that write the documents' tables (`scripts/model_table.py`, `scripts/placed_area.tcl`, `scripts/worst_paths.py`); no stage and no step of `make signoff` reads a file that they change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `scr` |
| `tb/` | self-checking testbench, scan shift and four-state reset benches |
| `model/` | bit-exact Python reference model, its unit tests and the vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py`, and the deliberate faults of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/settings.tcl` |
| `scripts/` | CI, content stamps, floorplan check, the own sign-off scripts, the placement tile density script and the generators of the documents' tables (pins, model figures, placed area, SRAM tie cells, worst paths) |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface specification, integration notes and review table |
| `views/` | the small hand-off views of the signed-off block (LEF, Liberty at both corners, SDC of both modes), written by `make views` |
| `formal/` | equivalence proofs of the mutants that change no port |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, SymbiYosys with Yosys-SMTBMC and Yices for `make formal`, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.
Every stage runs at a fixed thread count (`THREADS`, 8 by default), because the placer and router repeat exactly only at the same count.
Clean makes of commits c706e12, 499d98c, 3471f38 and d8c3107 at 8 threads gave byte-identical placed databases, the last three identical tree and routed databases too, and that of d8c3107 an ECO database identical to a run of its ECO stage on the routed database of 499d98c; the detailed placement of sign-off 03, from the same inputs as c706e12's, came out with 16 um more wire, for a cause not found.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database and the floorplan check, with its deliberate fault |
| `make place report` | synthesis to placement, with the placed timing report and picture |
| `make final` | every stage to the routed, extracted database and the GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF of the slow, typical and fast corners, SDC of both modes) in `build/scr/views`, each checked |
| `make signoff` | `make final views`, the views' deliberate faults, the latency check, the whole `signoff run signoff/scr.toml --record`, then `make own-checks` |
| `make latency-check` | timing simulation of the final netlist with SDF at both corners, 12 cycles for every pair |
| `make formal` | equivalence proofs, against the design, of the four mutants that survive the bench, with the deliberate fault each proof must refuse |
| `make own-checks` | scan shift through every chain, four-state reset simulation, clock insertion, skew and slew, utilisation and TopMetal2 |
| `make pin-table model-table RUN=NAME`, `make placed-area STAGE=6_final`, `make sram-ties` | the integration notes' pin table and model figures from the views, and the placed area by group and the SRAM tie cells from the final database |
| `python3 -m unittest discover -s model` | the reference model's unit tests |

`build/` is a working folder that the flow fills.
A stage is redone when the content of its script, settings or inputs changes.
