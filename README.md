# Ostuni-DMC

Ostuni-DMC is one slice of the DRAM model cache of an emulator compute chip. It
models one LPDDR5 x16 channel of up to two ranks (32 banks, 2 KB rows) whose
contents live in board memory, and keeps the active rows in a shared pool of
24 on-chip row frames so that column accesses are served at a fixed latency.
Requests enter on the west edge, responses leave on the east edge and board
memory is on the south edge. The slice is one flat ASAP7 block at 1.1 GHz with
six frame banks, 16 SRAM macros and about 48,000 standard cells around a
256-bit crossbar.

![Final layout of runs/23, release 1.4: frame banks in two groups of three around the crossbar spine with M6 buses across them, writeback buffers in the south-east, tables, directory and decoder in the west](runs/route_release_1_4.png)

The slice is **signed off** as release 1.4: runs/23 is one `make signoff`
from a clean checkout of commit 1d567e8, with no pull, override or stage
run by hand, and it gives SIGNOFF PASS itself (28 checks pass, the lock
among them; the record check has nothing to judge in a recording run).
`signoff run --release` on the same build, from commit f8c6c6d, gives
SIGNOFF PASS with 29 checks, the record among them. The project's own
checks pass too. The hand-off views in `build/views` include a late and an early timing model
for each corner, which are pessimistic at every port at SS and FF
(doc/integration.rst).

Against release 1.3, release 1.4 changes:

- the decoder's parked commands: a column command waits for parked
  commands to its bank in the table read stage rather than at the head of
  the column queue, and an `ACT` at the head of the skid buffer passes a
  parked `PRE` that is ready to leave, so an `ACT` behind a full column
  queue presents its prefetch after 6 cycles (`act_behind_parked`, 12 in
  release 1.3);
- `HOLDS`: a column command accepted inside the window of an `ACT` of its
  bank that still waits in the command pipeline, the parking buffer or the
  skid buffer is counted (`holds_behind_act`, `holds_random`);
- the fill sequencer compares a claim with the two selected head entries
  at both levels, as the eight-bank top already did, which shortens the
  allocator-to-fill path that stopped the parked-command mend's first
  build at the routing gate (runs/22, runs/23).

The eight-bank derivative `ostuni_dmc_b8` is **not signed off**. It is the
same RTL with `FRAME_BANKS` 8 (32 frames, one for every modeled bank of two
ranks, and 20 SRAM macros) and `BANK_STAGE` on, a top of its own with the
ports of `ostuni_dmc`, and a 2:1 outline of its own. Its bench, coverage
and mutants pass. On the release 1.2 RTL its placement met setup at SS
within 8.3 ps with ideal clocks, but its global route did not converge
(runs/19, runs/20, and Eight-bank derivative below). The derivative's own
RTL changes sit behind `BANK_STAGE` and leave the six-bank netlist as it
is.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| read hit, west to east | at most 10 cycles | 8 in every frame bank, for a read after its window and its beat that is not behind a held command, also right behind a refused `ACT` or behind a column command to a bank that an older `PRE` closes; 11 behind three or more activates in a row (listed miss `act_burst_read`, Open) | bench `latency`, `pipeline_edges`; `make bench-misses` |
| activate to prefetch | at most 6 cycles | 4 for a miss on a closed frame, clean or dirty, in every frame bank; at most 6 behind a precharge that frees its frame, behind a `CFGR` or an unknown opcode, and in 24 misses on dirty frames in a row with `mem_wdata_ready` low for 1000 cycles; over 6 in three listed misses (below) | bench `latency`, `pipeline_edges`; `make bench-misses` |
| fill to readable | at most 4 cycles | 2 in every frame bank, for the read at its check when the beat arrives | bench `latency` |
| column accesses per kcycle | at least 990 | 1000 in the cycles in which a column command and a fill beat are both offered; 965 over the whole run, whose `ACT` and `PRE` take 2 of every 64 request slots, so that the stream carries at most 968.75 | bench `workload` |
| fill beats per kcycle | at least 990 | 1000 in the same cycles; 1000 over every cycle of 300 rows, a new row every 64 cycles with every row dirtied (`drain_pace`) | bench `workload` |
| replacement | least recently used | exact over every frame, in the order of the precharges that closed the frames | bench `act_pairs` (`lru_order`) |
| setup at SS, 5% OCV, 27 ps | slack at least 0 | +7.0 ps (sign-off) | runs/23 |
| hold at SS, TT and FF | slack at least 0 | +5.7 ps at SS, +7.3 ps at TT, +6.4 ps at FF, both modes (sign-off) | runs/23 |
| clock-pin slew at TT | at most 60 ps | 40.4 ps (sign-off) | runs/23 |
| port skew | at most 45.5 ps | 26.1 ps at SS, 21.3 ps at FF (sign-off) | runs/23 |
| die area | at most 55,210 um2 | 55,203 um2 (306.07 x 180.36 um) | runs/23 |
| SLVT share | at most 32% of cells | 5.8% on the final database | runs/23 |
| static IR drop | at most 3% per rail from the bumps, of which 2.5% is the slice's share | 2.04% VDD (14.2 mV), 1.50% VSS, each bump fed over its 16 um pad (sign-off, estimate) | runs/23 |
| power at TT, workload | reported | 109.6 mW, of which 78.2 mW in the SRAMs (sign-off, estimate) | runs/23 |
| line and branch coverage | at least 90% | 99.9% and 99.3% (eight banks: 99.6% and 98.9%) | `make ci` on ed7d786 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (eight banks: 30 of 30, 18 of 20) | `make ci` on ed7d786 |

