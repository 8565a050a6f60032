# prefetch_during_eviction at 331488a

The case was run on the RTL of 331488a with the top-level testbench image
(`build/tb/obj/Vtb_top +case=tests/cases/prefetch_during_eviction.case`,
43 s). It fails one check, `expect late_ba == 0`:

    [   271.369 us] radio 1: BA of exchange 0 starts 675.2 ns after the closing record
    [   373.036 us] ERROR radio 1: BA of exchange 1 starts 2341.9 ns after the closing record
    [   471.369 us] radio 1: BA of exchange 2 starts 675.2 ns after the closing record
    [   787.500 us] shared counter events: hits 317, misses 60, evictions 42, merges 3, rewrites 0, unprotected 1, overflow installs 14, demand fills 32, prefetches 9, ...
    prefetch_during_eviction: 8 passed, 2 failed

The failure listed before, two stations of exchange 2 sent as missing
because the protects of windows 21 and 279 waited over 4 us for a location,
no longer occurs. In exchange 2 the protect of 21 is served from its
write-back entry at its own S2, and that of 279 waits 0.27 us in the line
engine and is then served from its entry. Both are installed before their
records, and every station equals the model.

To trace the case, a copy of `session_cache.sv` with display statements at
S2, at S0 and at the SDRAM command and completion ports was built into a
separate image in `build/`. The copy was not committed. Its run gives the
same result.

## Exchange 1

Set 21 holds the eight windows 21, 148, 279, 406, 529, 656, 787 and 914.
Radio 0 sends six records to them from 363.9 us. Three of them miss (787,
914, 406), and the record for 148 merges into the write-back entry of 148.
Radio 1's schedule names all eight windows in that order. Its protects reach
S0 from 365.351 us, and its records reach S0 0.69 us apart from 365.829 us.
The closing record (914) reaches S0 at 370.640 us.

Times are at the cache in microseconds. "Wait" means that the protect found
no location and was queued in the line engine.

| Window | Protect at S2 | Location | Fill command | Install | Radio 1's record |
|---|---|---|---|---|---|
| 21 | 365.462 | cached way, count 1 | none | | applied 365.907 |
| 148 | 365.540, wait | way at 367.896, after a demand fill for radio 1's record | demand 367.029 | 368.896 | missed 366.673, applied 369.129 |
| 279 | 365.629 | cached way, count 1 | none | | applied 367.518 |
| 406 | 365.707, wait | overflow line at 367.962 | prefetch 367.984 | 370.062 | missed 368.073, applied 370.296 |
| 529 | 365.784, wait | overflow line at 368.473 | prefetch 368.496 | 371.329 | missed 368.651, applied 371.562 |
| 656 | 365.862, wait | overflow line at 369.096 | prefetch 369.118 | 371.962 | missed 369.340, applied 372.196 |
| 787 | 368.051 (held by the tracker's limit of four protects out) | overflow line | prefetch 368.073 | 370.696 | missed 370.029, applied 370.929 |
| 914 | 368.129 (held likewise) | overflow line, served from its write-back entry | none | 368.240 | applied 370.784 |

The first BA read is granted at 372.329 us, after the record of 656, and the
first frame reaches the pins at 373.036 us.

The SDRAM controller works in this order after the schedule:

| Transfer | Command | Completion |
|---|---|---|
| demand fill 914 (radio 0) | 364.951 | 365.829 |
| write-back 148 (victim of 914) | 365.073 | 366.284 |
| idle | | 366.284 to 366.984 |
| write-back 787 (victim asked for by radio 0's miss on 406) | 366.984 | 367.729 |
| demand fill 148 (radio 1's record) | 367.029 | 368.384 |
| write-back 914 (second victim for 406) | 367.873 | 368.829 |
| prefetch fill 406 | 367.984 | 369.551 |
| prefetch fill 787 | 368.073 | 370.084 |
| prefetch fill 529 | 368.496 | 370.629 |
| prefetch fill 656 | 369.118 | 371.162 |

The protects of 148, 406, 529 and 656 wait because only two ways of the set
are protected and no way can be a victim: 21 and 279 are protected, 914 is
filling and 787 was installed at 365.373 and is young until 366.26. The
tracker then has four protects out, so the protects of 787 and 914 stay in
the tracker until 367.94 us. Meanwhile the waiting demand request of radio
0's record for 406 evicts 787 once its grace has passed, and a demand
request of radio 1's record for 148 takes the emptied way (the further
eviction of a request whose way another handle takes, R3-9), so 406 asks
for 914 as well. 787 is therefore written back and fetched again, 914 is
written back, and the controller is idle for 0.70 us during the grace.
Those three transfers and the idle time add about 2.6 us before the last
prefetch fill.

## Against the specification

The case stays within the specified rates. Per 100 us it makes at most six
demand fills in one burst (60,000/s, burst of 6 against 8) and at most eight
prefetch fills, so at most 140,000 line swaps/s against 400,000. Over the
run the controller reads 52,064 lines/s and writes 58,413 lines/s.

What the case expects is more than the specification promises. The
response deadline of 2 us is given for an exchange whose windows are all
cached when its closing record is read, and a window still filling then can
delay the BA (Load and budgets, Response deadline). No lead time of a
schedule over its records is given, and a record parked on a prefetch fill
waits up to 18.1 us. Under the service order of the specification, demand
fills first, then write-backs, then prefetch fills, the last of the three
cold windows of this schedule (656) can wait, from the schedule, for:

| Item | Time |
|---|---|
| the transfer in progress | 0.62 us |
| six demand fills of radio 0's burst, each with the write-back of its victim | 7.38 us |
| one rewrite of each of the four write-back entries | 2.46 us |
| two prefetch fills ahead, into overflow lines, without victims | 1.23 us |
| its own fill | 0.62 us |
| install and reissue of the parked record | 0.22 us |
| total | 12.5 us |

The closing record comes 5.3 us after the schedule. With the work of this
run alone (the demand fill of 914 in progress, the write-back of 148, the
demand fill of 406 with one victim, two prefetch fills ahead and its own)
the same items give 4.5 us, which would leave about 0.8 us if no transfer
were repeated and the controller never idled. The case's expectation therefore rests on a lead time that the
specification does not give, and the case stays a listed miss.

## Fill kind

Windows 406 in exchange 1 and 787 and 914 in exchange 2 were sent as
prefetch fills while a record of radio 0 was parked on them with its demand
request waiting in the line engine. The protect reserves the location and
its fill is sent in the next cycles as a prefetch fill, before the waiting
demand request is tried again and could upgrade it. Fills and priorities
requires a demand fill in that case. In a second image whose line engine
marks a new fill as demand when the demand queue holds its handle, the case
counts 37 demand fills and 4 prefetch fills (32 and 9 before), and the BA of
exchange 1 starts 2021.9 ns after the closing record (2341.9 ns before).
The case still fails. That change was not committed, and it was not run on
the unit testbenches or timed.

## Protect of a filling way

In exchange 2 the protect of 656 finds its way filling with count 0 in a set
with three protected ways and is refused (RS_NOROOM, CG_UNPROTECTED 1),
although the overflow store has free lines. Protection lets a protect
refuse only when the store is full or the count is at 8, and a protect that
finds no location otherwise waits in the line engine. The window was read
at the BA as cached, so the outcome was not seen at the pins.

## Not run

The cache unit testbenches, lint, the short suite and the out-of-context
timing were not run, because no design change was made.
