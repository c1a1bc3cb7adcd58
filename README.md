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

![Placed slice, run slice-place-2](runs/images/slice-place-2.png)

![Placed top, run top-place-7](runs/images/top-place-7.png)

The placed slice (run `slice-place-2`): the tag data, tag and key memories
along the north-west edge, the hold buffers and expected-tag register file in
the north-east, and the logic in the south half above the 2,230 memory-side
and cipher pins. Below it, the placed top (run `top-place-7`): four R0 slices
in a row under the strip of the top's own logic, with the policy table in the
middle. The pictures come from `make -C flow/mee_slice image` and
`make -f flow/mee_top/Makefile image`.

## Targets and results

This is a trial implementation through placement. Nothing is signed off yet:
the clock trees, routing, parasitic extraction and the full sign-off run have
not been done, so every timing figure is an estimate from placement with ideal
clocks and the SRAMs' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 892 ps, 27 ps setup uncertainty | slice WNS -2.8 ps placed (target for this stage: -45 ps) | `slice-place-2` |
| Core clock at the top | 892 ps | top WNS -20.2 ps placed (target for this stage: -45 ps) | `top-place-7` |
| Requests per slice | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Lines verified per slice, tags cached | one every 2 cycles | 2.00 cycles | bench `test=workload` |
| Return latency, tag on hand | at most 6 cycles | 5 (4 in every other run) | bench, all runs |
| Slice utilization and aspect | 48%, 3:2 | 48.66%, 262.44 x 174.96 um core | `slice-place-2` |
| SLVT share | at most 25% of cells | 0.4% in the slice | `slice-place-2` |
| Spares | 3% of cell area, spread evenly | 3%, 165 groups on a grid, 330 spare flops in the chains | `slice-place-2` |
| Channels between slices | at most 12 um | 6.264 um, every slice pin on a top track | `top-place-7` |
| Slice size | 25,000 cells planned | 76,645 cells synthesized | `slice-synth-1` |
| Top size, own logic | 12,000 cells planned | 35,936 cells synthesized | `top-place-7` |
| `TWEAK_DIGIT` | 32 (24 to 64 accepted) | 32 | |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 28 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | `signoff run --only mutants` |
| Static IR drop | 2% slice, 1% top | not run | |
| Hold, routing, DRC, LVS | clean | not run | |

The slice figures come from runs on the slice RTL of commit b44991b, which has
not changed since, and the top figures from the RTL of commit eacda89. The
runs are recorded in `runs/`.

## Status

Closed in this trial: the specification, interface and design review; the
Python reference of the GF(2^128) arithmetic and the tag protocol; two Murphi
models of the tag protocol, whose six counterexamples are rules of the
specification and directed unit tests; the full RTL of both levels; the
self-checking top-level testbench (all 11 runs pass at both levels); the
constraints of both modes; the slice flow through placement with spares and
scan; the top placed on the slice's views.

Open:

- The slice is 2.3 times its planned size. The specification gives the cause
  (the tag engine's port registers, the pending-write table and the tracker's
  compares), and the size is corrected there rather than cut.
- The return latency bound of six cycles holds in every bench run (worst 5),
  but reasoning finds a rarer case that needs seven: a direct line behind a held
  line in its slice, whose landing queue at the top then also waits for the
  sibling slice's direct line and a held turn. It is listed in
  `signoff/pending`.
- Clock trees, hold repair, routing, extraction, IR drop, DRC, LVS, the full
  sign-off run and the project's own scripts of the next stage (flat timing,
  scan shift simulation, four-state simulation, SLVT and spare counts on the
  final layout) are not done.
- Two drawn mutants survive at the slice level: a bit of the fetch-order
  counter that only a 16th fetch in flight reaches (the waiting queue limits
  fetches to eight), and the link that makes a fill wait for its way's
  writeback, which the base issue order (writebacks first) never needs.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the locked-limits comparison, the model self-tests, the unit tests,
`signoff run --only lock,design,bench,mutants` at both levels, the slice flow
through global placement with its checks and `signoff run --early` at both
levels. It took 30 minutes on this machine's 15 cores in a clean clone.

| Target | What it does |
|---|---|
| `make units` | own unit tests of the tweak unit, tag engine, verify unit, slice and top |
| `make bench` | the top-level testbench at both levels through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the tag protocol (Debian package `rumur`), outside CI |
| `make slice-place` | the slice from synthesis to placement, one database per stage under `build/mee_slice` |
| `make top-place` | the top from synthesis to placement on the slice's views |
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