The physical figures come from the sign-off run of runs/23 (the build of
commit 1d567e8, release 1.4), and the SLVT share from the project's own
checks on the same database. The latency, throughput, replacement, coverage
and mutant rows come from the sign-off bench of `make ci` on ed7d786, whose
RTL is that of release 1.4; it passed in a clean clone with an empty HOME in
23 minutes for both levels side by side, 4 sign-off jobs each, on a machine
shared with a layout build. Figures that depend on the SRAM views are
estimates, since the kit's SRAM views are typical only.

The bench's `latency` run measures the three latencies in each frame bank.
The banks are numbered west to east (`u_crossbar.g_bank[0]` to `[5]`), so
B0, the westmost bank of the west group (Floorplan section of the
specification), is the farthest from the response port on the east edge.
Each cell gives the worst figure, then the mean and the number of samples.
The run is the bench of 84ea42c.

| frame bank | read hit | activate to prefetch | fill to readable |
|---|---|---|---|
| limit | at most 10 | at most 6 | at most 4 |
| **B0, farthest from the east port** | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 8) |
| B1 | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 8) |
| B2 | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 8) |
| B3 | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 7) |
| B4 | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 8) |
| B5 | 8 (8.00, 60) | 4 (4.00, 5) | 2 (2.00, 8) |

Every miss takes 4 cycles to its prefetch, also the one per bank that
follows the precharge freeing its frame by one cycle, which took 6 in
release 1.1.

A frame's bank cannot be seen at the ports. The run therefore places its
misses after reset in the allocator's order, where a bank with no open frame
comes first and ties go to the lowest frame, and then checks the grouping. A
new row is filled into each bank while the other three rows placed there are
read, and its 64 beats must stretch over at least 75 cycles. They took 87,
and 63 in a trial with the grouping deliberately wrong. The check shows which
rows share a bank but not the bank's number, which rests on that tie-break.
At RTL the latencies do not depend on the bank, so the figures say nothing
of the wire delay to B0, which only timing covers.

