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

![Routed slice, run slice-final-6](runs/images/slice-final-6.png)

![Routed top, run top-final-4](runs/images/top-final-4.png)

The routed slice (run `slice-final-6`, signed off in `signoff-slice-10`): the tag data, tag and key memories
along the north-west edge, the hold buffers and expected-tag register file in
the north-east, and the logic in the south half above the 2,231 memory-side
and cipher pins, with the verify unit's line register held in a band above
its cipher pins. Below it, the routed top (run `top-final-4`, its GDS with
the slices' GDS inside): four R0 slices in a row under the strip of the top's
own logic. The slice picture comes from `make -C flow/mee_slice routed-image`,
the top's from `flow/common/layout_image.py` on `build/mee_top/final.gds`
(the `image` target now draws this from the GDS: its earlier script read the DEF
without the LEFs that it was handed, and drew only the die frame).

## Targets and results

The slice is signed off: `signoff-slice-10` reads SIGNOFF PASS on
`slice-final-6` (`runs/signoff-slice-10.rst`), the routed slice after a
buffering stage for its last slew misses, a full detailed route and
threshold-voltage swaps (`runs/slice-eco-6.rst`). The same netlist built
again whole from the committed files (`slice-final-7`, `runs/slice-final-7.rst`)
passes 27 groups of `signoff-slice-11` but fails routing and DRC on one M4
spacing short to VDD, listed in `signoff/pending`. The top is not signed off.
Every top layout figure below, unless it names `top-grt-7`, is of the top
before the AHB-Lite slave's `hresetn` mend (commit cfce606) and the top's
`scan_en` and `hresetn` budgets (commits f96f6d5 and 177e10b). With them the
top has been built to its detailed route (`top-route-7`, 0 markers,
`runs/top-grt-7.rst`), not yet repaired on its extraction or signed off. Its
last full sign-off, `signoff-top-7` on `top-final-4`
(`runs/signoff-top-7.rst`), reads SIGNOFF OPEN: 25 groups pass (DRC, LVS,
routing, gatesim, crossings and levels among them) and every miss is listed
in `signoff/pending`, in four groups: slack (setup -58.6 ps at SS over 27
endpoints, hold met at every corner), electrical (18 slew pins at SS, now
counting the slices' input pins), clocks (port skew 85.2 ps against 44.6 ps
at SS) and IR drop (a tool limitation, with the own check `top_ir`
standing in). `top-final-4` is `top-final-3` after a repair stage that
added slew and hold buffers on the extracted routes and routed the top
again whole (`runs/top-eco-route-1.rst`); on `top-final-3` the same
command read SIGNOFF FAIL (`signoff-top-5`).
Timing figures rest on the SRAMs' typical-only views, so they are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 892 ps, 27 ps setup uncertainty | slice met, +5.7 ps at SS (data memory 2's read data into data memory 0's write data), after 574 threshold-voltage swaps on the rerouted slice (-62.9 ps before them) | `signoff-slice-10` |
| Hold, FF | 8 ps uncertainty | slice met, +5.0 ps at FF in both modes | `signoff-slice-10` |
| Core clock at the top | 892 ps | `top-final-4`: setup -58.6 ps at SS (27 endpoints, TNS -0.77 ns, the input port `fab_ready[0]` into the spine), met at TT and FF; hold met at SS, TT and FF (+3.9 ps at FF); flat timing with `slice-final-6` reads -112.4 ps setup at SS (3,145 endpoints) and -15.7 ps hold at FF (1,858, input ports into slices 0 and 1). `top-final-3`: -117.0 ps at SS, hold -46.5 ps at FF; flat -271.9 ps and -46.5 ps | `signoff-top-6`, `signoff-top-5`, flat timing on `top-final-4` |
| Requests per slice | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Lines verified per slice, tags cached | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Return latency, tag on hand | at most 6 cycles | missed, 7 in the worst case (the next direct line of a slice after a held line leaves while both slices of its port receive lines at full rate); bench runs measure 5 at worst (4 in every other run) | bench, all runs; interface, Fabric return |
| Slice utilization and aspect | 48%, 3:2 | 48.77% routed (47.34% placed) in a 265.68 x 177.12 um core (3:2) | own check `slice_outline` on `slice-final-6`, `slice-place-6` |
| SLVT share | at most 25% of cells | slice 3.07% of 90,701 cells, top 9.81% of 61,619 | own check on `slice-final-6`, `top-final-4` |
| Spares | 3% of cell area, spread evenly | slice 3.14%, 232 groups; top 3.04%, 144 groups, `hclk` spares by the `hclk` flops; both routed | own checks on `slice-final-6`, `top-final-4` |
| Channels between slices | at most 12 um | 6.48 um, every slice pin on a top track | own check on `top-final-4`, floorplan check |
| Routing | M1 to M6 in the slice, every third M6 track free, M1 to M7 at the top | slice routed with no marker (routed again whole in its buffering stage, `slice-route-5`), the stacked SRAMs 0.192 um apart; top routed on M2 to M7 with 0 markers (`top-route-5`, 5,585 s on 14 threads), after a first route stopped on 21 Rect Only markers on the double-width trunk | `signoff-slice-10`, `signoff-top-3`, `top-route-5` |
| Slice size | 25,000 cells planned | 90,688 placed cells | own check on `slice-final-4` |
| Top size, own logic | 12,000 cells planned | 35,936 cells synthesized | `top-place-7` |
| `TWEAK_DIGIT` | 32 (24 to 64 accepted) | 32 | |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff-slice-10`, `signoff-top-3` |
| Power | | slice 81.01 mW at TT in the workload; top 358.1 mW with each slice at 80.99 mW | `signoff-slice-10`, `signoff-top-3` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20 with two new bench steps (17 of 20 in `signoff-slice-10`), the survivor harmless at the ports (`tb/survivors.md`); top 30 of 30 and 20 of 20 in the draw on the RTL of cfce606 (29 of 30 and 20 of 20 in the draw before it, its survivor proved unreachable by the multiplier step proof, `tb/survivors.md`) | `signoff-slice-10`, `signoff run --only mutants` on the bench of 4c66ab1 (slice), CI's `top_function` on 2302f15 (top) |
| Metal-only respin | signed off, equivalent to the patched RTL, XOR-clean below V1, both GDS, ECO scripts, spares used and left per slice | not delivered: no RTL patch, ECO script, sign-off configuration or GDS; the base's spares are placed and routed (row Spares), one `STATUS` bit is reserved for it, and `scripts/check_eco_nets.tcl` checks that the nets the two changes would reuse exist in the routed databases | `signoff/pending` |
| Static IR drop | 2% slice, 1% top | slice 1.357% VDD and 1.122% VSS (`signoff-slice-10`); top read by sign-off as 7.32% VDD and 11.83% VSS on `top-final-1` and 4.19% and 5.92% on `top-final-2` (`signoff run --only ir` and `signoff-top-3`), and 4.19% and 5.92% again on `top-final-3` (`signoff-top-5`), with each slice loaded at one point per supply stripe (a tool limitation); the own stand-in check `top_ir`, with each slice loaded along its stripes, reads 0.419% VDD and 0.347% VSS on `top-final-4` with the M7 straps at 4.32 um (1.358% and 1.082% on `top-final-1` at 8.64 um) | `signoff-slice-6`, `signoff-top-5`, `top_ir` on `top-final-4` |

The figures come from the RTL of commit 2aea0e3 (frozen; the later change to
the tag engine's checks keeps the synthesized logic) and the flow of
the commits named in each record (the routed slice `slice-final-6`: global
routing ab5ae72, buffering, swap and final stages 7e58a4c, sign-off
`signoff-slice-10` run at 7e58a4c; the routed top `top-final-2`: 3a48ecc, on
`slice-final-4`'s views, sign-off `signoff-top-3` run at 1a10bf0; the
rebuilt top `top-final-3`: 510d5f2 and d820c81 (ECO stage), placement to global routing on `slice-final-5`'s views, the later stages on `slice-final-6`'s; `signoff-top-4` at that commit, `signoff-top-5` at a579b12; the repaired top `top-final-4`: its repair stage 854bf07, its views c093517, sign-off `signoff-top-6`, flat timing and the own checks on it at c093517 with `top_ir` reading SLVT from the commit after it, the full sign-off `signoff-top-7` at 627b685; the rebuilt slice `slice-final-7` from the files of 335dc41, which its flow shares with 177e10b, and `signoff-slice-11` at 177e10b; `top-grt-7` on the RTL of cfce606, its placement with the constraints of f96f6d5, its tree and global routing with those of 177e10b; the top's mutants figure from CI's function run at 2302f15).
The runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 2aea0e3. After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. Since
then two changes. The tag engine's invariant checks arm only after a reset
has acted (commits 37860fe and 0da1348, from the top's gatesim in
`signoff-top-2` and the lint of the slice smoke test), which touches no logic
that synthesis keeps. The AHB-Lite slave's address-phase register is cleared
by the `hresetn` pin rather than the synchronized reset, so that an access
sampled on the first two `hclk` edges after the release is held with wait
states and carried out instead of ending OKAY without effect, and
`ahb_hreadyout` is high during the reset (commit cfce606, from the failing
first step of `test=fabric_reset`, which puts the slave behind an
interconnect). It changes only the top's netlist. The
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
a bad input; the slice signed off (SIGNOFF PASS in `signoff-slice-10` on
`slice-final-6`); a full sign-off run at the top on its routed files
(`signoff-top-3`), with every miss listed; and
the own scripts on the final files (the scan shift through every chain
passes at both levels; flat timing has figures at both corners and modes).

Open:

- The top is not signed off, and `make signoff` has not yet run end to end
  from a clean checkout. Its critical path, from the measured stages, is
  about ten hours: the slice from synthesis to its views about 2 h 45 min on
  8 threads (`slice-final-7.rst`, two full detailed routes of about 50 min
  each), the top from synthesis to global routing about 55 min on 4 and 5
  threads and its detailed route 72 min on 8 (`top-grt-7.rst`), a repair stage that routes the top again whole (2 h 48
  min on 7 threads beside a sign-off run, `top-eco-route-1.rst`), and the
  top's sign-off, 3 h 46 min on 8 cores (`signoff-top-2`); the slice's
  sign-off (38 min on 6 cores, `signoff-slice-11`) runs beside the top. That
  is more than a working session, so it has to become shorter (the top's
  sign-off DRC and the routes are most of it) before it can run whole.
- The top with the AHB-Lite slave's `hresetn` mend and the `scan_en` and
  `hresetn` budgets is routed in detail with 0 markers (`top-route-7`, 72
  min on 8 threads). On its extraction the repair stage, run up to its
  route (`top-eco-route-4`), left setup -70.1 ps at SS, hold +10.0 ps at FF,
  no slew pin and the port registers within 30.5 ps of the mean (44.6 ps
  allowed), all on estimates; its route, the swaps and the sign-off were not
  run. At global routing (`top-grt-7`) it read setup
  -101.7 ps at SS (`cph_line_valid[1]` into slice 1) and hold -29.8 ps at
  FF (slice 0 into the spine) on the routes' estimates, no overflow. In
  shift the slices' `scan_en` pins meet their 2 ns bound by 196.8 ps at SS
  and the scan flops' enable hold is +7.0 ps at FF there, on estimates. No
  sign-off figure of these paths exists yet, and the fabric-reset mend has
  no gate-level or layout sign-off at the top. Its earlier stages ran on the
  slice's clock-tree views.
- The rebuilt slice `slice-final-7` fails sign-off's routing and DRC checks
  on one M4 wire of `u_tag_engine/net10224` 24 nm or less from a VDD shape
  (`signoff-slice-11`), which the router's own check passed. Every other
  group passes with `signoff-slice-10`'s figures. A stage that reroutes
  the nets that sign-off marks is not written; an incremental reroute of a
  few nets failed twice on this slice before (`slice-eco-5.rst`).
- Slice (`signoff-slice-10`, `runs/signoff-slice-10.rst`, on
  `slice-final-6`): signed off. The margins are thin: setup +5.7 ps at SS,
  hold +5.0 ps at FF (flat timing on the earlier pair read hold inside a
  block a few picoseconds worse than the block alone), and the worst slew
  pin 0.3195 ns against 0.32. The own checks on `slice-final-6` pass:
  outline (48.77%, 3:2), SLVT share (3.07%), spares (3.14% in 232 groups),
  the scan shift through its 4 chains and the four-state reset check.
- Top (`signoff-top-7`, `runs/signoff-top-7.rst`, the full run on
  `top-final-4`, SIGNOFF OPEN): `top-final-4` is `top-final-3`'s routes
  repaired on their extraction (117 slew buffers, 1,821 hold buffers) and
  routed again whole with 0 markers, then swapped. Setup -58.6 ps at SS
  over 27 endpoints (-0.77 ns; the input port `fab_ready[0]` into the
  spine's `read_pointer` registers, whose leaf runs about 104 ps ahead of
  the budget's reference); hold met at every corner and mode; 18 pins over
  the slew limit at SS, 10 of them slice key pins (now checked: the slice
  views carry a 320 ps limit on their data inputs), the rest repair
  buffers on the same nets and five leaf clock buffers. Port skew 85.2 ps
  at SS, 71.3 at TT and 63.0 at FF against 44.6 (183 port registers at SS,
  the spine lanes' entry registers behind split leaf groups). DRC, LVS,
  routing and the other groups pass. A second repair stage
  (`runs/top-eco-route-2.rst`) gives the resizer wire estimates for the
  nets it makes (the first left them wireless, so 45 slew pins came back
  after its route); its runs so far stopped on two faults of the stage,
  both fixed, and a third was stopped in its detailed route to land.
  Flat timing on `top-final-4` with `slice-final-6` reads setup -112.4 ps
  at SS over 3,145 endpoints (-87.3 ns; 3,112 of them paths from the top
  into the slices, from the input ports `cph_line_valid`, `rd_valid` and
  `cph_wmac_valid`, the slices' reset stages and the key loader; the worst
  slice flop is clocked 91 ps earlier than the view's insertion puts it)
  and hold -15.7 ps at FF over 1,858 (input ports into slices 0 and
  1), so the views still hide most of the boundary's misses. One cause is
  measured: the views' setup and hold figures are scalars written for
  ideal edges, so a slice pin reached at 300 ps of slew is timed up to
  57 ps optimistic for setup, and the clock pin's real edge moves the
  slice's insertion and hold figures by 3.6 ps at FF and 10.1 ps at SS
  (`runs/slice-views-slew.rst`). Views written with the data inputs'
  transition as `-max` and the clock pin's own transition fix that, but
  they feed the top from placement on, so they wait for its next rebuild. The IR drop
  that sign-off reads (4.19% and 5.92% on `top-final-2` and `top-final-3`,
  7.32% and 11.83% on `top-final-1`, 4.19% and 5.92% again on `top-final-4`
  in `signoff-top-7`) loads each slice at
  one point per supply stripe; the own stand-in check `top_ir`, which loads
  each slice along its stripes, passes at 0.419% on VDD and 0.347% on VSS
  on `top-final-4` (each slice at `signoff-slice-10`'s power, the top's
  cells by name from `signoff-top-5`'s power run). Flat timing on the
  earlier pair (`top-final-1` with `slice-final-2`) read setup -583.2 ps at
  SS. The scan shift through the top's 19 chains (278 to 3,720 flops)
  and the top's other own checks pass on `top-final-4`.
- The return latency bound of six cycles is missed. A held line that leaves
  while both slices of its port receive lines at full rate makes the next
  direct line of its slice take seven cycles, an open fault of this revision
  (interface, Fabric return). The bench runs measure five at worst. The miss
  is listed in `signoff/pending`.
- Two drawn mutants survive at the slice level: a bit of the fetch-order
  counter that only a 16th fetch in flight reaches, and the link that makes a
  fill wait for its way's writeback, which the base issue order never needs.
  One control mutant survives too, the verify unit's skid flag stuck at 0
  in `cph_line_ready` (survivor 98 of `signoff run signoff/mee_slice.toml
  --only mutants`, 19 of 20 caught against a bar of 14 on the bench of
  4c66ab1). It changes only the cycle in which a line is taken, because the
  flag guards against expected tags in two cycles in a row, and a second
  proof shows that the tag engine never sends them. Survivors 93 and 95 of the same draw, the pending writes'
  youngest-entry compare and the verify unit's held-line pick, are now
  caught by steps of the directed and hold tests (`tb/survivors.md`).
  At the top the draw on the RTL of cfce606 leaves no survivor (30 of 30,
  20 of 20). The draw before it left one: bit 2 of the tweak multiplier's step counter
  stuck at 0, which no stimulus reaches at a 32-bit digit. The sign-off's
  own equivalence proof of it runs out of time, so the project's proof
  (`make formal`, `tests/formal/`) stands in: it proves the bit stays 0 at
  a 32-bit digit and fails, as it must, at a 16-bit digit. The other top
  survivor of earlier runs, the verify unit's result flag inverted, is now
  caught by a step of the hold test that stalls the fabric port
  (`tb/survivors.md`).
- The metal-only respin is not delivered. Neither of its two changes (tag-line
  fetches ahead of queued writebacks while fewer than 8 hold-buffer lines are
  free, and a sticky write-one-to-clear `STATUS` bit for a tag line returned
  flagged uncorrectable) has an RTL patch, an ECO script on the routed base,
  a sign-off configuration or a GDS, and no count of the spares it would use
  exists. What exists is the base's spares (3.14% of the slice's cell area in
  232 groups, 3.04% of the top's in 144), the reserved `STATUS` bit and
  `scripts/check_eco_nets.tcl`, which checks that the nets that the two
  changes would reuse exist in the routed databases. Whether the spares can
  carry the two changes has not been shown. The row `respin` of
  `signoff/pending` says the same.
- The slice is 2.3 times its planned size (specification, Size).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the locked-limits comparison, the model self-tests, the unit tests,
the two proofs of `make formal`,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
slice flow through legal placement with its checks (utilization is judged on
the legal placement, and the timer's logs fail on a constraint that matches
nothing or on any unconstrained endpoint, one or many), `signoff run --early`
at both levels, and the top's input timing check (`scripts/check_port_timing.sh`:
every input but the clocks and `test_mode` timed in some mode, `scan_en` with
an arrival once a repair stage frees it, and the slices' `scan_en` pins timed
in shift), which must also fail on `tests/cases/port_timing`.

| Target | What it does |
|---|---|
| `make units` | own unit tests of the tweak unit, tag engine, verify unit, slice and top |
| `make formal` | the proof that the tweak multiplier's step counter never sets bit 2 at a 32-bit digit, and its failing run at a 16-bit digit; the proof that the tag engine never sends expected tags in two cycles in a row, and its failing run at two cycles apart |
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
