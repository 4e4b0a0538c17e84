#!/usr/bin/env python3
# Monte Carlo of the plan's hunt on clean random M12 streams
import argparse
import json
import multiprocessing
import sys

from spec_hunt import Reading, FRAME
from fast_hunt import one_hunt

READINGS = {
    "built": Reading(),
    "no_lock_check": Reading(lock_check=False),
    "plan": Reading(lock_check=False),
    "no_search_f": Reading(search_f=False),
    "literal": Reading(lock_check=False, search_f=False),
    "flip": Reading(restart_order="flip"),
}


def work(task):
    first, count, hunt_frames, name, iid = task
    reading = READINGS[name]
    out = []
    for seed in range(first, first + count):
        out.append(one_hunt(seed, hunt_frames, reading, iid=iid)[:4])
    return out


def percentile(sorted_values, fraction):
    index = min(len(sorted_values) - 1, int(fraction * len(sorted_values)))
    return sorted_values[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hunts", type=int, default=100000)
    parser.add_argument("--hunt-frames", type=int, default=1)
    parser.add_argument("--reading", default="built", choices=READINGS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--stream", default="frames", choices=["frames", "iid"])
    parser.add_argument("--out")
    args = parser.parse_args()

    chunk = 5000
    first = args.seed * 100_000_000
    tasks = [(first + n, min(chunk, args.hunts - n), args.hunt_frames, args.reading, args.stream == "iid") for n in range(0, args.hunts, chunk)]
    results = []
    with multiprocessing.Pool(args.processes) as pool:
        for part in pool.imap(work, tasks):
            results += part
            print(f"mc: {len(results)} of {args.hunts} hunts", file=sys.stderr, flush=True)

    entries = sorted(r[0] for r in results)
    frames = [e / FRAME for e in entries]
    summary = {
        "reading": args.reading, "stream": args.stream, "hunt_frames": args.hunt_frames, "hunts": len(entries), "seed": args.seed,
        "mean": sum(frames) / len(frames), "median": percentile(frames, 0.5),
        "p99": percentile(frames, 0.99), "p99.9": percentile(frames, 0.999), "p99.999": percentile(frames, 0.99999),
        "max": frames[-1], "min": frames[0],
        "exceed": {k: sum(1 for f in frames if f > k) / len(frames) for k in (4, 5, 6, 7, 8, 9, 10, 12, 15)},
        "false_lock_hunts": sum(1 for r in results if r[1]) / len(results),
        "false_locks_hist": {n: sum(1 for r in results if r[1] == n) for n in range(max(r[1] for r in results) + 1)},
    }
    print(json.dumps(summary, indent=1))
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"summary": summary, "entries": entries}, handle)


if __name__ == "__main__":
    main()