An ACT that reaches the west skid buffer behind a held column command with
four more behind it waits there until the command at the check leaves it,
and then presents its prefetch 5 cycles later. The interface states this
limit and the two others, 12 response slots and two parking entries, under
Timing at the ports. The bench run `act_behind_reads` (the `latency` run
with each row's reads behind the activates of later rows) measures 69 cycles
to the prefetch, 7 cycles after the beat that releases the read at the
check, as the interface gives. The run stays a listed miss against the
limit of 6. `make bench-misses` runs it and fails (69 on 1d567e8), and the
sign-off bench leaves it out.

The RTL was frozen at commit 102a159. Each RTL change since names the report,
review or failing test behind it: the slot tag, fill head and prefetch
registers of runs/11 came from the path class report.

### Eight-bank derivative

The bench of `ostuni_dmc_b8` is built from design_b8.json, which selects the
derivative with the bench define `DMC_B8` (`DMC_LEVEL=ostuni_dmc_b8
tb/run.sh` runs it alone). Its twelve runs chain `latency` with
`read_stream` and `config` with `reset`, and add `workload_dirty`. The
derivative has `BANK_STAGE` on, so a read hit takes 9 cycles. These figures
come from the sign-off bench of `make ci` on 84ea42c, which passed the lock,
design, bench, coverage and mutants checks at both levels. The -O0 bench runs
of 1d567e8 (release 1.4's RTL) gave the same read hit, activate to prefetch,
fill to readable, `drain_pace` and `drain_pace_dirty` figures at both levels,
and the same `workload_dirty` fill rate at eight banks; the other rows were
not measured again.

| figure | six frame banks | eight frame banks |
|---|---|---|
| read hit, every frame bank | 8 | 9 |
| activate to prefetch, every frame bank | 4 | 4 |
| fill to readable, worst | 2 | 3 (one read in B5, 2 in the others) |
| read stream, columns per kcycle | 1000 | 1000, with 9-cycle hits |
| workload, columns and fill beats per kcycle | 1000, 1000 | 1000, 1000 |
| `workload_dirty`, columns and fill beats per kcycle | 981, 763 | 1000, 976 |
| `workload_dirty`, fill-port stall cycles | 1,529 (231 per kcycle) | 115 (22 per kcycle) |
| `drain_pace`, fill beats per kcycle over every cycle | 1000 | 1000 |
| `drain_pace_dirty`, fill beats per kcycle, whole run and last quarter | 529, 481 | 574, 467 |

The six-bank column comes from the same `make ci`, and from the runs
`read_stream` and `workload_dirty` of `tb/run.sh` on a8bccd8, which are not
in that bench.

With 32 frames every modeled bank can be open at once, so `full_banks`
keeps all 32 open, closes and reopens them, and fails on any prefetch or
`NO_FRAME`. The sign-off run of `make ci` on ed7d786 covers 99.6% of the
derivative's lines and 98.9% of its branches, and its mutants check catches
30 of 30 and 18 of 20 in control (two mutants set aside by rule, each
changing only a RAM's idle pins, unused reads or word order, or scan mode).
The allocator's `NO_FRAME` branch cannot be reached at 32 frames, which
leaves its lines uncovered. The control survivors are the decoder's third
seen flag without its reset, which `make mutant-proof` proved equivalent
on the release 1.4 decoder (Open, below),
and `dir_valid[26]` stuck at 1 in the frame's open term, which changes
nothing because `dir_open` is set only together with `dir_valid` and is
clear before the directory is emptied.

The derivative's layout so far, on the RTL of release 1.2 (runs/19, the
working build of eeb548e, and runs/20, which fixes every bank's data
registers beside their macro pins before global placement):

| item | limit or plan | result | run |
|---|---|---|---|
| outline | about 2:1 at 52% | die 374.166 x 191.16 um, 71,526 um2 (goal at most 71,530), core 1.98:1 | flow/ostuni_dmc_b8.tcl, runs/19 |
| cells after synthesis | at most 96,000 | 74,035 (72,702 at the first synthesis) | runs/19 |
| starting utilization | 52% | 52.3% of the core | runs/19 |
| setup at SS after placement, ideal clock | within about 5% of 909 ps | -8.3 ps (TNS -74.5 ps); -44.4 ps with the registers fixed | runs/19, runs/20 |
| setup and hold after the clock tree | | -21.5 ps at SS, +4.4 ps at FF; -56.8 ps and +2.8 ps with the registers fixed | runs/19, runs/20 |
| clock-pin slew at TT after the tree | at most 60 ps | 32.8 ps; 49.1 ps with the registers fixed | runs/19, runs/20 |
| global route | no overflow | not converged in 66 iterations and stopped; 7,379 overflow after 3 iterations, west of the spine; 1,161 after 20 trial iterations with the registers fixed, all horizontal at x 140 to 180 um | runs/19, runs/20 |
| detailed route, GDS, sign-off | | not run | |

The placement needed two RTL changes besides the bank stage, both behind
`BANK_STAGE` so that the six-bank netlist is unchanged: the allocator's
background drain search is registered, and the fill sequencer compares a
late claim with the head entry once selected. The global route overflowed
because the west group's bank output registers were placed at the spine,
far from their macros (runs/19). Fixed beside their pins, they leave a
quarter of the overflow (runs/20), which follows from the netlist:
synthesis merges the banks' read lanes in pairs that join a west bank with
an east one, so all 1,024 west read bits cross bank 3's column, where only
M6 runs over the macros. Merging each group's lanes before the spine is the
RTL change that runs/20 points to; it is not made.

CI checks the derivative through global placement only, to keep `make ci`
under 20 minutes: its early sign-off run and the floorplan checks take the
global placement database. Its detailed placement, clock tree and routing
run outside CI.

## Closed and open

Closed: the specification, interface and design review; the RTL at six frame
banks with its bench, reference model and protocol models; constraints for
both modes; the flow from synthesis to GDS with scan stitched again by clock
leaf after the tree, a gate before detailed routing and an ECO stage; the
hand-off views, each read back (doc/integration.rst); the early sign-off run
on the placed database; the project's own checks; coverage in CI. Hold,
clock-pin slew and the gate, open in runs/12, are closed in runs/14: the
clock leaves hold 24 registers and long leaves are cut, the decoder's word
gates get a feed buffer, global route repairs again after its incremental
route, and the ECO buffers only clock pins over the limit at TT. The ECO
route kept every other wire (881 nets, no DRT-1231). Release 1.1 adds a
timing model that carries the sign-off derates and the earliest clock to
output and is compared with sign-off at every port, a functional netlist
for simulation and timing beside the physical one for LVS, the limits
behind held column commands in the interface, a bench run for design
review finding C6, and an equivalence proof of the surviving mutant.
Release 1.2 adds queued drains in the RTL with their bench runs, protocol
model, specification, interface and review, a south command register
loaded from registered state, global route timed on its own parasitics,
and a threshold voltage ECO after the ECO route; its clean-checkout build
(runs/18) gives SIGNOFF PASS in the sign-off run and the release run.
Release 1.3's RTL, in the bench at both levels, answers every `ACT` behind a
precharge that frees its frame with `OK` (`act_behind_pre`), keeps the
activate and read hit limits behind precharges, parked commands and refused
activates (`act_wait_limits`, `read_behind_bank_ops`, `bank_reopen_burst`,
`bank_open_read`, `dirty_victim_reclaim`), fills 1000 beats per kcycle with
one dirty row a phase (`drain_pace`) and replaces exactly least recently
used (`lru_order`); each of these failed on the release 1.2 RTL at one
level at least. The
`shift` mode times `scan_en`, which `make port-modes` checks for every
input port. Its clean-checkout build (runs/22) routes with no overflow once
the margins of M5 to M7 are cut, meets the slice's drop share with denser M8
straps, and gives SIGNOFF PASS in the release run. The message model
follows the release 1.3 drain engine, and the reference model judges
`NO_FRAME` by the interface's rule. Release 1.4's RTL presents the prefetch
of an `ACT` behind a full column queue after 6 cycles (`act_behind_parked`)
and counts in `HOLDS` a command behind a waiting `ACT` of its bank, exactly
as the reference model does in a random two-bank mix (`holds_behind_act`,
`holds_random`); each failed on the release 1.3 RTL. Its clean-checkout
build (runs/23) gives SIGNOFF PASS in the sign-off run itself.

Open:

- The eight-bank derivative has not been routed. With every bank's data
  registers fixed beside their pins its global route still overflows west
  of the spine (runs/20), because its read lanes are merged across the
  spine in the netlist. Detailed routing, the ECO round, GDS, the sign-off
  run, its failures in signoff/pending, the class gate and drift report
  (design review D3), the routing memory (D4) and its drop against the
  slice's share are still to come. Its hand-off views are not built.
- A read hit behind activates to other banks waits for their open-row table
  writes: two back-to-back activates with the read two edges behind give 10
  cycles at six banks and 11 at eight, three or more with the read one edge
  behind give 11 and 12, against the limit of 10 (design review B1, listed
  miss `act_burst_read`).
- Both levels' flow sessions write the same run-time copies of the SRAM
  libraries under build/flow/lib. Two sessions that start together, as in
  `make ci`, could read a copy while the other rewrites it; such a read
  fails the stage, and it has not been seen.
- From global route to routing, the worst setup endpoint of the gate fell
  by 23.6 ps in runs/23, 31.3 ps in runs/22 and 25.3 ps in runs/17 and runs/18 (21.5 in runs/16, 23.7 in runs/15 and runs/14,
  18.2 in runs/13, 12.0 in runs/12), more than the gate's margin of 10 ps.
  The first route of runs/17 and runs/18 read +0.3 ps, and the ECO round
  left -0.2 ps, which the threshold voltage ECO took to +8.7 ps with one
  cell swapped in runs/18. In runs/22 the first route read -8.6 ps and the
  ECO round +7.0 ps; in runs/23, whose gate opened at +10.1 ps, the first
  route read -1.2 ps and the ECO round +4.9 ps, which the threshold voltage
  ECO took to +7.0 ps with one cell swapped. The margin stays at 10 ps.
- The incremental ECO route stopped on DRT-1231 in runs/16, runs/17,
  runs/18, runs/22 and runs/23. In runs/17, runs/18 and runs/22 its second
  attempt ended clean. When the attempts end with violations, every signal
  net is routed again, clock nets included. In runs/23 the second attempt
  ended with 235 router markers, and the reroute of every net ended with
  the same 235 (runs/23, The router's markers after the ECO route); the
  router's own checker found none of them on the written database, in 30
  boxes around them or in its tiled check of the final database, and
  sign-off's routing, LVS and sampled DRC pass. Why the ECO session's
  router counts them was not found, and the reroute took 34 minutes more.
  Hold after it held (+5.7 ps at SS in sign-off); on the runs/16 ECO
  database such a reroute had lost hold on input registers (-2.0 ps at
  FF), which no stage after it mends.
- The port registers sit -22.5 to +21.3 ps about their mean at FF on the
  tree's estimate in runs/17 and runs/18 (sign-off port skew 27.9 ps,
  limit 45.5; 26.1 ps at SS in runs/23).
- An activate behind reads held for their beats waits past the 6-cycle
  limit. The interface states when this happens (Timing at the ports,
  Behind held column commands), and `act_behind_reads` stays a listed miss
  (`make bench-misses`, above).
- Two more bench runs miss the 6-cycle limit and are listed misses
  (`make bench-misses` on 1d567e8, -O0). In `miss_stream` and
  `miss_stream_gap` misses come faster than one row of fill beats returns
  and wait for a free outstanding entry (worst 475 and 2,541 cycles, with
  63 prefetches outstanding). At eight banks (`make bench-misses
  LEVEL=ostuni_dmc_b8` on 1d567e8, -O0) they give 72 cycles in
  `act_behind_reads` and 475 and 2,541 in the miss streams.
- While three or fewer frames are closed (21 or more of the 24 banks
  open), an `ACT` waits behind a parked `PRE` even when it would hit a
  resident row or be refused. Its prefetch then comes after at most 6
  cycles in the bench runs, and the case cannot occur at eight banks.
- Two kinds of closed frame are still not claimable, so a miss waits for
  them when every other frame is open: a frame written during its own
  running drain, until that drain ends (`dirty_victim_rewrite`: 72 cycles,
  4 after the drain's writeback command, in each of the 24 frames), and a
  dirty frame whose fill is not complete. Which frame holds which bank
  cannot be seen at the ports, so that run places its rows by the
  allocator's order after reset.
- The router's count misses markers that its own checker finds on the
  written layout. `make route-check` runs that checker over the final
  database (about half an hour); it is not part of `make signoff`, and
  sign-off's DRC runs on sampled windows only (118 of 589 in runs/18,
  runs/22 and runs/23). Its script (route_check.tcl, run by hand beside the
  sign-off run in the runs/23 build) found 715 markers in its 40 tiles on
  the runs/23 final database and confirmed none in 203 boxes; on runs/18
  it found 719, none confirmed. It was not run on the runs/22 database.
- The timing model's input checks do not depend on the input slew, the
  models cover `func` only, and the comparison times sign-off on the flow's
  own extraction rather than on the sign-off command's.
- route.tcl and eco_route.tcl both count the router's violation report, and
  the timing stages open their sessions with the same few lines (eco_vt.tcl
  repeats eco.tcl's first 16). A shared
  procedure in common.tcl would change every stage's content stamp and
  rebuild the whole flow, so it waits for the next full rebuild. In
  cts.tcl, the feed for slow gates groups the gates with a copy of the
  13-line loop that the gate chains use; a shared procedure would rebuild
  the signed-off tree, so it waits too.
- The RTL comparison proves all but five compare points in runs/23, as in runs/22; the
  decoder's `frames_short` and four of its `park_op` bits rest on 20,000
  random cycles.
- The decoder's third seen flag without its reset survives the bench.
  `make mutant-proof` proves it equivalent to the design by a sequential
  equivalence check of the decoder alone (Yosys miter, ABC `dprove` and
  PDR, 1,451 s on the release 1.4 decoder, 445df1c):
  every output of the decoder is equal in every cycle for any inputs, from
  an all-zero start with the reset asserted in the first cycle and free
  afterwards. A power-up state with arbitrary contents is not covered, and
  the sign-off still counts the mutant as a survivor. The Verification
  section of the specification gives the scope and assumptions. PDR took
  1,376 s of its limit of 2,900 s; with the earlier limit of 1,400 s the
  same proof had ended undecided, on this decoder and on the one with the
  parked-command mend alone.
- The outline is 1.71:1 rather than 2:1, because six frame banks shorten the
  die while the bank column sets its height.
- A workload that dirties two rows per phase, a new row every 64 cycles,
  outruns the drain engine, whose two row slots carry one row every 64
  cycles. In `drain_pace_dirty` (part of the `workload` run) the fill rate
  settles at what the drains sustain: 529 fill beats per kcycle over 160
  rows at six banks, 481 in the last quarter after 475 in the third (574
  and 467 at eight banks), and the run fails if the last quarter falls
  under 90% of the third. The 40-row `workload_dirty` (outside the six-bank
  sign-off bench) gives 981 columns and 763 fill beats per kcycle in its
  measured cycles at six banks, and 1000 and 976 at eight. With one dirty
  row per phase the drains keep pace: `drain_pace` counts 1000 fill beats
  per kcycle over every cycle of 300 rows at both levels.
- The message model follows the release 1.3 drain engine, with two drains
  in flight, two row slots taken alternately and handed over chunk by
  chunk, and fill beats held per beat of the old row (`make model` on
  907ec32, 10,533,705 states in 172 s, every planted fault found). The
  start and pause leads of the slots (8 and 5 beats) are timing margins
  outside the model and are left to the bench.
- Two mutants of the release 1.3 RTL survived the bench on 84ea42c, and
  only directed runs in `pipeline_edges` catch them (`make ci` on
  6478b20). The reference model now accepts `NO_FRAME` for an `ACT` only
  while an older `PRE` to another bank may still wait behind a held column
  command to its own bank, as the interface note allows. With bit 2 of the
  decoder's open-bank count cleared after any bank from 3 to 31, the model
  itself fails the `ACT` that passes an unheld `PRE` in `act_behind_pre`,
  but no other run reaches that case, and without `act_behind_pre` the
  mutants after banks 7 to 10, 15 to 18 and 23 to 31 pass all twelve runs.
  The writeback sequencer's `drain_any` inverted as the enable of
  `go_waits` does not touch `NO_FRAME`. It holds a frame's fills for good
  when a drain starts in the cycle in which the drain before it takes its
  last beat, and only `drain_handover` brings that about. That run takes
  the range of spacings to sweep from the drains' writeback commands (63
  to 73 cycles at six banks and 63 to 74 at eight on 04e9a8c, where the
  drains meet at 68), so the range moves with the drains' timing. No
  retimed RTL has been tried. These figures come from scratch mutant
  benches.

## Releases

| release | commit | build | `signoff run --release` | what it changed |
|---|---|---|---|---|
| 1.0 | b1e5eac | runs/12 | SIGNOFF FAIL (26 checks pass; slack and clocks fail) | the first hand-off views and integration notes |
| 1.1 | 8074e83 | runs/15 | SIGNOFF PASS (29 checks pass) | setup, hold, clock-pin slew and the routing gate closed (runs/14); a timing model pair per corner with the sign-off derates and the earliest clock to output, compared with sign-off at every port; functional and physical netlists; the interface's limits behind held column commands; a bench run for design review finding C6 |
| 1.2 | ae3c206 | runs/18, clean checkout | SIGNOFF PASS (29 checks pass) | queued drains: a miss on a dirty closed frame is claimed at once, its drain queued in claim order and each fill beat held until that beat of the old row is drained, so the interface's drain-engine exception is gone. The reason: in release 1.1 a miss whose only closed frame was dirty waited until the drain engine was free, 71 cycles after its `ACT` when two dirty victims came on consecutive cycles and 126 with three, against the specification's limit of 6 (bench runs `dirty_victim_pair` and `dirty_victim_three` on the release 1.1 RTL, runs/16); the fill port pays instead (runs/16, Cost of the change). Also: a frame closed in the last two cycles can be claimed behind its precharge (4 cycles in place of 6); the review's findings Q1 to Q4; `mem_cmd_ready` gates only the load of the south command register; global route timed on its own parasitics; a threshold voltage ECO after the ECO route |
| 1.3 | fce4d5c | runs/22, clean checkout | SIGNOFF PASS (29 checks pass) | the decoder's ordering behind precharges, parked commands and refused activates (no `NO_FRAME` while a waiting `PRE` frees the frame); pipelined drains in two row slots, 1000 fill beats per kcycle with a dirty row every 64 cycles against 491; exact least recently used replacement; `scan_en` timed in `shift`; the drop limit shared 2.5% and 0.5% with each bump fed over its pad, met with M8 straps at twice their density (2.03%); route margins on M5 to M7 cut, so global route needs no iterations |
| 1.4 | 1d567e8 | runs/23, clean checkout | SIGNOFF PASS (29 checks pass, from f8c6c6d) | the decoder's parked commands: a column command waits for them in the table read stage, and an `ACT` at the skid head passes a ready parked `PRE` (`act_behind_parked` 6 cycles against 12); `HOLDS` counts a command behind a waiting `ACT` of its bank; the fill sequencer compares a claim with the two selected head entries, which closed the allocator-to-fill path that had stopped the first build of the parked-command mend at the routing gate (runs/22) |

A release is the commit that its build was made from. The commits after
8074e83 and before 9c6af8e add the equivalence proof of the surviving
mutant (outside `make signoff`), the queued-drain RTL and its bench runs,
protocol model and documents. Two earlier builds of release 1.2's RTL did
not sign off: runs/16 (9c6af8e) was routed past a closed gate and failed
hold, and runs/17 (2b09c7a) failed setup by 0.17 ps at SS on one endpoint
after the ECO route, with 27 checks passing. The commits from 2b09c7a to
ae3c206 change the south command register, the global and ECO routes, the
bench (`dirty_victim_rewrite` on every frame) and add the threshold voltage
ECO stage. The commits after ae3c206 add the eight-bank derivative and
carry the release 1.3 RTL, constraints, supply points and flow changes. Its
first build (runs/21) stopped in repair after global route. The commits
from fce4d5c to 1d567e8 change documents, run records, the protocol model
and the bench's reference model, and carry the release 1.4 RTL with its
bench runs. The commits after 1d567e8 add the bench run `holds_random`,
give the mutant proof a longer limit, correct the interface's bound on
outstanding prefetches and carry the run record and documents of runs/23;
none changes what the flow builds. The integration notes in doc/ are those
of runs/23 (release 1.4). The tags `release-1.0` to `release-1.4` mark five
commits in the checkout where they were made; the table is the record.

## Building

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` also
needs Debian's `rumur`, which it installs when missing.

| command | what it does |
|---|---|
| `make ci` | the test command, both levels side by side: for each, lock, design, bench, coverage and mutants checks, the early sign-off run and the floorplan checks; the released level through detailed placement with the port-mode check, the derivative through global placement |
| `make bench` | the bench runs alone; `LEVEL=ostuni_dmc_b8` for the eight-bank derivative |
| `make bench-misses` | the listed misses of the bench, which fail; `LEVEL=ostuni_dmc_b8` for the derivative |
| `make place` | synthesis, floorplan, scan swap, placement and the timing report |
| `make port-modes` | every loaded input port must start a setup and a hold path in one of the sign-off modes (in CI, with `make port-modes-fault`, which must fail on a `shift` mode that holds `scan_en`) |
| `make route-check` | the router's checker over the final database (half an hour) |
| `make eco-vt-fault` | the threshold voltage ECO on a cell sized up, which must fail |
| `make signoff` | the whole flow to GDS with an ECO round and the hand-off views in `build/views`, then the sign-off run and the project's own checks on the final database (hours, outside CI); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make model` | the Murphi protocol models and their planted faults (about 11 minutes, outside CI); `make model-check` and `make model-faults` run one part each |
| `make mutant-proof` | the equivalence proof of the surviving mutant (about 25 minutes, outside CI); `make mutant-proof-fault` shows that it fails on a mutant that the bench catches |
| `make synth-count` | cells by unit at 6, 7 and 8 frame banks; with `LEVEL=ostuni_dmc_b8`, of the derivative as built |

`LEVEL=ostuni_dmc_b8` takes any flow target to the eight-bank derivative, in
`build/ostuni_dmc_b8`, with its settings in flow/ostuni_dmc_b8.tcl and its
sign-off configuration in signoff/ostuni_dmc_b8.toml. Detailed routes, ECO
routes and the router's check take one lock, so no two run at once.
`build/` holds every generated file. `make` rebuilds each stage when the
contents of its inputs change.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file; the two tops share their ports and body (`dmc_slice_*.svh`) |
| `sim/` | behavioural models of the SRAM macros and the clock gate |
| `tb/`, `tests/cases/` | reference model, self-checking bench and directed cases |
| `model/` | Murphi models of the frame protocol and the column pipeline |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and protocol models |
| `runs/` | table and records of the runs |
