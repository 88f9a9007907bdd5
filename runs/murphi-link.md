# Murphi run: input link replay and ordering

Model `murphi/link_replay.m`, checked with rumur v2025.02.02 (Debian) on
2026-12-20, 15 threads, Intel Xeon at 2.0 GHz. The generated C was compiled
with `cc -O2 -mcx16`. Times are from `make model` (the whole target took
6 min 9 s including both link runs and the cache run).

```
make model                      # runs murphi/Makefile target all
rumur --deadlock-detection off --output link_replay.c link_replay.m
cc -O2 -mcx16 -o link_replay link_replay.c -lpthread
timeout 300 ./link_replay
```

## Result

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| server obeys pause, 2 faults, 1 receive reset, 1 core reset | 37,437,339 | 160,880,572 | 148 s | no error |
| server sends 1 packet past its reaction, 1 fault, 1 receive reset, 1 core reset | 29,588,675 | 118,440,655 | 113 s | no error |

The model uses a 4-bit sequence number (modulo 16, half range 8) and starts
at 14, so every run crosses the wrap. Three data packets are sent, then up to
one keepalive per possible loss. The checks are in-order delivery with no
duplicate and no gap (every accepted packet must be the next one of the
stream), no buffer overflow while the server obeys pause, and a liveness
property: from every reachable state all data packets can still be delivered.
Deadlock detection is off because the run ends in a state with nothing left
to do; the liveness property is the deadlock check. In the second
configuration an extra run with an error planted at the overflow branch showed
that overflow is reached (1,764 states).

## Rules the RTL must follow

1. The sequence check is made in the core domain on CRC-good packets as they
   leave the packet buffer, in buffer order. With d = (seq - EXPECTED_SEQ)
   mod 2^32: d = 0 accepts the packet and increments EXPECTED_SEQ, 0 < d <
   2^31 is a gap (dropped, counted), anything else is a duplicate (dropped
   silently, counted). Keepalives are checked and accepted like any packet.
2. Replay wait is entered on a gap only, and left on the next accepted
   packet. Entering it logs the event and raises INT_REPLAY_REQ once. Gaps
   seen during the wait are counted, not logged and not re-requested.
3. A CRC error, an overflow or a receive reset is logged and counted but does
   not start the replay wait. The loss it caused shows as a gap on the next
   good packet or keepalive.
4. The replay-wait timer (T_REPLAY) starts on entry to the wait. On expiry it
   logs EV_REPLAY_TIMEOUT, raises INT_REPLAY_REQ again and restarts. The
   model lets it expire at any moment, so an expiry that comes before the
   replay arrives only causes duplicates.
5. The host answers a request by reading LAST_GOOD_SEQ and ordering a replay
   from LAST_GOOD_SEQ + 1. A stale order (the core has moved on) only causes
   duplicates.
6. Pause is asserted while the used space, including the packet being
   written counted from its start word, is at or above the high-water mark.
   The room left at the mark must hold everything that can still arrive: the
   rest of the line plus whatever the server sends in its reaction time,
   counted in line words. Replays and repeats count like any other words.
7. A receive reset drops the uncommitted packet and keeps EXPECTED_SEQ.
8. After a core reset the core reads nothing from the packet buffer until the
   host writes EXPECTED_SEQ, and pause stays asserted. Packets committed after
   the receive side is released stay in the buffer and are judged against the
   loaded number. The host loads the server's next number, so packets sent
   before the reset are dropped as duplicates.
9. The server keeps every packet it may be asked to replay and resends it
   unchanged under its own number. An idle server sends keepalives.

## Counterexamples and fixes

**Repeated packets during pause overflowed the buffer.** The first version
let the channel duplicate a packet at no cost. With pause asserted at one
used slot, the server sent its one reaction packet, the channel repeated it
twice and the fifth arrival found the four-slot buffer full. A repeat takes
line time like any other packet, so the model now charges it to the server's
reaction, which gives rule 6.

**A fault-started replay wait was ended by an older packet.** In the second
version a receive reset raised a link fault, which started the replay wait at
once. Packet 1, committed before the reset, was then read and accepted, which
ended the wait, while packet 2 was lost in the reset. The loss stayed hidden
until the next packet. Because a fault event does not tell which numbers were
lost, the wait is now started by the gap itself (rules 2 and 3).

**Keepalive budget and window sizing.** Two failures came from the model's own
bounds, not from the rules: a run that lost its last packet after every
keepalive had been sent, and a 3-bit variant without a bounded stream in which
a replay order from a whole lap earlier matched a new number. The fix was one
keepalive per loss event (faults, receive resets that cut a packet, pause
violations) and a 4-bit number with every number in use less than half the
space apart.

| Step | States | Time | Result |
|---|---|---|---|
| first version, 3 bits, 2 keepalives | 174,372 | 0.1 s | overflow from repeated packets |
| repeats charged to the reaction | 21,986,362 | 83 s | liveness: last packet lost after the keepalives ran out |
| fault-started replay wait, 3 keepalives | 71,349,232 | 207 s | liveness: wait ended by a packet from before the reset |
| gap-started replay wait, 4 bits | 37,437,339 | 148 s | no error |

## Planted bugs

Each was planted in a copy of the final model (`make -C murphi planted`).

| Planted bug | States | Time | Result |
|---|---|---|---|
| plain compare instead of serial-number arithmetic | 27,411,069 | 104 s | liveness violated, the stream stops at the wrap |
| replay-wait timer removed | 2,236,688 | 9 s | liveness violated, a lost replay packet hangs the link |
| high-water mark one packet late | 32,378 | under 1 s | buffer overflow with a server that obeys pause |

## Not checked

Framing, CRC, word alignment and the supervisor's escalation ladder are not
in the model. Timers are abstract (the keepalive is sent only when the
channel is empty, the replay timer may expire at any time), so no latency
figure comes from this run. The server's replay buffer is unbounded, the
host handles one request at a time, and at most one receive reset and one
core reset occur per run.
