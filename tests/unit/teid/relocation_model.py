#!/usr/bin/env python3
# ============================================================================
# relocation_model.py : TEID table occupancy under turnover, with relocation
# ============================================================================
"""The mover budget is the number of stash entries the mover may try
between two events; "until idle" lets it run until a full pass moves
nothing."""

import argparse
import random
import statistics

MASK = 0xFFFFFFFF


def hash0(teid):
    x = teid
    x ^= (x << 13) & MASK
    x ^= x >> 17
    x ^= (x << 5) & MASK
    return x ^ 0x9E3779B9


def hash1(teid):
    x = teid ^ 0x7F4A7C15
    x ^= x >> 16
    x ^= (x << 9) & MASK
    x ^= x >> 11
    x ^= (x << 3) & MASK
    return x


def unhash0(h):
    y = h ^ 0x9E3779B9
    y ^= (y << 5) & MASK
    y ^= (y << 10) & MASK
    y ^= (y << 20) & MASK
    y ^= y >> 17
    y ^= (y << 13) & MASK
    y ^= (y << 26) & MASK
    return y


def unhash1(h):
    y = h
    y ^= (y << 3) & MASK
    y ^= (y << 6) & MASK
    y ^= (y << 12) & MASK
    y ^= (y << 24) & MASK
    y ^= y >> 11
    y ^= y >> 22
    y ^= (y << 9) & MASK
    y ^= (y << 18) & MASK
    y ^= y >> 16
    return y ^ 0x7F4A7C15


HASH = (hash0, hash1)
UNHASH = (unhash0, unhash1)


class Table:
    def __init__(self):
        # bucket slot holds a quotient or None
        self.way = [[[None] * 3 for _ in range(256)] for _ in range(2)]
        self.stash = [None] * 16
        self.pointer = 0
        self.rejected = 0

    @staticmethod
    def split(teid, way):
        h = HASH[way](teid)
        return h & 0xFF, h >> 8

    def find(self, teid):
        for way in (0, 1):
            bucket, quot = self.split(teid, way)
            if quot in self.way[way][bucket]:
                return way, bucket, self.way[way][bucket].index(quot)
        if teid in self.stash:
            return 2, 0, self.stash.index(teid)
        return None

    def create(self, teid):
        if self.find(teid):
            return True
        bucket0, quot0 = self.split(teid, 0)
        bucket1, quot1 = self.split(teid, 1)
        words = (self.way[0][bucket0], self.way[1][bucket1])
        count0 = 3 - words[0].count(None)
        count1 = 3 - words[1].count(None)
        way = 1 if count1 < count0 else 0
        if None in words[way]:
            words[way][words[way].index(None)] = (quot0, quot1)[way]
            return True
        if None in self.stash:
            self.stash[self.stash.index(None)] = teid
            return True
        self.rejected += 1
        return False

    def delete(self, teid):
        place = self.find(teid)
        if place is None:
            return
        way, bucket, slot = place
        if way == 2:
            self.stash[slot] = None
        else:
            self.way[way][bucket][slot] = None

    def move(self, index):
        """One mover attempt on stash entry index; True when it moved."""
        teid = self.stash[index]
        bucket0, quot0 = self.split(teid, 0)
        bucket1, quot1 = self.split(teid, 1)
        homes = (self.way[0][bucket0], self.way[1][bucket1])
        count0 = 3 - homes[0].count(None)
        count1 = 3 - homes[1].count(None)
        way = 1 if count1 < count0 else 0
        if None in homes[way]:
            homes[way][homes[way].index(None)] = (quot0, quot1)[way]
            self.stash[index] = None
            return "free"
        for way, bucket, quot in ((0, bucket0, quot0), (1, bucket1, quot1)):
            for slot in range(3):
                resident_quot = homes[way][slot]
                resident = UNHASH[way]((resident_quot << 8) | bucket)
                other_bucket, other_quot = self.split(resident, 1 - way)
                other = self.way[1 - way][other_bucket]
                if None in other:
                    other[other.index(None)] = other_quot
                    homes[way][slot] = quot
                    self.stash[index] = None
                    return "resident"
        return None

    def run_mover(self, budget):
        """Try up to budget stash entries (None: until a full pass fails)."""
        moves = {"free": 0, "resident": 0}
        failures = 0
        tried = 0
        while failures < 16 and (budget is None or tried < budget):
            index = self.pointer
            if self.stash[index] is None:
                failures += 1
                self.pointer = (self.pointer + 1) % 16
                continue
            tried += 1
            result = self.move(index)
            self.pointer = (self.pointer + 1) % 16
            if result:
                moves[result] += 1
                failures = 0
            else:
                failures += 1
        return moves

    def stash_used(self):
        return 16 - self.stash.count(None)


def trial(seed, tunnels, events, budget):
    rng = random.Random(seed)
    table = Table()
    live = []
    samples = []
    moves = {"free": 0, "resident": 0}
    while len(live) < tunnels:
        teid = rng.getrandbits(32)
        if teid in live:
            continue
        if table.create(teid):
            live.append(teid)
        for kind, count in table.run_mover(budget).items():
            moves[kind] += count
    fill_rejected = table.rejected
    fill_peak = table.stash_used()
    for _ in range(events):
        victim = live.pop(rng.randrange(len(live)))
        table.delete(victim)
        for kind, count in table.run_mover(budget).items():
            moves[kind] += count
        teid = rng.getrandbits(32)
        if table.create(teid):
            live.append(teid)
        for kind, count in table.run_mover(budget).items():
            moves[kind] += count
        samples.append(table.stash_used())
    return fill_rejected, fill_peak, table.rejected - fill_rejected, samples, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tunnels", type=int, default=1024)
    parser.add_argument("--events", type=int, default=100000)
    parser.add_argument("--seeds", type=int, default=5)
    args = parser.parse_args()

    for _ in range(10000):
        teid = random.getrandbits(32)
        assert unhash0(hash0(teid)) == teid and unhash1(hash1(teid)) == teid

    print(f"{args.tunnels} tunnels, {args.events} delete and create pairs per seed, {args.seeds} seeds")
    print(f"{'mover budget':>14} {'fill rej':>9} {'turnover rej':>13} {'stash mean':>11}"
          f" {'p99':>4} {'max':>4} {'free moves':>11} {'resident moves':>15}")
    for budget, label in ((0, "none"), (1, "1 per event"), (None, "until idle")):
        fill_rejected = 0
        turnover_rejected = 0
        samples = []
        moves = {"free": 0, "resident": 0}
        for seed in range(args.seeds):
            result = trial(seed, args.tunnels, args.events, budget)
            fill_rejected += result[0]
            turnover_rejected += result[2]
            samples += result[3]
            for kind in moves:
                moves[kind] += result[4][kind]
        samples.sort()
        print(f"{label:>14} {fill_rejected:>9} {turnover_rejected:>13} {statistics.mean(samples):>11.2f}"
              f" {samples[int(0.99 * len(samples))]:>4} {samples[-1]:>4} {moves['free']:>11}"
              f" {moves['resident']:>15}")


if __name__ == "__main__":
    main()
