#!/usr/bin/env python3
"""Command and expected-value lists for the datapath unit testbench.

The values follow the number formats and formulas of the Alabaster-PCG
specification: q rounding and saturation, the reciprocal seed and Newton step,
the preconditioner, the dot products, the normalizing divider and scale().
"""

import argparse
import os
import random

NODES = 128
SLOTS = 192
PATCH_WORDS = 64
MASK18 = (1 << 18) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

SELECT_STORE_A = 8
SELECT_STORE_B = 9

KIND_R0, KIND_P0, KIND_PASS1, KIND_PASS2, KIND_UPDATE, KIND_FLUSH = range(6)

OP_END = 0x00
OP_HOST_WRITE = 0x01
OP_HOST_CHECK = 0x02
OP_B_WRITE = 0x03
OP_PATCH = 0x04
OP_SPMV = 0x05
OP_PASS = 0x06
OP_DIV = 0x07
OP_CHECK = 0x08
OP_STEP_START = 0x09
OP_X_READ = 0x0A
OP_SET = 0x0B
OP_GAP = 0x0C
OP_DIRECT_DIV = 0x0D

CHECK_RZ, CHECK_PQ, CHECK_ALPHA, CHECK_BETA, CHECK_CONVERGED, CHECK_PQ_BAD, CHECK_OVERFLOW, CHECK_MODEL_ERROR = range(8)


# Number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def extend32(value):
    return value & MASK32


class Flags:
    def __init__(self):
        self.overflow = False

    def sat(self, value):
        if value > (1 << 23) - 1:
            self.overflow = True
            return (1 << 23) - 1
        if value < -(1 << 23):
            self.overflow = True
            return -(1 << 23)
        return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def scale(flags, m, k, value):
    product = m * value
    if k >= 0:
        return flags.sat(product << k)
    return flags.sat(rnd(product, -k))


def seed(t):
    divisor = 129 + 2 * t
    return (65536 + divisor) // (2 * divisor)


def reciprocal(d):
    """Return (y, e, good) of the inverse diagonal."""
    if d <= 0:
        return 0, 0, False
    e = d.bit_length() - 1
    n = d << (16 - e)
    t = (n >> 10) & 63
    y0 = seed(t)
    u = (1 << 25) - n * y0
    y = (y0 * u) >> 16
    return y, e, True


def precondition(flags, r, y, e, qshift):
    return flags.sat(rnd(r * y, 16 + e - qshift))


def divide(num, den):
    ln = num.bit_length() - 1
    ld = den.bit_length() - 1
    big_n = num << (46 - ln)
    big_d = den << (46 - ld)
    m = (big_n << 22) // big_d
    k = max(-48, min(24, ln - ld - 22))
    return m, k


# Matrix and packing

