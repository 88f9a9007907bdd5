# Murphi run: cache miss path

Model `murphi/cache_miss.m`, checked with rumur v2025.02.02 (Debian) on
2026-12-20, 15 threads, Intel Xeon at 2.0 GHz, generated C compiled with
`cc -O2 -mcx16`.

```
make model                      # runs murphi/Makefile target all
rumur --output cache_miss.c cache_miss.m
cc -O2 -mcx16 -o cache_miss cache_miss.c -lpthread
timeout 300 ./cache_miss
```

## Result

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| 2 engines, 2 sets of 1 way, 3 lines, 2 miss registers, 2 outstanding per engine, 2 library loads, 1 flush | 3,136,193 | 22,830,899 | 100 s | no error |

Every state is checked for ownership (an unread response still finds its line
in the tag of its way, a miss register still owns the way it fills), data
(every engine read returns the line it asked for, from the current library),
order (each engine's responses come back in request order) and deadlock.
Rumur's stuttering deadlock check is on. In addition, from every state the
pipeline is run with no new input and the SDRAM serving reads first, and it
must empty within 32 cycles. The liveness form of that check was tried first
but its proof did not finish in 280 s (the exploration took 81 s).

## Rules the RTL must follow

1. The compare stage decides on the tags and miss registers as they stand at
   the start of its cycle. Tag writes made in the cycle of the lookup read
   (an allocation by the request ahead, or a fill) are forwarded to the
   compare stage.
2. A request whose line is in a miss register of the current library merges
   into it. A miss register of the older library is never merged into.
3. A request that would merge into a miss register whose fill is written in
   the same cycle stalls for one cycle and then hits.
4. A way is pinned while a miss register fills it or while a response that
   points at it has not been read. A pinned way is never chosen as victim.
   With no free miss register or no unpinned way the compare stage stalls,
   and the lookup stage and request port stall behind it.
5. A fill whose generation bit differs from the current one is dropped. It
   writes neither data nor tag, frees its miss register and releases its pin.
6. A library load waits until the render path is idle (no request in the tag
   pipeline, no unread response) and no fill of the older library is
   pending, then invalidates every tag and flips the generation bit, then
   writes. A fill of the current library may still be pending, and is dropped
   by rule 5 when it lands.
7. No engine request is accepted from the library's start until the SDRAM
   write path has drained (lib_wr_empty), so the SDRAM may serve reads and
   writes in any order.
8. A flush drops the requests in the tag pipeline and every unread response.
   The miss registers stay and complete or are dropped by rule 5.

## Counterexamples and fixes

**One generation bit wrapped after two loads.** Engine 0 missed on line 0
(miss register 0, generation 0), a flush dropped the request, and two library
loads followed before the SDRAM read for register 0. Register 0 then matched
the current generation again, so its fill would have been written as data of
the third library. The load now also waits for every fill of the older library
(rule 6).

**Hit on a stale tag.** Line 2 was valid in set 0. Engine 1's request for
line 0 allocated set 0 in cycle t, replacing line 2, while engine 0's request
for line 2 read set 0 in the same cycle. In cycle t + 1 the compare stage saw
line 2 valid and granted a hit on a way that was being refilled with line 0.
The lookup read is now corrected by the tag writes of its cycle (rule 1).

**Merge into a miss register of the old library.** Engine 0 missed on line 0
(register 0), a flush and a library load followed, and engine 0 asked for
line 0 again before register 0's fill. The request merged into register 0,
whose fill is dropped by the generation check, so it waited on a way that had
been invalidated. Merging now requires the current generation (rule 2).

| Step | States | Time | Result |
|---|---|---|---|
| load waits for an idle render path only | 893 | 0 s | miss register lost its way (generation wrapped) |
| load also waits for older fills, compare on the lookup snapshot | 28,323 | 0.05 s | unread response lost its line (stale tag hit) |
| compare on current tags with fill stall, merge on line only | 1,963 | 0.01 s | unread response lost its line (old-library merge) |
| merge on line and generation, liveness check | over 11,950,000 | 280 s | liveness proof did not finish |
| drain check instead of liveness, 1-bit tickets | 3,136,193 | 100 s | no error |

Rule 3 went into the model with the compare rewrite, before any run showed
it. The planted run below shows what happens without it.

## Planted bugs

Each was planted in a copy of the final model (`make -C murphi planted`).

| Planted bug | States | Result |
|---|---|---|
| fill written without the generation check | 835 | engine reads data of another library |
| requests accepted before the library writes drain | 48 | engine reads data of another library |
| victim chosen without looking at pins | 73 | engine reads another line |
| merge into a miss register of the old library | 1,510 | engine reads a way that was never filled |
| library load while an older fill is pending | 397 | miss register keeps its way failed |
| merge in the fill cycle without the stall | 285 | every request answered failed (the request waits forever) |

## Not checked

The model has one way per set, so victim choice among ways and a second copy
of a line in one set are not covered. Engines read one response per cycle
instead of four beats, only engine 0's port loses a cycle to a fill, and the
two data replicas are one array. SDRAM reset, refresh and the read FIFO
crossing are not modelled. The SDRAM reads miss registers in any order but
a register's fill is written in the cycle after its read. The order check
uses a 1-bit ticket, which is exact for two outstanding requests per engine
and would not be for more.
