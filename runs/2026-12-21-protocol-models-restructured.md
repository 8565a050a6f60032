# Protocol models, restructured pipeline

The pipeline model was rewritten for the pipeline of the session cache
document as committed in b81462e: a registered S0 pick and its grant, S1 in
four cycles (S1a to S1d), the decision in S2, and S3 to S6 for the rows. The
message model is unchanged. `make model-clean model` was run from an empty
`build/model` with rumur v2025.02.02-1, verifiers compiled with
`cc -O2 -mcx16 ... -lpthread`, two threads for the models and one for the
variants. It ended with `model: PASS`.

    model cache_messages: exit 0, 127 s wall, 2355230 states, 10720429 rules fired in 127s.
    model cache_pipeline: exit 0, 5 s wall, 266628 states, 541137 rules fired in 5s.

| Model | States | Rules fired | Seconds | Result |
|---|---|---|---|---|
| cache_messages | 2,355,230 | 10,720,429 | 127 | no error, 9 of 9 cover points hit, liveness proved |
| cache_pipeline | 266,628 | 541,137 | 5 | no error, 12 of 12 cover points hit |

The message model took 97 s in the earlier run record and 108 s, 122 s and
127 s in three runs today, with the same state count, on a machine shared with
other jobs. Both models stay well inside the five-minute limit, so nothing
was cut down.

## What changed in the pipeline model

| Pipeline model | Earlier | Restructured |
|---|---|---|
| Stages | S0 grant, S1, S2, S3 to S6 | S0 pick register, grant, S1a to S1d, S2, S3 to S6 |
| Handles, ways | one handle, tag valid bit | H and G in one set, one way with handle and line state |
| Start states | 1 | 2 (G by a location request and a fill, or by an open) |
| Requesters | 6 | 11 (adds location requests of H and G, G's install, open and eviction) |
| Stalls | none | insertion hold of S0 to S2, one-cycle victim redo |
| Bypasses | none | S2 directory write into the S1a read and the words held in S1b to S2; busy for the way S2 reserves |
| Lock | grant to last S6 | waiting pick, S1a to S1d, S2 to S5, inserter |
| States, seconds | 8,790, 0 | 266,628, 5 |

Location requests, victims, clean replacement, the open and eviction for
another handle are new. A first version without the open had 227,511
states (4 s) and the same results. The model follows the document and nothing else. The points
where the document had to be read one way are listed in the protocol models
document (decisions 20 to 23).

## Variants that must fail

| Variant | States | Rules fired | Seconds | Error |
|---|---|---|---|---|
| cache_messages, SERVE_STOPS_MERGES off | 85,964 | 363,862 | 2 | invariant "one copy takes updates" |
| cache_messages, REWRITE_ON_MERGE off | 132,490 | 577,719 | 4 | invariant "owner equals the window" |
| cache_messages, ONE_REWRITE off | 403,017 | 1,719,993 | 12 | invariant "one rewrite per entry" |
| cache_messages, CMD_DEPTH 1 | 501,137 | 2,160,897 | 14 | deadlock |
| cache_pipeline, HANDLE_LOCK off | 957 | 1,492 | 0 | stale header read |
| cache_pipeline, ONE_RECORD_PER_HANDLE off | 202,100 | 428,779 | 7 | radio 0 records committed out of order |
| cache_pipeline, DIRECTORY_BYPASS off | 6,502 | 13,463 | 0 | row operation on a way that another handle holds |
| cache_pipeline, VICTIM_REDO off | 130,583 | 284,153 | 5 | way reserved over a live or filling line |
| cache_pipeline, WAY_FLAGS off | 1,671 | 3,181 | 1 | clean line replaced while an operation of its handle is in flight |

The last three variants are new. The lock-off variant, run with every error
listed, stops at rumur's limit of 100,000 errors (the version without the
open did so after 1,086,979 states and 111 s):

    32941 	deadlock
     1552 	operation between a record's header update and its row clear
     1920 	row operation on a way that another handle holds
    63587 	stale header read

The busy flag that a reserve or an open sets on its way was also switched
off by hand (`OPEN_BUSY` false, two threads). That model passed with
266,628 states in 7 s, the same as the design: a reserved way is filling,
and an opened way is dirty, so its eviction is locked behind the open. The
flag is meant for the flush walk, which the model leaves out, so the switch
is in no variant of `make model`.

The first run of that variant wrote every trace to its log, 2.7 GB. The make
target now keeps only the error names, and it fails unless the verifier
ends on its errors.

## Counterexamples and cases

The restructured pipeline as documented passed on its first complete run.
One earlier run of the new model failed with "clean line replaced while an
operation of its handle is in flight", but the check itself was wrong: it
counted a record in S1a, whose directory read takes the S2 write of the same
cycle, as one that had read the old word. The check now counts S1b to S6 and
the inserter.

The three new variants gave three new counterexamples. Each is a case with
its trace in tests/cases:

| Case | Variant | Pattern in the top-level testbench |
|---|---|---|
| model_cex_7 | WAY_FLAGS off | a record for a clean window granted around the location request that takes its way, 8 sets, 11 ns apart |
| model_cex_8 | VICTIM_REDO off | a protect and a demand location request for one free way, 8 sets, 33 ns apart |
| model_cex_9 | DIRECTORY_BYPASS off | as model_cex_7, about ten engine cycles later |

The cycle offsets in the cases come from one trial run (a record's grant
about 0.42 us after its stream start). The testbench does not show in which
cycle the record met the location request, so it is not known that the
exact alignment of each trace was reached.

The three cases passed on the pipeline before the restructure (RTL at
0d7213c with the reference model of e124873) and on the restructured
pipeline at ab0ae0d, 10 checks each and none failed, with CG_EVICTIONS 15,
8 and 15. At ab0ae0d `make tb-short` (from a clean export) gave 35 passed
with the 4 listed misses:

    short suite took 327 s
    4 known misses
    35 passed, 0 failed

## Not checked

- Three of the four ways, pseudo-LRU, protection counts, the overflow store,
  the young and write-back way flags, the merge room hold, host commands
  other than the open, and the flush walk, where the busy flag that a
  reserve or open sets is meant to matter.
- The every-other-cycle rule of a line engine slot. The model lets two
  location requests be granted in consecutive cycles, which in the design
  needs one of them to come from a protect.
- Fairness, as before: a woken record can lose its line again and again.
- Originator records, zero-from and the two row operations of an originator
  record.
