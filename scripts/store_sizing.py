#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# store_sizing.py
# Frame record count against losses at line rate
# ---------------------------------------------------------------------------
#
# A cycle model of the receive store at the least gap on four ports with one
# in-sequence TCP flow a port, under two mixes: that of the bench run
# line_rate_mix (2% of frames 100 to 1,514 bytes, the rest 60 bytes), and
# 1,514-byte frames on port 0, merged to 16 KB datagrams, beside 60-byte
# frames on ports 1 to 3. A frame takes
# one record at its start and returns it when the egress reader has read it.
# Starts are refused below the reserve. Chains are flushed by page pressure
# (largest first, one at a time) or at 16 KB. The reader serves datagrams in
# order, one 64-byte pair a cycle and at least a cycle a frame. Bank
# conflicts and the write queues are left out, so the model loses fewer
# frames than the RTL.

import argparse
import math
import random
from collections import deque

# Traffic
def schedule(seed, frames, mix):
    rng = random.Random(seed)
    ports = []
    for port in range(4):
        time = rng.random() * 6.4
        frames_of_port = []
        for _ in range(frames):
            if mix == "jumbo":
                length = 1514 if port == 0 else 60
            else:
                length = rng.randint(100, 1514) if rng.random() < 0.02 else 60
            columns = max(5, math.ceil((length + 20) / 16))
            frames_of_port.append((time, time + (columns - 1) * 1.28, length))
            time += columns * 1.28
        ports.append(frames_of_port)
    return ports

# Reader cycles of a frame, first in its datagram or appended
def first_cost(length):
    return max(1, math.ceil((length - 10) / 64))

def appended_cost(length):
    return max(1, math.ceil((length - 54) / 64))

def run(seed, mix, records, low, install, reserve, frames=801):
    ports = schedule(seed, frames, mix)
    free = records
    returning = 0
    lost = 0
    chains = [None] * 4
    chain_bytes = [0] * 4
    waiting = []
    queue = deque()
    pressure_busy = 0
    reading = None
    next_frame = [0] * 4
    last_end = max(p[-1][1] for p in ports)

    for cycle in range(int(last_end) + 5000):
        # Frame starts
        for port in range(4):
            while next_frame[port] < frames and ports[port][next_frame[port]][0] <= cycle:
                _, end, length = ports[port][next_frame[port]]
                if free >= reserve:
                    free -= 1
                    waiting.append((math.ceil(end) + 3, port, length))
                else:
                    lost += 1
                next_frame[port] += 1

        # Header pipeline, one descriptor or one pressure flush a cycle
        ready = [entry for entry in waiting if entry[0] <= cycle]
        if ready:
            entry = min(ready)
            waiting.remove(entry)
            _, port, length = entry
            if chains[port] is not None:
                chains[port].append(appended_cost(length))
                chain_bytes[port] += length - 54
                if chain_bytes[port] > 16384:
                    queue.append(chains[port])
                    returning += len(chains[port])
                    chains[port] = None
            elif free + returning > install:
                chains[port] = [first_cost(length)]
                chain_bytes[port] = length - 54
            else:
                queue.append([first_cost(length)])
                returning += 1
        elif free <= low and pressure_busy == 0:
            resident = [port for port in range(4) if chains[port]]
            if resident:
                port = max(resident, key=lambda p: len(chains[p]))
                queue.append(chains[port])
                returning += len(chains[port])
                chains[port] = None
                pressure_busy = 3
        if pressure_busy:
            pressure_busy -= 1

        # Egress reader
        if reading is None and queue:
            datagram = queue.popleft()
            reading = [datagram[0], deque(datagram[1:])]
        if reading is not None:
            reading[0] -= 1
            if reading[0] <= 0:
                free += 1
                returning -= 1
                if reading[1]:
                    reading[0] = reading[1].popleft()
                else:
                    reading = None
    return lost

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=12)
    args = parser.parse_args()

    # Records, pressure and install thresholds, reserve
    settings = [(32, 16, 18, 8), (64, 32, 34, 8), (128, 48, 52, 8), (256, 96, 100, 8), (256, 160, 164, 8)]
    for mix in ("line_rate_mix", "jumbo"):
        print(f"{mix}: frames lost of 3,204 by seed")
        print(f"{'records':>8} {'low':>4} {'install':>8}")
        for records, low, install, reserve in settings:
            lost = [run(seed, mix, records, low, install, reserve) for seed in range(1, args.seeds + 1)]
            print(f"{records:>8} {low:>4} {install:>8}  {' '.join(str(n) for n in lost)}")

if __name__ == "__main__":
    main()
