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
