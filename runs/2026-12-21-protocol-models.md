# Protocol models

`make model-clean model` was run from an empty `build/model` with rumur
v2025.02.02-1, verifiers compiled with `cc -O2 -mcx16 ... -lpthread`. The two
models passed with two threads each and every variant failed with one
thread, as required. `make model` ended with `model: PASS`.

    model cache_messages: exit 0, 97 s wall, 2355230 states, 10720429 rules fired in 97s.
    model cache_pipeline: exit 0, 0 s wall, 8790 states, 17940 rules fired in 0s.

| Model | States | Rules fired | Seconds | Result |
|---|---|---|---|---|
| cache_messages | 2,355,230 | 10,720,429 | 97 | no error, 9 of 9 cover points hit, liveness proved |
| cache_pipeline | 8,790 | 17,940 | 0 | no error, 4 of 4 cover points hit |

The seconds of the message model include rumur's liveness proof
(quiescence reachable from every state). The time varies by a few seconds
between runs (101 s and 107 s in two earlier runs of the same model).

## Cut-down of the message model

The first message model let both windows be named by two exchanges and let
both radios drop their link. It passed, but took 1,456 s: 25,932,569 states
and 145,196,888 rules fired, 530 s for the search and the rest for the
liveness proof. That is past the five-minute limit, so it was cut down.
Window 0 is now named by one exchange, window 1 by two (the case of a window
named by two open exchanges), and only radio 0 drops its link. A drop of
radio 0 meets both a line used by one radio and a shared line, and a drop of
radio 1 meets only shared lines.

| Message model | States | Rules fired | Seconds |
|---|---|---|---|
| two exchanges per window, both radios drop | 25,932,569 | 145,196,888 | 1,456 |
| one and two exchanges, radio 0 drops | 2,355,230 | 10,720,429 | 97 |

What each model leaves out is listed in the protocol models document,
sections Message model and Pipeline model. In short: the message model has
one way, one overflow line, one write-back entry and one fill entry, two
records per radio and atomic pipeline operations. The pipeline model has one
handle, two rows, fixed priority and no write-back merge.

## Variants that must fail

| Variant | States | Rules fired | Seconds | Error |
|---|---|---|---|---|
| cache_messages, SERVE_STOPS_MERGES off | 85,964 | 363,862 | 2 | invariant "one copy takes updates" |
| cache_messages, REWRITE_ON_MERGE off | 132,490 | 577,719 | 3 | invariant "owner equals the window" |
| cache_messages, ONE_REWRITE off | 403,017 | 1,719,993 | 12 | invariant "one rewrite per entry" |
| cache_messages, CMD_DEPTH 1 | 501,137 | 2,160,897 | 14 | deadlock |
| cache_pipeline, HANDLE_LOCK off | 236 | 379 | 0 | stale header read |
| cache_pipeline, ONE_RECORD_PER_HANDLE off | 7,305 | 15,721 | 0 | radio 0 records committed out of order |

The lock-off pipeline variant was also run with every error listed, which
gives 5,254 stale header reads, 546 operations between a record's header
update and its row clear, and 2,725 deadlocks (lost wakes). The shortest
trace of the second kind is the case model_cex_2.

## Counterexamples met

Records of one handle in flight together (model_cex_1). The first pipeline
model let radio 0's two records request S0 as two independent requesters
and passed, because the woken first record always won on priority. Once
radio 0 was modelled as one port that holds a presented request until the
grant, a second record presented while the first was in flight overtook the
first after its miss and the fill. The fix is the rule that a window unit
keeps at most one record per handle in flight. The model keeps the
pipelined window unit as the variant ONE_RECORD_PER_HANDLE off.

Command FIFO too short (model_cex_6). The message model was run with a
one-place command FIFO to see whether the plan's unsized FIFOs matter. It
deadlocked: a write completion that needs a rewrite waited at the head of
the full completion FIFO for room in the command FIFO, which held a fill
command that the SDRAM controller could not complete. The fix is one
command FIFO place per fill and write-back entry, which the model has (two
places for two entries). The one-place FIFO stays in `make model` as a
variant that must deadlock.

The other three message-model counterexamples (model_cex_3 to model_cex_5)
come from switching off a rule of the plan, to see the check fail. They
need no fix.

## Not checked

- More than one write-back or fill entry. The rule of one write-back entry
  per handle (decision 10 of the protocol models document) comes from
  working a four-entry case by hand, not from a model run.
- Fairness. The liveness proof shows that quiescence can always be reached,
  not that the hardware reaches it. The model allows a woken record to lose
  its line to the other window's fill again and again before it issues.
- The pipeline model has no host, flush or prefetch requesters, no second
  handle and no bit-level row contents.
