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

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

Other targets:

| target | what it does |
|---|---|
| `make units` | own unit tests of the tweak unit, tag engine, verify unit, slice and top |
| `make bench` | the top-level testbench at both levels through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the tag protocol (needs the Debian package `rumur`), outside CI |
| `make slice-place` | the slice from synthesis to placement, one database per stage under `build/mee_slice` |
| `make top-place` | the top from synthesis to placement on the placed slice's abstract |

Tools needed: the `signoff` command, which is the project's sign-off, and
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog and Python 3.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, synchronizers and clock gates behind wrappers |
| `sim/macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/unit/` | own unit tests; `tests/cases/` holds the project's own test inputs |
| `model/` | Python reference of the GF(2^128) arithmetic, tag mapping and tag protocol |
| `murphi/` | Murphi models of the tag protocol |
| `flow/` | constraints by mode and the flow stages of each level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table and run records |
