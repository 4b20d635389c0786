# Malachite-SCR

Malachite-SCR is the subchannel recombiner of a satellite transparent processor.
The channelizer splits each beam into 16 subchannels of 32 bins, and the separate down-conversion and routing paths leave gain, phase and delay steps at every subchannel boundary.
The block measures each step on the overlapping edge bins, filters it in first-order loops and corrects every bin in two lanes, at two bins per cycle and a fixed latency, before the switch.
It is hardened as one flat IHP SG13G2 block, `scr`, at 140 MHz, with four two-port 256 x 32 SRAMs, and the processor chip carries four copies.

![Routed layout](runs/route.png)

The picture is the final block of sign-off 02 (route 02 with the ECO, RTL of commit 3ae13b2): the four history SRAMs in the corners with their pins toward the core, and the standard cells and their wiring between and around them, the channels between the SRAMs included. The placement picture of placement 04 is in runs/place.png.

## Targets and results

Figures come from the runs named in the last column, on the frozen RTL (commit 3ae13b2).
The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, with 5% derates, the specification's uncertainty and scan flops in.
"Sign-off 02" is the whole `signoff run` of `make signoff` in a clean clone, on route 02 with the ECO (runs/signoff-02.rst), and "sign-off 01" the first run, on route 01 without it (runs/signoff-01.rst).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk`, setup | 7.14 ns | **missed** by 0.314 ns at the slow corner (60 endpoints, the worst the correlator's clock gating check); met at the typical (+1.383 ns) and fast corners; sign-off 01 had -14.19 ns | sign-off 02 |
| hold | 50 ps uncertainty, both corners | **missed** by 0.048 ns at the fast corner on 3 SRAM data inputs; met at the slow corner (+0.016 ns) | sign-off 02 |
| ring clock `clk_ring` | 50 ns | met | sign-off 02 |
| scan shift | 40 ns on both clocks, 8 chains | met (setup +2.318 ns, hold +0.038 ns); all 8 chains shift through in the own simulation of the final netlist | sign-off 02, own checks |
| input budget `ch_*`, output budget `sw_*` | 4.64 ns, 3.2 ns | met | sign-off 02 |
| latency | 12 cycles, fixed | 12 cycles in every bench run, on the RTL and on the synthesized and final netlists | sign-off 02 (bench, gatesim) |
| throughput | 2 bins per cycle | 2.00 | sign-off 02 (bench) |
| outline | about 1.6:1 at 52% | core 1,832.64 x 1,145.34 um (1.600:1) at 52.1%; die 1,872.96 x 1,190.70 um (2.23 mm2) | placement 04 |
| planned size | 31,000 cells (statement of work), 62,000 (locked limits) | 48,760 logic cells, 4,568 registers | sign-off 02 |
| edges and SRAM pins | inputs west, outputs east, ring and status north, SRAM pins to the core | held by the floorplan check | CI |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, nothing on TopMetal2 | sign-off 02 (routing), own checks |
| static IR drop | 3% per rail | 0.134% (1.61 mV) | sign-off 02 |
| DRC, LVS | no marker | DRC clean; LVS **5 opens** left by the ECO stage | sign-off 02 |
| antennas | none | none | sign-off 02 |
| power | not stated | 55.8 mW on the workload run (typical corner), 14.5 mW of it in the clocks | sign-off 02 |
| clock insertion and skew (own measurement) | not stated | `clk` 2.005 to 2.578 ns, skew 0.573 ns; `clk_ring` 1.191 to 1.331 ns, skew 0.140 ns (slow, extracted); clock-path slew 0.249 ns at most, and the SDC sets no limit | own checks on the database of sign-off 02 |

## Status

The design is **not signed off**.
The RTL is frozen at commit 3ae13b2 (specification, section RTL freeze).
The whole design, with the four SRAMs, both lanes, the 16-entry table, the correlator, the loop unit and the ring, has been placed, clocked, routed, repaired by the ECO stage and streamed to GDS at full size, and `make signoff` in a clean clone rebuilt every result from synthesis to GDS and ran the whole sign-off in both modes and the own checks (sign-off 02).
Its verdict was SIGNOFF FAIL: routing, LVS and parasitics fail on 5 nets that the ECO stage left open, slack and electrical are open, and antenna, clocks and record failed only because their pending rows and recorded figures were those of sign-off 01.
Judged again with `--record` and the pending rows brought up to date, the same database gave SIGNOFF OPEN (24 passed, open: routing, lvs, parasitics, slack, electrical).
Every miss stands in `signoff/pending` with its figure and cause.

The routed setup miss of sign-off 01 (-14.19 ns) was traced to placement.
The detailed placer treated the 50% blockages over the channels between the SRAMs as full ones and packed their cells into the channel mouths, where route 01 detoured 766 of its 775 detoured nets.
With the pockets capping only the global placer (commit 696ca22), detailed routing took 33 minutes in place of 3 hours 20 minutes, and no net detoured (runs/place-07.rst).

Closed:

- specification, interface specification, integration notes and the review table with the runs that cover each finding
- bit-exact reference model and the generated bench vectors
- bench, coverage (100% of lines, 99.7% of branches) and mutants (26 of 30, and 19 of 20 in control logic) pass in CI
- placed timing within 5% of the period (placements 04 and 07)
- in sign-off 02: gatesim (the latency check on the final netlist), equivalence, RTL match, structure, crossings, placement, macros, grid, DRC, power, IR drop, corners, SDC, constraints, exceptions and goals pass, and no antenna violation, LVS short or clock slew miss is left
- the own checks (scan shift through all 8 chains of the final netlist, four-state reset, clock insertion, skew and slew, utilisation, TopMetal2) pass on the final database of sign-off 02 and fail on their deliberate faults

Open:

- setup misses by 0.314 ns at the slow corner on 60 endpoints, the worst the clock gating check of the correlator's gate, which already failed after the tree (tree 02); hold misses by 0.048 ns at the fast corner on 3 SRAM data inputs
- 5 open nets from the ECO stage in sign-off 02: it flipped a cloned coefficient register in place and swapped two inputs of one gate without routing their nets again; `flow/eco.tcl` now routes the nets of flipped and pin-swapped cells (commit 8c85911), and on route 02 sign-off's routing and LVS checks then found no open, but no whole sign-off has run on that stage yet
- two read-data outputs of one SRAM load 72 to 89 fF against the SRAM's own limit of 64 fF
- one Metal2 short marker pair of the router's own checker, between a reset buffer's net and a via-stack pad of the TopMetal1 grid, which sign-off's DRC and LVS did not report
- five mutants survive, and no bench run tells them apart from the design: the first stage of the control-ready synchronizer without reset, the read enable of `u_hist_le` stuck at 1, bit 1 of the ring's control settle count stuck at 1, the input unit's slot states without reset, and the correlator's busy flag never cleared by its last sums; they were argued from the RTL to have no effect at the ports, which no test shows
- the locked planned size (62,000 cells) is twice the statement of work's 31,000, and the netlist (48,760 logic cells) lies between them; the specification's Size section gives the corrected plan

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
