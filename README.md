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

![Routed slice, run slice-route-1](runs/images/slice-route-1.png)

![Placed top, run top-place-7](runs/images/top-place-7.png)

The routed slice (run `slice-route-1`): the tag data, tag and key memories
along the north-west edge, the hold buffers and expected-tag register file in
the north-east, and the logic in the south half above the 2,230 memory-side
and cipher pins. Below it, the placed top (run `top-place-7`): four R0 slices
in a row under the strip of the top's own logic, with the policy table in the
middle. The pictures come from `make -C flow/mee_slice routed-image` and
`make -f flow/mee_top/Makefile place-image`.

## Targets and results

The first full pass is under way. The slice is routed, filled and streamed to
GDS, and its full sign-off run is recorded in `runs/signoff.rst`. The top's
figures below still come from placement. Nothing is signed off. Timing
figures rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 892 ps, 27 ps setup uncertainty | slice WNS -149.6 ps, 125 endpoints, -1.709 ns (tag data SRAM write data) | `signoff-slice-1` |
| Hold, FF | 8 ps uncertainty | slice -1.2 ps in `func` (key SRAM write data), -32.8 ps in `shift` (`scan_en`) | `signoff-slice-1` |
| Core clock at the top | 892 ps | top WNS -20.2 ps placed, ideal clocks | `top-place-7` |
| Requests per slice | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Lines verified per slice, tags cached | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Return latency, tag on hand | at most 6 cycles | 5 (4 in every other run) | bench, all runs |
| Slice utilization and aspect | 48%, 3:2 | 50.04% routed in a 262.44 x 174.96 um core (3:2) | `slice-route-1` |
| SLVT share | at most 25% of cells | 1.8% in the slice | `slice-route-1` |
| Spares | 3% of cell area, spread evenly | slice 2.35% placed, 165 groups; top none yet | own check `spares_slice`, `spares_top` |
| Channels between slices | at most 12 um | 6.264 um, every slice pin on a top track | `top-place-7` |
| Routing | M1 to M6 in the slice, every third M6 track free | no overflow; 2 M4 spacing violations at SRAM pin edges; no M6 wire on a reserved track | `slice-route-1` |
| Slice size | 25,000 cells planned | 76,645 synthesized, 95,491 routed with macros and taps | `slice-synth-1`, `slice-route-1` |
| Top size, own logic | 12,000 cells planned | 35,936 cells synthesized | `top-place-7` |
| `TWEAK_DIGIT` | 32 (24 to 64 accepted) | 32 | |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 28 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| Static IR drop | 2% slice, 1% top | slice 4.25% VSS, 2.67% VDD | `signoff-slice-1` |

The slice figures come from the RTL of commit 2aea0e3 and the flow of the
commits after it; the top's placement figures from the RTL of commit eacda89.
The runs are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 2aea0e3. After it, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit. The
routed slice takes 22,978 um2 of cells and macros (10,730 um2 of them macros)
at 50.04% of its 262.44 by 174.96 um core. At 48% in a 3:2 rectangle that
area gives an outline of about 268.0 by 178.7 um, and the nearest legal one
is 268.92 by 179.28 um (47.7%).

## Status

Closed: the specification, interface and design review; the Python reference
of the GF(2^128) arithmetic and the tag protocol; two Murphi models of the tag
protocol; the full RTL of both levels, now frozen; the self-checking top-level
testbench (all 11 runs pass at both levels, with 100% line and branch
coverage); the constraints of both modes; the slice flow from synthesis to
GDS and views, with a designed clock tree; the project's own checks, each
shown failing on a bad input.

Open:

- Slice setup: the tag data SRAMs' write-data paths miss by up to 150 ps on
  extracted parasitics. Global routing detours these nets around the SRAMs'
  pin edges, and setup repair stalls on them (`runs/slice-route.rst`).
- Slice hold: one key SRAM write-data pin misses by 1.2 ps at FF, and
  `scan_en` misses by up to 33 ps in shift, because the flow repairs hold with
  `scan_en` held at 0 and gives it no port buffer.
- Slice slew: 258 pins over 0.32 ns at SS after extraction.
- Slice IR drop: 4.25% on VSS and 2.67% on VDD against the slice's 2%, at the
  expected-tag register file by the east edge.
- Slice structure, equivalence and RTL checks: the tie net left with the name
  `scan_out[0]` makes `spare_out` differ (fixed in the final stage, not yet
  rerun), and the RTL check pairs no registers of two-dimensional arrays.
- Slice routing: two M4 spacing violations beside SRAM pins, for an ECO.
- The slice's spares are 2.35% of its cell area after placement, because the
  spare stage sizes them from the synthesized area. The top has no spares
  yet; its flow has the stage but has not run it.
- The top's clock tree, routing and GDS, and its sign-off, are not finished
  in this pass. `make signoff` has not yet run end to end from a clean
  checkout.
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
slice flow through global placement with its checks and `signoff run --early`
at both levels.

| Target | What it does |
|---|---|
| `make units` | own unit tests of the tweak unit, tag engine, verify unit, slice and top |
| `make bench` | the top-level testbench at both levels through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the tag protocol (Debian package `rumur`), outside CI |
| `make slice-place` | the slice from synthesis to placement, one database per stage under `build/mee_slice` |
| `make slice` | the slice to GDS, with its LEF and Liberty views for the top |
| `make top-place` | the top from synthesis to placement on the slice's views |
| `make top` | the top to GDS |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the own checks (`scripts/own/run_all.sh`) and flat timing (`scripts/flat_timing/run.sh`) |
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
