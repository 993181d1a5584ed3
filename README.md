# Ostuni-DMC

Ostuni-DMC is one slice of the DRAM model cache of an emulator compute chip. It
models one LPDDR5 x16 channel of up to two ranks (32 banks, 2 KB rows) whose
contents live in board memory, and keeps the active rows in a shared pool of
24 on-chip row frames so that column accesses are served at a fixed latency.
Requests enter on the west edge, responses leave on the east edge and board
memory is on the south edge. The slice is one flat ASAP7 block at 1.1 GHz with
six frame banks, 16 SRAM macros and about 48,000 standard cells around a
256-bit crossbar.

![Final layout of the frozen RTL after the ECO round: frame banks in two groups of three around the crossbar spine, writeback buffers in the south-east, tables, directory and decoder in the west](runs/route_eco_pass.png)

The slice is **not signed off**. One `make signoff` from a clean checkout
(runs/07) went from synthesis through routing, an ECO round with useful skew,
the GDS and the hand-off views to the sign-off run, which gave SIGNOFF FAIL.
Routing, DRC, LVS, the grid, the bench, coverage and mutants pass. Setup
(-109.9 ps at SS), hold (-5.1 ps at FF), one port register's clock skew,
one clock pin's slew and 14 pins' slew fail. Eight checks and the scan shift
simulation could not read the final netlist, because the useful-skew
buffers had the names of their nets. signoff/pending lists each miss with
its figure and cause.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| read hit, west to east | at most 10 cycles | 8 | bench `latency` |
| activate to prefetch | at most 6 cycles | 4 (6 for a dirty-only victim) | bench `latency`, `full_banks` |
| fill to readable | at most 4 cycles | 2 | bench `latency` |
| column accesses per kcycle | at least 990 | 1000 | bench `workload` |
| fill beats per kcycle | at least 990 | 1000 | bench `workload` |
| setup at SS, 5% OCV, 27 ps | slack at least 0 | -109.9 ps, 210 endpoints (sign-off) | runs/07 |
| hold at SS, TT and FF | slack at least 0 | -5.1 ps at FF, 3 endpoints (sign-off) | runs/07 |
| SLVT share | at most 32% of cells | 5.7% on the final database | runs/07 |
| starting utilization | 52% | 52.0% | floorplan, runs/04 |
| static IR drop | at most 3% per rail | 3.76% VDD, 3.04% VSS on the runs/05 database (estimate); 2.76% and 2.26% with the table SRAMs' own straps | runs/06 |
| line and branch coverage | at least 90% | 99.9% and 99.0% | `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make ci` |

The bench, coverage and placement figures come from one clean-clone run of
`make ci` on commit 243bda4, and `make ci` passed again in a clean clone on
commit b2c2441 (24 min 31 s). The mutant figures come from the sign-off part
of `make ci` on commit b187f47. The timing and SLVT figures come from the
clean-checkout pass of runs/07 (flow of commit 6b9647b), the IR figures from
the runs/05 database, measured as runs/06 describes. Figures that depend on the SRAM
views are estimates, since the kit's SRAM views are typical only.

The RTL is frozen at commit 102a159. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the specification, interface and design review; the RTL at six frame
banks with its bench, reference model and protocol models; constraints for
both modes; the flow from synthesis to GDS and the hand-off views with scan
stitched and an ECO stage; the early sign-off run on the placed database;
the project's own checks; RTL freeze,
with coverage in CI.

Open:

- Setup: -109.9 ps at SS on runs/07, 210 endpoints, mostly into the
  response unit's slot tags. The ECO round repaired setup to -23.6 ps and
  skewed 29 registers on the first route's wires, but its route then laid
  every net again, because the router's incremental mode stopped with
  DRT-1231 on untouched pins (runs/06 and runs/07). The next step is a
  second repair round on the final database's own parasitics.
- Hold -5.1 ps at FF (3 scan inputs), one port register's clock 50.4 ps off
  the mean (limit 45.5), one clock pin at 70.3 ps at TT (limit 60), and 14
  data pins over the slew limit, all on runs/07.
- The useful-skew buffers of runs/07 share their names with their nets,
  which stopped parasitics, power, IR drop, RTL comparison, equivalence,
  structure, crossings, the final gate-level build and the scan shift
  simulation. The names differ from commit f42b0cb on; no sign-off run has
  used that yet, so IR drop with the table SRAMs' own straps (2.76% on the
  runs/05 database) is still unconfirmed on a full pass.
- Placement misses by 31.9 ps (ideal clock) on the fill queue's head
  multiplexer into the skid buffer; the ECO round's repair and skew cover
  it for now.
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
