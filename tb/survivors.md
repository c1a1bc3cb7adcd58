# Surviving mutants of the top bench

The mutants check of `signoff run signoff/mee_top.toml --only lock,design,bench,mutants` draws its mutants in the slices' RTL, which the top bench simulates. On commit 627b685 it left two survivors:

```
note: survivor 11 (all): rtl/mee_gf_digit_multiplier.sv:36: u_slice0.u_tweak.g_multiplier[1].u_multiplier.steps_left[2] stuck at 0 in 'steps_left == COUNT_WIDTH'(1)', in the logic of u_slice0.u_tweak.g_multiplier[1].u_multiplier.last (Yosys's $eq, pin A, bit 2 of 3)
note: survivor 103 (control): rtl/mee_verify.sv:301: u_slice1.u_verify.result_valid_q inverted
```

## Survivor 103, the verify unit's result flag

When a checked direct line is not loaded into the `ret_` register in the cycle after its register file read, the verify unit keeps the compare result in `result_poison_q` and flags it with `result_valid_q`. The mutant inverts the flag for every reader, its own feedback included. While a line waits, the flag then alternates and the line is offered to the output register only in every other cycle. The result is still captured in time, so data and poison stay correct. What changes is timing and, if a held line is ready in the cycle in which the `ret_` register frees up, the held line is loaded ahead of the direct line. The Baroque-MEE interface (section Fabric return) returns direct lines ahead of held lines, with a held line's turn only after four direct lines in a row.

A direct line waits that long only behind a held turn or when the landing queue of its slice is full, which needs `fab_ready` low. The bench compares data and poison per id, which the mutant leaves intact. It times direct lines only while `fab_ready` has been high, where the extra cycle stays within the bound of six, and it never checked the order of direct and held lines of one slice.

The hold test now has a step for each slice, run twice:

1. A read whose memory data is held back waits in the hold buffer, and is then released, so that a held line ends any direct run.
2. A second checked read is held in the same way for its tag.
3. `fab_ready` of the port is held low, and two unchecked lines of the sibling slice fill the port's output queue.
4. Four checked reads of a warm tag line arrive as direct lines. Two fill the landing queue, one waits in the `ret_` register and the fourth waits in the verify unit.
5. The held read's memory data is returned, so its tag arrives while the port is stalled.
6. `fab_ready` rises after an even number of cycles in the first run and an odd number in the second, counted from the fourth line's transfer.

The four direct lines must leave before the held line. On the mutant, the second run of slice 1 fails:

```
BENCH FAIL 2420.0 ns: slice 1 returned lines 7 26 14 21 38 after the stall, expected the direct lines 7 26 14 38 before held line 21
```

The step adds about 2,000 cycles, and the hold run now takes 0.39 s instead of 0.22 s. The mutants check drew the same mutants with the bench of commit 250af3c:

| Run | all | control | Survivors |
|---|---|---|---|
| Before (627b685) | 29 of 30, 96.667% | 19 of 20, 95% | 11, 103 |
| After (250af3c) | 29 of 30, 96.667% | 20 of 20, 100% | 11 |

Mutant 103 is now caught by `test=hold`. Every bench entry passes, both in `tb/run.sh` and in the sign-off bench group (15 of 15 items).

## Survivor 11, the multiplier step counter

`mee_tweak` builds its multipliers with `DIGIT` = `TWEAK_DIGIT` = 32, so `STEPS` is 4 and `COUNT_WIDTH` is 3. `steps_left` is reset to 0, loaded with 3 on `start` and counts down until `busy` falls after the step in which it reads 1. Bit 2 is never set, so the mutant is equivalent and no stimulus can catch it. The check's own equivalence proof ran out of time on it, which leaves it a survivor.

`tests/formal/run_multiplier_steps.sh` (or `make formal`) stands in for that proof. It proves with SymbiYosys that `steps_left[2]` is 0 in every state reachable from reset for the multiplier at `DIGIT` = 32, with reset low in the first cycle and every other input free. The script fails unless that proof passes, and it also runs the same property at `DIGIT` = 16, where `STEPS` is 8, which must fail:

```
DIGIT=32: PASS in 1 s (PASS required)
DIGIT=16: FAIL in 1 s (FAIL required)
multiplier step proof: PASS
```

