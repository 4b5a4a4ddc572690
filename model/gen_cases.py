#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import os
import random
import sys

import sma_model as sm

# Stimulus operations
OP_END = 0x00
OP_ROWS = 0x01
OP_IDLE = 0x02
OP_DRAIN = 0x03
OP_WAIT_DRAIN = 0x04
OP_WAIT_RESULT = 0x05
OP_OVF_MODE = 0x06
OP_RES_MODE = 0x07
OP_WINDOW_START = 0x08
OP_WINDOW_END = 0x09
OP_WAIT_CREDITS = 0x0A
OP_WAIT_BUSY = 0x0B
OP_WAIT_BEATS = 0x0C
OP_RESET = 0x10
OP_RING_PROBE = 0x11
OP_STATUS_CHECK = 0x12
OP_OVF_WATCH = 0x13
OP_OVF_ORDER = 0x14

# Receiver modes
READY_HIGH = 0
READY_HOLD_LOW = 1
READY_RANDOM = 2

# Reset selection
RESET_CORE = 1
RESET_RING = 2

# Expected-result line kinds
LINE_GROUP = 1
LINE_TOTAL_FIRST = 2
LINE_TOTAL_LAST = 3

STIM_DIGITS = 136
EXPECT_DIGITS = 88

# Memory sizes of the testbench, which keeps one line free after the last
STIM_LINES = 8192
EXPECT_LINES = 4096


