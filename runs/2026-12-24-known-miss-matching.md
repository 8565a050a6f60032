# Known misses matched to their failing checks

The case runner reported every failing case named in
`tests/expected_failures.txt` as KNOWN, whatever had failed, and a time-out
or a crash of such a case was excused the same way. A regression in the
paths of `closing_record_corrupt` or `prefetch_during_eviction` therefore
could not fail CI.

## Fix

Each listed case now names the failing checks that its reason covers, with
`*` for a number. The runner reports KNOWN only when the case reaches its
closing line with exit code 0, every failed check is printed and its ERROR
and FAIL lines pair one to one with the listed checks. A listed case that
passes fails the suite until it is removed from the list. The failing checks
were taken from both cases run on the RTL of 12f9f6c:

    [   237.629 us] ERROR radio 0: BA of exchange 0 starts 2442.3 ns after the closing record
    [   337.462 us] ERROR radio 0: BA of exchange 2 starts 2275.6 ns after the closing record
    [   387.462 us] ERROR radio 0: BA of exchange 3 starts 2275.6 ns after the closing record
    closing_record_corrupt: 11 passed, 3 failed

    [   373.069 us] ERROR radio 1: BA of exchange 1 starts 2375.2 ns after the closing record
    [   787.200 us] FAIL expect late_ba == 0, got 1
    prefetch_during_eviction: 8 passed, 2 failed

`make tb-short TB_JOBS=3` on the RTL of 12f9f6c with the new runner and list:

    KNOWN  closing_record_corrupt           11 passed, 3 failed, exit 0, the 3 listed failures (35 s)
    KNOWN  prefetch_during_eviction         8 passed, 2 failed, exit 0, the 2 listed failures (30 s)
    short suite took 701 s
    2 known misses
    79 passed, 0 failed

## Planted fault

M7 of `tests/mutations.tsv` turns `older == 1'(s)` into `older != 1'(s)` in
the supersede abort of `trigger_ba`, so an exchange whose closing record was
lost is not aborted when a younger one ends. `closing_record_corrupt` was
run on that image with both runners while it stayed listed:

    FAIL   closing_record_corrupt           8 passed, 21 failed, exit 0
           unlisted failure: ERROR host: session command 4 on handle 0 still busy at 832.2 us
           ...
           unlisted failure: FAIL table after the flush of every radio: 48 of 64 windows differ from the model
           unlisted failure: FAIL counter events CR_ABORT_TIME and CR_ABORT_SUPER of radio 0: 0, expected 1

| Input | Runner before | Runner now |
|---|---|---|
| closing_record_corrupt, RTL of 12f9f6c | KNOWN | KNOWN |
| closing_record_corrupt with M7 | KNOWN, suite passes | FAIL, suite fails |
| `make tb-known-fault` (M7 through `scripts/mutate.py`) | not run | M7 caught, 1 of 1 |
| `make tb-runner-test`, synthetic logs | 6 of 18 checks | 18 of 18 checks |

The self-test's cases that the runner before got wrong: an extra failing
check, a missing closing line, a time-out, a crash after the closing line, a
listed failure missing or with another value, failed checks counted but not
printed and a Verilator `%Error` line were all KNOWN, a passing listed case
was FIXED and passed the suite, and a listed case without failing checks was
accepted.

## Drift of prefetch_during_eviction

The listed reason gave 2021.9 ns, and the case now gives 2375.2 ns.
Images of main's first-parent merges that changed `rtl/` or `sim/` gave:

| Commit | BA of exchange 1 after its closing record |
|---|---|
| 25d03b4, 49b342c | 2021.9 ns |
| 47856d2, BA queue publishing a frame with its last word | 2055.2 ns |
| 920affd, SDRAM pin stage and reset synchronizer | 2375.2 ns |
| 12f9f6c | 2375.2 ns |

The SDRAM commit alone on its branch (d5338a4) gave 2341.9 ns, so the pin
stage adds 320 ns to this exchange. Exchanges 0 and 2, listed at 675.2 ns,
now start 708.6 and 708.5 ns after their closing records, 33.3 ns later, as
much as the BA queue change added to exchange 1. The list now gives the
present figures.

## Not checked

`expect aborted_expected == 1` of `closing_record_corrupt` passed with M7
planted. It counts the exchanges that the stimulus makes abortable, not an
abort by the RTL, so the fault was caught by the counter event comparison,
the host answers and the table comparison instead. A listed failure's number
is not bounded, so a BA that becomes later still pairs with its listed check.
Whether the 320 ns of the SDRAM pin stage lengthen the response deadline
chain was not checked.