The `DIGIT` = 32 proof closes by k-induction at depth 4. The `DIGIT` = 16 run finds a counterexample at step 2 (reset, `start`, then `steps_left` = 7). With `sby` missing from the path, the script reports ERROR for both runs and fails.

## What was run

The following were run on this branch: `tb/run.sh` with `JOBS=3` (11 of 11 runs pass), the sign-off groups `lock`, `design`, `bench` and `mutants` before and after the change, `lock`, `design` and `bench` alone after it, and the proof script. Coverage, gate-level simulation, the unit tests under `tests/unit` and the slice-level bench were not run again. The new step changes the stimulus of the hold run, so the coverage and gate-level figures of earlier runs no longer describe it exactly.

## Survivors 90 and 96, the landing queue's direct entries

Since the held-line credit, each landing queue keeps direct lines in two entries and a held line in an entry of its own. On the RTL of commit 76e1167 (unchanged since), the top's check caught 30 of 30 in the whole draw, with 3 more proved equivalent (among them the multiplier's step counter, mutant 12 of this draw), and 18 of 20 in control (90%). Both survivors are in the landing queue:

```
note: survivor 90 (control): rtl/mee_return_landing.sv:108: g_spine[0].u_spine.g_landing[1].u_landing.push_direct stuck at 0 as the condition of 'entry_older <= !push_entry;', in the logic of g_spine[0].u_spine.g_landing[1].u_landing.entry_older
note: survivor 96 (control): rtl/mee_return_landing.sv:115: bit 0 of 'entry_poison[push_entry] <= ret_poison' stuck at 1 as the condition of 'entry_poison[push_entry] <= ret_poison', in the logic of g_spine[1].u_spine.g_landing[1].u_landing.entry_poison (Yosys's $bwmux, pin S, bit 0 of 2)
```

The survivor 90 of the earlier draw loaded the age flag in every cycle, and the step that caught it (held lines of slice 2 under back-pressure) relied on two held lines sharing the landing queue, which no longer happens. The top unit test of commit 412845b passes on both present mutants.

`entry_older` names the entry whose direct line landed first. The arbiter reads it only when both entries hold lines of equal urgency, as when both have reached the ceiling of 3 behind a stalled port. Mutant 90 never loads the flag, so a tie always goes to the same entry and the newer line can leave first. Data, poison and ids stay intact, and the interface (section Fabric return) lets lines of different ids leave in any order, so the bench has nothing to compare. The specification (return spine) asks for the older line.

Read from the source line, mutant 96 looks harmless, since bit 0 would only be written while entry 0 is empty. Yosys elaborates the indexed write as a `$bwmux` inside the `push_direct` condition, with its select decoded from `push_entry`. With select bit 0 stuck at 1, every direct line that lands also writes its poison into entry 0. When entry 0 holds a line and the new one lands in entry 1, the older line takes the new line's poison, so a line that failed its check can leave with `fab_poison` low, and a good line can leave poisoned. The mutant is not equivalent. The bench checks poison per id, so in its runs no direct line of slice 3 landed in entry 1 while entry 0 held one of the other poison. The top unit test did not look at `fab_poison` at all.

The top unit test (`tests/unit/run_top_unit.sh`) now records `fab_poison` and has a step that runs twice in each slice:

1. `fab_ready` of the port is held low, and the slice offers direct lines 20 to 23 (to 24 in the second run). Lines 20 and 21 fill the output queue, line 22 lands in entry 0 and line 23 in entry 1.
2. In the second run, `fab_ready` is high for one cycle. Line 22 leaves entry 0, and line 24 lands there, newer than line 23 in entry 1.
3. The test reads the landing queue and requires both entries full at urgency 3, with the older line in entry 0 in the first run and in entry 1 in the second.
4. `fab_ready` rises, and the lines must leave in the order offered, each with its own data and poison. Poison alternates from line to line, starting at 0 in the first run and at 1 in the second, so line 22 in entry 0 sees a line of the other poison land in entry 1 in both directions.

Each mutant was applied by hand to a copy of the repository at HEAD with the new test: `if (push_direct)` above `entry_older <= !push_entry;` became `if (1'b0)`, and `entry_poison[0] <= ret_poison;` was added after the indexed write, which gives bit 0 the mutant's next value. A hand edit acts in all four landing queues, and every slice fails, among them slice 1 on mutant 90 and slice 3 on mutant 96:

