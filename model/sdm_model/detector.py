"""Detector chain model"""

INDEX_MASK = 0xFFF
METRIC_MASK = 0xFFF
METRIC_SIGN = 0x800
BRANCH_LIMIT = 255
SURVIVOR_BITS = 32
SURVIVOR_MASK = (1 << SURVIVOR_BITS) - 1
DECISION_DELAY = SURVIVOR_BITS - 2

SYNC_FIRST_END = 143
SYNC_LAST_END = 447
ID_BITS = 40

IDLE = 0
SEARCH = 1
COLLECT = 2
DONE = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit(value, position):
    return (value >> position) & 1


def metric_less(first, second):
    """first < second for path metrics kept modulo 2^12."""
    return bool(((first - second) & METRIC_MASK) & METRIC_SIGN)


def lowest_takes(candidates):
    """One-hot choice of the smallest of four modulo metrics, lowest index on a tie."""
    c = candidates
    beats = {(j, i): metric_less(c[j], c[i]) for i in range(4) for j in range(i + 1, 4)}
    return [
        not beats[1, 0] and not beats[2, 0] and not beats[3, 0],
        beats[1, 0] and not beats[2, 1] and not beats[3, 1],
        beats[2, 0] and beats[2, 1] and not beats[3, 2],
        beats[3, 0] and beats[3, 1] and beats[3, 2],
    ]


def select_lowest(candidates):
    take = lowest_takes(candidates)
    return 2 * (take[2] or take[3]) + (take[1] or take[3])


def branch_metric(white, level, level_previous, np_coef):
    ideal = 1024 * level - 64 * np_coef * level_previous
    return min(abs(white - ideal) >> 3, BRANCH_LIMIT)


def metric_slot(level, level_previous):
    return 3 * (level + 1) + (level_previous + 1)


def radix4_slots(state, predecessor):
    """Metric slots of both steps for the branch predecessor -> state."""
    newest = bit(state, 2)
    current = bit(state, 1)
    last = bit(state, 0)
    older = bit(predecessor, 1)
    oldest = bit(predecessor, 0)
    level_first = current - older
    level_before = last - oldest
    level_second = newest - last
    return metric_slot(level_first, level_before), metric_slot(level_second, level_first)


RADIX4_SLOTS = [[radix4_slots(state, j) for j in range(4)] for state in range(8)]


class SymbolPacker:
    def __init__(self):
        self.hold_y = 0
        self.reset()

    def reset(self):
        self.hold_valid = 0
        self.next_index = 0
        self.pair_y0 = 0
        self.pair_y1 = 0
        self.pair_valid = 0
        self.pair_index = 0

    def outputs(self, inputs=None):
        return {
            "pair_y0": self.pair_y0,
            "pair_y1": self.pair_y1,
            "pair_valid": self.pair_valid,
            "pair_index": self.pair_index,
        }

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return
        if inputs["gate_rise"]:
            self.hold_valid = 0
            self.next_index = 0
            self.pair_valid = 0
            return

        # gather this cycle's symbols, oldest first
        symbols = [self.hold_y] if self.hold_valid else []
        if inputs["eq_valid0"]:
            symbols.append(signed(inputs["eq_out0"], 8))
        if inputs["eq_valid1"]:
            symbols.append(signed(inputs["eq_out1"], 8))

        # emit a pair
        self.pair_valid = int(len(symbols) >= 2)
        if self.pair_valid:
            self.pair_y0 = symbols[0]
            self.pair_y1 = symbols[1]
            self.pair_index = self.next_index
            self.next_index = (self.next_index + 2) & INDEX_MASK

        # keep the odd symbol
        self.hold_valid = len(symbols) % 2
        if self.hold_valid:
            self.hold_y = symbols[-1]


