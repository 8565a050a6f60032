# Protocol models, spare inserter

The pipeline model was brought to the session cache document as committed
in 034ee12. Evictions and the host open now put their further rows into S3
from a spare inserter, S0 lets one such operation through at a time, a
location request that would need the victim redo decides without a victim,
and an invalid way is free only while its busy flag is clear. The message
model is unchanged. `make model-clean model` was run from an empty
`build/model` with rumur v2025.02.02-1, verifiers compiled with
`cc -O2 -mcx16 ... -lpthread`, two threads for the models and one for the
variants. It ended with `model: PASS`.

    model cache_messages: exit 0, 89 s wall, 2355230 states, 10720429 rules fired in 89s.
    model cache_pipeline: exit 0, 24 s wall, 902868 states, 1595641 rules fired in 24s.

| Model | States | Rules fired | Seconds | Result |
|---|---|---|---|---|
| cache_messages | 2,355,230 | 10,720,429 | 89 | no error, 9 of 9 cover points hit, liveness proved |
| cache_pipeline | 902,868 | 1,595,641 | 24 | no error, 16 of 16 cover points hit |

## What changed in the pipeline model

| Pipeline model | Restructured (b81462e) | Spare inserter (034ee12) |
|---|---|---|
| Requesters | 11 | 15 (adds a record of G, two records of other sets, an eviction in another set) |
| Start states | 2 | 5 (three new ones with other sets' traffic, reduced to radio 1) |
| Priority | open above the radios | host open last, after the eviction slot |
| Evictions, open | second row by the main inserter, S0 to S2 held | second row by the spare inserter in a free cycle |
| Victim redo | location request and open hold one cycle | open holds, location request fires without a victim |
| Invalid way | tag cleared by the eviction, always free | old tag kept, free only when not busy |
| S0 | lock only | lock, and one eviction or open between pick and its last insertion |
| States, seconds | 266,628, 5 | 902,868, 24 |

A first version put the two records of other sets and the eviction in
another set into both earlier start states. It did not finish within 600 s
(over 19 million states and 3 million in the queue), so the other sets'
traffic went into three start states of its own, with radio 0 and the BA
read left out there. Without that traffic the new rules could not fail: a
spare row waited at most two cycles, which the lock of the first row's S3
to S5 already covered, and no two evictions or opens of different handles
were ever in flight together. With the S0 rule or the spare lock switched
off, that model reached exactly the state count of the design.

The first complete run of the design missed one cover point, "victim
redone after an S2 write of the set", which asked for a redo that changes
the victim. With the busy flag applying to invalid ways, the way that the
S2 write of the cycle before changed is always busy for the open behind it,
so the redo never changes the result in a model without protection counts.
The cache document says the same of the random traffic. The cover point now
counts every redo of an open.

`OPEN_BUSY` false was run by hand as before (one thread). It passed with
904,307 states in 50 s.

## Variants that must fail

| Variant | States | Rules fired | Seconds | Error |
|---|---|---|---|---|
| cache_messages, SERVE_STOPS_MERGES off | 85,964 | 363,862 | 2 | invariant "one copy takes updates" |
| cache_messages, REWRITE_ON_MERGE off | 132,490 | 577,719 | 3 | invariant "owner equals the window" |
| cache_messages, ONE_REWRITE off | 403,017 | 1,719,993 | 10 | invariant "one rewrite per entry" |
| cache_messages, CMD_DEPTH 1 | 501,137 | 2,160,897 | 13 | deadlock |
| cache_pipeline, HANDLE_LOCK off | 2,227 | 3,414 | 0 | stale header read |
| cache_pipeline, ONE_RECORD_PER_HANDLE off | 790,096 | 1,408,490 | 41 | radio 0 records committed out of order |
| cache_pipeline, DIRECTORY_BYPASS off | 52,349 | 77,441 | 2 | row operation on a way that another handle holds |
| cache_pipeline, VICTIM_REDO off | 661,641 | 1,165,116 | 34 | way reserved over a live or filling line |
| cache_pipeline, WAY_FLAGS off | 5,951 | 9,481 | 0 | clean line replaced while an operation of its handle is in flight |
| cache_pipeline, SPARE_FREE_CYCLES off | 88,487 | 129,026 | 4 | main sequence split by another row |
| cache_pipeline, SPARE_LOCK off | 164,371 | 270,843 | 8 | stale header read |
| cache_pipeline, SPARE_S0_RULE off | 15,867 | 23,650 | 1 | eviction or open held in S2 by a busy spare inserter |
| cache_pipeline, FREE_WAY_BUSY off | 422,310 | 731,040 | 22 | eviction read of a way given to another handle |

The last four are new. VICTIM_REDO off now takes the stale S1d victim for
both the open and the location request, so it also stands for the miss
decided without a victim. The lock-off variant with every error listed
stopped at rumur's limit of 100,000 errors in about two minutes:

    33784 	deadlock
      958 	eviction read of a way given to another handle
     1294 	operation between a record's header update and its row clear
    63964 	stale header read

The ownership errors of this run are now reported as eviction reads of a
reassigned way (1,920 "row operation on a way that another handle holds"
before), because the eviction copy is checked against the way's own tag.

## Counterexamples and cases

The design model gave no counterexample. Two of the new variants show
orderings that the testbench should see, and they became cases:

| Case | Variant | Pattern in the top-level testbench |
|---|---|---|
| model_cex_10 | SPARE_LOCK off | eight cached windows closed and reopened by the host, radio 0 sending four records to each around the reopen, radios 1 to 3 at 2.5 to 3 M records/s |
| model_cex_11 | FREE_WAY_BUSY off | in eight sets, records to five windows of a four-way set so that each miss evicts a dirty way, radios 0, 2 and 3 at 2.5 to 3 M records/s |

A trial run of model_cex_10 with the records 0.2 us before to 1.2 us after
the reopen command counted 33 of radio 0's records as closed and only 9
applied, because the reopen finishes in the pipeline 3.8 us after its
command. The records were moved to 3.0 to 3.7 us after it, which gave 39
applied and 3 closed, so the records straddle the open.

On this branch (RTL at 034ee12, `make tb-build`), each case was run with
`sim/tb/run_cases.py --sim build/tb/obj/Vtb_top --logs build/tb/logs`:

| Case | Result | Counters |
|---|---|---|
| model_cex_10 | 9 passed, 0 failed | 1,723 records, 28 session commands, 56 evictions |
| model_cex_11 | 9 passed, 0 failed | 1,753 records, 88 evictions, 1 merge |
| model_cex_7 | 10 passed, 0 failed | |
| model_cex_8 | 10 passed, 0 failed | |
| model_cex_9 | 10 passed, 0 failed | |

Both cases join the short suite, which takes every case not named
`full_`, and add about 40 s to it.

Each new case was also run on two copies of that RTL with one fault
planted, outside the repository:

| Planted fault | model_cex_10 | model_cex_11 |
|---|---|---|
| spare inserter left out of the lock compare | fails, 3 of 56 windows differ, CR_RECORDS 36 of 39 | passes |
| invalid way offered as free while busy | passes | passes |

model_cex_11 does not catch the fault it was written for, and neither did a
trial with the records 0.125 us apart. The fill of the window that misses
takes far longer than the eviction's spare rows wait at the load the
testbench offers, so the reserved way is never written before the copy
ends. The rule is checked by the model only.

## What the document left open

The model had to read three points one way. They are written up with
replacement text for the cache document:

- The way flags table still gives the young flag as 32 cycles, against 80
  in Evictions and write-back.
- An evicted way is said to be free "once the last row of the sequence has
  passed S3", while the busy flag by its table holds through S6. The model
  follows the table.
- Whether a cycle in which S2 holds (open's victim redo, merge room) is a
  free cycle for the spare inserter. The model counts it as free.

The specification's response deadline counts the handle lock as 13 cycles.
A closing record behind an overflow move or a reopen of its own window waits
at least 17 cycles and then for every cycle in which S2 is busy. Whether
that can happen is left to the specification.

## Not checked

- The protect and its move into the overflow store, the protection count
  and three of the four ways, so the S0 rule is shown with an eviction in
  another set and an open, not with a protect.
- Any bound on the wait of a spare row, and fairness, as before.
- Merges into the write-back entry and fills into another way while an
  eviction's rows are still copied, which the lock over the spare sequence
  also keeps away. With one way and no merges the model cannot show them.
- Eight rows per sequence. The spare inserter holds one row in the model.
- The short suite was not run on this branch. Only the five model cases
  were.
