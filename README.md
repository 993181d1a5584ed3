# Ostuni-DMC

Ostuni-DMC is one slice of the DRAM model cache of an emulator compute chip. It
models one LPDDR5 x16 channel of up to two ranks (32 banks, 2 KB rows) whose
contents live in board memory, and keeps the active rows in a shared pool of
24 on-chip row frames so that column accesses are served at a fixed latency.
Requests enter on the west edge, responses leave on the east edge and board
memory is on the south edge. The slice is one flat ASAP7 block at 1.1 GHz with
six frame banks, 16 SRAM macros and about 48,000 standard cells around a
256-bit crossbar.

![Final layout of the frozen RTL after the ECO round: frame banks in two groups of three around the crossbar spine, writeback buffers in the south-east, tables, directory and decoder in the west](runs/route_release_pass.png)

The slice is **not signed off**. One `make signoff` from a clean checkout
ran without a stop from synthesis through routing, an ECO round with useful
skew, the GDS and the hand-off views to the sign-off run (runs/09). A stage
that it ran after the ECO route broke 353 nets and was removed. Make then
reran the same build from the final database on (runs/10). That pass
gives SIGNOFF FAIL with every check judged. DRC, LVS, parasitics, the grid,
IR drop, power, clock-pin slew, the RTL comparison, equivalence, crossings,
the gate-level bench, coverage, mutants and the project's own checks pass.
These fail, and signoff/pending lists each with its figure and cause:

- setup, -97.0 ps at SS;
- hold, -6.0 ps at FF;
- one port register's clock skew;
- slew on 11 data pins;
- one M4 corner spacing that the router did not report.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| read hit, west to east | at most 10 cycles | 8 in every frame bank | bench `latency` |
| activate to prefetch | at most 6 cycles | 4 (6 one cycle behind the precharge that frees the only closed frame, and for a dirty-only victim) | bench `latency`, `full_banks` |
| fill to readable | at most 4 cycles | 2 in every frame bank | bench `latency` |
| column accesses per kcycle | at least 990 | 1000 | bench `workload` |
| fill beats per kcycle | at least 990 | 1000 | bench `workload` |
| setup at SS, 5% OCV, 27 ps | slack at least 0 | -97.0 ps, 209 endpoints (sign-off) | runs/10 |
| hold at SS, TT and FF | slack at least 0 | -6.0 ps at FF, 5 endpoints (sign-off) | runs/10 |
| SLVT share | at most 32% of cells | 5.7% on the final database | runs/10 |
| starting utilization | 52% | 52.0% | floorplan, runs/04 |
| static IR drop | at most 3% per rail | 2.74% VDD, 2.25% VSS at the table SRAMs (sign-off, estimate) | runs/10 |
| line and branch coverage | at least 90% | 99.9% and 99.0% | `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make ci` |

The latency figures come from
`signoff run signoff/ostuni_dmc.toml --only lock,design,bench --out build/signoff/bench -j 4`
on commit 067ffb7. The other bench figures and the coverage and placement
figures come from one clean-clone run of
`make ci` on commit 243bda4, and `make ci` passed again in a clean clone
with an empty HOME on commit f5c13bf (13 min). The mutant figures come from
the sign-off part of `make ci` on commit b187f47. The timing, SLVT and IR
figures come from the first sign-off run of runs/10: the flow of commit
c6fb0e4, which is the flow of the current commit, on the build of runs/09
from a clean checkout. Figures that depend on the SRAM
views are estimates, since the kit's SRAM views are typical only.

### Latency by frame bank

The bench's `latency` run measures the three latencies in each frame bank.
The banks are numbered west to east (`u_crossbar.g_bank[0]` to `[5]`), so
B0, the westmost bank of the west group (Floorplan section of the
specification), is the farthest from the response port on the east edge.
Each cell gives the worst figure, then the mean and the number of samples.
The run is the command above, on commit 067ffb7.

| frame bank | read hit | activate to prefetch | fill to readable |
|---|---|---|---|
| limit | at most 10 | at most 6 | at most 4 |
| **B0, farthest from the east port** | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 8) |
| B1 | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 8) |
| B2 | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 8) |
| B3 | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 7) |
| B4 | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 8) |
| B5 | 8 (8.00, 60) | 6 (4.40, 5) | 2 (2.00, 8) |

The 6 cycles of activate to prefetch come from the one miss per bank that
follows the precharge freeing its frame by one cycle. The other four misses
per bank take 4.

A frame's bank cannot be seen at the ports. The run therefore places its
misses after reset in the allocator's order, where a bank with no open frame
comes first and ties go to the lowest frame, and then checks the grouping. A
new row is filled into each bank while the other three rows placed there are
read, and its 64 beats must stretch over at least 75 cycles. They took 87,
and 63 in a trial with the grouping deliberately wrong. The check shows which
rows share a bank but not the bank's number, which rests on that tie-break.
At RTL the latencies do not depend on the bank, so the figures say nothing
of the wire delay to B0, which only timing covers.

An ACT that reaches the west skid buffer behind a full column queue of held
reads waits there until the reads ahead of it pass their check. In a variant
of the `latency` run that queued each row's reads between the misses, ACTs
waited up to 67 cycles for their prefetch, against the limit of 6, although
the interface note (Timing at the ports) lets activates to other banks pass
held column commands. The committed run sends its misses first. Either the
interface note needs to state this exception or the decoder needs a way past
a full column queue.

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

- Setup: -97.0 ps at SS on runs/10, 209 endpoints, mostly from the
  allocator's directory into the response unit's slot tags. Every logic
  cell of the worst path is SLVT already, and about 110 ps of it is wire
  across the die. The ECO round repaired setup to -23.6 ps on the first
  route's parasitics. It timed its new and resized nets on estimated wires,
  and its route then laid every net again, because the router's
  incremental mode stopped with DRT-1231 on untouched pins (runs/06,
  runs/07). The next step is in the RTL or the floorplan: a register stage
  on that path, or the directory placed nearer the response unit.
- Hold -6.0 ps at FF on 5 scan inputs; `u_fill.beat_count[2]` clocked
  50.2 ps after the port registers' mean (limit 45.5), because its leaf
  buffer hangs on a long wire from its level-5 buffer; 11 data pins over
  the slew limit at the far ends of long wires. All are on runs/10.
- A flavour-swap round after the ECO route was tried in runs/09 and
  removed. Its own timing did not hold once the database was read again,
  and the layout that it wrote had 353 open nets.
- One M4 corner spacing between `net10575` and `net13226`, found by the
  sign-off deck and not by the router. A stage that laid only those two
  nets again stopped twice with DRT-1231 on an untouched flop, and was
  removed (runs/10).
- route.tcl and eco_route.tcl both count the router's violation report
  (nine like lines). A shared procedure in common.tcl would change every
  stage's content stamp and rebuild the whole flow, so it waits for the
  next full rebuild.
- The RTL comparison proves 13,599 of 13,603 next states; four of the
  decoder's `park_op` bits rest on 64 random runs of 20,000 cycles.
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
| `make signoff` | the whole flow to GDS with an ECO round and the hand-off views in `build/views`, then the sign-off run and the project's own checks on the final database (hours, outside CI); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
