# Ostuni-DMC

Ostuni-DMC is one slice of the DRAM model cache of an emulator compute chip. It
models one LPDDR5 x16 channel of up to two ranks (32 banks, 2 KB rows) whose
contents live in board memory, and keeps the active rows in a shared pool of
24 on-chip row frames so that column accesses are served at a fixed latency.
Requests enter on the west edge, responses leave on the east edge and board
memory is on the south edge. The slice is one flat ASAP7 block at 1.1 GHz with
six frame banks, 16 SRAM macros and about 48,000 standard cells around a
256-bit crossbar.

![Routed slice of the frozen RTL: frame banks in two groups of three around the crossbar spine, writeback buffers in the south-east, tables, directory and decoder in the west](runs/route_first.png)

The slice is **not signed off**. The frozen RTL has been routed with no
router violation, through an ECO round to the GDS and the hand-off views,
and the sign-off run on it gave SIGNOFF FAIL (runs/05): routing, DRC, LVS,
clocks and the gate-level bench pass, while setup, slew, parasitics, power,
IR drop and the RTL comparison fail. signoff/pending lists each miss with its
figure and cause. One `make signoff` from a clean checkout (runs/06) routed
the new synthesis clean and then stopped in the ECO round's detailed route
(DRT-1231), so it has no sign-off run.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| read hit, west to east | at most 10 cycles | 8 | bench `latency` |
| activate to prefetch | at most 6 cycles | 4 (6 for a dirty-only victim) | bench `latency`, `full_banks` |
| fill to readable | at most 4 cycles | 2 | bench `latency` |
| column accesses per kcycle | at least 990 | 1000 | bench `workload` |
| fill beats per kcycle | at least 990 | 1000 | bench `workload` |
| setup at SS, 5% OCV, 27 ps | slack at least 0 | -76.9 ps, 44 endpoints (sign-off) | runs/05 |
| hold at SS, TT and FF | slack at least 0 | +2.4 ps at FF (sign-off) | runs/05 |
| SLVT share | at most 32% of cells | 4.5% on the final database | runs/05 |
| starting utilization | 52% | 52.0% | floorplan, runs/04 |
| static IR drop | at most 3% per rail | 3.76% VDD, 3.04% VSS on the runs/05 database (estimate); 2.76% and 2.26% with the table SRAMs' own straps | runs/06 |
| line and branch coverage | at least 90% | 99.9% and 99.0% | `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make ci` |

The bench, coverage and placement figures come from one clean-clone run of
`make ci` on commit 243bda4, and `make ci` passed again in a clean clone on
commit b2c2441 (24 min 31 s). The mutant figures come from the sign-off part
of `make ci` on commit b187f47. The timing and SLVT figures come from the
routed pass of runs/05 (flow of commit b0cefa6), the IR figures from that
database, measured as runs/06 describes. Figures that depend on the SRAM
views are estimates, since the kit's SRAM views are typical only.

The RTL is frozen at commit 102a159. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the specification, interface and design review; the RTL at six frame
banks with its bench, reference model and protocol models; constraints for
both modes; the flow from synthesis to GDS and the hand-off views with scan
stitched and an ECO stage; the early sign-off run on the placed database;
the project's own checks, which pass on the final database; RTL freeze,
with coverage in CI.

Open:

- The ECO round's detailed route stopped on the clean-checkout pass with
  DRT-1231 (no access point for the SE pin of
  `u_writeback.mem_wdata_data[207]`, a flop that the edits did not change).
  Rerouting the nets around every changed cell did not help. Until this is
  fixed, `make signoff` does not reach the GDS.
- Setup: the new synthesis misses at placement (-30.3 ps, ideal clock) on
  the path from the fill queue's head pointer to the skid buffer's discard
  flag, which the old netlist met. On the routed pass it was -105.2 ps, and
  the ECO round's repair reached -25.9 ps before its route stopped. On
  runs/05, setup missed by 76.9 ps and 159 pins exceeded the slew limit.
- IR drop at the table SRAMs was 3.76% on the runs/05 database. The table
  SRAMs now have their own M5 straps (2.76% on the same database), which no
  full pass has used yet.
- Parasitics, power and the RTL comparison failed on runs/05 for causes that
  are fixed (scan-out buffer names, array mapping); no sign-off run has
  confirmed it on a layout yet.
- runs/signoff.csv is not recorded yet.
- Input buffers are now placed beside their pins after global placement
  (507 of 594 inputs over 20 um before, 14 after, at placement); no full
  pass has used this yet.
- One mutant survives the bench: the decoder's third seen flag without
  its reset. The Verification section of the specification argues that
  it changes no output; that argument was checked by simulating the mutant
  in every bench run, not by a proof.
- The outline is 1.71:1 rather than 2:1, because six frame banks shorten the
  die while the bank column sets its height.
- At six banks, a workload that dirties two rows per phase outruns the single
  drain engine (866 columns and 850 fills per kcycle in that form); the
  committed workload dirties one row per phase and reaches 1000 and 1000.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also
needs Debian's `rumur`, which it installs when missing.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks, synthesis through detailed placement, the early sign-off run on the placed database and the floorplan checks |
| `make bench` | the bench runs alone |
| `make place` | synthesis, floorplan, scan swap, placement and the timing report |
| `make signoff` | the whole flow to GDS with an ECO round and the hand-off views in `build/views`, then the sign-off run and the project's own checks on the final database (hours, outside CI) |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth-count` | cells by unit at 6, 7 and 8 frame banks |

`build/` holds every generated file. `make` rebuilds each stage when the
contents of its inputs change.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file |
| `sim/` | behavioural models of the SRAM macros and the clock gate |
| `tb/`, `tests/cases/` | reference model, self-checking bench and directed cases |
| `model/` | Murphi models of the frame protocol and the column pipeline |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and protocol models |
| `runs/` | table and records of the runs |
