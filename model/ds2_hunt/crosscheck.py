#!/usr/bin/env python3
# The window-at-a-time hunt must give what the bit-serial hunt gives, stream for stream
# Usage: crosscheck.py [STREAMS] [--fault]; exits 1 on any mismatch
import random
import sys
from spec_hunt import reframe, Reading, FRAME, WINDOW
from fast_hunt import clean_stream, Stream, reframe_fast

readings = [Reading(), Reading(lock_check=False), Reading(search_f=False),
            Reading(lock_check=False, search_f=False), Reading(restart_order="flip")]
args = [arg for arg in sys.argv[1:] if arg != "--fault"]
count = int(args[0]) if args else 500
if "--fault" in sys.argv:
    # A deliberately faulty window-at-a-time hunt, whose restarts wait one byte too long, to show
    # that the comparison fails
    import fast_hunt
    fast_hunt.next_byte = lambda position: (position // 8 + 2) * 8
mismatches = 0
for number in range(count):
    rng = random.Random(1000 + number)
    start = rng.randrange(FRAME)
    value, length = clean_stream(rng, start, 48)
    stream = Stream(value, length)
    bits = stream.bits()
    for hunt_frames in (1, 2):
        for reading in readings:
            fast = reframe_fast(stream, hunt_frames, reading, (98 - start) % WINDOW)
            slow = reframe(bits, hunt_frames, reading, (98 - start) % WINDOW)
            if fast != (slow.entry, slow.false_locks, slow.restarts, slow.flips):
                mismatches += 1
                print(f"stream {number} H={hunt_frames} {reading}: fast {fast}, bit-serial {slow}")
    if number % 100 == 99:
        print(f"crosscheck: {number + 1} streams, {mismatches} mismatches", flush=True)
print(f"crosscheck: {count} streams x 2 thresholds x {len(readings)} readings, {mismatches} mismatches")
sys.exit(1 if mismatches else 0)