class Case:
    """Stimulus and expected results of one testbench case."""

    def __init__(self, name, seed_name):
        self.name = name
        self.seed_name = seed_name
        self.random = random.Random(seed_name)
        self.stim = []
        self.expect = []
        self.epoch = 0
        self.epoch_rows = []
        self.used_rows = set()
        self.drain_open = False
        self.ovf = (READY_HIGH, 0)

    # Stimulus
    def op(self, code, arg=0, mask=0, data=0):
        word = (code << 536) | ((arg & 0xFFFF) << 520) | ((mask & 0xFF) << 512) | data
        self.stim.append(word)

    def value(self, mean=0, spread=12000):
        return max(-32768, min(32767, int(self.random.gauss(mean, spread))))

    def unique_row(self, key, x=None, y=None):
        """Row word for key, moving x or y until the row differs from every earlier one."""
        x = self.value() if x is None else x
        y = self.value() if y is None else y
        while sm.row_word(key, x, y) in self.used_rows:
            x = self.value()
        self.used_rows.add(sm.row_word(key, x, y))
        return x, y

    def rows(self, beat):
        """Send one beat, a list of (port, key) or (port, key, x, y)."""
        assert not self.drain_open, "rows between a drain and its first result"
        mask = 0
        data = 0
        for entry in beat:
            port, key = entry[0], entry[1]
            x, y = (entry[2], entry[3]) if len(entry) > 2 else (None, None)
            x, y = self.unique_row(key, x, y)
            assert not mask & (1 << port), "two rows on one port in one beat"
            mask |= 1 << port
            data |= sm.row_word(key, x, y) << (64 * port)
            self.epoch_rows.append((port, key, x, y))
        self.op(OP_ROWS, 0, mask, data)

    def idle(self, cycles):
        if cycles > 0:
            self.op(OP_IDLE, cycles)

    def drain(self, measure=False, wait=True, settle=True):
        if settle:
            self.op(OP_WAIT_CREDITS)
        self.op(OP_DRAIN, 1 if measure else 0)
        self.close_epoch(voided=False)
        if wait:
            self.op(OP_WAIT_DRAIN)
        else:
            self.drain_open = True

    def wait_result(self):
        self.op(OP_WAIT_RESULT)
        self.drain_open = False

    def wait_drain(self):
        self.op(OP_WAIT_DRAIN)
        self.drain_open = False

    def wait_busy(self):
        """Read STATUS until it shows drain busy, after which rows belong to the next epoch."""
        self.op(OP_WAIT_BUSY)
        self.drain_open = False

    def wait_beats(self, beats):
        self.op(OP_WAIT_BEATS, beats)
        self.drain_open = False

    def reset(self, which, length_ns=0):
        self.op(OP_RESET, length_ns, which)
        if which & RESET_CORE:
            self.close_epoch(voided=True)

    def ovf_mode(self, mode, arg=0):
        self.op(OP_OVF_MODE, arg, mode)
        self.ovf = (mode, arg)

    def status_check(self):
        """Compare every lane's group count with the epoch so far, overflow port open."""
        mode, arg = self.ovf
        self.op(OP_OVF_MODE, 0, READY_HIGH)
        self.op(OP_STATUS_CHECK)
        self.op(OP_OVF_MODE, arg, mode)

    def res_mode(self, mode, arg=0):
        self.op(OP_RES_MODE, arg, mode)

    # Expected results
    def close_epoch(self, voided):
        keys, total = sm.epoch_outcome(self.epoch_rows)
        order = sorted(keys.items(), key=lambda item: (item[1][0], item[1][1], item[0]))
        for key, (lane, set_index, flag, record, index, partners) in order:
            self.expect_line(LINE_GROUP, flag, lane, set_index, sm.group_beat(key, record),
                             index, partners)
        if not voided:
            first, last = sm.total_beats(total if total else sm.Record())
            total_flag = sm.STORED if total else sm.EITHER
            self.expect_line(LINE_TOTAL_FIRST, total_flag, 0, 0, first)
            self.expect_line(LINE_TOTAL_LAST, total_flag, 0, 0, last)
        self.epoch += 1
        self.epoch_rows = []

    def expect_line(self, kind, flag, lane, set_index, beat, index=0, partners=0):
        word = (index << 344) | (partners << 336) | (kind << 328) | (self.epoch << 312)
        word |= (flag << 304) | (lane << 296)
        word |= (set_index << 288) | beat
        self.expect.append(word)

    def write(self, folder):
        assert not self.epoch_rows, f"{self.name}: rows after the last drain"
        self.op(OP_END)
        assert len(self.stim) < STIM_LINES, f"{self.name}: too many operations"
        assert len(self.expect) < EXPECT_LINES, f"{self.name}: too many expected lines"
        banner = (f"// Generated by model/gen_cases.py from seed \"{self.seed_name}\". "
                  "Do not edit.\n")
        stim_path = os.path.join(folder, f"{self.name}.stim.hex")
        with open(stim_path, "w") as handle:
            handle.write(banner)
            handle.write(f"// {len(self.stim)} operations of op[543:536] arg[535:520] "
                         "mask[519:512] row_data[511:0]\n")
            for word in self.stim:
                handle.write(f"{word:0{STIM_DIGITS}x}\n")
        expect_path = os.path.join(folder, f"{self.name}.expect.hex")
        with open(expect_path, "w") as handle:
            handle.write(banner)
            handle.write(f"// {len(self.expect)} lines of index[351:344] partners[343:336] "
                         "kind[335:328] epoch[327:312] flag[311:304] lane[303:296] set[295:288] "
                         "beat[287:0]\n")
            for word in self.expect:
                handle.write(f"{word:0{EXPECT_DIGITS}x}\n")
        print(f"gen_cases: {self.name}: {len(self.stim)} operations, {self.epoch} epochs, "
              f"{len(self.expect)} expected lines")


# Key pools
def fresh_key(case, lane, set_index, taken):
    while True:
        key = sm.key_from(lane, set_index, case.random.getrandbits(23))
        if key not in taken:
            taken.add(key)
            return key


