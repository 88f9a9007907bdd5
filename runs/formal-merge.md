# Merge bank read-modify-write proof

`make formal` on commit 197f034 runs `formal/merge_bank.sby` with SymbiYosys 0.68
and Yices. The wrapper `merge_bank_props` instantiates `rip_merge_bank` at a reduced
size (4 words of 8 bits, that is 2 pixels a word) and asserts that after any sequence of
updates each word holds the per-pixel maximum of everything written to it since its
last clear, including updates to one word in consecutive cycles through the forwarding
paths.

| Task | Mode | Depth | Result | Time |
|---|---|---|---|---|
| prove | k-induction | 10 | pass (base case and induction) | under 1 min |
| bmc | bounded | 20 | pass | 33 s |

```
SBY [merge_bank_prove] summary: engine_0 (smtbmc yices) returned pass for induction
SBY [merge_bank_prove] DONE (PASS, rc=0)
SBY [merge_bank_bmc] DONE (PASS, rc=0)
```

With forwarding from the update one stage ahead disabled in a copy, the proof failed at
step 6 on the read-data assertion, so the property does see a missed forward. An
earlier unbounded attempt with `abc pdr` had not finished after 15 minutes, which is why
k-induction with invariants on the memory is used.

Not covered: the full 512 x 128 bank, the crossbar and issue windows in front of the
banks, and frame rotation. The make target first failed because `sby -d` takes one task
only; it now uses `--prefix`.