```
  slice 1, older line in entry 1: lines leave as '{'h14, 'h15, 'h16, 'h18, 'h17} with poison '{'h1, 'h0, 'h1, 'h1, 'h0}
  FAIL slice 1: line 23 in entry 1 leaves before line 24 of equal urgency
```

```
  FAIL slice 3: line 22 leaves with its own slice, poison and data
  slice 3, older line in entry 0: lines leave as '{'h14, 'h15, 'h16, 'h17} with poison '{'h0, 'h1, 'h1, 'h1}
```

On mutant 90 the first run passes, because the flag keeps Verilator's start value of 0 and entry 0 holds the older line. That run catches a flag stuck at 1 instead: a copy that loads 1 on every push fails both runs in every slice. The copy without a mutant passes. The step adds about 200 cycles. The sign-off's mutants check runs the bench alone, so both mutants stay survivors there.

Only the top unit test was run for this change, on the copies described. The sign-off groups, `tb/run.sh` and the other unit tests were not run again.

# Surviving mutants of the slice

The slice's own mutants check, `signoff run signoff/mee_slice.toml --only lock,design,bench,mutants`, runs the same bench with the mutants drawn in `mee_slice` and placed in all four slices. With the bench of 88fce4f (unchanged since 250af3c) it caught 17 of 20 control mutants and left these:

```
note: survivor 93 (control): rtl/mee_pending_writes.sv:161: 'search_index == 4'(entry)' stuck at 0, in the logic of u_tag_engine.u_pending_writes.entry_youngest
note: survivor 95 (control): rtl/mee_verify.sv:163: '!(line_valid_q & line_first_q & direct_capable & !held_turn)' stuck at 1, in the logic of u_verify.held_pick
note: survivor 98 (control): rtl/mee_verify.sv:285: u_verify.skid_next stuck at 0 in '!skid_next', in the logic of u_verify.cph_line_ready
```

Survivors 2 and 19 of the other draw were not looked at again.

## Survivor 93, the youngest write of a slot

The pending-write table gives each write the lowest free place. A write's entry records the youngest earlier entry of the same slot, and that earlier entry then stops being the youngest. The mutant drops this step for place 9 alone (the generated netlist compares `search_index` with 9), so a write in place 9 stays the youngest after a later write to its slot. A request that searches the slot then finds two entries and takes the higher place. When the later write sits below place 9, a read waits for the earlier write only and reads the slot before the later write has merged.

In every earlier test the table fills from empty in request order, so a later write to a slot always had the higher place and the search still found it. The interface (section Ordering on one slot) requires that a checked read see every checked write to its slot accepted before it, whatever the order of the write MACs.

The directed test now has a step in each slice:

1. Sixteen writes to the sixteen slots of two tag lines fill the table in request order, with their MACs held back.
2. The MACs of the first eight are released, so places 0 to 7 are freed.
3. Eight more writes to the slots of the second tag line, with a new KeyID and held MACs, take places 0 to 7, each below the earlier write to its slot.
4. For each of these slots in turn, a read with the new KeyID is accepted, the earlier write's MAC is released, and 60 cycles later the later write's.

The read must not leave before the later write's MAC has been released, and it must pass its check. On the mutant, slot 1 of the second line fails in every slice:

```
BENCH FAIL 5220.9 ns: fab_ line 0.36 poison 1, expected 0 (mode 0, slot 5a0186f27786eba0, KeyID 5a, MAC 0186f27786eba0, address 5000d889)
BENCH FAIL 5261.9 ns: slice 0 returned read 36 of address 5000d889 before the later write to its slot merged
```

The step adds about 1,400 cycles in each slice, and the directed run now takes 0.9 s instead of 0.8 s.

## Survivor 95, the held pick

In the first cycle of a direct line that is committed to the `ret_` register (`commit_now`), the verify unit raises `cph_line_ready` a cycle early and keeps any held line out of the register, because the committed line is loaded in the next cycle. The mutant removes the second part. A held line whose tag is on hand is then loaded in the same cycle as the direct line is committed. When the landing queue's ready falls in the next cycle, the direct line cannot be loaded, but `cph_line_ready` is already high, so the next line takes its place in the input register and the direct line is lost. With the port's ready steady, the held line only leaves a cycle ahead of the direct line.

