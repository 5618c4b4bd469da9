#!/usr/bin/env python3
"""Cycle-level occupancy of the dwell buffer's write queues against the reader."""
import argparse
import random
import sys
from collections import deque

SAMPLES = 2048


def rotl11(value, amount):
    amount %= 11
    return ((value << amount) | (value >> (11 - amount))) & 0x7FF if amount else value


def bank_of(address):
    even = odd = 0
    for bit in range(0, 11, 2):
        even ^= (address >> bit) & 1
    for bit in range(1, 11, 2):
        odd ^= (address >> bit) & 1
    return 2 * odd + even


def read_sample(j, points):
    gates = SAMPLES // points
    return (j % points) * gates + j // points


def simulate(points, dwells, valid, hold, latency):
    """Run dwells with pc_valid from valid(cycle, index) and hold(dwell) cycles of read hold."""
    log2g = (SAMPLES // points).bit_length() - 1
    write_address = [[rotl11(i, d * log2g) for i in range(SAMPLES)] for d in range(dwells)]
    read_address = [[rotl11(read_sample(j, points), d * log2g) for j in range(SAMPLES)]
                    for d in range(dwells)]
    bank_table = [bank_of(a) for a in range(SAMPLES)]

    queues = [deque() for _ in range(4)]
    in_flight = deque()
    landed = {}
    read_cycle = [[None] * SAMPLES for _ in range(dwells)]
    first_accept = [None] * dwells
    max_occupancy = [0] * 11
    errors = []

    accept_dwell = 0
    accept_index = 0
    read_dwell = -1
    read_index = SAMPLES
    pending_start = None
    cycle = 0
    while True:
        finished = read_dwell == dwells - 1 and read_index >= SAMPLES
        if finished and not in_flight and not any(queues):
            break

        # reader
        if read_index >= SAMPLES and pending_start is not None and pending_start <= cycle:
            read_dwell += 1
            read_index = 0
            pending_start = None
        read_bank = None
        if read_index < SAMPLES:
            address = read_address[read_dwell][read_index]
            write_time = landed.get((read_dwell, address))
            if write_time is None or write_time >= cycle:
                errors.append(f"read {read_index} of dwell {read_dwell} before its write")
            read_bank = bank_table[address]
            read_cycle[read_dwell][read_index] = cycle
            read_index += 1

        # queue heads write where the reader is not
        for bank in range(4):
            if bank != read_bank and queues[bank]:
                dwell, address = queues[bank].popleft()
                landed[(dwell, address)] = cycle

        # intake
        if accept_dwell < dwells and valid(cycle, accept_index):
            previous_read = None
            if accept_dwell > 0:
                previous_read = read_cycle[accept_dwell - 1][accept_index]
            if accept_dwell == 0 or previous_read is not None:
                if accept_index == 0:
                    first_accept[accept_dwell] = cycle
                address = write_address[accept_dwell][accept_index]
                if accept_dwell > 0 and address != read_address[accept_dwell - 1][accept_index]:
                    errors.append("write order differs from read order")
                in_flight.append((cycle + latency, accept_dwell, address))
                accept_index += 1
                if accept_index == SAMPLES:
                    pending_start = cycle + 1 + hold(accept_dwell)
                    accept_dwell += 1
                    accept_index = 0

        # front end delivers one write a cycle
        while in_flight and in_flight[0][0] == cycle:
            _, dwell, address = in_flight.popleft()
            queues[bank_table[address]].append((dwell, address))
            rotation = dwell * log2g % 11
            occupancy = len(queues[bank_table[address]])
            max_occupancy[rotation] = max(max_occupancy[rotation], occupancy)

        cycle += 1

    intervals = [b - a for a, b in zip(first_accept, first_accept[1:])]
    return max_occupancy, intervals, errors


def no_hold(dwell):
    return 0


def patterns(seed):
    yield "back to back", lambda cycle, index: True, no_hold
    for probability in (0.95, 0.75, 0.5):
        generator = random.Random(seed * 100 + int(probability * 100))
        yield f"random {probability:.2f}", lambda cycle, index, g=generator, p=probability: (
            g.random() < p), no_hold

    generator = random.Random(seed * 100 + 7)
    state = {"on": True}

    def bursts(cycle, index, g=generator, s=state):
        s["on"] = g.random() < (0.97 if s["on"] else 0.05)
        return s["on"]

    yield "bursts", bursts, no_hold

    # the drain interlock holds the reader at some dwell starts
    generator = random.Random(seed * 100 + 13)
    yield "read held", lambda cycle, index: True, lambda dwell, g=generator: (
        g.choice((0, 0, 1, 2, 3, 17, 300)))

    # one short gap per dwell, walking across the dwell boundary
    generator = random.Random(seed * 100 + 11)
    walk = {"dwell": -1, "left": 0, "position": 0}

    def boundary(cycle, index, g=generator, w=walk):
        if index == 0 and w["left"] == 0:
            w["dwell"] += 1
            w["position"] = (SAMPLES - 12 + w["dwell"]) % SAMPLES
        if index == w["position"] and w["left"] == 0:
            w["left"] = g.randrange(1, 6)
            w["position"] = -1
        if w["left"]:
            w["left"] -= 1
            return False
        return True

    yield "gaps at boundary", boundary, no_hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bins", type=int, nargs="+", default=[8, 16, 32])
    parser.add_argument("--dwells", type=int, default=24)
    parser.add_argument("--latency", type=int, default=8)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    worst = 0
    failed = False
    print(f"{'bins':>4}  {'input':<24} {'seed':>4}  {'max queue':>9}  {'by rotation 0..10':<24}"
          f"  {'dwell cycles':>12}")
    for points in args.bins:
        for seed in args.seeds:
            for name, valid, hold in patterns(seed):
                if name == "back to back" and seed != args.seeds[0]:
                    continue
                occupancy, intervals, errors = simulate(points, args.dwells, valid, hold,
                                                        args.latency)
                worst = max(worst, max(occupancy))
                spread = f"{min(intervals)}..{max(intervals)}"
                print(f"{points:>4}  {name:<24} {seed:>4}  {max(occupancy):>9}  "
                      f"{''.join(str(o) for o in occupancy):<24}  {spread:>12}")
                if name == "back to back" and set(intervals) != {SAMPLES}:
                    print("  back-to-back dwells are not 2048 cycles apart")
                    failed = True
                for error in errors[:3]:
                    print("  " + error)
                failed |= bool(errors)
    print(f"largest queue occupancy {worst}")
    if worst > 3:
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
