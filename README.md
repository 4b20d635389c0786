# Malachite-SCR

Malachite-SCR is the subchannel recombiner of a satellite transparent processor.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave gain, phase and delay steps at every subchannel boundary.
The block measures each step on the overlapping edge bins, filters it in first-order loops and corrects every bin in two lanes, at two bins per cycle and a fixed latency, before the switch.
It is hardened as one flat IHP SG13G2 block, `scr`, at 140 MHz, with four two-port 256 x 32 SRAMs, and the processor chip carries four copies.

![Routed layout](runs/route.png)

The picture is the routed block of route 01 (RTL of commit 3ae13b2): the four history SRAMs in the corners with their pins toward the core, and the standard cells and their wiring between them. The placement of the same run is in runs/place.png.

## Targets and results

Figures come from the runs named in the last column, on the frozen RTL (commit 3ae13b2).
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, with 5% derates, the specification's uncertainty and scan flops in.
"Sign-off 01" is the whole `signoff run` on the routed database of route 01 (runs/signoff-01.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 7.14 ns | **missed**: -14.19 ns routed and extracted (553 endpoints), after -0.282 ns placed and -0.134 ns after the tree; with the pocket fix -0.045 ns placed and -0.303 ns after the tree (one clock gating check), not yet routed to the end | sign-off 01, placements 04 and 07, trees 01 and 02 |
| hold | 50 ps uncertainty, both corners | **missed**: -0.069 ns fast (73 endpoints), -0.074 ns slow | sign-off 01 |
| ring clock `clk_ring` | 50 ns | met | sign-off 01 |
| scan shift | 40 ns on both clocks, 8 chains | setup met (+0.318 ns), hold missed as in function; all 8 chains shift through in the own simulation of the final netlist | sign-off 01, own checks |
| input budget `ch_*`, output budget `sw_*` | 4.64 ns, 3.2 ns | met after the tree; in the routed design the misses above are inside the block | tree 01, sign-off 01 |
| latency | 12 cycles, fixed | 12 cycles in every bench run, on the RTL and on the synthesized and final netlists | sign-off 01 (bench, gatesim) |
| throughput | 2 bins per cycle | 2.00 | sign-off 01 (bench) |
| outline | about 1.6:1 at 52% | core 1,832.64 x 1,145.34 um (1.600:1) at 52.1%; die 1,872.96 x 1,190.70 um (2.23 mm2) | placement 04 |
| planned size | 31,000 cells (statement of work), 62,000 (locked limits) | 48,760 logic cells, 4,568 registers | sign-off 01 |
| edges and SRAM pins | inputs west, outputs east, ring and status north, SRAM pins to the core | held by the floorplan check | CI |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, nothing on TopMetal2 | sign-off 01 (routing), own checks |
| static IR drop | 3% per rail | 0.077% | sign-off 01 |
| DRC, LVS | no marker | DRC clean; LVS **2 shorts** | sign-off 01 |
| antennas | none | **12 nets** over the ratio | sign-off 01 |
| power | not stated | 56.8 mW on the workload run (typical corner) | sign-off 01 |
| clock insertion and skew (own measurement) | not stated | `clk` 1.919 to 2.762 ns, skew 0.843 ns; `clk_ring` 1.119 to 1.343 ns, skew 0.223 ns (slow, extracted); no clock-path slew limit in the SDC | own checks on the database of sign-off 01 |

## Status

The design is **not signed off**.
The RTL is frozen at commit 3ae13b2 (specification, section RTL freeze).
The whole design, with the four SRAMs, both lanes, the 16-entry table, the correlator, the loop unit and the ring, has been placed, clocked, routed and streamed to GDS at full size, and one whole sign-off run in both modes has been made on it (sign-off 01).
Its verdict was SIGNOFF FAIL with antenna, lvs, slack, clocks and electrical failing, and every miss stands in `signoff/pending` with its figure and cause.

The routed setup miss has been traced to placement.
The detailed placer treated the 50% blockages over the channels between the SRAMs as full ones and packed their cells into the channel mouths, where route 01 detoured 766 of its 775 detoured nets.
The pockets now cap only the global placer (commit 696ca22), and placement 07 and tree 02 of that flow show the mouths relieved (runs/place-07.rst).
Route 02 on it was started and had not finished when these records were written.

Closed:

- specification, interface specification, integration notes and the review table with the runs that cover each finding
- bit-exact reference model and the generated bench vectors
- bench, coverage (100% of lines, 99.7% of branches) and mutants (26 of 30, and 19 of 20 in control logic) pass in CI
- placed timing within 5% of the period (placements 04 and 07)
- in sign-off 01: gatesim (the latency check on the final netlist), equivalence, RTL match, structure, crossings, placement, macros, grid, routing, DRC, power, IR drop, corners, parasitics, SDC, constraints and exceptions pass
- the own checks (scan shift through all 8 chains of the final netlist, four-state reset, clock insertion, skew and slew, utilisation, TopMetal2) pass on the final database of sign-off 01 and fail on their deliberate faults
- `make route` from a clean clone of commit 0263f96 rebuilt route 01 byte for byte

Open:

- routed setup (-14.19 ns), hold (-0.074 ns), slew and capacitance, and the clock slew of 17 ring registers at the typical corner (326 ps against 150) miss in sign-off 01; route 02 with the pocket fix has to be finished, repaired by the ECO stage and signed off
- the ECO stage (`flow/eco.tcl`) now extracts in a session of its own, repairs hold at both corners, drives detoured nets harder, upsizes cells under minimum-spaced cuts and repairs antennas after detailed routing; on route 01 its detailed routing did not settle in useful time (ECO 01), so none of this has yet been seen in a routed result
- 12 antenna violations and 2 LVS shorts of sign-off 01; the shorts are two Via1 cuts at exactly the minimum spacing, which the kit's Magic input rule merges, and which the ECO stage now avoids
- `make signoff` from a clean clone has not yet run to the end in one go: the clean clone of commit 0263f96 reached the ECO stage, which was stopped for the reason above
- five mutants survive, and no bench run tells them apart from the design: the first stage of the control-ready synchronizer without reset, the read enable of `u_hist_le` stuck at 1, bit 1 of the ring's control settle count stuck at 1, the input unit's slot states without reset, and the correlator's busy flag never cleared by its last sums; they were argued from the RTL to have no effect at the ports, which no test shows
- the locked planned size (62,000 cells) is twice the statement of work's 31,000, and the netlist (48,760 logic cells) lies between them; the specification's Size section gives the corrected plan

The sign-off figures are from commit 3ae13b2 (RTL) with the flow of commits 9cb8f90 and dbd0162.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `scr` |
| `tb/` | self-checking testbench, scan shift and four-state reset benches |
| `model/` | bit-exact Python reference model, its unit tests and the vector generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py`, and the deliberate faults of the own checks |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/settings.tcl` |
| `scripts/` | CI, content stamps, floorplan check, the own sign-off scripts and the placement tile density script |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface specification, integration notes and review table |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was used), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME/platforms/ihp-sg13g2`.
Every stage runs at a fixed thread count (`THREADS`, 8 by default), because the placer and router repeat exactly only at the same count.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database and the floorplan check, with its deliberate fault |
| `make place report` | synthesis to placement, with the placed timing report and picture |
| `make final` | every stage to the routed, extracted database and the GDS |
| `make views` | the hand-off views (LEF, Liberty at both corners, netlist, SPEF, SDC of both modes) in `build/scr/views` |
| `make signoff` | `make final views`, the whole `signoff run signoff/scr.toml`, then `make own-checks` |
| `make own-checks` | scan shift through every chain, four-state reset simulation, clock insertion, skew and slew, utilisation and TopMetal2 |
| `python3 -m unittest discover -s model` | the reference model's unit tests |

`build/` is a working folder that the flow fills.
A stage is redone when the content of its script, settings or inputs changes.
