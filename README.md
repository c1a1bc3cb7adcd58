# Baroque-MEE

Baroque-MEE is the memory-encryption tweak and integrity-tag unit of one
server memory controller of two DDR5-6400 channels. For every request it forms
the four 16-byte block masks that the cipher partition needs (key times tweak
in GF(2^128), digit-serial), keeps each line's 56-bit MAC and writer KeyID in a
tag line of the same subchannel through a 2-way tag cache with a 16-entry miss
tracker, checks the MAC of every read line and returns the line to the fabric,
poisoned when the check fails. It is built in ASAP7 at 1.12 GHz as four
hardened slices `mee_slice`, one per subchannel, under the top `mee_top`, with
37 SRAM macros.

![Routed slice, run slice-final-4](runs/images/slice-route-4.png)

![Routed top, run top-final-2](runs/images/top-route-5.png)

The routed slice (run `slice-final-4`): the tag data, tag and key memories
along the north-west edge, the hold buffers and expected-tag register file in
the north-east, and the logic in the south half above the 2,231 memory-side
and cipher pins, with the verify unit's line register held in a band above
its cipher pins. Below it, the routed top (run `top-final-2`, its GDS with
the slices' GDS inside): four R0 slices in a row under the strip of the top's
own logic. The slice picture comes from `make -C flow/mee_slice routed-image`,
the top's from `flow/common/layout_image.py` on `build/mee_top/final.gds`
(the top's `image` target drew an empty frame from its DEF, not yet traced).

## Targets and results

The first full pass is under way and nothing is signed off. The slice,
rebuilt with its stacked macros apart and its repair limits, has had its full
sign-off (`signoff-slice-6`, `runs/signoff-slice-5.rst`): SIGNOFF OPEN,
slack and electrical miss, the other 26 groups pass, routing among them. The top has had
its first full sign-off (`signoff-top-2`, `runs/signoff-top-2.rst`): SIGNOFF
FAIL with 21 groups passing (drc and routing among them) and slack,
electrical, LVS, clocks, IR drop and levels missing, each listed in
`signoff/pending`; its gatesim and crossings misses are fixed and pass in runs
of their own. Timing figures rest on the SRAMs' typical-only views, so they
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 892 ps, 27 ps setup uncertainty | slice WNS -52.0 ps, 73 endpoints, -0.848 ns (the tag compare's select into the `decide_*` registers, then the data SRAMs' read data through the merge into write data) | `signoff-slice-6` |
| Hold, FF | 8 ps uncertainty | slice -6.5 ps in both modes (6 tag data SRAM write-data pins) | `signoff-slice-6` |
| Core clock at the top | 892 ps | top WNS -340.3 ps at SS (2,588 endpoints, -172.7 ns), hold -96.3 ps at SS and -93.3 ps at FF, on the routed slice's views; flat across the hierarchy -583.2 ps setup at SS, -164.7 ps at FF, hold -114.7 ps; the top rebuilt on `slice-final-4`'s views reads -260.7 ps at SS and hold -52.9 ps at FF in its final stage's extraction, not yet signed off | `signoff-top-2`, flat timing on `top-final-1`, `top-final-2` |
| Requests per slice | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Lines verified per slice, tags cached | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Return latency, tag on hand | at most 6 cycles | 5 (4 in every other run) | bench, all runs |
| Slice utilization and aspect | 48%, 3:2 | 48.77% routed (47.34% placed) in a 265.68 x 177.12 um core (3:2) | own check `slice_outline` on `slice-final-4`, `slice-place-6` |
| SLVT share | at most 25% of cells | slice 2.73% of 90,688 cells, top 0.00% of 57,064 | own check on `slice-final-4`, `top-final-2` |
| Spares | 3% of cell area, spread evenly | slice 3.14%, 232 groups; top 3.18%, 144 groups, `hclk` spares by the `hclk` flops; both routed | own checks on `slice-final-4`, `top-final-2` |
| Channels between slices | at most 12 um | 6.48 um, every slice pin on a top track | own check on `top-final-2`, floorplan check |
| Routing | M1 to M6 in the slice, every third M6 track free, M1 to M7 at the top | slice routed with no marker, the stacked SRAMs 0.192 um apart; top routed on M2 to M7 with 0 markers (`top-route-5`, 5,585 s on 14 threads), after a first route stopped on 21 Rect Only markers on the double-width trunk | `signoff-slice-6`, `top-route-2`, `top-route-5` |
| Slice size | 25,000 cells planned | 90,688 placed cells | own check on `slice-final-4` |
| Top size, own logic | 12,000 cells planned | 35,936 cells synthesized | `top-place-7` |
| `TWEAK_DIGIT` | 32 (24 to 64 accepted) | 32 | |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff-slice-6`, `signoff run --only coverage` |
| Power | | slice 80.99 mW at TT in the workload; top 352.4 mW with each slice at 80.83 mW | `signoff-slice-6`, `signoff-top-2` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 28 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| Static IR drop | 2% slice, 1% top | slice 1.357% (`signoff-slice-6`); top read by sign-off as 7.32% VDD and 11.83% VSS on `top-final-1` and 4.19% and 5.92% on `top-final-2` (`signoff run --only ir`), with each slice loaded at one point per supply stripe (a tool limitation); the own stand-in check `top_ir`, with each slice loaded along its stripes, reads 0.418% VDD and 0.351% VSS with the M7 straps at 4.32 um (1.358% and 1.082% on `top-final-1` at 8.64 um) | `signoff-slice-6`, `signoff-top-2`, `top_ir` on `top-final-2` |

The figures come from the RTL of commit 2aea0e3 (frozen; the later change to
the tag engine's checks keeps the synthesized logic) and the flow of
the commits named in each record (the routed slice `slice-final-4`: global
routing 821589f, detailed routing and final stage ab5ae72; the routed top
`top-final-1` and its sign-off: on the earlier slice `slice-final-2`; the
routed top `top-final-2`: 3a48ecc, on `slice-final-4`).
The runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 2aea0e3. After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. Since
then one change: the tag engine's invariant checks arm only after a reset has
acted (commits 37860fe and 0da1348, from the top's gatesim in
`signoff-top-2` and the lint of the slice smoke test); it touches no logic
that synthesis keeps. The
first routed slice (`slice-route-1`) took 22,978 um2 of cells and macros
(10,730 um2 of them macros), 50.04% of its 262.44 by 174.96 um core. The
outline is now 265.68 by 177.12 um (3:2, the nearest one whose north edge
lies on the M4 track grid), which puts the legal placement at 47.17%
(`slice-place-3`) and the globally routed slice at 48.61% (`slice-grt-3`),
both inside 48 +- 1%. The routed slice grew 1.4 points after placement in
`slice-route-1`, so the outline is sized to hold both.

## Status

Closed: the specification, interface and design review; the Python reference
of the GF(2^128) arithmetic and the tag protocol; two Murphi models of the tag
protocol; the full RTL of both levels, now frozen; the self-checking top-level
testbench (all 11 runs pass at both levels, with 100% line and branch
coverage); the constraints of both modes; the slice flow from synthesis to
GDS and views, with a designed clock tree; the top flow from synthesis to
GDS, routed without markers; the project's own checks, each shown failing on
a bad input; a full sign-off run at each level on the routed files
(`signoff-slice-6`, `signoff-top-2`), with every miss listed, and
the own scripts on the final files (the scan shift through every chain
passes at both levels; flat timing has figures at both corners and modes).

Open:

- No level is signed off, and `make signoff` has not yet run end to end from
  a clean checkout. Its critical path, from the measured stages, is about
  nine hours: the slice from synthesis to its views about 2 h 40 min of
  stage time (6 threads to the tree, 12 for global and detailed routing,
  `slice-route-3.rst` and `slice-route-4.rst`), the top from its floorplan
  to GDS on those views 2 h 36 min (`top-route-5.rst`: tree 35 min on 6
  threads, detailed route 1 h 33 min on 14), and the top's sign-off 3 h 46
  min on 8 cores (`signoff-top-2`); the slice's sign-off (41 min on 8 cores,
  `signoff-slice-6`) runs beside the top. That is more than a working
  session, so it has to become shorter (the top's sign-off DRC and the
  routes are most of it) before it can run whole.
- Slice (`signoff-slice-6`, `runs/signoff-slice-5.rst`, on `slice-final-4`):
  setup -52.0 ps at SS over 73 endpoints (-0.848 ns), hold -6.5 ps at FF in
  both modes over 6 endpoints (`return_data` into the tag data SRAMs' write
  data, which need 50 ps of hold), and 6 pins over the slew limit in the
  verify unit by at most 45.2 ps. Routing has no marker left. The worst
  classes are the tag compare's select from `compare_tline` into the
  `decide_*` registers (26 endpoints, worst -52.0 ps: a `BUFx3` on 32 loads,
  and the capture flop clocked 43 ps before the launch flop) and the data
  SRAMs' read data through the merge into another data SRAM's write data (38
  endpoints, worst -31.7 ps). This build (`runs/slice-route-4.rst`) keeps
  stacked macros 0.192 um apart, which removed the 2 M4 markers that every
  earlier route left (a fakeram's lowest M4 pin lies 0.048 um above its
  edge), caps repair at 32 loads and 160 um wires, which took the merge
  select class of `signoff-slice-4` (265 endpoints, -89.5 ps) out of the
  misses, and frees and budgets `scan_en` in global routing's repairs,
  which took the shift-mode hold misses on spare flops (-33.9 ps) and the
  338 scan-enable slew pins of the scratch build `slice-grt-9` away. The
  ECO stage stays out of the chain (`runs/slice-eco-1.rst`: no repair on one
  route's extraction survived the next route). The own checks on
  `slice-final-4` pass: outline (48.77%, 3:2), SLVT share (2.73%), spares
  (3.14% in 232 groups), the scan shift through its 4 chains and the
  four-state reset check, and the bench return latency from
  `signoff-slice-6`'s runs (worst 5 cycles).
- Top (`signoff-top-2`, `runs/signoff-top-2.rst`): setup -340.3 ps at SS
  (2,588 endpoints), output setup -44.5 ps, hold -96.3 ps and output hold
  -59.0 ps; 407 pins over the slew limit and 8,940 south ports with no
  buffer (R13); LVS finds each slice's four spare outputs joined; port skew
  93.9 ps against 44.6 and 377 clock pins over 60 ps of slew at TT. The flow
  now answers each of these, LVS with the rebuilt slice's tie cells: a
  south buffer strip of 12 rows under the slices with a buffer on every port,
  wires cut at 100 um, the trunk balanced to the routed slice's insertion,
  and a register tree of smaller leaves whose early leaves get delay
  buffers (the middle 98% of the flops at SS within 72 ps, against 104 ps
  before). The top is now rebuilt on the views of `slice-final-4`
  (`runs/top-route-5.rst`, flow of commit 3a48ecc): after the tree the
  port registers more than 30 ps from the mean move to leaves near it (48
  moved, none left over 44.6 ps on placement estimates), and after the
  tree's repair setup reads -109.0 ps at SS. The detailed route reached no
  marker in 5,585 s on 14 threads, and `top-final-2` has its GDS with the
  slices' GDS inside; its extracted setup is -260.7 ps at SS (the spine's
  `read_pointer` select trees into the lane registers, which no stage after
  the tree repairs) and hold -52.9 ps at FF. On the global routes the
  register tree runs 35 to 53 ps late against the slices that the tree
  stage balanced it to on its M5 clock-wire estimate. No sign-off has run
  on `top-final-2` yet; the top's rows in `signoff/pending` are still
  `signoff-top-2`'s on `top-final-1`. The IR drop that sign-off reads (7.32% and
  11.83%) loads each slice at one point per supply stripe; a second run with
  the same signoff gave 7.32% again, and the group alone on `top-final-2` reads 4.19% and 5.92%, worst again at a slice's centre. The own stand-in check `top_ir`, which
  loads each slice along its stripes, read 1.358% on VDD and 1.082% on VSS
  on `top-final-1` (M7 straps at 8.64 um); on `top-final-2`, with the straps
  at 4.32 um, it passes at 0.418% on VDD and 0.351% on VSS (348.8 mW loaded: each slice at `signoff-slice-6`'s 80.99 mW, and the top's cells by name from `signoff-top-2`'s power run, which finds 36,488 of them; the top's own share is about 25 mW of it). Flat timing of `top-final-1`: setup -583.2 ps at SS and
  -164.7 ps at FF, hold -114.7 ps at SS and -104.2 ps at FF, in both modes.
  The scan shift through the top's 19 chains passes on `top-final-1`'s
  netlists and has not been run to its end on `top-final-2`'s; the top's
  other own checks pass on `top-final-2`.
- The return latency bound of six cycles holds in every bench run (worst 5),
  but reasoning finds a rarer case that needs seven. It is listed in
  `signoff/pending`.
- Two drawn mutants survive at the slice level: a bit of the fetch-order
  counter that only a 16th fetch in flight reaches, and the link that makes a
  fill wait for its way's writeback, which the base issue order never needs.
- The slice is 2.3 times its planned size (specification, Size).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the locked-limits comparison, the model self-tests, the unit tests,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
slice flow through legal placement with its checks (utilization is judged on
the legal placement) and `signoff run --early` at both levels.

| Target | What it does |
|---|---|
| `make units` | own unit tests of the tweak unit, tag engine, verify unit, slice and top |
| `make bench` | the top-level testbench at both levels through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the tag protocol (Debian package `rumur`), outside CI |
| `make slice-place` | the slice from synthesis to placement, one database per stage under `build/mee_slice` |
| `make slice` | the slice to GDS, with its LEF and Liberty views for the top |
| `make top-place` | the top from synthesis to placement on the slice's views |
| `make top` | the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the own checks (`scripts/own/run_all.sh`) and flat timing (`scripts/flat_timing/run.sh`); 14 threads (`SIGNOFF_THREADS`) |
| `make early` | `signoff run --early` on both placed levels |

Tools needed: the `signoff` command, which is the project's sign-off and the
only judge of it, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module (`PYTHON_EXE`) and Python 3.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and synchronizers behind wrappers |
| `sim/macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/unit/` | own unit tests; `tests/cases/` holds the project's own test inputs |
| `model/` | Python reference of the GF(2^128) arithmetic, tag mapping and tag protocol |
| `murphi/` | Murphi models of the tag protocol |
| `flow/` | constraints by mode and the flow stages of each level |
| `designs/`, `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and run records |
