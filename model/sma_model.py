"""Caisson-SMA reference model"""

KEY_BITS = 32
KEY_MASK = (1 << KEY_BITS) - 1
LANE_COUNT = 8
SET_COUNT = 64
WAY_COUNT = 2
PORT_COUNT = 8

COUNT_BITS = 20
SUM_BITS = 36
SQUARE_BITS = 51
COUNT_LIMIT = (1 << COUNT_BITS) - 1

TOTAL_COUNT_BITS = 31
TOTAL_SUM_BITS = 46
TOTAL_SQUARE_BITS = 61

KIND_GROUP = 0b01
KIND_TOTAL_FIRST = 0b10
KIND_TOTAL_LAST = 0b11

FIRST_MARK = 1 << 279


def key_hash(key):
    key &= KEY_MASK
    first = key ^ ((key << 13) & KEY_MASK)
    second = first ^ (first >> 17)
    return second ^ ((second << 5) & KEY_MASK)


def key_unhash(value):
    # Undo each xor-shift step by repeating it until the shifted copy runs off the word
    second = value & KEY_MASK
    shifted = second
    while shifted:
        shifted = (shifted << 5) & KEY_MASK
        second ^= shifted
    first = second
    shifted = second
    while shifted:
        shifted >>= 17
        first ^= shifted
    key = first
    shifted = first
    while shifted:
        shifted = (shifted << 13) & KEY_MASK
        key ^= shifted
    return key


def lane_of(key):
    return key_hash(key) & 0x7


def set_of(key):
    return (key_hash(key) >> 3) & 0x3F


def tag_of(key):
    return key_hash(key) >> 9


def key_from(lane, set_index, tag):
    return key_unhash((tag << 9) | (set_index << 3) | lane)


def wrap(value, bits):
    """Two's complement image of value in the given width."""
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(value):
    return signed(value, 16)


class Record:
    """Exact statistics of one group, kept as plain integers."""

    def __init__(self):
        self.count = 0
        self.sum_x = 0
        self.sum_y = 0
        self.sum_xx = 0
        self.sum_yy = 0
        self.sum_xy = 0

    def add(self, x, y):
        x = signed16(x)
        y = signed16(y)
        self.count += 1
        self.sum_x += x
        self.sum_y += y
        self.sum_xx += x * x
        self.sum_yy += y * y
        self.sum_xy += x * y

    def merge(self, other):
        self.count += other.count
        self.sum_x += other.sum_x
        self.sum_y += other.sum_y
        self.sum_xx += other.sum_xx
        self.sum_yy += other.sum_yy
        self.sum_xy += other.sum_xy

    def fields(self):
        return (self.count, self.sum_x, self.sum_y, self.sum_xx, self.sum_yy, self.sum_xy)


def group_beat(key, record):
    """288-bit result beat of one group."""
    beat = KIND_GROUP << 277
    beat |= (key & KEY_MASK) << 245
    beat |= wrap(record.count, COUNT_BITS) << 225
    beat |= wrap(record.sum_x, SUM_BITS) << 189
    beat |= wrap(record.sum_y, SUM_BITS) << 153
    beat |= wrap(record.sum_xx, SQUARE_BITS) << 102
    beat |= wrap(record.sum_yy, SQUARE_BITS) << 51
    beat |= wrap(record.sum_xy, SQUARE_BITS)
    return beat


def total_beats(total):
    """The two grand-total beats, first and last."""
    first = KIND_TOTAL_FIRST << 277
    first |= wrap(total.count, TOTAL_COUNT_BITS) << 246
    first |= wrap(total.sum_x, TOTAL_SUM_BITS) << 200
    first |= wrap(total.sum_y, TOTAL_SUM_BITS) << 154
    first |= wrap(total.sum_xx, TOTAL_SQUARE_BITS) << 93
    last = KIND_TOTAL_LAST << 277
    last |= wrap(total.sum_yy, TOTAL_SQUARE_BITS) << 216
    last |= wrap(total.sum_xy, TOTAL_SQUARE_BITS) << 155
    return first, last


def decode_group_beat(beat):
    def field(low, bits):
        return (beat >> low) & ((1 << bits) - 1)

    return {
        "kind": field(277, 2),
        "key": field(245, 32),
        "count": field(225, COUNT_BITS),
        "sum_x": signed(field(189, SUM_BITS), SUM_BITS),
        "sum_y": signed(field(153, SUM_BITS), SUM_BITS),
        "sum_xx": signed(field(102, SQUARE_BITS), SQUARE_BITS),
        "sum_yy": signed(field(51, SQUARE_BITS), SQUARE_BITS),
        "sum_xy": signed(field(0, SQUARE_BITS), SQUARE_BITS),
    }