This needs the `ret_` register to become free in the direct line's first cycle and to be full again in the next, with a held line waiting and fewer than four direct lines since the last held line. The earlier steps release a stalled port for good, which keeps the landing queue's ready high.

The hold test now has a step for each slice at six offsets, -3 to 2:

1. A held line ends any direct run, and a second read is held for its tag.
2. `fab_ready` of the port is held low, and two unchecked lines of the sibling slice fill the port's output queue.
3. Three unchecked lines of the slice fill its landing queue and its `ret_` register.
4. The held read's tag line is returned, so the held line waits with its tag.
5. Two checked reads of a warm tag line are queued with their lines held back. Their lines are released together, and `fab_ready` is high for one cycle at the chosen offset from the release.
6. Both lines must come out, with data and poison checked as always.

The interface requires one `fab_` line for each read, with `fab_ready` free to stay low for any number of cycles. On the mutant, offset -1 fails in every slice:

```
BENCH FAIL 4997.9 ns: slice 0 lost direct line 15, released with fab_ready high for one cycle at offset -1
```

The step adds about 7,000 cycles, and the hold run now takes 0.45 s instead of 0.3 s.

## Survivor 98, the late-tag queue in cph_line_ready

A late tag of a held line waits in the one-entry queue (`skid_`) while a new line reads the expected-tag register file. `cph_line_ready` falls for a cycle whenever the queue will hold a tag in the next cycle, so that no new line can read the port while the queue is full. The mutant removes that condition. Its only effect at the ports is that `cph_line_ready` is high one cycle earlier after some late tags, and the line taken then is handled like any other.

The queue loses a tag only when, in one cycle c, a late tag arrives, the queue is full and a new line reads the port. A line that reads the port in cycle c was taken in cycle c-1, so none was taken in c-2 and none read the port in c-1. The queue can then be full in c only if a late tag arrived in c-1 while it was already full. Two tags on `et_` in consecutive cycles are needed. The tag engine issues at most one lookup in each two-cycle frame, so `et_valid` is never high in two cycles in a row, and the condition has nothing to prevent in this slice. The interface leaves the cycles in which `cph_line_ready` is high open, so no check taken from the documents can tell the mutant from the design. The mutant is left as a survivor. Note that the verify unit needs the condition once `et_` carries a tag in each cycle, as the internal interface allows.

`tests/formal/run_expected_tag_spacing.sh` (also in `make formal`) proves the tag engine's part with SymbiYosys and ABC's PDR, with reset low in the first cycle, every other input free and the memories' outputs free. It checks that `et_valid` is never high two cycles after it was high (gap 1, which must pass) and two cycles later (gap 2, which must fail):

```
GAP=1: PASS in 20 s (PASS required)
GAP=2: FAIL in 90 s (FAIL required)
expected-tag spacing proof: PASS
```

With the lookup issue no longer held to the even cycle, gap 1 fails as well. A separate PDR run on the verify unit alone, with the mutation applied by hand, found a lost tag within nine cycles when `et_` was free and none when `et_` was held to one tag every other cycle. The real verify unit passed both.

## Figures

| Run | all | control | Survivors |
|---|---|---|---|
| Before (88fce4f) | 28 of 30, 93.333% | 17 of 20, 85% | 2, 19, 93, 95, 98 |
| After (4c66ab1) | 28 of 30, 93.333% | 19 of 20, 95% | 2, 19, 98 |

Mutant 93 is now caught by `test=directed` and mutant 95 by `test=hold`. The draw is the same in both runs. Many other mutants are now first caught by `test=fabric_reset` instead of `test=hold`, which has become longer. Mutants 7 and 106 now hang in that run and mutant 4 fails instead of hanging, which counts the same.

## What was run for the slice

The following were run on this branch: the sign-off groups `lock`, `design`, `bench` and `mutants` of the slice before and after the change (bench 14 of 14 items in both), `lock`, `design` and `bench` of both levels on the final bench (14 of 14 and 15 of 15 items), `tb/run.sh` with `JOBS=4` (11 of 11 runs pass) and the new proof script. Mutants 93 and 95 were also applied by hand to a copy of the RTL outside the repository, and each new step was seen to fail on it. The top's mutants check, coverage, gate-level simulation and the unit tests were not run again. The new steps change the stimulus of the directed and hold runs, so the coverage and gate-level figures of earlier runs no longer describe them exactly.