def lane_pool(case, lane, groups, taken, extra_sets=0):
    """Keys for one lane, at most two per set, plus a third key in extra_sets sets."""
    pool = []
    sets = list(range(sm.SET_COUNT))
    case.random.shuffle(sets)
    for index in range(groups):
        pool.append(fresh_key(case, lane, sets[index // 2 if groups > 64 else index], taken))
    full_sets = {sm.set_of(key) for key in pool}
    for set_index in list(full_sets)[:extra_sets]:
        while sum(1 for key in pool if sm.set_of(key) == set_index) < 3:
            pool.append(fresh_key(case, lane, set_index, taken))
    return pool


def weighted_choice(case, pool):
    # Favour the first keys of a pool, so some groups are hot and some are cold
    index = min(int(case.random.expovariate(3.0 / len(pool))), len(pool) - 1)
    return pool[index]


# Cases
def case_fill():
    case = Case("fill", "fill groups for directed runs")
    taken = set()
    counts = [3, 0, 7, 1, 0, 12, 2, 5]
    keys = []
    for lane, count in enumerate(counts):
        keys += lane_pool(case, lane, count, taken)
    case.op(OP_WAIT_CREDITS)
    for key in keys:
        for _ in range(case.random.randint(1, 3)):
            case.rows([(case.random.randrange(8), key)])
    case.drain()
    return case


def case_ring():
    case = Case("ring", "groups for the ring register test")
    taken = set()
    counts = [2, 9, 0, 4, 6, 1, 0, 3]
    keys = []
    for lane, count in enumerate(counts):
        keys += lane_pool(case, lane, count, taken)
    case.op(OP_WAIT_CREDITS)
    for key in keys:
        case.rows([(case.random.randrange(8), key)])

    # Fill one set of lane 4, then hold overflow rows of a third key inside the unit
    owners = [fresh_key(case, 4, 50, taken) for _ in range(2)]
    intruder = fresh_key(case, 4, 50, taken)
    case.rows([(0, owners[0])])
    case.rows([(0, owners[1])])
    case.op(OP_WAIT_CREDITS)
    case.ovf_mode(READY_HOLD_LOW, 30000)
    for _ in range(16):
        case.rows([(0, intruder)])
    case.close_epoch(voided=False)
    return case


def case_drain_rate():
    case = Case("drain_rate", "drain rate on a partly filled table")
    taken = set()
    counts = [20, 0, 128, 1, 0, 60, 2, 0]
    pools = [lane_pool(case, lane, count, taken) for lane, count in enumerate(counts)]
    keys = [key for pool in pools for key in pool]
    case.random.shuffle(keys)
    case.op(OP_WAIT_CREDITS)
    for start in range(0, len(keys), 8):
        chunk = keys[start:start + 8]
        case.rows([(port, key) for port, key in enumerate(chunk)])
    case.status_check()
    case.drain(measure=True)

    # Refill every entry twice, so each new group lands on an entry with an old record
    for _ in range(2):
        taken = set()
        pools = [lane_pool(case, lane, 128, taken) for lane in range(8)]
        for index in range(128):
            case.rows([(port, pools[(port + index) % 8][index]) for port in range(8)])
        case.drain()
    return case


def case_workload(beats):
    case = Case("workload", "sustained workload of eight lanes")
    taken = set()
    pools = [lane_pool(case, lane, 96, taken, extra_sets=2) for lane in range(8)]
    means = {}
    for pool in pools:
        for key in pool:
            means[key] = (case.random.randint(-8000, 8000), case.random.randint(-8000, 8000))
    case.op(OP_WAIT_CREDITS)
    case.op(OP_WINDOW_START)
    for _ in range(beats):
        lanes = list(range(8))
        case.random.shuffle(lanes)
        beat = []
        for port, lane in enumerate(lanes):
            key = weighted_choice(case, pools[lane])
            mean_x, mean_y = means[key]
            beat.append((port, key, case.value(mean_x, 3000), case.value(mean_y, 3000)))
        case.rows(beat)
    case.op(OP_WINDOW_END)
    case.status_check()
    case.drain()
    return case


def random_epoch(case, beats, density, lanes_hot, third_keys):
    """Random rows on random ports for one epoch."""
    taken = set()
    pools = [lane_pool(case, lane, case.random.randint(4, 60), taken, extra_sets=third_keys)
             for lane in range(8)]
    for _ in range(beats):
        beat = []
        for port in range(8):
            if case.random.random() < density:
                lane = case.random.choice(lanes_hot) if lanes_hot else case.random.randrange(8)
                beat.append((port, weighted_choice(case, pools[lane])))
        if beat:
            case.rows(beat)
        if case.random.random() < 0.05:
            case.idle(case.random.randint(1, 20))


def overflow_saturation(case, beats):
    """Overflow rows from every lane at once, more than the overflow port can carry."""
    taken = set()
    owners = [[fresh_key(case, lane, 9, taken) for _ in range(2)] for lane in range(8)]
    intruders = [[fresh_key(case, lane, 9, taken) for _ in range(3)] for lane in range(8)]
    case.op(OP_WAIT_CREDITS)
    for index in range(2):
        case.rows([(lane, owners[lane][index]) for lane in range(8)])
    case.op(OP_WAIT_CREDITS)
    case.idle(40)
    mode, arg = case.ovf
    case.op(OP_OVF_MODE, 30, READY_RANDOM)
    case.op(OP_OVF_WATCH, 1)
    for index in range(beats):
        case.rows([(port, intruders[(port + index) % 8][index % 3]) for port in range(8)])

    # Open the port and let every overflow row leave before the window closes
    case.op(OP_OVF_MODE, 0, READY_HIGH)
    case.op(OP_WAIT_CREDITS)
    case.idle(300)
    case.op(OP_OVF_WATCH, 0)
    case.op(OP_OVF_MODE, arg, mode)
    case.ovf = (mode, arg)
    case.drain()


def overflow_repeat(case, beats):
    """The same overflow burst after two core resets, which must leave in the same lane order."""
    taken = set()
    owners = [[fresh_key(case, lane, 21, taken) for _ in range(2)] for lane in range(8)]
    intruders = [[fresh_key(case, lane, 21, taken) for _ in range(3)] for lane in range(8)]
    case.ovf_mode(READY_HIGH)
    for attempt in range(2):
        case.reset(RESET_CORE)
        case.op(OP_WAIT_CREDITS)
        for index in range(2):
            case.rows([(lane, owners[lane][index]) for lane in range(8)])
        case.op(OP_WAIT_CREDITS)
        case.idle(40)
        case.op(OP_OVF_ORDER, 1)
        for index in range(beats):
            case.rows([(port, intruders[(port + index) % 8][index % 3]) for port in range(8)])
        case.op(OP_WAIT_CREDITS)
        case.op(OP_OVF_ORDER, 2 if attempt else 0)

        # Move the merge away from where the burst left it. The lanes of the first three
        # stations sent a multiple of six rows, and one more row of lane 4 breaks that.
        if attempt == 0:
            case.rows([(4, intruders[4][0])])
            case.op(OP_WAIT_CREDITS)
            case.idle(100)
    case.drain()


def case_random(name, seed_name, epochs, ovf_ready_pct, res_ready_pct, third_keys):
    case = Case(name, seed_name)
    case.ovf_mode(READY_RANDOM, ovf_ready_pct)
    case.res_mode(READY_RANDOM, res_ready_pct)
    case.op(OP_WAIT_CREDITS)
    for epoch in range(epochs):
        style = epoch % 4
        if style == 0:
            random_epoch(case, case.random.randint(150, 300), 0.8, None, third_keys)
        elif style == 1:
            random_epoch(case, case.random.randint(60, 120), 0.9, [case.random.randrange(8)],
                         third_keys)
        elif style == 2:
            random_epoch(case, case.random.randint(100, 250), 0.35, [0, 3, 6], third_keys + 2)
        case.status_check()
        case.drain()
    return case


def review_r1(case, lane, port, taken):
    """R1 sequences on one port into one lane, each in sets of its own."""
    next_set = iter(range(sm.SET_COUNT))

    def key_in(set_index):
        return fresh_key(case, lane, set_index, taken)

    def sequence(keys_and_gaps, filler=None):
        """Rows on one port, each after a gap; filler rows of another set fill the gaps."""
        case.op(OP_WAIT_CREDITS)
        for gap, key in keys_and_gaps:
            for _ in range(gap):
                if filler is None:
                    case.idle(1)
                else:
                    case.rows([(port, filler)])
            case.rows([(port, key)])

    # Same key and other way at distance 1, 2 and 3
    for distance in (1, 2, 3):
        for filled in (False, True):
            set_index = next(next_set)
            filler = key_in(next(next_set)) if filled else None
            first = key_in(set_index)
            sequence([(0, first), (distance - 1, first)], filler)
            set_index = next(next_set)
            first = key_in(set_index)
            other = key_in(set_index)
            sequence([(0, first), (distance - 1, other), (0, other), (0, first)], filler)

    # An older group in the set: new key then old group, then a third key
    for distance in (1, 2, 3):
        set_index = next(next_set)
        old = key_in(set_index)
        sequence([(0, old)])
        case.idle(30)
        first = key_in(set_index)
        third = key_in(set_index)
        sequence([(0, first), (distance - 1, old), (0, third), (0, old), (0, first)])

    # Two and three new keys of one set back to back
    set_index = next(next_set)
    sequence([(0, key_in(set_index)), (0, key_in(set_index))])
    set_index = next(next_set)
    keys = [key_in(set_index) for _ in range(3)]
    sequence([(0, keys[0]), (0, keys[1]), (0, keys[2]), (0, keys[2]), (0, keys[0])])

    # Hits on consecutive cycles and alternating groups
    set_index = next(next_set)
    hot = key_in(set_index)
    sequence([(0, hot)] * 10)
    set_index = next(next_set)
    pair = [key_in(set_index), key_in(set_index)]
    sequence([(0, pair[index % 2]) for index in range(10)])


def case_random_c():
    case = case_random("random_c", "random traffic c with a slow overflow receiver", 6, 8, 40, 6)
    overflow_saturation(case, 300)
    return case


def case_review():
    case = Case("review", "review cases R1 and R3")
    taken = set()
    for lane in range(8):
        review_r1(case, lane, (lane * 3 + 2) % 8, taken)
    case.drain()

    # R3 overflow port held low across a drain
    rows_lane = 2
    set_index = 17
    owners = [fresh_key(case, rows_lane, set_index, taken) for _ in range(2)]
    intruders = [fresh_key(case, rows_lane, set_index, taken) for _ in range(3)]
    others = [fresh_key(case, lane, set_index, taken) for lane in (0, 4, 7)]
    case.op(OP_WAIT_CREDITS)
    case.rows([(0, owners[0]), (1, others[0])])
    case.rows([(0, owners[1]), (1, others[1])])
    case.rows([(0, owners[0]), (3, others[2])])
    case.op(OP_WAIT_CREDITS)
    case.idle(40)
    case.ovf_mode(READY_HOLD_LOW, 1500)
    for index in range(10):
        case.rows([(0, intruders[index % 3]), (4, others[index % 3])])
    case.drain()
    case.ovf_mode(READY_HIGH)

    # R3 result port held low while rows of the next epoch arrive
    pools = [lane_pool(case, lane, 6, taken) for lane in range(8)]
    for index in range(24):
        case.rows([(port, case.random.choice(pools[(port + index) % 8])) for port in range(8)])
    case.res_mode(READY_HOLD_LOW, 800)
    case.drain(wait=False)
    case.wait_result()
    pools = [lane_pool(case, lane, 5, taken) for lane in range(8)]
    for index in range(30):
        case.rows([(port, case.random.choice(pools[(port * 3 + index) % 8]))
                   for port in range(8)])
    case.wait_drain()
    case.res_mode(READY_HIGH)
    case.drain()

    # Drain of an empty store
    case.drain()

    drain_epoch_cases(case, taken)
    overflow_before_results(case, taken)
    reset_cuts_drain(case)
    return case


def keys_outside(case, lane, skip_set, count, taken):
    sets = [index for index in range(sm.SET_COUNT) if index != skip_set]
    case.random.shuffle(sets)
    return [fresh_key(case, lane, sets[index % len(sets)], taken) for index in range(count)]


def drain_epoch_cases(case, taken):
    """Rows still waiting in the ports when the drain command lands belong to the drained epoch."""
    lane = 3

    # Fill every port with rows for lane 3, then write the drain at once
    pool = keys_outside(case, lane, -1, 48, taken)
    case.op(OP_WAIT_CREDITS)
    case.res_mode(READY_HOLD_LOW, 2000)
    for _ in range(8):
        case.rows([(port, case.random.choice(pool)) for port in range(8)])
    case.drain(settle=False, wait=False)

    # Send rows of the next epoch once STATUS shows the drain
    case.wait_busy()
    later = keys_outside(case, lane, -1, 8, taken)
    case.rows([(port, later[port]) for port in range(8)])
    case.wait_drain()
    case.res_mode(READY_HIGH)
    case.drain()

    # Stop lane 3 with a full overflow buffer, so rows still wait in the ports at the drain
    set_index = 40
    owners = [fresh_key(case, lane, set_index, taken) for _ in range(2)]
    intruders = [fresh_key(case, lane, set_index, taken) for _ in range(3)]
    pool = keys_outside(case, lane, set_index, 40, taken)
    case.op(OP_WAIT_CREDITS)
    case.rows([(0, owners[0])])
    case.rows([(0, owners[1])])
    case.op(OP_WAIT_CREDITS)
    case.idle(40)
    case.ovf_mode(READY_HOLD_LOW, 1500)
    for index in range(8):
        case.rows([(0, intruders[index % 3])])
    for _ in range(5):
        case.rows([(port, case.random.choice(pool)) for port in range(8)])
    case.drain(settle=False, wait=False)
    case.wait_busy()
    case.wait_drain()
    case.ovf_mode(READY_HIGH)


def overflow_before_results(case, taken):
    """Overflow rows leave before the first result beat of their drain, and after the last
    beat of the drain before."""

    # End an epoch with one full-set row in each of lanes 0, 3 and 7. The three rows fit in
    # the overflow chain, so the lanes are idle while ovf_ready is low.
    lanes = (0, 3, 7)
    set_index = 23
    owners = {lane: [fresh_key(case, lane, set_index, taken) for _ in range(2)] for lane in lanes}
    intruders = {lane: fresh_key(case, lane, set_index, taken) for lane in lanes}
    pool = [key for lane in (1, 2, 4, 5, 6)
            for key in keys_outside(case, lane, set_index, 4, taken)]
    case.op(OP_WAIT_CREDITS)
    for index in range(2):
        case.rows([(lane, owners[lane][index]) for lane in lanes])
    for index in range(3):
        case.rows([(port, case.random.choice(pool)) for port in range(8)])
    case.op(OP_WAIT_CREDITS)
    case.idle(40)
    case.ovf_mode(READY_HOLD_LOW, 1000)
    case.rows([(lane, intruders[lane]) for lane in lanes])
    case.drain()
    case.ovf_mode(READY_HIGH)

    # Fill a set in each of lanes 0, 5 and 6
    lanes = (0, 5, 6)
    set_index = 12
    owners = {lane: [fresh_key(case, lane, set_index, taken) for _ in range(2)] for lane in lanes}
    intruders = {lane: [fresh_key(case, lane, set_index, taken) for _ in range(2)]
                 for lane in lanes}
    pool = [key for lane in (1, 2, 4, 7) for key in keys_outside(case, lane, set_index, 6, taken)]
    case.op(OP_WAIT_CREDITS)
    for index in range(2):
        case.rows([(lane, owners[lane][index]) for lane in lanes])
    case.op(OP_WAIT_CREDITS)
    case.idle(40)

    # Hold both output ports, then end the epoch with rows of full sets
    case.res_mode(READY_HOLD_LOW, 3000)
    case.ovf_mode(READY_HOLD_LOW, 1200)
    for index in range(4):
        beat = [(lane, intruders[lane][index % 2]) for lane in lanes]
        beat += [(port, case.random.choice(pool)) for port in (1, 2, 3)]
        case.rows(beat)
    case.drain(wait=False)
    case.wait_result()

    # Send full-set rows of the next epoch while the drain is held
    lane = 2
    next_owners = [fresh_key(case, lane, set_index, taken) for _ in range(2)]
    next_intruders = [fresh_key(case, lane, set_index, taken) for _ in range(2)]
    case.rows([(1, next_owners[0])])
    case.rows([(1, next_owners[1])])
    for index in range(4):
        case.rows([(1, next_intruders[index % 2]), (4, case.random.choice(pool))])
    case.wait_drain()
    case.res_mode(READY_HIGH)
    case.ovf_mode(READY_HIGH)
    case.drain()


def reset_cuts_drain(case):
    """A core reset cuts a drain of many groups, and the next drain starts a new result set."""
    taken = set()
    pools = [lane_pool(case, lane, 40, taken) for lane in range(8)]

    def fill(beats, step):
        case.op(OP_WAIT_CREDITS)
        for index in range(beats):
            case.rows([(port, pools[(port * step + index) % 8][index % 40]) for port in range(8)])

    # Cut a drain after 60 beats, with the result port always ready
    fill(40, 1)
    case.drain(wait=False)
    case.wait_beats(60)
    case.reset(RESET_CORE)
    fill(30, 3)
    case.drain()

    # Cut a drain whose first beat is held, then refill the same keys
    fill(40, 5)
    case.res_mode(READY_HOLD_LOW, 400)
    case.drain(wait=False)
    case.wait_result()
    case.reset(RESET_CORE)
    case.res_mode(READY_RANDOM, 60)
    fill(40, 7)
    case.drain()
    case.res_mode(READY_HIGH)


def case_resets():
    case = Case("resets", "resets in mid-traffic")
    case.ovf_mode(READY_RANDOM, 70)
    case.res_mode(READY_RANDOM, 80)
    case.op(OP_WAIT_CREDITS)
    for which, length_ns in ((RESET_CORE, 200), (RESET_RING, 60), (RESET_CORE | RESET_RING, 50),
                             (RESET_CORE, 0), (RESET_RING, 0), (RESET_CORE | RESET_RING, 0)):
        random_epoch(case, 80, 0.7, None, 1)
        case.reset(which, length_ns)

        # Rows right after the reset, first one that credits allow
        taken = set()
        keys = [fresh_key(case, lane, 5, taken) for lane in range(8)]
        case.rows([(3, keys[0])])
        case.rows([(port, keys[port]) for port in range(8)])
        random_epoch(case, 60, 0.7, None, 1)
        case.op(OP_RING_PROBE, case.random.getrandbits(16))
        case.status_check()
        case.drain()
    overflow_repeat(case, 60)
    return case


def main():
    parser = argparse.ArgumentParser()
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--workload-beats", type=int, default=3000)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = [
        case_fill(),
        case_ring(),
        case_drain_rate(),
        case_workload(arguments.workload_beats),
        case_random("random_a", "random traffic a", 5, 50, 50, 2),
        case_random("random_b", "random traffic b", 6, 25, 70, 4),
        case_random_c(),
        case_review(),
        case_resets(),
    ]
    for case in cases:
        case.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