class ViterbiDetector:
    def __init__(self):
        self.prev_y = 0
        self.white0 = 0
        self.white1 = 0
        self.white_index = 0
        self.branch0 = [0] * 9
        self.branch1 = [0] * 9
        self.branch_index = 0
        self.branch_sum = [0] * 32
        self.sum_index = 0
        self.path_metric = [0] * 8
        self.decision = [0] * 8
        self.acs_index = 0
        self.survivor = [0] * 8
        self.half_state = [0, 0]
        self.half_metric = [0, 0]
        self.survivor_index = 0
        self.best_state = 0
        self.tail_bits = [0] * 8
        self.tail_index = 0
        self.reset()

    def reset(self):
        self.np_coef = 0
        self.prev_y = 0
        self.path_metric = [0] * 8
        self.white_valid = 0
        self.branch_valid = 0
        self.sum_valid = 0
        self.acs_valid = 0
        self.survivor_valid = 0
        self.tail_valid = 0
        self.dec_bit = 0
        self.dec_valid = 0
        self.dec_index = 0

    def outputs(self, inputs=None):
        return {
            "dec_bit": self.dec_bit,
            "dec_valid": self.dec_valid,
            "dec_index": self.dec_index,
        }

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return
        if inputs["gate_rise"]:
            self.np_coef = signed(inputs["cfg_np_coef"], 4)
            self.prev_y = 0
            self.path_metric = [0] * 8
            self.white_valid = 0
            self.branch_valid = 0
            self.sum_valid = 0
            self.acs_valid = 0
            self.survivor_valid = 0
            self.tail_valid = 0
            self.dec_valid = 0
            return

        # compute every next value from the current registers
        new = {}

        # whiten the pair
        if inputs["pair_valid"]:
            y0 = signed(inputs["pair_y0"], 8)
            y1 = signed(inputs["pair_y1"], 8)
            new["white0"] = 16 * y0 - self.np_coef * self.prev_y
            new["white1"] = 16 * y1 - self.np_coef * y0
            new["white_index"] = inputs["pair_index"] & INDEX_MASK
            new["prev_y"] = y1
        new["white_valid"] = inputs["pair_valid"]

        # single-step branch metrics
        if self.white_valid:
            levels = [(c, p) for c in (-1, 0, 1) for p in (-1, 0, 1)]
            new["branch0"] = [branch_metric(self.white0, c, p, self.np_coef) for c, p in levels]
            new["branch1"] = [branch_metric(self.white1, c, p, self.np_coef) for c, p in levels]
            new["branch_index"] = self.white_index
        new["branch_valid"] = self.white_valid

        # two-step branch sums
        if self.branch_valid:
            sums = []
            for state in range(8):
                for j in range(4):
                    first, second = RADIX4_SLOTS[state][j]
                    sums.append(self.branch0[first] + self.branch1[second])
            new["branch_sum"] = sums
            new["sum_index"] = self.branch_index
        new["sum_valid"] = self.branch_valid

        # add, compare, select
        if self.sum_valid:
            metrics = []
            decisions = []
            for state in range(8):
                base = 4 * bit(state, 0)
                candidates = [(self.path_metric[base + j] + self.branch_sum[4 * state + j]) & METRIC_MASK
                              for j in range(4)]
                take = lowest_takes(candidates)
                metric = 0
                for j in range(4):
                    if take[j]:
                        metric |= candidates[j]
                metrics.append(metric)
                decisions.append(2 * (take[2] or take[3]) + (take[1] or take[3]))
            new["path_metric"] = metrics
            new["decision"] = decisions
            new["acs_index"] = self.sum_index
        new["acs_valid"] = self.sum_valid

        # extend survivors and find the best state of each half
        if self.acs_valid:
            paths = []
            for state in range(8):
                source = self.survivor[4 * bit(state, 0) + self.decision[state]]
                paths.append(((source << 2) | (bit(state, 1) << 1) | bit(state, 2)) & SURVIVOR_MASK)
            new["survivor"] = paths
            new["half_state"] = [select_lowest(self.path_metric[4 * h:4 * h + 4]) for h in range(2)]
            new["half_metric"] = [self.path_metric[4 * h + new["half_state"][h]] for h in range(2)]
            new["survivor_index"] = self.acs_index
        new["survivor_valid"] = self.acs_valid

        # pick the best state and copy the survivor tails
        if self.survivor_valid:
            upper = metric_less(self.half_metric[1], self.half_metric[0])
            new["best_state"] = 4 * upper + self.half_state[upper]
            new["tail_bits"] = [path >> (SURVIVOR_BITS - 2) for path in self.survivor]
            new["tail_index"] = self.survivor_index
        new["tail_valid"] = self.survivor_valid

        # output the decided pair
        decided = int(self.tail_valid and self.tail_index >= DECISION_DELAY)
        if decided:
            tail = self.tail_bits[self.best_state]
            new["dec_bit"] = (bit(tail, 0) << 1) | bit(tail, 1)
            new["dec_index"] = (self.tail_index - DECISION_DELAY) & INDEX_MASK
        new["dec_valid"] = decided

        for name, value in new.items():
            setattr(self, name, value)