def row_word(key, x, y):
    return ((key & KEY_MASK) << 32) | (wrap(x, 16) << 16) | wrap(y, 16)


def row_fields(word):
    return (word >> 32) & KEY_MASK, signed16(word >> 16), signed16(word)


class Lane:
    """One lane's store, with rows taken in one known order."""

    def __init__(self):
        self.ways = [[None] * WAY_COUNT for _ in range(SET_COUNT)]
        self.records = {}

    def accept(self, key, x, y):
        """Returns None when the row is stored, else the overflow reason."""
        set_index = set_of(key)
        ways = self.ways[set_index]
        if key in ways:
            record = self.records[key]
            if record.count >= COUNT_LIMIT:
                return "count limit"
            record.add(x, y)
            return None
        if None not in ways:
            return "set full"
        ways[ways.index(None)] = key
        record = Record()
        record.add(x, y)
        self.records[key] = record
        return None

    def drain(self):
        """Stored groups in entry order, 2*set + way."""
        out = []
        for set_index in range(SET_COUNT):
            for key in self.ways[set_index]:
                if key is not None:
                    out.append((key, self.records[key]))
        self.__init__()
        return out


class Unit:
    """The whole unit with rows taken in one known order."""

    def __init__(self):
        self.lanes = [Lane() for _ in range(LANE_COUNT)]
        self.overflow = []

    def accept(self, key, x, y):
        reason = self.lanes[lane_of(key)].accept(key, x, y)
        if reason:
            self.overflow.append((row_word(key, x, y), reason))
        return reason

    def drain(self):
        """Group beats in drain order, then the two grand-total beats, the first marked."""
        beats = []
        total = Record()
        for lane in self.lanes:
            for key, record in lane.drain():
                beats.append(group_beat(key, record))
                total.merge(record)
        beats.extend(total_beats(total))
        beats[0] |= FIRST_MARK
        return beats


# Outcome flags of one key in one epoch
STORED = 0
OVERFLOWED = 1
EITHER = 2


def allowed_pairs(port_orders):
    """Pairs of keys that can be the two stored in one set.

    port_orders holds, for every port that sent rows of the set, its keys in order of first
    appearance. Rows of one port keep their order, but ports interleave freely, so the first
    two keys to reach the lane are either the first two of one port or the first keys of two
    different ports.
    """
    pairs = set()
    firsts = [order[0] for order in port_orders]
    for order in port_orders:
        if len(order) > 1:
            pairs.add(frozenset(order[:2]))
    for first in firsts:
        for other in firsts:
            if first != other:
                pairs.add(frozenset((first, other)))
    return pairs


def epoch_outcome(rows):
    """Allowed outcomes of one epoch.

    rows is a list of (port, key, x, y) in send order. A set that sees at most two keys
    stores them all. A set that sees more stores one of the pairs that allowed_pairs gives,
    and every other key of it overflows all its rows.

    Returns (keys, exact_total). keys maps key -> (lane, set, flag, record of all its rows,
    index, partners), where index is the key's place among its set's keys in ascending order
    and bit j of partners is set when the key may be stored beside key j. exact_total is the
    grand total when the outcome is fixed, else None.
    """
    records = {}
    order = {}
    port_orders = {}
    for port, key, x, y in rows:
        place = (lane_of(key), set_of(key))
        if key not in records:
            records[key] = Record()
            order.setdefault(place, []).append(key)
        records[key].add(x, y)
        seen = port_orders.setdefault(place, {}).setdefault(port, [])
        if key not in seen:
            seen.append(key)

    keys = {}
    exact = True
    for place, place_keys in order.items():
        ranked = sorted(place_keys)
        if len(ranked) > 8:
            raise ValueError("a set sees more than eight keys, which the partner mask omits")
        if len(ranked) <= WAY_COUNT:
            pairs = {frozenset(ranked)}
        else:
            pairs = allowed_pairs(list(port_orders[place].values()))
        for key in ranked:
            if records[key].count > COUNT_LIMIT:
                raise ValueError("case reaches the count limit, which the epoch model omits")
            in_pairs = [pair for pair in pairs if key in pair]
            if len(in_pairs) == len(pairs):
                flag = STORED
            elif not in_pairs:
                flag = OVERFLOWED
            else:
                flag = EITHER
            partners = 0
            for pair in in_pairs:
                for other in pair - {key}:
                    partners |= 1 << ranked.index(other)
            keys[key] = (place[0], place[1], flag, records[key], ranked.index(key), partners)
        if len(pairs) > 1:
            exact = False

    total = None
    if exact:
        total = Record()
        for lane, set_index, flag, record, index, partners in keys.values():
            if flag == STORED:
                total.merge(record)
    return keys, total
