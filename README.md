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

![Routed slice, run slice-final-9](runs/images/slice-final-9.png)

![Routed top, run top-final-6](runs/images/top-final-6.png)

The routed slice (run `slice-final-9`, with the RTL in the tree): the tag
data, tag and key memories along the north-west edge, the hold buffers and
expected-tag register file in the north-east, and the logic in the south
half above the 2,231 memory-side and cipher pins, with the verify unit's
line register held in a band above its cipher pins. Below it, the last
finished top (run `top-final-6`, its GDS with the slices' GDS inside, of an
older RTL): four R0 slices in a row under the strip of the top's own logic.
The slice picture comes from `make -C flow/mee_slice routed-image`, the
top's from the `image` target (`flow/common/layout_image.py` on
`build/mee_top/final.gds`).

## Targets and results

Neither level of the RTL in the tree is signed off.

The RTL in the tree adds the held-line credit (commit 6c468db, row "Return
latency"), which gives the slice the input `ret_held_credit`. The slice with
it, `slice-final-9` (`runs/slice-final-9.rst`), built whole from the
committed files, passes every sign-off group but slack in
`signoff-slice-14`: setup misses by 27.0 ps at SS on 8 endpoints, all from
the input `ret_ready` into the verify unit's output-register loads, whose
logic cone the credit deepened. Its routed utilization, 49.31%, is also over
the 48 +- 1% target (own check `slice_outline`). An ECO stage that gives
those flops later clocks passed its own timing checks but its route ended
with 51 markers (`runs/slice-eco-fix-1.rst`), so it is not part of the
flow. The last signed-off slice is `slice-final-8` (`signoff-slice-12`,
SIGNOFF PASS), of the RTL before the credit. Its final stage's power-via
mend at one rail crossing (`flow/mee_slice/power_via_mends.tcl`) belongs to
its routes alone. It stays in the tree, out of the flow, and runs in the
final stage at commit bd99f41.

The top with the RTL in the tree has been laid out from synthesis to its
detailed route (`top-grt-9` and `top-route-8`, `runs/top-grt-9.rst`), on the
views of `slice-final-9`: no overflow at global routing and 0 violations
after the detailed route. Its repair stage (`top-eco-route-6`) repaired
hold and slew on the extracted routes with the routed slice's views (setup
-84.3 ps at SS, hold +2.7 ps at FF, no pin over the slew limit, on the
flow's own timing) and was stopped in its second full detailed route, to
give the slice's ECO fix stage the memory. Its swap, ECO fix and final
stages, its GDS and its sign-off have not run.

The last finished top layout is `top-final-6` (`runs/top-final-6.rst`),
built from the RTL of commit cfce606 with the flow files of 61366ee: the
AHB-Lite slave's `hresetn` mend and the top's `scan_en` and `hresetn`
budgets, routed in detail, repaired on its extraction and routed again whole
(`top-eco-route-5`), swapped to SLVT on its setup paths (`top-eco-5`), and
given a port buffer on `scan_en` and two faster clock buffers
(`top-eco-fix-1`), on the views of `slice-final-8`. It lacks the spine's
arbiter of 7c127cd and the credit of 6c468db. Its full sign-off
`signoff-top-9` ran to its end and recorded its figures, but its report was
lost before the `ir` and `routing` groups and the verdict line were read. Of
the groups read, every one passes (DRC, LVS, gatesim, crossings, mutants and
the clock checks among them) except slack (setup -66.1 ps at SS over 20
endpoints, from the input ports `cph_line_valid` and `rd_valid` into the
slices' pins; hold met at every corner in both modes) and electrical (6
pins over the slew limit at the ends of long wires in the rowless channels
between the slices and along the die edge). Every miss is listed in
`signoff/pending`, with the top's IR drop as a tool limitation and the own
check `top_ir` standing in. Timing figures rest on the SRAMs' typical-only
views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 892 ps, 27 ps setup uncertainty | slice missed: -27.0 ps at SS on `slice-final-9` (8 endpoints, -63.9 ps in all, from the input `ret_ready` into the verify unit's output-register loads); `slice-final-8`, before the held-line credit, met it at +5.7 ps | `signoff-slice-14`, `signoff-slice-12` |
| Hold, FF | 8 ps uncertainty | slice met, +0.2 ps at FF in both modes on `slice-final-9` (+4.5 ps on `slice-final-8`) | `signoff-slice-14` |
| Core clock at the top | 892 ps | `top-final-6`, before the spine's arbiter: setup -66.1 ps at SS (20 endpoints, TNS -0.87 ns, the input ports `cph_line_valid` and `rd_valid` into the slices' pins); hold met at every corner in both modes, worst +4.0 ps; in shift, the `scan_en` paths are timed and met (`signoff-top-8` on `top-final-5` read +59.1 and +120.8 ps of setup at TT and FF). Flat timing with `slice-final-8` (four slice copies, extracted) reads setup -56.5 ps at SS (2,475 endpoints, nearly all from the top into the slices) and hold -19.6 ps at FF (1,591, input ports into slices 0 and 1) and -22.0 ps at SS (3 paths from `fab_ready[0]`) | `signoff-top-9`, flat timing on `top-final-6` |
| Requests per slice | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Lines verified per slice, tags cached | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Return latency, tag on hand | at most 6 cycles | 6 cycles at worst, with held lines of both slices of a port released while both slices receive lines at full rate (bench step `held_burst`, 434 cases, and the return path stress test, `make stress`, 12 seeds of 500,000 cycles with about 285,000 direct lines a seed); no bound is proven | bench, `make stress` |
| Slice utilization and aspect | 48%, 3:2 | missed: 49.31% routed on `slice-final-9` in a 265.68 x 177.12 um core (3:2), against 48.74% on `slice-final-8` | own check `slice_outline` on `slice-final-9` |
| SLVT share | at most 25% of cells | slice 2.90% of 92,635 cells; top 10.13% of 58,734 on `top-final-6` | own checks on `slice-final-9`, `top-final-6` |
| Spares | 3% of cell area, spread evenly | slice 3.09%, 233 groups; top 3.11%, 144 groups, `hclk` spares by the `hclk` flops on `top-final-6`; both routed | own checks on `slice-final-9`, `top-final-6` |
| Channels between slices | at most 12 um | 6.48 um, every slice pin on a top track | own check on `top-final-6`, floorplan check |
| Routing | M1 to M6 in the slice, every third M6 track free, M1 to M7 at the top | slice routed with no marker, the stacked SRAMs 0.192 um apart, DRC passing without a mend; top routed on M2 to M7 with 0 markers on `top-final-6` (`top-eco-route-5` routes it again whole after the repair, `top-eco-fix-1` routes the port buffer's two nets) | `signoff-slice-14`, `signoff-top-8`, `signoff-top-9` (DRC) |
| Slice size | 25,000 cells planned, corrected to 77,000 (specification, Sizes) | 76,926 cells synthesized, 92,635 placed | `signoff-slice-14` |
| Top size, own logic | 12,000 cells planned, corrected to 36,000 | 37,447 cells synthesized, before the spine's arbiter | `signoff-top-9` |
| `TWEAK_DIGIT` | 32 (24 to 64 accepted) | 32 | |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 100% of lines and 99.82% of branches (the landing queue's urgency ceiling is never reached in the bench) | `signoff-slice-14`; the top's function groups on the RTL of 6c468db (`runs/return-credit.rst`) |
| Power | | slice 81.32 mW at TT in the workload; top 359.5 mW on `top-final-6`, before the spine's arbiter and the credit | `signoff-slice-14`, `signoff-top-9` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20; top 30 of 30 (3 more proved equivalent) and 18 of 20; the survivors are described under Status (`tb/survivors.md`) | `signoff-slice-14`; the top's function groups on the RTL of 6c468db (`runs/return-credit.rst`) |
| Metal-only respin | signed off, equivalent to the patched RTL, XOR-clean below V1, both GDS, ECO scripts, spares used and left per slice | not delivered: no RTL patch, ECO script, sign-off configuration or GDS; the base's spares are placed and routed (row Spares), one `STATUS` bit is reserved for it, and `scripts/check_eco_nets.tcl` checks that the nets the two changes would reuse exist in the routed databases | `signoff/pending` |
| Static IR drop | 2% slice, 1% top | slice 1.357% VDD and 1.122% VSS on `slice-final-9`; top read by sign-off as 4.19% VDD and 5.92% VSS, with each slice loaded at one point per supply stripe (a tool limitation, the same figure on every top layout from `top-final-2` to `top-final-5`; not read in `signoff-top-9`); the own stand-in check `top_ir`, with each slice loaded along its stripes, reads 0.418% VDD and 0.357% VSS on `top-final-6` | `signoff-slice-14`, `signoff-top-8`, `top_ir` on `top-final-6` |

The figures come from these builds. The slice `slice-final-9`, from the RTL
of commit 6c468db with the flow files of 6c468db and the final stage of
e47f011, signed off in `signoff-slice-14` at e47f011, its own checks run
there too. The top `top-final-6`, from the RTL of cfce606, placed to its
detailed route from the files of 177e10b (`runs/top-grt-7.rst`), its
repair, swap and final stages run at b2c426c (`runs/top-final-5.rst`), its
port-buffer and clock-buffer stage and final stage at 61366ee, and
`signoff-top-9`, the own checks and flat timing on it at 61366ee, with
`slice-final-8`. The top with the RTL of 6c468db, `top-grt-9` and its later
stages, at 6c468db and e47f011 on the views of `slice-final-9`. The return
latency, bench, coverage and mutant figures of the top come from the RTL of
6c468db (`runs/return-credit.rst`). The runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 2aea0e3. After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. Since
then four changes. The tag engine's invariant checks arm only after a reset
has acted (commits 37860fe and 0da1348, from the top's gatesim in
`signoff-top-2` and the lint of the slice smoke test), which touches no logic
that synthesis keeps. The AHB-Lite slave's address-phase register is cleared
by the `hresetn` pin rather than the synchronized reset, so that an access
sampled on the first two `hclk` edges after the release is held with wait
states and carried out instead of ending OKAY without effect, and
`ahb_hreadyout` is high during the reset (commit cfce606, from the failing
first step of `test=fabric_reset`, which puts the slave behind an
interconnect). It changes only the top's netlist. The return spine's landing
queues offered both entries to an arbiter that grants direct lines by the
cycles they have lost (commit 7c127cd, from the failing case of
`test=held_pair`, in which a direct line behind held lines of both slices of
its port reached `fab_valid` eight cycles after its transfer). Its rule for
held lines was then replaced: a slice puts a held line on `ret_` only with
a credit from the spine, and the spine grants a held line only in a cycle in
which no direct line of its port has landed (commit 6c468db, from the
failing cases of `test=held_burst`, in which a direct line reached
`fab_valid` seven cycles after its transfer while held lines of both slices
of its port were released at full rate). This change adds a slice port, so
the slice was laid out and signed off again (`slice-final-9`).

The first routed slice (`slice-route-1`) took 22,978 um2 of cells and macros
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
testbench (all its runs pass at both levels, with 100% line coverage at
both and 100% and 99.82% branch coverage at the slice and the top); the
return latency of direct lines, six cycles at worst in every test; the
constraints of both modes, with every input of the top timed
in some mode (`scan_en` in shift, with the slices' `scan_en` pins held to
their 2 ns budget from the top side); the slice flow from synthesis to GDS
and views, with a designed clock tree; the top flow from synthesis to GDS,
routed without markers; the project's own checks, each shown failing on a
bad input; full sign-off runs of both levels on their routed files
(`signoff-slice-14`, `signoff-top-8`, `signoff-top-9`), with every miss
listed; and the own scripts on the final files of both levels.

Open:

- The slice with the RTL in the tree is not signed off. `slice-final-9`
  misses setup by 27.0 ps at SS on 8 endpoints (-63.9 ps in all), every
  one from the input `ret_ready` into the verify unit's output-register
  loads (`hold_count`, `check_fail`, `ret_data`, `id_held`), and its
  routed utilization is 49.31% against 48 +- 1%. Synthesis brings
  `ret_ready` in near the start of the held pick's cone, which the credit
  deepened, and every cell on the path is SLVT already. Later clocks on
  those flops (`make -C flow/mee_slice eco_fix`) passed on estimates but
  routed with 51 markers. The mend is in the RTL, with `ret_ready` at the
  load's last gate, and needs the slice built again. Hold at FF is +0.2
  ps. Listed as `mee_slice:slack` and `slice_outline` in
  `signoff/pending`.
- The top is not signed off. The RTL in the tree is laid out to its
  detailed route (`top-route-8`), and its repair stage was stopped in its
  own detailed route (`top-eco-route-6`). The last finished layout,
  `top-final-6`, lacks the spine's arbiter and the credit. Its
  full sign-off `signoff-top-9` (`runs/top-final-6.rst`) was read up to its
  `ir` and `routing` groups and its verdict line, which were lost with its
  report. Its misses, each listed in `signoff/pending`:
  - Slack: setup -66.1 ps at SS over 20 endpoints (-0.87 ns), the input
    ports `cph_line_valid[0]` to `[3]` and `rd_valid[0]` through one port
    buffer into the slices' pins. On the worst, the 400 ps input delay
    counts from the top registers' clock arrival (710.3 ps at SS), while
    slice 0's `clk` pin is reached at 348.5 ps and its view asks 148.2 ps
    of setup at `cph_line_valid`, which leaves -45.0 ps before the 21.2 ps
    of port buffer and wire. This is 7.5 ps worse than the -58.6 ps of
    `top-final-4` (`signoff-top-7`). Hold is met at every corner in both
    modes.
  - Electrical: 6 pins over the 0.32 ns slew limit (worst 0.5196 ns at
    SS), each the input of a long-wire buffer fed over up to 187 um of M2
    and M3 in the rowless 6.48 um channels between the slices or along the
    die edge, where no buffer can be placed on the way. The route stage
    would have to put those nets on M5 and above, which no stage does yet.
  - IR drop: a tool limitation (row `mee_top:ir`), not read in
    `signoff-top-9`; the own check `top_ir` stands in.
- `make signoff` has not run end to end from a clean checkout. Its critical
  path, from the measured stages, is about eight hours: the
  slice from synthesis to its views about 2 h 20 min on 8 threads
  (`runs/slice-final-9.rst`), the top from synthesis to global routing
  about 55 min and its detailed route 72 min on 8 threads
  (`runs/top-grt-7.rst`), its repair stage with a second full detailed
  route 75 min on 8 (`top-eco-route-5`), the swaps, the port-buffer stage
  (32 min on 10 threads) and the final stage about 45 min, and the top's
  sign-off 2 h 35 min on 11 to 12 cores (`signoff-top-8`, `signoff-top-9`);
  the slice's sign-off (37 min on 6 cores, `signoff-slice-12`) runs beside
  the top. That is more than a working session, so it has to become
  shorter before it can run whole.
- Flat timing (the four slice copies and the top with extracted parasitics,
  `scripts/flat_timing/run.sh`) on `top-final-6` and `slice-final-8` reads
  setup -56.5 ps at SS over 2,475 endpoints (-42.6 ns), nearly all from
  the top into the slices (from the input ports `cph_line_valid` and
  `rd_valid`, the key loader, the spine and the reset tree) and 224 into
  the output `fab_data`; hold -19.6 ps at FF over 1,591 (the input ports
  `rd_data` and `cph_line_data` into slices 1 and 0) and -22.0 ps at SS on
  three paths from the input `fab_ready[0]` into the spine, where
  sign-off, timing the same registers, reads +4.9 ps. Both holds are
  within 0.7 ps of `top-final-5`'s and worse than the +9.9 ps at SS and
  -15.7 ps at FF of `top-final-4`. So the views still hide most of the
  boundary's misses. One cause is measured: the views' setup and hold
  figures are scalars
  written for ideal edges, so a slice pin reached at 300 ps of slew is timed
  up to 57 ps optimistic for setup, and the clock pin's real edge moves the
  slice's insertion and hold figures by 3.6 ps at FF and 10.1 ps at SS
  (`runs/slice-views-slew.rst`). Views written with the data inputs'
  transition and the clock pin's own transition fix that, but they feed the
  top from placement on, so they wait for its next rebuild. Listed as
  `flat_timing` in `signoff/pending`.
- The slice's hold margin is thin: +0.2 ps at FF (`signoff-slice-14`),
  where flat timing has read block hold 4 to 6 ps worse than the block
  alone.
- Held lines have no bound. A held line leaves the port only in a cycle
  in which no direct line of its port has landed, so it waits for as long
  as both slices of its port receive lines at full rate: in the top unit
  test's full-rate step, and in a trial with one held line under two
  full-rate streams, it left only when the traffic stopped. The interface
  states this, and the design review lists it as open (S4). The six-cycle
  bound of direct lines rests on the tests named in row "Return latency",
  not on a proof.
- Two drawn mutants survive at the slice level: a bit of the fetch-order
  counter that only a 16th fetch in flight reaches, and the link that makes a
  fill wait for its way's writeback, which the base issue order never needs.
  One control mutant survives too, the verify unit's skid flag stuck at 0
  in `cph_line_ready`. It changes only the cycle in which a line is taken,
  because the flag guards against expected tags in two cycles in a row, and
  the project's proof (`make formal`) shows that the tag engine never sends
  them (`tb/survivors.md`). At the top two control mutants survive, both
  in the landing queue's direct entries: the age flag never loaded, so two
  direct lines of one slice of equal urgency can leave newest first, an
  order that the interface leaves free, and a stuck write enable that gives
  a waiting line the poison of a newer line of its slice, a pairing that
  the bench's runs never produce. The top unit test catches both. The
  tweak multiplier's step counter, an earlier survivor, is now proved
  equivalent by the sign-off itself.
- The metal-only respin is not delivered. Neither of its two changes (tag-line
  fetches ahead of queued writebacks while fewer than 8 hold-buffer lines are
  free, and a sticky write-one-to-clear `STATUS` bit for a tag line returned
  flagged uncorrectable) has an RTL patch, an ECO script on the routed base,
  a sign-off configuration or a GDS, and no count of the spares it would use
  exists. What exists is the base's spares (row Spares), the reserved
  `STATUS` bit and `scripts/check_eco_nets.tcl`, which checks that the nets
  that the two changes would reuse exist in the routed databases. Whether
  the spares can carry the two changes has not been shown. The row `respin`
  of `signoff/pending` says the same.
- The planned sizes, 25,000 cells for a slice and 12,000 for the top's own
  logic, were corrected to the measured 77,000 and 36,000 (specification,
  Sizes).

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
| `make stress` | the return path stress test, two verify units and a spine at full rate with held lines in both slices, outside CI; it fails when a direct line takes more than six cycles or a line is never returned |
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
| `tests/unit/`, `tests/stress/` | own unit tests and the return path stress test; `tests/cases/` holds the project's own test inputs |
| `model/` | Python reference of the GF(2^128) arithmetic, tag mapping and tag protocol |
| `murphi/` | Murphi models of the tag protocol |
| `flow/` | constraints by mode and the flow stages of each level |
| `designs/`, `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and run records |
