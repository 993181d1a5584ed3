# Ostuni-DMC

Ostuni-DMC is one slice of the DRAM model cache of an emulator compute chip. It
models one LPDDR5 x16 channel of up to two ranks (32 banks, 2 KB rows) whose
contents live in board memory, and keeps the active rows in a shared pool of
24 on-chip row frames so that column accesses are served at a fixed latency.
Requests enter on the west edge, responses leave on the east edge and board
memory is on the south edge. The slice is one flat ASAP7 block at 1.1 GHz with
six frame banks, 16 SRAM macros and about 48,000 standard cells around a
256-bit crossbar.

![Placed slice of the frozen RTL: frame banks in two groups of three around the crossbar spine, writeback buffers in the south-east, tables, directory and decoder in the west](runs/place_frozen.png)

The slice is **not signed off**. It has been taken through the clock tree and
global routing. Detailed routing, the GDS, the hand-off views and the full
sign-off run have not completed yet (runs/04 gives the cause and the fix).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| read hit, west to east | at most 10 cycles | 8 | bench `latency` |
| activate to prefetch | at most 6 cycles | 4 (6 for a dirty-only victim) | bench `latency`, `full_banks` |
| fill to readable | at most 4 cycles | 2 | bench `latency` |
| column accesses per kcycle | at least 990 | 1000 | bench `workload` |
| fill beats per kcycle | at least 990 | 1000 | bench `workload` |
| setup at SS, 5% OCV, 27 ps | slack at least 0 | -19.5 ps after global-route repair | runs/04 |
| hold at SS and FF | slack at least 0 | +5.0 ps after global-route repair | runs/04 |
| SLVT share | at most 32% of cells | 4.9% after placement | runs/04 |
| starting utilization | 52% | 52.0% | floorplan, runs/04 |
| static IR drop | at most 3% per rail | not run | |
| line and branch coverage | at least 90% | 99.9% and 99.0% | `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make ci` |

The bench, coverage, mutant and placement figures come from one clean-clone
run of `make ci` on commit 243bda4, the timing figures from `make signoff` started on
commit 102a159, which stopped in detailed routing. Figures that depend on the
SRAM timing views are estimates, since the kit's SRAM views are typical only.

The RTL is frozen at commit 102a159. From there on an RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the specification, interface and design review; the RTL at six frame
banks with its bench, reference model and protocol models; constraints for
both modes; the flow through the clock tree and global routing with scan
stitched; the early sign-off run on the placed database; the project's own
checks; RTL freeze, with coverage in CI.

Open:

- Detailed routing stopped twice with DRT-0255 at the table macros, whose
  pins lay 6 nm off the M4 tracks. The floorplan now puts them on track and
  its check refuses pins off track; the next route passed 80% of its first
  iteration without the error, but no detailed route has completed, so there
  is no GDS, DRC, LVS, power or IR figure yet, the ECO stage has not run,
  the hand-off views are not built and signoff/pending is empty.
- Setup misses by 19.5 ps after global-route repair, at the south command
  register, which is loaded under `mem_cmd_ready`, the one ready input that
  still drives internal logic (the interface lets a writeback's beats start
  only after its command is accepted).
- In the pass, register clock arrival spread over 112 ps at SS (414.7 to
  526.8 ps), and one SRAM clock pin had 314 ps of slew at TT. The clock-tree
  stage has since been reworked from a trial on the placed database (all
  registers within -15.7/+25.6 ps of the mean at SS, worst clock-pin slew
  50.6 ps, hold repaired with 8,615 buffers), but no later stage has run on
  the new tree.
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