class Model:
    def __init__(self, rng, lanes, edge):
        self.lanes = lanes
        self.rows = [dict() for _ in range(NODES)]
        real = 120
        degree = 3 if lanes == 4 else 2
        for i in range(real):
            for _ in range(rng.randint(1, degree)):
                j = rng.randrange(real)
                if j != i and j not in self.rows[i]:
                    g = rng.randint(100, 3000)
                    self.rows[i][j] = -g
                    self.rows[j][i] = -g
        for i in range(real):
            ground = rng.randint(50, 2000)
            self.rows[i][i] = ground - sum(self.rows[i].values())
        for i in range(real, NODES):
            self.rows[i][i] = 1
        self.switches = []

    def set_corner_diagonals(self):
        """Diagonals at the ends of the reciprocal's range, on rows no switch touches."""
        touched = {i for _, cells, _ in self.switches for i, _, _ in cells}
        corners = [1, 2, 3, 5, (1 << 16) - 1, 1 << 16, (1 << 17) - 1, 1 << 15, 1023, 1024, 77777]
        rows = [i for i in range(120) if i not in touched]
        for i, d in zip(rows[::9], corners):
            self.rows[i][i] = d

    def add_switch(self, rng, number, a, b, delta, closed):
        """Add a switch between nodes a and b (b None: to ground)."""
        if b is None:
            cells = [(a, a, delta)]
        else:
            for i, j in ((a, b), (b, a)):
                self.rows[i].setdefault(j, 0)
            cells = [(a, a, delta), (b, b, delta), (a, b, -delta), (b, a, -delta)]
        self.switches.append((number, cells, closed))

    def coefficient_sequence(self):
        """Rows with the diagonal first, in row order."""
        order = []
        for i in range(NODES):
            others = sorted(j for j in self.rows[i] if j != i)
            order.append([i] + others)
        return order

    def pack(self, rng):
        entries = []
        row_end_slots = set()
        self.position = {}
        for i, columns in enumerate(self.coefficient_sequence()):
            row = [(i, c) for c in columns]
            # Pad just before the last entry until the row end leaves a slot
            # that already ends a row; a lone diagonal hands the row end to
            # the zero entry after it
            while True:
                last = len(entries) + len(row) - 1
                if last // self.lanes not in row_end_slots:
                    break
                row.insert(max(1, len(row) - 1), None)
            for n, item in enumerate(row):
                is_end = n == len(row) - 1
                if item is None:
                    entries.append((0, 0, is_end, None))
                else:
                    entries.append((self.rows[i][item[1]], item[1], is_end, item))
                    self.position[item] = len(entries) - 1
            row_end_slots.add((len(entries) - 1) // self.lanes)
        assert len(entries) <= SLOTS * self.lanes, "model does not fit"
        while len(entries) < SLOTS * self.lanes:
            entries.append((0, 0, False, None))
        self.entries = entries

    def bank_words(self, coefficient_of):
        banks = [[0] * 256 for _ in range(self.lanes)]
        for n, (coef, column, is_end, item) in enumerate(self.entries):
            if item is not None:
                coef = coefficient_of(item)
            word = (coef & MASK18) | (column << 18) | (int(is_end) << 25)
            banks[n % self.lanes][n // self.lanes] = word
        return banks

    def patch_words(self, rng):
        lists = [[] for _ in range(self.lanes)]
        for number, cells, _ in self.switches:
            for i, j, delta in cells:
                n = self.position[(i, j)]
                lists[n % self.lanes].append((number << 26) | ((n // self.lanes) << 18) | (delta & MASK18))
        words = []
        for lane_list in lists:
            assert len(lane_list) <= PATCH_WORDS, "patch list overflows a lane"
            while len(lane_list) < PATCH_WORDS:
                # Empty entry: slot 255 with any switch and delta
                lane_list.insert(rng.randrange(len(lane_list) + 1), (rng.randrange(64) << 26) | (0xFF << 18) | rng.randrange(1 << 18))
            # Keep a real entry in the last word, so the walk's last write is exercised
            real = [word for word in lane_list if (word >> 18) & 0xFF != 0xFF]
            if real:
                lane_list.remove(real[-1])
                lane_list.append(real[-1])
            words.append(lane_list)
        return words

    def matrix_with(self, state):
        """Coefficients for a switch state (bit k closed)."""
        coef = {}
        for i in range(NODES):
            for j, value in self.rows[i].items():
                coef[(i, j)] = value
        for number, cells, _ in self.switches:
            if (state >> number) & 1:
                for i, j, delta in cells:
                    coef[(i, j)] += delta
        return coef


# Reference arithmetic of one product

def product(model, coef, vector, qshift, flags):
    q = []
    for i in range(NODES):
        total = sum(coef[(i, j)] * vector[j] for j in model.rows[i])
        assert -(1 << 47) <= total < (1 << 47)
        q.append(flags.sat(rnd(total, qshift)))
    return q


class Writer:
    def __init__(self):
        self.words = []

    def command(self, op, a=0, b=0, c=0):
        self.words += [op, a & MASK64, b & MASK64, c & MASK64]

    def host_write(self, select, address, data):
        self.command(OP_HOST_WRITE, select, address, data)

    def host_check(self, select, address, data):
        self.command(OP_HOST_CHECK, select, address, data)

    def check(self, which, value):
        self.command(OP_CHECK, which, value)

    def save(self, path, title):
        with open(path, "w") as handle:
            handle.write("// Generated by tests/unit/datapath_vectors.py; do not edit\n")
            handle.write("// %s\n" % title)
            for word in self.words + [OP_END, 0, 0, 0]:
                handle.write("%016x\n" % word)


def pair_word(values, k):
    return extend32(values[2 * k]) | (extend32(values[2 * k + 1]) << 32)


def dinv_word(dinv, k):
    low = dinv[2 * k][0] | (dinv[2 * k][1] << 18)
    high = dinv[2 * k + 1][0] | (dinv[2 * k + 1][1] << 18)
    return low | (high << 32)


def check_store(writer, select, base, values):
    for k in range(64):
        writer.host_check(select, base + k, pair_word(values, k))


def check_gathers(writer, lanes, base, values):
    for lane in range(lanes):
        for i in range(NODES):
            writer.host_check(4 + lane, base + i, extend32(values[i]))


def check_banks(writer, banks):
    for lane, words in enumerate(banks):
        for word in range(256):
            writer.host_check(lane, word, words[word])


def scenario(lanes, edge, seed_value, qshift=None):
    rng = random.Random(seed_value)
    model = Model(rng, lanes, edge)
    if qshift is None:
        qshift = 0 if edge else 6
    x_range = (1 << 22) if edge else (1 << 13)
    b_range = (1 << 23) if edge else (1 << 21)

    # Switches: two-node switches, one to ground, and one that stays put
    state_old = 0
    switch_count = 6 if lanes == 4 else 4
    for number in range(switch_count):
        a = rng.randrange(0, 60)
        b = None if number == 0 else rng.randrange(60, 120)
        closed = rng.random() < 0.5
        model.add_switch(rng, 2 * number + 1, a, b, rng.randint(200, 4000), closed)
        state_old |= int(closed) << (2 * number + 1)
    if edge:
        model.set_corner_diagonals()
    model.pack(rng)
    changed = 0
    for number, _, _ in model.switches[:-1]:
        changed |= 1 << number
    # A changed switch with no entry at all, which only empty entries name
    changed |= 1 << 40
    state_new = state_old ^ changed

    coef_old = model.matrix_with(state_old)
    coef_new = model.matrix_with(state_new)
    banks_old = model.bank_words(lambda item: coef_old[item])
    patch = model.patch_words(rng)
    for lane in range(lanes):
        banks_old[lane][192:256] = patch[lane]
    banks_new = model.bank_words(lambda item: coef_new[item])
    for lane in range(lanes):
        banks_new[lane][192:256] = patch[lane]

    x = [rng.randrange(-x_range, x_range) for _ in range(NODES)]
    b = [rng.randrange(-b_range, b_range) for _ in range(NODES)]
    for i in range(120, NODES):
        x[i] = 0
        b[i] = 0
    if edge:
        x[0] = (1 << 23) - 1
        x[1] = -(1 << 23)
        b[2] = (1 << 23) - 1
        b[3] = -(1 << 23)

    writer = Writer()
    flags = Flags()
    writer.command(OP_SET, qshift, 0)
    writer.command(OP_STEP_START)

    # Load the banks, the gathers and x
    for lane in range(lanes):
        for word in range(256):
            writer.host_write(lane, word, banks_old[lane][word])
        for i in range(NODES):
            writer.host_write(4 + lane, 128 + i, extend32(x[i]))
    for k in range(64):
        writer.host_write(SELECT_STORE_A, k, pair_word(x, k))
    check_banks(writer, banks_old)

    # Write b through the input unit's port, with junk in the ignored bits
    for k in range(64):
        beat = (b[2 * k] & MASK24) | ((b[2 * k + 1] & MASK24) << 32) | (0xA5 << 24) | (0x5A << 56)
        writer.command(OP_B_WRITE, k, beat)
    check_store(writer, SELECT_STORE_A, 64, b)

    # Patch walk
    writer.command(OP_PATCH, changed, state_new)
    check_banks(writer, banks_new)
    coef = coef_new

    # Warm product
    dinv = []
    for i in range(NODES):
        y, e, _ = reciprocal(coef[(i, i)])
        dinv.append((y, e))
    writer.command(OP_SPMV, 1)
    q = product(model, coef, x, qshift, flags)
    check_store(writer, SELECT_STORE_B, 0, q)
    for k in range(64):
        writer.host_check(SELECT_STORE_A, 192 + k, dinv_word(dinv, k))
        writer.host_check(SELECT_STORE_B, 64 + k, dinv_word(dinv, k))
    writer.check(CHECK_MODEL_ERROR, 0)

    # Pass R0
    r = [flags.sat(b[i] - scale(flags, 1 << 22, -22, q[i])) for i in range(NODES)]
    z = [precondition(flags, r[i], dinv[i][0], dinv[i][1], qshift) for i in range(NODES)]
    rz = sum((r[i] * z[i]) >> 7 for i in range(NODES))
    writer.command(OP_PASS, KIND_R0 | (1 << 8), 1 << 22, -22)
    check_store(writer, SELECT_STORE_A, 128, r)
    writer.check(CHECK_RZ, rz)
    writer.check(CHECK_CONVERGED, int(rz <= 0))

    # Pass P0
    p = list(z)
    writer.command(OP_PASS, KIND_P0 | (0 << 5))
    check_store(writer, SELECT_STORE_B, 128, p)
    check_gathers(writer, lanes, 0, p)

    slot = 0
    pending = None
    for k in range(2):
        # Product with the deferred update, suppressed while no alpha is pending
        q = product(model, coef, p, qshift, flags)
        pq = sum((p[i] * q[i]) >> 7 for i in range(NODES))
        update_m, update_k, update_slot, update_p = pending if pending else (0, 0, slot, p)
        x = [flags.sat(x[i] + scale(flags, update_m, update_k, update_p[i])) for i in range(NODES)]
        pending = None
        writer.command(OP_SPMV, 0, 1 | (update_slot << 1) | ((k + 1) << 8), (update_m & MASK24) | ((update_k & 0xFF) << 24))
        check_store(writer, SELECT_STORE_B, 0, q)
        check_store(writer, SELECT_STORE_A, 0, x)
        writer.check(CHECK_PQ, pq & MASK48)
        writer.check(CHECK_PQ_BAD, int(pq <= 0))
        if pq <= 0:
            break

        # Alpha
        alpha = divide(rz, pq)
        writer.command(OP_DIV, 0)
        writer.check(CHECK_ALPHA, (alpha[0] << 8) | (alpha[1] & 0xFF))
        pending = (alpha[0], alpha[1], slot, p)

        # Pass 1
        r = [flags.sat(r[i] - scale(flags, alpha[0], alpha[1], q[i])) for i in range(NODES)]
        z = [precondition(flags, r[i], dinv[i][0], dinv[i][1], qshift) for i in range(NODES)]
        rz_new = sum((r[i] * z[i]) >> 7 for i in range(NODES))
        writer.command(OP_PASS, KIND_PASS1 | (2 << 8), alpha[0], alpha[1])
        check_store(writer, SELECT_STORE_A, 128, r)
        writer.check(CHECK_RZ, rz_new)
        writer.check(CHECK_CONVERGED, int(rz_new <= 0))
        if rz_new <= 0:
            break

        # Beta
        beta = divide(rz_new, rz)
        rz = rz_new
        writer.command(OP_DIV, 1)
        writer.check(CHECK_BETA, (beta[0] << 8) | (beta[1] & 0xFF))

        # Pass 2
        p = [flags.sat(z[i] + scale(flags, beta[0], beta[1], p[i])) for i in range(NODES)]
        writer.command(OP_PASS, KIND_PASS2 | (slot << 4) | ((slot ^ 1) << 5), beta[0], beta[1])
        slot ^= 1
        check_store(writer, SELECT_STORE_B, 128 + 64 * slot, p)
        check_gathers(writer, lanes, 0, p)

    # Flush with the pending alpha and its p
    update_m, update_k, update_slot, update_p = pending if pending else (0, 0, slot, p)
    x = [flags.sat(x[i] + scale(flags, update_m, update_k, update_p[i])) for i in range(NODES)]
    writer.command(OP_PASS, KIND_FLUSH | (update_slot << 4), update_m, update_k)
    check_store(writer, SELECT_STORE_A, 0, x)
    check_gathers(writer, lanes, 128, x)
    for k in range(0, 64, 7):
        writer.command(OP_X_READ, k, pair_word(x, k))
    writer.check(CHECK_OVERFLOW, int(flags.overflow))
    solve_overflow = flags.overflow

    # Scale corners: updates with chosen steps on the current x and p
    corners = [(1 << 22, -22), (MASK24, -48), (MASK24, -47), (1, 24), (3, 5), (rng.randrange(1 << 24), -30),
               ((1 << 23) - 1, -23), (1, 0), (0, 24), (rng.randrange(1 << 23), -1)]
    writer.command(OP_STEP_START)
    flags = Flags()
    for m, shift in corners:
        x = [flags.sat(x[i] + scale(flags, m, shift, p[i])) for i in range(NODES)]
        writer.command(OP_PASS, KIND_UPDATE | (slot << 4), m, shift)
        check_store(writer, SELECT_STORE_A, 0, x)
    writer.check(CHECK_OVERFLOW, int(flags.overflow))

    # Model errors: a bad first entry column, then a diagonal that is not positive
    writer.command(OP_STEP_START)
    writer.check(CHECK_OVERFLOW, 0)
    writer.check(CHECK_MODEL_ERROR, 0)
    lane, slot_index = model.position[(5, 5)] % lanes, model.position[(5, 5)] // lanes
    bad = (banks_new[lane][slot_index] & ~(0x7F << 18)) | (6 << 18)
    writer.host_write(lane, slot_index, bad)
    writer.command(OP_SPMV, 1)
    writer.check(CHECK_MODEL_ERROR, 1)
    writer.host_write(lane, slot_index, banks_new[lane][slot_index])
    writer.command(OP_STEP_START)
    writer.command(OP_SPMV, 1)
    writer.check(CHECK_MODEL_ERROR, 0)
    for row, value in ((7, 0), (8, -5)):
        lane, slot_index = model.position[(row, row)] % lanes, model.position[(row, row)] // lanes
        writer.host_write(lane, slot_index, (banks_new[lane][slot_index] & ~MASK18) | (value & MASK18))
        dinv[row] = (0, 0)
    writer.command(OP_STEP_START)
    writer.command(OP_SPMV, 1)
    writer.check(CHECK_MODEL_ERROR, 1)
    for k in range(64):
        writer.host_check(SELECT_STORE_A, 192 + k, dinv_word(dinv, k))
    for row in (7, 8):
        lane, slot_index = model.position[(row, row)] % lanes, model.position[(row, row)] // lanes
        writer.host_write(lane, slot_index, banks_new[lane][slot_index])
    writer.command(OP_STEP_START)
    writer.command(OP_SPMV, 1)
    writer.check(CHECK_MODEL_ERROR, 0)
    # A row end taken away leaves 127 rows
    last = max(n for n, entry in enumerate(model.entries) if entry[2])
    lane, slot_index = last % lanes, last // lanes
    writer.host_write(lane, slot_index, banks_new[lane][slot_index] & ~(1 << 25))
    writer.command(OP_STEP_START)
    writer.command(OP_SPMV, 1)
    writer.check(CHECK_MODEL_ERROR, 1)

    # Divider corners straight into a second scalar unit
    pairs = [(1, 1), (1, (1 << 47) - 1), ((1 << 47) - 1, 1), ((1 << 47) - 1, (1 << 47) - 1), (3, 2), (2, 3),
             (1 << 46, (1 << 46) + 1), ((1 << 46) + 1, 1 << 46)]
    pairs += [(rng.randrange(1, 1 << rng.randint(1, 47)), rng.randrange(1, 1 << rng.randint(1, 47))) for _ in range(40)]
    for num, den in pairs:
        m, k = divide(num, den)
        writer.command(OP_DIRECT_DIV, num, den, (m << 8) | (k & 0xFF))

    coverage = packing_coverage(model) + ", overflow in the solve: %s" % solve_overflow
    return writer, coverage


def packing_coverage(model):
    """Count the slot cases that the segmented tree must handle."""
    lanes = model.lanes
    ends = [entry[2] for entry in model.entries]
    carried = 0
    double = 0
    single_rows = 0
    for slot in range(SLOTS):
        flags = ends[slot * lanes:(slot + 1) * lanes]
        start_at_zero = slot == 0 or ends[slot * lanes - 1]
        inner_start = any(flags[:-1])
        carried += int(start_at_zero and slot > 0)
        double += int(start_at_zero and inner_start)
    for i in range(NODES):
        single_rows += int(len(model.rows[i]) == 1)
    return "rows starting in lane 0 after a row end in the last lane: %d, slots with two row starts: %d, one-entry rows: %d" % (carried, double, single_rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, choices=(3, 4), default=4)
    parser.add_argument("--edge", action="store_true", help="corner values and saturation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--qshift", type=int, choices=range(16), help="QSHIFT in place of the case's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    writer, coverage = scenario(args.lanes, args.edge, args.seed, args.qshift)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    title = "lanes %d, %s, seed %d, QSHIFT %s" % (args.lanes, "edge" if args.edge else "solve", args.seed, args.qshift)
    writer.save(args.out, title)
    print("wrote %s: %d commands; %s" % (args.out, len(writer.words) // 4, coverage))


if __name__ == "__main__":
    main()
