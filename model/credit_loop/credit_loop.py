#!/usr/bin/env python3
# ============================================================================
# credit_loop.py : cycle model of ingress credits and crossbar
# ============================================================================

import argparse
import random
import sys
from concurrent.futures import ProcessPoolExecutor

PORTS = 4
CHANNELS = 8
BANKS = 16
QUEUE_DEPTH = 16
WINDOW_DEPTH = 24
TARGET = 3900


# ----------------------------------------------------------------------------
# Allocator
# ----------------------------------------------------------------------------

def round_robin(candidates, pointer, size):
    for offset in range(size):
        index = (pointer + offset) % size
        if index in candidates:
            return index
    return None


def allocate(requests, grant_pointer, accept_pointer, iterations):
    free_inputs = set(range(PORTS))
    free_outputs = set(range(CHANNELS))
    matches = []

    for iteration in range(iterations):
        grants = {}
        for channel in sorted(free_outputs):
            requesters = {p for p in free_inputs if requests[p][channel]}
            port = round_robin(requesters, grant_pointer[channel], PORTS)
            if port is not None:
                grants.setdefault(port, set()).add(channel)

        for port, offered in grants.items():
            channel = round_robin(offered, accept_pointer[port], CHANNELS)
            matches.append((port, channel))
            free_inputs.discard(port)
            free_outputs.discard(channel)
            if iteration == 0:
                grant_pointer[channel] = (port + 1) % PORTS
                accept_pointer[port] = (channel + 1) % CHANNELS

    return matches


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def run(depth, turnaround, iterations, rule, bank_credits, cycles, seed):
    rng = random.Random(seed)

    # Host
    host_credits = [[] for _ in range(PORTS)]
    pins = [None] * PORTS

    # Ingress and input buffers. An entry is [channel, bank], oldest first.
    ingress = [None] * PORTS
    buffers = [[] for _ in range(PORTS)]
    selected = [[None] * CHANNELS for _ in range(PORTS)]
    requests = [[False] * CHANNELS for _ in range(PORTS)]
    owed = [depth] * PORTS
    credit_out = [False] * PORTS

    # Crossbar, bank credits and transport toward the partitions
    bank_credit = [[bank_credits] * BANKS for _ in range(CHANNELS)]
    offer = [[True] * BANKS for _ in range(CHANNELS)]
    give = [None] * CHANNELS
    grant_pointer = [0] * CHANNELS
    accept_pointer = [0] * PORTS
    crossbar_out = [None] * CHANNELS
    transport = [None] * CHANNELS
    partition_in = [None] * CHANNELS

    # Partition drain and free return
    queue_count = [[0] * BANKS for _ in range(CHANNELS)]
    queue_head = [[0] * BANKS for _ in range(CHANNELS)]
    refill_pointer = [0] * CHANNELS
    window = [0] * CHANNELS
    load = [None] * CHANNELS
    free_transport = [None] * CHANNELS

    accepted = 0

    for now in range(cycles):

        # Host samples the credit and launches after its turnaround
        next_pins = [None] * PORTS
        for p in range(PORTS):
            if credit_out[p]:
                host_credits[p].append(now + turnaround)
            if host_credits[p] and host_credits[p][0] <= now:
                host_credits[p].pop(0)
                next_pins[p] = [rng.randrange(CHANNELS), rng.randrange(BANKS)]

        # Ingress register
        next_ingress = list(pins)
        accepted += sum(1 for element in pins if element is not None)

        # Allocation from the registered requests, and departures
        matches = allocate(requests, grant_pointer, accept_pointer, iterations)
        consume = [[0] * BANKS for _ in range(CHANNELS)]
        leaving = [0] * PORTS
        next_crossbar_out = [None] * CHANNELS
        for port, channel in matches:
            entry = selected[port][channel]
            if entry is None or bank_credit[channel][entry[1]] < 1:
                raise RuntimeError(f"grant without an element or a credit at cycle {now}")
            buffers[port].remove(entry)
            consume[channel][entry[1]] = 1
            next_crossbar_out[channel] = entry
            leaving[port] = 1

        # Bank credits and the offer for the next cycle
        next_offer = [[False] * BANKS for _ in range(CHANNELS)]
        exact = [[False] * BANKS for _ in range(CHANNELS)]
        for c in range(CHANNELS):
            for b in range(BANKS):
                credit = bank_credit[c][b] - consume[c][b] + int(give[c] == b)
                if credit > bank_credits:
                    raise RuntimeError(f"bank credit {c}.{b} above limit at cycle {now}")
                exact[c][b] = bank_credit[c][b] - consume[c][b] > 0
                next_offer[c][b] = credit >= 2 or free_transport[c] == b
                bank_credit[c][b] = credit

        # With the offer rule the requests come from the registered offer.
        # The exact rule uses the credits less this cycle's grants.
        lookup = offer if rule == "offer" else exact

        # Owed credits, one pulse a cycle
        next_credit_out = [owed[p] > 0 for p in range(PORTS)]
        for p in range(PORTS):
            owed[p] += leaving[p] - int(next_credit_out[p])

        # Requests and selected entries of the next cycle
        for p in range(PORTS):
            next_requests = [False] * CHANNELS
            next_selected = [None] * CHANNELS
            for entry in buffers[p]:
                channel, bank = entry
                if lookup[channel][bank]:
                    next_requests[channel] = True
                    if next_selected[channel] is None:
                        next_selected[channel] = entry

            # A newcomer requests only when every bank of its channel is
            # offered under the offer rule, or its own bank under the exact one
            if ingress[p] is not None:
                entry = ingress[p]
                buffers[p].append(entry)
                if len(buffers[p]) > depth:
                    raise RuntimeError(f"port {p} input buffer overflow at cycle {now}")
                channel, bank = entry
                opened = all(offer[channel]) if rule == "offer" else exact[channel][bank]
                if opened and not next_requests[channel]:
                    next_requests[channel] = True
                    next_selected[channel] = entry
            requests[p] = next_requests
            selected[p] = next_selected

        # Partition: one selection a cycle, and the refill pops one entry a
        # cycle into a vacant window entry, loading it in the next cycle
        next_load = [None] * CHANNELS
        for c in range(CHANNELS):
            vacant = WINDOW_DEPTH - window[c] - int(load[c] is not None) > 0
            busy = None
            if partition_in[c] is not None:
                bank = partition_in[c][1]
                tail = (queue_head[c][bank] + queue_count[c][bank]) % QUEUE_DEPTH
                busy = (bank, tail // 2)
            candidates = {b for b in range(BANKS)
                          if queue_count[c][b] > 0 and busy != (b, queue_head[c][b] // 2)}
            bank = round_robin(candidates, refill_pointer[c], BANKS) if vacant else None
            if window[c] > 0:
                window[c] -= 1
            if load[c] is not None:
                window[c] += 1
            if bank is not None:
                queue_count[c][bank] -= 1
                queue_head[c][bank] = (queue_head[c][bank] + 1) % QUEUE_DEPTH
                refill_pointer[c] = (bank + 1) % BANKS
                next_load[c] = bank

        # Bank queue write
        for c in range(CHANNELS):
            if partition_in[c] is not None:
                bank = partition_in[c][1]
                queue_count[c][bank] += 1
                if queue_count[c][bank] > bank_credits:
                    raise RuntimeError(f"bank queue {c}.{bank} overflow at cycle {now}")

        # Registers. The free pulse leaves with the load, passes the
        # transport stage and is registered again at the crossbar.
        give = free_transport
        free_transport = load
        load = next_load
        offer = next_offer
        partition_in = transport
        transport = crossbar_out
        crossbar_out = next_crossbar_out
        pins = next_pins
        ingress = next_ingress
        credit_out = next_credit_out

    # Credit conservation at the end of the run
    for p in range(PORTS):
        held = (len(host_credits[p]) + int(pins[p] is not None) + int(ingress[p] is not None)
                + len(buffers[p]) + owed[p] + int(credit_out[p]))
        if held != depth:
            raise RuntimeError(f"port {p} holds {held} credits, expected {depth}")

    return accepted * 1000 / cycles


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Credit loop and allocator throughput")
    parser.add_argument("--depths", type=int, nargs="+", default=[8, 12])
    parser.add_argument("--turnarounds", type=int, nargs="+", default=[0, 1, 2, 3, 4])
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--rule", choices=["offer", "exact"], default="offer")
    parser.add_argument("--bank-credits", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-depth", type=int, default=12)
    parser.add_argument("--check-turnaround", type=int, default=4)
    parser.add_argument("--target", type=float, default=TARGET)
    args = parser.parse_args()

    jobs = [(d, t, args.iterations, args.rule, args.bank_credits, args.cycles, s)
            for d in args.depths for t in args.turnarounds for s in args.seeds]
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(run, *zip(*jobs)))

    figures = {}
    for job, figure in zip(jobs, results):
        figures.setdefault((job[0], job[1]), []).append(figure)

    print(f"Elements accepted per 1,000 cycles, {args.rule} rule, "
          f"{args.iterations} iteration(s), {args.bank_credits} bank credits, {args.cycles} cycles, "
          f"worst of seeds {' '.join(map(str, args.seeds))}")
    print()
    print("depth  " + "".join(f"  turn {t}" for t in args.turnarounds))
    for d in args.depths:
        row = "".join(f"  {min(figures[(d, t)]):6.0f}" for t in args.turnarounds)
        print(f"{d:5d}  {row}")
    print()

    key = (args.check_depth, args.check_turnaround)
    if key not in figures:
        print(f"FAIL no run at depth {key[0]} and turnaround {key[1]}")
        return 1
    worst = min(figures[key])
    print(f"FIGURE credit_loop_per_kcycle {worst:.0f} "
          f"(depth {key[0]}, turnaround {key[1]}, {args.rule} rule, "
          f"{args.iterations} iteration(s))")
    if worst < args.target:
        print(f"FAIL {worst:.0f} is below {args.target:.0f}")
        return 1
    print(f"PASS {worst:.0f} is at least {args.target:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