def popcount(value):
    return bin(value).count("1")


def gray_to_binary(code, bits=20):
    value = 0
    running = 0
    for position in range(bits - 1, -1, -1):
        running ^= bit(code, position)
        value |= running << position
    return value


class ServoFieldDecoder:
    def __init__(self):
        self.bit_history = 0
        self.history_index = 0
        self.match_early = 0
        self.match_late = 0
        self.match_bits = 0
        self.match_index = 0
        self.id_bits = 0
        self.reset()

    def reset(self):
        self.sync_pattern = 0
        self.sync_tolerance = 0
        self.history_valid = 0
        self.match_valid = 0
        self.decode_state = IDLE
        self.id_count = 0
        self.id_full = 0
        self.sync_found = 0
        self.sync_index = 0
        self.id_done = 0
        self.id_valid = 0
        self.track_id = 0

    def outputs(self, inputs=None):
        return {
            "sync_found": self.sync_found,
            "sync_index": self.sync_index,
            "id_done": self.id_done,
            "id_valid": self.id_valid,
            "track_id": self.track_id,
        }

    def decode_id(self):
        gray = 0
        valid = 1
        for i in range(20):
            first = bit(self.id_bits, 2 * i + 1)
            second = bit(self.id_bits, 2 * i)
            valid &= first ^ second
            gray |= first << i
        return valid, gray_to_binary(gray) if valid else 0

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return
        if inputs["gate_rise"]:
            self.reset()
            self.sync_pattern = inputs["cfg_sync_pattern"] & 0xFFFF
            self.sync_tolerance = inputs["cfg_sync_tolerance"] & 3
            self.decode_state = SEARCH
            return

        new = {}

        # shift decided bits in, later symbol at bit 0
        if inputs["dec_valid"]:
            dec = inputs["dec_bit"]
            new["bit_history"] = ((self.bit_history << 2) | (bit(dec, 0) << 1) | bit(dec, 1)) & 0x1FFFF
            new["history_index"] = (inputs["dec_index"] + 1) & INDEX_MASK
        new["history_valid"] = inputs["dec_valid"]

        # compare both windows with the pattern
        if self.history_valid:
            end = self.history_index
            late = popcount((self.bit_history & 0xFFFF) ^ self.sync_pattern)
            early = popcount((self.bit_history >> 1) ^ self.sync_pattern)
            late_open = SYNC_FIRST_END <= end <= SYNC_LAST_END
            early_open = SYNC_FIRST_END + 1 <= end <= SYNC_LAST_END + 1
            new["match_late"] = int(late_open and late <= self.sync_tolerance)
            new["match_early"] = int(early_open and early <= self.sync_tolerance)
            new["match_bits"] = self.bit_history & 3
            new["match_index"] = end
        new["match_valid"] = self.history_valid

        # report the track ID one cycle after its last bit
        new["id_full"] = 0
        new["id_done"] = 0
        if self.id_full:
            new["id_done"] = 1
            new["id_valid"], new["track_id"] = self.decode_id()

        # search, then collect the ID bits
        if self.match_valid and self.decode_state == SEARCH:
            if self.match_early:
                new["sync_found"] = 1
                new["sync_index"] = self.match_index
                new["decode_state"] = COLLECT
                new["id_bits"] = ((self.id_bits << 1) | bit(self.match_bits, 0)) & ((1 << ID_BITS) - 1)
                new["id_count"] = 1
            elif self.match_late:
                new["sync_found"] = 1
                new["sync_index"] = (self.match_index + 1) & INDEX_MASK
                new["decode_state"] = COLLECT
                new["id_count"] = 0
            elif self.match_index >= SYNC_LAST_END:
                new["decode_state"] = DONE
                new["id_done"] = 1
                new["id_valid"] = 0
                new["track_id"] = 0
        elif self.match_valid and self.decode_state == COLLECT:
            if self.id_count == ID_BITS - 1:
                new["id_bits"] = ((self.id_bits << 1) | bit(self.match_bits, 1)) & ((1 << ID_BITS) - 1)
                count = ID_BITS
            else:
                new["id_bits"] = ((self.id_bits << 2) | self.match_bits) & ((1 << ID_BITS) - 1)
                count = self.id_count + 2
            new["id_count"] = count
            if count == ID_BITS:
                new["decode_state"] = DONE
                new["id_full"] = 1

        for name, value in new.items():
            setattr(self, name, value)
